// Top-level testbench of havelock_top
#include <dirent.h>

#include <algorithm>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <random>

#include "cases_send.hpp"
#include "case_groups.hpp"
#include "runner.hpp"
#include "scenario.hpp"
#include "top_bench.hpp"

namespace tb {

namespace {

BenchConfig base_config() {
    BenchConfig config;
    config.link.lane_skew_ps = {{0, 410, 2150, 5230, 930, 3470, 1290, 6980, 260, 4400}};
    return config;
}

// Messages both ways on every port, then the checks of the bench's own record
void traffic(TopBench& bench, unsigned per_port, uint32_t bytes, uint64_t timeout, uint32_t seed) {
    std::mt19937 random(seed);
    uint32_t rpc = 0x1000 + seed * 0x100000;
    for (unsigned i = 0; i < per_port; ++i)
        for (unsigned port = 0; port < 4; ++port) {
            uint8_t peer = bench.peer_on(port, i % bench.config.peers_per_port);
            uint32_t size = bytes ? bytes : 1 + random() % 20000;
            bench.message_in(peer, ++rpc, size);
            while (!bench.message_out(peer, ++rpc, size))
                bench.run_for(5 * kUs);
        }
    if (!bench.run_until([&] { return bench.all_done(); }, timeout))
        bench.fail("messages not complete after " + std::to_string(timeout / kUs) + " us");
    bench.run_for(20 * kUs);
    bench.check_exactly_once();
}

// Port wire occupancy seen by the PHY models
void report_load(TopBench& bench) {
    for (unsigned port = 0; port < 4; ++port) {
        const PhyCounters& c = bench.phys[port]->counters();
        char text[160];
        std::snprintf(text, sizeof text, "port %u: %lu frames in, %lu frames out, receive wire %.1f%% busy", port,
                      c.frames_sent, c.frames_received, c.byte_times ? 100.0 * c.busy_byte_times / c.byte_times : 0.0);
        bench.note(text);
    }
}

using Body = std::function<void(TopBench&)>;

RunnerTest make(const std::string& name, const std::function<BenchConfig()>& config, const Body& body,
                bool configure = true) {
    return {name, [name, config, body, configure](bool verbose) {
                TopBench bench(name, config());
                bench.verbose = verbose;
                if (bench.failures.empty() && (!configure || bench.bring_up()))
                    body(bench);
                bench.collect_errors();
#if VM_COVERAGE
                // Write one file a test, because every test runs in its own process
                if (const char* folder = std::getenv("TB_TOP_COVERAGE_DIR"))
                    bench.context->coveragep()->write(std::string(folder) + "/" + name + ".dat");
#endif
                return bench.failures;
            }};
}

// Reset one domain by the RESET register in mid-traffic, then access a register at once
Body reset_test(uint32_t bits, bool core) {
    return [bits, core](TopBench& bench) {
        std::mt19937 random(bits);
        for (unsigned port = 0; port < 4; ++port) {
            bench.message_in(bench.peer_on(port, 0), 0x7000 + port, 30000);
            bench.message_out(bench.peer_on(port, 0), 0x7100 + port, 30000);
        }
        bench.run_for(40 * kUs);
        bench.write_register(reg::kReset, bits);
        for (int i = 0; i < 8; ++i)
            bench.host->reg_read(reg::kId);
        size_t before = bench.host->responses.size();
        if (!bench.run_until([&] { return bench.host->responses.size() >= before + 8; }, 200 * kUs))
            bench.fail("register reads after the reset not answered");
        for (size_t i = before; i < bench.host->responses.size(); ++i)
            if (bench.host->responses[i].data != 0x48564E31u)
                bench.fail("ID read after the reset returned " + std::to_string(bench.host->responses[i].data));
        if (core) {
            // A core reset clears the registers and ends every RPC, so start again
            bench.run_for(20 * kUs);
            bench.inbound.clear();
            bench.outbound.clear();
            bench.queues->completions.clear();
            bench.note("core reset done, traffic starts again");
            if (!bench.bring_up())
                return;
        }
        traffic(bench, 2, 0, 3000 * kUs, bits + 7);
    };
}

std::vector<RunnerTest> short_tests() {
    std::vector<RunnerTest> list;
    list.push_back(make("smoke", base_config, [](TopBench& bench) { traffic(bench, 1, 2000, 1000 * kUs, 1); }));

    list.push_back(make("short_frames", base_config, [](TopBench& bench) {
        traffic(bench, 32, 2, 2000 * kUs, 2);
        report_load(bench);
    }));

    list.push_back(make(
        "stalls",
        [] {
            BenchConfig config = base_config();
            config.link.host_buffer = {{48, 4, 4}};
            config.link.read_latency_ps = 6 * kUs;
            return config;
        },
        [](TopBench& bench) { traffic(bench, 6, 0, 4000 * kUs, 3); }));

    list.push_back(make("errors", base_config, [](TopBench& bench) {
        Peer& peer = *bench.peers.at(0);
        const FrameFaults faults[] = {
            {true, false, false, false, 0, 0, 0},  {false, true, false, false, 0, 0, 0},
            {false, false, true, false, 0, 0, 0},  {false, false, false, false, 0, 0, 40},
            {false, false, false, false, 0, 0, 0},
        };
        // One message per fault, each first frame damaged, then clean retries
        for (unsigned i = 0; i < 5; ++i) {
            bench.message_in(0, 0x5000 + i, 2);
            peer.next_faults = faults[i];
            bench.run_for(10 * kUs);
        }
        // A zero UDP checksum and non-zero padding are both good
        FrameFaults zero;
        zero.zero_udp_checksum = true;
        peer.next_faults = zero;
        bench.message_in(0, 0x5010, 3);
        bench.run_for(10 * kUs);
        FrameFaults padded;
        padded.pad_bytes = 9;
        padded.pad_value = 0xA5;
        peer.next_faults = padded;
        bench.message_in(0, 0x5011, 5);
        if (!bench.run_until([&] { return bench.all_done(); }, 1000 * kUs))
            bench.fail("messages after damaged frames not complete");
        uint32_t bad_fcs = bench.read_register(reg::port_counter(0, 0x04));
        uint32_t bad_checksum = bench.read_register(reg::port_counter(0, 0x08));
        bench.note("port 0 counts " + std::to_string(bad_fcs) + " bad FCS or length and " +
                   std::to_string(bad_checksum) + " bad checksums");
        if (bad_fcs != 2)
            bench.fail("RX_BAD_FCS is " + std::to_string(bad_fcs) + ", 2 frames were damaged so");
        if (bad_checksum != 2)
            bench.fail("RX_BAD_CHECKSUM is " + std::to_string(bad_checksum) + ", 2 frames were damaged so");
        bench.check_exactly_once();
    }));

    list.push_back(make("reset_core", base_config, reset_test(0x1, true)));
    list.push_back(make("reset_gtx", base_config, reset_test(0x2, false)));
    for (unsigned port = 0; port < 4; ++port)
        list.push_back(make("reset_port" + std::to_string(port), base_config, reset_test(0x10u << port, false)));
    list.push_back(make("reset_host_link", base_config, [](TopBench& bench) {
        // A host-link reset must be followed by a core reset
        bench.write_register(reg::kReset, 0x101);
        bench.run_for(50 * kUs);
        if (!bench.run_until([&] { return bench.host->partner_ready(); }, 1500 * kUs)) {
            bench.fail("host link not trained again after RESET.HOST_LINK");
            return;
        }
        if (bench.read_register(reg::kId) != 0x48564E31u)
            bench.fail("ID read after the host-link reset is wrong");
    }));

    list.push_back(make(
        "drift",
        [] {
            BenchConfig config = base_config();
            config.ppm = {{100, -100, 73, -64}};
            config.wander = 2;
            return config;
        },
        [](TopBench& bench) { traffic(bench, 4, 0, 3000 * kUs, 4); }));

    for (int inband = 0; inband < 2; ++inband)
        list.push_back(make(inband ? "link_loss_inband" : "link_loss_rxc", base_config, [inband](TopBench& bench) {
            unsigned dead = inband ? 1 : 2;
            for (unsigned port = 0; port < 4; ++port) {
                bench.message_in(bench.peer_on(port, 0), 0x6000 + port, 200000);
                bench.message_out(bench.peer_on(port, 0), 0x6100 + port, 200000);
            }
            bench.run_for(100 * kUs);
            if (inband)
                bench.phys[dead]->set_link(false);
            else
                bench.phys[dead]->stop_clock(true);
            bench.run_until([&] { return bench.all_done(); }, 3000 * kUs);
            unsigned errors = 0;
            for (const HostCompletion& completion : bench.queues->completions) {
                bool on_dead = completion.peer % 4 == dead;
                bool failed = completion.kind == hv::CompletionKind::RxError ||
                              completion.kind == hv::CompletionKind::TxError;
                if (on_dead && failed)
                    ++errors;
                if (!on_dead && failed)
                    bench.fail("error completion on a live port for peer " + std::to_string(completion.peer));
            }
            if (errors == 0)
                bench.fail("no error completion for the RPCs of the dead port");
        }));

    list.push_back(make("grant_wait_backlog", [] { return grant_wait_config(base_config()); }, grant_wait_backlog));
    list.push_back(make("sends_after_done", [] { return answer_config(base_config()); }, sends_after_done));
    list.push_back(make("sends_after_abort", [] { return answer_config(base_config()); }, sends_after_abort));
    list.push_back(make("probe_after_departure", [] { return probe_config(base_config()); }, probe_after_departure));
    list.push_back(make("wire_at_round_trip", [] { return round_trip_config(base_config()); }, wire_at_round_trip));
    list.push_back(make("short_rto_departure", [] { return short_rto_config(base_config()); }, short_rto_departure));
    list.push_back(make("slow_read_short_rto", [] { return slow_read_config(base_config()); }, slow_read_short_rto));
    list.push_back(make("short_rto_relock", [] { return relock_config(base_config()); }, short_rto_relock));
    list.push_back(make("wire_sustained_small", [] { return sustained_config(base_config()); }, wire_sustained_small));
    list.push_back(make("gtx_reset_lost_frames", base_config, gtx_reset_lost_frames));
    list.push_back(make("link_losses_16", [] { return link_losses_config(base_config()); }, link_losses_16));
    add_link_cases(list, make, base_config());
    add_queue_cases(list, make, base_config());

    // Every directed scenario through the pins
    DIR* folder = opendir("tests/cases");
    std::vector<std::string> files;
    for (dirent* entry = folder ? readdir(folder) : nullptr; entry; entry = readdir(folder)) {
        std::string file = entry->d_name;
        if (file.size() > 4 && file.substr(file.size() - 4) == ".scn")
            files.push_back(file);
    }
    if (folder)
        closedir(folder);
    std::sort(files.begin(), files.end());
    for (const std::string& file : files)
        list.push_back(make(
            "scenario_" + file.substr(0, file.size() - 4),
            [] {
                BenchConfig config = base_config();
                config.scripted_peers = true;
                return config;
            },
            [file](TopBench& bench) { run_scenario(bench, "tests/cases/" + file); }));
    return list;
}

// Messages of one port and direction in a full-length run
struct Flow {
    uint32_t bytes = 0;
    unsigned depth = 0;
};

// New messages start for the given time, and the rest must end within the drain time
struct Load {
    std::array<Flow, 4> in;
    std::array<Flow, 4> out;
    int dead_port = -1;
    uint64_t duration = 0;
    uint64_t drain = 0;
};

// Counters at one moment, for differences over a window
struct Snapshot {
    uint64_t time = 0;
    std::array<PhyCounters, 4> phy;
    HostLinkCounters link;
};

Snapshot snapshot(TopBench& bench) {
    Snapshot shot;
    shot.time = bench.now();
    for (unsigned port = 0; port < 4; ++port)
        shot.phy[port] = bench.phys[port]->counters();
    shot.link = bench.host->counters();
    return shot;
}

struct RunRecord {
    Snapshot open;
    Snapshot close;
    bool opened = false;
    bool closed = false;
    std::array<std::array<unsigned, 2>, 4> started{};
    uint64_t start = 0;
    uint64_t end = 0;
    size_t completed = 0;
    double wall_seconds = 0;
    std::vector<HostCompletion> dead;
    std::vector<uint32_t> core_before;
};

// Wire share taken by frames and their minimum gaps
double receive_busy(const Snapshot& from, const Snapshot& to, unsigned port) {
    const PhyCounters& a = from.phy[port];
    const PhyCounters& b = to.phy[port];
    uint64_t span = b.byte_times - a.byte_times;
    return span ? double(b.busy_byte_times - a.busy_byte_times + b.gap_byte_times - a.gap_byte_times) / span : 0.0;
}

double transmit_busy(const Snapshot& from, const Snapshot& to, unsigned port) {
    const PhyCounters& a = from.phy[port];
    const PhyCounters& b = to.phy[port];
    uint64_t span = b.tx_byte_times - a.tx_byte_times;
    return span ? double(b.tx_busy_byte_times - a.tx_busy_byte_times + b.tx_gap_byte_times - a.tx_gap_byte_times) /
                      span
                : 0.0;
}

std::string percent(double share) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f%%", 100.0 * share);
    return text;
}

struct CounterName {
    uint16_t offset;
    const char* name;
};

// Drops and errors, each zero after a run without faults of its own
const CounterName kCoreZero[] = {
    {0x80, "IN_NO_SLOT"},         {0x84, "IN_NO_BUFFER"},  {0x88, "IN_NO_LOOKUP"},         {0x8C, "IN_OUT_OF_WINDOW"},
    {0x9C, "IN_ABORT"},           {0xAC, "OUT_ABORT"},     {0xB0, "OUT_REJECT"},           {0xB4, "HL_CRC_ERRORS"},
    {0xB8, "HL_REPLAYS"},         {0xBC, "HL_RETRAINS"},   {0xC0, "HL_STALE_COMPLETIONS"}, {0xC4, "IN_MALFORMED"},
    {0xC8, "IN_BAD_PEER"},
};
const CounterName kCoreNoted[] = {
    {0x90, "IN_DUPLICATE"},    {0x94, "IN_DONE_HIT"},    {0x98, "DONE_EVICT"},
    {0xA0, "OUT_ACK_UNKNOWN"}, {0xA4, "OUT_RETRANSMIT"}, {0xA8, "OUT_TIMEOUT"},
};
const CounterName kPortZero[] = {
    {0x04, "RX_BAD_FCS"},   {0x08, "RX_BAD_CHECKSUM"}, {0x0C, "RX_FILTERED"}, {0x10, "RX_MALFORMED"},
    {0x14, "RX_FIFO_FULL"}, {0x30, "CTRL_DROP"},       {0x34, "TX_DISCARD"},  {0x38, "LINK_LOSS"},
};

// Completions and returned buffers behind each CQ_CONSUMER and RB_PRODUCER write of a full-length run
constexpr unsigned kHostBatch = 16;

// Keep every flow's backlog full for the run's time, then wait for the rest
RunRecord stream(TopBench& bench, const Load& load) {
    RunRecord record;
    auto wall = std::chrono::steady_clock::now();
    auto& started = record.started;
    std::array<std::array<unsigned, 2>, 4> finished{};
    uint32_t rpc = 0x00100000;
    size_t seen = 0;

    // Write queue registers in batches, because the NIC takes one only every 22 cycles
    bench.queues->hold_doorbells = true;
    bench.queues->consumer_batch = kHostBatch;
    std::array<bool, 8> submitted{};

    // Give every queue 192 receive buffers, more than its share of any backlog
    for (unsigned queue = 0; queue < 8; ++queue)
        bench.queues->post_buffers(queue, 128, 1 << 20);

    if (load.dead_port >= 0) {
        bench.phys[load.dead_port]->set_link(false);
        bench.run_for(20 * kUs);
        bench.note("port " + std::to_string(load.dead_port) + " link down for the whole run");
    }

    // Counters that bring-up may have moved
    for (const CounterName& counter : kCoreZero)
        record.core_before.push_back(bench.read_register(counter.offset));

    auto flow = [&](unsigned port, unsigned way) -> const Flow& { return way ? load.out[port] : load.in[port]; };
    auto live = [&](unsigned port) { return int(port) != load.dead_port; };
    record.start = bench.now();
    uint64_t stop = bench.now() + load.duration;
    uint64_t deadline = stop + load.drain;
    uint64_t next_note = bench.now() + 100 * kUs;
    uint64_t next_retire = bench.now();
    uint64_t next_post = bench.now();
    std::array<unsigned, 8> used{};
    for (;;) {
        // Take new completions and give the receive buffers back to their queues in batches
        for (; seen < bench.queues->completions.size(); ++seen) {
            const HostCompletion& completion = bench.queues->completions[seen];
            bool transmit =
                completion.kind == hv::CompletionKind::TxDone || completion.kind == hv::CompletionKind::TxError;
            ++finished[completion.peer % 4][transmit];
            if (!transmit)
                ++used[completion.queue];
        }
        if (bench.now() >= next_post) {
            next_post += bench.config.poll_ps;
            for (unsigned queue = 0; queue < 8; ++queue) {
                if (used[queue] >= kHostBatch) {
                    bench.queues->post_buffers(queue, used[queue], 1 << 20);
                    used[queue] = 0;
                }
                if (submitted[queue]) {
                    bench.queues->ring_doorbell(queue);
                    submitted[queue] = false;
                }
            }
        }

        // Open the window once every live flow has completed a message
        if (!record.opened) {
            bool all = true;
            for (unsigned port = 0; port < 4; ++port)
                for (unsigned way = 0; way < 2; ++way)
                    if (live(port) && flow(port, way).depth && finished[port][way] == 0)
                        all = false;
            if (all && !record.closed) {
                record.open = snapshot(bench);
                record.opened = true;
                for (auto& phy : bench.phys)
                    phy->clear_longest_gap();
                for (PortTally& port : bench.tally)
                    port.gaps.clear();
                bench.gaps_kept = 20;
                bench.host->clear_least_credit();
                bench.note("steady state from here");
            }
        }

        // Close the window when the last messages start
        bool starting = bench.now() < stop;
        if (!starting && !record.closed) {
            record.close = snapshot(bench);
            record.closed = true;
            bench.gaps_kept = 0;
            bench.note("last messages started, draining");
        }

        // Top up each backlog
        bool more = false;
        for (unsigned port = 0; port < 4; ++port)
            for (unsigned way = 0; way < 2; ++way) {
                const Flow& f = flow(port, way);
                unsigned& count = started[port][way];
                while (starting && f.depth && count - finished[port][way] < f.depth) {
                    uint8_t peer = bench.peer_on(port, count % bench.config.peers_per_port);
                    if (way) {
                        if (!bench.message_out(peer, ++rpc, f.bytes))
                            break;
                        submitted[peer % 8] = true;
                    } else {
                        bench.message_in(peer, ++rpc, f.bytes);
                    }
                    ++count;
                }
                if (finished[port][way] < count)
                    more = true;
            }
        if (!starting && !more)
            break;
        if (bench.now() >= deadline) {
            bench.fail("messages not complete " + std::to_string(load.drain / kUs) + " us after the last started");
            break;
        }

        if (bench.now() >= next_retire) {
            next_retire += 50 * kUs;
            bench.retire_finished();
        }

        // Report progress
        if (bench.now() >= next_note) {
            next_note += 100 * kUs;
            std::string text = "completed";
            for (unsigned port = 0; port < 4; ++port)
                text += " p" + std::to_string(port) + " " + std::to_string(finished[port][0]) + "/" +
                        std::to_string(finished[port][1]);
            double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
            bench.note(text + " (in/out), " + std::to_string(bench.host->transactions_waiting()) +
                       " host transactions waiting, " + std::to_string(int(seconds)) + " s wall");
        }
        bench.run_for(1 * kUs);
    }
    record.end = bench.now();
    record.completed = bench.queues->completions.size();
    record.wall_seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall).count();
    bench.run_for(20 * kUs);

