// Reference-model scoreboard
#include "scoreboard.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

std::string describe(const hv::AckEntry& entry) {
    char text[160];
    std::snprintf(text, sizeof text, "flags %u base %u grant %u bitmap %s", entry.flags, entry.base, entry.grant,
                  entry.bitmap.hex().c_str());
    return text;
}

bool transmit_kind(unsigned kind) { return kind == 1 || kind == 3; }

}  // namespace

void Scoreboard::data_at_pins(unsigned port, const Packet& packet, uint8_t peer, uint64_t cycle) {
    pins_[port % hv::kPorts].push_back({peer, packet.rpc, packet.idx, cycle});
}

// Events of a port keep the order of its frames, so every frame ahead of the
// one that became this event was dropped by the NIC (in a reset, or for a bad
// FCS or checksum). A copy older than the window is such a frame too.
bool Scoreboard::pin_cycle_of(const hv::DataEvent& data, uint64_t cycle, uint64_t& pin_cycle) {
    std::deque<PinRecord>& records = pins_[data.port % hv::kPorts];
    size_t match = 0;
    while (match < records.size() && records[match].cycle <= cycle) {
        const PinRecord& record = records[match];
        if (record.peer == data.peer && record.rpc == data.rpc && record.idx == data.idx &&
            cycle - record.cycle <= kPinToEventCycles)
            break;
        ++match;
    }
    bool found = match < records.size() && records[match].cycle <= cycle;
    if (found) {
        pin_cycle = records[match].cycle;
        latency_.worst_pin_to_event = std::max(latency_.worst_pin_to_event, cycle - pin_cycle);
        latency_.frames_not_taken += match;
        records.erase(records.begin(), records.begin() + long(match) + 1);
        return true;
    }

    // Drop only the records that no later event can take
    while (!records.empty() && cycle - std::min(cycle, records.front().cycle) > kPinToEventCycles) {
        records.pop_front();
        ++latency_.frames_not_taken;
    }
    return false;
}

void Scoreboard::admit(uint64_t at, const Submit& submit) {
    unadmitted_.erase(submit.number);
    schedule(at, kSubmit, [this, at, submit] { model_->submit(at, submit.descriptor); });
}

// The engine takes descriptors one at a time in mon_sub order, and each
// leaves as a slot or as a reject. A slot's first update after that take is
// the descriptor's own, so its take by the transmit scheduler admits the
// descriptor to the model. Anything else fails the test.
void Scoreboard::take_descriptor(uint64_t cycle, uint64_t at, const MonitorSample& sample) {
    if (sample.slot_valid || sample.reject_valid) {
        const char* what = sample.slot_valid ? "slot" : "reject";
        if (submits_.empty()) {
            error(std::string("engine ") + what + " at cycle " + std::to_string(cycle) + " with no descriptor waiting");
        } else {
            Submit submit = submits_.front();
            submits_.pop_front();
            submit.slot_cycle = cycle;
            uint8_t peer = uint8_t(sample.slot.field(18, 11));
            uint32_t rpc = uint32_t(sample.slot.field(50, 19));
            unsigned slot = unsigned(sample.slot.field(10, 0));
            if (sample.reject_valid) {
                ++latency_.admitted_by_reject;
                admit(at, submit);
            } else if (peer != submit.descriptor.peer || rpc != submit.descriptor.rpc) {
                error("engine took peer " + std::to_string(peer) + " RPC " + std::to_string(rpc) + " into slot " +
                      std::to_string(slot) + " at cycle " + std::to_string(cycle) + ", the next descriptor was peer " +
                      std::to_string(submit.descriptor.peer) + " RPC " + std::to_string(submit.descriptor.rpc));
            } else if (slotted_.count(slot)) {
                error("slot " + std::to_string(slot) + " given to peer " + std::to_string(peer) + " RPC " +
                      std::to_string(rpc) + " at cycle " + std::to_string(cycle) +
                      " before the scheduler took the update of its last descriptor");
            } else {
                slotted_[slot] = submit;
            }
        }
    }
    if (!sample.update_valid)
        return;

    // Check the update against the new slot's state
    auto found = slotted_.find(sample.update & 2047);
    if (found == slotted_.end())
        return;
    const Submit submit = found->second;
    slotted_.erase(found);
    const hv::Descriptor& descriptor = submit.descriptor;
    unsigned port = (sample.update >> 11) & 3;
    unsigned remaining = (sample.update >> 13) & 0xFFFF;
    bool eligible = (sample.update >> 29) & 1;
    uint64_t lead = cycle - submit.slot_cycle;
    if (port != model_->config().peers[descriptor.peer].port || remaining != descriptor.message_packets ||
        eligible != (model_->config().unscheduled != 0) || lead < kUpdateLeadCycles)
        error("scheduler took an update of slot " + std::to_string(sample.update & 2047) + " at cycle " +
              std::to_string(cycle) + ", " + std::to_string(lead) + " cycles after peer " +
              std::to_string(descriptor.peer) + " RPC " + std::to_string(descriptor.rpc) + " took it, with port " +
              std::to_string(port) + ", remaining " + std::to_string(remaining) + " and eligible " +
              std::to_string(eligible) + ", which is not the update of a new descriptor");
    latency_.least_update_lead =
        latency_.admitted_by_update ? std::min(latency_.least_update_lead, lead) : lead;
    latency_.worst_update_lead = std::max(latency_.worst_update_lead, lead);
    latency_.worst_admit = std::max(latency_.worst_admit, cycle - submit.cycle);
    ++latency_.admitted_by_update;
    admit(at, submit);
}

