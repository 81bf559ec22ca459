// Peers, grant scheduler and timer wheel around the engine
#pragma once

#include <cstdint>
#include <queue>
#include <random>
#include <unordered_map>
#include <vector>

#include "bench.hpp"

namespace inbound {

struct TrafficSettings {
    unsigned live = 1;
    unsigned slots = kSlots;
    unsigned min_packets = 1;
    unsigned max_packets = 300;
    std::vector<unsigned> sizes;
    uint64_t messages = 0;

    // share of messages sent in order, the rest in random order
    double in_order = 0.5;

    double gap = 0;
    unsigned max_gap = 0;
    double duplicate = 0.05;
    double ack_request = 0.03;
    double beyond = 0.01;
    double malformed = 0;
    double timer = 0.01;
    double timer_latest = 0.3;
    double no_slot = 0;
    double late = 0.3;
    double insert_alone = 0.05;

    // share of peers that go silent after their first packet
    double abandon = 0;
    unsigned grant_delay_min = 1;
    unsigned grant_delay_max = 16;
    unsigned probe_after = 40;
};

struct Message {
    unsigned slot = 0;
    unsigned peer = 0;
    uint32_t rpc = 0;
    unsigned ack_port = 0;
    unsigned queue = 0;
    unsigned buffer = 0;
    uint32_t bytes = 0;
    unsigned packets = 0;
    bool in_order = true;
    bool abandoned = false;

    bool started = false;
    bool finished = false;
    bool aborted = false;
    unsigned final_count = 0;
    uint64_t finish_cycle = 0;
    uint64_t free_cycle = 0;
    uint64_t forget_cycle = 0;
    bool slot_returned = false;

    unsigned known_grant = 0;
    unsigned next = 0;
    std::vector<uint8_t> sent;
    std::vector<unsigned> pool;
    unsigned highest_sent = 0;
    unsigned distinct_sent = 0;
    uint64_t last_progress = 0;
};

// Event builders shared by the directed tests
Message make_message(std::mt19937_64& random, unsigned slot, unsigned packets, unsigned serial);
Event data_event(const Message& message, unsigned idx, unsigned flags, std::mt19937_64& random);
Event insert_event(const Message& message, unsigned idx, std::mt19937_64& random);
Event grant_event(unsigned slot);
Event timer_event(unsigned slot, unsigned arm);
Event done_hit_event(const Message& message, unsigned idx, std::mt19937_64& random);
Event no_slot_event(std::mt19937_64& random);
unsigned packet_length(uint32_t bytes, unsigned idx);

class Traffic {
public:
    Traffic(Bench& bench, const TrafficSettings& settings, uint64_t seed);

    // one cycle of traffic, false once every message has ended
    bool cycle();
    void run(uint64_t cycles);
    bool run_to_end(uint64_t limit);

    // forget every message after a core reset, and start one in the next cycle
    void restart();

    unsigned live_peak() const { return live_peak_; }
    uint64_t completed() const { return completed_; }
    uint64_t aborted() const { return aborted_; }
    uint64_t started() const { return started_; }
    uint64_t events() const { return events_; }
    std::mt19937_64& random() { return random_; }

private:
    bool pick(Event& event);
    bool start(Event& event);
    bool packet(Message& message, Event& event);
    bool late(Message& message, Event& event);
    bool timer(Event& event);
    void granted(Message& message, unsigned grant);
    void after(const Event& event);
    void retire();
    double roll() { return std::uniform_real_distribution<double>(0, 1)(random_); }
    unsigned below(unsigned n) { return n ? unsigned(random_() % n) : 0; }

    Bench& bench_;
    TrafficSettings settings_;
    std::mt19937_64 random_;

    std::vector<Message> messages_;
    std::unordered_map<uint64_t, size_t> by_key_;
    std::deque<unsigned> free_slots_;
    std::vector<std::vector<unsigned>> unfired_;
    std::vector<bool> grant_waiting_;
    std::priority_queue<std::pair<uint64_t, unsigned>, std::vector<std::pair<uint64_t, unsigned>>,
                        std::greater<std::pair<uint64_t, unsigned>>>
        grants_;

    size_t next_size_ = 0;
    unsigned serial_ = 0;
    unsigned live_ = 0;
    unsigned live_peak_ = 0;
    uint64_t started_ = 0, completed_ = 0, aborted_ = 0, events_ = 0;
    unsigned gap_left_ = 0;
    bool start_first_ = false;
};

}  // namespace inbound
