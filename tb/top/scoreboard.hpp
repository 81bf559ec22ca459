// Reference-model scoreboard
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <tuple>
#include <vector>

#include "frames.hpp"
#include "hv_model.hpp"
#include "monitor.hpp"

namespace tb {

struct LatencyFigures {
    uint64_t checked = 0;
    uint64_t worst_cycles = 0;
    uint64_t late = 0;
    uint64_t worst_pin_to_event = 0;
    uint64_t frames_not_taken = 0;
    uint64_t admitted_by_update = 0;
    uint64_t admitted_by_reject = 0;
    uint64_t worst_admit = 0;
    uint64_t least_update_lead = 0;
    uint64_t worst_update_lead = 0;
    uint64_t not_taken = 0;
};

// Feeds hv::Transport the records that enter the core and matches its acks,
// sends and completions per RPC, in order, against the RTL's control-queue
// writes, send requests and completion records.
class Scoreboard {
public:
    static constexpr uint64_t kLatencyCycles = 93;
    // a grant raise counts as triggered by the DATA event of its RPC that came this many cycles before
    static constexpr uint64_t kGrantWindowCycles = 24;
    // a DATA frame becomes its event at most this many cycles after its last byte, or never
    static constexpr uint64_t kPinToEventCycles = 200;
    // a descriptor reaches the RTL's transmit scheduler at most this many cycles after mon_sub
    static constexpr uint64_t kAdmitCycles = 100;
    // the scheduler can take the update of a new slot this many cycles after mon_slot at the earliest
    static constexpr uint64_t kUpdateLeadCycles = 15;
    // the outbound engine takes an ACK event this many cycles after mon_ev, and a send
    // request this many cycles before mon_tx
    static constexpr uint64_t kAckTakeCycles = 9;
    static constexpr uint64_t kSendTakeCycles = 14;

    explicit Scoreboard(const hv::Config& config) : config_(config) { model_ = std::make_unique<hv::Transport>(config); }

    // a DATA frame's last byte at the pins of port
    void data_at_pins(unsigned port, const Packet& packet, uint8_t peer, uint64_t cycle);

    // one core cycle of the monitor, with the cycle count of its next rising edge
    void cycle(uint64_t cycle, const MonitorSample& sample);

    // a core reset ends every RPC in flight in the RTL and the model
    void reset(uint64_t cycle);

    // a register write that the RTL has taken by this cycle
    bool set_register(uint64_t cycle, const std::string& name, uint32_t value);

    // every output compared, nothing left over
    void finish(uint64_t cycle);

    const LatencyFigures& latency() const { return latency_; }
    const hv::Transport& model() const { return *model_; }
    uint64_t matched() const { return matched_; }
    std::vector<std::string> errors;

private:
    using Key = std::pair<uint8_t, uint32_t>;
    struct TimedAck {
        uint64_t cycle;
        hv::AckEntry entry;
        uint64_t trigger;
        bool timed;
    };
    struct RtlAck {
        uint64_t cycle;
        unsigned port;
        hv::AckEntry entry;
    };
    struct Send {
        uint64_t cycle;
        unsigned port;
        uint8_t flags;
        uint16_t idx;
    };
    struct PinRecord {
        uint8_t peer;
        uint32_t rpc;
        uint16_t idx;
        uint64_t cycle;
    };
    struct Submit {
        uint64_t cycle;
        uint64_t number;
        hv::Descriptor descriptor;
        uint64_t slot_cycle;
    };
    enum Rank { kBuffer, kLink, kEvent, kPull, kSubmit };
    using Action = std::function<void()>;
    struct Completion {
        uint64_t cycle;
        unsigned kind;
        unsigned queue;
        uint32_t bytes;
        uint16_t buffer;
    };

    void error(const std::string& text) {
        if (errors.size() < 100)
            errors.push_back(text);
    }
    void take_model(uint64_t cycle, uint64_t trigger, bool timed);
    bool pin_cycle_of(const hv::DataEvent& data, uint64_t cycle, uint64_t& pin_cycle);
    void take_descriptor(uint64_t cycle, uint64_t at, const MonitorSample& sample);
    void admit(uint64_t at, const Submit& submit);
    void schedule(uint64_t at, Rank rank, const Action& action) { actions_.insert({{at, rank}, action}); }
    void run_model(uint64_t horizon);
    void compare();

    hv::Config config_;
    std::unique_ptr<hv::Transport> model_;
    std::array<std::deque<PinRecord>, hv::kPorts> pins_;
    std::vector<std::pair<std::string, uint32_t>> registers_;
    // descriptors that the engine has not taken yet, in mon_sub order
    std::deque<Submit> submits_;
    // descriptors that hold a slot and wait for the scheduler's take of its first update
    std::map<unsigned, Submit> slotted_;
    std::map<uint64_t, Submit> unadmitted_;
    uint64_t submit_number_ = 0;
    std::multimap<std::pair<uint64_t, int>, Action> actions_;
    unsigned ports_up_ = 15;
    std::map<Key, std::pair<uint64_t, uint64_t>> last_data_;
    std::map<Key, std::deque<TimedAck>> model_acks_;
    std::map<Key, std::deque<RtlAck>> rtl_acks_;
    std::map<Key, std::deque<Send>> model_sends_;
    std::map<Key, std::deque<Send>> rtl_sends_;
    std::map<Key, std::deque<Completion>> model_completions_;
    std::map<Key, std::deque<Completion>> rtl_completions_;
    // RPC of each RTL slot, from its latest send request
    std::array<Key, hv::kSlots> slot_keys_{};
    LatencyFigures latency_;
    uint64_t matched_ = 0;
    uint64_t last_cycle_ = 0;
    uint64_t origin_ = 0;
    bool started_ = false;
};

}  // namespace tb