bool Scoreboard::set_register(uint64_t cycle, const std::string& name, uint32_t value) {
    hv::Config check;
    if (!check.set(name, value))
        return false;
    if (!started_) {
        registers_.push_back({name, value});
        return true;
    }
    uint64_t at = std::max(cycle, last_cycle_) - origin_;
    schedule(at, kLink, [this, at, name, value] { model_->set_register(at, name, value); });
    return true;
}

// Run the model up to the horizon, each input at the cycle the RTL's engine takes it
void Scoreboard::run_model(uint64_t horizon) {
    while (!actions_.empty() && actions_.begin()->first.first <= horizon) {
        uint64_t at = actions_.begin()->first.first;
        Action action = actions_.begin()->second;
        actions_.erase(actions_.begin());
        model_->advance(at);
        take_model(origin_ + at, 0, false);
        action();
    }
    if (horizon > model_->cycle()) {
        model_->advance(horizon);
        take_model(origin_ + horizon, 0, false);
    }
}

void Scoreboard::take_model(uint64_t cycle, uint64_t trigger, bool timed) {
    hv::Records records = model_->take();
    for (const hv::AckRecord& ack : records.acks) {
        Key key{ack.peer, ack.entry.rpc};
        bool by_data = timed;
        uint64_t from = trigger;
        if (!by_data) {
            // A grant raise soon after a DATA event of the RPC belongs to that packet
            auto last = last_data_.find(key);
            if (last != last_data_.end() && cycle - last->second.first <= kGrantWindowCycles) {
                by_data = true;
                from = last->second.second;
            }
        }
        model_acks_[key].push_back({cycle, ack.entry, from, by_data});
    }
    for (const hv::SendRecord& send : records.sends)
        model_sends_[{send.peer, send.rpc}].push_back({cycle, send.port, send.flags, send.idx});
    for (const hv::CompletionRecord& completion : records.completions)
        model_completions_[{completion.peer, completion.rpc}].push_back(
            {cycle, unsigned(completion.kind), completion.queue, completion.bytes, completion.buffer});
}

