// Peers, grant scheduler and timer wheel around the engine
#include "traffic.hpp"

#include <algorithm>

namespace inbound {

namespace {

uint64_t key_of(unsigned peer, uint32_t rpc) { return (uint64_t(peer) << 32) | rpc; }

}  // namespace

unsigned packet_length(uint32_t bytes, unsigned idx) {
    unsigned packets = (bytes + kMss - 1) / kMss;
    return idx + 1 < packets ? kMss : bytes - (packets - 1) * kMss;
}

Message make_message(std::mt19937_64& random, unsigned slot, unsigned packets, unsigned serial) {
    Message message;
    message.slot = slot;
    message.peer = random() % 256;
    message.rpc = serial * 0x9E3779B1u + 0x5A5A0000u;
    message.ack_port = message.peer % 4;
    message.queue = message.peer % 8;
    message.buffer = (message.queue << 13) | (serial & 0x1FFF);
    message.packets = packets;
    uint32_t first = (packets - 1) * kMss + 1;
    message.bytes = std::min<uint32_t>(first + random() % kMss, kMaxMessageBytes);
    message.sent.assign(packets, 0);
    return message;
}

Event data_event(const Message& message, unsigned idx, unsigned flags, std::mt19937_64& random) {
    Event event;
    event.kind = kData;
    event.slot = message.slot;
    event.port = random() % 4;
    event.ack_port = message.ack_port;
    event.peer = message.peer;
    event.flags = flags;
    event.rpc = message.rpc;
    event.idx = idx;
    event.length = idx < message.packets ? packet_length(message.bytes, idx) : kMss;
    event.handle = random() % 512;
    event.message_packets = message.packets;
    event.message_bytes = message.bytes;
    event.buffer = message.buffer;
    event.queue = message.queue;
    event.offset = idx * kMss;
    return event;
}

Event insert_event(const Message& message, unsigned idx, std::mt19937_64& random) {
    Event event = data_event(message, idx, 0, random);
    event.kind = kInsertData;
    return event;
}

Event grant_event(unsigned slot) {
    Event event;
    event.kind = kGrant;
    event.slot = slot;
    return event;
}

Event timer_event(unsigned slot, unsigned arm) {
    Event event;
    event.kind = kTimer;
    event.slot = slot;
    event.arm = arm;
    return event;
}

Event done_hit_event(const Message& message, unsigned idx, std::mt19937_64& random) {
    Event event = data_event(message, idx, 0, random);
    event.kind = kDoneHit;
    event.slot = random() % kSlots;
    event.value = message.final_count;
    event.outcome_abort = message.aborted;
    return event;
}

Event no_slot_event(std::mt19937_64& random) {
    Event event;
    event.kind = kNoSlot;
    event.slot = random() % kSlots;
    event.port = random() % 4;
    event.ack_port = random() % 4;
    event.peer = random() % 256;
    event.rpc = uint32_t(random());
    event.idx = random() % 64;
    event.length = 1 + random() % kMss;
    event.handle = random() % 512;
    event.message_packets = 64;
    event.message_bytes = 64 * kMss;
    event.offset = event.idx * kMss;
    return event;
}

// ---------------------------------------------------------------------------

Traffic::Traffic(Bench& bench, const TrafficSettings& settings, uint64_t seed)
    : bench_(bench), settings_(settings), random_(seed), unfired_(kSlots), grant_waiting_(kSlots, false) {
    for (unsigned slot = 0; slot < settings_.slots; ++slot)
        free_slots_.push_back(slot);

    // peers learn grants only from entries that reached their queue
    bench_.on_ack = [this](const AckEntry& entry, bool lost) {
        if (lost)
            return;
        auto found = by_key_.find(key_of(entry.peer, entry.rpc));
        if (found == by_key_.end())
            return;
        Message& message = messages_[found->second];
        if (message.started && !message.finished)
            granted(message, entry.grant);
    };

    // the grant scheduler serves an eligible RPC a little later
    bench_.on_update = [this](const GrantUpdate& update, bool lost) {
        if (lost || !update.eligible || grant_waiting_[update.slot])
            return;
        unsigned delay = settings_.grant_delay_min +
                         below(settings_.grant_delay_max - settings_.grant_delay_min + 1);
        grants_.push({bench_.cycle() + delay, update.slot});
        grant_waiting_[update.slot] = true;
    };

    // the wheel holds the arms that reached it
    bench_.on_arm = [this](unsigned slot, unsigned serial, unsigned) {
        auto& list = unfired_[slot];
        list.push_back(serial);
        if (list.size() > 32)
            list.erase(list.begin());
    };
}

void Traffic::restart() {
    messages_.clear();
    by_key_.clear();
    free_slots_.clear();
    for (unsigned slot = 0; slot < settings_.slots; ++slot)
        free_slots_.push_back(slot);
    for (auto& list : unfired_)
        list.clear();
    grant_waiting_.assign(kSlots, false);
    while (!grants_.empty())
        grants_.pop();
    live_ = 0;
    gap_left_ = 0;
    start_first_ = true;
}

void Traffic::granted(Message& message, unsigned grant) {
    grant = std::min(grant, message.packets);
    if (grant <= message.known_grant)
        return;
    if (!message.in_order)
        for (unsigned idx = message.known_grant; idx < grant; ++idx)
            if (!message.sent[idx])
                message.pool.push_back(idx);
    message.known_grant = grant;
}

bool Traffic::run_to_end(uint64_t limit) {
    while (bench_.cycle() < limit)
        if (!cycle())
            return true;
    return false;
}

void Traffic::run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i)
        cycle();
}