    // Let the peers see the DONE of the last messages, with five retransmit timeouts for a lost one
    bench.run_until(
        [&] {
            for (const auto& item : bench.inbound) {
                const auto& messages = bench.peers.at(item.first.first)->messages;
                auto found = messages.find(item.first.second);
                if (found != messages.end() && !found->second.done && !found->second.aborted && !found->second.gave_up)
                    return false;
            }
            return true;
        },
        200 * kUs);

    // Keep the dead port's completions apart, they must all be errors
    if (load.dead_port >= 0) {
        auto& list = bench.queues->completions;
        auto split = std::stable_partition(list.begin(), list.end(), [&](const HostCompletion& completion) {
            return int(completion.peer % 4) != load.dead_port;
        });
        record.dead.assign(split, list.end());
        list.erase(split, list.end());
        for (auto it = bench.outbound.begin(); it != bench.outbound.end();)
            it = int(it->first.first % 4) == load.dead_port ? bench.outbound.erase(it) : std::next(it);
    }
    bench.check_exactly_once();
    return record;
}

// Read every counter over the host link and hold the drops to zero
void check_counters(TopBench& bench, const Load& load, const RunRecord& record) {
    // Give up at once on a silent host link, because every later read would wait out its time-out
    if (bench.read_register(reg::kId) != 0x48564E31u) {
        bench.fail("the ID register does not answer after the run, so no counter was checked");
        return;
    }
    for (size_t i = 0; i < std::size(kCoreZero); ++i) {
        const CounterName& counter = kCoreZero[i];
        uint32_t value = bench.read_register(counter.offset);
        uint32_t before = i < record.core_before.size() ? record.core_before[i] : 0;
        bool allowed = load.dead_port >= 0 && std::string(counter.name) == "OUT_ABORT";
        if (value != before && !allowed)
            bench.fail(std::string(counter.name) + " reads " + std::to_string(value) + " after " +
                       std::to_string(before) + " before the run");
    }
    std::string text = "core counters:";
    for (const CounterName& counter : kCoreNoted) {
        uint32_t value = bench.read_register(counter.offset);
        text += " " + std::string(counter.name) + " " + std::to_string(value);
    }
    bench.note(text);

    for (unsigned port = 0; port < 4; ++port) {
        std::string prefix = "port " + std::to_string(port) + " ";
        for (const CounterName& counter : kPortZero) {
            uint32_t value = bench.read_register(reg::port_counter(port, counter.offset));
            if (value != 0 && int(port) != load.dead_port)
                bench.fail(prefix + counter.name + " reads " + std::to_string(value));
        }
        // Hold each frame count between the PHY's counts at the request and at the response
        const PhyCounters& phy = bench.phys[port]->counters();
        uint64_t sent_before = phy.frames_sent;
        uint32_t rx_frames = bench.read_register(reg::port_counter(port, 0x00));
        uint64_t received_before = phy.frames_received;
        uint32_t tx_frames = bench.read_register(reg::port_counter(port, 0x20));
        uint32_t retransmits = bench.read_register(reg::port_counter(port, 0x2C));
        bench.note(prefix + "RX_FRAMES " + std::to_string(rx_frames) + " of " + std::to_string(phy.frames_sent) +
                   " sent by the PHY, TX_FRAMES " + std::to_string(tx_frames) + " of " +
                   std::to_string(phy.frames_received) + " good at the PHY, TX_RETRANSMITS " +
                   std::to_string(retransmits));
        if (int(port) == load.dead_port)
            continue;
        // A frame that the PHY has started is not yet counted by the NIC, and one that the NIC has
        // started is not yet counted by the PHY
        if (rx_frames + 1 < sent_before || rx_frames > phy.frames_sent)
            bench.fail(prefix + "RX_FRAMES " + std::to_string(rx_frames) + " differs from the " +
                       std::to_string(phy.frames_sent) + " frames its PHY sent");
        if (tx_frames < received_before || tx_frames > phy.frames_received + 1 || phy.bad_fcs_received != 0)
            bench.fail(prefix + "TX_FRAMES " + std::to_string(tx_frames) + " against " +
                       std::to_string(phy.frames_received) + " good and " + std::to_string(phy.bad_fcs_received) +
                       " bad frames at its PHY");
    }
}

