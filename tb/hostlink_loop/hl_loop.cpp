// Host-link loopback bench
#include <algorithm>
#include <chrono>
#include <cstdio>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "Vhl_loop_top.h"
#include "core_fixture.hpp"
#include "host_link.hpp"
#include "runner.hpp"
#include "verilated.h"

namespace tb {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;
constexpr double kFlitPs = 16.0 * 20000.0 / 3.0;
constexpr unsigned kLockFlits = 64;
constexpr unsigned kQuickRelockFlits = 128;
constexpr unsigned kBitsPerFlit = 64;
constexpr uint64_t kTrainLockLimit = 525 * kUs;

// What the lanes carry in place of the host's flits
enum class Filler { None, Zero, Idle };

struct Bench {
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhl_loop_top> top;
    HostMemory memory;
    std::unique_ptr<HostLink> host;
    std::unique_ptr<CoreFixture> core;
    std::vector<std::string> failures;
    std::string name;
    uint64_t now = 0;
    uint64_t next_clk25 = 0;
    bool last_core_clk = false;
    bool last_nic_locked = false;
    unsigned nic_lock_losses = 0;
    uint64_t nic_lock_lost_at = 0;
    uint64_t nic_relocked_at = 0;
    bool verbose = true;

    // lane filler, one bit a forwarded-clock edge
    Filler filler = Filler::None;
    uint64_t filler_bit = 0;
    uint64_t filler_end_bit = 0;
    uint64_t filler_end_time = 0;
    bool filler_rxc = false;
    uint16_t filler_lanes = 0;
    Flit filler_flit;
    std::mt19937 filler_random{7};

    Bench(const std::string& test_name, const HostLinkConfig& config, uint32_t seed) : name(test_name) {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vhl_loop_top>(context.get());
        host = std::make_unique<HostLink>(config, memory);
        host->log = [this](const std::string& text) { note(text); };
        core = std::make_unique<CoreFixture>(*top, memory, seed * 7919u + 1);
        top->rst_n_pin = 0;
        top->clk25_pin = 0;
        top->hl_rxc = 0;
        top->hl_rxd = 0;
    }

    void note(const std::string& text) {
        if (verbose)
            std::printf("  [%s %7.2f us] %s\n", name.c_str(), now / double(kUs), text.c_str());
    }

    void fail(const std::string& text) {
        failures.push_back(text);
        note("FAIL: " + text);
    }

    // Advance to the earlier of the next harness edge and the model's next time slot
    void step() {
        uint64_t next = std::min(next_clk25, host->next_event());
        if (top->eventsPending())
            next = std::min(next, top->nextTimeSlot());
        now = next;
        context->time(now);

        if (now == next_clk25) {
            top->clk25_pin = !top->clk25_pin;
            next_clk25 += 20 * kNs;
            if (now >= 1 * kUs)
                top->rst_n_pin = 1;
        }
        uint8_t rxc;
        uint16_t rxd;
        host->drive(now, rxc, rxd);
        if (filler != Filler::None)
            fill_lanes(rxc, rxd);
        top->hl_rxc = rxc;
        top->hl_rxd = rxd;
        top->eval();
        host->observe(now, top->hl_txc, top->hl_txd);

        bool core_clk = top->core_clk;
        if (last_core_clk && !core_clk) {
            core->falling_edge();
            top->eval();
            core->predict();
        }
        last_core_clk = core_clk;

        // Note every change of the NIC's lock
        bool nic_locked = top->hl_locked;
        if (last_nic_locked && !nic_locked) {
            ++nic_lock_losses;
            nic_lock_lost_at = now;
            note("NIC receiver lost lock");
        } else if (!last_nic_locked && nic_locked) {
            nic_relocked_at = now;
            note("NIC receiver locked");
        }
        last_nic_locked = nic_locked;
    }

    // Replace the host's lane bits for the given number of whole flits
    void hold_lanes(Filler kind, uint64_t flits) {
        filler = kind;
        filler_bit = 0;
        filler_end_bit = flits * kBitsPerFlit;
        filler_rxc = false;
        filler_lanes = 0;
    }

    // Each edge of the forwarded clock starts the next filler bit. The host's
    // own flits run on underneath, so its next flit follows the last filler
    // flit without a break.
    void fill_lanes(uint8_t rxc, uint16_t& rxd) {
        if (bool(rxc) != filler_rxc) {
            filler_rxc = rxc;
            if (filler_bit == filler_end_bit) {
                filler = Filler::None;
                filler_end_time = now;
                note("lane filler ends, host flits from here");
                return;
            }
            unsigned slot = unsigned(filler_bit % kBitsPerFlit);
            if (slot == 0)
                filler_flit = next_filler_flit();
            uint64_t word = filler_flit.word(slot / 4);
            filler_lanes = 0;
            for (unsigned lane = 0; lane < 10; ++lane)
                filler_lanes |= uint16_t(((word >> (4 * lane + 3 - slot % 4)) & 1) << lane);
            ++filler_bit;
        }
        rxd = filler_lanes;
    }

