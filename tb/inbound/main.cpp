// Inbound engine test runner
#include <poll.h>
#include <signal.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "bench.hpp"
#include "tests.hpp"
#include "verilated.h"

namespace {

struct Child {
    std::string name;
    pid_t pid = 0;
    int output = -1;
    std::string log;
    std::chrono::steady_clock::time_point start;
};

void usage() {
    std::printf("usage: inbound_tests [--known FILE] [--import FILE] [--jobs N] [--seed N] [--timeout S] "
                "[--coverage FOLDER] [--list] [TEST...]\n");
}

// a test runs in its own process, so a crash fails only that test
int run_child(const inbound::Test& test, uint64_t seed) {
    inbound::Report report;
    report.name = test.name;
    report.seed = seed;
    test.run(report);
    std::fflush(stdout);
    return report.failures.empty() ? 0 : 1;
}

std::set<std::string> read_names(const std::string& path, bool& ok) {
    std::set<std::string> names;
    std::ifstream file(path);
    ok = bool(file);
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream words(line);
        std::string name;
        if (words >> name)
            names.insert(name);
    }
    return names;
}

}  // namespace

int main(int argc, char** argv) {
    std::string known_path, import_path;
    unsigned jobs = 4;
    uint64_t seed = 1;
    unsigned timeout = 170;
    std::vector<std::string> only;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                usage();
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--known")
            known_path = value();
        else if (arg == "--import")
            import_path = value();
        else if (arg == "--jobs")
            jobs = std::max(1, std::atoi(value().c_str()));
        else if (arg == "--seed")
            seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--timeout")
            timeout = std::atoi(value().c_str());
        else if (arg == "--coverage")
            inbound::Bench::coverage_folder = value();
        else if (arg == "--list") {
            for (const auto& test : inbound::all_tests())
                std::printf("%s\n", test.name.c_str());
            return 0;
        } else if (arg[0] == '-') {
            usage();
            return 2;
        } else {
            only.push_back(arg);
        }
    }
    Verilated::commandArgs(argc, argv);

    std::vector<inbound::Test> tests;
    for (const auto& test : inbound::all_tests())
        if (only.empty() || std::find(only.begin(), only.end(), test.name) != only.end())
            tests.push_back(test);
    if (tests.size() != (only.empty() ? inbound::all_tests().size() : only.size())) {
        std::fprintf(stderr, "inbound-test: unknown test name\n");
        return 2;
    }

    std::printf("inbound-test: %zu tests, %u at a time, seed %llu\n", tests.size(), jobs, (unsigned long long)seed);
    std::fflush(stdout);

    std::map<std::string, bool> passed;
    std::vector<Child> running;
    size_t next = 0;
    while (next < tests.size() || !running.empty()) {
        // start tests up to the job count
        while (next < tests.size() && running.size() < jobs) {
            int pipe_ends[2];
            if (pipe(pipe_ends) != 0) {
                std::perror("pipe");
                return 2;
            }
            std::fflush(stdout);
            pid_t pid = fork();
            if (pid == 0) {
                close(pipe_ends[0]);
                dup2(pipe_ends[1], 1);
                dup2(pipe_ends[1], 2);
                _exit(run_child(tests[next], seed));
            }
            close(pipe_ends[1]);
            Child child;
            child.name = tests[next].name;
            child.pid = pid;
            child.output = pipe_ends[0];
            child.start = std::chrono::steady_clock::now();
            running.push_back(child);
            ++next;
        }

        // gather output, reap finished tests
        std::vector<pollfd> polls;
        for (const Child& child : running)
            polls.push_back({child.output, POLLIN, 0});
        poll(polls.data(), polls.size(), 200);
        for (size_t i = 0; i < running.size();) {
            Child& child = running[i];
            char buffer[4096];
            ssize_t got;
            bool closed = false;
            if (polls[i].revents & (POLLIN | POLLHUP)) {
                got = read(child.output, buffer, sizeof buffer);
                if (got > 0)
                    child.log.append(buffer, size_t(got));
                else
                    closed = true;
            }
            double seconds =
                std::chrono::duration<double>(std::chrono::steady_clock::now() - child.start).count();
            if (!closed && seconds > timeout) {
                kill(child.pid, SIGKILL);
                child.log += "  " + child.name + ": killed after " + std::to_string(timeout) + " s\n";
                closed = true;
            }
            if (!closed) {
                ++i;
                continue;
            }
            int status = 0;
            waitpid(child.pid, &status, 0);
            close(child.output);
            bool ok = WIFEXITED(status) && WEXITSTATUS(status) == 0;
            if (WIFSIGNALED(status))
                child.log += "  " + child.name + ": ended by signal " + std::to_string(WTERMSIG(status)) + "\n";
            std::printf("%s%s %s (%.1f s)\n", child.log.c_str(), child.name.c_str(), ok ? "PASS" : "FAIL", seconds);
            std::fflush(stdout);
            passed[child.name] = ok;
            polls.erase(polls.begin() + long(i));
            running.erase(running.begin() + long(i));
        }
    }

    // results of checks run outside this program, one "name PASS|FAIL" a line
    if (!import_path.empty()) {
        std::ifstream file(import_path);
        if (!file) {
            std::printf("inbound-test: cannot read %s\n", import_path.c_str());
            passed["imported_results"] = false;
        }
        std::string name, verdict;
        while (file >> name >> verdict) {
            bool ok = verdict == "PASS";
            std::printf("%s %s (imported)\n", name.c_str(), ok ? "PASS" : "FAIL");
            passed[name] = ok;
        }
    }

    std::set<std::string> known;
    bool known_ok = true;
    if (!known_path.empty())
        known = read_names(known_path, known_ok);
    if (!known_ok)
        std::printf("inbound-test: cannot read %s\n", known_path.c_str());

    unsigned pass_count = 0, fail_count = 0;
    bool as_listed = known_ok;
    for (const auto& [name, ok] : passed) {
        ok ? ++pass_count : ++fail_count;
        if (!ok && !known.count(name)) {
            std::printf("inbound-test: %s failed and is not a listed miss\n", name.c_str());
            as_listed = false;
        }
        if (ok && known.count(name)) {
            std::printf("inbound-test: %s is a listed miss but passed\n", name.c_str());
            as_listed = false;
        }
    }
    for (const std::string& name : known)
        if (!passed.count(name) && only.empty()) {
            std::printf("inbound-test: listed miss %s did not run\n", name.c_str());
            as_listed = false;
        }
    if (!known_path.empty())
        std::printf("inbound-test: failures %s the listed misses\n", as_listed ? "match" : "do not match");
    std::printf("%u passed, %u failed\n", pass_count, fail_count);
    return known_path.empty() ? (fail_count ? 1 : 0) : (as_listed ? 0 : 1);
}
