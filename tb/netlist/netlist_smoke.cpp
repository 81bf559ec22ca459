// Netlist smoke test of havelock_top
#include <chrono>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "Vhavelock_top.h"
#include "host_link.hpp"
#include "host_queues.hpp"
#include "network.hpp"
#include "peer.hpp"
#include "rgmii_phy.hpp"
#include "verilated.h"

namespace tb {
namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;
constexpr uint64_t kLocalMac = 0x02AABBCC0001ull;
constexpr uint32_t kLocalIp = 0x0A000101u;
constexpr uint32_t kSubnet = 0x0A000200u;
constexpr uint32_t kIdValue = 0x48564E31u;
constexpr uint32_t kMessageBytes = 3000;

class NetlistBench {
public:
    NetlistBench() {
        context = std::make_unique<VerilatedContext>();
        top = std::make_unique<Vhavelock_top>(context.get());
        host = std::make_unique<HostLink>(link_config(), memory);
        host->log = [this](const std::string& text) { note(text); };
        queues = std::make_unique<HostQueues>(*host, memory);

        // One PHY, a clean network and one peer on each port
        Endpoint nic{kLocalMac, kLocalIp, kDefaultUdpPort};
        PeerConfig peer_config;
        const double ppm[4] = {60, -85, 25, -40};
        for (unsigned port = 0; port < 4; ++port) {
            PhyConfig phy;
            phy.ppm = ppm[port];
            phy.seed = 31 + port;
            phy.start_ps = 200000 + 1700 * port;
            phys.push_back(std::make_unique<RgmiiPhy>(port, phy));
            NetworkConfig net;
            net.loss = 0;
            net.reorder = 0;
            net.duplicate = 0;
            net.seed = 131 + port;
            networks.push_back(std::make_unique<Network>(net));
            phys[port]->on_error = [this](const std::string& text) { fail(text); };
            phys[port]->on_receive = [this, port](const Bytes& frame, uint64_t) {
                networks[port]->to_peers(now_, frame);
            };
            Endpoint self{0x02C0FFEE0000ull | port, kSubnet | port, kDefaultUdpPort};
            peers.push_back(std::make_unique<Peer>(uint8_t(port), self, nic, peer_config));
        }

        top->rst_n_pin = 0;
        top->clk25_pin = 0;
        top->rgmii_rxc = 0;
        top->rgmii_rx_ctl = 0;
        top->rgmii_rxd = 0;
        top->hl_rxc = 0;
        top->hl_rxd = 0;
        top->eval();
    }

    static HostLinkConfig link_config() {
        HostLinkConfig config;
        config.lane_skew_ps = {{0, 410, 2150, 5230, 930, 3470, 1290, 6980, 260, 4400}};
        return config;
    }

    void note(const std::string& text) {
        std::printf("  [netlist %9.2f us] %s\n", now_ / double(kUs), text.c_str());
        std::fflush(stdout);
    }

    void fail(const std::string& text) {
        if (failures.size() < 100)
            failures.push_back(text);
        note("FAIL: " + text);
    }

    void step() {
        uint64_t next = std::min(next_clk25_, host->next_event());
        for (unsigned port = 0; port < 4; ++port) {
            next = std::min(next, phys[port]->next_event());
            next = std::min(next, networks[port]->next_event());
        }
        if (top->eventsPending())
            next = std::min(next, top->nextTimeSlot());
        now_ = next;
        context->time(now_);

        // Pins into the netlist
        if (now_ == next_clk25_) {
            top->clk25_pin = !top->clk25_pin;
            next_clk25_ += 20 * kNs;
            if (now_ >= 1 * kUs)
                top->rst_n_pin = 1;
        }
        uint8_t rxc;
        uint16_t rxd;
        host->drive(now_, rxc, rxd);
        top->hl_rxc = rxc;
        top->hl_rxd = rxd;
        uint8_t rgmii_rxc = top->rgmii_rxc;
        uint8_t rgmii_ctl = top->rgmii_rx_ctl;
        uint16_t rgmii_rxd = top->rgmii_rxd;
        for (unsigned port = 0; port < 4; ++port)
            phys[port]->drive(now_, rgmii_rxc, rgmii_ctl, rgmii_rxd);
        top->rgmii_rxc = rgmii_rxc;
        top->rgmii_rx_ctl = rgmii_ctl;
        top->rgmii_rxd = rgmii_rxd;
        top->eval();

        // Pins out of the netlist
        host->observe(now_, top->hl_txc, top->hl_txd);
        for (unsigned port = 0; port < 4; ++port)
            phys[port]->observe(now_, (top->rgmii_txc >> port) & 1, (top->rgmii_tx_ctl >> port) & 1,
                                uint8_t((top->rgmii_txd >> (4 * port)) & 15));

        // Frames between the PHYs and the peers
        for (unsigned port = 0; port < 4; ++port)
            deliver(port);
        for (unsigned port = 0; port < 4; ++port) {
            Bytes frame;
            if (phys[port]->queued() < 2 && phys[port]->link_up() && peers[port]->wants_to_send(now_) &&
                peers[port]->next_frame(now_, frame))
                networks[port]->to_nic(now_, frame);
        }
        if (now_ >= next_poll_) {
            next_poll_ = now_ + 1 * kUs;
            queues->poll(now_);
        }
    }