void Scoreboard::cycle(uint64_t cycle, const MonitorSample& sample) {
    last_cycle_ = cycle;

    // The model counts cycles from the release of the core reset
    if (!started_) {
        started_ = true;
        origin_ = cycle;
        ports_up_ = 15;
        for (const auto& [name, value] : registers_)
            model_->set_register(0, name, value);
        registers_.clear();
    }
    uint64_t at = cycle - origin_;
    take_descriptor(cycle, at, sample);

    // Inputs of the model, in the model's order within a cycle
    if (sample.buffer_valid) {
        unsigned queue = unsigned(sample.buffer.field(2, 0));
        uint16_t handle = uint16_t(sample.buffer.field(18, 3));
        uint32_t size = uint32_t(sample.buffer.field(42, 19));
        schedule(at, kBuffer, [this, at, queue, handle, size] { model_->post_buffer(at, queue, handle, size); });
    }
    if (sample.ports_up != ports_up_) {
        for (unsigned port = 0; port < hv::kPorts; ++port) {
            bool up = (sample.ports_up >> port) & 1;
            if (up != bool((ports_up_ >> port) & 1))
                schedule(at, kLink, [this, at, port, up] { model_->set_link(at, port, up); });
        }
        ports_up_ = sample.ports_up;
    }
    if (sample.event_valid) {
        unsigned kind = unsigned(sample.event.field(2, 0));
        if (kind == 1) {
            hv::DataEvent data = decode_data(sample.event);
            uint64_t pin_cycle = cycle;
            if (!pin_cycle_of(data, cycle, pin_cycle))
                error("DATA event of peer " + std::to_string(data.peer) + " RPC " + std::to_string(data.rpc) +
                      " packet " + std::to_string(data.idx) + " on port " + std::to_string(data.port) +
                      " at cycle " + std::to_string(cycle) + " that no PHY delivered in the " +
                      std::to_string(kPinToEventCycles) + " cycles before");
            schedule(at, kEvent, [this, at, cycle, data, pin_cycle] {
                last_data_[{data.peer, data.rpc}] = {cycle, pin_cycle};
                model_->data(at, data);
                take_model(cycle, pin_cycle, true);
            });
        } else if (kind == 2) {
            hv::AckEvent ack = decode_ack(sample.event);
            uint64_t taken = at + kAckTakeCycles;
            schedule(taken, kEvent, [this, taken, ack] {
                model_->ack(taken, ack);
                take_model(origin_ + taken, 0, false);
            });
        } else {
            error("event record of kind " + std::to_string(kind) + " at cycle " + std::to_string(cycle));
        }
    }
    if (sample.send_valid) {
        uint8_t peer = uint8_t(sample.send.field(55, 48));
        uint32_t rpc = uint32_t(sample.send.field(47, 16));
        rtl_sends_[{peer, rpc}].push_back({cycle, sample.send_port, uint8_t(sample.send.field(63, 56)),
                                           uint16_t(sample.send.field(15, 0))});
        slot_keys_[sample.send_slot] = {peer, rpc};

        // The port's transmit path takes its next data frame in the model too
        uint64_t taken = at > kSendTakeCycles ? at - kSendTakeCycles : 0;
        unsigned port = sample.send_port;
        schedule(taken, kPull, [this, taken, cycle, port] {
            hv::Frame frame;
            while (model_->pull(taken, port, frame) && frame.kind != hv::Frame::Kind::Data) {
            }
            take_model(cycle, 0, false);
        });
    }
    // A departure re-arms the timer of its RPC in the cycle the engine takes it, and a loss only
    // takes the frame off the RPC's held packets
    if (sample.departure_valid) {
        Key key = slot_keys_[sample.departure_slot];
        bool lost = sample.departure_lost;
        schedule(at, kEvent, [this, at, key, lost] {
            if (lost)
                model_->lose(at, key.first, key.second);
            else
                model_->depart(at, key.first, key.second);
            take_model(origin_ + at, 0, false);
        });
    }
    if (sample.submit_valid) {
        Submit submit{cycle, submit_number_++, decode_submit(sample.submit), 0};
        submits_.push_back(submit);
        unadmitted_[submit.number] = submit;
    }

    // Fail a descriptor that the scheduler has not taken by the limit
    while (!unadmitted_.empty() && cycle - unadmitted_.begin()->second.cycle > kAdmitCycles) {
        const Submit& late = unadmitted_.begin()->second;
        ++latency_.not_taken;
        error("descriptor of peer " + std::to_string(late.descriptor.peer) + " RPC " +
              std::to_string(late.descriptor.rpc) + " from cycle " + std::to_string(late.cycle) +
              " not taken by the transmit scheduler within " + std::to_string(kAdmitCycles) + " cycles");
        unadmitted_.erase(unadmitted_.begin());
    }

    // The model runs behind the RTL by the send request's lead
    run_model(at > kSendTakeCycles ? at - kSendTakeCycles : 0);

    // Outputs of the RTL
    if (sample.control_valid) {
        hv::AckEntry entry;
        uint8_t peer = uint8_t(sample.control.field(7, 0));
        entry.flags = uint8_t(sample.control.field(15, 8));
        entry.rpc = uint32_t(sample.control.field(47, 16));
        entry.base = uint16_t(sample.control.field(63, 48));
        entry.grant = uint16_t(sample.control.field(79, 64));
        entry.bitmap = sample.control.bitmap(80);
        rtl_acks_[{peer, entry.rpc}].push_back({cycle, sample.control_port, entry});
    }
    if (sample.completion_valid) {
        const Wide& c = sample.completion;
        rtl_completions_[{uint8_t(c.field(12, 5)), uint32_t(c.field(44, 13))}].push_back(
            {cycle, unsigned(c.field(1, 0)), unsigned(c.field(4, 2)), uint32_t(c.field(68, 45)),
             uint16_t(c.field(84, 69))});
    }
    compare();
}

