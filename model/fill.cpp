// Lookup and done-table fill
#include "hv_model.hpp"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <unordered_set>
#include <vector>

using namespace hv;

namespace {

constexpr unsigned kLiveKeys = 2048;
constexpr double kCompletionsPerTick = 5.95;

struct Options {
    uint64_t seed = 1;
    uint64_t operations = 10000000;
    std::string out;
};

enum class Ids { Random, Sequential };

const char* ids_name(Ids ids) { return ids == Ids::Random ? "random peer, random id" : "random peer, next id of that peer"; }

class KeySource {
public:
    KeySource(Ids ids, uint64_t seed) : ids_(ids), random_(seed) {}
    uint64_t next() {
        uint8_t peer = static_cast<uint8_t>(random_() & 0xFF);
        uint32_t id = ids_ == Ids::Random ? static_cast<uint32_t>(random_()) : next_id_[peer]++;
        return make_key(peer, id);
    }
    uint64_t below(uint64_t n) { return random_() % n; }

private:
    Ids ids_;
    std::mt19937_64 random_;
    uint32_t next_id_[kPeers] = {};
};

const char* policy_name(Lookup::Policy policy) {
    return policy == Lookup::Policy::Table0First ? "table 0 first (device)" : "less-loaded bucket";
}

struct LookupResult {
    Lookup::Policy policy;
    Ids ids;
    uint64_t operations = 0;
    unsigned stash_high_water = 0;
    uint64_t drops = 0;
    unsigned live_min = kLiveKeys;
    uint64_t missing = 0;
};

// keep 2048 keys live, replacing a random one each operation
LookupResult fill_lookup(Lookup::Policy policy, Ids ids, const Options& options) {
    LookupResult result;
    result.policy = policy;
    result.ids = ids;
    KeySource source(ids, options.seed);
    Lookup lookup(policy);
    std::vector<uint64_t> live;
    std::unordered_set<uint64_t> used;

    auto add = [&](void) {
        uint64_t key;
        do
            key = source.next();
        while (used.count(key));
        if (lookup.insert(key, static_cast<uint16_t>(live.size() % kSlots))) {
            used.insert(key);
            live.push_back(key);
        }
    };

    while (live.size() < kLiveKeys && lookup.insert_drops() == 0)
        add();

    for (uint64_t op = 0; op < options.operations; ++op) {
        // retire a finished RPC, then admit a new one
        size_t victim = source.below(live.size());
        uint64_t key = live[victim];
        uint16_t slot;
        if (!lookup.find(key, slot))
            ++result.missing;
        lookup.erase(key);
        used.erase(key);
        live[victim] = live.back();
        live.pop_back();
        while (live.size() < kLiveKeys) {
            uint64_t drops = lookup.insert_drops();
            add();
            if (lookup.insert_drops() != drops)
                break;
        }
        result.live_min = std::min<unsigned>(result.live_min, static_cast<unsigned>(live.size()));
        if (op % 2000000 == 0 && op) {
            std::printf("    %llu operations, stash high-water %u, drops %llu\n",
                        static_cast<unsigned long long>(op), lookup.stash_high_water(),
                        static_cast<unsigned long long>(lookup.insert_drops()));
            std::fflush(stdout);
        }
    }
    result.operations = options.operations;
    result.stash_high_water = lookup.stash_high_water();
    result.drops = lookup.insert_drops();
    return result;
}

struct DoneResult {
    unsigned buckets;
    unsigned ways;
    Ids ids;
    uint64_t inserts = 0;
    uint64_t early = 0;
    unsigned live_max = 0;
};

// completions at the peak packet rate of four ports, each lingering 300 ticks
DoneResult fill_done(unsigned buckets, unsigned ways, Ids ids, const Options& options) {
    DoneResult result;
    result.buckets = buckets;
    result.ways = ways;
    result.ids = ids;
    KeySource source(ids, options.seed + 17);
    DoneTable done(buckets, ways);
    Config config;
    double due = 0;
    uint64_t tick = 0;
    while (result.inserts < options.operations) {
        due += kCompletionsPerTick;
        while (due >= 1.0 && result.inserts < options.operations) {
            done.insert(source.next(), 1, false, tick, config.linger);
            ++result.inserts;
            due -= 1.0;
        }
        if (tick % 50000 == 0)
            result.live_max = std::max(result.live_max, done.live(tick, config.linger));
        ++tick;
    }
    result.early = done.early_evictions();
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--seed" && i + 1 < argc)
            options.seed = std::strtoull(argv[++i], nullptr, 10);
        else if (arg == "--operations" && i + 1 < argc)
            options.operations = std::strtoull(argv[++i], nullptr, 10);
        else if (arg == "--out" && i + 1 < argc)
            options.out = argv[++i];
        else {
            std::fprintf(stderr, "usage: hv_fill [--seed N] [--operations N] [--out FILE]\n");
            return 2;
        }
    }

