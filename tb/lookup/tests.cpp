// Lookup unit tests
#include <algorithm>
#include <random>
#include <vector>

#include "Vlookup_hash.h"
#include "Vlookup_in.h"
#include "Vlookup_out.h"
#include "bench.hpp"

using namespace lookup;
using unit::note;

namespace {

// RPC ids of one peer whose CRC matches value under mask, from start upwards
std::vector<uint32_t> ids_matching(uint8_t peer, uint32_t mask, uint32_t value, unsigned count, uint32_t start = 0) {
    std::vector<uint32_t> ids;
    for (uint32_t rpc = start; ids.size() < count; ++rpc)
        if ((key_crc(peer, rpc) & mask) == value)
            ids.push_back(rpc);
    return ids;
}

constexpr uint32_t kLive0 = 0x000001FF;  // c[8:0]
constexpr uint32_t kLive1 = 0x01FF0000;  // c[24:16]
constexpr uint32_t kDone0 = 0x0003FE00;  // c[17:9]
constexpr uint32_t kDone1 = 0xFF800000;  // c[31:23]
constexpr uint32_t kLiveMask = kLive0 | kLive1;
constexpr uint32_t kDoneMask = kDone0 | kDone1;

bool finish(const unit::Check& check) {
    note("%lu checks, %u mismatches", check.checks(), check.failures());
    return check.failures() == 0;
}

// Hash

bool hash_known_answers() {
    unit::Check check;

    // Check the bench's own CRC against the catalogue value of CRC-32/MPEG-2,
    // which has the same polynomial, start value and bit order
    const uint8_t text[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    uint32_t catalogue = crc_bytes(text, 9);
    check.expect(catalogue == 0x0376E6E7u, "bench CRC of \"123456789\" is %08x, catalogue 0376e6e7", catalogue);

    VerilatedContext context;
    Vlookup_hash hash(&context);
    auto rtl = [&](uint8_t peer, uint32_t rpc) {
        hash.key = (uint64_t(peer) << 32) | rpc;
        hash.eval();
        return uint32_t(hash.crc);
    };

    // Print and compare a few keys
    const struct {
        uint8_t peer;
        uint32_t rpc;
    } keys[] = {{0x00, 0x00000000}, {0xFF, 0xFFFFFFFF}, {0x01, 0x00000001}, {0xA5, 0x12345678}, {0x80, 0xDEADBEEF}};
    for (const auto& key : keys) {
        uint32_t want = key_crc(key.peer, key.rpc), got = rtl(key.peer, key.rpc);
        note("key %02x:%08x crc %08x, live buckets %3u %3u, done buckets %3u %3u", key.peer, key.rpc, want,
             live0_bucket(want), live1_bucket(want), done0_bucket(want), done1_bucket(want));
        check.expect(got == want, "key %02x:%08x: RTL crc %08x, expected %08x", key.peer, key.rpc, got, want);
    }

    // Walk one bit through the key, then random keys. The byte-table CRC that
    // the key searches use is checked against the bit-serial one as well.
    auto serial = [](uint8_t peer, uint32_t rpc) {
        uint8_t bytes[5] = {peer, uint8_t(rpc >> 24), uint8_t(rpc >> 16), uint8_t(rpc >> 8), uint8_t(rpc)};
        return crc_bytes(bytes, 5);
    };
    std::mt19937_64 random(11);
    for (unsigned n = 0; n < 100040; ++n) {
        uint64_t key = n < 40 ? uint64_t(1) << n : random() & 0xFFFFFFFFFFull;
        uint8_t peer = uint8_t(key >> 32);
        uint32_t rpc = uint32_t(key);
        uint32_t want = serial(peer, rpc), got = rtl(peer, rpc);
        check.expect(got == want, "key %02x:%08x: RTL crc %08x, expected %08x", peer, rpc, got, want);
        check.expect(key_crc(peer, rpc) == want, "key %02x:%08x: byte-table crc %08x, bit-serial %08x", peer, rpc,
                     key_crc(peer, rpc), want);
    }
    note("bench CRC of \"123456789\" %08x, 40 single-bit keys and 100,000 random keys compared", catalogue);
    hash.final();
    return finish(check);
}
UNIT_TEST("hash.known_answers", hash_known_answers);

// Twenty-five keys on one pair of live buckets: eight ways, sixteen stash
// entries, then a drop. Keys that share the buckets but were never inserted
// must miss, so the stored hash bits and the peer are compared.
template <class Model>
bool shared_buckets(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    const uint8_t peer = 0x21;
    uint32_t c = key_crc(peer, 0x1000);
    std::vector<uint32_t> ids = ids_matching(peer, kLiveMask, c & kLiveMask, 27, 0x1000);
    note("peer %02x, %zu ids on live buckets %u and %u", peer, ids.size(), live0_bucket(c), live1_bucket(c));

    // Fill both buckets, then the stash
    for (unsigned n = 0; n < 8; ++n)
        bench.insert(peer, ids[n]);
    bench.settle();
    check.expect(bench.dut().stash_used == 0, "stash used %u after eight inserts", bench.dut().stash_used);
    bench.insert(peer, ids[8]);
    bench.settle();
    check.expect(bench.dut().stash_used == 1, "stash used %u after nine inserts", bench.dut().stash_used);
    for (unsigned n = 9; n < 25; ++n)
        bench.insert(peer, ids[n]);
    bench.settle();
    check.expect(bench.dut().cnt_drop_full == 1, "cnt_drop_full %u after 25 inserts", bench.dut().cnt_drop_full);
    note("after 25 inserts: stash used %u, drops for a full stash %u", bench.dut().stash_used,
         bench.dut().cnt_drop_full);

    // Find every key in its own slot, miss the others
    for (unsigned n = 0; n < 27; ++n)
        bench.find(peer, ids[n]);
    bench.find(uint8_t(peer + 1), ids[0]);
    bench.find(uint8_t(peer ^ 0x80), ids[9]);
    bench.settle();
    return finish(check);
}
UNIT_TEST("in.shared_buckets", [] { return shared_buckets<Vlookup_in>(true); });
UNIT_TEST("out.shared_buckets", [] { return shared_buckets<Vlookup_out>(false); });

// Observable trace of a request sequence under one insert policy
struct Step {
    Request request;
    unsigned ticks_before;
};

std::string trace(const std::vector<Step>& steps, bool done_table, unsigned linger, Policy policy) {
    Reference ref(done_table, linger, policy);
    std::string out;
    uint64_t now = 0, cycle = 0;
    for (const Step& step : steps) {
        now += step.ticks_before;
        cycle += 40;
        Result r = ref.apply(step.request, cycle, now);
        out += char('A' + r.kind);
        out += char('a' + r.reason);
        out += char('0' + ref.stash_used());
        out += char('0' + (ref.early_evict & 15));
    }
    return out;
}

// A random sequence on a family of keys that share two buckets of each table,
// chosen so that each wrong policy gives other results or stash counts
std::vector<Step> policy_sequence(bool done_table, unsigned linger, const std::vector<Policy>& wrong, uint64_t& seed,
                                  const std::vector<std::pair<uint8_t, uint32_t>>& family, unsigned length) {
    for (uint64_t last = seed + 200; seed < last; ++seed) {
        std::mt19937_64 random(seed);
        std::vector<Step> steps;
        for (unsigned n = 0; n < length; ++n) {
            const auto& key = family[random() % family.size()];
            unsigned pick = random() % 100;
            Request r;
            r.peer = key.first;
            r.rpc = key.second;
            r.op = pick < 55 ? kInsert : pick < 85 ? kDelete : kFind;
            r.record = r.op == kDelete;
            r.count = uint16_t(random());
            r.abort = random() % 2;
            steps.push_back({r, unsigned(random() % 3)});
        }
        std::string good = trace(steps, done_table, linger, Policy::Specified);
        bool telling = true;
        for (Policy policy : wrong)
            telling &= trace(steps, done_table, linger, policy) != good;
        if (telling)
            return steps;
    }
    return {};
}

// Keys from several peers on two buckets of each table, the bucket bits of
// table 0 in first and of table 1 in second
std::vector<std::pair<uint8_t, uint32_t>> family_on(uint32_t first, uint32_t second, unsigned per_corner) {
    std::vector<std::pair<uint8_t, uint32_t>> family;
    const uint8_t peers[] = {0x03, 0x44, 0xC7};
    uint32_t c0 = key_crc(0x03, 7), c1 = key_crc(0x44, 99);
    uint32_t corners[4] = {(c0 & first) | (c0 & second), (c0 & first) | (c1 & second), (c1 & first) | (c0 & second),
                           (c1 & first) | (c1 & second)};
    for (unsigned corner = 0; corner < 4; ++corner)
        for (uint8_t peer : peers)
            for (uint32_t rpc : ids_matching(peer, first | second, corners[corner], per_corner))
                family.push_back({peer, rpc});
    return family;
}

template <class Model>
bool run_steps(Bench<Model>& bench, const std::vector<Step>& steps) {
    for (const Step& step : steps) {
        for (unsigned t = 0; t < step.ticks_before; ++t) {
            bench.tick_next();
            bench.idle(1);
        }
        bench.request(step.request);
        bench.settle();
    }
    return true;
}

// Less loaded live bucket, table 0 on a tie
template <class Model>
bool bucket_choice(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    auto family = family_on(kLive0, kLive1, 3);
    uint64_t seed = 1;
    auto steps = policy_sequence(done_table, 300, {Policy::TieToTable1, Policy::FirstFit}, seed, family, 400);
    note("%zu keys on four live buckets, seed %llu tells the policy from a tie to table 1 and from first fit",
         family.size(), (unsigned long long)seed);
    check.expect(!steps.empty(), "no seed tells the policies apart");
    run_steps(bench, steps);
    note("%llu requests, stash peak %u, drops for a full stash %llu", (unsigned long long)bench.accepted_count,
         bench.ref.stash_peak(), (unsigned long long)bench.ref.drop_full);
    return finish(check);
}
UNIT_TEST("in.bucket_choice", [] { return bucket_choice<Vlookup_in>(true); });
UNIT_TEST("out.bucket_choice", [] { return bucket_choice<Vlookup_out>(false); });

// Random traffic, one request a cycle
template <class Model>
bool back_to_back(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table, 40);
    bench.set_tick_period(7);
    std::mt19937_64 random(3);
    std::vector<std::pair<uint8_t, uint32_t>> pool;
    for (unsigned n = 0; n < 96; ++n)
        pool.push_back({uint8_t(random() % 4), uint32_t(random() % 64)});
    auto crowd = family_on(kLive0, kLive1, 2);
    pool.insert(pool.end(), crowd.begin(), crowd.end());

    for (unsigned n = 0; n < 40000; ++n) {
        const auto& key = pool[random() % pool.size()];
        unsigned pick = random() % 100;
        Request r{pick < 45 ? kInsert : pick < 75 ? kDelete : kFind, key.first, key.second, uint16_t(random()),
                  random() % 4 == 0, random() % 3 != 0};
        bench.request(r);
        if (n % 1000 == 999)
            bench.settle();
    }
    bench.settle();
    note("%llu requests in %llu cycles, %llu results, %llu done inserts, %llu early evictions",
         (unsigned long long)bench.accepted_count, (unsigned long long)bench.cycle, (unsigned long long)bench.results,
         (unsigned long long)bench.ref.done_inserts, (unsigned long long)bench.ref.early_evict);
    return finish(check);
}
UNIT_TEST("in.back_to_back", [] { return back_to_back<Vlookup_in>(true); });
UNIT_TEST("out.back_to_back", [] { return back_to_back<Vlookup_out>(false); });

// New keys on one pair of buckets on consecutive cycles take different ways
template <class Model>
bool same_bucket_consecutive(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    const uint8_t peer = 0x5A;
    uint32_t c = key_crc(peer, 0x7777);
    std::vector<uint32_t> ids = ids_matching(peer, kLiveMask, c & kLiveMask, 24, 0x7777);

    for (unsigned n = 0; n < 12; ++n)
        bench.insert(peer, ids[n]);
    for (unsigned n = 0; n < 12; ++n)
        bench.find(peer, ids[n]);
    bench.settle();
    check.expect(bench.dut().stash_used == 4, "stash used %u after twelve inserts on one pair of buckets",
                 bench.dut().stash_used);

    // Free a way and take it again right behind
    for (unsigned n = 0; n < 12; ++n) {
        bench.remove(peer, ids[n]);
        bench.insert(peer, ids[12 + n]);
    }
    for (unsigned n = 0; n < 24; ++n)
        bench.find(peer, ids[n]);
    bench.settle();

    // Only table 0 shared, then only table 1
    std::vector<uint32_t> low = ids_matching(0x11, 0x1FF, key_crc(0x11, 5) & 0x1FF, 8, 5);
    std::vector<uint32_t> high = ids_matching(0x12, 0x01FF0000, key_crc(0x12, 9) & 0x01FF0000, 8, 9);
    for (unsigned n = 0; n < 8; ++n) {
        bench.insert(0x11, low[n]);
        bench.insert(0x12, high[n]);
    }
    for (unsigned n = 0; n < 8; ++n) {
        bench.find(0x11, low[n]);
        bench.find(0x12, high[n]);
    }
    bench.settle();
    return finish(check);
}
UNIT_TEST("in.same_bucket_consecutive", [] { return same_bucket_consecutive<Vlookup_in>(true); });
UNIT_TEST("out.same_bucket_consecutive", [] { return same_bucket_consecutive<Vlookup_out>(false); });

// The same new key twice in a row gets one slot
template <class Model>
bool same_key_twice(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    bench.insert(0x09, 0xABCDEF01);
    bench.insert(0x09, 0xABCDEF01);
    bench.settle();
    check.expect(bench.dut().free_slots == 2047, "free_slots %u after one key inserted twice",
                 bench.dut().free_slots);

    // Three times in a row, then with another key of the same buckets between
    uint32_t c = key_crc(0x0A, 1);
    std::vector<uint32_t> ids = ids_matching(0x0A, kLiveMask, c & kLiveMask, 2, 1);
    for (unsigned n = 0; n < 3; ++n)
        bench.insert(0x0A, ids[0]);
    bench.remove(0x0A, ids[0]);
    for (unsigned n = 0; n < 3; ++n) {
        bench.insert(0x0A, ids[0]);
        bench.insert(0x0A, ids[1]);
    }
    bench.insert(0x0A, ids[0]);
    bench.settle();
    check.expect(bench.dut().free_slots == 2045, "free_slots %u, expected 2045", bench.dut().free_slots);
    return finish(check);
}
UNIT_TEST("in.same_key_twice", [] { return same_key_twice<Vlookup_in>(true); });
UNIT_TEST("out.same_key_twice", [] { return same_key_twice<Vlookup_out>(false); });

// A delete followed at once by a lookup of its key misses, or finds the new
// done entry when the delete records one
template <class Model>
bool delete_then_lookup(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    for (uint32_t rpc = 1; rpc <= 6; ++rpc)
        bench.insert(0x30, rpc);
    bench.settle();

    bench.remove(0x30, 1);
    bench.find(0x30, 1);
    bench.remove(0x30, 2);
    bench.insert(0x30, 2);
    bench.remove(0x30, 3, true, 33, false);
    bench.find(0x30, 3);
    bench.remove(0x30, 4, true, 44, true);
    bench.insert(0x30, 4);
    bench.settle();

    // Delete and lookup two and three cycles apart
    bench.remove(0x30, 5, true, 55, false);
    bench.find(0x31, 9);
    bench.find(0x30, 5);
    bench.remove(0x30, 6, true, 66, false);
    bench.find(0x31, 9);
    bench.find(0x31, 9);
    bench.find(0x30, 6);
    bench.settle();
    bench.find(0x30, 1);
    bench.find(0x30, 3);
    bench.settle();
    return finish(check);
}
UNIT_TEST("in.delete_then_lookup", [] { return delete_then_lookup<Vlookup_in>(true); });
UNIT_TEST("out.delete_then_lookup", [] { return delete_then_lookup<Vlookup_out>(false); });

// Slots run out after 2,048 keys, and a freed slot returns from the fourth
// request after its delete
template <class Model>
bool slot_exhaustion(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    for (uint32_t n = 0; n < kSlots; ++n)
        bench.insert(uint8_t(n % 7), 0x40000 + n);
    bench.settle();
    check.expect(bench.dut().free_slots == 0, "free_slots %u after 2,048 inserts", bench.dut().free_slots);
    note("2,048 keys live, stash used %u", bench.dut().stash_used);

    bench.insert(0x77, 1);
    bench.settle();
    check.expect(bench.last.kind == kDrop && bench.last.reason == kNoSlot, "insert with no slot gave %s %s",
                 kind_name(bench.last.kind), reason_name(bench.last.reason));

    // Free slot 100, then ask on every cycle
    bench.remove(uint8_t(100 % 7), 0x40000 + 100);
    for (uint32_t n = 0; n < 5; ++n)
        bench.insert(0x78, n);
    bench.settle();
    check.expect(bench.dut().cnt_drop_noslot == 5, "cnt_drop_noslot %u, expected 5", bench.dut().cnt_drop_noslot);

    // Free two, lookups between
    bench.remove(uint8_t(5 % 7), 0x40000 + 5);
    bench.remove(uint8_t(6 % 7), 0x40000 + 6);
    bench.find(0x78, 3);
    bench.find(0x78, 3);
    bench.insert(0x79, 1);
    bench.insert(0x79, 2);
    bench.insert(0x79, 3);
    bench.settle();
    return finish(check);
}
UNIT_TEST("in.slot_exhaustion", [] { return slot_exhaustion<Vlookup_in>(true); });
UNIT_TEST("out.slot_exhaustion", [] { return slot_exhaustion<Vlookup_out>(false); });

// Fill to 2,048 live keys and keep them live while replacing random keys,
// eight deletes ahead of eight inserts so that every insert finds a slot
template <class Model>
bool fill_churn(bool done_table, bool counted) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    std::mt19937_64 random(counted ? 21 : 22);
    std::vector<uint32_t> next_id(256, 0);
    auto new_key = [&]() -> std::pair<uint8_t, uint32_t> {
        uint8_t peer = uint8_t(random());
        if (counted)
            return {peer, next_id[peer]++};
        for (;;) {
            uint32_t rpc = uint32_t(random());
            if (!bench.ref.live(peer, rpc))
                return {peer, rpc};
        }
    };

