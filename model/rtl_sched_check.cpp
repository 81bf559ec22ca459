// Scheduler model against hv_sched
#include "Vsched.h"
#include "Vsched___024root.h"
#include "verilated.h"

#include "hv_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#ifndef GRANT_MODE
#define GRANT_MODE 0
#endif

using namespace hv;

namespace {

constexpr unsigned kIdleLimit = 20000;

struct Bench {
    Vsched dut;
    uint64_t cycles = 0;

    void step() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
        ++cycles;
    }

    bool wait_idle() {
        for (unsigned n = 0; n < kIdleLimit; ++n) {
            if (!dut.busy)
                return true;
            step();
        }
        return false;
    }

    std::vector<uint16_t> set_order(unsigned port) {
        std::vector<uint16_t> order;
        const auto& root = *dut.rootp;
        uint32_t valid = root.hv_sched__DOT__set_valid;
        for (unsigned j = 0; j < kSetSize; ++j) {
            unsigned index = kSetSize * port + j;
            if (!((valid >> index) & 1))
                break;
            unsigned value = 0;
            for (unsigned b = 0; b < 11; ++b) {
                unsigned bit = 11 * index + b;
                value |= ((root.hv_sched__DOT__set_slot[bit / 32] >> (bit % 32)) & 1u) << b;
            }
            order.push_back(static_cast<uint16_t>(value));
        }
        return order;
    }
};

std::string text(const std::vector<uint16_t>& slots) {
    std::string out;
    for (uint16_t slot : slots)
        out += (out.empty() ? "" : " ") + std::to_string(slot);
    return "[" + out + "]";
}

struct Stimulus {
    std::mt19937_64 random;
    std::vector<uint8_t> home = std::vector<uint8_t>(kSlots, 0);
    unsigned pool = 48;

    explicit Stimulus(uint64_t seed) : random(seed) {
        for (auto& port : home)
            port = static_cast<uint8_t>(random() % kPorts);
    }
    unsigned below(unsigned n) { return static_cast<unsigned>(random() % n); }

