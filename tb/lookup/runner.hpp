// Unit test runner
#pragma once

#include <fcntl.h>
#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <chrono>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace unit {

// Mismatch counter of one test, which prints the first few mismatches
class Check {
public:
    bool expect(bool condition, const char* format, ...) __attribute__((format(printf, 3, 4))) {
        ++checks_;
        if (condition)
            return true;
        ++failures_;
        if (failures_ <= kPrintLimit) {
            std::printf("  mismatch: ");
            va_list args;
            va_start(args, format);
            std::vprintf(format, args);
            va_end(args);
            std::printf("\n");
        } else if (failures_ == kPrintLimit + 1) {
            std::printf("  further mismatches are counted but not printed\n");
        }
        std::fflush(stdout);
        return false;
    }
    unsigned failures() const { return failures_; }
    unsigned long checks() const { return checks_; }

private:
    static constexpr unsigned kPrintLimit = 12;
    unsigned failures_ = 0;
    unsigned long checks_ = 0;
};

inline void note(const char* format, ...) __attribute__((format(printf, 1, 2)));
inline void note(const char* format, ...) {
    std::printf("  ");
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
    std::fflush(stdout);
}

// Coverage file of the test running in this process, empty when off
inline std::string& coverage_file() {
    static std::string path;
    return path;
}

struct Test {
    std::string name;
    std::function<bool()> body;
};

inline std::vector<Test>& registry() {
    static std::vector<Test> tests;
    return tests;
}

struct Register {
    Register(const std::string& name, std::function<bool()> body) { registry().push_back({name, std::move(body)}); }
};

// Every test runs in its own process, so a crash or a hang fails that test
// alone and coverage is written per test.
inline int run_all(int argc, char** argv, const char* title) {
    unsigned jobs = 4, limit = 150;
    std::string known_path, coverage_dir, log_dir = ".", only;
    for (int i = 1; i + 1 < argc; i += 2) {
        std::string option = argv[i], value = argv[i + 1];
        if (option == "--jobs")
            jobs = std::max(1, std::atoi(value.c_str()));
        else if (option == "--known")
            known_path = value;
        else if (option == "--coverage")
            coverage_dir = value;
        else if (option == "--logs")
            log_dir = value;
        else if (option == "--only")
            only = value;
        else if (option == "--time-limit")
            limit = static_cast<unsigned>(std::atoi(value.c_str()));
        else {
            std::printf("unknown option %s\n", option.c_str());
            return 2;
        }
    }

    // Read the known misses, one test name at the start of each line
    std::map<std::string, std::string> known;
    if (!known_path.empty()) {
        std::ifstream file(known_path);
        if (!file) {
            std::printf("cannot read %s\n", known_path.c_str());
            return 2;
        }
        std::string line;
        while (std::getline(file, line)) {
            if (line.empty() || line[0] == '#')
                continue;
            size_t end = line.find_first_of(" \t");
            known[line.substr(0, end)] = end == std::string::npos ? "" : line.substr(end + 1);
        }
    }

    std::vector<const Test*> tests;
    for (const Test& test : registry())
        if (only.empty() || test.name == only || test.name.rfind(only + ".", 0) == 0)
            tests.push_back(&test);
    for (const auto& entry : known) {
        bool listed = false;
        for (const Test& test : registry())
            listed |= test.name == entry.first;
        if (!listed) {
            std::printf("%s names a test that does not exist: %s\n", known_path.c_str(), entry.first.c_str());
            return 2;
        }
    }
    std::printf("%s: %zu tests, %u at a time\n", title, tests.size(), jobs);
    std::fflush(stdout);

    struct Running {
        const Test* test;
        std::string log;
        std::chrono::steady_clock::time_point start;
    };
    std::map<pid_t, Running> running;
    std::map<std::string, bool> outcome;
    size_t next = 0;
    unsigned passed = 0, failed = 0;

    auto launch = [&](const Test* test) {
        std::string log = log_dir + "/" + test->name + ".log";
        std::fflush(stdout);
        pid_t pid = fork();
        if (pid == 0) {
            int fd = open(log.c_str(), O_WRONLY | O_CREAT | O_TRUNC, 0644);
            if (fd >= 0) {
                dup2(fd, 1);
                dup2(fd, 2);
                close(fd);
            }
            alarm(limit);
            if (!coverage_dir.empty())
                coverage_file() = coverage_dir + "/" + test->name;
            bool ok = test->body();
            std::fflush(stdout);
            _exit(ok ? 0 : 1);
        }
        running[pid] = {test, log, std::chrono::steady_clock::now()};
    };

    while (next < tests.size() || !running.empty()) {
        while (next < tests.size() && running.size() < jobs)
            launch(tests[next++]);
        int status = 0;
        pid_t pid = wait(&status);
        auto it = running.find(pid);
        if (it == running.end())
            continue;
        const Running& done = it->second;
        double seconds =
            std::chrono::duration<double>(std::chrono::steady_clock::now() - done.start).count();

        // Show the log of the test, then its verdict
        std::ifstream log(done.log);
        std::string line;
        while (std::getline(log, line))
            std::printf("%s\n", line.c_str());
        bool ok = WIFEXITED(status) && WEXITSTATUS(status) == 0;
        std::string why;
        if (WIFSIGNALED(status))
            why = WTERMSIG(status) == SIGALRM ? " (time limit)" : " (signal " + std::to_string(WTERMSIG(status)) + ")";
        std::printf("%s %s in %.1f s%s\n", done.test->name.c_str(), ok ? "PASS" : "FAIL", seconds, why.c_str());
        std::fflush(stdout);
        outcome[done.test->name] = ok;
        ok ? ++passed : ++failed;
        running.erase(it);
    }

    // The run is good only when exactly the listed tests fail
    bool good = true;
    for (const auto& entry : outcome) {
        bool listed = known.count(entry.first) != 0;
        if (!entry.second && !listed) {
            std::printf("%s failed and is not a listed miss\n", entry.first.c_str());
            good = false;
        } else if (!entry.second) {
            std::printf("%s is a listed miss: %s\n", entry.first.c_str(), known[entry.first].c_str());
        } else if (listed) {
            std::printf("%s is listed as a miss but passed\n", entry.first.c_str());
            good = false;
        }
    }
    if (!only.empty() && tests.empty()) {
        std::printf("no test matches %s\n", only.c_str());
        good = false;
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return good ? 0 : 1;
}

}  // namespace unit

#define UNIT_JOIN2(a, b) a##b
#define UNIT_JOIN(a, b) UNIT_JOIN2(a, b)
#define UNIT_TEST(name, ...) static unit::Register UNIT_JOIN(registered_, __LINE__)(name, __VA_ARGS__)
