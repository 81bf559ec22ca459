// Top-level case groups
#pragma once
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "runner.hpp"
#include "top_bench.hpp"

namespace tb {

using CaseBody = std::function<void(TopBench&)>;

// The bench's own maker: name, configuration, body, and whether the NIC is brought up before the body
using CaseMaker =
    std::function<RunnerTest(const std::string&, const std::function<BenchConfig()>&, const CaseBody&, bool)>;

// Format a time in picoseconds as microseconds
inline std::string microseconds(uint64_t ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f us", ps / double(kUs));
    return text;
}

// Step the bench one event at a time until done, for checks finer than run_until's 200 ns
inline bool step_until(TopBench& bench, const std::function<bool()>& done, uint64_t timeout) {
    uint64_t end = bench.now() + timeout;
    while (!done()) {
        if (bench.now() >= end)
            return false;
        bench.step();
    }
    return true;
}

// Host-link training, port links and their counters (cases_link.cpp)
void add_link_cases(std::vector<RunnerTest>& list, const CaseMaker& make, const BenchConfig& base);

// Host queues, read tags and receive buffers (cases_queue.cpp)
void add_queue_cases(std::vector<RunnerTest>& list, const CaseMaker& make, const BenchConfig& base);

}  // namespace tb
