// Scheduler unit tests
#include <random>
#include <string>
#include <vector>

#include "Vsched_grant.h"
#include "Vsched_transmit.h"
#include "bench.hpp"

using namespace sched;
using unit::note;

namespace {

// Grant scheduler share of the response latency budget, in core cycles
constexpr unsigned kGrantLatency = 16;

bool finish(const unit::Check& check) {
    note("%lu checks, %u mismatches", check.checks(), check.failures());
    return check.failures() == 0;
}

std::string text(const std::vector<uint16_t>& slots) {
    std::string out;
    for (uint16_t slot : slots)
        out += (out.empty() ? "" : " ") + std::to_string(slot);
    return "[" + out + "]";
}

void expect_order(unit::Check& check, const char* what, const std::vector<uint16_t>& got,
                  const std::vector<uint16_t>& want) {
    check.expect(got == want, "%s: order %s, expected %s", what, text(got).c_str(), text(want).c_str());
    note("%s: %s", what, text(got).c_str());
}

// Sorted set of eight, ties by the lower slot
template <class Model>
bool sorted_set(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    const uint16_t slots[] = {40, 30, 20, 50, 60, 10, 70, 35};
    const uint16_t keys[] = {5, 3, 3, 7, 1, 3, 9, 2};
    for (unsigned n = 0; n < 8; ++n)
        bench.update(slots[n], 0, keys[n]);
    for (unsigned n = 0; n < 8; ++n)
        bench.update(uint16_t(7 - n), 3, 44);
    bench.compare_idle();
    expect_order(check, "port 0", bench.drain(0x1), {60, 35, 10, 20, 30, 40, 50, 70});
    expect_order(check, "port 3, equal keys", bench.drain(0x8), {0, 1, 2, 3, 4, 5, 6, 7});
    return finish(check);
}
UNIT_TEST("grant.sorted_set", [] { return sorted_set<Vsched_grant>(true); });
UNIT_TEST("transmit.sorted_set", [] { return sorted_set<Vsched_transmit>(false); });

// Promotion takes the head of the lowest non-empty class, and a class list
// is a FIFO, so a smaller key behind it in the same class waits
template <class Model>
bool promotion(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(1 + n), 1, uint16_t(1 + n));
    for (uint16_t n = 0; n < 16; ++n)
        bench.update(uint16_t(100 + n), 1, uint16_t(127 - n));
    bench.update(116, 1, 64);
    bench.update(117, 1, 40);
    bench.update(118, 1, 300);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(1 + n), 1, uint16_t(1 + n), false);
    bench.compare_idle();
    expect_order(check, "port 1 after the set emptied",
                 bench.drain(0x2),
                 {117, 107, 108, 109, 110, 111, 112, 113, 114, 115, 116, 106, 105, 104, 103, 102, 101, 100, 118});

    // A key that sorts before the last entry of a full set displaces it to
    // the tail of its class
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(200 + n), 2, uint16_t(10 + n));
    bench.update(208, 2, 5);
    bench.update(209, 2, 16);
    expect_order(check, "port 2 after a displacement", bench.drain(0x4),
                 {208, 200, 201, 202, 203, 204, 205, 206, 209, 207});
    return finish(check);
}
UNIT_TEST("grant.promotion", [] { return promotion<Vsched_grant>(true); });
UNIT_TEST("transmit.promotion", [] { return promotion<Vsched_transmit>(false); });

// Eight blocked RPCs never block another RPC of their port: an RPC that
// turns ineligible leaves the set, the next one is promoted, and it comes
// back with the update that makes it eligible again
template <class Model>
bool ineligible_leaves(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(300 + n), 2, uint16_t(1 + n));
    bench.update(308, 2, 5000);
    bench.update(400, 3, 9);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(300 + n), 2, uint16_t(1 + n), false);
    bench.compare_idle();
    check.expect(bench.dut().set_nonempty == 0xC, "set_nonempty %x, expected c", bench.dut().set_nonempty);

    size_t before = bench.served.size();
    bench.serve_phase(0x4, 1);
    check.expect(bench.served.size() > before && bench.served[before].slot == 308,
                 "port 2 did not serve slot 308 after its eight blocked RPCs");

    bench.update(303, 2, 2);
    before = bench.served.size();
    bench.serve_phase(0x4, 1);
    check.expect(bench.served.size() > before && bench.served[before].slot == 303,
                 "slot 303 not served after it became eligible again");
    bench.drain(0xF);
    return finish(check);
}
UNIT_TEST("grant.ineligible_leaves", [] { return ineligible_leaves<Vsched_grant>(true); });
UNIT_TEST("transmit.ineligible_leaves", [] { return ineligible_leaves<Vsched_transmit>(false); });

