// Sender rules, one event at a time
#pragma once

#include <cstdint>
#include <vector>

namespace outbound {

constexpr unsigned kSlots = 2048;
constexpr unsigned kMss = 1456;

// ack entry flags
constexpr unsigned kHasBitmap = 1;
constexpr unsigned kAbort = 2;
constexpr unsigned kDone = 4;

// data packet flags
constexpr unsigned kAckReq = 1;
constexpr unsigned kRetx = 2;

// completion kinds
constexpr unsigned kTxDone = 1;
constexpr unsigned kTxErr = 3;

struct Map128 {
    uint64_t low = 0, high = 0;

    bool test(unsigned position) const;
    void set(unsigned position);
    void clear(unsigned position);
    bool any() const { return low || high; }
    Map128 operator&(const Map128& other) const { return {low & other.low, high & other.high}; }
    Map128 operator|(const Map128& other) const { return {low | other.low, high | other.high}; }
    Map128 operator~() const { return {~low, ~high}; }
    bool operator==(const Map128& other) const { return low == other.low && high == other.high; }
};

Map128 thermometer(unsigned x);
Map128 ring(unsigned a, unsigned b);
bool ahead(unsigned x, unsigned y);

struct Settings {
    unsigned unscheduled = 8;
    unsigned rto = 40;
    unsigned retry_limit = 5;
};

struct AckEvent {
    unsigned slot = 0;
    unsigned peer = 0;
    uint32_t rpc = 0;
    unsigned port = 0;
    unsigned flags = 0;
    unsigned base = 0;
    unsigned grant = 0;
    Map128 bitmap;
};

struct SendEvent {
    unsigned slot = 0;
    unsigned port = 0;
};

struct ExpiryEvent {
    unsigned slot = 0;
    uint64_t arm = 0;
    unsigned generation = 0;
    // a data frame of the slot has left the wire, or with lost set, the port lost it
    bool departure = false;
    bool lost = false;
};

struct SubmitEvent {
    unsigned slot = 0;
    unsigned peer = 0;
    uint32_t rpc = 0;
    unsigned port = 0;
    unsigned packets = 1;
    unsigned bytes = 1;
    unsigned buffer = 0;
};

enum class Need { none, optional, required };

struct Packet {
    unsigned port, slot, peer;
    uint32_t rpc;
    unsigned index, flags, offset, length, bytes, packets, buffer;
};

struct Update {
    unsigned slot, port, remaining;
    bool eligible;
};

struct Completion {
    unsigned kind, queue, peer;
    uint32_t rpc;
    unsigned bytes, buffer;
};

// what one event must, may or must not put out
struct Expect {
    unsigned slot = 0;
    bool is_send = false;
    unsigned send_port = 0;

    bool packet_valid = false;
    Packet packet{};

    Need update = Need::none;
    Update update_value{};

    bool resend = false;
    unsigned resend_port = 0;

    bool arm = false;
    uint64_t arm_number = 0;
    bool arm_may_keep_generation = false;
    unsigned tick = 0;

    bool finish = false;
    Completion completion{};
    uint64_t release_key = 0;

    bool unknown = false;
    Need retransmit = Need::none;
    Need timeout = Need::none;
};

struct SlotState {
    bool live = false;
    unsigned peer = 0;
    uint32_t rpc = 0;
    unsigned port = 0;
    unsigned packets = 0;
    unsigned bytes = 0;
    unsigned buffer = 0;
    unsigned base = 0;
    unsigned grant = 0;
    unsigned next = 0;
    unsigned mark = 0;
    unsigned pointer = 0;
    Map128 bitmap;
    bool rto = false;
    unsigned rto_index = 0;
    unsigned retries = 0;
    uint64_t arms = 0;
    // packets sent and not yet reported as departed or lost
    unsigned inside = 0;
};

class Sender {
public:
    explicit Sender(const Settings& settings) : settings_(settings), slots_(kSlots) {}

    Expect ack(const AckEvent& event);
    Expect send(const SendEvent& event);
    Expect expiry(const ExpiryEvent& event, unsigned port_up);
    Expect submit(const SubmitEvent& event);
    void reset();

    void set_settings(const Settings& settings) { settings_ = settings; }
    const Settings& settings() const { return settings_; }
    const SlotState& slot(unsigned index) const { return slots_[index]; }

    bool acked(const SlotState& slot, unsigned index) const;
    int lowest_resend(const SlotState& slot) const;
    bool resend_pending(const SlotState& slot) const;
    bool may_send_new(const SlotState& slot) const;
    bool eligible(const SlotState& slot) const;
    unsigned scheduler_key(const SlotState& slot) const;

    // An ack that empties the resends without progress owes an update to
    // the scheduler, which the engine does not send. Only the test aimed at
    // that rule insists on it, so that other tests can still fail on the rest.
    bool relax_silent_resend_clear = true;
    uint64_t relaxed = 0;

private:
    void arm(unsigned index, Expect& out, bool may_keep);
    void finish(unsigned index, unsigned kind, Expect& out);
    void report_update(unsigned index, unsigned key_before, bool relaxed, Expect& out);
    void report_resend(unsigned index, Expect& out);

    Settings settings_;
    std::vector<SlotState> slots_;
};

}  // namespace outbound
