// Engine tests
#include "tests.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <numeric>
#include <random>

#include "bench.hpp"
#include "traffic.hpp"

namespace inbound {

void Report::note(const char* format, ...) {
    char line[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(line, sizeof line, format, args);
    va_end(args);
    std::printf("  %s: %s\n", name.c_str(), line);
    std::fflush(stdout);
}

void Report::expect(bool ok, const std::string& text) {
    if (!ok) {
        failures.push_back(text);
        note("check failed: %s", text.c_str());
    }
}

void Report::close(Bench& bench, const std::string& phase) {
    unsigned errors = bench.finish();
    const Seen& seen = bench.seen();
    note("%s: %llu cycles, %llu placements, %llu entries, %llu completions, latency %u, %u errors", phase.c_str(),
         (unsigned long long)bench.cycle(), (unsigned long long)seen.placements, (unsigned long long)seen.acks,
         (unsigned long long)seen.completions, bench.latency_max(), errors);
    for (const std::string& text : bench.messages()) {
        note("%s", text.c_str());
        failures.push_back(phase + ": " + text);
    }
    if (errors > bench.messages().size())
        failures.push_back(phase + ": " + std::to_string(errors - bench.messages().size()) + " more errors");
}

namespace {

Settings make_settings(unsigned unscheduled, unsigned window, unsigned inactivity = 60) {
    Settings settings;
    settings.unscheduled = unscheduled;
    settings.grant_window = window;
    settings.rx_inactivity = inactivity;
    return settings;
}

// captures what the engine put out, for checks written out in a test
struct Capture {
    std::vector<AckEntry> acks;
    std::vector<Completion> completions;
    std::vector<Placement> placements;

    explicit Capture(Bench& bench) {
        bench.on_ack = [this](const AckEntry& entry, bool) { acks.push_back(entry); };
        bench.on_completion = [this](const Completion& completion) { completions.push_back(completion); };
        bench.on_placement = [this](const Placement& placement) { placements.push_back(placement); };
    }

    std::vector<AckEntry> entries(const Message& message) const {
        std::vector<AckEntry> list;
        for (const AckEntry& entry : acks)
            if (entry.peer == message.peer && entry.rpc == message.rpc)
                list.push_back(entry);
        return list;
    }
    void clear() {
        acks.clear();
        completions.clear();
        placements.clear();
    }
};

void send(Bench& bench, const Event& event, unsigned idle_after = 0) {
    bench.step(&event);
    bench.idle(idle_after);
}

// a timer event for the newest arm, once the engine has put it out
Event latest_timer(Bench& bench, unsigned slot) {
    bench.idle(kLatencyLimit + 1);
    return timer_event(slot, bench.reference().slot(slot).arms);
}

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* format, ...) {
    char line[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(line, sizeof line, format, args);
    va_end(args);
    return line;
}

// ---------------------------------------------------------------------------
// 1. single RPCs

void test_single_rpcs(Report& report) {
    std::vector<unsigned> sizes(300);
    std::iota(sizes.begin(), sizes.end(), 1u);

    struct Phase {
        const char* name;
        double in_order, duplicate, ack_request, beyond, timer;
    } phases[] = {
        {"in order", 1.0, 0, 0, 0, 0},
        {"out of order", 0.0, 0, 0, 0, 0},
        {"duplicates", 0.5, 0.2, 0.05, 0.02, 0.01},
    };
    uint64_t seed = report.seed;
    for (const Phase& phase : phases) {
        Bench bench(std::string("single ") + phase.name, make_settings(8, 32));
        TrafficSettings settings;
        settings.live = 1;
        settings.sizes = sizes;
        settings.in_order = phase.in_order;
        settings.duplicate = phase.duplicate;
        settings.ack_request = phase.ack_request;
        settings.beyond = phase.beyond;
        settings.timer = phase.timer;
        settings.timer_latest = 0.2;
        settings.late = 0.05;
        settings.insert_alone = 0.05;
        settings.gap = 0.3;
        settings.max_gap = 12;
        Traffic traffic(bench, settings, ++seed);
        report.note("%s, messages of 1 to 300 packets, one at a time", phase.name);
        bool ended = traffic.run_to_end(4000000);
        report.expect(ended, std::string(phase.name) + ": traffic did not finish");
        report.expect(traffic.completed() + traffic.aborted() == sizes.size(),
                      text("%s: %llu messages ended, expected %zu", phase.name,
                           (unsigned long long)(traffic.completed() + traffic.aborted()), sizes.size()));
        if (phase.timer == 0)
            report.expect(traffic.aborted() == 0, std::string(phase.name) + ": a message was aborted");
        report.close(bench, phase.name);
    }

    // long messages take the base round the ring many times
    Bench bench("single long", make_settings(128, 128));
    TrafficSettings settings;
    settings.live = 1;
    settings.sizes = {2000, 11523, 3000};
    settings.in_order = 0.7;
    settings.duplicate = 0.02;
    settings.gap = 0.2;
    settings.max_gap = 4;
    settings.timer = 0;
    Traffic traffic(bench, settings, ++seed);
    report.note("long messages of 2,000, 11,523 and 3,000 packets");
    report.expect(traffic.run_to_end(4000000), "long messages did not finish");
    report.expect(traffic.completed() == 3, "long messages: not every message completed");
    report.close(bench, "long");
}

// ---------------------------------------------------------------------------
// 2. events of one slot on consecutive cycles

void test_same_slot_back_to_back(Report& report) {
    std::vector<unsigned> sizes = {1, 2, 7, 8, 9, 16, 127, 128, 129, 255, 300, 1000, 3, 64, 500};
    struct Phase {
        const char* name;
        unsigned unscheduled, window, live;
    } phases[] = {
        {"one slot, U 8 W 32", 8, 32, 1},
        {"one slot, U 128 W 128", 128, 128, 1},
        {"two slots, U 16 W 64", 16, 64, 2},
        {"three slots, U 128 W 128", 128, 128, 3},
    };
    uint64_t seed = report.seed * 100;
    for (const Phase& phase : phases) {
        Bench bench(phase.name, make_settings(phase.unscheduled, phase.window));
        TrafficSettings settings;
        settings.live = phase.live;
        settings.sizes = sizes;
        settings.in_order = 0.5;
        settings.duplicate = 0.3;
        settings.ack_request = 0.1;
        settings.beyond = 0.05;
        settings.malformed = 0.01;
        settings.timer = 0.05;
        settings.timer_latest = 0.5;
        settings.late = 0.5;
        settings.grant_delay_min = 1;
        settings.grant_delay_max = 2;
        settings.probe_after = 0;
        Traffic traffic(bench, settings, ++seed);
        report.note("%s, an event every cycle", phase.name);
        report.expect(traffic.run_to_end(2000000), std::string(phase.name) + ": traffic did not finish");
        report.expect(traffic.completed() + traffic.aborted() == sizes.size(),
                      std::string(phase.name) + ": not every message ended");
        uint64_t busy = traffic.events();
        report.note("%llu events in %llu cycles", (unsigned long long)busy, (unsigned long long)bench.cycle());
        report.close(bench, phase.name);
    }
}

// The window edge right after the base advances. The packet that advances
// the base is followed by a grant raise and then by base + 127 and base + 128.
// With no filler these come on consecutive cycles. With filler, duplicates of
// the slot sit between them, so that the raise has left the pipeline while
// the advance is still taken from the forwarding paths.
void window_edge(Report& report, unsigned filler) {
    std::mt19937_64 random(report.seed);
    Bench bench("window edge", make_settings(128, 128));
    Capture capture(bench);
    Message message = make_message(random, 5, 400, 1);
    auto pad = [&]() {
        for (unsigned i = 0; i < filler; ++i)
            send(bench, data_event(message, 3 + i, 0, random));
    };

    // packets 1 to 127 on consecutive cycles, base stays 0
    send(bench, insert_event(message, 1, random));
    for (unsigned idx = 2; idx < 128; ++idx)
        send(bench, data_event(message, idx, 0, random));

    // base 0 to 128, raise to 256, then 255 and 256
    send(bench, data_event(message, 0, 0, random));
    send(bench, grant_event(5));
    pad();
    send(bench, data_event(message, 255, 0, random));
    send(bench, data_event(message, 256, 0, random), 20);

    // base 128: 256 is base + 128 before the base moves, then 128 moves it to 256
    for (unsigned idx = 129; idx < 255; ++idx)
        send(bench, data_event(message, idx, 0, random));
    send(bench, data_event(message, 256, 0, random));
    send(bench, data_event(message, 128, 0, random));
    send(bench, grant_event(5));
    pad();
    send(bench, data_event(message, 383, 0, random));
    send(bench, data_event(message, 384, 0, random));
    send(bench, data_event(message, 256, 0, random), 20);

    // finish with grants well ahead
    for (unsigned idx = 257; idx < 400; ++idx) {
        if (idx % 64 == 0)
            send(bench, grant_event(5), 12);
        if (idx != 383)
            send(bench, data_event(message, idx, 0, random));
    }
    send(bench, grant_event(5), 12);
    bench.idle(20);

    // written out from the rules, apart from the reference
    unsigned placed_255 = 0, placed_383 = 0;
    for (const Placement& placement : capture.placements) {
        placed_255 += placement.place && placement.offset == 255 * kMss;
        placed_383 += placement.place && placement.offset == 383 * kMss;
    }
    report.expect(placed_255 == 1, "packet 255 (base + 127 right after the base moved to 128) was not placed");
    report.expect(placed_383 == 1, "packet 383 (base + 127 right after the base moved to 256) was not placed");
    EngineCounters counters = bench.counters();
    report.expect(counters.beyond == 3,
                  text("%llu packets counted beyond the window or grant, expected 3 (256 twice, 384)",
                       (unsigned long long)counters.beyond));
    report.expect(capture.completions.size() == 1,
                  text("%zu completions, expected exactly one", capture.completions.size()));
    report.close(bench, filler ? "window edge with filler" : "window edge on consecutive cycles");
}

void test_window_edge_consecutive(Report& report) {
    window_edge(report, 0);
}

void test_window_edge_after_advance(Report& report) {
    window_edge(report, 4);
}

// ---------------------------------------------------------------------------
// 3. many slots interleaved

void test_interleaved(Report& report) {
    {
        Bench bench("2048 live", make_settings(8, 32));
        TrafficSettings settings;
        settings.live = kSlots;
        settings.min_packets = 1;
        settings.max_packets = 40;
        settings.in_order = 0.3;
        settings.duplicate = 0.05;
        settings.ack_request = 0.03;
        settings.beyond = 0.01;
        settings.malformed = 0.002;
        settings.timer = 0.02;
        settings.timer_latest = 0.3;
        settings.no_slot = 0.005;
        settings.late = 0.3;
        settings.grant_delay_max = 40;
        settings.probe_after = 4000;
        Traffic traffic(bench, settings, report.seed * 7);
        report.note("2,048 live RPCs, one event a cycle in random order");
        traffic.run(350000);
        report.note("%llu events, %llu started, %llu completed, %llu aborted, peak %u live",
                    (unsigned long long)traffic.events(), (unsigned long long)traffic.started(),
                    (unsigned long long)traffic.completed(), (unsigned long long)traffic.aborted(),
                    traffic.live_peak());
        report.expect(traffic.live_peak() == kSlots, text("peak of %u live RPCs, expected 2048", traffic.live_peak()));
        report.expect(traffic.events() > 340000, "fewer than one event a cycle");
        report.expect(traffic.completed() > 4000, "fewer than 4,000 RPCs completed");
        report.close(bench, "2048 live");
    }
    {
        Bench bench("6 live", make_settings(16, 48));
        TrafficSettings settings;
        settings.live = 6;
        settings.slots = 8;
        settings.min_packets = 1;
        settings.max_packets = 300;
        settings.in_order = 0.3;
        settings.duplicate = 0.1;
        settings.ack_request = 0.05;
        settings.beyond = 0.02;
        settings.malformed = 0.005;
        settings.timer = 0.03;
        settings.timer_latest = 0.5;
        settings.no_slot = 0.01;
        settings.late = 0.3;
        settings.grant_delay_max = 6;
        settings.probe_after = 30;
        Traffic traffic(bench, settings, report.seed * 11);
        report.note("6 live RPCs on 8 slots, dense reuse");
        traffic.run(120000);
        report.note("%llu events, %llu completed, %llu aborted", (unsigned long long)traffic.events(),
                    (unsigned long long)traffic.completed(), (unsigned long long)traffic.aborted());
        report.expect(traffic.completed() > 100, "fewer than 100 RPCs completed");
        report.close(bench, "6 live");
    }
}

// ---------------------------------------------------------------------------
// 4. grants

void grant_walk(Report& report, unsigned unscheduled, unsigned window, unsigned packets, uint64_t seed) {
    std::string phase = text("U %u W %u, %u packets", unscheduled, window, packets);
    std::mt19937_64 random(seed);
    Bench bench(phase, make_settings(unscheduled, window));
    Capture capture(bench);
    Message message = make_message(random, 10, packets, 7);

    // only the unscheduled packets go in at first
    unsigned grant = std::min(unscheduled, packets);
    unsigned beyond = 0;
    send(bench, insert_event(message, 0, random), 2);
    for (unsigned idx = 1; idx < grant; ++idx)
        send(bench, data_event(message, idx, 0, random), 2);
    unsigned base = grant;
    if (grant < packets) {
        send(bench, data_event(message, grant, 0, random), 2);
        ++beyond;
    }

    // each raise gives min(packets, base + W) and an entry, also when nothing moves
    unsigned raises = 0;
    while (base < packets) {
        bench.idle(12);
        size_t before = capture.entries(message).size();
        send(bench, grant_event(10), 12);
        send(bench, grant_event(10), 12);
        raises += 2;
        auto entries = capture.entries(message);
        unsigned want = std::min(packets, base + window);
        report.expect(entries.size() == before + 2, phase + text(": %zu entries for two raises at base %u",
                                                               entries.size() - before, base));
        if (entries.size() >= 2)
            report.expect(entries.back().grant == want && entries[entries.size() - 2].grant == want,
                          phase + text(": raise at base %u gave grant %u, expected %u", base, entries.back().grant,
                                       want));
        for (unsigned idx = base; idx < want; ++idx)
            send(bench, data_event(message, idx, 0, random), 1);
        if (want < packets) {
            send(bench, data_event(message, want, 0, random), 1);
            ++beyond;
        }
        base = want;
    }

    // a raise after completion finds a free slot
    bench.idle(12);
    size_t before = capture.entries(message).size();
    send(bench, grant_event(10), 12);
    report.expect(capture.entries(message).size() == before, phase + ": a raise of a completed RPC queued an entry");
    report.expect(bench.counters().beyond == beyond, phase + text(": %llu counted beyond, expected %u",
                                                                 (unsigned long long)bench.counters().beyond, beyond));
    report.expect(capture.completions.size() == 1, phase + ": no completion");
    report.note("%s: %u raises, %u beyond", phase.c_str(), raises, beyond);
    report.close(bench, phase);
}

// With U and W at 255, beyond the register range, only the window test
// keeps a packet 128 or more ahead of the base out of the ring.
void window_limit(Report& report, uint64_t seed) {
    std::mt19937_64 random(seed);
    Bench bench("window limit", make_settings(255, 255));
    Capture capture(bench);
    Message message = make_message(random, 30, 400, 9);

    // base 1, grant 255: 129, 200 and 254 lie outside the window
    send(bench, insert_event(message, 0, random), 2);
    for (unsigned idx : {129u, 200u, 254u, 128u})
        send(bench, data_event(message, idx, 0, random), 2);

    // base 129: now 200 and 254 fit, 256 is beyond the grant
    for (unsigned idx = 1; idx < 128; ++idx)
        send(bench, data_event(message, idx, 0, random));
    for (unsigned idx : {200u, 254u, 256u})
        send(bench, data_event(message, idx, 0, random), 2);
    bench.idle(12);
    report.expect(bench.counters().beyond == 4,
                  text("window limit: %llu counted beyond, expected 4 (129, 200, 254 outside the window, 256)",
                       (unsigned long long)bench.counters().beyond));
    unsigned placed = 0;
    for (const Placement& placement : capture.placements)
        placed += placement.place && (placement.offset == 200 * kMss || placement.offset == 254 * kMss);
    report.expect(placed == 2, "window limit: 200 and 254 were not placed once the base reached 129");
    report.close(bench, "window limit");
}

void test_grants(Report& report) {
    window_limit(report, report.seed + 6);
    grant_walk(report, 8, 32, 100, report.seed + 1);
    grant_walk(report, 1, 1, 5, report.seed + 2);
    grant_walk(report, 128, 128, 300, report.seed + 3);
    grant_walk(report, 4, 100, 50, report.seed + 4);
    grant_walk(report, 8, 32, 6, report.seed + 5);

    Bench bench("grants random", make_settings(8, 32));
    TrafficSettings settings;
    settings.live = 16;
    settings.min_packets = 1;
    settings.max_packets = 200;
    settings.beyond = 0.1;
    settings.duplicate = 0.05;
    settings.grant_delay_min = 1;
    settings.grant_delay_max = 40;
    settings.timer = 0.005;
    settings.probe_after = 200;
    settings.messages = 150;
    Traffic traffic(bench, settings, report.seed * 13);
    report.note("16 live RPCs with many packets beyond the grant");
    report.expect(traffic.run_to_end(3000000), "grants random: traffic did not finish");
    report.close(bench, "grants random");
}

// A raise leaves the RPC ineligible, which is a change that the grant
// scheduler must hear about.
void test_grant_raise_update(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("raise update", make_settings(8, 32));
    bench.require_raise_update = true;
    std::vector<GrantUpdate> updates;
    bench.on_update = [&updates](const GrantUpdate& update, bool) { updates.push_back(update); };
    Message message = make_message(random, 9, 100, 5);
    send(bench, insert_event(message, 0, random), 2);
    for (unsigned idx = 1; idx < 8; ++idx)
        send(bench, data_event(message, idx, 0, random), 2);
    bench.idle(12);
    report.expect(!updates.empty() && updates.back().eligible, "no eligible update once the base reached the grant");

    size_t before = updates.size();
    send(bench, grant_event(9), 12);
    bool told = updates.size() > before && !updates.back().eligible;
    report.note("raise at base 8 to grant 40: %s", told ? "update with key 0 sent" : "no update sent");
    report.expect(told, "no update with key 0 after the raise made the RPC ineligible");
    report.close(bench, "directed");

    Bench busy("raise update random", make_settings(8, 32));
    busy.require_raise_update = true;
    TrafficSettings settings;
    settings.live = 16;
    settings.max_packets = 120;
    settings.messages = 100;
    settings.probe_after = 100;
    Traffic traffic(busy, settings, report.seed * 43);
    report.expect(traffic.run_to_end(2000000), "raise update random: traffic did not finish");
    report.close(busy, "random");
}

// A DATA event right behind a grant raise of its slot must meet the raised
// grant, as if the two had come one after the other.
void test_grant_then_data(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("grant then data", make_settings(8, 32));
    Capture capture(bench);
    Message message = make_message(random, 12, 400, 3);
    send(bench, insert_event(message, 0, random), 2);
    for (unsigned idx = 1; idx < 8; ++idx)
        send(bench, data_event(message, idx, 0, random), 2);

    // raise, then the packet at the old grant after 0 to 7 idle cycles
    unsigned base = 8;
    for (unsigned spacing = 0; spacing < 8; ++spacing) {
        send(bench, grant_event(12), spacing);
        unsigned limit = std::min(400u, base + 32);
        size_t mark = capture.placements.size();
        send(bench, data_event(message, base, 0, random), 12);
        bool placed = false;
        for (size_t i = mark; i < capture.placements.size(); ++i)
            placed |= capture.placements[i].place && capture.placements[i].offset == base * kMss;
        report.note("raise, then packet %u after %u idle cycles: %s", base, spacing, placed ? "placed" : "dropped");
        for (unsigned idx = base + 1; idx < limit; ++idx)
            send(bench, data_event(message, idx, 0, random), 1);
        if (!placed)
            send(bench, data_event(message, base, 0, random), 1);
        base = limit;
        bench.idle(12);
    }
    report.close(bench, "grant then data");
}

// ---------------------------------------------------------------------------
// 5. acknowledgment entries

void test_acks(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("acks", make_settings(128, 128));
    Capture capture(bench);

    // in order: an entry every 8 new packets and one at done
    Message plain = make_message(random, 1, 100, 1);
    send(bench, insert_event(plain, 0, random), 2);
    for (unsigned idx = 1; idx < 100; ++idx)
        send(bench, data_event(plain, idx, 0, random), 2);
    bench.idle(12);
    auto entries = capture.entries(plain);
    report.expect(entries.size() == 13, text("in order: %zu entries for 100 packets, expected 13", entries.size()));
    for (size_t i = 0; i < entries.size() && i < 12; ++i)
        report.expect(entries[i].base == 8 * (i + 1) && entries[i].flags == 0,
                      text("in order: entry %zu has base %u flags %u", i, entries[i].base, entries[i].flags));
    if (!entries.empty())
        report.expect(entries.back().flags == kDone && entries.back().base == 100 && entries.back().grant == 100,
                      "in order: last entry is not DONE with base and grant 100");

    // odd packets first: the entry after 8 has holes and a bitmap
    Message holes = make_message(random, 2, 40, 2);
    send(bench, insert_event(holes, 1, random), 2);
    for (unsigned idx = 3; idx < 40; idx += 2)
        send(bench, data_event(holes, idx, 0, random), 2);
    bench.idle(12);
    entries = capture.entries(holes);
    report.expect(entries.size() == 2, text("holes: %zu entries for 20 odd packets, expected 2", entries.size()));
    if (!entries.empty()) {
        const AckEntry& first = entries.front();
        Ring want;
        for (unsigned idx = 1; idx < 16; idx += 2)
            want.set(idx);
        report.expect(first.base == 0 && (first.flags & kHasBitmap) && first.bitmap == want,
                      "holes: first entry is not base 0 with HAS_BITMAP and bits 1 to 15 odd");
    }
    for (unsigned idx = 0; idx < 40; idx += 2)
        send(bench, data_event(holes, idx, 0, random), 2);
    bench.idle(12);
    entries = capture.entries(holes);
    for (const AckEntry& entry : entries)
        report.expect(bool(entry.flags & kHasBitmap) == entry.bitmap.any(), "holes: HAS_BITMAP disagrees with the bitmap");

    // ACK_REQ forces an entry and restarts the count
    Message asked = make_message(random, 3, 30, 3);
    capture.clear();
    send(bench, insert_event(asked, 0, random), 2);
    for (unsigned idx = 1; idx < 5; ++idx)
        send(bench, data_event(asked, idx, 0, random), 2);
    send(bench, data_event(asked, 5, kAckRequest, random), 2);
    for (unsigned idx = 6; idx < 14; ++idx)
        send(bench, data_event(asked, idx, 0, random), 2);
    bench.idle(12);
    entries = capture.entries(asked);
    report.expect(entries.size() == 2 && entries[0].base == 6 && entries[1].base == 14,
                  "ACK_REQ: expected entries at base 6 (request) and 14 (8 new packets later)");

    // every duplicate and every ACK_REQ repeat the current state
    size_t before = capture.entries(asked).size();
    for (unsigned i = 0; i < 5; ++i)
        send(bench, data_event(asked, 2 + i, 0, random), 1);
    send(bench, data_event(asked, 20, kAckRequest, random), 1);
    send(bench, data_event(asked, 20, kAckRequest, random), 1);
    send(bench, data_event(asked, 29, kAckRequest, random), 12);
    entries = capture.entries(asked);
    report.expect(entries.size() == before + 8, text("duplicates: %zu entries for 5 duplicates and 3 requests, expected 8",
                                                     entries.size() - before));

    // timer expiries repeat it too, apart from the fourth
    before = entries.size();
    for (unsigned i = 0; i < 3; ++i)
        send(bench, latest_timer(bench, 3));
    bench.idle(12);
    report.expect(capture.entries(asked).size() == before + 3, "timer: three expiries did not give three entries");
    before = capture.entries(asked).size();
    send(bench, latest_timer(bench, 3), 12);
    report.expect(capture.entries(asked).size() == before, "timer: the fourth expiry queued an entry");
    report.expect(!capture.completions.empty() && capture.completions.back().kind == kRxError,
                  "timer: the fourth expiry gave no RX_ERR");
    report.close(bench, "acks directed");

    Bench busy("acks random", make_settings(8, 32));
    TrafficSettings settings;
    settings.live = 24;
    settings.max_packets = 120;
    settings.ack_request = 0.1;
    settings.duplicate = 0.1;
    settings.timer = 0.02;
    settings.timer_latest = 0.5;
    settings.messages = 200;
    settings.probe_after = 100;
    Traffic traffic(busy, settings, report.seed * 17);
    report.note("24 live RPCs with requests, duplicates and expiries");
    report.expect(traffic.run_to_end(3000000), "acks random: traffic did not finish");
    report.close(busy, "acks random");
}

// ---------------------------------------------------------------------------
// 6. receiver timers

void test_timers(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("timers", make_settings(8, 32, 7), 3, 65500);
    Capture capture(bench);
    Message message = make_message(random, 20, 50, 1);

    send(bench, insert_event(message, 0, random));
    Event first = latest_timer(bench, 20);
    send(bench, data_event(message, 1, 0, random));
    Event second = latest_timer(bench, 20);

    // the arm of packet 0 is stale once packet 1 re-armed
    size_t before = capture.acks.size();
    send(bench, first, 12);
    report.expect(capture.acks.size() == before, "a stale expiry queued an entry");

    // three expiries, then a new packet clears the count
    send(bench, second);
    for (unsigned i = 0; i < 2; ++i)
        send(bench, latest_timer(bench, 20));
    Event left = latest_timer(bench, 20);
    send(bench, data_event(message, 2, 0, random));
    send(bench, left, 12);
    for (unsigned i = 0; i < 3; ++i)
        send(bench, latest_timer(bench, 20));
    bench.idle(12);
    report.expect(capture.completions.empty(), "an RPC was aborted although a new packet came between expiries");
    report.expect(capture.entries(message).size() == 6, text("%zu entries for six live expiries, expected 6",
                                                            capture.entries(message).size()));

    // a duplicate and an expiry on consecutive cycles: the expiry counts
    Event fourth = latest_timer(bench, 20);
    send(bench, data_event(message, 1, 0, random));
    send(bench, fourth, 12);
    report.expect(capture.completions.size() == 1 && capture.completions[0].kind == kRxError,
                  "the fourth expiry in a row gave no RX_ERR");
    if (!capture.completions.empty())
        report.expect(capture.completions[0].rpc == message.rpc && capture.completions[0].buffer == message.buffer,
                      "RX_ERR names the wrong RPC or buffer");

    // late packet of the aborted RPC, expiry of a dead slot
    before = capture.acks.size();
    send(bench, data_event(message, 3, 0, random), 12);
    report.expect(capture.acks.size() == before + 1 && capture.acks.back().flags == (kDone | kAbort) &&
                      capture.acks.back().base == 3 && capture.acks.back().grant == 3,
                  "a packet after the abort was not answered with DONE, ABORT and base 3");
    before = capture.acks.size();
    send(bench, timer_event(20, bench.reference().slot(20).arms), 12);
    report.expect(capture.acks.size() == before, "an expiry of an aborted slot queued an entry");

    // a new packet and an expiry of its old arm on consecutive cycles: stale
    Message reuse = make_message(random, 20, 30, 2);
    send(bench, insert_event(reuse, 0, random));
    Event older = latest_timer(bench, 20);
    send(bench, data_event(reuse, 1, 0, random));
    send(bench, older, 12);
    report.expect(capture.entries(reuse).empty(), "an expiry right behind a new packet was not ignored");
    report.close(bench, "timers directed");

    Bench busy("timers random", make_settings(8, 32, 20), 2, 60000);
    TrafficSettings settings;
    settings.live = 32;
    settings.max_packets = 80;
    settings.timer = 0.08;
    settings.timer_latest = 0.7;
    settings.duplicate = 0.1;
    settings.abandon = 0.05;
    settings.messages = 400;
    settings.probe_after = 60;
    Traffic traffic(busy, settings, report.seed * 19);
    report.note("32 live RPCs with frequent expiries, 2 cycles a tick");
    report.expect(traffic.run_to_end(3000000), "timers random: traffic did not finish");
    report.note("%llu completed, %llu aborted", (unsigned long long)traffic.completed(),
                (unsigned long long)traffic.aborted());
    report.expect(traffic.aborted() > 0, "timers random: no RPC reached its fourth expiry");
    report.close(busy, "timers random");
}

// a sender held at its grant probes with packet 7, a duplicate with ACK_REQ
void test_grant_wait_probes(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("grant wait", make_settings(8, 32));
    Capture capture(bench);
    Message message = make_message(random, 30, 64, 1);

    report.note("packets 0 to 7 use the unscheduled grant, and no raise follows");
    send(bench, insert_event(message, 0, random));
    for (unsigned idx = 1; idx < 8; ++idx)
        send(bench, data_event(message, idx, 0, random));

    report.note("three expiries and a probe, five times over");
    for (unsigned round = 0; round < 5; ++round) {
        for (unsigned i = 0; i < 3; ++i)
            send(bench, latest_timer(bench, 30));
        send(bench, data_event(message, 7, kAckRequest | kRetransmit, random), 12);
    }
    report.expect(capture.completions.empty(), "an RPC whose sender probes at its grant was aborted");
    auto entries = capture.entries(message);
    report.expect(entries.size() == 21, text("%zu entries for 15 expiries and 5 probes, expected 21", entries.size()));
    for (const AckEntry& entry : entries)
        if (entry.base != 8 || entry.grant != 8 || entry.flags != 0) {
            report.expect(false, "an entry of the waiting RPC is not base 8, grant 8, no flags: " + entry.text());
            break;
        }

    report.note("a probe, then the expiry of the arm before it on the next cycle");
    Event superseded = latest_timer(bench, 30);
    send(bench, data_event(message, 7, kAckRequest | kRetransmit, random));
    send(bench, superseded, 12);

    report.note("an expiry, then a probe on the next cycle");
    for (unsigned i = 0; i < 2; ++i)
        send(bench, latest_timer(bench, 30));
    send(bench, latest_timer(bench, 30));
    send(bench, data_event(message, 7, kAckRequest | kRetransmit, random), 12);
    report.expect(capture.completions.empty(), "a probe on the cycle after the third expiry did not clear the count");

    report.note("the sender falls silent: the fourth expiry aborts");
    for (unsigned i = 0; i < 3; ++i)
        send(bench, latest_timer(bench, 30));
    report.expect(capture.completions.empty(), "aborted before the fourth expiry after the last probe");
    send(bench, latest_timer(bench, 30), 12);
    report.expect(capture.completions.size() == 1 && capture.completions[0].kind == kRxError,
                  "no RX_ERR at the fourth expiry without a probe");
    report.close(bench, "grant wait");
}

// ---------------------------------------------------------------------------
// 7. done-table hits and failed allocations

void test_done_hit_no_slot(Report& report) {
    std::mt19937_64 random(report.seed);
    Bench bench("done hits", make_settings(8, 32));
    Capture capture(bench);

    Message done = make_message(random, 0, 20, 1);
    done.final_count = 20;
    Event hit = done_hit_event(done, 4, random);
    send(bench, hit, 12);
    report.expect(capture.acks.size() == 1 && capture.acks[0].flags == kDone && capture.acks[0].base == 20 &&
                      capture.acks[0].grant == 20 && !capture.acks[0].bitmap.any(),
                  "done hit: expected one entry with DONE and base and grant 20");
    report.expect(capture.placements.size() == 1 && !capture.placements[0].place &&
                      capture.placements[0].handle == hit.handle && capture.placements[0].length == hit.length,
                  "done hit: expected one drop with the event's handle and length");

    // abort outcome
    Message failed = make_message(random, 0, 20, 2);
    failed.final_count = 5;
    failed.aborted = true;
    capture.clear();
    send(bench, done_hit_event(failed, 9, random), 12);
    report.expect(capture.acks.size() == 1 && capture.acks[0].flags == (kDone | kAbort) && capture.acks[0].base == 5,
                  "done hit of an aborted RPC: expected DONE and ABORT with base 5");
    report.expect(capture.completions.empty(), "done hit gave a completion");

    // a new RPC too long for its buffer
    Message large = make_message(random, 0, 300, 3);
    large.final_count = 0;
    large.aborted = true;
    Event reject = done_hit_event(large, 0, random);
    reject.reject = true;
    capture.clear();
    send(bench, reject, 12);
    report.expect(capture.acks.size() == 1 && capture.acks[0].flags == (kDone | kAbort) && capture.acks[0].base == 0 &&
                      capture.acks[0].grant == 0,
                  "rejected RPC: expected DONE and ABORT with base and grant 0");
    report.expect(capture.completions.size() == 1 && capture.completions[0].kind == kRxError &&
                      capture.completions[0].buffer == large.buffer && capture.completions[0].bytes == large.bytes,
                  "rejected RPC: expected RX_ERR returning its buffer");

    // no slot: a drop and nothing else
    capture.clear();
    Event none = no_slot_event(random);
    send(bench, none, 12);
    report.expect(capture.placements.size() == 1 && !capture.placements[0].place && capture.acks.empty() &&
                      capture.completions.empty(),
                  "no slot: expected one drop and nothing else");

    // a slot that was never allocated: a drop, counted as stale
    capture.clear();
    Message nobody = make_message(random, 2000, 4, 5);
    send(bench, data_event(nobody, 1, kAckRequest, random), 12);
    report.expect(capture.placements.size() == 1 && !capture.placements[0].place && capture.acks.empty(),
                  "unallocated slot: expected one drop and no entry");
    report.expect(bench.counters().stale == 1, "unallocated slot: cnt_stale is not 1");

    // two rejects back to back
    capture.clear();
    send(bench, reject);
    send(bench, reject, 12);
    report.expect(capture.completions.size() == 2, "two rejects did not give two RX_ERR completions");

    // a duplicate on the cycle after the completing packet
    Message short_one = make_message(random, 33, 3, 4);
    capture.clear();
    send(bench, insert_event(short_one, 0, random), 2);
    send(bench, data_event(short_one, 1, 0, random), 2);
    send(bench, data_event(short_one, 2, 0, random));
    send(bench, data_event(short_one, 2, 0, random));
    send(bench, data_event(short_one, 0, kAckRequest, random), 12);
    auto entries = capture.entries(short_one);
    report.expect(capture.completions.size() == 1, text("completion then duplicates: %zu completions, expected 1",
                                                        capture.completions.size()));
    report.expect(entries.size() == 3 && std::all_of(entries.begin(), entries.end(), [](const AckEntry& entry) {
                      return entry.flags == kDone && entry.base == 3 && entry.grant == 3;
                  }),
                  "completion then duplicates: expected three DONE entries with base and grant 3");
    report.close(bench, "directed");

    Bench busy("done hits random", make_settings(8, 32));
    TrafficSettings settings;
    settings.live = 64;
    settings.max_packets = 30;
    settings.no_slot = 0.05;
    settings.late = 0.8;
    settings.timer = 0.02;
    settings.timer_latest = 0.6;
    settings.messages = 800;
    Traffic traffic(busy, settings, report.seed * 23);
    report.note("64 live RPCs with late packets and failed allocations");
    report.expect(traffic.run_to_end(3000000), "done hits random: traffic did not finish");
    report.close(busy, "done hits random");
}

// ---------------------------------------------------------------------------
// 8. full outputs

void test_outputs_full(Report& report) {
    Bench bench("full", make_settings(8, 32));
    std::mt19937_64 random(report.seed * 29);
    bench.full = [&random](uint64_t cycle) -> unsigned {
        if (cycle % 5000 < 300)
            return 0x1FF;
        unsigned mask = 0;
        for (unsigned bit = 0; bit < 9; ++bit)
            if (random() % 4 == 0)
                mask |= 1u << bit;
        return mask;
    };
    TrafficSettings settings;
    settings.live = 256;
    settings.max_packets = 100;
    settings.duplicate = 0.05;
    settings.ack_request = 0.05;
    settings.beyond = 0.02;
    settings.timer = 0.01;
    settings.timer_latest = 0.3;
    settings.no_slot = 0.01;
    settings.probe_after = 60;
    Traffic traffic(bench, settings, report.seed * 31);
    report.note("256 live RPCs, every output full a quarter of the time and in bursts");
    traffic.run(200000);
    const Seen& seen = bench.seen();
    report.note("%llu events, lost: %llu entries, %llu completions, %llu placements, %llu updates, %llu arms, "
                "%llu releases",
                (unsigned long long)traffic.events(), (unsigned long long)seen.lost_acks,
                (unsigned long long)seen.lost_completions, (unsigned long long)seen.lost_placements,
                (unsigned long long)seen.lost_updates, (unsigned long long)seen.lost_arms,
                (unsigned long long)seen.lost_releases);
    report.expect(seen.lost_acks && seen.lost_completions && seen.lost_placements && seen.lost_updates &&
                      seen.lost_arms && seen.lost_releases,
                  "some output never met a full input");
    report.expect(traffic.events() > 190000, "the engine took fewer than 0.95 events a cycle");
    report.expect(traffic.completed() > 500, "fewer than 500 RPCs completed");
    report.close(bench, "full");
}

// ---------------------------------------------------------------------------
// 9. core reset

void test_core_reset(Report& report) {
    Bench bench("reset", make_settings(8, 32));
    TrafficSettings settings;
    settings.live = 200;
    settings.max_packets = 100;
    settings.duplicate = 0.05;
    settings.timer = 0.01;
    settings.no_slot = 0.005;
    settings.probe_after = 200;
    Traffic traffic(bench, settings, report.seed * 37);
    std::mt19937_64 random(report.seed * 41);
    const unsigned lengths[] = {1, 2, 5, 16, 3, 40};
    for (unsigned round = 0; round < 6; ++round) {
        traffic.run(15000 + random() % 5000);
        unsigned length = lengths[round];
        report.note("core reset for %u cycles after %llu cycles of traffic", length,
                    (unsigned long long)bench.cycle());
        bench.core_reset(length, random());
        EngineCounters counters = bench.counters();
        report.expect(counters.beyond == 0 && counters.malformed == 0 && counters.lost_acks == 0,
                      "counters are not zero after reset");

        // the first cycle after the reset carries an event
        traffic.restart();
        uint64_t events = traffic.events();
        traffic.cycle();
        report.expect(traffic.events() == events + 1, "no event in the first cycle after reset");
    }
    traffic.run(20000);
    report.note("%llu completed, %llu aborted", (unsigned long long)traffic.completed(),
                (unsigned long long)traffic.aborted());
    report.close(bench, "reset");
}

}  // namespace

std::vector<Test> all_tests() {
    return {
        {"single_rpcs", test_single_rpcs},
        {"same_slot_back_to_back", test_same_slot_back_to_back},
        {"window_edge_after_advance", test_window_edge_after_advance},
        {"window_edge_consecutive", test_window_edge_consecutive},
        {"interleaved_2048", test_interleaved},
        {"grants", test_grants},
        {"grant_raise_update", test_grant_raise_update},
        {"grant_then_data", test_grant_then_data},
        {"acks", test_acks},
        {"timers", test_timers},
        {"grant_wait_probes", test_grant_wait_probes},
        {"done_hit_no_slot", test_done_hit_no_slot},
        {"outputs_full", test_outputs_full},
        {"core_reset", test_core_reset},
    };
}

}  // namespace inbound
