// Lookup reference
#include "reference.hpp"

namespace lookup {

// CRC-32, polynomial 0x04C11DB7, initial value all ones, no reflection and
// no final XOR, fed most significant bit first
uint32_t crc_bytes(const uint8_t* data, unsigned length) {
    uint32_t c = 0xFFFFFFFFu;
    for (unsigned i = 0; i < length; ++i)
        for (int bit = 7; bit >= 0; --bit) {
            bool feedback = ((c >> 31) ^ (data[i] >> bit)) & 1;
            c = (c << 1) ^ (feedback ? 0x04C11DB7u : 0u);
        }
    return c;
}

// Same CRC a byte at a time, for the key searches of the tests
namespace {
struct ByteTable {
    uint32_t entry[256];
    ByteTable() {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t c = i << 24;
            for (int bit = 0; bit < 8; ++bit)
                c = (c << 1) ^ ((c >> 31) ? 0x04C11DB7u : 0u);
            entry[i] = c;
        }
    }
};
const ByteTable byte_table;
}  // namespace

uint32_t key_crc(uint8_t peer, uint32_t rpc) {
    uint8_t bytes[5] = {peer, uint8_t(rpc >> 24), uint8_t(rpc >> 16), uint8_t(rpc >> 8), uint8_t(rpc)};
    uint32_t c = 0xFFFFFFFFu;
    for (uint8_t byte : bytes)
        c = (c << 8) ^ byte_table.entry[(c >> 24) ^ byte];
    return c;
}

Reference::Reference(bool done_table, unsigned linger_ticks, Policy policy)
    : linger(linger_ticks), done_table_(done_table), policy_(policy) {
    for (auto& table : table_)
        table.resize(kBuckets * kWays);
    for (auto& table : done_)
        table.assign(kBuckets, DoneBucket(kWays));
}

Reference::Way* Reference::find_live(uint64_t key) {
    uint32_t c = key_crc(uint8_t(key >> 32), uint32_t(key));
    unsigned bucket[2] = {live0_bucket(c), live1_bucket(c)};
    for (unsigned t = 0; t < 2; ++t)
        for (unsigned w = 0; w < kWays; ++w) {
            Way& way = table_[t][bucket[t] * kWays + w];
            if (way.valid && way.key == key)
                return &way;
        }
    for (Way& way : stash_)
        if (way.valid && way.key == key)
            return &way;
    return nullptr;
}

bool Reference::live(uint8_t peer, uint32_t rpc, uint16_t* slot) const {
    Way* way = const_cast<Reference*>(this)->find_live(make_key(peer, rpc));
    if (way && slot)
        *slot = way->slot;
    return way != nullptr;
}

unsigned Reference::live_in(const DoneBucket& bucket, uint64_t now) const {
    unsigned n = 0;
    for (const DoneEntry& entry : bucket)
        n += young(entry, now);
    return n;
}

const Reference::DoneEntry* Reference::find_done(uint64_t key, uint64_t now) const {
    if (!done_table_)
        return nullptr;
    uint32_t c = key_crc(uint8_t(key >> 32), uint32_t(key));
    unsigned bucket[2] = {done0_bucket(c), done1_bucket(c)};
    const DoneEntry* hit = nullptr;
    for (unsigned t = 0; t < 2; ++t)
        for (const DoneEntry& entry : done_[t][bucket[t]])
            if (young(entry, now) && entry.key == key)
                hit = &entry;
    return hit;
}

void Reference::done_insert(uint64_t key, uint16_t count, bool abort, uint64_t now) {
    uint32_t c = key_crc(uint8_t(key >> 32), uint32_t(key));
    DoneBucket* bucket[2] = {&done_[0][done0_bucket(c)], &done_[1][done1_bucket(c)]};
    unsigned used[2] = {live_in(*bucket[0], now), live_in(*bucket[1], now)};
    ++done_inserts;

    // Take the less loaded bucket, table 0 on a tie. With both full the older
    // of the two earliest entries goes, table 0 on equal stamps.
    unsigned table;
    if (used[0] == kWays && used[1] == kWays) {
        table = bucket[1]->front().stamp < bucket[0]->front().stamp ? 1 : 0;
        if (policy_ == Policy::EvictTable0)
            table = 0;
        ++early_evict;
    } else if (policy_ == Policy::FirstFit) {
        table = used[0] < kWays ? 0 : 1;
    } else if (policy_ == Policy::TieToTable1) {
        table = used[0] < used[1] ? 0 : 1;
    } else {
        table = used[1] < used[0] ? 1 : 0;
    }
    bucket[table]->pop_front();
    bucket[table]->push_back({true, key, count, abort, now});
}

Result Reference::apply(const Request& request, uint64_t cycle, uint64_t now) {
    Result result;
    uint64_t key = make_key(request.peer, request.rpc);
    Way* way = find_live(key);

    if (request.op == kDelete) {
        if (!way) {
            ++delete_miss;
            return result;
        }
        result.kind = kFreed;
        result.slot = way->slot;
        way->valid = false;
        if (way >= stash_.data() && way < stash_.data() + kStash)
            --stash_used_;
        --live_count_;
        freed_.push_back({way->slot, cycle});
        if (done_table_ && request.record)
            done_insert(key, request.count, request.abort, now);
        return result;
    }

    if (way) {
        result.kind = kHit;
        result.slot = way->slot;
        return result;
    }
    if (const DoneEntry* done = find_done(key, now)) {
        result.kind = kDone;
        result.count = done->count;
        result.abort = done->abort;
        return result;
    }
    if (request.op != kInsert)
        return result;

    // Find a slot first, then a place
    bool slot_ready = fresh_ < kSlots || (!freed_.empty() && cycle >= freed_.front().cycle + kReuseDistance);
    uint32_t c = key_crc(request.peer, request.rpc);
    unsigned bucket[2] = {live0_bucket(c), live1_bucket(c)};
    unsigned used[2] = {0, 0};
    for (unsigned t = 0; t < 2; ++t)
        for (unsigned w = 0; w < kWays; ++w)
            used[t] += table_[t][bucket[t] * kWays + w].valid;

    Way* place = nullptr;
    bool in_stash = false;
    int table = -1;
    if (policy_ == Policy::FirstFit)
        table = used[0] < kWays ? 0 : used[1] < kWays ? 1 : -1;
    else if (policy_ == Policy::TieToTable1)
        table = used[0] < used[1] ? 0 : used[1] < kWays ? 1 : -1;
    else
        table = used[1] < used[0] ? 1 : used[0] < kWays ? 0 : -1;
    if (table >= 0) {
        for (unsigned w = 0; w < kWays && !place; ++w)
            if (!table_[table][bucket[table] * kWays + w].valid)
                place = &table_[table][bucket[table] * kWays + w];
    } else {
        for (Way& entry : stash_)
            if (!entry.valid) {
                place = &entry;
                in_stash = true;
                break;
            }
    }

    if (!slot_ready) {
        result.reason = kNoSlot;
        result.either_reason = place == nullptr;
        ++drop_noslot;
        return result;
    }
    if (!place) {
        result.reason = kFull;
        ++drop_full;
        return result;
    }

    uint16_t slot;
    if (fresh_ < kSlots) {
        slot = uint16_t(fresh_++);
    } else {
        slot = freed_.front().slot;
        freed_.pop_front();
    }
    *place = {true, key, slot};
    ++live_count_;
    if (in_stash) {
        ++stash_used_;
        if (stash_used_ > stash_peak_)
            stash_peak_ = stash_used_;
    }
    result.kind = kNew;
    result.slot = slot;
    return result;
}

}  // namespace lookup
