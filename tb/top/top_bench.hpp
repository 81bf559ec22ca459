// Top-level bench of havelock_top
#pragma once
#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vhavelock_top.h"
#include "host_link.hpp"
#include "host_queues.hpp"
#include "monitor.hpp"
#include "network.hpp"
#include "peer.hpp"
#include "rgmii_phy.hpp"
#include "scoreboard.hpp"
#include "verilated.h"

namespace tb {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;

// Frames that the switch queues toward one NIC port before its peers must wait
constexpr size_t kSwitchFrames = 4;

// At least this share of a loaded wire carries frames and their minimum gaps
constexpr double kLineRate = 0.99;

// A transmit gap over the minimum, with what the port had left to send
struct GapRecord {
    uint64_t time = 0;
    uint64_t cycle = 0;
    uint64_t byte_times = 0;
    uint64_t unsent = 0;
    uint64_t last_send_cycle = 0;
};

// Control entries, resends and sends of one port, counted at the pins and the monitor
struct PortTally {
    uint64_t entries_queued = 0;
    uint64_t entries_sent = 0;
    uint64_t entries_waiting_peak = 0;
    uint64_t resends_in = 0;
    uint64_t packets_submitted = 0;
    uint64_t packets_sent = 0;
    uint64_t last_send_cycle = 0;
    uint64_t long_gaps_seen = 0;
    std::vector<GapRecord> gaps;
};

struct BenchConfig {
    std::array<double, 4> ppm{{60, -85, 25, -40}};
    double wander = 0;
    double loss = 0;
    double reorder = 0;
    double duplicate = 0;
    unsigned peers_per_port = 1;
    HostLinkConfig link;
    hv::Config transport;
    bool scripted_peers = false;
    bool scoreboard = true;
    uint32_t seed = 1;
    // entries of every host ring, as a power of two
    unsigned ring_log2 = 8;
    // entries of each submission ring, as a power of two, where it differs from ring_log2
    unsigned submission_log2 = 0;
    // hold of a peer's acknowledgment entries before they go out as a control frame
    uint64_t peer_hold_ps = 2000000;
    // period of the host's completion polls, each of which writes CQ_CONSUMER of every queue it served
    uint64_t poll_ps = 1000000;
};

class TopBench {
public:
    static constexpr uint64_t kLocalMac = 0x02AABBCC0001ull;
    static constexpr uint32_t kLocalIp = 0x0A000101u;
    static constexpr uint32_t kSubnet = 0x0A000200u;

    TopBench(const std::string& name, const BenchConfig& config);

    // time
    void step();
    void run_for(uint64_t duration);
    bool run_until(const std::function<bool()>& done, uint64_t timeout);
    void run_cycles(uint64_t cycles);
    uint64_t now() const { return now_; }
    uint64_t core_cycles() const { return cycles_; }
    uint64_t core_reset_end() const { return reset_end_cycle_; }

    // bring-up and configuration through the host link
    bool bring_up();
    uint32_t read_register(uint16_t address, uint64_t timeout = 200 * kUs);
    void write_register(uint16_t address, uint32_t value) { host->reg_write(address, value); }
    bool wait_registers(uint64_t timeout = 200 * kUs);

    // traffic
    uint8_t peer_on(unsigned port, unsigned which) const { return uint8_t(4 * which + port); }
    Peer& add_peer(uint8_t index);
    void write_peer_entry(uint8_t index);
    void message_in(uint8_t peer, uint32_t rpc, uint32_t bytes);
    bool message_out(uint8_t peer, uint32_t rpc, uint32_t bytes);
    bool message_out_on(unsigned queue, uint8_t peer, uint32_t rpc, uint32_t bytes);
    bool all_done() const;
    void check_exactly_once();
    void retire_finished();

    // reporting
    void note(const std::string& text);
    void fail(const std::string& text);
    void collect_errors();

    std::string name;
    BenchConfig config;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vhavelock_top> top;
    HostMemory memory;
    std::unique_ptr<HostLink> host;
    std::unique_ptr<HostQueues> queues;
    std::vector<std::unique_ptr<RgmiiPhy>> phys;
    std::vector<std::unique_ptr<Network>> networks;
    std::map<uint8_t, std::unique_ptr<Peer>> peers;
    Monitor monitor;
    std::unique_ptr<Scoreboard> scoreboard;
    std::vector<std::string> failures;
    bool verbose = true;

    std::array<PortTally, 4> tally{};
    // keep this many transmit gaps a port while set
    size_t gaps_kept = 0;

    // every frame toward the NIC, with the time of its last byte at the pins
    std::function<void(unsigned, const Bytes&, uint64_t)> on_frame_in;

    // messages the bench started, for the exactly-once check
    std::map<std::pair<uint8_t, uint32_t>, uint32_t> inbound;
    std::map<std::pair<uint8_t, uint32_t>, uint32_t> outbound;

    // inbound messages whose peer saw DONE, no longer kept by the peer
    std::set<std::pair<uint8_t, uint32_t>> retired;

private:
    void pace_peers();
    void deliver(unsigned port);

    Endpoint nic_;
    PeerConfig peer_config_;
    std::array<std::vector<Peer*>, 4> port_peers_;
    bool monitor_open_ = false;

    uint64_t now_ = 0;
    uint64_t next_clk25_ = 0;
    uint64_t cycles_ = 0;
    uint64_t reset_end_cycle_ = 0;
    uint64_t next_poll_ = 0;
    bool last_core_clk_ = false;
    bool last_core_rst_ = true;
    std::array<unsigned, 4> turn_{};
};

}  // namespace tb
