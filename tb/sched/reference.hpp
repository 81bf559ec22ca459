// Scheduler reference
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <vector>

namespace sched {

constexpr unsigned kPorts = 4;
constexpr unsigned kSetSize = 8;
constexpr unsigned kClasses = 16;
constexpr unsigned kSlots = 2048;

struct Entry {
    uint16_t key;
    uint16_t slot;
};

class Reference {
public:
    explicit Reference(bool grant_mode);

    void update(uint16_t slot, unsigned port, uint16_t remaining, bool eligible);

    // Serve the next port with room and a non-empty set after the one served
    // last. False when there is none.
    bool serve(unsigned room, unsigned& port, uint16_t& slot);

    bool empty(unsigned port) const { return sets_[port].empty(); }
    uint16_t head(unsigned port) const { return sets_[port].front().slot; }
    const std::vector<Entry>& set(unsigned port) const { return sets_[port]; }
    unsigned nonempty_mask() const;
    unsigned waiting(unsigned port) const;
    bool candidate(unsigned room) const;
    uint64_t stale() const { return stale_; }
    unsigned last_served() const { return last_; }

private:
    struct Record {
        uint16_t key = 0;
        int set_port = -1;
        int list_port = -1;
        unsigned list_class = 0;
    };

    static unsigned class_of(uint16_t key);
    static bool before(const Entry& a, const Entry& b) {
        return a.key != b.key ? a.key < b.key : a.slot < b.slot;
    }
    void enter(unsigned port, uint16_t slot);
    void leave(uint16_t slot);
    void append(unsigned port, uint16_t slot);
    void unlink(uint16_t slot);
    void refill();

    bool grant_mode_;
    unsigned last_ = kPorts - 1;
    std::array<std::vector<Entry>, kPorts> sets_;
    std::array<std::array<std::deque<uint16_t>, kClasses + 1>, kPorts> lists_;
    std::vector<Record> records_;
    uint64_t stale_ = 0;
};

}  // namespace sched