// A slot that turns ineligible in a list stays linked and is dropped as
// stale when a refill reaches it. A linked slot keeps its class and place.
template <class Model>
bool stale_in_list(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(n, 0, uint16_t(1 + n));
    bench.update(20, 0, 100);
    bench.update(21, 0, 200);
    bench.update(22, 0, 90);
    bench.update(20, 0, 100, false);
    expect_order(check, "stale slot 20", bench.drain(0x1), {0, 1, 2, 3, 4, 5, 6, 7, 22, 21});
    check.expect(bench.dut().cnt_stale == 1, "cnt_stale %u, expected 1", bench.dut().cnt_stale);

    for (uint16_t n = 0; n < 8; ++n)
        bench.update(n, 0, uint16_t(1 + n));
    bench.update(23, 0, 100);
    bench.update(23, 0, 5);
    expect_order(check, "linked slot 23 given key 5", bench.drain(0x1), {0, 1, 2, 3, 4, 23, 5, 6, 7});
    return finish(check);
}
UNIT_TEST("grant.stale_in_list", [] { return stale_in_list<Vsched_grant>(true); });
UNIT_TEST("transmit.stale_in_list", [] { return stale_in_list<Vsched_transmit>(false); });

// Round-robin from the port after the one served last, over the ports with
// room and a non-empty set
template <class Model>
bool round_robin(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    for (unsigned port : {0u, 2u, 3u})
        for (uint16_t n = 0; n < 6; ++n)
            bench.update(uint16_t(16 * port + n), port, uint16_t(1 + n));
    bench.compare_idle();

    size_t before = bench.served.size();
    bench.serve_phase(0xF, grant ? 9 : 6);
    std::vector<uint16_t> ports;
    for (size_t i = before; i < bench.served.size(); ++i)
        ports.push_back(uint16_t(bench.served[i].port));
    std::vector<uint16_t> want = {0, 2, 3, 0, 2, 3};
    ports.resize(std::min(ports.size(), want.size()));
    want.resize(ports.size());
    expect_order(check, "ports served with room everywhere", ports, want);

    for (unsigned room : {0x5u, 0xAu, 0x9u, 0x1u, 0x2u, 0xEu, 0xFu})
        bench.serve_phase(room, grant ? 3 : 5);
    for (uint16_t n = 0; n < 6; ++n)
        bench.update(uint16_t(16 + n), 1, uint16_t(1 + n));
    for (unsigned room : {0x3u, 0x6u, 0xFu})
        bench.serve_phase(room, 4);
    bench.drain(0xF);
    note("%zu serves", bench.served.size());
    return finish(check);
}
UNIT_TEST("grant.round_robin", [] { return round_robin<Vsched_grant>(true); });
UNIT_TEST("transmit.round_robin", [] { return round_robin<Vsched_transmit>(false); });

// A grant serve removes the entry until the next update of its RPC
bool serve_removes() {
    unit::Check check;
    Bench<Vsched_grant> bench(check, true);
    bench.update(5, 1, 3);
    bench.update(6, 1, 2);
    bench.update(7, 1, 1);
    size_t before = bench.served.size();
    bench.serve_phase(0x2, 60);
    check.expect(bench.served.size() - before == 3, "%zu serves of three entries in 60 cycles",
                 bench.served.size() - before);
    bench.update(6, 1, 4);
    before = bench.served.size();
    bench.serve_phase(0x2, 60);
    check.expect(bench.served.size() - before == 1 && bench.served.back().slot == 6,
                 "%zu serves after one update", bench.served.size() - before);
    bench.compare_idle();
    return finish(check);
}
UNIT_TEST("grant.serve_removes", serve_removes);

// A transmit serve leaves the entry in place
bool serve_stays() {
    unit::Check check;
    Bench<Vsched_transmit> bench(check, false);
    bench.update(5, 1, 3);
    bench.update(7, 1, 1);
    size_t before = bench.served.size();
    bench.serve_phase(0x2, 20);
    unsigned same = 0;
    for (size_t i = before; i < bench.served.size(); ++i)
        same += bench.served[i].slot == 7;
    check.expect(same == 20, "slot 7 served %u times in 20 cycles", same);
    bench.update(7, 1, 9);
    bench.serve_phase(0x2, 3);
    bench.compare_idle();
    return finish(check);
}
UNIT_TEST("transmit.serve_stays", serve_stays);

