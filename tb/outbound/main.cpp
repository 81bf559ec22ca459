// Outbound engine test runner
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
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "tests.hpp"

namespace {

struct Job {
    std::string name;
    pid_t pid = 0;
    int pipe = -1;
    std::string output;
    std::chrono::steady_clock::time_point start;
};

void usage() {
    std::printf("usage: outbound_tests [--list] [--seed N] [--jobs N] [--timeout S] [--known FILE] "
                "[--import FILE] [--coverage FOLDER] [TEST...]\n");
}

// read the first word of every line that is not a comment
bool read_names(const std::string& path, std::set<std::string>& names) {
    std::ifstream file(path);
    if (!file)
        return false;
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string name;
        if (words >> name && name[0] != '#')
            names.insert(name);
    }
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    std::string known_path, import_path;
    unsigned jobs = 4, timeout = 170;
    uint64_t seed = 1;
    bool list = false;
    std::vector<std::string> chosen;
    for (int arg = 1; arg < argc; ++arg) {
        std::string word = argv[arg];
        bool has_value = arg + 1 < argc;
        if (word == "--list") {
            list = true;
        } else if (word == "--seed" && has_value) {
            seed = std::strtoull(argv[++arg], nullptr, 0);
        } else if (word == "--jobs" && has_value) {
            jobs = std::max(1, std::atoi(argv[++arg]));
        } else if (word == "--timeout" && has_value) {
            timeout = std::max(1, std::atoi(argv[++arg]));
        } else if (word == "--known" && has_value) {
            known_path = argv[++arg];
        } else if (word == "--import" && has_value) {
            import_path = argv[++arg];
        } else if (word == "--coverage" && has_value) {
            outbound::coverage_folder = argv[++arg];
        } else if (word.rfind("--", 0) == 0) {
            usage();
            return 2;
        } else {
            chosen.push_back(word);
        }
    }

    std::vector<outbound::Test> tests = outbound::all_tests();
    if (list) {
        for (const outbound::Test& test : tests)
            std::printf("%s\n", test.name.c_str());
        return 0;
    }
    std::vector<outbound::Test> queue;
    for (const outbound::Test& test : tests)
        if (chosen.empty() || std::find(chosen.begin(), chosen.end(), test.name) != chosen.end())
            queue.push_back(test);
    if (queue.size() != (chosen.empty() ? tests.size() : chosen.size())) {
        std::printf("unknown test name among the arguments\n");
        return 2;
    }

    std::set<std::string> known;
    if (!known_path.empty() && !read_names(known_path, known)) {
        std::printf("cannot read %s\n", known_path.c_str());
        return 2;
    }

    // run each test in its own process, so that a crash or a hang fails only that test
    std::printf("running %zu tests, seed %llu, %u at a time\n", queue.size(), (unsigned long long)seed, jobs);
    std::fflush(stdout);
    std::vector<std::pair<std::string, bool>> results;
    std::vector<Job> running;
    size_t next = 0;
    while (next < queue.size() || !running.empty()) {
        while (next < queue.size() && running.size() < jobs) {
            int fds[2];
            if (pipe(fds) != 0) {
                std::perror("pipe");
                return 2;
            }
            pid_t pid = fork();
            if (pid == 0) {
                close(fds[0]);
                dup2(fds[1], 1);
                dup2(fds[1], 2);
                outbound::Report report;
                report.name = queue[next].name;
                report.seed = seed;
                std::printf("%s: start\n", report.name.c_str());
                queue[next].run(report);
                std::printf("%s: %zu failures\n", report.name.c_str(), report.failures.size());
                std::fflush(stdout);
                _exit(report.failures.empty() ? 0 : 1);
            }
            close(fds[1]);
            Job job;
            job.name = queue[next].name;
            job.pid = pid;
            job.pipe = fds[0];
            job.start = std::chrono::steady_clock::now();
            running.push_back(job);
            ++next;
        }

        std::vector<pollfd> polls;
        for (const Job& job : running)
            polls.push_back({job.pipe, POLLIN, 0});
        poll(polls.data(), polls.size(), 200);
        for (size_t index = 0; index < running.size();) {
            Job& job = running[index];
            char buffer[4096];
            bool closed = false;
            if (polls[index].revents & (POLLIN | POLLHUP)) {
                ssize_t count = read(job.pipe, buffer, sizeof buffer);
                if (count > 0)
                    job.output.append(buffer, size_t(count));
                else
                    closed = true;
            }
            double seconds =
                std::chrono::duration<double>(std::chrono::steady_clock::now() - job.start).count();
            bool late = seconds > timeout;
            if (!closed && !late) {
                ++index;
                continue;
            }
            if (late)
                kill(job.pid, SIGKILL);
            int status = 0;
            waitpid(job.pid, &status, 0);
            close(job.pipe);
            bool passed = !late && WIFEXITED(status) && WEXITSTATUS(status) == 0;
            std::fputs(job.output.c_str(), stdout);
            if (late)
                std::printf("%s: killed after %u s\n", job.name.c_str(), timeout);
            else if (!WIFEXITED(status))
                std::printf("%s: crashed with signal %d\n", job.name.c_str(), WTERMSIG(status));
            std::printf("%s %s (%.1f s)\n", job.name.c_str(), passed ? "PASS" : "FAIL", seconds);
            std::fflush(stdout);
            results.push_back({job.name, passed});
            running.erase(running.begin() + long(index));
            polls.erase(polls.begin() + long(index));
        }
    }

    // add the results of checks run by other tools, one "NAME PASS|FAIL" a line
    if (!import_path.empty()) {
        std::ifstream file(import_path);
        std::string name, verdict;
        bool any = false;
        while (file >> name >> verdict) {
            bool passed = verdict == "PASS";
            std::printf("%s %s (imported)\n", name.c_str(), passed ? "PASS" : "FAIL");
            results.push_back({name, passed});
            any = true;
        }
        if (!any) {
            std::printf("%s holds no result\n", import_path.c_str());
            results.push_back({import_path, false});
        }
    }

    unsigned passed = 0, failed = 0;
    bool as_listed = true;
    std::set<std::string> failing;
    for (const auto& result : results) {
        if (result.second)
            ++passed;
        else
            ++failed, failing.insert(result.first);
    }
    for (const std::string& name : failing)
        if (!known.count(name)) {
            std::printf("%s failed and is not a listed miss\n", name.c_str());
            as_listed = false;
        }
    for (const auto& result : results)
        if (result.second && known.count(result.first)) {
            std::printf("%s is a listed miss but passed\n", result.first.c_str());
            as_listed = false;
        }
    if (!known_path.empty() && as_listed && failed)
        std::printf("every failure is a listed miss\n");
    std::printf("%u passed, %u failed\n", passed, failed);
    return as_listed ? 0 : 1;
}