    // Zeros, or an IDLE flit without credits, sequence number or payload
    Flit next_filler_flit() {
        Flit flit;
        if (filler == Filler::Zero)
            return flit;
        FlitHeader header;
        header.kind = FlitKind::Idle;
        header.ack = uint8_t(filler_random());
        header.retrain = filler_random() & 1;
        flit.set_header(header.pack());
        flit.seal();
        return flit;
    }

    void run_for(uint64_t duration) {
        uint64_t end = now + duration;
        while (now < end)
            step();
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout) {
        uint64_t end = now + timeout;
        uint64_t poll = now;
        while (now < end) {
            step();
            if (now >= poll) {
                poll = now + 100 * kNs;
                if (done())
                    return true;
            }
        }
        return done();
    }

    bool link_up() const { return top->hl_locked && host->partner_ready() && host->credits_from_nic()[0] > 0; }

    bool bring_up(uint64_t timeout = 1500 * kUs) {
        if (!run_until([this] { return link_up(); }, timeout)) {
            fail("link not up after " + std::to_string(timeout / kUs) + " us (NIC locked " +
                 std::to_string(int(top->hl_locked)) + ", host locked " + std::to_string(int(host->locked())) +
                 ", host sending data " + std::to_string(int(host->data_mode())) + ")");
            return false;
        }
        note("link up, host locked at " + std::to_string(host->lock_time() / kNs) + " ns");
        return true;
    }
};

// Traffic of one test and its checks

struct Traffic {
    unsigned writes = 0;
    unsigned reads = 0;
    unsigned registers = 0;
    std::vector<uint8_t> read_tags;
    std::vector<uint16_t> register_writes;
};

void start_traffic(Bench& bench, Traffic& traffic, std::mt19937& random) {
    for (unsigned i = 0; i < traffic.writes; ++i) {
        unsigned length = 1 + random() % 32;
        uint64_t address = 0x100000 + 0x400ull * i + random() % 8;
        bench.core->queue_write(address, length, random() % 8);
    }
    for (unsigned i = 0; i < traffic.reads; ++i)
        bench.core->queue_read(0x8000000 + 0x200ull * (random() % 4096) + random() % 8, 1 + random() % 32);
    for (unsigned i = 0; i < traffic.registers; ++i) {
        uint16_t address = uint16_t(4 * (random() % 64));
        if (random() % 3 == 0) {
            traffic.read_tags.push_back(bench.host->reg_read(address));
        } else {
            bench.host->reg_write(address, random());
            traffic.register_writes.push_back(address);
        }
    }
}

bool traffic_done(Bench& bench, const Traffic& traffic) {
    return bench.core->idle() && bench.host->transactions_waiting() == 0 &&
           bench.host->writes.size() >= bench.core->sent_writes.size() &&
           bench.host->responses.size() >= traffic.read_tags.size() &&
           bench.core->requests.size() >= traffic.registers;
}

bool same_write(const MemWriteRecord& seen, const SentWrite& sent) {
    if (seen.header.pack() != sent.words[0] || seen.data.size() + 1 != sent.words.size())
        return false;
    return std::equal(seen.data.begin(), seen.data.end(), sent.words.begin() + 1);
}

// Delivery in order and exactly once, both ways
void check_traffic(Bench& bench, const Traffic& traffic) {
    auto& host = *bench.host;
    auto& core = *bench.core;

    // NIC to host memory writes. After a core reset the writes accepted before
    // it may lose a tail, but never a middle entry, and nothing may repeat.
    size_t seen = 0;
    size_t sent = 0;
    while (sent < core.sent_writes.size()) {
        if (seen < host.writes.size() && same_write(host.writes[seen], core.sent_writes[sent])) {
            ++seen;
            ++sent;
            continue;
        }
        unsigned epoch = core.sent_writes[sent].resets_before;
        if (epoch < core.resets()) {
            while (sent < core.sent_writes.size() && core.sent_writes[sent].resets_before == epoch)
                ++sent;
            continue;
        }
        bench.fail("memory write " + std::to_string(sent) + " of " + std::to_string(core.sent_writes.size()) +
                   " missing or out of order at the host (host saw " + std::to_string(host.writes.size()) + ")");
        break;
    }
    if (seen != host.writes.size())
        bench.fail("host saw " + std::to_string(host.writes.size() - seen) + " memory writes it should not have");

    // Every read of the current epoch completes once
    if (core.completed_reads.size() + core.abandoned_reads != traffic.reads)
        bench.fail(std::to_string(core.completed_reads.size()) + " reads completed and " +
                   std::to_string(core.abandoned_reads) + " abandoned, of " + std::to_string(traffic.reads));

    // Host to NIC register requests
    size_t writes_seen = 0;
    size_t reads_seen = 0;
    for (const RegisterRequest& request : core.requests)
        (request.write ? writes_seen : reads_seen)++;
    if (writes_seen != traffic.register_writes.size() || reads_seen != traffic.read_tags.size())
        bench.fail("register bus saw " + std::to_string(writes_seen) + " writes and " + std::to_string(reads_seen) +
                   " reads, host sent " + std::to_string(traffic.register_writes.size()) + " and " +
                   std::to_string(traffic.read_tags.size()));

    // Writes and reads each keep their order, with every tag once
    std::vector<uint8_t> read_order;
    std::vector<uint16_t> write_order;
    for (const RegisterRequest& request : core.requests) {
        if (request.write)
            write_order.push_back(request.address);
        else
            read_order.push_back(request.tag);
    }
    if (write_order != traffic.register_writes)
        bench.fail("register writes reached the bus out of order or changed");
    if (read_order != traffic.read_tags)
        bench.fail("register reads reached the bus out of order or changed");

    // Each read answered once, in order, with the data the register block returned
    std::vector<const RegisterRequest*> executed;
    for (const RegisterRequest& request : core.requests)
        if (!request.write)
            executed.push_back(&request);
    if (host.responses.size() != executed.size()) {
        bench.fail(std::to_string(host.responses.size()) + " register responses for " +
                   std::to_string(executed.size()) + " reads");
    } else {
        for (size_t i = 0; i < executed.size(); ++i) {
            const RegisterResponse& response = host.responses[i];
            if (response.tag != executed[i]->tag || response.address != executed[i]->address ||
                response.data != executed[i]->returned) {
                char text[160];
                std::snprintf(text, sizeof text,
                              "register response %zu: tag %u addr 0x%04x data 0x%08x, expected tag %u addr 0x%04x "
                              "data 0x%08x",
                              i, response.tag, response.address, response.data, executed[i]->tag,
                              executed[i]->address, executed[i]->returned);
                bench.fail(text);
                break;
            }
        }
    }
}

void check_clean(Bench& bench) {
    for (const std::string& text : bench.host->errors)
        bench.fail("host: " + text);
    for (const std::string& text : bench.core->errors)
        bench.fail("core fixture: " + text);
    if (bench.top->hl_fault)
        bench.fail("NIC reports hl_fault");
}

void report_counters(Bench& bench) {
    const HostLinkCounters& c = bench.host->counters();
    char text[400];
    std::snprintf(text, sizeof text,
                  "host flits sent %lu (data %lu, replayed %lu, corrupted %lu), received %lu (accepted %lu, CRC "
                  "errors %lu, gaps %lu, duplicates %lu), NAKs sent %lu received %lu, timer replays %lu, locks %lu, "
                  "lock losses %lu",
                  c.flits_sent, c.data_flits_sent, c.flits_replayed, c.corrupted_sent, c.flits_received,
                  c.data_flits_accepted, c.crc_errors, c.sequence_gaps, c.duplicates, c.naks_sent, c.naks_received,
                  c.replays_on_timer, c.locks, c.lock_losses);
    bench.note(text);
}

HostLinkConfig bench_config() {
    HostLinkConfig config;
    config.lane_skew_ps = {{0, 410, 2150, 5230, 930, 3470, 1290, 6980, 260, 4400}};
    return config;
}

double flit_times(uint64_t duration) { return double(duration) / kFlitPs; }

// Break the NIC's lock with a burst of bad flits
bool break_nic_lock(Bench& bench) {
    bench.host->corrupt_outgoing(6);
    if (!bench.run_until([&] { return !bench.top->hl_locked; }, 20 * kUs)) {
        bench.fail("NIC kept its lock through 6 bad flits");
        return false;
    }
    return true;
}

// A quick relock counts 64 TRAIN flits and must finish within 128 flit times
void check_quick_relock(Bench& bench, uint64_t lost, uint64_t relocked) {
    double flits = flit_times(relocked - lost);
    char text[160];
    std::snprintf(text, sizeof text, "NIC relocked %.1f flit times (%lu ns) after losing lock", flits,
                  (unsigned long)((relocked - lost) / kNs));
    bench.note(text);
    if (flits > kQuickRelockFlits)
        bench.fail(std::string(text) + ", beyond the quick relock limit of 128");
    else if (flits < kLockFlits)
        bench.fail(std::string(text) + ", before 64 TRAIN flits could arrive");
}

// Lanes at 0 or unsequenced IDLE flits after reset, then TRAIN flits
void late_train_test(Bench& bench, Filler kind, uint64_t filler_time = 200 * kUs) {
    const uint64_t filler_flits = uint64_t(filler_time / kFlitPs);
    bench.hold_lanes(kind, filler_flits);
    bench.note(std::string("lanes carry ") + (kind == Filler::Zero ? "zeros" : "random unsequenced IDLE flits") +
               " for " + std::to_string(filler_flits) + " flit times");
    if (!bench.run_until([&] { return bench.filler == Filler::None; }, filler_time + 50 * kUs)) {
        bench.fail("lane filler did not end");
        return;
    }
    uint64_t train_start = bench.filler_end_time;
    if (bench.top->hl_locked) {
        bench.fail("NIC locked before any TRAIN flit arrived");
        return;
    }

    // Wait past the bound, so that a late lock still gives its time
    if (!bench.run_until([&] { return bool(bench.top->hl_locked); }, 2 * kTrainLockLimit)) {
        bench.fail("NIC not locked " + std::to_string(2 * kTrainLockLimit / kUs) + " us after the first TRAIN flit");
        return;
    }
    uint64_t lock_time = bench.nic_relocked_at - train_start;
    char text[120];
    std::snprintf(text, sizeof text, "NIC locked %.1f us after the first TRAIN flit", double(lock_time) / kUs);
    bench.note(text);
    if (lock_time > kTrainLockLimit)
        bench.fail(std::string(text) + ", beyond the bound of " + std::to_string(kTrainLockLimit / kUs) + " us");
    if (!bench.bring_up(200 * kUs))
        return;
    check_clean(bench);
}

// Run mixed traffic with an action part way through, then check it all
void traffic_test(Bench& bench, Traffic& traffic, uint32_t seed, const std::function<void(Bench&)>& during,
                  uint64_t timeout = 1500 * kUs) {
    if (!bench.bring_up())
        return;
    bench.run_for(20 * kUs);
    auto credits = bench.host->credits_from_nic();
    auto used = bench.host->credits_used();
    std::mt19937 random(seed);
    start_traffic(bench, traffic, random);
    if (during)
        during(bench);
    if (!bench.run_until([&] { return traffic_done(bench, traffic); }, timeout))
        bench.fail("traffic did not drain within " + std::to_string(timeout / kUs) + " us (fixture idle " +
                   std::to_string(bench.core->idle()) + ", host waiting " +
                   std::to_string(bench.host->transactions_waiting()) + ", writes " +
                   std::to_string(bench.host->writes.size()) + "/" +
                   std::to_string(bench.core->sent_writes.size()) + ", responses " +
                   std::to_string(bench.host->responses.size()) + "/" + std::to_string(traffic.read_tags.size()) +
                   ", reads " + std::to_string(bench.core->completed_reads.size()) + "/" +
                   std::to_string(traffic.reads) + ")");
    bench.run_for(20 * kUs);
    check_traffic(bench, traffic);

    // Every credit comes back once the traffic has drained
    auto credits_after = bench.host->credits_from_nic();
    auto used_after = bench.host->credits_used();
    for (unsigned cls = 0; cls < kClasses; ++cls) {
        uint64_t before = credits[cls] - used[cls];
        uint64_t after = credits_after[cls] - used_after[cls];
        if (before != after)
            bench.fail("NIC holds " + std::to_string(after) + " words of class " + std::to_string(cls) +
                       " free after the traffic, " + std::to_string(before) + " before it");
    }
    check_clean(bench);
    report_counters(bench);
}

// Tests

struct Test {
    const char* name;
    std::function<HostLinkConfig()> config;
    std::function<void(Bench&)> body;
};

std::vector<Test> tests() {
    std::vector<Test> list;

    list.push_back({"train_lock_skew", bench_config, [](Bench& bench) {
                        if (!bench.bring_up())
                            return;
                        if (bench.host->lock_time() > 600 * kUs)
                            bench.fail("host locked only at " + std::to_string(bench.host->lock_time() / kUs) + " us");
                        bench.run_for(20 * kUs);
                        if (!bench.top->hl_locked || !bench.host->locked())
                            bench.fail("lock lost while idle");
                        auto credits = bench.host->credits_from_nic();
                        bench.note("NIC returned credits RW " + std::to_string(credits[0]) + ", RRQ " +
                                   std::to_string(credits[1]) + ", RC " + std::to_string(credits[2]));
                        for (unsigned cls = 0; cls < kClasses; ++cls)
                            if (credits[cls] == 0)
                                bench.fail("no credit of class " + std::to_string(cls) + " after lock");
                        check_clean(bench);
                        report_counters(bench);
                    }});

    list.push_back({"train_after_zero_lanes", bench_config,
                    [](Bench& bench) { late_train_test(bench, Filler::Zero); }});

    list.push_back({"train_after_idle_flits", bench_config,
                    [](Bench& bench) { late_train_test(bench, Filler::Idle); }});

    list.push_back({"train_clean_after_idle_seed2",
                    [] {
                        HostLinkConfig config = bench_config();
                        config.seed = 2;
                        return config;
                    },
                    [](Bench& bench) { late_train_test(bench, Filler::Idle); }});

    list.push_back({"train_skewed_after_long_idle",
                    [] {
                        HostLinkConfig config = bench_config();
                        config.lane_skew_ps.fill(3000);
                        return config;
                    },
                    [](Bench& bench) { late_train_test(bench, Filler::Idle, 218 * kUs); }});

    list.push_back({"train_spec_format", bench_config, [](Bench& bench) {
                        if (!bench.bring_up())
                            return;
                        const HostLinkCounters& c = bench.host->counters();
                        bench.note("host received " + std::to_string(c.partner_train_flits) + " TRAIN flits, " +
                                   std::to_string(c.partner_train_unlocked_flits) + " of them TRAIN-U");
                        if (c.partner_train_unlocked_flits == 0)
                            bench.fail("NIC sent no TRAIN-U while its receiver was unlocked");

                        // Retrain the host alone, so the NIC must answer with TRAIN-L
                        bench.run_for(10 * kUs);
                        uint64_t train = c.partner_train_flits;
                        uint64_t unlocked = c.partner_train_unlocked_flits;
                        bench.host->retrain_host();
                        if (!bench.run_until([&] { return bench.link_up() && bench.host->locked(); }, 200 * kUs)) {
                            bench.fail("host receiver not locked again within 200 us of its retrain");
                            return;
                        }
                        bench.note("NIC answered the host's retrain with " +
                                   std::to_string(c.partner_train_flits - train) + " TRAIN flits");
                        if (c.partner_train_unlocked_flits != unlocked)
                            bench.fail("NIC sent TRAIN-U while its own receiver stayed locked");
                        if (bench.nic_lock_losses != 0)
                            bench.fail("NIC lost lock while only the host retrained");
                        check_clean(bench);
                    }});

    list.push_back({"credit_grant_spec", bench_config, [](Bench& bench) {
                        if (!bench.bring_up())
                            return;
                        bench.run_for(20 * kUs);
                        auto credits = bench.host->credits_from_nic();
                        const uint64_t expected[kClasses] = {256, 256, 512};
                        for (unsigned cls = 0; cls < kClasses; ++cls)
                            if (credits[cls] != expected[cls])
                                bench.fail("NIC returned " + std::to_string(credits[cls]) + " words of class " +
                                           std::to_string(cls) + " after lock, specified " +
                                           std::to_string(expected[cls]));
                        check_clean(bench);
                    }});

    list.push_back({"credit_only_flits", bench_config, [](Bench& bench) {
                        // Corrupt the first two credit returns, which must be replayed and counted once
                        bench.host->corrupt_incoming_sequenced(2);
                        if (!bench.bring_up())
                            return;
                        bench.run_for(20 * kUs);
                        const HostLinkCounters& c = bench.host->counters();
                        bench.note(std::to_string(c.credit_flits_accepted) + " credit-only IDLE flits accepted, " +
                                   std::to_string(c.credit_flits_corrupted) + " corrupted on the way");
                        if (c.credit_flits_corrupted != 2)
                            bench.fail(std::to_string(c.credit_flits_corrupted) +
                                       " of the first two sequenced flits were credit-only IDLE flits");
                        auto credits = bench.host->credits_from_nic();
                        const uint64_t expected[kClasses] = {256, 256, 512};
                        for (unsigned cls = 0; cls < kClasses; ++cls)
                            if (credits[cls] != expected[cls])
                                bench.fail("NIC returned " + std::to_string(credits[cls]) + " words of class " +
                                           std::to_string(cls) + " across the replay, specified " +
                                           std::to_string(expected[cls]));
                        check_clean(bench);
                    }});

    list.push_back({"register_access", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.registers = 400;
                        traffic_test(bench, traffic, 11, nullptr);
                    }});