    std::vector<std::pair<uint8_t, uint32_t>> live;
    while (live.size() < kSlots) {
        auto key = new_key();
        bench.insert(key.first, key.second);
        live.push_back(key);
    }
    bench.settle();
    note("filled: %u live, stash used %u", bench.ref.live_count(), bench.dut().stash_used);

    const unsigned batches = 25000;
    for (unsigned batch = 0; batch < batches; ++batch) {
        std::vector<size_t> chosen;
        while (chosen.size() < 8) {
            size_t index = random() % live.size();
            if (std::find(chosen.begin(), chosen.end(), index) == chosen.end())
                chosen.push_back(index);
        }
        for (size_t index : chosen)
            bench.remove(live[index].first, live[index].second);
        for (size_t index : chosen) {
            live[index] = new_key();
            bench.insert(live[index].first, live[index].second);
        }
        if (batch % 5000 == 4999) {
            bench.settle();
            note("%u replacements: %u live, stash used %u, peak %u, drops %u", (batch + 1) * 8,
                 bench.ref.live_count(), bench.dut().stash_used, bench.dut().stash_peak,
                 bench.dut().cnt_drop_full + bench.dut().cnt_drop_noslot);
        }
    }
    bench.settle();
    check.expect(bench.dut().cnt_drop_full == 0 && bench.dut().cnt_drop_noslot == 0,
                 "drops with 2,048 live keys: %u for a full stash, %u for no slot", bench.dut().cnt_drop_full,
                 bench.dut().cnt_drop_noslot);
    note("%s ids, %u replacements at 2,048 live keys: drops %u, stash peak %u", counted ? "counted" : "random",
         batches * 8, bench.dut().cnt_drop_full + bench.dut().cnt_drop_noslot, bench.dut().stash_peak);
    return finish(check);
}
UNIT_TEST("in.fill_churn_random", [] { return fill_churn<Vlookup_in>(true, false); });
UNIT_TEST("out.fill_churn_random", [] { return fill_churn<Vlookup_out>(false, false); });
UNIT_TEST("in.fill_churn_counted", [] { return fill_churn<Vlookup_in>(true, true); });
UNIT_TEST("out.fill_churn_counted", [] { return fill_churn<Vlookup_out>(false, true); });

