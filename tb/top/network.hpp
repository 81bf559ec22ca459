// Lossy network of one port
#pragma once
#include <cstdint>
#include <functional>
#include <map>
#include <random>

#include "frames.hpp"

namespace tb {

struct NetworkConfig {
    double loss = 0.01;
    double reorder = 0.01;
    double duplicate = 0.01;
    uint64_t delay_ps = 500000;
    // a reordered frame is held back by up to this much more
    uint64_t reorder_ps = 20000000;
    uint32_t seed = 1;
};

struct NetworkCounters {
    uint64_t carried = 0;
    uint64_t lost = 0;
    uint64_t reordered = 0;
    uint64_t duplicated = 0;
};

// Carries frames between the PHY of one port and its peers, each way on its
// own, and loses, holds back or repeats each frame with the given odds.
class Network {
public:
    explicit Network(const NetworkConfig& config) : config_(config), random_(config.seed) {}

    void set_faults(double loss, double reorder, double duplicate) {
        config_.loss = loss;
        config_.reorder = reorder;
        config_.duplicate = duplicate;
    }

    void to_nic(uint64_t now, const Bytes& frame) { carry(now, frame, to_nic_, counters_[0]); }
    void to_peers(uint64_t now, const Bytes& frame) { carry(now, frame, to_peers_, counters_[1]); }

    uint64_t next_event() const {
        uint64_t next = UINT64_MAX;
        if (!to_nic_.empty())
            next = to_nic_.begin()->first.first;
        if (!to_peers_.empty())
            next = std::min(next, to_peers_.begin()->first.first);
        return next;
    }

    void deliver(uint64_t now, const std::function<void(const Bytes&)>& nic,
                 const std::function<void(const Bytes&)>& peers) {
        while (!to_nic_.empty() && to_nic_.begin()->first.first <= now) {
            nic(to_nic_.begin()->second);
            to_nic_.erase(to_nic_.begin());
        }
        while (!to_peers_.empty() && to_peers_.begin()->first.first <= now) {
            peers(to_peers_.begin()->second);
            to_peers_.erase(to_peers_.begin());
        }
    }

    const NetworkCounters& counters(bool toward_nic) const { return counters_[toward_nic ? 0 : 1]; }

    // frames toward the NIC that arrive by the given time, so a reordered frame held back is not counted
    size_t toward_nic_by(uint64_t time) const {
        size_t count = 0;
        for (auto it = to_nic_.begin(); it != to_nic_.end() && it->first.first <= time; ++it)
            ++count;
        return count;
    }
    uint64_t delay() const { return config_.delay_ps; }

private:
    using Queue = std::map<std::pair<uint64_t, uint64_t>, Bytes>;

    void carry(uint64_t now, const Bytes& frame, Queue& queue, NetworkCounters& counters) {
        std::uniform_real_distribution<double> draw(0.0, 1.0);
        if (draw(random_) < config_.loss) {
            ++counters.lost;
            return;
        }
        uint64_t at = now + config_.delay_ps;
        if (draw(random_) < config_.reorder) {
            at += random_() % config_.reorder_ps;
            ++counters.reordered;
        }
        queue[{at, order_++}] = frame;
        ++counters.carried;
        if (draw(random_) < config_.duplicate) {
            queue[{at + random_() % config_.reorder_ps, order_++}] = frame;
            ++counters.duplicated;
        }
    }

    NetworkConfig config_;
    std::mt19937 random_;
    Queue to_nic_;
    Queue to_peers_;
    uint64_t order_ = 0;
    NetworkCounters counters_[2];
};

}  // namespace tb