bool Traffic::cycle() {
    Event event;
    bool have = false;
    if (gap_left_ && !start_first_) {
        --gap_left_;
    } else if (!start_first_ && settings_.gap > 0 && roll() < settings_.gap) {
        gap_left_ = below(settings_.max_gap);
    } else {
        have = pick(event);
    }

    if (have) {
        bench_.step(&event);
        ++events_;
        after(event);
    } else {
        bench_.step(nullptr);
    }
    retire();

    bool more = settings_.sizes.empty() ? (settings_.messages == 0 || started_ < settings_.messages)
                                        : next_size_ < settings_.sizes.size();
    return more || !messages_.empty();
}

bool Traffic::pick(Event& event) {
    uint64_t now = bench_.cycle();
    if (start_first_) {
        start_first_ = false;
        if (start(event))
            return true;
    }
    if (!grants_.empty() && grants_.top().first <= now) {
        unsigned slot = grants_.top().second;
        grants_.pop();
        grant_waiting_[slot] = false;
        event = grant_event(slot);
        return true;
    }
    if (settings_.timer > 0 && roll() < settings_.timer && timer(event))
        return true;
    if (settings_.no_slot > 0 && roll() < settings_.no_slot) {
        event = no_slot_event(random_);
        return true;
    }
    if (live_ < settings_.live && start(event))
        return true;
    for (unsigned attempt = 0; attempt < 6 && !messages_.empty(); ++attempt) {
        Message& message = messages_[below(unsigned(messages_.size()))];
        if (message.finished ? late(message, event) : packet(message, event))
            return true;
    }
    return false;
}

bool Traffic::start(Event& event) {
    if (free_slots_.empty())
        return false;
    unsigned packets;
    if (!settings_.sizes.empty()) {
        if (next_size_ >= settings_.sizes.size())
            return false;
        packets = settings_.sizes[next_size_++];
    } else {
        if (settings_.messages && started_ >= settings_.messages)
            return false;
        packets = settings_.min_packets + below(settings_.max_packets - settings_.min_packets + 1);
    }

    unsigned slot = free_slots_.front();
    free_slots_.pop_front();
    Message message = make_message(random_, slot, packets, ++serial_);
    message.in_order = roll() < settings_.in_order;
    message.abandoned = roll() < settings_.abandon;
    message.started = true;
    message.last_progress = bench_.cycle();
    granted(message, std::min(bench_.reference().settings().unscheduled, packets));

    if (roll() < settings_.insert_alone) {
        event = insert_event(message, 0, random_);
        event.kind = kInsert;
    } else {
        unsigned idx = 0;
        if (!message.in_order && !message.pool.empty()) {
            unsigned pick = below(unsigned(message.pool.size()));
            idx = message.pool[pick];
            message.pool[pick] = message.pool.back();
            message.pool.pop_back();
        }
        event = insert_event(message, idx, random_);
        if (roll() < settings_.ack_request)
            event.flags |= kAckRequest;
        message.sent[idx] = 1;
        message.distinct_sent = 1;
        message.highest_sent = idx;
        while (message.next < packets && message.sent[message.next])
            ++message.next;
    }

    by_key_[key_of(message.peer, message.rpc)] = messages_.size();
    messages_.push_back(std::move(message));
    ++live_;
    ++started_;
    live_peak_ = std::max(live_peak_, live_);
    return true;
}