// Done table

// A release with a record answers later lookups with the count and outcome
bool done_outcomes() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true);
    bench.set_tick_period(5);
    bench.insert(0x40, 0x100);
    bench.insert(0x40, 0x101);
    bench.insert(0x40, 0x102);
    bench.settle();
    bench.remove(0x40, 0x100, true, 17, false);
    bench.remove(0x40, 0x101, true, 5, true);
    bench.remove(0x40, 0x102, true, 0, true);
    for (uint32_t rpc = 0x100; rpc <= 0x102; ++rpc) {
        bench.find(0x40, rpc);
        bench.insert(0x40, rpc);
    }
    bench.settle();
    bench.find(0x40, 0x100);
    bench.settle();
    check.expect(bench.last.kind == kDone && bench.last.count == 17 && !bench.last.abort,
                 "OK outcome read back as %s count %u abort %u", kind_name(bench.last.kind), bench.last.count,
                 bench.last.abort);
    bench.find(0x40, 0x101);
    bench.settle();
    check.expect(bench.last.kind == kDone && bench.last.count == 5 && bench.last.abort,
                 "ABORT outcome read back as %s count %u abort %u", kind_name(bench.last.kind), bench.last.count,
                 bench.last.abort);
    check.expect(bench.dut().free_slots == kSlots, "free_slots %u, a done hit must not take a slot",
                 bench.dut().free_slots);
    return finish(check);
}
UNIT_TEST("in.done_outcomes", done_outcomes);