    void deliver(unsigned port) {
        networks[port]->deliver(
            now_, [&](const Bytes& frame) { phys[port]->send(frame); },
            [&](const Bytes& frame) {
                ParsedFrame parsed = parse_frame(frame);
                if (!parsed.ok) {
                    fail("port " + std::to_string(port) + " sent a frame that does not parse: " + parsed.reason);
                    return;
                }
                uint8_t index = uint8_t(parsed.to.ip & 0xFF);
                if (parsed.from.mac != kLocalMac || parsed.from.ip != kLocalIp || index != port ||
                    (parsed.to.ip & 0xFFFFFF00u) != kSubnet) {
                    fail("port " + std::to_string(port) + " sent a frame with wrong addresses");
                    return;
                }
                peers[port]->receive(now_, parsed.packet);
            });
    }

    bool run_until(const std::function<bool()>& done, uint64_t timeout) {
        uint64_t end = now_ + timeout;
        uint64_t poll = now_;
        while (now_ < end && !context->gotFinish()) {
            step();
            if (now_ >= poll) {
                poll = now_ + 200 * kNs;
                if (done())
                    return true;
            }
            if (now_ >= next_progress_) {
                next_progress_ = now_ + 100 * kUs;
                double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
                note("simulated, " + std::to_string(int(seconds)) + " s of wall time so far");
            }
        }
        if (context->gotFinish()) {
            fail("the netlist simulation called $finish");
            return false;
        }
        return done();
    }

    bool read_register(uint16_t address, uint32_t& value) {
        size_t before = host->responses.size();
        uint8_t tag = host->reg_read(address);
        if (!run_until([&] { return host->responses.size() > before; }, 200 * kUs)) {
            fail("no response to the read of register " + std::to_string(address));
            return false;
        }
        const RegisterResponse& response = host->responses[before];
        if (response.tag != tag || response.address != address) {
            fail("register response for the wrong tag or address");
            return false;
        }
        value = response.data;
        return true;
    }

    uint64_t now() const { return now_; }

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhavelock_top> top;
    HostMemory memory;
    std::unique_ptr<HostLink> host;
    std::unique_ptr<HostQueues> queues;
    std::vector<std::unique_ptr<RgmiiPhy>> phys;
    std::vector<std::unique_ptr<Network>> networks;
    std::vector<std::unique_ptr<Peer>> peers;
    std::vector<std::string> failures;

private:
    uint64_t now_ = 0;
    uint64_t next_clk25_ = 0;
    uint64_t next_poll_ = 0;
    uint64_t next_progress_ = 100 * kUs;
    std::chrono::steady_clock::time_point start_ = std::chrono::steady_clock::now();
};

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

}  // namespace
}  // namespace tb