// An update for another port moves the slot out of its old set or list
template <class Model>
bool port_move(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(50 + n), 1, uint16_t(1 + n));
    bench.update(58, 1, 20);
    bench.update(59, 1, 30);
    bench.update(60, 1, 31);
    bench.update(61, 1, 29);
    bench.update(62, 1, 28);

    // Out of a set, out of a list, and left in a list with key 0
    bench.update(50, 2, 3);
    bench.update(60, 3, 7);
    bench.update(62, 2, 0, false);
    bench.compare_idle();
    expect_order(check, "port 2", bench.drain(0x4), {50});
    expect_order(check, "port 3", bench.drain(0x8), {60});
    expect_order(check, "port 1", bench.drain(0x2), {51, 52, 53, 54, 55, 56, 57, 58, 61, 59});
    check.expect(bench.dut().cnt_stale == 1, "cnt_stale %u, expected 1", bench.dut().cnt_stale);

    // Back again, with the old port's set full
    for (uint16_t n = 0; n < 8; ++n)
        bench.update(uint16_t(70 + n), 0, uint16_t(1 + n));
    bench.update(80, 3, 2);
    bench.update(80, 0, 2);
    bench.update(81, 0, 100);
    bench.update(81, 3, 100);
    expect_order(check, "port 3 after two moves", bench.drain(0x8), {81});
    bench.drain(0xF);
    return finish(check);
}
UNIT_TEST("grant.port_move", [] { return port_move<Vsched_grant>(true); });
UNIT_TEST("transmit.port_move", [] { return port_move<Vsched_transmit>(false); });

// A burst of updates with no room fills the update queue, and none is lost
template <class Model>
bool backpressure(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    std::mt19937_64 random(7);
    for (unsigned round = 0; round < 6; ++round) {
        for (unsigned n = 0; n < 80; ++n)
            bench.update(uint16_t(random() % 64), unsigned(random() % 4), uint16_t(1 + random() % 40),
                         random() % 5 != 0);
        note("round %u: %llu cycles with the update held by upd_ready", round,
             (unsigned long long)bench.held_cycles);
        bench.compare_idle();
    }
    check.expect(bench.held_cycles > 0, "upd_ready never went low in bursts of 80 updates");
    bench.drain(0xF);
    return finish(check);
}
UNIT_TEST("grant.backpressure", [] { return backpressure<Vsched_grant>(true); });
UNIT_TEST("transmit.backpressure", [] { return backpressure<Vsched_transmit>(false); });

// Reset in mid-traffic, then an update in the first cycle that upd_ready is
// high again
template <class Model>
bool reset_mid_traffic(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    std::mt19937_64 random(9);
    for (unsigned round = 0; round < 3; ++round) {
        for (unsigned n = 0; n < 200; ++n)
            bench.update(uint16_t(random() % 300), unsigned(random() % 4), uint16_t(1 + random() % 50));

        // Reset with an update held, room everywhere and serves running
        bench.dut().upd_valid = 1;
        bench.set_room(0xF);
        bench.idle(round);
        bench.reset(3);
        bench.set_room(0);
        bench.dut().upd_valid = 0;
        bool ready = bench.wait_ready();
        check.expect(ready, "upd_ready low %u cycles after reset", bench.ready_wait);
        note("round %u: upd_ready high %u cycles after reset", round, bench.ready_wait);

        bench.update(77, 2, 5);
        bench.compare_idle();
        check.expect(bench.dut().set_nonempty == 0x4, "set_nonempty %x after one update", bench.dut().set_nonempty);
        expect_order(check, "after reset", bench.drain(0xF), {77});
    }
    return finish(check);
}
UNIT_TEST("grant.reset_mid_traffic", [] { return reset_mid_traffic<Vsched_grant>(true); });
UNIT_TEST("transmit.reset_mid_traffic", [] { return reset_mid_traffic<Vsched_transmit>(false); });