// An entry answers for LINGER ticks and not one more
bool done_linger() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 300);
    bench.insert(0x50, 1);
    bench.settle();
    bench.remove(0x50, 1, true, 3, false);
    for (unsigned n = 0; n < 299; ++n) {
        bench.tick_next();
        bench.idle(1);
    }
    bench.find(0x50, 1);
    bench.settle();
    check.expect(bench.last.kind == kDone, "lookup 299 ticks after the release gave %s", kind_name(bench.last.kind));
    bench.tick_next();
    bench.idle(1);
    bench.find(0x50, 1);
    bench.settle();
    check.expect(bench.last.kind == kDrop, "lookup 300 ticks after the release gave %s", kind_name(bench.last.kind));

    // A tick every cycle and short lingers, lookups one to six cycles behind
    for (unsigned linger = 1; linger <= 9; ++linger) {
        bench.set_linger(linger);
        bench.set_tick_period(1);
        bench.idle(4);
        for (unsigned gap = 0; gap < 6; ++gap) {
            uint32_t rpc = 100 * linger + gap;
            bench.insert(0x51, rpc);
            bench.settle();
            bench.remove(0x51, rpc, true, uint16_t(rpc), false);
            for (unsigned n = 0; n < gap; ++n)
                bench.find(0x52, n);
            bench.find(0x51, rpc);
            bench.find(0x51, rpc);
            bench.settle();
        }
        bench.set_tick_period(0);
    }
    return finish(check);
}
UNIT_TEST("in.done_linger", done_linger);

