// Timer wheel model against hv_timer_wheel
#include "Vwheel.h"
#include "verilated.h"

#include "hv_model.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

using namespace hv;

namespace {

// cycles that an arm can take through the arm queue and pipeline
constexpr uint64_t kArmSlack = 16;

struct Expiry {
    uint16_t slot;
    uint8_t gen;
    uint16_t deadline;
    bool operator==(const Expiry& o) const { return slot == o.slot && gen == o.gen && deadline == o.deadline; }
};

struct Bench {
    Vwheel dut;
    uint64_t cycles = 0;
    uint64_t now = 0;
    unsigned max_lag = 0;
    uint64_t latest = 0;
    std::vector<uint64_t> tick_start = std::vector<uint64_t>(8192, 0);
    std::vector<uint64_t> walk_end = std::vector<uint64_t>(8192, 0);
    uint16_t scanned = 1;
    std::vector<Expiry> fired;
    std::vector<uint64_t> fired_at;

    // one clock, collecting expiries, tick starts and the walk lag
    void step() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        ++cycles;
        if (dut.tick) {
            ++now;
            tick_start[dut.now_tick] = cycles;
        }
        if (dut.exp_valid && dut.exp_ready) {
            fired.push_back({dut.exp_slot, dut.exp_gen, dut.exp_deadline});
            fired_at.push_back(cycles);
            latest = std::max(latest, cycles - tick_start[dut.exp_deadline]);
        }
        // every tick below the scan position has been walked
        uint16_t scan = (dut.now_tick + 1 - dut.scan_lag) & 0x1FFF;
        for (; scanned != scan; scanned = (scanned + 1) & 0x1FFF)
            walk_end[scanned] = cycles;
        max_lag = std::max<unsigned>(max_lag, dut.scan_lag);
    }

    void arm(uint16_t slot, uint8_t gen, uint64_t deadline, bool cancel) {
        while (!dut.arm_ready)
            step();
        dut.arm_valid = 1;
        dut.arm_slot = slot;
        dut.arm_gen = gen;
        dut.arm_deadline = deadline & 0x1FFF;
        dut.arm_cancel = cancel;
        step();
        dut.arm_valid = 0;
    }
};

std::string text(const std::vector<Expiry>& list) {
    std::string out;
    for (const Expiry& e : list)
        out += (out.empty() ? "" : " ") + std::to_string(e.slot) + "/" + std::to_string(e.gen);
    return "[" + out + "]";
}

void reset(Bench& bench, unsigned tick_div) {
    bench.dut.rst = 1;
    bench.dut.tick_div = tick_div;
    bench.dut.arm_valid = 0;
    bench.dut.exp_ready = 1;
    for (int n = 0; n < 4; ++n)
        bench.step();
    bench.dut.rst = 0;
    bench.now = 0;
    while (!bench.dut.arm_ready)
        bench.step();
}

