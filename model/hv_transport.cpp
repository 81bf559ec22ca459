// Transport core: time, grants and transmit
#include "hv_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace hv {

Config::Config() {
    for (unsigned p = 0; p < kPeers; ++p) {
        peers[p].port = static_cast<uint8_t>(p % kPorts);
        peers[p].queue = static_cast<uint8_t>(p % kQueues);
    }
}

// out-of-range values are clamped as the register block does
bool Config::set(const std::string& name, uint32_t value) {
    auto clamp = [value](uint32_t low, uint32_t high) { return std::min(std::max(value, low), high); };
    if (name == "UNSCHEDULED")
        unscheduled = clamp(1, kRing);
    else if (name == "GRANT_WINDOW")
        grant_window = clamp(1, kRing);
    else if (name == "RTO")
        rto = clamp(1, 255);
    else if (name == "RETRY_LIMIT")
        retry_limit = clamp(0, 6);
    else if (name == "RX_INACTIVITY")
        rx_inactivity = clamp(1, 255);
    else if (name == "LINGER")
        linger = clamp(1, 8191);
    else if (name == "TICK_DIV")
        tick_div = clamp(1, 65535);
    else if (name == "CTRL_HOLD")
        ctrl_hold = clamp(1, kMaxEntriesPerFrame);
    else if (name == "CTRL_AGE")
        ctrl_age = clamp(0, kMaxCtrlAge);
    else
        return false;
    return true;
}

void Records::clear() {
    acks.clear();
    sends.clear();
    completions.clear();
    placements.clear();
}

Transport::Transport(const Config& config)
    : config_(config), in_(kSlots), out_(kSlots), in_wheel_(kSlots), out_wheel_(kSlots), resend_queued_(kSlots, false) {
    for (unsigned s = 0; s < kSlots; ++s) {
        in_free_.push_back(static_cast<uint16_t>(s));
        out_free_.push_back(static_cast<uint16_t>(s));
    }
}

Records Transport::take() {
    Records out = std::move(records_);
    records_.clear();
    return out;
}

// time

void Transport::advance(uint64_t cycle) { sync(cycle); }

void Transport::sync(uint64_t cycle) {
    if (cycle < now_)
        throw std::invalid_argument("event cycle is earlier than the model's time");
    while (now_ < cycle) {
        end_cycle();

        // skip idle cycles up to the next tick
        uint64_t step = 1;
        if (!grant_ready()) {
            uint64_t to_tick = divider_ < config_.tick_div ? config_.tick_div - divider_ : 1;
            step = std::min<uint64_t>(cycle - now_, to_tick);
        }
        now_ += step;
        divider_ += static_cast<uint32_t>(step);
        if (divider_ >= config_.tick_div) {
            divider_ = 0;
            ++tick_;
            tick_started_ = true;
        }
    }
}

// after the cycle's events: one grant raise, the expiries of a new tick, then descriptors
void Transport::end_cycle() {
    serve_grant();

    if (tick_started_) {
        tick_started_ = false;
        in_wheel_.expire(tick_, fired_);
        std::vector<uint16_t> fired = fired_;
        for (uint16_t slot : fired)
            inbound_expiry(slot);

        out_wheel_.expire(tick_, fired_);
        fired = fired_;
        for (uint16_t slot : fired)
            outbound_expiry(slot);
    }

    admit_descriptors();
}

bool Transport::grant_ready() const {
    for (unsigned p = 0; p < kPorts; ++p)
        if (link_up_[p] && !control_[p].full() && !grant_sched_.empty(p))
            return true;
    return false;
}

void Transport::serve_grant() {
    for (unsigned i = 0; i < kPorts; ++i) {
        unsigned port = (grant_turn_ + i) % kPorts;
        if (!link_up_[port] || control_[port].full() || grant_sched_.empty(port))
            continue;

        // the raise meets the slot's current base
        uint16_t index = grant_sched_.serve(port);
        InSlot& slot = in_[index];
        uint32_t target = std::min<uint32_t>(slot.message_packets, uint32_t(slot.base) + config_.grant_window);
        slot.grant = static_cast<uint16_t>(target);
        ++counters_.grants;
        ack_inbound(index);
        grant_turn_ = (port + 1) % kPorts;
        return;
    }
}