// Less loaded done bucket, table 0 on a tie, and the older earliest entry
// replaced when both are full
bool done_choice() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 60);
    auto family = family_on(kDone0, kDone1, 3);
    uint64_t seed = 1;
    auto steps =
        policy_sequence(true, 60, {Policy::TieToTable1, Policy::FirstFit, Policy::EvictTable0}, seed, family, 600);
    note("%zu keys on four done buckets, seed %llu tells the policy from three wrong ones", family.size(),
         (unsigned long long)seed);
    check.expect(!steps.empty(), "no seed tells the policies apart");
    run_steps(bench, steps);
    note("%llu done inserts, %llu early evictions", (unsigned long long)bench.ref.done_inserts,
         (unsigned long long)bench.ref.early_evict);
    return finish(check);
}
UNIT_TEST("in.done_choice", done_choice);

// Nine releases on one pair of done buckets: the ninth replaces the oldest
// entry and counts an early eviction. Equal stamps replace table 0 first.
bool done_eviction(bool equal_stamps) {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 300);
    const uint8_t peer = 0x66;
    uint32_t c = key_crc(peer, 0x900);
    std::vector<uint32_t> ids = ids_matching(peer, kDoneMask, c & kDoneMask, 12, 0x900);
    for (uint32_t id : ids)
        bench.insert(peer, id);
    bench.settle();

    for (unsigned n = 0; n < 12; ++n) {
        if (!equal_stamps) {
            bench.tick_next();
            bench.idle(1);
        }
        bench.remove(peer, ids[n], true, uint16_t(n + 1), n % 2);
        bench.settle();
        if (n >= 7) {
            for (unsigned k = 0; k <= n; ++k)
                bench.find(peer, ids[k]);
            bench.settle();
        }
    }
    check.expect(bench.dut().cnt_early_evict == 4, "cnt_early_evict %u after twelve releases, expected 4",
                 bench.dut().cnt_early_evict);

    // Expired entries make room without an early eviction
    for (unsigned n = 0; n < 300; ++n) {
        bench.tick_next();
        bench.idle(1);
    }
    std::vector<uint32_t> more = ids_matching(peer, kDoneMask, c & kDoneMask, 4, ids.back() + 1);
    for (uint32_t id : more)
        bench.insert(peer, id);
    for (uint32_t id : more)
        bench.remove(peer, id, true, 9, false);
    for (uint32_t id : ids)
        bench.find(peer, id);
    for (uint32_t id : more)
        bench.find(peer, id);
    bench.settle();
    note("early evictions %u, expected 4", bench.dut().cnt_early_evict);
    return finish(check);
}
UNIT_TEST("in.done_eviction_oldest", [] { return done_eviction(false); });
UNIT_TEST("in.done_eviction_equal_stamps", [] { return done_eviction(true); });

