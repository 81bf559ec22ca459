// Engine tests
#pragma once

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace inbound {

class Bench;

struct Report {
    std::string name;
    uint64_t seed = 1;
    std::vector<std::string> failures;

    void note(const char* format, ...) __attribute__((format(printf, 2, 3)));
    void expect(bool ok, const std::string& text);

    // final checks of a bench, with a summary line
    void close(Bench& bench, const std::string& phase);
};

struct Test {
    std::string name;
    std::function<void(Report&)> run;
};

std::vector<Test> all_tests();

}  // namespace inbound
