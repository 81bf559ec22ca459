// Outbound engine
#include "hv_model.hpp"

#include <algorithm>

namespace hv {

void Transport::reject_submit(const Descriptor& descriptor) {
    ++counters_.tx_submit_rejects;
    ++counters_.tx_errors;
    CompletionRecord record;
    record.cycle = now_;
    record.kind = CompletionKind::TxError;
    record.queue = descriptor.queue;
    record.peer = descriptor.peer;
    record.rpc = descriptor.rpc;
    record.bytes = descriptor.message_bytes;
    record.buffer = descriptor.buffer;
    records_.completions.push_back(record);
}

// descriptors enter after the cycle's other outbound events, and wait while no slot is free
void Transport::submit(uint64_t cycle, const Descriptor& descriptor) {
    sync(cycle);
    ++counters_.tx_submits;
    waiting_.push_back(descriptor);
}

void Transport::admit_descriptors() {
    while (!waiting_.empty() && !out_free_.empty()) {
        admit(waiting_.front());
        waiting_.pop_front();
    }
    counters_.tx_submit_waits += !waiting_.empty();
}

bool Transport::admit(const Descriptor& descriptor) {
    const PeerInfo& peer = config_.peers[descriptor.peer];
    uint64_t key = make_key(descriptor.peer, descriptor.rpc);
    uint16_t index = 0;
    bool valid = peer.valid && descriptor.message_bytes >= 1 && descriptor.message_bytes <= kMaxMessageBytes &&
                 descriptor.message_packets == packets_for(descriptor.message_bytes);
    if (!valid || out_lookup_.find(key, index)) {
        reject_submit(descriptor);
        return false;
    }
    index = out_free_.front();
    if (!out_lookup_.insert(key, index)) {
        reject_submit(descriptor);
        return false;
    }
    out_free_.pop_front();

    OutSlot& slot = out_[index];
    slot = OutSlot();
    slot.live = true;
    slot.peer = descriptor.peer;
    slot.port = peer.port;
    slot.queue = descriptor.queue;
    slot.rpc = descriptor.rpc;
    slot.message_bytes = descriptor.message_bytes;
    slot.message_packets = descriptor.message_packets;
    slot.grant = static_cast<uint16_t>(std::min<uint32_t>(config_.unscheduled, descriptor.message_packets));
    slot.buffer = descriptor.buffer;
    out_wheel_.arm(index, tick_ + config_.rto);
    update_transmit_candidate(index);
    return true;
}

bool Transport::is_acked(const OutSlot& slot, uint16_t idx) const {
    if (serial_after(slot.base, idx))
        return true;
    uint16_t distance = static_cast<uint16_t>(idx - slot.base);
    return distance < kRing && slot.acked.test(idx % kRing);
}

// next_new < min(grant, message packets, base + 128)
bool Transport::new_data_allowed(const OutSlot& slot) const {
    return serial_after(slot.grant, slot.next_new) && serial_after(slot.message_packets, slot.next_new) &&
           static_cast<uint16_t>(slot.next_new - slot.base) < kRing;
}

void Transport::update_transmit_candidate(uint16_t index) {
    OutSlot& slot = out_[index];
    uint16_t remaining = static_cast<uint16_t>(slot.message_packets - slot.base);
    bool resend = !slot.retransmit.empty();
    tx_sched_.update(index, slot.port, remaining, resend || new_data_allowed(slot));

    // a pending resend puts the slot in its port's resend queue once
    if (resend && !resend_queued_[index]) {
        resend_queue_[slot.port].push_back(index);
        resend_queued_[index] = true;
    }
}

void Transport::trim_retransmits(OutSlot& slot) {
    for (auto it = slot.retransmit.begin(); it != slot.retransmit.end();) {
        while (it->first != it->end && !(it->flags & kFlagAckReq) && is_acked(slot, it->first))
            ++it->first;
        if (it->first == it->end)
            it = slot.retransmit.erase(it);
        else
            ++it;
    }
}

void Transport::extract_holes(OutSlot& slot) {
    int highest = slot.acked.last_set_from(slot.base);
    if (highest <= 0)
        return;

    // holes below the highest acknowledged packet, each once per loss episode
    uint16_t start = serial_max(slot.base, slot.retx_mark);
    unsigned from = static_cast<uint16_t>(start - slot.base);
    while (from < static_cast<unsigned>(highest)) {
        unsigned first = from + slot.acked.first_clear_from(static_cast<uint16_t>(slot.base + from));
        if (first >= static_cast<unsigned>(highest))
            break;
        unsigned end = first + slot.acked.first_set_from(static_cast<uint16_t>(slot.base + first));
        uint16_t a = static_cast<uint16_t>(slot.base + first);
        uint16_t b = static_cast<uint16_t>(slot.base + end);
        slot.retransmit.push_back({a, b, kFlagRetx});
        slot.retx_mark = b;
        from = end;
    }
}

void Transport::finish_outbound(uint16_t index, CompletionKind kind) {
    OutSlot& slot = out_[index];
    CompletionRecord record;
    record.cycle = now_;
    record.kind = kind;
    record.queue = slot.queue;
    record.peer = slot.peer;
    record.rpc = slot.rpc;
    record.bytes = slot.message_bytes;
    record.buffer = slot.buffer;
    records_.completions.push_back(record);
    if (kind == CompletionKind::TxError)
        ++counters_.tx_errors;

    out_lookup_.erase(make_key(slot.peer, slot.rpc));
    out_wheel_.cancel(index);
    tx_sched_.update(index, slot.port, 0, false);
    slot.live = false;
    slot.retransmit.clear();
    out_free_.push_back(index);
}

void Transport::ack(uint64_t cycle, const AckEvent& event) {
    sync(cycle);
    ++counters_.tx_acks;

    uint16_t index = 0;
    if (!out_lookup_.find(make_key(event.peer, event.rpc), index)) {
        ++counters_.tx_ack_unknown;
        return;
    }
    OutSlot& slot = out_[index];

    if (event.flags & kAckAbort) {
        finish_outbound(index, CompletionKind::TxError);
        return;
    }
    if (event.flags & kAckDone) {
        slot.base = slot.message_packets;
        finish_outbound(index, CompletionKind::TxDone);
        return;
    }

    // merge: keep only bits that stand for packets inside each side's own window
    uint16_t their_base = event.base;
    if (serial_after(their_base, slot.message_packets))
        their_base = slot.message_packets;
    uint16_t base = serial_max(slot.base, their_base);
    Bitmap theirs = (event.flags & kAckHasBitmap) ? event.bitmap : Bitmap();
    Bitmap mine_mask = Bitmap::ring(base, static_cast<uint16_t>(slot.base + kRing));
    Bitmap theirs_mask = Bitmap::ring(base, static_cast<uint16_t>(their_base + kRing));
    slot.acked = (slot.acked & mine_mask) | (theirs & theirs_mask);
    bool progress = base != slot.base;
    bool answer = event.base == slot.base;
    slot.base = base;

    // advance base over consecutive acknowledged packets
    unsigned run = slot.acked.first_clear_from(slot.base);
    for (unsigned d = 0; d < run; ++d)
        slot.acked.clear((slot.base + d) % kRing);
    slot.base = static_cast<uint16_t>(slot.base + run);
    progress = progress || run > 0;

    uint16_t grant = static_cast<uint16_t>(std::min<uint32_t>(event.grant, slot.message_packets));
    if (serial_after(grant, slot.grant)) {
        slot.grant = grant;
        progress = true;
    }

    if (!serial_after(slot.message_packets, slot.base)) {
        finish_outbound(index, CompletionKind::TxDone);
        return;
    }
    if (serial_after(slot.base, slot.next_new))
        slot.next_new = slot.base;
    if (progress) {
        slot.retries = 0;
        out_wheel_.arm(index, tick_ + config_.rto);
    }

    // An entry at our own base shows that the receiver still holds the RPC,
    // which is all that a probe at the grant limit can learn.
    if (answer)
        slot.retries = 0;

    extract_holes(slot);
    trim_retransmits(slot);
    update_transmit_candidate(index);
}

// take a frame that left the NIC off its live RPC's held packets
bool Transport::release_held(uint64_t cycle, uint8_t peer, uint32_t rpc, uint16_t& index) {
    sync(cycle);
    if (!out_lookup_.find(make_key(peer, rpc), index) || !out_[index].live)
        return false;
    if (out_[index].inside > 0)
        --out_[index].inside;
    return true;
}

// the timer times the network, so it runs again from the packet's departure
void Transport::depart(uint64_t cycle, uint8_t peer, uint32_t rpc) {
    uint16_t index = 0;
    if (release_held(cycle, peer, rpc, index))
        out_wheel_.arm(index, tick_ + config_.rto);
}

// a lost frame is taken off the held packets, and the timer keeps its deadline
void Transport::lose(uint64_t cycle, uint8_t peer, uint32_t rpc) {
    uint16_t index = 0;
    release_held(cycle, peer, rpc, index);
}

unsigned Transport::held_packets(uint8_t peer, uint32_t rpc) const {
    uint16_t index = 0;
    if (!out_lookup_.find(make_key(peer, rpc), index) || !out_[index].live)
        return 0;
    return out_[index].inside;
}

void Transport::outbound_expiry(uint16_t index) {
    OutSlot& slot = out_[index];
    if (!slot.live)
        return;
    // On a live port, an RPC that has not sent yet, whose resend still waits for the wire or that
    // still holds a packet is not counted.
    if (link_up_[slot.port] && (slot.next_new == 0 || !slot.retransmit.empty() || slot.inside > 0)) {
        out_wheel_.arm(index, tick_ + config_.rto);
        return;
    }

    ++counters_.tx_timeouts;
    if (++slot.retries > config_.retry_limit) {
        finish_outbound(index, CompletionKind::TxError);
        return;
    }

    // resend base with ACK_REQ and start a new loss episode
    // At the grant limit packet base may already be granted by an ack that was lost, so
    // probe with the acknowledged packet before it, which the receiver answers as a duplicate.
    uint16_t probe = slot.base;
    if (!serial_after(slot.grant, slot.base) && slot.base != 0)
        probe = static_cast<uint16_t>(slot.base - 1);
    slot.retransmit.clear();
    slot.retransmit.push_back({probe, static_cast<uint16_t>(probe + 1), uint8_t(kFlagRetx | kFlagAckReq)});
    slot.retx_mark = slot.base;
    out_wheel_.arm(index, tick_ + config_.rto);
    update_transmit_candidate(index);
}

}  // namespace hv
