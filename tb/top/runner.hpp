// Test runner
#pragma once
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>
#include <string>
#include <vector>

namespace tb {

struct RunnerTest {
    std::string name;
    std::function<std::vector<std::string>(bool verbose)> run;
};

// Runs each test in its own process, a few side by side, and prints one
// PASS or FAIL line a test and "N passed, N failed" at the end. With a list
// of known misses it succeeds only when exactly the listed tests fail.
inline int run_tests(int argc, char** argv, const std::vector<RunnerTest>& all, const char* label,
                     const std::vector<std::string>& other_suites = {}) {
    std::vector<std::string> only;
    std::string known_path;
    unsigned jobs = 8;
    bool verbose = true;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--known" && i + 1 < argc) {
            known_path = argv[++i];
        } else if (arg == "--jobs" && i + 1 < argc) {
            jobs = unsigned(std::max(1, std::atoi(argv[++i])));
        } else if (arg == "--quiet") {
            verbose = false;
        } else if (arg == "--list") {
            for (const RunnerTest& test : all)
                std::printf("%s\n", test.name.c_str());
            return 0;
        } else if (arg[0] != '+') {
            only.push_back(arg);
        }
    }

    std::vector<const RunnerTest*> list;
    for (const RunnerTest& test : all)
        if (only.empty() || std::find(only.begin(), only.end(), test.name) != only.end())
            list.push_back(&test);
    for (const std::string& name : only)
        if (std::none_of(all.begin(), all.end(), [&](const RunnerTest& t) { return t.name == name; })) {
            std::fprintf(stderr, "%s: no test named %s\n", label, name.c_str());
            return 2;
        }

    std::set<std::string> known;
    if (!known_path.empty()) {
        std::ifstream file(known_path);
        if (!file) {
            std::fprintf(stderr, "%s: cannot read %s\n", label, known_path.c_str());
            return 2;
        }
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream words(line);
            std::string name;
            if (words >> name && name[0] != '#')
                known.insert(name);
        }
    }

    std::printf("%s: %zu tests, %u side by side\n", label, list.size(), jobs);
    std::fflush(stdout);

    // One child process a test, its verdict on a pipe
    struct Child {
        pid_t pid;
        int fd;
        size_t index;
    };
    std::vector<Child> running;
    std::vector<int> passed_flags(list.size(), 0);
    std::vector<std::string> reasons(list.size());
    size_t next = 0;
    while (next < list.size() || !running.empty()) {
        while (next < list.size() && running.size() < jobs) {
            int fds[2];
            if (pipe(fds) != 0)
                return 2;
            std::fflush(stdout);
            pid_t pid = fork();
            if (pid == 0) {
                close(fds[0]);
                auto start = std::chrono::steady_clock::now();
                std::vector<std::string> failures = list[next]->run(verbose);
                double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
                std::string text = failures.empty() ? "PASS" : "FAIL " + failures.front();
                text += " (" + std::to_string(int(seconds)) + " s)";
                std::fflush(stdout);
                ssize_t written = write(fds[1], text.data(), text.size());
                _exit(written < 0 ? 2 : failures.empty() ? 0 : 1);
            }
            close(fds[1]);
            std::printf("%s: start %s\n", label, list[next]->name.c_str());
            std::fflush(stdout);
            running.push_back({pid, fds[0], next});
            ++next;
        }
        int status = 0;
        pid_t done = wait(&status);
        auto child = std::find_if(running.begin(), running.end(), [&](const Child& c) { return c.pid == done; });
        if (child == running.end())
            continue;
        char buffer[2048] = {0};
        ssize_t length = read(child->fd, buffer, sizeof buffer - 1);
        close(child->fd);
        std::string text = length > 0 ? std::string(buffer, size_t(length)) : "";
        bool passed = text.rfind("PASS", 0) == 0 && WIFEXITED(status) && WEXITSTATUS(status) == 0;
        if (text.empty())
            text = "FAIL crashed or gave no verdict";
        passed_flags[child->index] = passed;
        std::printf("%s: %s %s\n", label, list[child->index]->name.c_str(), text.c_str());
        std::fflush(stdout);
        running.erase(child);
    }

    // Compare the failures with the listed misses
    unsigned passed = 0;
    unsigned failed = 0;
    bool as_listed = true;
    for (size_t i = 0; i < list.size(); ++i) {
        passed_flags[i] ? ++passed : ++failed;
        bool listed = known.count(list[i]->name) != 0;
        if (!known_path.empty() && bool(passed_flags[i]) == listed) {
            std::printf("%s: %s %s\n", label, list[i]->name.c_str(),
                        listed ? "passed but is listed as a known miss" : "failed and is not a listed miss");
            as_listed = false;
        }
    }
    if (only.empty())
        for (const std::string& name : known)
            if (std::none_of(all.begin(), all.end(), [&](const RunnerTest& t) { return t.name == name; }) &&
                std::find(other_suites.begin(), other_suites.end(), name) == other_suites.end()) {
                std::printf("%s: listed miss %s is not a test\n", label, name.c_str());
                as_listed = false;
            }
    if (!known_path.empty())
        std::printf("%s: failures %s the listed misses\n", label, as_listed ? "match" : "do not match");
    std::printf("%u passed, %u failed\n", passed, failed);
    if (known_path.empty())
        return failed == 0 ? 0 : 1;
    return as_listed ? 0 : 1;
}

}  // namespace tb