    // keys with many ties, several classes and now and then a long message
    uint16_t remaining() {
        unsigned pick = below(100);
        if (pick < 2)
            return 0;
        if (pick < 72)
            return static_cast<uint16_t>(1 + below(24));
        if (pick < 92)
            return static_cast<uint16_t>(1 + below(300));
        return static_cast<uint16_t>(1 + below(11523));
    }
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t seed = 1;
    unsigned operations = 200000;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string name = argv[i];
        if (name == "--seed")
            seed = std::strtoull(argv[i + 1], nullptr, 10);
        else if (name == "--operations")
            operations = static_cast<unsigned>(std::strtoul(argv[i + 1], nullptr, 10));
    }
    const char* mode = GRANT_MODE ? "grant" : "transmit";
    std::printf("sched check, %s mode, seed %llu, %u operations\n", mode, static_cast<unsigned long long>(seed),
                operations);

    Bench bench;
    SrfScheduler model(GRANT_MODE ? SrfScheduler::Mode::Grant : SrfScheduler::Mode::Transmit);
    Stimulus stim(seed);
    unsigned passed = 0, failed = 0;
    unsigned rr_last = 3;
    uint64_t serves = 0, bursts = 0, updates = 0;

    // reset and the slot sweep
    bench.dut.rst = 1;
    bench.dut.upd_valid = 0;
    bench.dut.port_room = 0;
    for (int n = 0; n < 4; ++n)
        bench.step();
    bench.dut.rst = 0;
    bench.step();
    if (!bench.wait_idle()) {
        std::printf("  reset sweep never ended\n0 passed, 1 failed\n");
        return 1;
    }

    auto compare = [&](unsigned op, const char* what) {
        bool same = true;
        for (unsigned p = 0; p < kPorts; ++p) {
            std::vector<uint16_t> rtl = bench.set_order(p);
            std::vector<uint16_t> ref = model.set_order(p);
            if (rtl != ref) {
                if (failed < 10)
                    std::printf("  op %u (%s): port %u set rtl %s model %s\n", op, what, p, text(rtl).c_str(),
                                text(ref).c_str());
                same = false;
            }
        }
        if (bench.dut.cnt_stale != static_cast<uint16_t>(model.stale())) {
            if (failed < 10)
                std::printf("  op %u (%s): stale rtl %u model %llu\n", op, what, bench.dut.cnt_stale,
                            static_cast<unsigned long long>(model.stale()));
            same = false;
        }
        same ? ++passed : ++failed;
    };

    auto update = [&](bool hold_valid) {
        uint16_t slot = static_cast<uint16_t>(stim.below(stim.pool));
        if (stim.below(100) < 8)
            stim.home[slot] = static_cast<uint8_t>(stim.below(kPorts));
        unsigned port = stim.home[slot];
        uint16_t remaining = stim.remaining();
        bool eligible = stim.below(100) < 75;
        while (!bench.dut.upd_ready)
            bench.step();
        bench.dut.upd_valid = 1;
        bench.dut.upd_slot = slot;
        bench.dut.upd_port = port;
        bench.dut.upd_remaining = remaining;
        bench.dut.upd_eligible = eligible;
        bench.step();
        if (!hold_valid)
            bench.dut.upd_valid = 0;
        model.update(slot, port, remaining, eligible);
        ++updates;
    };

    for (unsigned op = 0; op < operations; ++op) {
        // change the slot pool now and then
        if (op % 5000 == 0) {
            static const unsigned pools[] = {16, 48, 160, 2048};
            stim.pool = pools[(op / 5000) % 4];
        }

        unsigned pick = stim.below(100);
        if (pick < 15) {
            // burst of back-to-back updates into the queue
            unsigned count = 2 + stim.below(24);
            for (unsigned n = 0; n < count; ++n)
                update(n + 1 < count);
            bench.dut.upd_valid = 0;
            ++bursts;
            if (!bench.wait_idle()) {
                std::printf("  op %u: still busy after a burst\n", op);
                ++failed;
                break;
            }
            compare(op, "burst");
        } else if (pick < 30) {
            // serve the ports in the room mask, round-robin after the last one
            unsigned room = 1 + stim.below(15);
            int expect = -1;
            for (unsigned i = 1; i <= kPorts; ++i) {
                unsigned port = (rr_last + i) % kPorts;
                if (((room >> port) & 1) && !model.empty(port)) {
                    expect = static_cast<int>(port);
                    break;
                }
            }
            bench.dut.port_room = room;
            bench.step();
            bench.dut.port_room = 0;
            int got_port = -1, got_slot = -1, count = 0;
            for (unsigned n = 0; n < 12; ++n) {
                if (bench.dut.srv_valid) {
                    got_port = bench.dut.srv_port;
                    got_slot = bench.dut.srv_slot;
                    ++count;
                }
                bench.step();
            }
            if (!bench.wait_idle()) {
                std::printf("  op %u: still busy after a serve\n", op);
                ++failed;
                break;
            }
            int want_slot = expect >= 0 ? model.head(static_cast<unsigned>(expect)) : -1;
            if (expect >= 0) {
                model.serve(static_cast<unsigned>(expect));
                rr_last = static_cast<unsigned>(expect);
                ++serves;
            }
            bool same = count == (expect >= 0 ? 1 : 0) && got_port == expect && got_slot == want_slot;
            if (!same && failed < 10)
                std::printf("  op %u: serve room %x rtl %d x port %d slot %d, model port %d slot %d\n", op, room, count,
                            got_port, got_slot, expect, want_slot);
            same ? ++passed : ++failed;
            compare(op, "serve");
        } else {
            update(false);
            if (!bench.wait_idle()) {
                std::printf("  op %u: still busy after an update\n", op);
                ++failed;
                break;
            }
            compare(op, "update");
        }

        if ((op + 1) % 50000 == 0)
            std::printf("  %u operations, %llu cycles, %u passed, %u failed\n", op + 1,
                        static_cast<unsigned long long>(bench.cycles), passed, failed);
    }

    std::printf("%s mode: %llu updates, %llu bursts, %llu serves, %llu stale, %llu cycles\n", mode,
                static_cast<unsigned long long>(updates), static_cast<unsigned long long>(bursts),
                static_cast<unsigned long long>(serves), static_cast<unsigned long long>(model.stale()),
                static_cast<unsigned long long>(bench.cycles));
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
