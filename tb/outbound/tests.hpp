// Outbound engine tests
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "bench.hpp"

namespace outbound {

struct Test {
    std::string name;
    std::function<void(Report&)> run;
};

std::vector<Test> all_tests();

}  // namespace outbound
