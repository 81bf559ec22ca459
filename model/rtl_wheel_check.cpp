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
    std::vector<Expiry> fired;

    // one clock, collecting expiries and counting ticks
    void step() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        ++cycles;
        if (dut.tick)
            ++now;
        if (dut.exp_valid && dut.exp_ready)
            fired.push_back({dut.exp_slot, dut.exp_gen, dut.exp_deadline});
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
// walk runs ahead of the events of a tick.
int check_order(uint64_t seed, unsigned ticks) {
    std::mt19937_64 random(seed);
    auto below = [&](unsigned n) { return static_cast<unsigned>(random() % n); };
    unsigned passed = 0, failed = 0;
    uint64_t expiries = 0, arms = 0;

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

        for (uint64_t tick = start; tick < start + ticks; ++tick) {
            while (bench.now < tick || bench.dut.scan_lag != 0)
                bench.step();

            // expiries of this tick, in order
            std::vector<uint16_t> slots;
            model.expire(tick, slots);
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
            unsigned count = below(timeout < 40 ? 12 : 40);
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
        for (int n = 0; n < 4; ++n)
            bench.step();
        std::printf("  timeout %u ticks: %llu cycles, entries linked rtl %u model %zu\n", timeout,
                    static_cast<unsigned long long>(bench.cycles), bench.dut.entries_linked, model.pending());
        if (bench.dut.entries_linked != model.pending())
            ++failed;
    }
    std::printf("order: %llu arms, %llu expiries compared\n", static_cast<unsigned long long>(arms),
                static_cast<unsigned long long>(expiries));
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}

// Walk load: every live slot re-armed on expiry and about six in-place
// re-arms a tick, as at 5.95 Mpps. Reports how far the walk falls behind.
int check_load(uint64_t seed, unsigned live, unsigned timeout, unsigned ticks, unsigned lag_limit) {
    std::mt19937_64 random(seed);
    Bench bench;
    reset(bench, 94);
    std::vector<uint8_t> gen(kSlots, 0);
    std::deque<uint16_t> rearm;
    for (unsigned s = 0; s < live; ++s)
        rearm.push_back(static_cast<uint16_t>(s));

    uint64_t start = bench.now;
    uint64_t background = 0;
    unsigned lag_at_end = 0;
    std::printf("load: %u live slots, timeout %u ticks, TICK_DIV 94, %u ticks\n", live, timeout, ticks);
    while (bench.now < start + ticks) {
        // re-arm fired slots at once, then the background re-arms
        for (const Expiry& e : bench.fired)
            rearm.push_back(e.slot);
        bench.fired.clear();
        if (!rearm.empty()) {
            uint16_t slot = rearm.front();
            rearm.pop_front();
            bench.arm(slot, ++gen[slot], bench.now + timeout, false);
        } else if (random() % 94 < 6) {
            uint16_t slot = static_cast<uint16_t>(random() % live);
            bench.arm(slot, ++gen[slot], bench.now + timeout, false);
            ++background;
        } else {
            bench.step();
        }
        if ((bench.now - start) % 500 == 0 && bench.dut.tick)
            std::printf("  tick %llu: scan lag %u ticks, %u entries linked\n",
                        static_cast<unsigned long long>(bench.now - start), bench.dut.scan_lag,
                        bench.dut.entries_linked);
        lag_at_end = bench.dut.scan_lag;
    }
    bool pass = bench.max_lag <= lag_limit;
    std::printf("load: %u live, lag at end %u ticks, highest %u ticks (limit %u), %llu background re-arms\n", live,
                lag_at_end, bench.max_lag, lag_limit, static_cast<unsigned long long>(background));
    std::printf("%u passed, %u failed\n", pass ? 1 : 0, pass ? 0 : 1);
    return pass ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    unsigned ticks = 3000;
    unsigned live = 0, timeout = 40, lag_limit = 2;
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
    }
    if (live)
        return check_load(seed, std::min<unsigned>(live, kSlots), timeout, ticks, lag_limit);
    std::printf("wheel check, expiry order, seed %llu, %u ticks a timeout\n", static_cast<unsigned long long>(seed),
                ticks);
    return check_order(seed, ticks);
}