bool Traffic::packet(Message& message, Event& event) {
    uint64_t now = bench_.cycle();
    if (message.abandoned && message.distinct_sent)
        return false;
    double draw = roll();
    unsigned flags = roll() < settings_.ack_request ? kAckRequest : 0;
    if (roll() < 0.05)
        flags |= kRetransmit;

    // wrong message length for a live RPC
    double edge = settings_.malformed;
    if (draw < edge) {
        event = data_event(message, below(message.packets), flags, random_);
        event.message_bytes ^= 1 + below(7);
        return true;
    }

    // beyond the newest grant, even one still in the pipeline
    edge += settings_.beyond;
    if (draw < edge) {
        unsigned low = std::max(bench_.reference().slot(message.slot).grant, message.known_grant);
        if (low < message.packets) {
            event = data_event(message, low + below(message.packets - low), flags, random_);
            return true;
        }
    }

    edge += settings_.duplicate;
    if (draw < edge && message.distinct_sent) {
        for (unsigned attempt = 0; attempt < 8; ++attempt) {
            unsigned idx = below(message.highest_sent + 1);
            if (message.sent[idx]) {
                event = data_event(message, idx, flags, random_);
                return true;
            }
        }
    }

    // next new packet the peer may send
    unsigned idx = message.packets;
    if (message.in_order) {
        if (message.next < message.known_grant)
            idx = message.next;
    } else if (!message.pool.empty()) {
        unsigned pick = below(unsigned(message.pool.size()));
        idx = message.pool[pick];
        message.pool[pick] = message.pool.back();
        message.pool.pop_back();
    }
    if (idx < message.packets) {
        event = data_event(message, idx, flags, random_);
        message.sent[idx] = 1;
        ++message.distinct_sent;
        message.highest_sent = std::max(message.highest_sent, idx);
        message.last_progress = now;
        while (message.next < message.packets && message.sent[message.next])
            ++message.next;
        return true;
    }

    // nothing new allowed, so repeat a packet as the sender's timeout would
    if (message.distinct_sent && now - message.last_progress > settings_.probe_after) {
        unsigned idx = message.next ? message.next - 1 : message.highest_sent;
        if (!message.sent[idx])
            idx = message.highest_sent;
        event = data_event(message, idx, kAckRequest | kRetransmit, random_);
        message.last_progress = now;
        return true;
    }
    return false;
}

// late packets go to the dead slot for a few cycles, then to the done table
bool Traffic::late(Message& message, Event& event) {
    uint64_t now = bench_.cycle();
    if (roll() >= settings_.late)
        return false;
    unsigned idx = below(message.packets);
    if (!message.slot_returned) {
        if (now - message.finish_cycle > 6)
            return false;
        event = data_event(message, idx, roll() < 0.5 ? kAckRequest : 0, random_);
        return true;
    }
    event = done_hit_event(message, idx, random_);
    return true;
}

bool Traffic::timer(Event& event) {
    if (messages_.empty())
        return false;
    unsigned slot = messages_[below(unsigned(messages_.size()))].slot;
    auto& list = unfired_[slot];
    if (list.empty())
        return false;
    size_t pick = list.size() - 1;
    if (roll() >= settings_.timer_latest) {
        if (list.size() < 2)
            return false;
        pick = below(unsigned(list.size() - 1));
    }
    event = timer_event(slot, list[pick]);
    list.erase(list.begin() + long(pick));
    return true;
}

// find the message that an event ended
void Traffic::after(const Event& event) {
    if (event.kind == kNoSlot || event.kind == kDoneHit)
        return;
    const SlotState& state = bench_.reference().slot(event.slot);
    if (!state.finished)
        return;
    auto found = by_key_.find(key_of(state.peer, state.rpc));
    if (found == by_key_.end())
        return;
    Message& message = messages_[found->second];
    if (message.finished || message.slot != event.slot)
        return;
    uint64_t now = bench_.cycle();
    message.finished = true;
    message.aborted = state.aborted;
    message.final_count = state.final_count;
    message.finish_cycle = now;
    message.free_cycle = now + 8 + below(32);
    message.forget_cycle = message.free_cycle + 100 + below(200);
    --live_;
    ++(state.aborted ? aborted_ : completed_);
}

void Traffic::retire() {
    uint64_t now = bench_.cycle();
    if (now % 16 != 0)
        return;
    for (size_t index = 0; index < messages_.size();) {
        Message& message = messages_[index];
        if (message.finished && !message.slot_returned && now >= message.free_cycle) {
            free_slots_.push_back(message.slot);
            message.slot_returned = true;
        }
        if (message.finished && message.slot_returned && now >= message.forget_cycle) {
            by_key_.erase(key_of(message.peer, message.rpc));
            if (index + 1 != messages_.size()) {
                messages_[index] = std::move(messages_.back());
                by_key_[key_of(messages_[index].peer, messages_[index].rpc)] = index;
            }
            messages_.pop_back();
            continue;
        }
        ++index;
    }
}

}  // namespace inbound