void Scoreboard::compare() {
    for (auto& [key, rtl] : rtl_acks_) {
        auto& model = model_acks_[key];
        while (!rtl.empty() && !model.empty()) {
            const RtlAck& seen = rtl.front();
            const TimedAck& expected = model.front();
            if (!(seen.entry == expected.entry))
                error("ack entry of peer " + std::to_string(key.first) + " RPC " + std::to_string(key.second) +
                      " at cycle " + std::to_string(seen.cycle) + ": RTL " + describe(seen.entry) + ", model " +
                      describe(expected.entry));
            if (expected.timed) {
                uint64_t took = seen.cycle - expected.trigger;
                ++latency_.checked;
                if (took > latency_.worst_cycles)
                    latency_.worst_cycles = took;
                if (took > kLatencyCycles) {
                    ++latency_.late;
                    error("ack entry of peer " + std::to_string(key.first) + " RPC " + std::to_string(key.second) +
                          " queued " + std::to_string(took) + " core cycles after its packet's last byte");
                }
            }
            ++matched_;
            rtl.pop_front();
            model.pop_front();
        }
    }
    for (auto& [key, rtl] : rtl_sends_) {
        auto& model = model_sends_[key];
        while (!rtl.empty() && !model.empty()) {
            if (rtl.front().idx != model.front().idx || rtl.front().flags != model.front().flags ||
                rtl.front().port != model.front().port)
                error("send of peer " + std::to_string(key.first) + " RPC " + std::to_string(key.second) +
                      ": RTL packet " + std::to_string(rtl.front().idx) + " flags " +
                      std::to_string(rtl.front().flags) + ", model packet " + std::to_string(model.front().idx) +
                      " flags " + std::to_string(model.front().flags));
            ++matched_;
            rtl.pop_front();
            model.pop_front();
        }
    }
    for (auto& [key, rtl] : rtl_completions_) {
        auto& model = model_completions_[key];
        while (!rtl.empty() && !model.empty()) {
            const Completion& seen = rtl.front();
            const Completion& expected = model.front();
            if (seen.kind != expected.kind || seen.queue != expected.queue || seen.bytes != expected.bytes ||
                (!transmit_kind(seen.kind) && seen.buffer != expected.buffer))
                error("completion of peer " + std::to_string(key.first) + " RPC " + std::to_string(key.second) +
                      ": RTL kind " + std::to_string(seen.kind) + " queue " + std::to_string(seen.queue) +
                      " bytes " + std::to_string(seen.bytes) + ", model kind " + std::to_string(expected.kind) +
                      " queue " + std::to_string(expected.queue) + " bytes " + std::to_string(expected.bytes));
            ++matched_;
            rtl.pop_front();
            model.pop_front();
        }
    }
}

void Scoreboard::reset(uint64_t cycle) {
    (void)cycle;
    started_ = false;
    model_ = std::make_unique<hv::Transport>(config_);
    for (auto& records : pins_)
        records.clear();
    registers_.clear();
    submits_.clear();
    slotted_.clear();
    unadmitted_.clear();
    actions_.clear();
    last_data_.clear();
    model_acks_.clear();
    rtl_acks_.clear();
    model_sends_.clear();
    rtl_sends_.clear();
    model_completions_.clear();
    rtl_completions_.clear();
    slot_keys_.fill({});
}

void Scoreboard::finish(uint64_t cycle) {
    (void)cycle;
    if (!actions_.empty())
        run_model(actions_.rbegin()->first.first);
    compare();
    auto leftover = [this](const char* what, const auto& queues, const char* side) {
        for (const auto& [key, queue] : queues)
            if (!queue.empty())
                error(std::to_string(queue.size()) + " " + what + " of peer " + std::to_string(key.first) + " RPC " +
                      std::to_string(key.second) + " from the " + side + " were never matched");
    };
    leftover("ack entries", model_acks_, "model");
    leftover("ack entries", rtl_acks_, "RTL");
    leftover("sends", model_sends_, "model");
    leftover("sends", rtl_sends_, "RTL");
    leftover("completions", model_completions_, "model");
    leftover("completions", rtl_completions_, "RTL");
}

}  // namespace tb