    list.push_back({"memory_write", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 300;
                        traffic_test(bench, traffic, 12, nullptr);
                    }});

    list.push_back({"memory_read", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.reads = 300;
                        traffic_test(bench, traffic, 13, nullptr);
                    }});

    list.push_back({"mixed_traffic", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 200;
                        traffic.reads = 200;
                        traffic.registers = 200;
                        traffic_test(bench, traffic, 14, nullptr);
                    }});

    list.push_back({"credit_backpressure",
                    [] {
                        HostLinkConfig config = bench_config();
                        config.host_buffer = {{40, 2, 2}};
                        return config;
                    },
                    [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 150;
                        traffic.reads = 100;
                        traffic.registers = 150;
                        traffic_test(bench, traffic, 15, nullptr);
                    }});

    list.push_back({"crc_to_nic", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 150;
                        traffic.reads = 150;
                        traffic.registers = 300;
                        traffic_test(bench, traffic, 16, [](Bench& b) {
                            for (int i = 0; i < 10; ++i) {
                                b.run_for(12 * kUs);
                                b.host->corrupt_outgoing(1);
                            }
                        });
                        if (bench.host->counters().naks_received < 10)
                            bench.fail(std::to_string(bench.host->counters().naks_received) +
                                       " NAKs for 10 isolated bad flits");
                        if (bench.nic_lock_losses != 0)
                            bench.fail("NIC lost lock on isolated CRC errors");
                    }});

    list.push_back({"crc_to_host", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 800;
                        traffic.reads = 100;
                        traffic.registers = 100;
                        traffic_test(bench, traffic, 17, [](Bench& b) {
                            for (int i = 0; i < 10; ++i) {
                                b.run_for(12 * kUs);
                                b.host->corrupt_incoming_sequenced(1);
                            }
                        });
                        const HostLinkCounters& c = bench.host->counters();
                        bench.note("longest recovery " + std::to_string(c.longest_recovery_flits) + " flit times");
                        if (c.sequenced_flits_corrupted != 10)
                            bench.fail("only " + std::to_string(c.sequenced_flits_corrupted) +
                                       " of 10 losses hit a sequenced flit during the traffic");

                        // Only a replay on the NAK recovers a loss well before the 1,024-flit timer
                        if (c.longest_recovery_flits > 64)
                            bench.fail("a lost flit took " + std::to_string(c.longest_recovery_flits) +
                                       " flit times to arrive after the host's NAK");
                        if (bench.host->counters().lock_losses != 0)
                            bench.fail("host lost lock on isolated CRC errors");
                    }});

    list.push_back({"replay_timer", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 200;
                        traffic.registers = 50;
                        traffic_test(bench, traffic, 18, [](Bench& b) {
                            for (int i = 0; i < 3; ++i) {
                                b.run_for(8 * kUs);
                                b.host->lose_incoming(1);
                            }
                        });
                    }});

    list.push_back({"retrain_crc_burst", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 300;
                        traffic.reads = 150;
                        traffic.registers = 300;
                        traffic_test(
                            bench, traffic, 19,
                            [](Bench& b) {
                                b.run_for(10 * kUs);
                                b.host->corrupt_outgoing(6);
                                if (!b.run_until([&] { return !b.top->hl_locked; }, 20 * kUs))
                                    b.fail("NIC kept its lock through 6 bad flits");
                            },
                            2000 * kUs);
                        if (!bench.top->hl_locked)
                            bench.fail("NIC not locked again");
                    }});

    list.push_back({"retrain_clock_stop", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 300;
                        traffic.reads = 150;
                        traffic.registers = 300;
                        traffic_test(
                            bench, traffic, 20,
                            [](Bench& b) {
                                b.run_for(10 * kUs);
                                b.host->stop_clock(b.now, 3 * kUs);
                                if (!b.run_until([&] { return !b.top->hl_locked; }, 20 * kUs))
                                    b.fail("NIC kept its lock through a 3 us clock stop");
                            },
                            2000 * kUs);
                        if (!bench.top->hl_locked)
                            bench.fail("NIC not locked again");
                    }});

    list.push_back({"retrain_host_side", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 300;
                        traffic.reads = 150;
                        traffic.registers = 300;
                        traffic_test(
                            bench, traffic, 21,
                            [](Bench& b) {
                                b.run_for(10 * kUs);
                                b.host->retrain_host();
                            },
                            2000 * kUs);
                        if (bench.host->counters().locks < 2)
                            bench.fail("host receiver did not lock again");
                    }});

    list.push_back({"retrain_quick_relock", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 100;
                        traffic.registers = 100;
                        traffic_test(
                            bench, traffic, 24,
                            [](Bench& b) {
                                b.run_for(10 * kUs);
                                if (!break_nic_lock(b))
                                    return;
                                uint64_t lost = b.nic_lock_lost_at;
                                if (!b.run_until([&] { return bool(b.top->hl_locked); }, 1000 * kUs)) {
                                    b.fail("NIC not locked again within 1 ms");
                                    return;
                                }
                                check_quick_relock(b, lost, b.nic_relocked_at);
                            },
                            2000 * kUs);
                    }});

    list.push_back({"retrain_keeps_other_direction", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 2000;
                        traffic_test(
                            bench, traffic, 25,
                            [](Bench& b) {
                                b.run_for(10 * kUs);
                                const HostLinkCounters& c = b.host->counters();
                                uint64_t train = c.partner_train_flits;
                                if (!break_nic_lock(b))
                                    return;
                                uint64_t lost = b.nic_lock_lost_at;
                                uint64_t retrain = c.partner_retrain_flits;
                                if (!b.run_until([&] { return bool(b.top->hl_locked); }, 1000 * kUs)) {
                                    b.fail("NIC not locked again within 1 ms");
                                    return;
                                }
                                uint64_t relocked = b.nic_relocked_at;

                                // Count what reached the host while the NIC was unlocked
                                size_t writes = std::count_if(
                                    b.host->writes.begin(), b.host->writes.end(),
                                    [&](const MemWriteRecord& w) { return w.time >= lost && w.time <= relocked; });
                                train = c.partner_train_flits - train;
                                retrain = c.partner_retrain_flits - retrain;
                                b.note(std::to_string(writes) + " memory writes, " + std::to_string(retrain) +
                                       " flits with RETRAIN_REQ and " + std::to_string(train) +
                                       " TRAIN flits reached the host while the NIC was unlocked");
                                if (writes == 0)
                                    b.fail("no memory write reached the host while only the NIC's receiver retrained");
                                if (retrain == 0)
                                    b.fail("NIC sent no DATA or IDLE flit with RETRAIN_REQ while unlocked");
                                if (train != 0)
                                    b.fail("NIC sent " + std::to_string(train) +
                                           " TRAIN flits while the host's receiver stayed locked");
                                if (b.host->counters().lock_losses != 0)
                                    b.fail("host receiver lost lock");
                                check_quick_relock(b, lost, relocked);
                            },
                            3000 * kUs);
                    }});

    list.push_back({"replay_timer_interval", bench_config, [](Bench& bench) {
                        if (!bench.bring_up())
                            return;
                        bench.run_for(10 * kUs);
                        Traffic traffic;
                        traffic.writes = 40;
                        std::mt19937 random(26);
                        start_traffic(bench, traffic, random);
                        bench.run_until([&] { return bench.host->writes.size() >= 5; }, 100 * kUs);
                        uint64_t lost = bench.now;
                        uint64_t gaps = bench.host->counters().sequence_gaps;
                        bench.host->lose_incoming(1);
                        bench.run_until([&] { return bench.host->counters().sequence_gaps > gaps; }, 100 * kUs);
                        uint64_t accepted = bench.host->counters().data_flits_accepted;
                        bench.run_until([&] { return bench.host->counters().data_flits_accepted > accepted; },
                                        400 * kUs);
                        double flits = flit_times(bench.now - lost);
                        char text[120];
                        std::snprintf(text, sizeof text, "NIC replayed %.0f flit times after the loss", flits);
                        bench.note(text);

                        // Allow 32 flit times for the ack and the replay to cross the link
                        if (flits < 1000 || flits > 1056)
                            bench.fail(std::string(text) + ", the replay timer is 1024 flit times");
                        check_clean(bench);
                    }});

    list.push_back({"nak_repeat", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.registers = 300;
                        traffic_test(bench, traffic, 27, [](Bench& b) {
                            const HostLinkCounters& c = b.host->counters();
                            b.host->ignore_naks(1);
                            b.host->corrupt_outgoing(1);
                            if (!b.run_until([&] { return c.naks_ignored == 1; }, 10 * kUs)) {
                                b.fail("no NAK for a bad flit");
                                return;
                            }

                            // A second error soon after the NAK must stay unanswered
                            b.host->corrupt_outgoing(1);
                            b.run_for(uint64_t(25 * kFlitPs));
                            if (c.naks_received != 1) {
                                b.fail("NIC answered another error within 32 flit times of its NAK");
                                return;
                            }

                            // A later one must get the NAK again
                            b.run_for(uint64_t(15 * kFlitPs));
                            b.host->corrupt_outgoing(1);
                            if (!b.run_until([&] { return c.naks_received >= 2; }, 10 * kUs))
                                b.fail("no second NAK for an error 40 flit times after the first");
                        });
                        const HostLinkCounters& c = bench.host->counters();
                        if (c.replays_on_timer != 0)
                            bench.fail("host needed its replay timer, so the repeated NAK did not recover the loss");
                    }});

    list.push_back({"nak_lost_to_nic", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 300;
                        traffic_test(bench, traffic, 28, [](Bench& b) {
                            const HostLinkCounters& c = b.host->counters();
                            if (!b.run_until([&] { return b.host->writes.size() >= 5; }, 100 * kUs)) {
                                b.fail("no memory write reached the host");
                                return;
                            }

                            // Lose a flit and the host's NAK for it
                            b.host->corrupt_outgoing_naks(1);
                            b.host->corrupt_incoming_sequenced(1);
                            if (!b.run_until([&] { return c.naks_sent == 1; }, 10 * kUs)) {
                                b.fail("host sent no NAK");
                                return;
                            }
                            uint64_t first = b.now;
                            uint64_t accepted = c.data_flits_accepted + c.credit_flits_accepted;

                            // The host repeats its NAK on the first error after 32 flit times
                            b.run_for(uint64_t(40 * kFlitPs));
                            b.host->corrupt_incoming(1);
                            if (!b.run_until([&] { return c.data_flits_accepted + c.credit_flits_accepted > accepted; },
                                             20 * kUs)) {
                                b.fail("NIC did not replay on the host's second NAK");
                                return;
                            }
                            char text[120];
                            std::snprintf(text, sizeof text, "lost flit replayed %.0f flit times after the first NAK",
                                          flit_times(b.now - first));
                            b.note(text);
                        });
                        const HostLinkCounters& c = bench.host->counters();
                        if (c.naks_sent < 2)
                            bench.fail("host sent " + std::to_string(c.naks_sent) + " NAKs, the first one was lost");
                    }});

    list.push_back({"core_reset", bench_config, [](Bench& bench) {
                        Traffic traffic;
                        traffic.writes = 200;
                        traffic.reads = 150;
                        traffic.registers = 100;
                        traffic_test(bench, traffic, 22, [&traffic](Bench& b) {
                            b.run_for(6 * kUs);
                            b.core->request_core_reset(60);
                            b.run_until([&] { return b.top->core_rst; }, 2 * kUs);
                            std::mt19937 random(23);
                            for (int i = 0; i < 20; ++i) {
                                uint16_t address = uint16_t(0x100 + 4 * i);
                                b.host->reg_write(address, random());
                                traffic.register_writes.push_back(address);
                            }
                            traffic.registers += 20;
                        });
                        if (bench.core->resets() != 1)
                            bench.fail("core reset not seen by the fixture");
                        else
                            bench.note("core reset released at cycle " +
                                       std::to_string(bench.core->reset_release_cycle) +
                                       ", first register request at cycle " +
                                       std::to_string(bench.core->first_request_after_reset));
                    }});

    // The epoch repeats after four core resets, so only the owed indices keep
    // the held completions from answering the new reads
    list.push_back({"core_reset_held_reads",
                    [] {
                        HostLinkConfig config = bench_config();
                        config.read_latency_ps = 60 * kUs;
                        return config;
                    },
                    [](Bench& bench) {
                        Traffic traffic;
                        traffic.reads = 8;
                        traffic_test(bench, traffic, 24, [&traffic](Bench& b) {
                            b.run_for(2 * kUs);
                            for (unsigned reset = 0; reset < 4; ++reset) {
                                b.core->request_core_reset(60);
                                if (!b.run_until([&] { return b.top->core_rst; }, 2 * kUs) ||
                                    !b.run_until([&] { return !b.top->core_rst; }, 5 * kUs)) {
                                    b.fail("core reset " + std::to_string(reset + 1) + " did not come and go");
                                    return;
                                }
                                b.note("core reset " + std::to_string(reset + 1) + " released");
                                b.run_for(2 * kUs);
                            }
                            std::mt19937 random(25);
                            for (unsigned i = 0; i < 8; ++i)
                                b.core->queue_read(0x9000000 + 0x200ull * i + random() % 8, 1 + random() % 32);
                            traffic.reads += 8;
                        });
                        const CoreFixture& core = *bench.core;
                        bench.note(std::to_string(core.abandoned_reads) + " reads abandoned, " +
                                   std::to_string(core.stale_completions) + " stale completions counted");
                        if (core.resets() != 4)
                            bench.fail(std::to_string(core.resets()) + " core resets seen by the fixture, 4 asked");
                        if (core.abandoned_reads != 8)
                            bench.fail(std::to_string(core.abandoned_reads) +
                                       " reads outstanding at the first reset, 8 expected");
                        if (core.stale_completions != core.abandoned_reads)
                            bench.fail("stale completions counted " + std::to_string(core.stale_completions) +
                                       ", reads abandoned " + std::to_string(core.abandoned_reads));
                    }});

    return list;
}

}  // namespace tb

int main(int argc, char** argv) {
    std::vector<tb::RunnerTest> list;
    for (const tb::Test& test : tb::tests())
        list.push_back({test.name, [test](bool verbose) {
                            tb::Bench bench(test.name, test.config(), 1);
                            bench.verbose = verbose;
                            test.body(bench);
                            return bench.failures;
                        }});
    return tb::run_tests(argc, argv, list, "hostlink-loop");
}
