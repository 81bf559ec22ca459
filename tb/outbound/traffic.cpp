// Peers, timer wheel and schedulers around the engine
#include "traffic.hpp"

#include <algorithm>

namespace outbound {

Traffic::Traffic(Bench& bench, const TrafficSettings& settings, uint64_t seed)
    : bench_(bench), settings_(settings), random_(seed), timers_(kSlots), history_(kSlots),
      slot_rpc_(kSlots, 0), slot_live_(kSlots, false), submit_cycle_(kSlots, 0), used_(kSlots, true), resend_sets_(4), new_sets_(4), set_of_(kSlots, -1),
      place_of_(kSlots, -1) {
    for (unsigned slot = 0; slot < settings_.slots; ++slot)
        free_slots_.push_back(slot);

    // Every packet for a live port leaves the wire a little later, also one
    // that the engine's output lost, so that its RPC can still time out. A
    // port whose link is down drops the packet and reports it as lost.
    bench_.on_packet = [this](const Packet& packet, bool dropped) {
        Departure departure;
        departure.slot = packet.slot;
        departure.port = packet.port;
        departure.rpc = packet.rpc;
        departure.lost = (port_down_ >> packet.port) & 1;
        departure.delivered = !departure.lost && !dropped && !chance(settings_.data_loss);
        departure.delivery.rpc = packet.rpc;
        departure.delivery.index = packet.index;
        departure.delivery.flags = packet.flags;
        uint64_t leave = settings_.leave_min + random_below(settings_.leave_max - settings_.leave_min + 1);
        departures_.insert({bench_.cycle() + leave, departure});
        ++leaving_[packet.port];
    };

    bench_.on_arm = [this](const SeenArm& arm) {
        if (arm.dropped && !settings_.expire_dropped_arms)
            return;
        Timer& timer = timers_[arm.slot];
        timer.number = arm.number;
        timer.generation = arm.generation;
        timer.deadline = now_tick_ + ((arm.deadline - now_tick_) & 0x1FFF);
        timer.fired = false;
        deadlines_.insert({timer.deadline, arm.slot});
        std::vector<uint64_t>& history = history_[arm.slot];
        history.push_back(arm.number);
        if (history.size() > 8)
            history.erase(history.begin());
    };

    bench_.on_finish = [this](unsigned slot, const Completion& completion) {
        if (!slot_live_[slot])
            return;
        slot_live_[slot] = false;
        --live_;
        if (completion.kind == kTxDone)
            ++completed_;
        else
            ++failed_;
        timers_[slot].fired = true;
        unsigned delay = settings_.reuse_min + random_below(settings_.reuse_max - settings_.reuse_min + 1);
        cooling_.insert({bench_.cycle() + delay, slot});
    };
}

void Traffic::post(const Delivery& delivery, bool lossy) {
    if (lossy && chance(settings_.ack_loss))
        return;
    uint64_t delay = settings_.delay_min + random_below(settings_.delay_max - settings_.delay_min + 1);
    network_.insert({bench_.cycle() + delay, delivery});
}

void Traffic::queue_ack(const Receiver& receiver) {
    Delivery delivery;
    delivery.is_ack = true;
    AckEvent& ack = delivery.ack;
    ack.slot = receiver.slot;
    ack.peer = receiver.peer;
    ack.rpc = receiver.rpc;
    ack.port = receiver.port;
    if (receiver.aborted) {
        ack.flags = kDone | kAbort;
        ack.base = ack.grant = receiver.base;
    } else if (receiver.done) {
        ack.flags = kDone;
        ack.base = ack.grant = receiver.packets;
    } else {
        ack.base = receiver.base;
        ack.grant = receiver.grant;
        for (unsigned index = receiver.base + 1; index < receiver.base + 128 && index < receiver.packets; ++index)
            if (receiver.received[index])
                ack.bitmap.set(index);
        if (ack.bitmap.any())
            ack.flags = kHasBitmap;
    }
    post(delivery, true);
    if (chance(settings_.ack_duplicate))
        post(delivery, true);
}

void Traffic::receive(Receiver& receiver, unsigned index, unsigned flags) {
    if (receiver.done) {
        queue_ack(receiver);
        return;
    }
    bool inside = index >= receiver.base && index < receiver.base + 128 && index < receiver.grant &&
                  index < receiver.packets;
    bool fresh = inside && !receiver.received[index];
    bool duplicate = index < receiver.base || (inside && !fresh);
    bool answer = (flags & kAckReq) || duplicate;
    if (fresh) {
        receiver.received[index] = true;
        ++receiver.fresh;
        while (receiver.base < receiver.packets && receiver.received[receiver.base])
            ++receiver.base;
        if (receiver.fresh >= settings_.ack_every)
            answer = true;
        if (receiver.base == receiver.packets) {
            receiver.done = true;
            answer = true;
        } else if (receiver.plan_abort && chance(0.3)) {
            receiver.done = receiver.aborted = true;
            answer = true;
        }
    }

    // A raise may come with any packet, a probe included, as the grant
    // scheduler serves a waiting RPC sooner or later. A sender held at its
    // grant lives as long as its probes are answered.
    unsigned limit = std::min(receiver.packets, receiver.base + settings_.grant_window);
    if (!receiver.done && limit > receiver.grant && chance(settings_.grant_raise)) {
        receiver.grant = limit;
        answer = true;
    }
    if (answer) {
        receiver.fresh = 0;
        queue_ack(receiver);
    }
}

void Traffic::deliver(const Delivery& delivery) {
    if (delivery.is_ack) {
        acks_ready_.push_back(delivery.ack);
        return;
    }
    auto found = receivers_.find(delivery.rpc);
    if (found != receivers_.end())
        receive(found->second, delivery.index, delivery.flags);
}

// keep the eligible sets in step with the reference
void Traffic::track(unsigned slot) {
    const Sender& sender = bench_.reference();
    const SlotState& state = sender.slot(slot);
    int want = -1;
    if (state.live && slot_live_[slot]) {
        if (sender.resend_pending(state))
            want = int(state.port) * 2;
        else if (sender.may_send_new(state))
            want = int(state.port) * 2 + 1;
    }
    if (want == set_of_[slot])
        return;
    if (set_of_[slot] >= 0) {
        std::vector<unsigned>& set =
            (set_of_[slot] & 1) ? new_sets_[set_of_[slot] / 2] : resend_sets_[set_of_[slot] / 2];
        unsigned last = set.back();
        set[place_of_[slot]] = last;
        place_of_[last] = place_of_[slot];
        set.pop_back();
    }
    set_of_[slot] = want;
    if (want >= 0) {
        std::vector<unsigned>& set = (want & 1) ? new_sets_[want / 2] : resend_sets_[want / 2];
        place_of_[slot] = int(set.size());
        set.push_back(slot);
    }
}

bool Traffic::pick_send(SendEvent& event) {
    // send strays to slots of RPCs that ended, or to the wrong port
    if (chance(settings_.stray_send)) {
        event.slot = random_below(settings_.slots);
        event.port = random_below(4);
        return used_[event.slot];
    }
    // a port takes no send while 16 of its frames wait for their departure
    unsigned first = random_below(4);
    for (unsigned step = 0; step < 4; ++step) {
        unsigned port = (first + step) & 3;
        if ((port_down_ >> port) & 1 || leaving_[port] >= 16)
            continue;
        std::vector<unsigned>& set = resend_sets_[port].empty() ? new_sets_[port] : resend_sets_[port];
        if (set.empty())
            continue;
        event.slot = set[random_below(unsigned(set.size()))];
        event.port = port;
        return true;
    }
    return false;
}

bool Traffic::pick_submit(SubmitEvent& event) {
    if (free_slots_.empty())
        return false;
    unsigned place = random_below(unsigned(free_slots_.size()));
    event.slot = free_slots_[place];
    free_slots_[place] = free_slots_.back();
    free_slots_.pop_back();

    unsigned shape = random_below(10);
    unsigned most = std::max(1u, settings_.max_packets);
    if (shape < 5)
        event.packets = 1 + random_below(std::min(4u, most));
    else if (shape < 8)
        event.packets = 1 + random_below(std::min(40u, most));
    else
        event.packets = 1 + random_below(most);
    event.bytes = (event.packets - 1) * kMss + 1 + random_below(kMss);
    event.peer = random_below(256);
    event.port = event.peer & 3;
    event.rpc = (next_rpc_++) * 2654435761u;
    event.buffer = random_below(0x10000);
    return true;
}

void Traffic::cycle() {
    if (++tick_phase_ >= settings_.tick_cycles) {
        tick_phase_ = 0;
        ++now_tick_;
        bench_.set_tick(unsigned(now_tick_ & 0x1FFF));
    }

    // deliver what the network holds for this cycle
    while (!network_.empty() && network_.begin()->first <= bench_.cycle()) {
        Delivery delivery = network_.begin()->second;
        network_.erase(network_.begin());
        deliver(delivery);
    }

    // fire the timers that are due
    while (!deadlines_.empty() && deadlines_.begin()->first <= now_tick_) {
        unsigned slot = deadlines_.begin()->second;
        uint64_t deadline = deadlines_.begin()->first;
        deadlines_.erase(deadlines_.begin());
        Timer& timer = timers_[slot];
        if (timer.fired || timer.deadline != deadline)
            continue;
        timer.fired = true;
        expiries_ready_.push_back({slot, timer.number, timer.generation});

        // add an older arm of the slot still on its way
        const std::vector<uint64_t>& history = history_[slot];
        if (history.size() > 1 && chance(settings_.stale_expiry)) {
            uint64_t older = history[random_below(unsigned(history.size() - 1))];
            unsigned generation, latest;
            if (bench_.generation(slot, older, generation) &&
                bench_.generation(slot, bench_.reference().slot(slot).arms, latest) && generation != latest)
                expiries_ready_.push_back({slot, older, generation});
        }
    }
    if (settings_.early_expiry > 0 && chance(settings_.early_expiry)) {
        unsigned slot = random_below(settings_.slots);
        Timer& timer = timers_[slot];
        if (!timer.fired) {
            timer.fired = true;
            expiries_ready_.push_back({slot, timer.number, timer.generation});
        }
    }

    // reset a port's transmit path now and then
    if (settings_.transmit_reset > 0 && chance(settings_.transmit_reset))
        lose_frames(random_below(4));

    // return the slots of ended RPCs
    while (!cooling_.empty() && cooling_.begin()->first <= bench_.cycle()) {
        free_slots_.push_back(cooling_.begin()->second);
        cooling_.erase(cooling_.begin());
    }

    // drop the departures of RPCs that have ended
    while (!departures_.empty() && departures_.begin()->first <= bench_.cycle()) {
        const Departure& departure = departures_.begin()->second;
        if (slot_live_[departure.slot] && slot_rpc_[departure.slot] == departure.rpc)
            break;
        --leaving_[departure.port];
        departures_.erase(departures_.begin());
    }

    // The wheel never fires an arm that a later arm of the same generation
    // has replaced, so such an expiry is dropped while it waits.
    while (!expiries_ready_.empty()) {
        const ExpiryEvent& expiry = expiries_ready_.front();
        uint64_t latest = bench_.reference().slot(expiry.slot).arms;
        unsigned generation;
        if (expiry.arm == latest || !bench_.generation(expiry.slot, latest, generation) ||
            generation != expiry.generation)
            break;
        expiries_ready_.pop_front();
    }

    // departures and expiries share the expiry input in turn
    bool leaving = !departures_.empty() && departures_.begin()->first <= bench_.cycle() &&
                   (departure_turn_ || expiries_ready_.empty() || hold_expiries_);

    Offer offer;
    if (!acks_ready_.empty()) {
        offer.ack = true;
        offer.ack_event = acks_ready_.front();
    }
    if (!send_held_ && chance(settings_.send_rate))
        send_held_ = pick_send(send_);
    offer.send = send_held_;
    offer.send_event = send_;
    if (leaving) {
        offer.expiry = true;
        offer.expiry_event.slot = departures_.begin()->second.slot;
        offer.expiry_event.generation = random_below(256);
        offer.expiry_event.departure = true;
        offer.expiry_event.lost = departures_.begin()->second.lost;
    } else if (!expiries_ready_.empty() && !hold_expiries_) {
        offer.expiry = true;
        offer.expiry_event = expiries_ready_.front();
    }
    if (!submit_held_ && submitting_ && live_ < settings_.live)
        submit_held_ = pick_submit(submit_);
    offer.submit = submit_held_;
    offer.submit_event = submit_;

    Taken taken = bench_.step(offer);
    if (taken.any())
        ++events_;
    if (taken.ack) {
        acks_ready_.pop_front();
        ++acks_;
        track(offer.ack_event.slot);
    }
    if (taken.send) {
        send_held_ = false;
        track(offer.send_event.slot);
    }
    if (taken.expiry)
        departure_turn_ = !leaving;
    if (taken.expiry && leaving) {
        const Departure& departure = departures_.begin()->second;
        if (!departure.lost && departure.delivered)
            post(departure.delivery, false);
        losses_ += departure.lost;
        --leaving_[departure.port];
        departures_.erase(departures_.begin());
        track(offer.expiry_event.slot);
    } else if (taken.expiry) {
        expiries_ready_.pop_front();
        ++expiries_;
        track(offer.expiry_event.slot);
    }
    if (taken.submit) {
        submit_held_ = false;
        const SubmitEvent& event = offer.submit_event;
        slot_live_[event.slot] = true;
        slot_rpc_[event.slot] = event.rpc;
        submit_cycle_[event.slot] = bench_.cycle();
        used_[event.slot] = true;
        Receiver& receiver = receivers_[event.rpc];
        receiver.packets = event.packets;
        receiver.grant = std::min(bench_.reference().settings().unscheduled, event.packets);
        receiver.received.assign(event.packets, false);
        receiver.plan_abort = chance(settings_.abort);
        receiver.slot = event.slot;
        receiver.peer = event.peer;
        receiver.port = event.port;
        receiver.rpc = event.rpc;
        ++live_;
        ++submitted_;
        track(event.slot);
    }
}

void Traffic::run(uint64_t cycles) {
    for (uint64_t cycle = 0; cycle < cycles; ++cycle)
        this->cycle();
}

bool Traffic::drain(uint64_t limit) {
    submitting_ = false;
    uint64_t start = bench_.cycle();
    while (live_ > 0 && bench_.cycle() - start < limit)
        cycle();
    bench_.drain();
    return live_ == 0;
}

// forget every RPC and everything in flight after a core reset
void Traffic::restart() {
    network_.clear();
    acks_ready_.clear();
    expiries_ready_.clear();
    departures_.clear();
    for (unsigned& count : leaving_)
        count = 0;
    deadlines_.clear();
    receivers_.clear();
    cooling_.clear();
    free_slots_.clear();
    for (unsigned slot = 0; slot < kSlots; ++slot) {
        timers_[slot].fired = true;
        history_[slot].clear();
        used_[slot] = false;
        if (slot_live_[slot])
            --live_;
        slot_live_[slot] = false;
        track(slot);
        if (slot < settings_.slots)
            free_slots_.push_back(slot);
    }
    send_held_ = false;
    submit_held_ = false;
}

// A port whose transmit path is reset loses every frame that its MAC has
// not sent yet. Their losses are due at once, in the order of their leave
// times and behind the departures that are due already.
void Traffic::lose_frames(unsigned port) {
    std::vector<Departure> lost;
    for (auto it = departures_.begin(); it != departures_.end();) {
        if (it->second.port == port && it->first > bench_.cycle()) {
            lost.push_back(it->second);
            lost.back().lost = true;
            it = departures_.erase(it);
        } else {
            ++it;
        }
    }
    for (const Departure& departure : lost)
        departures_.insert({bench_.cycle(), departure});
}

// The engine reads the link state a few cycles after an expiry enters, so
// expiries are held back for 32 cycles on either side of a change. Sends go
// on, because a send adds a held packet whatever the link state.
void Traffic::set_port_down(unsigned port, bool down) {
    hold_expiries_ = true;
    run(32);
    if (down) {
        port_down_ |= 1u << port;
        lose_frames(port);
    } else {
        port_down_ &= ~(1u << port);
    }
    bench_.set_port_up(15 & ~port_down_);
    run(32);
    hold_expiries_ = false;
}

}  // namespace outbound
