// Lookup, done table, timer wheel, schedulers, control queue
#include "hv_model.hpp"

#include <algorithm>

namespace hv {

// lookup

Lookup::Lookup(Policy policy) : policy_(policy), table0_(kBuckets * kWays), table1_(kBuckets * kWays) {}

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
    for (unsigned s = 0; s < kStashSize; ++s) {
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

    // take the lowest free way of table 0, then of table 1, then the stash
    bool table0 = true;
    if (policy_ == Policy::LessLoaded) {
        unsigned used0 = 0, used1 = 0;
        for (unsigned w = 0; w < kWays; ++w) {
            used0 += table0_[b0 * kWays + w].valid;
            used1 += table1_[b1 * kWays + w].valid;
        }
        table0 = used0 <= used1;
    }
    for (unsigned w = 0; w < kWays && table0; ++w) {
        Way& way = table0_[b0 * kWays + w];
        if (!way.valid) {
            way = {true, key, slot};
            ++live_;
            if (where)
                *where = {Place::Table0, static_cast<uint16_t>(b0), static_cast<uint8_t>(w)};
            return true;
        }
    }
    for (unsigned w = 0; w < kWays; ++w) {
        Way& way = table1_[b1 * kWays + w];
        if (!way.valid) {
            way = {true, key, slot};
            ++live_;
            if (where)
                *where = {Place::Table1, static_cast<uint16_t>(b1), static_cast<uint8_t>(w)};
            return true;
        }
    }
    for (unsigned s = 0; s < kStashSize; ++s) {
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

DoneTable::DoneTable(unsigned buckets, unsigned ways)
    : buckets_(buckets), ways_per_bucket_(ways), ways_(buckets * ways) {}

bool DoneTable::find(uint64_t key, uint64_t tick, uint32_t linger, Entry& out) const {
    unsigned bucket = done_bucket(key_crc(key), buckets_);
    for (unsigned w = 0; w < ways_per_bucket_; ++w) {
        const Entry& entry = ways_[bucket * ways_per_bucket_ + w];
        if (entry.valid && entry.key == key && tick - entry.stamp < linger) {
            out = entry;
            return true;
        }
    }
    return false;
}

void DoneTable::insert(uint64_t key, uint16_t count, bool abort, uint64_t tick, uint32_t linger) {
    unsigned bucket = done_bucket(key_crc(key), buckets_);
    Entry* ways = &ways_[bucket * ways_per_bucket_];
    ++inserts_;

    // reuse an expired or empty way, lowest first
    Entry* chosen = nullptr;
    for (unsigned w = 0; w < ways_per_bucket_ && !chosen; ++w)
        if (!ways[w].valid || tick - ways[w].stamp >= linger)
            chosen = &ways[w];

    // otherwise evict the oldest, which has not lingered its full time
    if (!chosen) {
        chosen = &ways[0];
        for (unsigned w = 1; w < ways_per_bucket_; ++w)
            if (ways[w].stamp < chosen->stamp)
                chosen = &ways[w];
        ++early_evictions_;
    }
    *chosen = {true, key, count, abort, tick};
}

unsigned DoneTable::live(uint64_t tick, uint32_t linger) const {
    unsigned n = 0;
    for (const Entry& entry : ways_)
        if (entry.valid && tick - entry.stamp < linger)
            ++n;
    return n;
}

// timer wheel

TimerWheel::TimerWheel(unsigned slots)
    : buckets_(kWheelBuckets), generation_(slots, 0), armed_(slots, false), deadline_(slots, 0) {}

void TimerWheel::arm(uint16_t slot, uint64_t deadline) {
    ++generation_[slot];
    armed_[slot] = true;
    deadline_[slot] = deadline;
    buckets_[deadline % kWheelBuckets].push_back({slot, generation_[slot], deadline});
}

void TimerWheel::cancel(uint16_t slot) {
    ++generation_[slot];
    armed_[slot] = false;
}

void TimerWheel::expire(uint64_t tick, std::vector<uint16_t>& fired) {
    fired.clear();
    std::vector<Entry>& bucket = buckets_[tick % kWheelBuckets];
    size_t kept = 0;
    for (size_t i = 0; i < bucket.size(); ++i) {
        const Entry entry = bucket[i];
        if (entry.generation != generation_[entry.slot])
            continue;
        if (entry.deadline == tick) {
            armed_[entry.slot] = false;
            fired.push_back(entry.slot);
            continue;
        }
        bucket[kept++] = entry;
    }
    bucket.resize(kept);
}

size_t TimerWheel::pending() const {
    size_t n = 0;
    for (const auto& bucket : buckets_)
        n += bucket.size();
    return n;
}

// shortest-remaining-first scheduler

SrfScheduler::SrfScheduler() : members_(kSlots) { set_.reserve(kSetSize + 1); }

unsigned SrfScheduler::class_of(uint16_t key) {
    unsigned size_class = 0;
    while (key) {
        ++size_class;
        key >>= 1;
    }
    return size_class;
}

void SrfScheduler::place_in_set(uint16_t slot) {
    Member& member = members_[slot];
    member.in_set = true;
    SetEntry entry{member.key, slot};
    auto at = std::upper_bound(set_.begin(), set_.end(), entry, [](const SetEntry& a, const SetEntry& b) {
        return a.key != b.key ? a.key < b.key : a.slot < b.slot;
    });
    set_.insert(at, entry);
}

void SrfScheduler::push_waiting(uint16_t slot) {
    Member& member = members_[slot];
    member.in_set = false;
    member.size_class = static_cast<uint8_t>(class_of(member.key));
    waiting_[member.size_class].push_back(slot);
}

void SrfScheduler::promote() {
    for (auto& list : waiting_) {
        if (list.empty())
            continue;
        uint16_t slot = list.front();
        list.pop_front();
        place_in_set(slot);
        return;
    }
}

void SrfScheduler::insert(uint16_t slot, uint16_t key) {
    Member& member = members_[slot];
    if (member.present) {
        update(slot, key);
        return;
    }
    member.present = true;
    member.key = key;
    ++count_;

    if (set_.size() < kSetSize) {
        place_in_set(slot);
        return;
    }

    // a newcomer that beats the worst member pushes it out to the waiting lists
    const SetEntry& worst = set_.back();
    if (key < worst.key || (key == worst.key && slot < worst.slot)) {
        uint16_t loser = worst.slot;
        set_.pop_back();
        push_waiting(loser);
        place_in_set(slot);
    } else {
        push_waiting(slot);
    }
}

void SrfScheduler::update(uint16_t slot, uint16_t key) {
    Member& member = members_[slot];
    if (!member.present)
        return;
    member.key = key;
    if (!member.in_set)
        return;
    for (size_t i = 0; i < set_.size(); ++i) {
        if (set_[i].slot == slot) {
            set_.erase(set_.begin() + i);
            break;
        }
    }
    place_in_set(slot);
}

void SrfScheduler::remove(uint16_t slot) {
    Member& member = members_[slot];
    if (!member.present)
        return;
    member.present = false;
    --count_;
    if (member.in_set) {
        member.in_set = false;
        for (size_t i = 0; i < set_.size(); ++i) {
            if (set_[i].slot == slot) {
                set_.erase(set_.begin() + i);
                break;
            }
        }
        promote();
        return;
    }
    auto& list = waiting_[member.size_class];
    list.erase(std::find(list.begin(), list.end(), slot));
}

std::vector<uint16_t> SrfScheduler::set_order() const {
    std::vector<uint16_t> order;
    for (const SetEntry& entry : set_)
        order.push_back(entry.slot);
    return order;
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
    // the oldest entry of a ready peer chooses the frame
    std::array<bool, kPeers> seen{};
    const Queued* first = nullptr;
    for (const Queued& queued : queue_) {
        if (seen[queued.peer])
            continue;
        seen[queued.peer] = true;
        bool ready = !data_waiting || per_peer_[queued.peer] >= hold || cycle - queued.cycle >= age;
        if (ready) {
            first = &queued;
            break;
        }
    }
    if (!first)
        return false;

    // merge that peer's entries in queue order while the frame has room
    uint8_t peer = first->peer;
    frame.peer = peer;
    frame.entries.clear();
    unsigned payload = 0;
    for (auto it = queue_.begin(); it != queue_.end();) {
        if (it->peer != peer) {
            ++it;
            continue;
        }
        unsigned size = it->entry.wire_bytes();
        if (frame.entries.size() == kMaxEntriesPerFrame || kFrameOverhead + payload + size > kMaxFrame)
            break;
        payload += size;
        frame.entries.push_back(it->entry);
        --per_peer_[peer];
        it = queue_.erase(it);
    }
    return true;
}

void ControlQueue::clear() {
    queue_.clear();
    per_peer_.fill(0);
}

}  // namespace hv