// Random updates with ties, several classes and port moves, checked
// through serve phases while no update is pending
template <class Model>
bool random_traffic(bool grant, uint64_t seed) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    std::mt19937_64 random(seed);
    std::vector<uint8_t> home(kSlots);
    for (auto& port : home)
        port = uint8_t(random() % kPorts);
    auto key = [&]() -> uint16_t {
        unsigned pick = random() % 100;
        if (pick < 70)
            return uint16_t(1 + random() % 24);
        if (pick < 92)
            return uint16_t(1 + random() % 300);
        return uint16_t(1 + random() % 65535);
    };
    const unsigned pools[] = {16, 48, 160, 2048};
    for (unsigned op = 0; op < 12000; ++op) {
        unsigned pool = pools[(op / 3000) % 4];
        unsigned pick = random() % 100;
        if (pick < 15) {
            bench.serve_phase(unsigned(1 + random() % 15), unsigned(1 + random() % 6));
            bench.compare_idle();
            continue;
        }
        unsigned count = pick < 30 ? 2 + unsigned(random() % 24) : 1;
        for (unsigned n = 0; n < count; ++n) {
            uint16_t slot = uint16_t(random() % pool);
            if (random() % 100 < 8)
                home[slot] = uint8_t(random() % kPorts);
            bench.update(slot, home[slot], key(), random() % 4 != 0);
        }
        if (random() % 4 == 0)
            bench.compare_idle();
    }
    bench.drain(0xF);
    note("%llu updates, %zu serves, %llu stale, %llu cycles", (unsigned long long)bench.updates,
         bench.served.size(), (unsigned long long)bench.ref.stale(), (unsigned long long)bench.cycle);
    return finish(check);
}
UNIT_TEST("grant.random_1", [] { return random_traffic<Vsched_grant>(true, 1); });
UNIT_TEST("grant.random_2", [] { return random_traffic<Vsched_grant>(true, 2); });
UNIT_TEST("transmit.random_1", [] { return random_traffic<Vsched_transmit>(false, 1); });
UNIT_TEST("transmit.random_2", [] { return random_traffic<Vsched_transmit>(false, 2); });

// Serves of ports 0 and 1 go on while updates stream into ports 2 and 3
template <class Model>
bool serve_under_updates(bool grant) {
    unit::Check check;
    Bench<Model> bench(check, grant);
    std::mt19937_64 random(13);
    for (uint16_t n = 0; n < 40; ++n)
        bench.update(n, n % 2, uint16_t(1 + random() % 30));
    bench.compare_idle();

    size_t before = bench.served.size();
    uint64_t start = bench.cycle;
    bench.set_room(0x3);
    for (unsigned n = 0; n < 400; ++n)
        bench.update(uint16_t(100 + random() % 200), 2 + unsigned(random() % 2), uint16_t(1 + random() % 30),
                     random() % 4 != 0);
    uint64_t cycles = bench.cycle - start;
    size_t serves = bench.served.size() - before;
    bench.set_room(0);
    bench.idle(8);
    bench.compare_idle();
    if (grant)
        check.expect(serves >= std::min<uint64_t>(40, cycles / kGrantLatency),
                     "%zu grant serves in %llu cycles of updates", serves, (unsigned long long)cycles);
    else
        check.expect(serves == cycles, "%zu transmit serves in %llu cycles of updates", serves,
                     (unsigned long long)cycles);
    note("%zu serves of ports 0 and 1 in %llu cycles of updates to ports 2 and 3", serves,
         (unsigned long long)cycles);
    bench.drain(0xF);
    return finish(check);
}
UNIT_TEST("grant.serve_under_updates", [] { return serve_under_updates<Vsched_grant>(true); });
UNIT_TEST("transmit.serve_under_updates", [] { return serve_under_updates<Vsched_transmit>(false); });

// An update that makes an RPC the head of its port is served within the
// grant scheduler's share of the latency budget, with all four ports at once
bool grant_latency() {
    unit::Check check;
    Bench<Vsched_grant> bench(check, true);
    uint64_t worst = 0;
    for (unsigned round = 0; round < 8; ++round) {
        bench.set_room(0xF);
        bench.idle(round);
        uint64_t accepted[kPorts];
        for (unsigned port = 0; port < kPorts; ++port) {
            bench.update(uint16_t(10 * round + port), port, uint16_t(1 + port));
            accepted[port] = bench.cycle;
        }
        bench.idle(40);
        bench.set_room(0);
        bench.compare_idle();
        for (unsigned port = 0; port < kPorts; ++port) {
            uint64_t when = 0;
            for (const Serve& serve : bench.served)
                if (serve.slot == 10 * round + port)
                    when = serve.cycle;
            check.expect(when != 0, "slot %u never served", 10 * round + port);
            if (when) {
                uint64_t latency = when - accepted[port] + 1;
                worst = std::max(worst, latency);
                check.expect(latency <= kGrantLatency, "round %u port %u: served %llu cycles after its update",
                             round, port, (unsigned long long)latency);
                if (round == 0)
                    note("port %u: served %llu cycles after its update", port, (unsigned long long)latency);
            }
        }
    }
    note("worst latency from update to serve: %llu cycles, budget %u", (unsigned long long)worst, kGrantLatency);
    return finish(check);
}
UNIT_TEST("grant.latency", grant_latency);

}  // namespace