// Assert line rate over the window and report the figures of the run
void check_run(TopBench& bench, const Load& load, const RunRecord& record) {
    bench.note("run of " + std::to_string((record.end - record.start) / kUs) + " us simulated, " +
               std::to_string(record.completed) + " completions, " + std::to_string(int(record.wall_seconds)) +
               " s wall");
    if (!record.opened) {
        bench.fail("no steady-state window, some flow never completed a message");
        return;
    }
    if (!record.closed) {
        bench.fail("the window never closed");
        return;
    }
    const Snapshot& close = record.close;
    for (unsigned port = 0; port < 4; ++port) {
        if (int(port) == load.dead_port)
            continue;
        double receive = receive_busy(record.open, close, port);
        double transmit = transmit_busy(record.open, close, port);
        const PhyCounters& a = record.open.phy[port];
        const PhyCounters& b = close.phy[port];
        char text[300];
        std::snprintf(text, sizeof text,
                      "port %u, %u/%u messages started in/out, window %.1f us: receive %s busy (%lu frames), "
                      "transmit %s busy (%lu frames, %lu gaps over the minimum, longest %lu byte times)",
                      port, record.started[port][0], record.started[port][1],
                      (close.time - record.open.time) / double(kUs), percent(receive).c_str(),
                      (unsigned long)(b.frames_sent - a.frames_sent), percent(transmit).c_str(),
                      (unsigned long)(b.frames_received - a.frames_received),
                      (unsigned long)(b.tx_long_gaps - a.tx_long_gaps), (unsigned long)b.tx_longest_gap);
        bench.note(text);
        if (load.in[port].depth && receive < kLineRate)
            bench.fail("port " + std::to_string(port) + " receive wire " + percent(receive) + " busy, under " +
                       percent(kLineRate));
        if (load.out[port].depth && transmit < kLineRate)
            bench.fail("port " + std::to_string(port) + " transmit wire " + percent(transmit) + " busy, under " +
                       percent(kLineRate));

        // Show the first long gaps while the port had packets left to send
        unsigned shown = 0;
        for (const GapRecord& gap : bench.tally[port].gaps) {
            if (gap.unsent == 0)
                continue;
            if (shown++ == 3)
                break;
            bench.note("port " + std::to_string(port) + " transmit idle for " + std::to_string(gap.byte_times) +
                       " byte times up to core cycle " + std::to_string(gap.cycle) + " (" +
                       std::to_string(gap.time / kNs) + " ns) with " + std::to_string(gap.unsent) +
                       " packets unsent, last send request at cycle " + std::to_string(gap.last_send_cycle));
        }
        const PortTally& tally = bench.tally[port];
        bench.note("port " + std::to_string(port) + " control entries: " + std::to_string(tally.entries_queued) +
                   " queued, at most " + std::to_string(tally.entries_waiting_peak) +
                   " not yet on the wire, " + std::to_string(tally.resends_in) + " resends from the peers");
    }

    // Host-link occupancy while every port is loaded
    const HostLinkCounters& a = record.open.link;
    const HostLinkCounters& b = close.link;
    uint64_t flits_in = b.flits_received - a.flits_received;
    uint64_t flits_out = b.flits_sent - a.flits_sent;
    double to_host = flits_in ? double(b.words_received - a.words_received) / (9.0 * flits_in) : 0.0;
    double to_nic = flits_out ? double(b.words_sent - a.words_sent) / (9.0 * flits_out) : 0.0;
    bench.note("host link: NIC to host " + percent(to_host) + " of payload words, host to NIC " + percent(to_nic) +
               ", read completions held for credits in " +
               std::to_string(b.credit_stall_flits[2] - a.credit_stall_flits[2]) + " flits, least NIC credit " +
               std::to_string(b.least_nic_credit[0]) + "/" + std::to_string(b.least_nic_credit[1]) + "/" +
               std::to_string(b.least_nic_credit[2]) + " words (MW/MR/RR)");

    // Scoreboard figures, its own errors fail the test in collect_errors
    if (!bench.scoreboard) {
        bench.fail("full-length run without the scoreboard");
        return;
    }
    const LatencyFigures& latency = bench.scoreboard->latency();
    if (latency.checked == 0)
        bench.fail("the scoreboard timed no acknowledgment entry");
    if (latency.frames_not_taken != 0)
        bench.fail(std::to_string(latency.frames_not_taken) + " DATA frames at the pins never became events");
    check_counters(bench, load, record);
}