    auto start = std::chrono::steady_clock::now();
    std::vector<LookupResult> lookups;
    std::vector<DoneResult> dones;
    for (Lookup::Policy policy : {Lookup::Policy::Table0First, Lookup::Policy::LessLoaded}) {
        for (Ids ids : {Ids::Random, Ids::Sequential}) {
            std::printf("lookup fill: %s, %s\n", policy_name(policy), ids_name(ids));
            std::fflush(stdout);
            lookups.push_back(fill_lookup(policy, ids, options));
        }
    }
    const struct {
        unsigned buckets, ways;
        Ids ids;
    } sizes[] = {{512, 4, Ids::Random}, {512, 4, Ids::Sequential}, {1024, 4, Ids::Random},
                 {512, 8, Ids::Random}, {1024, 8, Ids::Random}};
    for (const auto& size : sizes) {
        std::printf("done table fill: %u x %u, %s\n", size.buckets, size.ways, ids_name(size.ids));
        std::fflush(stdout);
        dones.push_back(fill_done(size.buckets, size.ways, size.ids, options));
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    // report
    std::string report;
    char line[400];
    std::snprintf(line, sizeof line,
                  "Havelock lookup fill, seed %llu, %llu operations a row, %.0f s\n\n"
                  "RPC lookup, 2 x 512 x 4 ways and an 8-entry stash, 2,048 live keys, each operation retires a\n"
                  "random live key and inserts a new one\n"
                  "policy                  keys                                 operations  stash high-water  "
                  "stash size  insert drops  lost keys\n",
                  static_cast<unsigned long long>(options.seed), static_cast<unsigned long long>(options.operations),
                  seconds);
    report += line;
    for (const LookupResult& r : lookups) {
        std::snprintf(line, sizeof line, "%-22s  %-35s  %10llu  %16u  %10u  %12llu  %9llu\n",
                      policy_name(r.policy), ids_name(r.ids),
                      static_cast<unsigned long long>(r.operations), r.stash_high_water, kStashSize,
                      static_cast<unsigned long long>(r.drops), static_cast<unsigned long long>(r.missing));
        report += line;
    }
    std::snprintf(line, sizeof line,
                  "\nDone table, linger 300 ticks, %.2f completions a tick (5.95 M/s), the device has 512 x 4\n"
                  "size      keys                                    inserts  early evictions  share  live entries (sampled max)\n",
                  kCompletionsPerTick);
    report += line;
    for (const DoneResult& r : dones) {
        std::snprintf(line, sizeof line, "%4u x %u  %-35s  %10llu  %15llu  %4.1f%%  %26u\n", r.buckets, r.ways,
                      ids_name(r.ids), static_cast<unsigned long long>(r.inserts),
                      static_cast<unsigned long long>(r.early), 100.0 * r.early / r.inserts, r.live_max);
        report += line;
    }
    std::printf("\n%s", report.c_str());
    if (!options.out.empty()) {
        FILE* file = std::fopen(options.out.c_str(), "w");
        if (!file) {
            std::fprintf(stderr, "cannot write %s\n", options.out.c_str());
            return 1;
        }
        std::fputs(report.c_str(), file);
        std::fclose(file);
    }
    // the device's rows must show no drop, no lost key and no early eviction
    unsigned passed = 0, failed = 0;
    for (const LookupResult& r : lookups) {
        if (r.policy != Lookup::Policy::Table0First)
            continue;
        bool ok = r.drops == 0 && r.missing == 0;
        std::printf("lookup, %s: %s\n", ids_name(r.ids), ok ? "pass" : "FAIL");
        ok ? ++passed : ++failed;
    }
    for (const DoneResult& r : dones) {
        if (r.buckets != kBuckets || r.ways != kWays)
            continue;
        bool ok = r.early == 0;
        std::printf("done table, %s: %s\n", ids_name(r.ids), ok ? "pass" : "FAIL");
        ok ? ++passed : ++failed;
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
