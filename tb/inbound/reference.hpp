// Sequential receiver reference
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "bits.hpp"

namespace inbound {

constexpr unsigned kSlots = 2048;
constexpr unsigned kWindow = 128;
constexpr unsigned kMss = 1456;
constexpr uint32_t kMaxMessageBytes = 16777215;
constexpr unsigned kAckEvery = 8;
constexpr unsigned kExpiryLimit = 4;

// event kinds of the engine's input
enum Kind : unsigned {
    kData = 1,
    kInsert = 2,
    kInsertData = 3,
    kGrant = 4,
    kTimer = 5,
    kDoneHit = 6,
    kNoSlot = 7,
};

const char* kind_name(unsigned kind);

// acknowledgment entry flags
constexpr unsigned kHasBitmap = 1;
constexpr unsigned kAbort = 2;
constexpr unsigned kDone = 4;

constexpr unsigned kAckRequest = 1;
constexpr unsigned kRetransmit = 2;

// completion kinds
constexpr unsigned kRxDone = 0;
constexpr unsigned kRxError = 2;

struct Event {
    unsigned kind = kData;
    unsigned slot = 0;
    unsigned port = 0;
    unsigned ack_port = 0;
    unsigned peer = 0;
    unsigned flags = 0;
    uint32_t rpc = 0;
    unsigned idx = 0;
    unsigned length = 0;
    unsigned handle = 0;
    unsigned message_packets = 0;
    uint32_t message_bytes = 0;
    unsigned buffer = 0;
    unsigned queue = 0;
    unsigned value = 0;
    unsigned gen = 0;
    bool outcome_abort = false;
    bool reject = false;
    uint32_t offset = 0;

    // timer events name the arm they expire, counted per slot
    unsigned arm = 0;

    std::string text() const;
};

struct AckEntry {
    unsigned port = 0;
    unsigned peer = 0;
    unsigned flags = 0;
    uint32_t rpc = 0;
    unsigned base = 0;
    unsigned grant = 0;
    Ring bitmap;

    bool operator==(const AckEntry& other) const {
        return port == other.port && peer == other.peer && flags == other.flags && rpc == other.rpc &&
               base == other.base && grant == other.grant && bitmap == other.bitmap;
    }
    std::string text() const;
};

struct Completion {
    unsigned kind = kRxDone;
    unsigned queue = 0;
    unsigned peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    unsigned buffer = 0;
    unsigned sequence = 0;

    bool operator==(const Completion& other) const {
        return kind == other.kind && queue == other.queue && peer == other.peer && rpc == other.rpc &&
               bytes == other.bytes && buffer == other.buffer && sequence == other.sequence;
    }
    std::string text() const;
};

struct Placement {
    bool place = false;
    unsigned port = 0;
    unsigned handle = 0;
    unsigned length = 0;
    uint32_t offset = 0;
    unsigned buffer = 0;
    unsigned slot = 0;

    // buffer and slot mean nothing in a drop
    bool operator==(const Placement& other) const {
        return place == other.place && port == other.port && handle == other.handle && length == other.length &&
               offset == other.offset && (!place || (buffer == other.buffer && slot == other.slot));
    }
    std::string text() const;
};

struct Arm {
    unsigned slot = 0;
    unsigned serial = 0;

    // an arm that must retire every earlier expiry of the slot
    bool new_generation = false;
};

struct GrantUpdate {
    unsigned slot = 0;
    unsigned port = 0;
    bool eligible = false;
    unsigned remaining = 0;
    unsigned grant = 0;
    unsigned base = 0;

    // an update that changes the key or the eligibility must be sent
    bool required = false;

    bool operator==(const GrantUpdate& other) const {
        return slot == other.slot && port == other.port && eligible == other.eligible &&
               (!eligible || remaining == other.remaining) && grant == other.grant && base == other.base;
    }
    std::string text() const;
};

struct Release {
    unsigned slot = 0;
    uint64_t key = 0;
    unsigned count = 0;
    bool abort = false;

    bool operator==(const Release& other) const {
        return slot == other.slot && key == other.key && count == other.count && abort == other.abort;
    }
    std::string text() const;
};

// what one event must produce, at most one of each
struct Outputs {
    bool has_ack = false, has_completion = false, has_placement = false;
    bool has_arm = false, has_update = false, has_release = false;
    AckEntry ack;
    Completion completion;
    Placement placement;
    Arm arm;
    GrantUpdate update;
    Release release;
};

struct Settings {
    unsigned unscheduled = 8;
    unsigned grant_window = 32;
    unsigned rx_inactivity = 60;
};

struct SlotState {
    bool allocated = false;
    bool live = false;
    bool finished = false;
    bool aborted = false;
    unsigned peer = 0;
    uint32_t rpc = 0;
    unsigned port = 0;
    unsigned queue = 0;
    unsigned message_packets = 0;
    uint32_t message_bytes = 0;
    unsigned buffer = 0;
    unsigned base = 0;
    unsigned grant = 0;
    Ring bitmap;
    unsigned fresh = 0;
    unsigned expiries = 0;
    unsigned sequence = 0;
    unsigned final_count = 0;
    unsigned arms = 0;
};

// Receiver rules applied one event at a time, with no pipeline. Slot
// allocation, lookup and the done table sit upstream of the engine, so their
// results arrive as event kinds.
class Receiver {
public:
    explicit Receiver(const Settings& settings) : settings_(settings), slots_(kSlots) {}

    Outputs apply(const Event& event);
    void reset();

    const SlotState& slot(unsigned index) const { return slots_[index]; }
    bool eligible(const SlotState& slot) const;
    unsigned grant_limit(const SlotState& slot) const;
    const Settings& settings() const { return settings_; }

    uint64_t beyond() const { return beyond_; }
    uint64_t malformed() const { return malformed_; }
    uint64_t stale() const { return stale_; }
    uint64_t duplicates() const { return duplicates_; }
    uint64_t placed() const { return placed_; }

private:
    void insert(const Event& event, SlotState& slot);
    void data(const Event& event, SlotState& slot, Outputs& out);
    void timer(const Event& event, SlotState& slot, Outputs& out);
    void grant(SlotState& slot, Outputs& out);
    void done_hit(const Event& event, Outputs& out);
    void state_entry(SlotState& slot, Outputs& out);
    void final_entry(const SlotState& slot, Outputs& out);
    void finish(unsigned index, SlotState& slot, bool abort, Outputs& out);
    void drop(const Event& event, Outputs& out);
    void arm(unsigned index, SlotState& slot, bool new_generation, Outputs& out);

    Settings settings_;
    std::vector<SlotState> slots_;
    unsigned placements_ = 0;
    uint64_t beyond_ = 0, malformed_ = 0, stale_ = 0, duplicates_ = 0, placed_ = 0;
};

}  // namespace inbound
