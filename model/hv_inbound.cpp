// Inbound engine
#include "hv_model.hpp"

#include <algorithm>

namespace hv {

bool Transport::well_formed(const DataEvent& event) const {
    if (event.message_bytes == 0 || event.message_bytes > kMaxMessageBytes)
        return false;
    if (event.message_packets != packets_for(event.message_bytes) || event.idx >= event.message_packets)
        return false;
    return event.offset == packet_offset(event.idx) && event.length == packet_length(event.message_bytes, event.idx);
}

void Transport::place(const DataEvent& event, bool keep, uint16_t buffer, uint16_t slot) {
    PlacementRecord record;
    record.cycle = now_;
    record.place = keep;
    record.port = event.port;
    record.handle = event.handle;
    record.length = event.length;
    record.offset = event.offset;
    record.buffer = keep ? buffer : 0;
    record.slot = keep ? slot : 0;
    records_.placements.push_back(record);
    if (keep)
        ++counters_.rx_placed;
}

void Transport::queue_ack(uint8_t port, uint8_t peer, const AckEntry& entry) {
    if (!link_up_[port]) {
        ++counters_.ack_drop_link_down;
        return;
    }
    if (!control_[port].push(peer, entry, now_)) {
        ++counters_.ack_drop_queue_full;
        return;
    }
    AckRecord record;
    record.cycle = now_;
    record.port = port;
    record.peer = peer;
    record.entry = entry;
    records_.acks.push_back(record);
    ++counters_.ack_entries;
}

AckEntry Transport::in_state(const InSlot& slot) const {
    AckEntry entry;
    entry.rpc = slot.rpc;
    entry.base = slot.base;
    entry.grant = slot.grant;
    entry.bitmap = slot.received;
    if (entry.bitmap.any())
        entry.flags |= kAckHasBitmap;
    if (slot.base == slot.message_packets)
        entry.flags |= kAckDone;
    return entry;
}

void Transport::ack_inbound(uint16_t index) {
    InSlot& slot = in_[index];
    queue_ack(slot.port, slot.peer, in_state(slot));
    slot.fresh = 0;
}

void Transport::update_grant_candidate(uint16_t index) {
    InSlot& slot = in_[index];
    uint32_t target = std::min<uint32_t>(slot.message_packets, uint32_t(slot.base) + config_.grant_window);
    grant_sched_.update(index, slot.port, static_cast<uint16_t>(slot.message_packets - slot.base), slot.grant < target);
}

void Transport::finish_inbound(uint16_t index, CompletionKind kind) {
    InSlot& slot = in_[index];
    CompletionRecord record;
    record.cycle = now_;
    record.kind = kind;
    record.queue = slot.queue;
    record.peer = slot.peer;
    record.rpc = slot.rpc;
    record.bytes = slot.message_bytes;
    record.buffer = slot.buffer;
    if (kind == CompletionKind::RxDone && slot.message_bytes <= kInlineBytes)
        record.inline_bytes = static_cast<uint8_t>(slot.message_bytes);
    records_.completions.push_back(record);

    // free slot and lookup entry at once, the done table answers late packets
    uint64_t key = make_key(slot.peer, slot.rpc);
    done_.insert(key, slot.base, kind == CompletionKind::RxError, tick_, config_.linger);
    in_lookup_.erase(key);
    in_wheel_.cancel(index);
    grant_sched_.update(index, slot.port, 0, false);
    slot.live = false;
    in_free_.push_back(index);
}

// a new RPC longer than its buffer fails at once and is answered like a done hit
void Transport::abort_oversize(const DataEvent& event, const PeerInfo& peer, const Buffer& buffer) {
    ++counters_.rx_buffer_aborts;
    ++counters_.rx_aborts;
    CompletionRecord record;
    record.cycle = now_;
    record.kind = CompletionKind::RxError;
    record.queue = peer.queue;
    record.peer = event.peer;
    record.rpc = event.rpc;
    record.bytes = event.message_bytes;
    record.buffer = buffer.handle;
    records_.completions.push_back(record);

    done_.insert(make_key(event.peer, event.rpc), 0, true, tick_, config_.linger);
    AckEntry entry;
    entry.flags = kAckDone | kAckAbort;
    entry.rpc = event.rpc;
    queue_ack(peer.port, event.peer, entry);
    place(event, false, 0, 0);
}

void Transport::data(uint64_t cycle, const DataEvent& event) {
    sync(cycle);
    ++counters_.rx_events;

    const PeerInfo& peer = config_.peers[event.peer];
    if (!peer.valid) {
        ++counters_.rx_bad_peer;
        place(event, false, 0, 0);
        return;
    }
    if (!well_formed(event)) {
        ++counters_.rx_malformed;
        place(event, false, 0, 0);
        return;
    }

    // look up the live slot, then the done table, then allocate
    uint64_t key = make_key(event.peer, event.rpc);
    uint16_t index = 0;
    if (!in_lookup_.find(key, index)) {
        DoneTable::Entry done;
        if (done_.find(key, tick_, config_.linger, done)) {
            ++counters_.rx_done_hits;
            AckEntry entry;
            entry.flags = kAckDone | (done.abort ? kAckAbort : 0);
            entry.base = done.count;
            entry.grant = done.count;
            entry.rpc = event.rpc;
            queue_ack(peer.port, event.peer, entry);
            place(event, false, 0, 0);
            return;
        }
        if (in_free_.empty()) {
            ++counters_.rx_drop_no_slot;
            place(event, false, 0, 0);
            return;
        }
        if (buffers_[peer.queue].empty()) {
            ++counters_.rx_drop_no_buffer;
            place(event, false, 0, 0);
            return;
        }
        Buffer buffer = buffers_[peer.queue].front();
        if (event.message_bytes > buffer.size) {
            buffers_[peer.queue].pop_front();
            abort_oversize(event, peer, buffer);
            return;
        }
        index = in_free_.front();
        if (!in_lookup_.insert(key, index)) {
            ++counters_.rx_drop_no_lookup;
            place(event, false, 0, 0);
            return;
        }
        in_free_.pop_front();

        InSlot& fresh = in_[index];
        fresh = InSlot();
        fresh.live = true;
        fresh.peer = event.peer;
        fresh.port = peer.port;
        fresh.queue = peer.queue;
        fresh.rpc = event.rpc;
        fresh.message_bytes = event.message_bytes;
        fresh.message_packets = event.message_packets;
        fresh.grant = static_cast<uint16_t>(std::min<uint32_t>(config_.unscheduled, event.message_packets));
        fresh.buffer = buffer.handle;
        buffers_[peer.queue].pop_front();
        in_wheel_.arm(index, tick_ + config_.rx_inactivity);
        ++counters_.rx_new_rpcs;
    }

    InSlot& slot = in_[index];
    if (event.message_bytes != slot.message_bytes) {
        ++counters_.rx_malformed;
        place(event, false, 0, 0);
        return;
    }

    // execute: window, duplicate, set the bit
    bool fresh = false;
    bool duplicate = false;
    uint16_t distance = static_cast<uint16_t>(event.idx - slot.base);
    if (distance < kRing && event.idx < slot.grant) {
        unsigned pos = event.idx % kRing;
        if (slot.received.test(pos)) {
            duplicate = true;
        } else {
            slot.received.set(pos);
            fresh = true;
        }
    } else if (serial_after(slot.base, event.idx)) {
        duplicate = true;
    } else {
        ++counters_.rx_outside_window;
    }
    if (duplicate)
        ++counters_.rx_duplicates;
    place(event, fresh, slot.buffer, index);

    // normalize: move base over the received run
    if (fresh) {
        unsigned run = slot.received.first_clear_from(slot.base);
        for (unsigned d = 0; d < run; ++d)
            slot.received.clear((slot.base + d) % kRing);
        slot.base = static_cast<uint16_t>(slot.base + run);
        ++slot.fresh;
    }

    // A probe re-arms like new data, also as a duplicate, so that an RPC whose
    // sender waits at its grant outlives the grant backlog.
    if (fresh || (event.flags & kFlagAckReq)) {
        slot.expiries = 0;
        in_wheel_.arm(index, tick_ + config_.rx_inactivity);
    }
    bool done = slot.base == slot.message_packets;

    // decide: duplicates and ACK_REQ always re-acknowledge
    if (done || slot.fresh >= kNewPacketsPerAck || (event.flags & kFlagAckReq) || duplicate)
        ack_inbound(index);
    if (done)
        finish_inbound(index, CompletionKind::RxDone);
    else
        update_grant_candidate(index);
}

void Transport::inbound_expiry(uint16_t index) {
    InSlot& slot = in_[index];
    if (!slot.live)
        return;
    ++counters_.rx_expiries;
    if (++slot.expiries < kRxExpiryLimit) {
        ack_inbound(index);
        in_wheel_.arm(index, tick_ + config_.rx_inactivity);
        return;
    }
    ++counters_.rx_aborts;
    finish_inbound(index, CompletionKind::RxError);
}

}  // namespace hv
