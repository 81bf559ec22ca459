// Scenario front end
#pragma once
#include <string>

#include "top_bench.hpp"

namespace tb {

// Runs one tests/cases/*.scn file through the pins. The bench must be built
// with scripted peers, and its link and queues must be up.
bool run_scenario(TopBench& bench, const std::string& path);

}  // namespace tb