Load both_ways(uint32_t bytes, unsigned depth_in, unsigned depth_out, uint64_t duration) {
    Load load;
    for (unsigned port = 0; port < 4; ++port) {
        load.in[port] = Flow{bytes, depth_in};
        load.out[port] = Flow{bytes, depth_out};
    }
    load.duration = duration;
    load.drain = 3000 * kUs;
    return load;
}

// Rings of 1,024 entries, because a completion ring of 256 stops receive-buffer fetches
// while half of it is reserved for submissions in flight
BenchConfig impaired_config() {
    BenchConfig config = base_config();
    config.ring_log2 = 10;
    config.poll_ps = 4 * kUs;
    config.loss = 0.01;
    config.reorder = 0.01;
    config.duplicate = 0.01;
    config.peers_per_port = 4;
    return config;
}

BenchConfig clean_config() {
    BenchConfig config = base_config();
    config.ring_log2 = 10;
    config.poll_ps = 4 * kUs;
    config.peers_per_port = 4;
    return config;
}

// Port 0 carries one-packet messages, ports 1 to 3 messages of 64 packets that need grants
Load backlog_load(bool dead) {
    Load load;
    load.in[0] = Flow{1456, dead ? 0u : 64u};
    load.out[0] = Flow{1456, 64};
    for (unsigned port = 1; port < 4; ++port)
        load.in[port] = load.out[port] = Flow{64 * 1456, 4};
    load.dead_port = dead ? 0 : -1;
    load.duration = 10000 * kUs;
    load.drain = 6000 * kUs;
    return load;
}

