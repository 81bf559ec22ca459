// Lookup, done table, timer wheel, schedulers, control queue
#include "hv_model.hpp"

#include <algorithm>
#include <stdexcept>

namespace hv {

// lookup

Lookup::Lookup(unsigned stash_size)
    : table0_(kBuckets * kWays), table1_(kBuckets * kWays), stash_(stash_size) {}

bool Lookup::find(uint64_t key, uint16_t& slot, Location* where) const {
    uint32_t crc = key_crc(key);
    unsigned b0 = table0_bucket(crc);
    unsigned b1 = table1_bucket(crc);

    for (unsigned w = 0; w < kWays; ++w) {
        const Way& way = table0_[b0 * kWays + w];
        if (way.valid && way.key == key) {
            slot = way.slot;
            if (where)
                *where = {Place::Table0, static_cast<uint16_t>(b0), static_cast<uint8_t>(w)};
            return true;
        }
    }
    for (unsigned w = 0; w < kWays; ++w) {
        const Way& way = table1_[b1 * kWays + w];
        if (way.valid && way.key == key) {
            slot = way.slot;
            if (where)
                *where = {Place::Table1, static_cast<uint16_t>(b1), static_cast<uint8_t>(w)};
            return true;
        }
    }
    for (unsigned s = 0; s < stash_.size(); ++s) {
        if (stash_[s].valid && stash_[s].key == key) {
            slot = stash_[s].slot;
            if (where)
                *where = {Place::Stash, 0, static_cast<uint8_t>(s)};
            return true;
        }
    }
    return false;
}

bool Lookup::insert(uint64_t key, uint16_t slot, Location* where) {
    uint32_t crc = key_crc(key);
    unsigned b0 = table0_bucket(crc);
    unsigned b1 = table1_bucket(crc);

    // pick the bucket with fewer keys, table 0 on a tie
    unsigned used0 = 0, used1 = 0;
    for (unsigned w = 0; w < kWays; ++w) {
        used0 += table0_[b0 * kWays + w].valid;
        used1 += table1_[b1 * kWays + w].valid;
    }
    bool first = used0 <= used1;
    std::vector<Way>& table = first ? table0_ : table1_;
    unsigned bucket = first ? b0 : b1;
    if (std::min(used0, used1) < kWays) {
        for (unsigned w = 0; w < kWays; ++w) {
            Way& way = table[bucket * kWays + w];
            if (way.valid)
                continue;
            way = {true, key, slot};
            ++live_;
            if (where)
                *where = {first ? Place::Table0 : Place::Table1, static_cast<uint16_t>(bucket), static_cast<uint8_t>(w)};
            return true;
        }
    }

    // fall back to the stash
    for (unsigned s = 0; s < stash_.size(); ++s) {
        if (!stash_[s].valid) {
            stash_[s] = {true, key, slot};
            ++live_;
            ++stash_used_;
            stash_high_water_ = std::max(stash_high_water_, stash_used_);
            if (where)
                *where = {Place::Stash, 0, static_cast<uint8_t>(s)};
            return true;
        }
    }

    ++insert_drops_;
    if (where)
        *where = {};
    return false;
}

bool Lookup::erase(uint64_t key) {
    uint16_t slot;
    Location where;
    if (!find(key, slot, &where))
        return false;
    switch (where.place) {
    case Place::Table0: table0_[where.bucket * kWays + where.way].valid = false; break;
    case Place::Table1: table1_[where.bucket * kWays + where.way].valid = false; break;
    case Place::Stash:
        stash_[where.way].valid = false;
        --stash_used_;
        break;
    case Place::None: return false;
    }
    --live_;
    return true;
}

// done table

DoneTable::DoneTable() : ways_(2 * kBuckets * kWays) {}

bool DoneTable::find(uint64_t key, uint64_t tick, uint32_t linger, Entry& out) const {
    uint32_t crc = key_crc(key);
    unsigned buckets[2] = {done0_bucket(crc), done1_bucket(crc)};
    for (unsigned t = 0; t < 2; ++t) {
        for (unsigned w = 0; w < kWays; ++w) {
            const Entry& entry = ways_[(t * kBuckets + buckets[t]) * kWays + w];
            if (entry.valid && entry.key == key && tick - entry.stamp < linger) {
                out = entry;
                return true;
            }
        }
    }
    return false;
}

DoneTable::Location DoneTable::insert(uint64_t key, uint16_t count, bool abort, uint64_t tick, uint32_t linger) {
    uint32_t crc = key_crc(key);
    unsigned index[2] = {done0_bucket(crc), done1_bucket(crc)};
    Entry* ways[2] = {bucket(0, index[0]), bucket(1, index[1])};
    ++inserts_;

    // count live ways per bucket
    unsigned live[2] = {0, 0};
    for (unsigned t = 0; t < 2; ++t)
        for (unsigned w = 0; w < kWays; ++w)
            live[t] += ways[t][w].valid && tick - ways[t][w].stamp < linger;

    // take the lowest empty or expired way of the less-loaded bucket
    Location at;
    if (std::min(live[0], live[1]) < kWays) {
        at.table = live[1] < live[0] ? 1 : 0;
        for (unsigned w = 0; w < kWays; ++w) {
            const Entry& way = ways[at.table][w];
            if (!way.valid || tick - way.stamp >= linger) {
                at.way = static_cast<uint8_t>(w);
                break;
            }
        }
    } else {
        // replace the oldest of the eight, before its linger ends
        for (unsigned t = 0; t < 2; ++t)
            for (unsigned w = 0; w < kWays; ++w)
                if (ways[t][w].stamp < ways[at.table][at.way].stamp)
                    at = {static_cast<uint8_t>(t), 0, static_cast<uint8_t>(w)};
        ++early_evictions_;
    }
    at.bucket = static_cast<uint16_t>(index[at.table]);
    ways[at.table][at.way] = {true, key, count, abort, tick};
    return at;
}

unsigned DoneTable::live(uint64_t tick, uint32_t linger) const {
    unsigned n = 0;
    for (const Entry& entry : ways_)
        if (entry.valid && tick - entry.stamp < linger)
            ++n;
    return n;
}

// timer wheel

// Each bucket has one list for even slots and one for odd slots, as the RTL
// keeps the two halves of the table in separate memories.
namespace {

unsigned wheel_list(uint16_t slot, uint64_t deadline) {
    return (slot & 1u) * kWheelBuckets + static_cast<unsigned>(deadline % kWheelBuckets);
}

// visit order of one bucket: even and odd fronts in turn, then the rest of the longer list
std::vector<uint16_t> interleave(const std::vector<uint16_t>& even, const std::vector<uint16_t>& odd) {
    std::vector<uint16_t> order;
    order.reserve(even.size() + odd.size());
    auto e = even.rbegin();
    auto o = odd.rbegin();
    while (e != even.rend() || o != odd.rend()) {
        if (e != even.rend())
            order.push_back(*e++);
        if (o != odd.rend())
            order.push_back(*o++);
    }
    return order;
}

}  // namespace

TimerWheel::TimerWheel(unsigned slots)
    : buckets_(2 * kWheelBuckets), armed_(slots, false), linked_(slots, false), deadline_(slots, 0) {}

void TimerWheel::arm(uint16_t slot, uint64_t deadline) {
    if (linked_[slot]) {
        if (deadline < deadline_[slot])
            throw std::logic_error("timer re-armed to an earlier deadline");
    } else {
        linked_[slot] = true;
        ++linked_count_;
        buckets_[wheel_list(slot, deadline)].push_back(slot);
    }
    armed_[slot] = true;
    deadline_[slot] = deadline;
}

void TimerWheel::cancel(uint16_t slot) { armed_[slot] = false; }

void TimerWheel::expire(uint64_t tick, std::vector<uint16_t>& fired) {
    fired.clear();

    // detach both lists of the bucket, then visit them in turn
    unsigned bucket = static_cast<unsigned>(tick % kWheelBuckets);
    std::vector<uint16_t> even, odd;
    even.swap(buckets_[bucket]);
    odd.swap(buckets_[kWheelBuckets + bucket]);
    for (uint16_t slot : interleave(even, odd)) {
        if (armed_[slot] && deadline_[slot] != tick) {
            buckets_[wheel_list(slot, deadline_[slot])].push_back(slot);
            continue;
        }
        linked_[slot] = false;
        --linked_count_;
        if (armed_[slot]) {
            armed_[slot] = false;
            fired.push_back(slot);
        }
    }
}

std::vector<uint16_t> TimerWheel::bucket_order(unsigned bucket) const {
    bucket %= kWheelBuckets;
    return interleave(buckets_[bucket], buckets_[kWheelBuckets + bucket]);
}

// shortest-remaining-first scheduler

SrfScheduler::SrfScheduler(Mode mode) : mode_(mode), records_(kSlots) {
    for (auto& set : sets_)
        set.reserve(kSetSize + 1);
}

unsigned SrfScheduler::class_of(uint16_t key) {
    unsigned size_class = 0;
    while (key) {
        ++size_class;
        key >>= 1;
    }
    return size_class;
}

bool SrfScheduler::before(const SetEntry& a, const SetEntry& b) {
    return a.key != b.key ? a.key < b.key : a.slot < b.slot;
}

void SrfScheduler::enter(unsigned port, uint16_t slot) {
    Record& record = records_[slot];
    record.in_set = true;
    record.set_port = static_cast<uint8_t>(port);
    SetEntry entry{record.key, slot};
    auto& set = sets_[port];
    set.insert(std::upper_bound(set.begin(), set.end(), entry, before), entry);
}

void SrfScheduler::leave(uint16_t slot) {
    Record& record = records_[slot];
    auto& set = sets_[record.set_port];
    for (size_t i = 0; i < set.size(); ++i) {
        if (set[i].slot == slot) {
            set.erase(set.begin() + i);
            break;
        }
    }
    record.in_set = false;
}

void SrfScheduler::append(unsigned port, uint16_t slot) {
    Record& record = records_[slot];
    record.linked = true;
    record.list_port = static_cast<uint8_t>(port);
    record.list_class = static_cast<uint8_t>(class_of(record.key));
    lists_[port][record.list_class].push_back(slot);
}

void SrfScheduler::unlink(uint16_t slot) {
    Record& record = records_[slot];
    auto& list = lists_[record.list_port][record.list_class];
    list.erase(std::find(list.begin(), list.end(), slot));
    record.linked = false;
}

void SrfScheduler::refill(unsigned port) {
    auto& set = sets_[port];
    for (auto& list : lists_[port]) {
        while (set.size() < kSetSize && !list.empty()) {
            uint16_t slot = list.front();
            list.pop_front();
            records_[slot].linked = false;
            if (records_[slot].key)
                enter(port, slot);
            else
                ++stale_;
        }
    }
}

void SrfScheduler::update(uint16_t slot, unsigned port, uint16_t remaining, bool eligible) {
    Record& record = records_[slot];
    uint16_t key = eligible ? remaining : 0;

    // leave the set or list of another port
    if (record.in_set && record.set_port != port) {
        unsigned old = record.set_port;
        leave(slot);
        refill(old);
    }
    if (record.linked && record.list_port != port && key)
        unlink(slot);
    record.key = key;

    if (record.in_set) {
        leave(slot);
        if (key)
            enter(port, slot);
    } else if (!record.linked && key) {
        auto& set = sets_[port];
        if (set.size() < kSetSize) {
            enter(port, slot);
        } else if (before({key, slot}, set.back())) {
            uint16_t last = set.back().slot;
            leave(last);
            append(port, last);
            enter(port, slot);
        } else {
            append(port, slot);
        }
    }
    refill(port);
}

uint16_t SrfScheduler::serve(unsigned port) {
    uint16_t slot = head(port);
    if (mode_ == Mode::Grant) {
        leave(slot);
        refill(port);
    }
    return slot;
}

std::vector<uint16_t> SrfScheduler::set_order(unsigned port) const {
    std::vector<uint16_t> order;
    for (const SetEntry& entry : sets_[port])
        order.push_back(entry.slot);
    return order;
}

size_t SrfScheduler::waiting_count(unsigned port) const {
    size_t n = 0;
    for (const auto& list : lists_[port])
        n += list.size();
    return n;
}

// control queue

unsigned ControlFrame::bytes() const {
    unsigned total = kFrameOverhead;
    for (const AckEntry& entry : entries)
        total += entry.wire_bytes();
    return std::max(total, kMinFrame);
}

bool ControlQueue::push(uint8_t peer, const AckEntry& entry, uint64_t cycle) {
    if (full())
        return false;
    queue_.push_back({peer, entry, cycle});
    ++per_peer_[peer];
    high_water_ = std::max(high_water_, queue_.size());
    return true;
}

bool ControlQueue::pick(uint64_t cycle, bool data_waiting, unsigned hold, unsigned age, ControlFrame& frame) {
    if (queue_.empty())
        return false;

    // The head entry's peer picks the frame. Another peer's entry behind it does not
    // release it, because with many peers that would send nearly every entry alone.
    const Queued& head = queue_.front();
    if (data_waiting && per_peer_[head.peer] < hold && cycle - head.cycle < age)
        return false;

    // take that peer's entries in queue order while the frame has room
    frame.peer = head.peer;
    frame.entries.clear();
    unsigned payload = 0;
    for (auto it = queue_.begin(); it != queue_.end();) {
        if (it->peer != frame.peer) {
            ++it;
            continue;
        }
        unsigned size = it->entry.wire_bytes();
        if (frame.entries.size() == kMaxEntriesPerFrame || kFrameOverhead + payload + size > kMaxFrame)
            break;
        payload += size;
        frame.entries.push_back(it->entry);
        --per_peer_[frame.peer];
        it = queue_.erase(it);
    }
    return true;
}

void ControlQueue::clear() {
    queue_.clear();
    per_peer_.fill(0);
}

}  // namespace hv