int main(int argc, char** argv) {
    using namespace tb;
    Verilated::commandArgs(argc, argv);
    NetlistBench bench;
    unsigned passed = 0;
    unsigned failed = 0;
    auto verdict = [&](const char* step, bool ok) {
        std::printf("netlist-smoke: %s %s\n", step, ok ? "PASS" : "FAIL");
        std::fflush(stdout);
        ok ? ++passed : ++failed;
        return ok;
    };
    auto finish = [&]() {
        for (auto& peer : bench.peers)
            for (const std::string& text : peer->errors)
                bench.fail(text);
        for (const std::string& text : bench.host->errors)
            bench.fail("host link: " + text);
        for (const std::string& text : bench.queues->errors)
            bench.fail("host queues: " + text);
        verdict("no harness errors", bench.failures.empty());
        std::printf("%u passed, %u failed\n", passed, failed);
        return failed == 0 ? 0 : 1;
    };

    // Train the host link
    std::printf("netlist-smoke: training the host link\n");
    bool trained = bench.run_until([&] { return bench.host->partner_ready() && bench.host->credits_from_nic()[0] > 0; },
                                   1500 * kUs);
    if (!verdict("host link trained", trained))
        return finish();

    // Read the ID, then write a register and read it back
    uint32_t id = 0;
    bool id_ok = bench.read_register(reg::kId, id) && id == kIdValue;
    bench.note("ID reads " + hex(id));
    verdict("ID register read", id_ok);
    bench.host->reg_write(reg::kLocalIp, kLocalIp);
    uint32_t local_ip = 0;
    bool ip_ok = bench.read_register(reg::kLocalIp, local_ip) && local_ip == kLocalIp;
    bench.note("LOCAL_IP reads " + hex(local_ip) + " after writing " + hex(kLocalIp));
    verdict("LOCAL_IP written and read back", ip_ok);

    // Addresses, peers, queues, then enable
    std::printf("netlist-smoke: configuring the NIC\n");
    bench.host->reg_write(reg::kLocalMacLo, uint32_t(kLocalMac));
    bench.host->reg_write(reg::kLocalMacHi, uint32_t(kLocalMac >> 32));
    bench.host->reg_write(reg::kSubnet, kSubnet);
    bench.host->reg_write(reg::kUdpPort, kDefaultUdpPort);
    for (unsigned port = 0; port < 4; ++port) {
        uint64_t mac = bench.peers[port]->endpoint().mac;
        bench.host->reg_write(reg::peer_entry(port), uint32_t(mac));
        bench.host->reg_write(uint16_t(reg::peer_entry(port) + 4),
                              0x80000000u | (port << 24) | (port << 16) | uint32_t(mac >> 32));
    }
    bench.queues->setup();
    for (unsigned q = 0; q < 4; ++q)
        bench.queues->post_buffers(q, 4, 1 << 16);
    bench.host->reg_write(reg::kControl, 0x1F);
    uint32_t status = 0;
    bool up = bench.run_until([&] { return bench.read_register(reg::kStatus, status) && (status & 15) == 15; },
                              300 * kUs);
    bench.note("STATUS reads " + hex(status));
    if (!verdict("every port up", up))
        return finish();

    // One message each way on every port
    std::printf("netlist-smoke: one %u-byte message each way on every port\n", kMessageBytes);
    for (unsigned port = 0; port < 4; ++port) {
        bench.peers[port]->start_message(bench.now(), 0x100 + port, kMessageBytes);
        if (!bench.queues->submit(port, uint8_t(port), 0x200 + port, kMessageBytes))
            bench.fail("submission ring of queue " + std::to_string(port) + " full");
    }
    bool done = bench.run_until([&] { return bench.queues->completions.size() >= 8; }, 1500 * kUs);
    bench.note(std::to_string(bench.queues->completions.size()) + " completions, " +
               std::to_string(bench.queues->bytes_checked) + " received bytes checked in host memory");
    verdict("eight completions", done);

    // Each message exactly once, with its bytes checked by the queues and the peers
    std::map<std::pair<uint8_t, uint32_t>, std::string> seen;
    for (const HostCompletion& completion : bench.queues->completions)
        seen[{completion.peer, completion.rpc}] += std::string(seen.count({completion.peer, completion.rpc}) ? " " : "") +
                                                  hv::completion_name(completion.kind);
    bool each_once = seen.size() == 8;
    for (unsigned port = 0; port < 4; ++port) {
        std::string in = seen[{uint8_t(port), 0x100 + port}];
        std::string out = seen[{uint8_t(port), 0x200 + port}];
        bench.note("port " + std::to_string(port) + ": inbound " + (in.empty() ? "none" : in) + ", outbound " +
                   (out.empty() ? "none" : out));
        each_once = each_once && in == "RX_DONE" && out == "TX_DONE";
        const auto& receives = bench.peers[port]->receives;
        auto found = receives.find(0x200 + port);
        bool peer_done = found != receives.end() && found->second.done;
        bool peer_acked = bench.peers[port]->messages.count(0x100 + port) &&
                          bench.peers[port]->messages.at(0x100 + port).done;
        if (!peer_done)
            bench.fail("peer " + std::to_string(port) + " did not receive every packet of its message");
        if (!peer_acked)
            bench.fail("peer " + std::to_string(port) + " never saw DONE for its message");
        each_once = each_once && peer_done && peer_acked;
    }
    verdict("each message once with RX_DONE or TX_DONE", each_once);
    verdict("received bytes checked", bench.queues->bytes_checked == 4 * kMessageBytes);
    return finish();
}