// Without loss no timer may fire on either side
void check_no_timers(TopBench& bench) {
    // Take receiver expiries from the model, because the RTL counts only those that abort. Its control
    // queues drain only when the RTL sends data, so their drops are reported and not held against the RTL.
    hv::Counters model = bench.scoreboard ? bench.scoreboard->model().counters() : hv::Counters();
    bench.note("model: " + std::to_string(model.rx_expiries) + " receiver expiries, " +
               std::to_string(model.tx_timeouts) + " sender timeouts, " + std::to_string(model.ack_drop_queue_full) +
               " entries dropped for a full control queue");
    if (model.rx_expiries)
        bench.fail("the model saw " + std::to_string(model.rx_expiries) + " receiver timer expiries");
    uint32_t timeouts = bench.read_register(0xA8);
    if (timeouts != 0)
        bench.fail("OUT_TIMEOUT reads " + std::to_string(timeouts));
    for (unsigned port = 0; port < 4; ++port) {
        uint32_t retransmits = bench.read_register(reg::port_counter(port, 0x2C));
        if (retransmits != 0 || bench.tally[port].resends_in != 0)
            bench.fail("port " + std::to_string(port) + " saw " + std::to_string(retransmits) + " resends out and " +
                       std::to_string(bench.tally[port].resends_in) + " in");
    }
}

