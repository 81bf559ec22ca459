// Lookup reference
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

namespace lookup {

enum Op : uint8_t { kFind = 0, kInsert = 1, kDelete = 2 };
enum Kind : uint8_t { kHit = 0, kNew = 1, kDone = 2, kDrop = 3, kFreed = 4 };
enum Reason : uint8_t { kMiss = 0, kNoSlot = 1, kFull = 2 };

constexpr unsigned kBuckets = 512;
constexpr unsigned kWays = 4;
constexpr unsigned kStash = 16;
constexpr unsigned kSlots = 2048;

// A freed slot may be handed out to the fourth operation after its delete
constexpr unsigned kReuseDistance = 4;

uint32_t key_crc(uint8_t peer, uint32_t rpc);
uint32_t crc_bytes(const uint8_t* data, unsigned length);

inline unsigned live0_bucket(uint32_t c) { return c & 0x1FF; }
inline unsigned live1_bucket(uint32_t c) { return (c >> 16) & 0x1FF; }
inline unsigned done0_bucket(uint32_t c) { return (c >> 9) & 0x1FF; }
inline unsigned done1_bucket(uint32_t c) { return (c >> 23) & 0x1FF; }
inline uint64_t make_key(uint8_t peer, uint32_t rpc) { return (uint64_t(peer) << 32) | rpc; }

struct Request {
    Op op = kFind;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint16_t count = 0;
    bool abort = false;
    bool record = false;
};

struct Result {
    Kind kind = kDrop;
    Reason reason = kMiss;
    bool either_reason = false;  // no slot and no room at once, order free
    uint16_t slot = 0;
    uint16_t count = 0;
    bool abort = false;
};

// Insert policy, with wrong variants that the policy tests must tell apart.
// A variant changes both the live and the done insert, and EvictTable0 only
// the choice of the replaced done entry.
enum class Policy { Specified, TieToTable1, FirstFit, EvictTable0 };

class Reference {
public:
    explicit Reference(bool done_table, unsigned linger = 300, Policy policy = Policy::Specified);

    // cycle is the accept cycle, now the tick count in that cycle
    Result apply(const Request& request, uint64_t cycle, uint64_t now);

    bool live(uint8_t peer, uint32_t rpc, uint16_t* slot = nullptr) const;
    unsigned live_count() const { return live_count_; }
    unsigned stash_used() const { return stash_used_; }
    unsigned stash_peak() const { return stash_peak_; }
    unsigned free_slots() const { return kSlots - live_count_; }

    uint64_t drop_full = 0;
    uint64_t drop_noslot = 0;
    uint64_t delete_miss = 0;
    uint64_t early_evict = 0;
    uint64_t done_inserts = 0;
    unsigned linger;

private:
    struct Way {
        bool valid = false;
        uint64_t key = 0;
        uint16_t slot = 0;
    };
    struct DoneEntry {
        bool valid = false;
        uint64_t key = 0;
        uint16_t count = 0;
        bool abort = false;
        uint64_t stamp = 0;
    };
    struct Freed {
        uint16_t slot;
        uint64_t cycle;
    };
    // Front of a done bucket is the earliest inserted way
    using DoneBucket = std::deque<DoneEntry>;

    Way* find_live(uint64_t key);
    const DoneEntry* find_done(uint64_t key, uint64_t now) const;
    bool young(const DoneEntry& entry, uint64_t now) const { return entry.valid && now - entry.stamp < linger; }
    unsigned live_in(const DoneBucket& bucket, uint64_t now) const;
    void done_insert(uint64_t key, uint16_t count, bool abort, uint64_t now);

    bool done_table_;
    Policy policy_;
    std::vector<Way> table_[2];
    std::array<Way, kStash> stash_{};
    std::vector<DoneBucket> done_[2];
    unsigned fresh_ = 0;
    std::deque<Freed> freed_;
    unsigned live_count_ = 0;
    unsigned stash_used_ = 0;
    unsigned stash_peak_ = 0;
};

}  // namespace lookup