// links and registers

void Transport::set_link(uint64_t cycle, unsigned port, bool up) {
    sync(cycle);
    if (!up)
        control_[port].clear();
    link_up_[port] = up;
}

bool Transport::set_register(uint64_t cycle, const std::string& name, uint32_t value) {
    sync(cycle);
    return config_.set(name, value);
}

void Transport::post_buffer(uint64_t cycle, unsigned queue, uint16_t buffer, uint32_t size) {
    sync(cycle);
    buffers_[queue % kQueues].push_back({buffer, size});
}

// transmit path

bool Transport::pull(uint64_t cycle, unsigned port, Frame& frame) {
    sync(cycle);
    if (port >= kPorts || !link_up_[port])
        return false;
    frame.port = static_cast<uint8_t>(port);

    // control frame first unless the hold rule keeps it back
    ControlFrame control;
    if (control_[port].pick(now_, data_waiting(port), config_.ctrl_hold, config_.ctrl_age, control)) {
        frame.kind = Frame::Kind::Control;
        frame.peer = control.peer;
        frame.bytes = control.bytes();
        frame.entries = std::move(control.entries);
        ++counters_.control_frames;
        return true;
    }

    // resend queue first, so every resend of the port goes ahead of new data
    std::deque<uint16_t>& queue = resend_queue_[port];
    while (!queue.empty()) {
        uint16_t index = queue.front();
        queue.pop_front();
        resend_queued_[index] = false;

        // an entry left by an ended RPC, or by an earlier use of the slot on another port, is dropped
        if (!out_[index].live || out_[index].port != port)
            continue;
        if (send_for(index, frame))
            return true;
    }

    if (tx_sched_.empty(port))
        return false;
    return send_for(tx_sched_.serve(port), frame);
}

// one packet of a slot: its resend if one is pending, else its next new packet
bool Transport::send_for(uint16_t index, Frame& frame) {
    if (send_retransmit(index, frame))
        return true;

    OutSlot& slot = out_[index];
    if (!new_data_allowed(slot))
        return false;
    uint16_t idx = slot.next_new++;
    emit_data(index, idx, 0, frame);
    update_transmit_candidate(index);
    return true;
}

bool Transport::send_retransmit(uint16_t index, Frame& frame) {
    OutSlot& slot = out_[index];
    while (!slot.retransmit.empty()) {
        Range& range = slot.retransmit.front();
        while (range.first != range.end && !(range.flags & kFlagAckReq) && is_acked(slot, range.first))
            ++range.first;
        if (range.first == range.end) {
            slot.retransmit.pop_front();
            continue;
        }

        uint16_t idx = range.first++;
        uint8_t flags = range.flags;
        if (range.first == range.end)
            slot.retransmit.pop_front();

        // a timeout resend of a packet never sent counts as its first send
        if (idx == slot.next_new && serial_after(slot.grant, idx))
            ++slot.next_new;

        ++counters_.tx_retransmits;
        emit_data(index, idx, flags, frame);
        update_transmit_candidate(index);
        return true;
    }
    update_transmit_candidate(index);
    return false;
}

void Transport::emit_data(uint16_t index, uint16_t idx, uint8_t flags, Frame& frame) {
    OutSlot& slot = out_[index];
    SendRecord record;
    record.cycle = now_;
    record.port = slot.port;
    record.peer = slot.peer;
    record.flags = flags;
    record.rpc = slot.rpc;
    record.idx = idx;
    record.offset = packet_offset(idx);
    record.length = packet_length(slot.message_bytes, idx);
    record.message_bytes = slot.message_bytes;
    record.message_packets = slot.message_packets;
    record.slot = index;
    records_.sends.push_back(record);

    frame.kind = Frame::Kind::Data;
    frame.peer = slot.peer;
    frame.data = record;
    frame.bytes = std::max(kMinFrame, kFrameOverhead + record.length);
    ++counters_.tx_packets;
    ++slot.inside;

    out_wheel_.arm(index, tick_ + config_.rto);
}

}  // namespace hv