// Random traffic on few buckets with the done table busy, one request a cycle
bool done_random(unsigned linger, unsigned tick_period, uint64_t seed, unsigned idle_percent = 2) {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, linger);
    bench.set_tick_period(tick_period);
    auto family = family_on(kDone0, kDone1, 4);
    auto crowd = family_on(kLive0, kLive1, 2);
    family.insert(family.end(), crowd.begin(), crowd.end());
    std::mt19937_64 random(seed);
    for (unsigned n = 0; n < 60000; ++n) {
        const auto& key = family[random() % family.size()];
        unsigned pick = random() % 100;
        Request r{pick < 40 ? kInsert : pick < 70 ? kDelete : kFind, key.first, key.second, uint16_t(random()),
                  random() % 2 == 0, random() % 5 != 0};
        bench.request(r);
        if (random() % 100 < idle_percent)
            bench.idle(1 + random() % 3);
        if (n % 2000 == 1999)
            bench.settle();
    }
    bench.settle();
    note("LINGER %u, a tick every %u cycles: %llu requests, %llu done inserts, %llu early evictions, %llu cycles "
         "not ready",
         linger, tick_period, (unsigned long long)bench.accepted_count, (unsigned long long)bench.ref.done_inserts,
         (unsigned long long)bench.ref.early_evict, (unsigned long long)bench.not_ready_cycles);
    return finish(check);
}
UNIT_TEST("in.done_random_short_linger", [] { return done_random(6, 1, 31); });
UNIT_TEST("in.done_random_long_linger", [] { return done_random(300, 2, 32); });
UNIT_TEST("in.done_random_sparse", [] { return done_random(12, 1, 33, 50); });

