// Top-level testbench of havelock_top
#include <dirent.h>

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>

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

RunnerTest make(const std::string& name, const std::function<BenchConfig()>& config, const Body& body) {
    return {name, [name, config, body](bool verbose) {
                TopBench bench(name, config());
                bench.verbose = verbose;
                if (bench.failures.empty() && bench.bring_up())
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

std::vector<RunnerTest> full_tests() {
    std::vector<RunnerTest> list;
    for (uint32_t bytes : {2u, 1456u})
        list.push_back(make(
            "line_rate_" + std::to_string(bytes == 2 ? 64 : 1518),
            [] {
                BenchConfig config = base_config();
                config.loss = 0.01;
                config.reorder = 0.01;
                config.duplicate = 0.01;
                config.peers_per_port = 4;
                return config;
            },
            [bytes](TopBench& bench) {
                traffic(bench, bytes == 2 ? 4000 : 400, bytes, 60000 * kUs, 9);
                report_load(bench);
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
    return tb::run_tests(int(args.size()), args.data(), list, full ? "tb-top-full" : "tb-top-short");
}
