// Sequential receiver reference
#include "reference.hpp"

#include <algorithm>
#include <cstdio>

namespace inbound {

const char* kind_name(unsigned kind) {
    switch (kind) {
    case kData: return "DATA";
    case kInsert: return "INSERT";
    case kInsertData: return "INSERT+DATA";
    case kGrant: return "GRANT";
    case kTimer: return "TIMER";
    case kDoneHit: return "DONE_HIT";
    case kNoSlot: return "NO_SLOT";
    default: return "?";
    }
}

std::string Event::text() const {
    char line[200];
    std::snprintf(line, sizeof line, "%s slot %u peer %u rpc %08x idx %u flags %u pkts %u gen %u arm %u",
                  kind_name(kind), slot, peer, rpc, idx, flags, message_packets, gen, arm);
    return line;
}

std::string AckEntry::text() const {
    char line[200];
    std::snprintf(line, sizeof line, "port %u peer %u rpc %08x flags %u base %u grant %u bitmap %s", port, peer,
                  rpc, flags, base, grant, bitmap.hex().c_str());
    return line;
}

std::string Completion::text() const {
    char line[160];
    std::snprintf(line, sizeof line, "kind %u queue %u peer %u rpc %08x bytes %u buffer %04x seq %u", kind, queue,
                  peer, rpc, bytes, buffer, sequence);
    return line;
}

std::string Placement::text() const {
    char line[160];
    std::snprintf(line, sizeof line, "%s port %u handle %u length %u offset %u buffer %04x slot %u",
                  place ? "place" : "drop", port, handle, length, offset, buffer, slot);
    return line;
}

std::string GrantUpdate::text() const {
    char line[160];
    std::snprintf(line, sizeof line, "slot %u port %u eligible %d remaining %u grant %u base %u%s", slot, port,
                  eligible, remaining, grant, base, required ? " (required)" : "");
    return line;
}

std::string Release::text() const {
    char line[120];
    std::snprintf(line, sizeof line, "slot %u key %010llx count %u abort %d", slot, (unsigned long long)key, count,
                  abort);
    return line;
}

static bool serial_after(unsigned a, unsigned b) {
    unsigned distance = (a - b) & 0xFFFF;
    return distance != 0 && distance < 0x8000;
}

unsigned Receiver::grant_limit(const SlotState& slot) const {
    return std::min(slot.message_packets, slot.base + settings_.grant_window);
}

bool Receiver::eligible(const SlotState& slot) const {
    return slot.live && slot.grant < grant_limit(slot);
}

void Receiver::reset() {
    for (SlotState& slot : slots_) {
        slot.allocated = false;
        slot.live = false;
        slot.finished = false;
    }
    placements_ = 0;
    beyond_ = malformed_ = stale_ = duplicates_ = placed_ = 0;
}

Outputs Receiver::apply(const Event& event) {
    Outputs out;
    if (event.kind == kNoSlot) {
        drop(event, out);
        return out;
    }
    if (event.kind == kDoneHit) {
        done_hit(event, out);
        return out;
    }

    SlotState& slot = slots_[event.slot];
    bool was_eligible = eligible(slot);
    unsigned was_key = was_eligible ? slot.message_packets - slot.base : 0;
    bool touched = false;

    switch (event.kind) {
    case kInsert:
        insert(event, slot);
        arm(event.slot, slot, true, out);
        touched = true;
        break;
    case kInsertData:
        insert(event, slot);
        touched = true;
        data(event, slot, out);
        if (slot.live && !out.has_arm)
            arm(event.slot, slot, true, out);
        break;
    case kData:
        touched = slot.live && event.message_bytes == slot.message_bytes;
        data(event, slot, out);
        break;
    case kGrant:
        if (slot.live) {
            grant(slot, out);
            touched = true;
        }
        break;
    case kTimer:
        if (slot.live && event.arm == slot.arms) {
            timer(event, slot, out);
            touched = true;
        }
        break;
    }

    // scheduler update, required when the key or the eligibility moved
    if (touched) {
        bool now_eligible = eligible(slot);
        unsigned now_key = now_eligible ? slot.message_packets - slot.base : 0;
        out.has_update = true;
        out.update.slot = event.slot;
        out.update.port = slot.port;
        out.update.eligible = now_eligible;
        out.update.remaining = slot.message_packets - slot.base;
        out.update.grant = slot.grant;
        out.update.base = slot.base;
        out.update.required = now_eligible != was_eligible || now_key != was_key;
    }
    return out;
}

void Receiver::insert(const Event& event, SlotState& slot) {
    slot.allocated = true;
    slot.live = true;
    slot.finished = false;
    slot.aborted = false;
    slot.peer = event.peer;
    slot.rpc = event.rpc;
    slot.port = event.ack_port;
    slot.queue = event.queue;
    slot.message_packets = event.message_packets;
    slot.message_bytes = event.message_bytes;
    slot.buffer = event.buffer;
    slot.base = 0;
    slot.grant = std::min(settings_.unscheduled, event.message_packets);
    slot.bitmap = Ring();
    slot.fresh = 0;
    slot.expiries = 0;
    slot.sequence = (placements_ - 1) & 0xFFFF;
    slot.final_count = 0;
}

void Receiver::data(const Event& event, SlotState& slot, Outputs& out) {
    // a slot that completed answers like the done table
    if (!slot.live) {
        if (slot.finished)
            final_entry(slot, out);
        else
            ++stale_;
        drop(event, out);
        return;
    }
    if (event.message_bytes != slot.message_bytes) {
        ++malformed_;
        drop(event, out);
        return;
    }

    // execute
    unsigned idx = event.idx;
    unsigned distance = (idx - slot.base) & 0xFFFF;
    bool fresh = false;
    bool duplicate = false;
    if (distance < kWindow && idx < slot.grant && idx < slot.message_packets) {
        if (slot.bitmap.test(idx % kWindow)) {
            duplicate = true;
        } else {
            slot.bitmap.set(idx % kWindow);
            fresh = true;
        }
    } else if (serial_after(slot.base, idx)) {
        duplicate = true;
    } else {
        ++beyond_;
    }
    if (duplicate)
        ++duplicates_;

    out.has_placement = true;
    out.placement.place = fresh;
    out.placement.port = event.port;
    out.placement.handle = event.handle;
    out.placement.length = event.length;
    out.placement.offset = event.offset;
    if (fresh) {
        out.placement.buffer = slot.buffer;
        out.placement.slot = event.slot;
        slot.sequence = placements_ & 0xFFFF;
        ++placements_;
        ++placed_;
    }

    // normalize
    if (fresh) {
        while (slot.bitmap.test(slot.base % kWindow)) {
            slot.bitmap.clear(slot.base % kWindow);
            slot.base = (slot.base + 1) & 0xFFFF;
        }
        ++slot.fresh;
    }

    // a new packet or a request for an entry restarts the inactivity count
    bool probe = (event.flags & kAckRequest) != 0;
    if (fresh || probe)
        slot.expiries = 0;

    // decide
    if (fresh && slot.base == slot.message_packets) {
        state_entry(slot, out);
        finish(event.slot, slot, false, out);
        return;
    }
    if (fresh || probe)
        arm(event.slot, slot, true, out);
    if (slot.fresh >= kAckEvery || (event.flags & kAckRequest) || duplicate)
        state_entry(slot, out);
}

void Receiver::timer(const Event& event, SlotState& slot, Outputs& out) {
    ++slot.expiries;
    if (slot.expiries < kExpiryLimit) {
        state_entry(slot, out);
        arm(event.slot, slot, false, out);
        return;
    }
    finish(event.slot, slot, true, out);
}

void Receiver::grant(SlotState& slot, Outputs& out) {
    slot.grant = grant_limit(slot);
    state_entry(slot, out);
}

void Receiver::done_hit(const Event& event, Outputs& out) {
    out.has_ack = true;
    out.ack.port = event.ack_port;
    out.ack.peer = event.peer;
    out.ack.rpc = event.rpc;
    out.ack.base = event.value;
    out.ack.grant = event.value;
    out.ack.flags = kDone | (event.outcome_abort ? kAbort : 0);
    drop(event, out);

    // a new RPC too long for its buffer returns the buffer at once
    if (event.reject) {
        out.has_completion = true;
        out.completion.kind = kRxError;
        out.completion.queue = event.queue;
        out.completion.peer = event.peer;
        out.completion.rpc = event.rpc;
        out.completion.bytes = event.message_bytes;
        out.completion.buffer = event.buffer;
        out.completion.sequence = (placements_ - 1) & 0xFFFF;
    }
}

void Receiver::state_entry(SlotState& slot, Outputs& out) {
    out.has_ack = true;
    out.ack.port = slot.port;
    out.ack.peer = slot.peer;
    out.ack.rpc = slot.rpc;
    out.ack.base = slot.base;
    out.ack.grant = slot.grant;
    out.ack.bitmap = slot.bitmap;
    out.ack.flags = (slot.bitmap.any() ? kHasBitmap : 0) | (slot.base == slot.message_packets ? kDone : 0);
    slot.fresh = 0;
}

void Receiver::final_entry(const SlotState& slot, Outputs& out) {
    out.has_ack = true;
    out.ack.port = slot.port;
    out.ack.peer = slot.peer;
    out.ack.rpc = slot.rpc;
    out.ack.base = slot.final_count;
    out.ack.grant = slot.final_count;
    out.ack.flags = kDone | (slot.aborted ? kAbort : 0);
}

void Receiver::finish(unsigned index, SlotState& slot, bool abort, Outputs& out) {
    out.has_completion = true;
    out.completion.kind = abort ? kRxError : kRxDone;
    out.completion.queue = slot.queue;
    out.completion.peer = slot.peer;
    out.completion.rpc = slot.rpc;
    out.completion.bytes = slot.message_bytes;
    out.completion.buffer = slot.buffer;
    out.completion.sequence = slot.sequence;

    out.has_release = true;
    out.release.slot = index;
    out.release.key = (uint64_t(slot.peer) << 32) | slot.rpc;
    out.release.count = slot.base;
    out.release.abort = abort;

    slot.live = false;
    slot.finished = true;
    slot.aborted = abort;
    slot.final_count = slot.base;
}

void Receiver::drop(const Event& event, Outputs& out) {
    out.has_placement = true;
    out.placement.place = false;
    out.placement.port = event.port;
    out.placement.handle = event.handle;
    out.placement.length = event.length;
    out.placement.offset = event.offset;
}

void Receiver::arm(unsigned index, SlotState& slot, bool new_generation, Outputs& out) {
    out.has_arm = true;
    out.arm.slot = index;
    out.arm.serial = ++slot.arms;
    out.arm.new_generation = new_generation;
}

}  // namespace inbound
