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

struct LookupResult {
    unsigned stash_size;
    Ids ids;
    uint64_t operations = 0;
    unsigned stash_high_water = 0;
    uint64_t drops = 0;
    unsigned live_min = kLiveKeys;
    uint64_t missing = 0;
};

// keep 2048 keys live, replacing a random one each operation
LookupResult fill_lookup(unsigned stash_size, Ids ids, const Options& options) {
    LookupResult result;
    result.stash_size = stash_size;
    result.ids = ids;
    KeySource source(ids, options.seed);
    Lookup lookup(stash_size);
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
    Ids ids;
    uint64_t inserts = 0;
    uint64_t early = 0;
    unsigned live_max = 0;
};

// completions at the peak packet rate of four ports, each lingering 300 ticks
DoneResult fill_done(Ids ids, const Options& options) {
    DoneResult result;
    result.ids = ids;
    KeySource source(ids, options.seed + 17);
    DoneTable done;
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
    for (unsigned stash : {8u, 16u}) {
        for (Ids ids : {Ids::Random, Ids::Sequential}) {
            std::printf("lookup fill: stash of %u, %s\n", stash, ids_name(ids));
            std::fflush(stdout);
            lookups.push_back(fill_lookup(stash, ids, options));
        }
    }
    for (Ids ids : {Ids::Random, Ids::Sequential}) {
        std::printf("done table fill: %s\n", ids_name(ids));
        std::fflush(stdout);
        dones.push_back(fill_done(ids, options));
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    // report
    std::string report;
    char line[400];
    std::snprintf(line, sizeof line,
                  "Havelock lookup fill, seed %llu, %llu operations a row, %.0f s\n\n"
                  "RPC lookup, 2 x 512 x 4 ways and a stash, insert into the less-loaded bucket, 2,048 live\n"
                  "keys, each operation retires a random live key and inserts a new one\n"
                  "stash size  keys                                 operations  stash high-water  insert drops  "
                  "lost keys\n",
                  static_cast<unsigned long long>(options.seed), static_cast<unsigned long long>(options.operations),
                  seconds);
    report += line;
    for (const LookupResult& r : lookups) {
        std::snprintf(line, sizeof line, "%10u  %-35s  %10llu  %16u  %12llu  %9llu\n", r.stash_size,
                      ids_name(r.ids), static_cast<unsigned long long>(r.operations), r.stash_high_water,
                      static_cast<unsigned long long>(r.drops), static_cast<unsigned long long>(r.missing));
        report += line;
    }
    std::snprintf(line, sizeof line,
                  "\nDone table, 2 x 512 x 4 ways, insert into the less-loaded bucket, linger 300 ticks,\n"
                  "%.2f completions a tick (5.95 M/s)\n"
                  "keys                                    inserts  early evictions  share    live entries (sampled max)\n",
                  kCompletionsPerTick);
    report += line;
    for (const DoneResult& r : dones) {
        std::snprintf(line, sizeof line, "%-35s  %10llu  %15llu  %6.4f%%  %26u\n", ids_name(r.ids),
                      static_cast<unsigned long long>(r.inserts), static_cast<unsigned long long>(r.early),
                      100.0 * r.early / r.inserts, r.live_max);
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
        if (r.stash_size != kStashSize)
            continue;
        bool ok = r.drops == 0 && r.missing == 0;
        std::printf("lookup, stash of %u, %s: %s\n", r.stash_size, ids_name(r.ids), ok ? "pass" : "FAIL");
        ok ? ++passed : ++failed;
    }
    for (const DoneResult& r : dones) {
        bool ok = r.early == 0;
        std::printf("done table, %s: %s\n", ids_name(r.ids), ok ? "pass" : "FAIL");
        ok ? ++passed : ++failed;
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