// Under requests on every cycle the sweep takes one cycle when 8 ticks have
// passed without a visit, and no stamp wraps onto a live entry
bool aging_sweep() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 300);
    bench.insert(0x70, 5);
    bench.settle();
    bench.remove(0x70, 5, true, 7, false);
    uint64_t released = bench.ticks;
    bench.set_tick_period(1);
    bench.clear_stats();

    std::mt19937_64 random(5);
    while (bench.ticks < released + 32768)
        bench.find(0x71, uint32_t(random() % 16));
    check.expect(bench.longest_gap <= 9, "%llu ready cycles in a row at a tick a cycle, at most 9 expected",
                 (unsigned long long)bench.longest_gap);
    check.expect(bench.longest_low_run == 1, "the sweep held req_ready low for %llu cycles in a row",
                 (unsigned long long)bench.longest_low_run);
    note("%llu ticks under full load: %llu cycles not ready, at most %llu ready cycles between them",
         (unsigned long long)(bench.ticks - released), (unsigned long long)bench.not_ready_cycles,
         (unsigned long long)bench.longest_gap);

    // 32,768 ticks on, a 15-bit stamp would read as fresh again
    bench.set_tick_period(0);
    bench.find(0x70, 5);
    bench.settle();
    check.expect(bench.last.kind == kDrop, "entry 32,768 ticks old gave %s", kind_name(bench.last.kind));
    return finish(check);
}
UNIT_TEST("in.aging_sweep", aging_sweep);

// The outbound instance has no done table and never stalls after clearing
bool outbound_no_done() {
    unit::Check check;
    Bench<Vlookup_out> bench(check, false);
    bench.set_tick_period(1);
    bench.insert(0x12, 0x34);
    bench.remove(0x12, 0x34, true, 9, true);
    bench.find(0x12, 0x34);
    bench.insert(0x12, 0x34);
    std::mt19937_64 random(8);
    for (unsigned n = 0; n < 5000; ++n)
        bench.request({Op(random() % 3), uint8_t(random() % 3), uint32_t(random() % 50), 1, true, true});
    bench.settle();
    check.expect(bench.not_ready_cycles == 0, "req_ready low in %llu cycles after clearing",
                 (unsigned long long)bench.not_ready_cycles);
    return finish(check);
}
UNIT_TEST("out.no_done_table", outbound_no_done);

// Reset in mid-traffic, then a request in the first cycle that req_ready is
// high again. A second reset lands while the tables are being cleared.
template <class Model>
bool reset_mid_traffic(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table, 100);
    std::mt19937_64 random(17);
    auto traffic = [&](unsigned count) {
        for (unsigned n = 0; n < count; ++n) {
            unsigned pick = random() % 100;
            bench.request({pick < 50 ? kInsert : pick < 75 ? kDelete : kFind, 0x0F, uint32_t(random() % 300),
                           uint16_t(n), false, true});
        }
    };

    // Keys and done entries all over the tables before the reset
    std::vector<std::pair<uint8_t, uint32_t>> old;
    for (unsigned n = 0; n < 1600; ++n) {
        old.push_back({uint8_t(random()), uint32_t(random())});
        bench.insert(old.back().first, old.back().second);
    }
    for (unsigned n = 0; n < 600; ++n)
        bench.remove(old[n].first, old[n].second, true, 1, false);
    bench.set_tick_period(3);
    traffic(2000);

    for (unsigned round = 0; round < 2; ++round) {
        // Leave requests in flight and reset in mid-cycle
        bench.dut().req_valid = 1;
        bench.dut().req_op = kInsert;
        bench.reset(3);
        if (round == 1) {
            bench.idle(200);
            bench.reset(2);
        }
        bench.dut().req_valid = 0;

        // Leave the clearing time to the clear_time tests
        bool ready = bench.wait_ready(2 * kClearCycles);
        check.expect(ready, "req_ready not high %u cycles after reset", 2 * kClearCycles);
        note("round %u: req_ready high %u cycles after reset", round, bench.ready_wait);

        // Insert a new key in the first ready cycle, then miss every old key
        bench.insert(0x0F, 0xF000 + round);
        for (const auto& key : old)
            bench.find(key.first, key.second);
        bench.settle();
        traffic(1500);
        bench.settle();
    }
    return finish(check);
}
UNIT_TEST("in.reset_mid_traffic", [] { return reset_mid_traffic<Vlookup_in>(true); });
UNIT_TEST("out.reset_mid_traffic", [] { return reset_mid_traffic<Vlookup_out>(false); });