// Expiry order: arms only after the walk of the current tick, as the model's
// walk runs ahead of the events of a tick. During the walk, listed entries
// that are already cancelled are cancelled again at about the cycle the walk
// reaches them, so that visits are read again. Such an entry leaves its list
// at this visit whether the cancel comes first or not, so nothing else can
// depend on that timing. Quiet ticks at the end walk every bucket once more
// before the linked counts are compared.
int check_order(uint64_t seed, unsigned ticks) {
    std::mt19937_64 random(seed);
    std::mt19937_64 overlap(seed + 1000);
    auto below = [&](unsigned n) { return static_cast<unsigned>(random() % n); };
    unsigned passed = 0, failed = 0;
    uint64_t expiries = 0, arms = 0, overlaps = 0;
    const unsigned quiet = kWheelBuckets + 4;

    static const unsigned timeouts[] = {1, 3, 17, 40, 60, 255, 256, 300, 700};
    for (unsigned timeout : timeouts) {
        Bench bench;
        reset(bench, 2000);
        TimerWheel model(kSlots);
        std::vector<uint8_t> gen(kSlots, 0), armed_gen(kSlots, 0);
        unsigned pool = timeout < 40 ? 300 : kSlots;

        // skip to a tick whose walk is done
        uint64_t start = bench.now + 1;
        while (bench.now < start || bench.dut.scan_lag != 0)
            bench.step();
        bench.fired.clear();

        for (uint64_t tick = start; tick < start + ticks + quiet; ++tick) {
            // cancels of waiting entries while the walk runs
            std::vector<std::pair<uint64_t, uint16_t>> during;
            std::vector<uint16_t> order = model.bucket_order(static_cast<unsigned>(tick));
            for (size_t k = 0; k < order.size() && tick < start + ticks; ++k) {
                uint16_t slot = order[k];
                if (!model.armed(slot) && overlap() % 4 != 0)
                    during.push_back({k + overlap() % 8, slot});
            }
            std::sort(during.begin(), during.end());

            while (bench.now < tick)
                bench.step();
            uint64_t begun = bench.cycles;
            size_t next = 0;
            while (bench.dut.scan_lag != 0 || next < during.size()) {
                if (next < during.size() && bench.cycles - begun >= during[next].first) {
                    uint16_t slot = during[next++].second;
                    bench.arm(slot, gen[slot], tick + timeout, true);
                    ++overlaps;
                } else {
                    bench.step();
                }
            }

            // expiries of this tick, in order
            std::vector<uint16_t> slots;
            model.expire(tick, slots);
            for (const auto& cancel : during)
                model.cancel(cancel.second);
            std::vector<Expiry> want;
            for (uint16_t slot : slots)
                want.push_back({slot, armed_gen[slot], static_cast<uint16_t>(tick & 0x1FFF)});
            if (bench.fired == want) {
                ++passed;
            } else {
                ++failed;
                if (failed <= 10)
                    std::printf("  timeout %u, tick %llu: rtl %s model %s\n", timeout,
                                static_cast<unsigned long long>(tick), text(bench.fired).c_str(), text(want).c_str());
            }
            expiries += want.size();
            bench.fired.clear();

            // arms, re-arms and cancels of this tick
            unsigned count = tick < start + ticks ? below(timeout < 40 ? 12 : 40) : 0;
            for (unsigned n = 0; n < count; ++n) {
                uint16_t slot = static_cast<uint16_t>(below(pool));
                bool cancel = below(100) < 15;
                if (cancel) {
                    model.cancel(slot);
                    bench.arm(slot, gen[slot], tick + timeout, true);
                } else {
                    armed_gen[slot] = ++gen[slot];
                    model.arm(slot, tick + timeout);
                    bench.arm(slot, gen[slot], tick + timeout, false);
                    ++arms;
                }
            }
            if (bench.now != tick) {
                std::printf("  timeout %u: arms of tick %llu ran into the next tick\n", timeout,
                            static_cast<unsigned long long>(tick));
                ++failed;
                break;
            }
        }
        // let the last arms reach the table
        for (int n = 0; n < 16; ++n)
            bench.step();
        std::printf("  timeout %u ticks: %llu cycles, entries linked rtl %u model %zu\n", timeout,
                    static_cast<unsigned long long>(bench.cycles), bench.dut.entries_linked, model.pending());
        if (bench.dut.entries_linked != model.pending())
            ++failed;
    }
    std::printf("order: %llu arms, %llu cancels during walks, %llu expiries compared\n",
                static_cast<unsigned long long>(arms), static_cast<unsigned long long>(overlaps),
                static_cast<unsigned long long>(expiries));
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Walk load: every live slot is re-armed when it fires, and 6 random live
// slots a tick are re-armed on top, as at 5.95 Mpps, all through the one arm
// port in arrival order. The first arms take one a cycle, so the buckets of
// the first lap hold 94 entries each. With all_due, every live slot is first
// armed for the same tick. Reports how far the walk falls behind and how late
// an expiry leaves after its tick began.
int check_load(uint64_t seed, unsigned live, unsigned timeout, unsigned ticks, unsigned lag_limit, bool all_due) {
    std::mt19937_64 random(seed);
    Bench bench;
    reset(bench, 94);
    std::vector<uint8_t> gen(kSlots, 0);
    std::deque<uint16_t> rearm;
    std::deque<uint64_t> due;
    uint64_t start = bench.now;
    uint64_t first_due = start + timeout;
    for (unsigned s = 0; s < live; ++s) {
        rearm.push_back(static_cast<uint16_t>(s));
        due.push_back(all_due ? first_due : 0);
    }
    if (all_due && live > (timeout - 1) * 94) {
        std::printf("load: %u arms do not fit before tick %u\n", live, timeout);
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    // audit: every arm of a slot with its issue cycle and whether it fired
    struct Arm {
        uint8_t gen;
        uint16_t deadline;
        uint64_t cycle;
        bool fired;
    };
    std::vector<std::vector<Arm>> history(live);
    unsigned faults = 0;
    auto fault = [&](const char* what, unsigned slot, const Arm& arm) {
        if (++faults <= 10)
            std::printf("  slot %u gen %u deadline %u armed at cycle %llu: %s\n", slot, arm.gen, arm.deadline,
                        static_cast<unsigned long long>(arm.cycle), what);
    };
    auto audit = [&](const Expiry& e, uint64_t cycle) {
        std::vector<Arm>& list = history[e.slot];
        size_t n = list.size();
        while (n > 0 && list[n - 1].gen != e.gen)
            --n;
        if (n == 0) {
            fault("expiry of an unknown generation", e.slot, {e.gen, e.deadline, cycle, true});
            return;
        }
        Arm& arm = list[n - 1];
        if (arm.fired || arm.deadline != e.deadline || cycle < bench.tick_start[e.deadline])
            fault("expiry repeated, for another deadline or early", e.slot, arm);
        arm.fired = true;
        // a later arm made well before the tick began replaces this one
        for (size_t k = n; k < list.size(); ++k)
            if (list[k].cycle + kArmSlack < bench.tick_start[e.deadline])
                fault("fired although re-armed before its tick", e.slot, arm);
    };

    uint64_t background = 0, arms = 0, expiries = 0;
    unsigned lag_at_end = 0;
    uint64_t caught_up = 0;
    std::printf("load: %u live slots, timeout %u ticks, TICK_DIV 94, %u ticks%s\n", live, timeout, ticks,
                all_due ? ", all due at first" : "");
    while (bench.now < start + ticks) {
        // re-arm fired slots, then the background re-arms, one arm a cycle
        for (size_t k = 0; k < bench.fired.size(); ++k) {
            const Expiry& e = bench.fired[k];
            audit(e, bench.fired_at[k]);
            rearm.push_back(e.slot);
            due.push_back(0);
        }
        expiries += bench.fired.size();
        bench.fired.clear();
        bench.fired_at.clear();
        // an all-due bench holds them back until every slot has its first arm
        if (random() % 94 < 6 && !(all_due && arms < live)) {
            rearm.push_back(static_cast<uint16_t>(random() % live));
            due.push_back(0);
            ++background;
        }
        if (!rearm.empty()) {
            uint16_t slot = rearm.front();
            uint64_t deadline = due.front() ? due.front() : bench.now + timeout;
            rearm.pop_front();
            due.pop_front();
            history[slot].push_back({++gen[slot], static_cast<uint16_t>(deadline & 0x1FFF), bench.cycles, false});
            bench.arm(slot, gen[slot], deadline, false);
            ++arms;
        } else {
            bench.step();
        }
        if (bench.dut.tick && (bench.now - start) % 500 == 0)
            std::printf("  tick %llu: scan lag %u ticks, %u entries linked\n",
                        static_cast<unsigned long long>(bench.now - start), bench.dut.scan_lag,
                        bench.dut.entries_linked);
        if (all_due && !caught_up && bench.now > first_due && bench.dut.scan_lag <= 1)
            caught_up = bench.now;
        lag_at_end = bench.dut.scan_lag;
    }

    // an arm that did not fire was replaced before its tick's walk ended
    for (unsigned slot = 0; slot < live; ++slot) {
        const std::vector<Arm>& list = history[slot];
        for (size_t k = 0; k < list.size(); ++k) {
            const Arm& arm = list[k];
            uint64_t ended = bench.walk_end[arm.deadline];
            if (arm.fired || !ended || ended < bench.tick_start[arm.deadline])
                continue;
            if (k + 1 == list.size() || list[k + 1].cycle > ended)
                fault("never fired", slot, arm);
        }
    }
    std::printf("load: audit of every arm and expiry, %u faults\n", faults);

    bool pass = bench.max_lag <= lag_limit && expiries > 0 && faults == 0;
    std::printf("load: %llu arms (%llu background), %llu expiries\n", static_cast<unsigned long long>(arms),
                static_cast<unsigned long long>(background), static_cast<unsigned long long>(expiries));
    if (all_due) {
        std::printf("load: walk caught up %llu ticks after the due tick\n",
                    static_cast<unsigned long long>(caught_up ? caught_up - first_due : 0));
        pass = pass && caught_up;
    }
    std::printf("load: latest expiry %llu cycles after its tick began\n", static_cast<unsigned long long>(bench.latest));
    std::printf("load: %u live, lag at end %u ticks, highest %u ticks (limit %u)\n", live, lag_at_end, bench.max_lag,
                lag_limit);
    std::printf("%u passed, %u failed\n", pass ? 1 : 0, pass ? 0 : 1);
    return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    unsigned ticks = 3000;
    unsigned live = 0, timeout = 40, lag_limit = 2;
    bool all_due = false;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string name = argv[i];
        unsigned long value = std::strtoul(argv[i + 1], nullptr, 10);
        if (name == "--seed")
            seed = value;
        else if (name == "--ticks")
            ticks = static_cast<unsigned>(value);
        else if (name == "--load")
            live = static_cast<unsigned>(value);
        else if (name == "--timeout")
            timeout = static_cast<unsigned>(value);
        else if (name == "--lag-limit")
            lag_limit = static_cast<unsigned>(value);
        else if (name == "--all-due")
            all_due = value != 0;
        else {
            std::printf("unknown option %s\n0 passed, 1 failed\n", name.c_str());
            return 1;
        }
    }
    if (live)
        return check_load(seed, std::min<unsigned>(live, kSlots), timeout, ticks, lag_limit, all_due);
    std::printf("wheel check, expiry order, seed %llu, %u ticks a timeout\n", static_cast<unsigned long long>(seed),
                ticks);
    return check_order(seed, ticks);
}
