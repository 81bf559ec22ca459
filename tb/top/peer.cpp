// Peer transport endpoint
#include "peer.hpp"

#include <algorithm>

namespace tb {

void Peer::start_message(uint64_t now, uint32_t rpc, uint32_t bytes) {
    PeerMessage& message = messages[rpc];
    message = PeerMessage();
    message.rpc = rpc;
    message.bytes = bytes;
    message.packets = uint16_t(hv::packets_for(bytes));
    message.grant = uint16_t(std::min<unsigned>(config_.unscheduled, message.packets));
    message.acked.assign(message.packets, false);
    message.deadline = now + config_.rto_ps;
    message.started = now;
}

Packet Peer::data_packet(const PeerMessage& message, uint16_t idx, uint8_t flags) const {
    Packet packet;
    packet.type = kTypeData;
    packet.flags = flags;
    packet.idx = idx;
    packet.rpc = message.rpc;
    packet.offset = uint32_t(idx) * hv::kMss;
    packet.message_bytes = message.bytes;
    packet.message_packets = message.packets;
    uint16_t length = packet_length_for(message.bytes, idx);
    packet.payload.resize(length);
    for (uint16_t i = 0; i < length; ++i)
        packet.payload[i] = message_byte(index_, message.rpc, packet.offset + i);
    return packet;
}

Bytes Peer::frame_for(const Packet& packet) {
    Bytes frame = build_frame(self_, nic_, packet, next_faults);
    next_faults = FrameFaults();
    return frame;
}

void Peer::send_data(uint32_t rpc, uint16_t idx, uint8_t flags) {
    auto found = messages.find(rpc);
    if (found == messages.end()) {
        error("scripted data for unknown message " + std::to_string(rpc));
        return;
    }
    scripted_.push_back(data_packet(found->second, idx, flags));
}

void Peer::send_entry(const hv::AckEntry& entry) {
    PeerReceive& state = receives[entry.rpc];
    state.advertised = std::max(state.advertised, entry.grant);
    Packet packet;
    packet.type = kTypeControl;
    packet.entries.push_back(entry);
    scripted_.push_back(packet);
}

void Peer::receive(uint64_t now, const Packet& packet) {
    if (packet.type == kTypeControl) {
        control_seen.push_back({now, packet});
        if (config_.automatic)
            for (const hv::AckEntry& entry : packet.entries)
                take_entry(now, entry);
        return;
    }
    Packet header_only = packet;
    header_only.payload.clear();
    data_seen.push_back({now, header_only});
    take_data(now, packet);
}

// Merge an acknowledgment entry into a message that the peer sends
void Peer::take_entry(uint64_t now, const hv::AckEntry& entry) {
    auto found = messages.find(entry.rpc);
    if (found == messages.end() || found->second.done || found->second.aborted)
        return;
    PeerMessage& message = found->second;
    if (entry.base > message.packets || entry.grant > message.packets) {
        error("entry for " + std::to_string(entry.rpc) + " with base " + std::to_string(entry.base) +
              " or grant " + std::to_string(entry.grant) + " beyond " + std::to_string(message.packets) + " packets");
        return;
    }
    if (entry.flags & hv::kAckAbort) {
        message.aborted = true;
        message.finished = now;
        return;
    }
    if (entry.base > message.next_new && !(entry.flags & hv::kAckDone))
        error("entry for " + std::to_string(entry.rpc) + " acknowledges packet " + std::to_string(entry.base - 1) +
              " that was never sent");

    for (uint16_t i = 0; i < entry.base; ++i)
        message.acked[i] = true;
    uint16_t highest = entry.base;
    if (entry.flags & hv::kAckHasBitmap)
        for (unsigned k = 0; k < hv::kRing; ++k) {
            uint16_t idx = uint16_t(entry.base + k);
            if (idx < message.packets && entry.bitmap.test(idx % hv::kRing)) {
                message.acked[idx] = true;
                highest = std::max<uint16_t>(highest, uint16_t(idx + 1));
            }
        }

    // Only a base advance or a grant raise counts as progress
    uint16_t old_base = message.base;
    while (message.base < message.packets && message.acked[message.base])
        ++message.base;
    bool progress = message.base != old_base;
    if (entry.grant > message.grant) {
        message.grant = entry.grant;
        progress = true;
    }
    if (entry.flags & hv::kAckDone)
        message.base = message.packets;
    if (message.base >= message.packets) {
        message.done = true;
        message.finished = now;
        return;
    }

    // Request each hole below the highest acknowledged packet once
    uint16_t from = std::max(message.base, message.retx_mark);
    for (uint16_t idx = from; idx < highest; ++idx)
        if (!message.acked[idx] && idx < message.next_new)
            message.resend.push_back(idx);
    if (highest > message.retx_mark)
        message.retx_mark = highest;
    if (progress) {
        message.deadline = now + config_.rto_ps;
        message.retries = 0;
    }

    // An entry at the old base answers a probe: the count clears, the deadline stays
    if (entry.base == old_base)
        message.retries = 0;
}

// Record a packet of a message that the NIC sends, and acknowledge it
void Peer::take_data(uint64_t now, const Packet& packet) {
    PeerReceive& state = receives[packet.rpc];
    if (state.packets == 0) {
        state.rpc = packet.rpc;
        state.bytes = packet.message_bytes;
        state.packets = packet.message_packets;
        state.received.assign(state.packets, false);
        state.advertised = std::max(state.advertised, uint16_t(std::min<unsigned>(config_.unscheduled, state.packets)));
    }
    if (packet.message_bytes != state.bytes || packet.message_packets != state.packets ||
        packet.message_packets != hv::packets_for(packet.message_bytes) || packet.idx >= state.packets ||
        packet.offset != uint32_t(packet.idx) * hv::kMss ||
        packet.payload.size() != packet_length_for(packet.message_bytes, packet.idx)) {
        error("malformed DATA packet " + std::to_string(packet.idx) + " of " + std::to_string(packet.rpc));
        return;
    }
    for (size_t i = 0; i < packet.payload.size(); ++i)
        if (packet.payload[i] != message_byte(index_, packet.rpc, packet.offset + uint32_t(i))) {
            error("payload of packet " + std::to_string(packet.idx) + " of " + std::to_string(packet.rpc) +
                  " differs at byte " + std::to_string(i));
            break;
        }
    if (packet.flags & hv::kFlagRetx)
        ++state.retransmits;

    bool duplicate = state.received[packet.idx];
    if (!duplicate && packet.idx >= state.advertised)
        error("packet " + std::to_string(packet.idx) + " of " + std::to_string(packet.rpc) + " beyond grant " +
              std::to_string(state.advertised));
    if (duplicate) {
        ++state.duplicates;
    } else {
        state.received[packet.idx] = true;
        ++state.fresh;
    }
    while (state.base < state.packets && state.received[state.base])
        ++state.base;
    bool was_done = state.done;
    if (state.base == state.packets && !state.done) {
        state.done = true;
        state.finished = now;
    }
    if (!config_.automatic)
        return;
    if (duplicate || (packet.flags & hv::kFlagAckReq) || state.fresh >= hv::kNewPacketsPerAck ||
        state.done != was_done || std::min<unsigned>(state.packets, state.base + config_.grant_window) > state.advertised)
        queue_entry(now, state);
}

void Peer::queue_entry(uint64_t now, PeerReceive& state) {
    hv::AckEntry entry;
    entry.rpc = state.rpc;
    entry.base = state.base;
    entry.grant = uint16_t(std::min<unsigned>(state.packets, state.base + config_.grant_window));
    for (unsigned k = 1; k < hv::kRing; ++k) {
        unsigned idx = state.base + k;
        if (idx < state.packets && state.received[idx])
            entry.bitmap.set(idx % hv::kRing);
    }
    if (entry.bitmap.any())
        entry.flags |= hv::kAckHasBitmap;
    if (state.done)
        entry.flags |= hv::kAckDone;
    state.advertised = std::max(state.advertised, entry.grant);
    state.fresh = 0;
    if (entries_.empty())
        oldest_entry_ = now;
    entries_.push_back(entry);
}

// Retransmit timer, with the NIC's own rules for a sender
void Peer::check_timers(uint64_t now) {
    for (auto& [rpc, message] : messages) {
        if (message.done || message.aborted || message.gave_up || now < message.deadline)
            continue;
        message.deadline = now + config_.rto_ps;

        // Skip the count while nothing was sent or a resend still waits for the wire
        if (!message.sent || !message.resend.empty())
            continue;
        if (++message.retries > config_.retry_limit) {
            message.gave_up = true;
            message.finished = now;
            continue;
        }

        // Probe base, or base - 1 once base has reached the grant
        uint16_t probe = message.base;
        if (probe >= message.grant && probe > 0)
            probe = uint16_t(probe - 1);
        message.resend.clear();
        message.resend.push_back(uint16_t(0x8000 | probe));
        message.retx_mark = message.base;
    }
}

bool Peer::wants_to_send(uint64_t now) {
    if (!wire_idle(now))
        return false;
    if (!scripted_.empty())
        return true;
    if (!config_.automatic)
        return false;
    check_timers(now);
    if (!entries_.empty())
        return true;
    for (const auto& [rpc, message] : messages)
        if (!message.done && !message.aborted && !message.gave_up &&
            (!message.resend.empty() || message.next_new < message.grant))
            return true;
    return false;
}

bool Peer::next_frame(uint64_t now, Bytes& frame) {
    if (!wire_idle(now) || !pick_frame(now, frame))
        return false;
    wire_free_ = now + (frame.size() + config_.wire_overhead_bytes) * config_.byte_ps;
    return true;
}

bool Peer::pick_frame(uint64_t now, Bytes& frame) {
    if (!scripted_.empty()) {
        frame = frame_for(scripted_.front());
        scripted_.pop_front();
        return true;
    }
    if (!config_.automatic)
        return false;
    check_timers(now);

    // Merged acknowledgments once the hold is over. After a control frame a waiting data frame goes first,
    // because a peer gets one frame a turn at the switch and its entries would otherwise take every turn.
    bool hold_over = now - oldest_entry_ >= config_.control_hold_ps || entries_.size() >= config_.control_entries;
    bool data_waits = false;
    if (control_last_)
        for (const auto& [rpc, message] : messages)
            if (!message.done && !message.aborted && !message.gave_up &&
                (!message.resend.empty() || message.next_new < message.grant))
                data_waits = true;
    control_last_ = false;
    if (!entries_.empty() && hold_over && !data_waits) {
        Packet packet;
        packet.type = kTypeControl;
        unsigned bytes = 62;
        while (!entries_.empty() && packet.entries.size() < 63 &&
               bytes + entries_.front().wire_bytes() <= hv::kMaxFrame) {
            bytes += entries_.front().wire_bytes();
            packet.entries.push_back(entries_.front());
            entries_.pop_front();
        }
        oldest_entry_ = now;
        control_last_ = true;
        frame = frame_for(packet);
        return true;
    }

    // Resends in turn, then new data of the shortest remaining message
    PeerMessage* resend = nullptr;
    PeerMessage* fresh = nullptr;
    for (auto& [rpc, message] : messages) {
        if (message.done || message.aborted || message.gave_up)
            continue;
        if (!message.resend.empty() && (!resend || message.last_sent < resend->last_sent))
            resend = &message;
        if (message.next_new < message.grant &&
            (!fresh || message.packets - message.base < fresh->packets - fresh->base))
            fresh = &message;
    }
    PeerMessage* best = resend ? resend : fresh;
    if (!best)
        return false;
    if (resend) {
        uint16_t item = best->resend.front();
        best->resend.pop_front();
        bool probe = item & 0x8000;
        uint16_t idx = item & 0x7FFF;
        if (!probe && best->acked[idx])
            return pick_frame(now, frame);
        uint8_t flags = hv::kFlagRetx | (probe ? hv::kFlagAckReq : 0);

        // A resend of a packet never sent counts as its first send
        if (idx >= best->next_new)
            best->next_new = uint16_t(idx + 1);
        frame = frame_for(data_packet(*best, idx, flags));
    } else {
        frame = frame_for(data_packet(*best, best->next_new++, 0));
    }

    // Every send re-arms the retransmit timer
    best->sent = true;
    best->last_sent = now;
    best->deadline = now + config_.rto_ps;
    return true;
}

}  // namespace tb