// No port may wait for host-link credits in the window
void check_credits(TopBench& bench, const RunRecord& record) {
    const HostLinkCounters& link = record.close.link;
    uint64_t held = link.credit_stall_flits[2] - record.open.link.credit_stall_flits[2];
    if (held != 0)
        bench.fail("read completions waited for NIC credits in " + std::to_string(held) + " flits");
    if (link.least_nic_credit[0] < 33)
        bench.fail("the NIC had " + std::to_string(link.least_nic_credit[0]) +
                   " words of memory-write credit, less than one 32-word write");
}

std::vector<RunnerTest> full_tests() {
    std::vector<RunnerTest> list;
    list.push_back(make("line_rate_64", impaired_config, [](TopBench& bench) {
        Load load = both_ways(2, 256, 128, 1000 * kUs);
        check_run(bench, load, stream(bench, load));
    }));
    list.push_back(make("line_rate_1518", impaired_config, [](TopBench& bench) {
        Load load = both_ways(1456, 64, 64, 12000 * kUs);
        load.drain = 4000 * kUs;
        check_run(bench, load, stream(bench, load));
    }));

    list.push_back(make("r3_short_backlog", clean_config, [](TopBench& bench) {
        Load load = backlog_load(false);
        check_run(bench, load, stream(bench, load));
    }));

    list.push_back(make("r3_dead_port", clean_config, [](TopBench& bench) {
        Load load = backlog_load(true);
        RunRecord record = stream(bench, load);
        check_run(bench, load, record);
        std::map<uint32_t, unsigned> ends;
        for (const HostCompletion& completion : record.dead) {
            ++ends[completion.rpc];
            if (completion.kind != hv::CompletionKind::TxError)
                bench.fail(std::string(hv::completion_name(completion.kind)) + " for RPC " +
                           std::to_string(completion.rpc) + " of the dead port");
        }
        for (const auto& [rpc, count] : ends)
            if (count != 1)
                bench.fail("RPC " + std::to_string(rpc) + " of the dead port completed " + std::to_string(count) +
                           " times");
        unsigned submitted = record.started[0][1];
        if (ends.size() != submitted)
            bench.fail(std::to_string(ends.size()) + " of " + std::to_string(submitted) +
                       " submissions for the dead port ended");
        bench.note(std::to_string(ends.size()) + " submissions for the dead port ended with TX_ERR");
    }));

    // R8 and R11 ask for the same traffic, so one run checks both
    list.push_back(make("r8_r11_small_rpcs", clean_config, [](TopBench& bench) {
        Load load = both_ways(2, 256, 128, 1000 * kUs);
        RunRecord record = stream(bench, load);
        check_run(bench, load, record);
        check_no_timers(bench);
        check_credits(bench, record);
    }));
    return list;
}

}  // namespace

}  // namespace tb

int main(int argc, char** argv) {
    bool full = false;
    std::vector<char*> args;
    for (int i = 0; i < argc; ++i) {
        if (std::string(argv[i]) == "--full")
            full = true;
        else
            args.push_back(argv[i]);
    }
    std::vector<tb::RunnerTest> list = full ? tb::full_tests() : tb::short_tests();

    // Take the other suite's names, so that one list of misses serves both
    std::vector<std::string> others;
    for (const tb::RunnerTest& test : full ? tb::short_tests() : tb::full_tests())
        others.push_back(test.name);
    return tb::run_tests(int(args.size()), args.data(), list, full ? "tb-top-full" : "tb-top-short", others);
}