// The tables are clear and req_ready high at most 512 cycles after reset,
// with ticks arriving during the clearing
template <class Model>
bool clear_time(bool done_table) {
    unit::Check check;
    Bench<Model> bench(check, done_table);
    for (unsigned period : {0u, 94u, 8u, 3u, 1u}) {
        bench.set_tick_period(period);
        bench.reset(2);
        bool ready = bench.wait_ready(kClearCycles);
        check.expect(ready, "a tick every %u cycles: req_ready high %u cycles after reset, at most %u allowed",
                     period, bench.ready_wait, kClearCycles);
        note("a tick every %u cycles: req_ready high %u cycles after reset", period, bench.ready_wait);
        bench.wait_ready(kClearCycles);
        bench.insert(0x01, period);
        bench.settle();
    }
    return finish(check);
}
UNIT_TEST("in.clear_time", [] { return clear_time<Vlookup_in>(true); });
UNIT_TEST("out.clear_time", [] { return clear_time<Vlookup_out>(false); });

// Releases into one pair of done buckets on consecutive cycles, then
// lookups on consecutive cycles, with and without a tick every cycle
bool done_consecutive() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 300);
    const uint8_t peer = 0x2C;
    uint32_t c = key_crc(peer, 0x55);
    std::vector<uint32_t> ids = ids_matching(peer, kDoneMask, c & kDoneMask, 40, 0x55);
    for (unsigned round = 0; round < 4; ++round) {
        bench.set_tick_period(round % 2);
        std::vector<uint32_t> chosen(ids.begin() + 10 * round, ids.begin() + 10 * round + 10);
        for (uint32_t id : chosen)
            bench.insert(peer, id);
        for (unsigned n = 0; n < chosen.size(); ++n)
            bench.remove(peer, chosen[n], true, uint16_t(round * 16 + n), n % 3 == 0);
        for (unsigned k = 0; k < 40; ++k)
            bench.find(peer, ids[k]);
        for (unsigned n = 0; n < chosen.size(); ++n) {
            bench.remove(peer, chosen[n], true, 1, false);
            bench.find(peer, chosen[(n + 5) % chosen.size()]);
        }
        bench.settle();
    }
    note("%llu done inserts, %llu early evictions", (unsigned long long)bench.ref.done_inserts,
         (unsigned long long)bench.ref.early_evict);
    return finish(check);
}
UNIT_TEST("in.done_consecutive", done_consecutive);

// A lowered LINGER applies to entries already in the table, also to the
// oldest entries that the sweep has not cleared yet
bool linger_lowered() {
    unit::Check check;
    Bench<Vlookup_in> bench(check, true, 8191);
    std::mt19937_64 random(41);
    std::vector<uint32_t> ids;
    bench.set_tick_period(1);
    for (unsigned n = 0; n < 400; ++n) {
        ids.push_back(uint32_t(random()));
        bench.insert(0x3D, ids.back());
        bench.remove(0x3D, ids.back(), true, uint16_t(n), false);
        for (unsigned k = 0; k < 30; ++k)
            bench.find(0x3E, k);
    }
    note("400 entries with ages from 0 to %llu ticks", (unsigned long long)bench.ticks);
    for (unsigned linger : {8000u, 5000u, 1000u, 100u, 1u}) {
        bench.set_linger(linger);
        bench.idle(2);
        for (uint32_t id : ids)
            bench.find(0x3D, id);
        bench.settle();
    }
    return finish(check);
}
UNIT_TEST("in.linger_lowered", linger_lowered);

}  // namespace
