// Peers, timer wheel and schedulers around the engine
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <unordered_map>
#include <vector>

#include "bench.hpp"

namespace outbound {

struct TrafficSettings {
    unsigned slots = 64;         // slots in use, from 0
    unsigned live = 32;          // RPCs kept live while submitting
    unsigned max_packets = 40;
    unsigned grant_window = 32;
    unsigned ack_every = 8;      // new packets between acknowledgments
    unsigned tick_cycles = 16;
    double data_loss = 0.01;
    double ack_loss = 0.01;
    double ack_duplicate = 0.02;
    unsigned delay_min = 20, delay_max = 300;
    unsigned leave_min = 1, leave_max = 20;  // cycles from a packet to its departure
    double grant_raise = 0.5;    // chance that a new packet brings a raise
    double abort = 0.005;        // chance that a receiver aborts its RPC
    double send_rate = 0.5;      // chance of a send request in a cycle
    double stray_send = 0.02;    // request for a random slot or port
    double stale_expiry = 0.05;  // chance that an expiry carries an older arm
    double early_expiry = 0.0;   // chance of an expiry before its deadline
    double transmit_reset = 0.0; // chance that a port loses the frames it has not sent
    unsigned reuse_min = 1, reuse_max = 200;
    bool expire_dropped_arms = false;  // stand in for the wheel when arms are lost
};

class Traffic {
public:
    Traffic(Bench& bench, const TrafficSettings& settings, uint64_t seed);

    void cycle();
    void run(uint64_t cycles);
    bool drain(uint64_t limit);
    void stop_submitting() { submitting_ = false; }
    void start_submitting() { submitting_ = true; }
    void restart();
    void set_port_down(unsigned port, bool down);
    void set_send_rate(double rate) { settings_.send_rate = rate; }

    uint64_t submitted() const { return submitted_; }
    uint64_t completed() const { return completed_; }
    uint64_t failed() const { return failed_; }
    uint64_t live() const { return live_; }
    uint64_t acks() const { return acks_; }
    uint64_t expiries() const { return expiries_; }
    uint64_t losses() const { return losses_; }
    uint64_t events() const { return events_; }
    uint64_t submitted_at(unsigned slot) const { return submit_cycle_[slot]; }

private:
    struct Receiver {
        unsigned packets = 0;
        unsigned base = 0;
        unsigned grant = 0;
        unsigned fresh = 0;
        bool done = false;
        bool aborted = false;
        bool plan_abort = false;
        std::vector<bool> received;
        unsigned slot = 0, peer = 0, port = 0;
        uint32_t rpc = 0;
    };

    struct Timer {
        uint64_t number = 0;
        unsigned generation = 0;
        uint64_t deadline = 0;
        bool fired = true;
    };

    struct Delivery {
        bool is_ack = false;
        AckEvent ack;
        uint32_t rpc = 0;
        unsigned index = 0, flags = 0;
    };

    // the report of a frame handed to its port
    struct Departure {
        unsigned slot = 0, port = 0;
        uint32_t rpc = 0;
        bool lost = false;
        bool delivered = false;
        Delivery delivery;
    };

    void deliver(const Delivery& delivery);
    void receive(Receiver& receiver, unsigned index, unsigned flags);
    void queue_ack(const Receiver& receiver);
    void post(const Delivery& delivery, bool lossy);
    void track(unsigned slot);
    void lose_frames(unsigned port);
    bool pick_send(SendEvent& event);
    bool pick_submit(SubmitEvent& event);
    unsigned random_below(unsigned limit) { return unsigned(random_() % limit); }
    bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(random_) < probability; }

    Bench& bench_;
    TrafficSettings settings_;
    std::mt19937_64 random_;

    bool submitting_ = true;
    uint64_t now_tick_ = 0;
    unsigned tick_phase_ = 0;
    unsigned port_down_ = 0;
    bool hold_expiries_ = false;

    std::unordered_map<uint32_t, Receiver> receivers_;
    std::multimap<uint64_t, Delivery> network_;
    std::deque<AckEvent> acks_ready_;
    std::deque<ExpiryEvent> expiries_ready_;
    std::multimap<uint64_t, Departure> departures_;
    unsigned leaving_[4] = {0, 0, 0, 0};
    bool departure_turn_ = false;
    std::multimap<uint64_t, unsigned> deadlines_;
    std::vector<Timer> timers_;
    std::vector<std::vector<uint64_t>> history_;

    std::vector<unsigned> free_slots_;
    std::multimap<uint64_t, unsigned> cooling_;
    std::vector<uint32_t> slot_rpc_;
    std::vector<bool> slot_live_;
    std::vector<uint64_t> submit_cycle_;
    std::vector<bool> used_;

    // eligible slots of each port, split by pending resends
    std::vector<std::vector<unsigned>> resend_sets_, new_sets_;
    std::vector<int> set_of_, place_of_;

    bool send_held_ = false;
    SendEvent send_;
    bool submit_held_ = false;
    SubmitEvent submit_;

    uint32_t next_rpc_ = 1;
    uint64_t submitted_ = 0, completed_ = 0, failed_ = 0, live_ = 0, acks_ = 0, expiries_ = 0, events_ = 0;
    uint64_t losses_ = 0;
};

}  // namespace outbound
