// Outbound engine bench
#pragma once

#include <cstdarg>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "reference.hpp"

class Vhv_outbound;
class VerilatedContext;

namespace outbound {

// folder for line coverage data, empty when not collecting
extern std::string coverage_folder;

struct Report {
    std::string name;
    uint64_t seed = 1;
    std::vector<std::string> failures;
    unsigned printed = 0;

    void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void fail(const char* format, ...) __attribute__((format(printf, 2, 3)));
    bool expect(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4)));
};

struct Offer {
    bool ack = false;
    AckEvent ack_event;
    bool send = false;
    SendEvent send_event;
    bool expiry = false;
    ExpiryEvent expiry_event;
    bool submit = false;
    SubmitEvent submit_event;
};

struct Taken {
    bool ack = false, send = false, expiry = false, submit = false;
    bool any() const { return ack || send || expiry || submit; }
};

// outputs as the engine put them out
struct SeenPacket {
    uint64_t cycle;
    Packet packet;
};

struct SeenArm {
    uint64_t cycle;
    unsigned slot, generation, deadline;
    uint64_t number;
    bool dropped;
};

struct SeenCompletion {
    uint64_t cycle;
    unsigned slot;
    Completion completion;
};

struct SeenUpdate {
    uint64_t cycle;
    Update update;
};

struct SeenResend {
    uint64_t cycle;
    unsigned slot, port;
};

// *_full inputs, one bit each
constexpr unsigned kFullTx = 1, kFullTs = 2, kFullTm = 4, kFullCm = 8, kFullRel = 16;

class Bench {
public:
    Bench(Report& report, const std::string& label, const Settings& settings);
    ~Bench();

    Taken step(const Offer& offer);
    void idle(unsigned cycles);
    void drain();
    void core_reset(unsigned cycles, uint64_t seed);
    void close();

    void set_full(unsigned mask) { full_ = mask; }
    void set_port_up(unsigned mask) { port_up_ = mask; }
    void set_tick(unsigned tick) { tick_ = tick & 0x1FFF; }
    unsigned tick() const { return tick_; }
    unsigned port_up() const { return port_up_; }
    uint64_t cycle() const { return cycle_; }
    bool clean() const { return mismatches_ == 0; }

    Sender& reference() { return sender_; }
    bool generation(unsigned slot, uint64_t arm, unsigned& value) const;
    bool settled() const { return pending_.empty(); }

    // learned outputs, newest last
    std::vector<SeenPacket> packets;
    std::vector<SeenArm> arms;
    std::vector<SeenCompletion> completions;
    std::vector<SeenUpdate> updates;
    std::vector<SeenResend> resends;
    uint64_t sends_without_packet = 0;

    // hooks for the traffic around the engine
    std::function<void(const Packet&, bool dropped)> on_packet;
    std::function<void(const SeenArm&)> on_arm;
    std::function<void(unsigned slot, const Completion&)> on_finish;

    // idle cycles, and cycles in all, that a request may wait
    unsigned stall_limit = 64;
    unsigned starve_limit = 4000;

private:
    struct Pending {
        uint64_t cycle;
        unsigned tick;
        std::vector<Expect> expects;
    };

    void drive(const Offer& offer);
    void compare(const Pending* pending);
    void compare_one(const Expect& expect, uint64_t accepted);
    bool any_output() const;
    void mismatch(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void count_lost();

    Report& report_;
    std::string label_;
    Sender sender_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vhv_outbound> top_;

    uint64_t cycle_ = 0;
    unsigned tick_ = 0;
    unsigned full_ = 0;
    unsigned port_up_ = 15;
    bool in_reset_ = false;

    int latency_ = -1;
    std::deque<Pending> pending_;
    std::map<std::pair<unsigned, uint64_t>, unsigned> generations_;
    std::vector<uint64_t> last_arm_;

    unsigned waits_[4] = {0, 0, 0, 0};
    unsigned starves_[4] = {0, 0, 0, 0};
    uint64_t mismatches_ = 0;

    // counter strobes seen and owed
    uint64_t lost_seen_[5] = {0, 0, 0, 0, 0};
    uint64_t lost_owed_[5] = {0, 0, 0, 0, 0};
};

}  // namespace outbound
