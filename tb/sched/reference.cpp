// Scheduler reference
#include "reference.hpp"

#include <algorithm>

namespace sched {

Reference::Reference(bool grant_mode) : grant_mode_(grant_mode), records_(kSlots) {}

unsigned Reference::class_of(uint16_t key) {
    unsigned length = 0;
    for (; key; key >>= 1)
        ++length;
    return length;
}

void Reference::enter(unsigned port, uint16_t slot) {
    Entry entry{records_[slot].key, slot};
    auto& set = sets_[port];
    set.insert(std::upper_bound(set.begin(), set.end(), entry, before), entry);
    records_[slot].set_port = int(port);
}

void Reference::leave(uint16_t slot) {
    auto& set = sets_[records_[slot].set_port];
    set.erase(std::find_if(set.begin(), set.end(), [&](const Entry& e) { return e.slot == slot; }));
    records_[slot].set_port = -1;
}

void Reference::append(unsigned port, uint16_t slot) {
    Record& record = records_[slot];
    record.list_port = int(port);
    record.list_class = class_of(record.key);
    lists_[port][record.list_class].push_back(slot);
}

void Reference::unlink(uint16_t slot) {
    Record& record = records_[slot];
    auto& list = lists_[record.list_port][record.list_class];
    list.erase(std::find(list.begin(), list.end(), slot));
    record.list_port = -1;
}

// One slot at a time: the head of the lowest non-empty class of the lowest
// port whose set has room
void Reference::refill() {
    for (;;) {
        int port = -1;
        unsigned size_class = 0;
        for (unsigned p = 0; p < kPorts && port < 0; ++p) {
            if (sets_[p].size() >= kSetSize)
                continue;
            for (unsigned c = 1; c <= kClasses; ++c)
                if (!lists_[p][c].empty()) {
                    port = int(p);
                    size_class = c;
                    break;
                }
        }
        if (port < 0)
            return;
        uint16_t head = lists_[port][size_class].front();
        lists_[port][size_class].pop_front();
        records_[head].list_port = -1;
        if (records_[head].key)
            enter(unsigned(port), head);
        else
            ++stale_;
    }
}

void Reference::update(uint16_t slot, unsigned port, uint16_t remaining, bool eligible) {
    Record& record = records_[slot];
    uint16_t key = eligible ? remaining : 0;

    // Steps 1 and 2: leave the set or the list of another port
    if (record.set_port >= 0 && unsigned(record.set_port) != port) {
        leave(slot);
        refill();
    }
    if (record.list_port >= 0 && unsigned(record.list_port) != port && key)
        unlink(slot);

    // Steps 3 to 6
    record.key = key;
    if (record.set_port >= 0) {
        leave(slot);
        if (key)
            enter(port, slot);
    } else if (record.list_port < 0 && key) {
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
    refill();
}

bool Reference::candidate(unsigned room) const {
    for (unsigned p = 0; p < kPorts; ++p)
        if (((room >> p) & 1) && !sets_[p].empty())
            return true;
    return false;
}

bool Reference::serve(unsigned room, unsigned& port, uint16_t& slot) {
    for (unsigned i = 1; i <= kPorts; ++i) {
        unsigned p = (last_ + i) % kPorts;
        if (!((room >> p) & 1) || sets_[p].empty())
            continue;
        port = p;
        slot = sets_[p].front().slot;
        last_ = p;
        if (grant_mode_) {
            leave(slot);
            refill();
        }
        return true;
    }
    return false;
}

unsigned Reference::nonempty_mask() const {
    unsigned mask = 0;
    for (unsigned p = 0; p < kPorts; ++p)
        mask |= unsigned(!sets_[p].empty()) << p;
    return mask;
}

unsigned Reference::waiting(unsigned port) const {
    unsigned n = 0;
    for (const auto& list : lists_[port])
        n += unsigned(list.size());
    return n;
}

}  // namespace sched
