// Sender rules, one event at a time
#include "reference.hpp"

#include <algorithm>

namespace outbound {

bool Map128::test(unsigned position) const {
    position &= 127;
    return position < 64 ? (low >> position) & 1 : (high >> (position - 64)) & 1;
}

void Map128::set(unsigned position) {
    position &= 127;
    if (position < 64)
        low |= uint64_t(1) << position;
    else
        high |= uint64_t(1) << (position - 64);
}

void Map128::clear(unsigned position) {
    position &= 127;
    if (position < 64)
        low &= ~(uint64_t(1) << position);
    else
        high &= ~(uint64_t(1) << (position - 64));
}

Map128 thermometer(unsigned x) {
    x &= 127;
    Map128 map;
    if (x < 64) {
        map.low = x ? (~uint64_t(0) >> (64 - x)) : 0;
    } else {
        map.low = ~uint64_t(0);
        map.high = x > 64 ? (~uint64_t(0) >> (128 - x)) : 0;
    }
    return map;
}

Map128 ring(unsigned a, unsigned b) {
    unsigned distance = (b - a) & 0xFFFF;
    if (distance == 0 || distance >= 0x8000)
        return {};
    if (distance >= 128)
        return ~Map128{};
    Map128 upper = thermometer(b), lower = thermometer(a);
    if ((a & 127) <= (b & 127))
        return upper & ~lower;
    return upper | ~lower;
}

bool ahead(unsigned x, unsigned y) {
    unsigned distance = (x - y) & 0xFFFF;
    return distance != 0 && distance < 0x8000;
}

static unsigned serial_max(unsigned x, unsigned y) {
    return ahead(x, y) ? x : y;
}

bool Sender::acked(const SlotState& slot, unsigned index) const {
    if (!ahead(index, slot.base) && index != slot.base)
        return true;
    if (((index - slot.base) & 0xFFFF) >= 128)
        return false;
    return slot.bitmap.test(index);
}

// find the first unacknowledged packet from the pointer up to the mark
int Sender::lowest_resend(const SlotState& slot) const {
    unsigned start = serial_max(slot.pointer, slot.base);
    for (unsigned index = start; ahead(slot.mark, index); index = (index + 1) & 0xFFFF)
        if (!acked(slot, index))
            return int(index);
    return -1;
}

bool Sender::resend_pending(const SlotState& slot) const {
    return slot.rto || lowest_resend(slot) >= 0;
}

bool Sender::may_send_new(const SlotState& slot) const {
    unsigned limit = std::min({slot.grant, slot.base + 128, slot.packets});
    return slot.next < limit;
}

bool Sender::eligible(const SlotState& slot) const {
    return slot.live && (resend_pending(slot) || may_send_new(slot));
}

unsigned Sender::scheduler_key(const SlotState& slot) const {
    return eligible(slot) ? slot.packets - slot.base : 0;
}

void Sender::arm(unsigned index, Expect& out, bool may_keep) {
    SlotState& slot = slots_[index];
    out.arm = true;
    out.arm_number = ++slot.arms;
    out.arm_may_keep_generation = may_keep;
}

void Sender::finish(unsigned index, unsigned kind, Expect& out) {
    SlotState& slot = slots_[index];
    out.finish = true;
    out.completion = {kind, (slot.buffer >> 13) & 7, slot.peer, slot.rpc, slot.bytes, slot.buffer};
    out.release_key = (uint64_t(slot.peer) << 32) | slot.rpc;
    slot.live = false;
    slot.rto = false;
}

// An update is owed when the key or the eligibility changed, and may be
// sent otherwise.
void Sender::report_update(unsigned index, unsigned key_before, bool relaxed, Expect& out) {
    const SlotState& slot = slots_[index];
    unsigned key_after = scheduler_key(slot);
    out.update_value = {index, slot.port, slot.packets - slot.base, key_after != 0};
    out.update = (key_after != key_before && !relaxed) ? Need::required : Need::optional;
}

void Sender::report_resend(unsigned index, Expect& out) {
    const SlotState& slot = slots_[index];
    if (slot.live && resend_pending(slot)) {
        out.resend = true;
        out.resend_port = slot.port;
    }
}

Expect Sender::submit(const SubmitEvent& event) {
    Expect out;
    out.slot = event.slot;
    SlotState& slot = slots_[event.slot];
    uint64_t arms = slot.arms;
    slot = SlotState{};
    slot.arms = arms;
    slot.live = true;
    slot.peer = event.peer;
    slot.rpc = event.rpc;
    slot.port = event.port;
    slot.packets = event.packets;
    slot.bytes = event.bytes;
    slot.buffer = event.buffer;
    slot.grant = std::min(settings_.unscheduled, event.packets);
    arm(event.slot, out, false);
    report_update(event.slot, 0, false, out);
    report_resend(event.slot, out);
    return out;
}

Expect Sender::ack(const AckEvent& event) {
    Expect out;
    out.slot = event.slot;
    SlotState& slot = slots_[event.slot];
    if (!slot.live || slot.peer != event.peer || slot.rpc != event.rpc) {
        out.unknown = true;
        return out;
    }
    unsigned key_before = scheduler_key(slot);
    bool eligible_before = key_before != 0;

    // merge the entry into the send state
    unsigned old_base = slot.base;
    unsigned base = serial_max(old_base, event.base);
    Map128 theirs = (event.flags & kHasBitmap) ? event.bitmap : Map128{};
    Map128 map = (slot.bitmap & ring(base, old_base + 128)) | (theirs & ring(base, event.base + 128));
    for (unsigned step = 0; step < 128 && map.test(base); ++step) {
        map.clear(base);
        base = (base + 1) & 0xFFFF;
    }
    bool raised = ahead(event.grant, slot.grant);
    slot.base = base;
    slot.bitmap = map;
    if (raised)
        slot.grant = event.grant;
    if (event.flags & kDone)
        slot.base = slot.packets;

    if (event.flags & kAbort) {
        finish(event.slot, kTxErr, out);
        report_update(event.slot, key_before, false, out);
        return out;
    }
    if (!ahead(slot.packets, slot.base)) {
        finish(event.slot, kTxDone, out);
        report_update(event.slot, key_before, false, out);
        return out;
    }

    bool progress = slot.base != old_base || raised;
    if (progress) {
        slot.retries = 0;
        arm(event.slot, out, false);
    }

    // an entry at the sender's base answers a probe: the count clears, the timer keeps its deadline
    if (event.base == old_base)
        slot.retries = 0;

    // request the missing ranges from max(B, mark) below the highest acknowledged packet
    bool was_pending = lowest_resend(slot) >= 0;
    int highest = -1;
    for (unsigned offset = 1; offset < 128; ++offset)
        if (slot.bitmap.test(slot.base + offset))
            highest = int((slot.base + offset) & 0xFFFF);
    if (highest >= 0) {
        unsigned start = serial_max(slot.base, slot.mark);
        int first_hole = -1, last_zero = -1;
        for (unsigned index = start; ahead(unsigned(highest), index); index = (index + 1) & 0xFFFF) {
            if (!acked(slot, index)) {
                if (first_hole < 0)
                    first_hole = int(index);
                last_zero = int(index);
            }
        }
        if (first_hole >= 0) {
            if (!was_pending)
                slot.pointer = unsigned(first_hole);
            slot.mark = (unsigned(last_zero) + 1) & 0xFFFF;
        }
    }

    bool silent_clear = !progress && eligible_before && !eligible(slot) && relax_silent_resend_clear;
    relaxed += silent_clear;
    report_update(event.slot, key_before, silent_clear, out);
    report_resend(event.slot, out);
    return out;
}

Expect Sender::send(const SendEvent& event) {
    Expect out;
    out.slot = event.slot;
    out.is_send = true;
    out.send_port = event.port;
    SlotState& slot = slots_[event.slot];
    if (!slot.live || slot.port != event.port)
        return out;
    unsigned key_before = scheduler_key(slot);

    unsigned index, flags;
    int hole = slot.rto ? -1 : lowest_resend(slot);
    if (slot.rto) {
        index = slot.rto_index;
        flags = kAckReq | kRetx;
        slot.rto = false;
    } else if (hole >= 0) {
        index = unsigned(hole);
        flags = kRetx;
        slot.pointer = (index + 1) & 0xFFFF;
    } else if (may_send_new(slot)) {
        index = slot.next;
        flags = 0;
    } else {
        report_update(event.slot, key_before, false, out);
        return out;
    }

    // count a resend of a packet never sent as its first send
    bool sent_before = ahead(slot.next, index);
    if (index == slot.next)
        slot.next = (slot.next + 1) & 0xFFFF;
    if (flags & kRetx)
        out.retransmit = sent_before ? Need::required : Need::optional;

    // hold every packet until its departure or loss, whatever the link state
    ++slot.inside;

    unsigned offset = index * kMss;
    unsigned left = slot.bytes > offset ? slot.bytes - offset : 0;
    out.packet_valid = true;
    out.packet = {slot.port, event.slot, slot.peer, slot.rpc, index, flags, offset & 0xFFFFFF,
                  std::min(left, kMss), slot.bytes, slot.packets, slot.buffer};

    arm(event.slot, out, false);
    report_update(event.slot, key_before, false, out);
    report_resend(event.slot, out);
    return out;
}

Expect Sender::expiry(const ExpiryEvent& event, unsigned port_up) {
    Expect out;
    out.slot = event.slot;
    SlotState& slot = slots_[event.slot];

    // A departure re-arms a live RPC's timer whatever its generation. A
    // loss only takes the packet off, so the timer keeps its deadline.
    if (event.departure) {
        if (slot.live) {
            if (slot.inside > 0)
                --slot.inside;
            if (!event.lost)
                arm(event.slot, out, false);
        }
        return out;
    }
    if (!slot.live || event.arm != slot.arms)
        return out;
    unsigned key_before = scheduler_key(slot);

    bool waiting = slot.next == 0 || resend_pending(slot) || slot.inside > 0;
    bool link_up = (port_up >> slot.port) & 1;
    if (link_up && waiting) {
        out.timeout = Need::optional;
        arm(event.slot, out, true);
        report_update(event.slot, key_before, false, out);
        report_resend(event.slot, out);
        return out;
    }

    out.timeout = Need::required;
    ++slot.retries;
    if (slot.retries > settings_.retry_limit) {
        finish(event.slot, kTxErr, out);
        report_update(event.slot, key_before, false, out);
        return out;
    }

    // probe with the acknowledged packet below base at the grant limit
    slot.rto = true;
    slot.rto_index = ahead(slot.grant, slot.base) ? slot.base : ((slot.base - 1) & 0xFFFF);
    slot.mark = slot.base;
    slot.pointer = slot.base;
    arm(event.slot, out, true);
    report_update(event.slot, key_before, false, out);
    report_resend(event.slot, out);
    return out;
}

void Sender::reset() {
    for (SlotState& slot : slots_) {
        slot.live = false;
        slot.rto = false;
    }
}

}  // namespace outbound
