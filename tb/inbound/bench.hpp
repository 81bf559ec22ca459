// Engine bench and scoreboard
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <memory>
#include <string>
#include <unordered_map>
#include <unordered_set>
#include <vector>

#include "reference.hpp"

class Vhv_inbound;
class VerilatedContext;

namespace inbound {

// Outputs may come at most 10 cycles after their event, 8 for the pipeline
// and 2 for the queue write.
constexpr unsigned kLatencyLimit = 10;

// bits of the full mask handed to the engine each cycle
constexpr unsigned kFullControl = 0xF;
constexpr unsigned kFullCompletion = 1 << 4;
constexpr unsigned kFullPlacement = 1 << 5;
constexpr unsigned kFullGrant = 1 << 6;
constexpr unsigned kFullTimer = 1 << 7;
constexpr unsigned kFullRelease = 1 << 8;

struct EngineCounters {
    uint64_t beyond = 0, malformed = 0, stale = 0;
    uint64_t lost_acks = 0, lost_completions = 0, lost_placements = 0;
    uint64_t lost_updates = 0, lost_arms = 0, lost_releases = 0;
};

struct Seen {
    uint64_t acks = 0, completions = 0, placements = 0, arms = 0, updates = 0, releases = 0;
    uint64_t lost_acks = 0, lost_completions = 0, lost_placements = 0;
    uint64_t lost_arms = 0, lost_updates = 0, lost_releases = 0;
};

class Bench {
public:
    Bench(const std::string& name, const Settings& settings, unsigned tick_div = 94, unsigned first_tick = 0);
    ~Bench();

    // folder for line-coverage data, used by the coverage build only
    static std::string coverage_folder;

    // one cycle with or without an event
    void step(const Event* event = nullptr);
    void idle(unsigned cycles);

    // run idle until every expected output has come or is overdue
    void drain();

    // core reset for some cycles, driving junk events the engine must ignore
    void core_reset(unsigned cycles, uint64_t junk_seed);

    // final checks of outputs and counters, returns the error count
    unsigned finish();

    void error(const std::string& text);
    unsigned errors() const { return error_count_; }
    const std::vector<std::string>& messages() const { return messages_; }

    Receiver& reference() { return reference_; }
    uint64_t cycle() const { return cycle_; }
    unsigned tick() const;
    const Seen& seen() const { return seen_; }
    unsigned latency_max() const { return latency_max_; }
    EngineCounters counters() const;

    // gen the engine armed for a slot's arm serial, false while unknown
    bool arm_generation(unsigned slot, unsigned serial, unsigned& gen) const;

    std::function<unsigned(uint64_t cycle)> full;
    std::function<void(const AckEntry&, bool lost)> on_ack;
    std::function<void(const GrantUpdate&, bool lost)> on_update;
    std::function<void(const Completion&)> on_completion;
    std::function<void(const Placement&)> on_placement;
    std::function<void(unsigned slot, unsigned serial, unsigned gen)> on_arm;

    // The engine sends no update after a grant raise, which leaves the RPC
    // ineligible. Only the test of that rule requires it, so that the miss
    // does not hide other faults.
    bool require_raise_update = false;

private:
    template <typename T>
    struct Pending {
        T value;
        uint64_t cycle;
        uint64_t event;
        uint64_t id;
        bool required;
    };

    struct Open {
        uint64_t cycle;
        uint64_t id;
        unsigned stream;
        uint64_t key;
    };

    void drive(const Event* event);
    void collect(unsigned full_mask);
    void expect(const Outputs& out, uint64_t event_number, unsigned kind);
    void overdue();
    void flush();
    std::string context(uint64_t event_number) const;
    void matched(uint64_t id, uint64_t event_cycle, const char* what);

    template <typename T>
    void push(std::deque<Pending<T>>& queue, const T& value, uint64_t event_number, bool required,
              unsigned stream, uint64_t key);

    std::string name_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vhv_inbound> top_;
    Receiver reference_;
    unsigned tick_div_;
    unsigned first_tick_;
    uint64_t cycle_ = 0;
    uint64_t events_ = 0;
    uint64_t next_id_ = 1;
    bool in_reset_ = false;

    std::deque<Pending<Placement>> placements_;
    std::unordered_map<uint64_t, std::deque<Pending<AckEntry>>> acks_;
    std::unordered_map<uint64_t, std::deque<Pending<Completion>>> completions_;
    std::vector<std::deque<Pending<Arm>>> arms_;
    std::vector<std::deque<Pending<GrantUpdate>>> updates_;
    std::vector<std::deque<Pending<Release>>> releases_;
    std::deque<Open> open_;
    std::unordered_set<uint64_t> open_ids_;

    // generations seen per slot, by arm serial
    std::vector<std::unordered_map<unsigned, unsigned>> generations_;
    std::vector<int> last_generation_;

    static constexpr unsigned kHistory = 16384;
    std::vector<Event> history_;

    Seen seen_;
    unsigned latency_max_ = 0;
    unsigned error_count_ = 0;
    std::vector<std::string> messages_;
};

}  // namespace inbound
