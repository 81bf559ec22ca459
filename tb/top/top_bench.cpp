// Top-level bench of havelock_top
#include "top_bench.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

TopBench::TopBench(const std::string& test_name, const BenchConfig& bench_config)
    : name(test_name), config(bench_config) {
    context = std::make_unique<VerilatedContext>();
    top = std::make_unique<Vhavelock_top>(context.get());
    host = std::make_unique<HostLink>(config.link, memory);
    host->log = [this](const std::string& text) { note(text); };
    queues = std::make_unique<HostQueues>(*host, memory, config.ring_log2,
                                          config.submission_log2 ? config.submission_log2 : config.ring_log2);

    nic_ = Endpoint{kLocalMac, kLocalIp, kDefaultUdpPort};
    peer_config_.automatic = !config.scripted_peers;
    peer_config_.unscheduled = config.transport.unscheduled;
    peer_config_.grant_window = config.transport.grant_window;
    peer_config_.control_hold_ps = config.peer_hold_ps;
    for (unsigned port = 0; port < 4; ++port) {
        PhyConfig phy;
        phy.ppm = config.ppm[port];
        phy.wander = config.wander;
        phy.seed = config.seed * 31 + port;
        phy.start_ps = 200000 + 1700 * port;
        phys.push_back(std::make_unique<RgmiiPhy>(port, phy));
        NetworkConfig net;
        net.loss = config.loss;
        net.reorder = config.reorder;
        net.duplicate = config.duplicate;
        net.seed = config.seed * 131 + port;
        networks.push_back(std::make_unique<Network>(net));

        phys[port]->on_error = [this](const std::string& text) { fail(text); };
        phys[port]->on_receive = [this, port](const Bytes& frame, uint64_t) {
            ParsedFrame parsed = parse_frame(frame);
            if (parsed.ok && parsed.packet.type == kTypeControl)
                tally[port].entries_sent += parsed.packet.entries.size();
            networks[port]->to_peers(now_, frame);
        };
        phys[port]->on_sent = [this, port](const Bytes& frame, uint64_t time) {
            if (on_frame_in)
                on_frame_in(port, frame, time);
            ParsedFrame parsed = parse_frame(frame);
            if (parsed.ok && parsed.packet.type == kTypeData && (parsed.packet.flags & hv::kFlagRetx))
                ++tally[port].resends_in;
            if (parsed.ok && parsed.packet.type == kTypeData && scoreboard)
                scoreboard->data_at_pins(port, parsed.packet, uint8_t(parsed.from.ip & 0xFF), cycles_);
        };
    }

    // Peer i sits on port i mod 4, as the model's default peer table has it
    for (unsigned which = 0; which < config.peers_per_port; ++which)
        for (unsigned port = 0; port < 4; ++port)
            add_peer(peer_on(port, which));
    if (config.scoreboard)
        scoreboard = std::make_unique<Scoreboard>(config.transport);

    top->rst_n_pin = 0;
    top->clk25_pin = 0;
    top->rgmii_rxc = 0;
    top->rgmii_rx_ctl = 0;
    top->rgmii_rxd = 0;
    top->hl_rxc = 0;
    top->hl_rxd = 0;
    top->eval();

    // The core cycle count needs the monitor even without the scoreboard
    std::string missing;
    monitor_open_ = monitor.open(missing);
    if (!monitor_open_) {
        fail("monitor signals not found: " + missing);
        scoreboard.reset();
    }
}

Peer& TopBench::add_peer(uint8_t index) {
    auto found = peers.find(index);
    if (found != peers.end())
        return *found->second;
    Endpoint self{0x02C0FFEE0000ull | index, kSubnet | index, kDefaultUdpPort};
    Peer& peer = *(peers[index] = std::make_unique<Peer>(index, self, nic_, peer_config_));
    std::vector<Peer*>& local = port_peers_[index % 4];
    local.clear();
    for (const auto& [other, entry] : peers)
        if (other % 4 == index % 4)
            local.push_back(entry.get());
    return peer;
}

// Its RPCs go to queue i mod 8
void TopBench::write_peer_entry(uint8_t index) {
    uint64_t mac = peers.at(index)->endpoint().mac;
    write_register(reg::peer_entry(index), uint32_t(mac));
    write_register(uint16_t(reg::peer_entry(index) + 4),
                   0x80000000u | ((index % 8u) << 24) | ((index % 4u) << 16) | uint32_t(mac >> 32));
}

void TopBench::note(const std::string& text) {
    if (!verbose)
        return;
    std::printf("  [%s %8.2f us] %s\n", name.c_str(), now_ / double(kUs), text.c_str());
    std::fflush(stdout);
}

void TopBench::fail(const std::string& text) {
    if (failures.size() < 100)
        failures.push_back(text);
    note("FAIL: " + text);
}

void TopBench::step() {
    uint64_t next = std::min(next_clk25_, host->next_event());
    for (unsigned port = 0; port < 4; ++port) {
        next = std::min(next, phys[port]->next_event());
        next = std::min(next, networks[port]->next_event());
    }
    if (top->eventsPending())
        next = std::min(next, top->nextTimeSlot());
    now_ = next;
    context->time(now_);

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

    host->observe(now_, top->hl_txc, top->hl_txd);
    for (unsigned port = 0; port < 4; ++port) {
        phys[port]->observe(now_, (top->rgmii_txc >> port) & 1, (top->rgmii_tx_ctl >> port) & 1,
                            uint8_t((top->rgmii_txd >> (4 * port)) & 15));

        // Note each long transmit gap with the packets the port still had to send
        const PhyCounters& phy = phys[port]->counters();
        PortTally& port_tally = tally[port];
        if (phy.tx_long_gaps != port_tally.long_gaps_seen) {
            port_tally.long_gaps_seen = phy.tx_long_gaps;
            if (port_tally.gaps.size() < gaps_kept)
                port_tally.gaps.push_back({now_, cycles_, phy.tx_last_long_gap,
                                           port_tally.packets_submitted - port_tally.packets_sent,
                                           port_tally.last_send_cycle});
        }
    }

    // Sample the monitor between the edges of core_clk
    if (monitor_open_) {
        bool core_clk = monitor.core_clk();
        if (core_clk && !last_core_clk_) {
            ++cycles_;
        } else if (!core_clk && last_core_clk_) {
            MonitorSample sample;
            monitor.read(sample);
            if (sample.core_rst && !last_core_rst_ && scoreboard) {
                note("core reset, the scoreboard starts again");
                scoreboard->reset(cycles_);
            }
            if (!sample.core_rst && last_core_rst_)
                reset_end_cycle_ = cycles_ + 1;
            last_core_rst_ = sample.core_rst;

            // Count first sends of data packets
            if (sample.send_valid && !sample.core_rst) {
                PortTally& port = tally[sample.send_port & 3];
                port.last_send_cycle = cycles_;
                if (!(sample.send.field(63, 56) & hv::kFlagRetx))
                    ++port.packets_sent;
            }

            // Bound the control queue by the entries not yet seen on the wire
            if (sample.control_valid && !sample.core_rst) {
                PortTally& port = tally[sample.control_port & 3];
                ++port.entries_queued;
                if (port.entries_queued > port.entries_sent)
                    port.entries_waiting_peak =
                        std::max(port.entries_waiting_peak, port.entries_queued - port.entries_sent);
            }
            if (!sample.core_rst && scoreboard)
                scoreboard->cycle(cycles_ + 1, sample);
        }
        last_core_clk_ = core_clk;
    }

    for (unsigned port = 0; port < 4; ++port)
        deliver(port);
    pace_peers();
    if (now_ >= next_poll_) {
        next_poll_ = now_ + config.poll_ps;
        queues->poll(now_);
    }
}

void TopBench::deliver(unsigned port) {
    networks[port]->deliver(
        now_, [&](const Bytes& frame) { phys[port]->send(frame); },
        [&](const Bytes& frame) {
            ParsedFrame parsed = parse_frame(frame);
            if (!parsed.ok) {
                fail("port " + std::to_string(port) + " sent a frame that does not parse: " + parsed.reason);
                return;
            }
            if (parsed.from.mac != kLocalMac || parsed.from.ip != kLocalIp)
                fail("port " + std::to_string(port) + " sent a frame with a wrong source address");
            uint8_t index = uint8_t(parsed.to.ip & 0xFF);
            auto peer = peers.find(index);
            if (peer == peers.end() || (parsed.to.ip & 0xFFFFFF00u) != kSubnet) {
                fail("frame for unknown peer address " + std::to_string(parsed.to.ip));
                return;
            }
            if (index % 4 != port)
                fail("frame for peer " + std::to_string(index) + " left on port " + std::to_string(port));
            peer->second->receive(now_, parsed.packet);
        });
}

// Peers of a port take turns, each on its own wire at line rate
void TopBench::pace_peers() {
    for (unsigned port = 0; port < 4; ++port) {
        if (!phys[port]->link_up())
            continue;

        // Stop the peers while the switch holds a full queue for the port
        size_t queued = phys[port]->queued() + networks[port]->toward_nic_by(now_ + networks[port]->delay());
        if (queued >= kSwitchFrames)
            continue;
        const std::vector<Peer*>& local = port_peers_[port];
        for (unsigned step = 0; step < local.size(); ++step) {
            unsigned which = (turn_[port] + step) % unsigned(local.size());
            Peer& peer = *local[which];
            Bytes frame;
            if (peer.wants_to_send(now_) && peer.next_frame(now_, frame)) {
                networks[port]->to_nic(now_, frame);
                turn_[port] = which + 1;
                break;
            }
        }
    }
}

void TopBench::run_for(uint64_t duration) {
    uint64_t end = now_ + duration;
    while (now_ < end)
        step();
}

bool TopBench::run_until(const std::function<bool()>& done, uint64_t timeout) {
    uint64_t end = now_ + timeout;
    uint64_t poll = now_;
    while (now_ < end) {
        step();
        if (now_ >= poll) {
            poll = now_ + 200 * kNs;
            if (done())
                return true;
        }
    }
    return done();
}

void TopBench::run_cycles(uint64_t cycles) {
    uint64_t end = cycles_ + cycles;
    run_until([&] { return cycles_ >= end; }, cycles * 11 * kNs + 1 * kUs);
}

bool TopBench::wait_registers(uint64_t timeout) {
    return run_until([&] { return host->transactions_waiting() == 0; }, timeout);
}

uint32_t TopBench::read_register(uint16_t address, uint64_t timeout) {
    size_t before = host->responses.size();
    uint8_t tag = host->reg_read(address);
    if (!run_until([&] { return host->responses.size() > before; }, timeout)) {
        fail("no response to the read of register " + std::to_string(address));
        return 0;
    }
    const RegisterResponse& response = host->responses[before];
    if (response.tag != tag || response.address != address)
        fail("register response with tag " + std::to_string(response.tag) + " address " +
             std::to_string(response.address) + " for tag " + std::to_string(tag) + " address " +
             std::to_string(address));
    return response.data;
}

bool TopBench::bring_up() {
    if (!run_until([&] { return host->partner_ready() && host->credits_from_nic()[0] > 0; }, 1500 * kUs)) {
        fail("host link not up after 1.5 ms");
        return false;
    }
    note("host link up");
    uint32_t id = read_register(reg::kId);
    if (id != 0x48564E31u)
        fail("ID register reads " + std::to_string(id));

    // Addresses, peers, transport settings, queues, then enable
    write_register(reg::kLocalMacLo, uint32_t(kLocalMac));
    write_register(reg::kLocalMacHi, uint32_t(kLocalMac >> 32));
    write_register(reg::kLocalIp, kLocalIp);
    write_register(reg::kSubnet, kSubnet);
    write_register(reg::kUdpPort, kDefaultUdpPort);
    for (const auto& item : peers)
        write_peer_entry(item.first);
    const hv::Config& t = config.transport;
    write_register(reg::kUnscheduled, t.unscheduled);
    write_register(reg::kGrantWindow, t.grant_window);
    write_register(reg::kRto, t.rto);
    write_register(reg::kRetryLimit, t.retry_limit);
    write_register(reg::kRxInactivity, t.rx_inactivity);
    write_register(reg::kLinger, t.linger);
    write_register(reg::kTickDiv, t.tick_div);
    queues->setup();
    for (unsigned q = 0; q < 8; ++q)
        queues->post_buffers(q, 64, 1 << 20);
    write_register(reg::kControl, 0x1F);
    if (!wait_registers()) {
        fail("configuration writes not taken");
        return false;
    }
    if (!run_until([&] { return (read_register(reg::kStatus) & 15) == 15; }, 200 * kUs)) {
        fail("ports not up after configuration");
        return false;
    }
    note("NIC configured, every port up");
    return true;
}

void TopBench::message_in(uint8_t peer, uint32_t rpc, uint32_t bytes) {
    inbound[{peer, rpc}] = bytes;
    peers.at(peer)->start_message(now_, rpc, bytes);
}

bool TopBench::message_out(uint8_t peer, uint32_t rpc, uint32_t bytes) {
    return message_out_on(peer % 8u, peer, rpc, bytes);
}

bool TopBench::message_out_on(unsigned queue, uint8_t peer, uint32_t rpc, uint32_t bytes) {
    if (!queues->submit(queue, peer, rpc, bytes))
        return false;
    outbound[{peer, rpc}] = bytes;
    tally[peer % 4].packets_submitted += hv::packets_for(bytes);
    return true;
}

bool TopBench::all_done() const {
    size_t rx = 0;
    size_t tx = 0;
    for (const HostCompletion& completion : queues->completions) {
        bool transmit =
            completion.kind == hv::CompletionKind::TxDone || completion.kind == hv::CompletionKind::TxError;
        (transmit ? tx : rx)++;
    }
    return rx >= inbound.size() && tx >= outbound.size();
}

// The bench's own record, independent of the model
void TopBench::check_exactly_once() {
    std::map<std::pair<uint8_t, uint32_t>, unsigned> rx_count;
    std::map<std::pair<uint8_t, uint32_t>, unsigned> tx_count;
    for (const HostCompletion& completion : queues->completions) {
        bool transmit =
            completion.kind == hv::CompletionKind::TxDone || completion.kind == hv::CompletionKind::TxError;
        auto key = std::make_pair(completion.peer, completion.rpc);
        (transmit ? tx_count : rx_count)[key]++;
        if (completion.kind == hv::CompletionKind::RxError || completion.kind == hv::CompletionKind::TxError)
            fail(std::string(hv::completion_name(completion.kind)) + " for peer " + std::to_string(completion.peer) +
                 " RPC " + std::to_string(completion.rpc));
    }
    for (const auto& [key, bytes] : inbound) {
        if (rx_count[key] != 1)
            fail("message " + std::to_string(key.second) + " of peer " + std::to_string(key.first) + " completed " +
                 std::to_string(rx_count[key]) + " times at the host");
        const auto& messages = peers.at(key.first)->messages;
        auto sent = messages.find(key.second);
        bool done = sent != messages.end() ? sent->second.done : retired.count(key) != 0;
        if (!done)
            fail("peer " + std::to_string(key.first) + " never saw DONE for RPC " + std::to_string(key.second));
    }
    for (const auto& [key, bytes] : outbound) {
        if (tx_count[key] != 1)
            fail("submission " + std::to_string(key.second) + " to peer " + std::to_string(key.first) +
                 " completed " + std::to_string(tx_count[key]) + " times");
        auto& receives = peers.at(key.first)->receives;
        auto found = receives.find(key.second);
        if (found == receives.end() || !found->second.done)
            fail("peer " + std::to_string(key.first) + " did not receive every packet of RPC " +
                 std::to_string(key.second));
    }
}

// Drop finished messages from the peers, whose timers walk every message they hold
void TopBench::retire_finished() {
    for (auto& [index, peer] : peers)
        for (auto it = peer->messages.begin(); it != peer->messages.end();) {
            if (it->second.done && inbound.count({index, it->first})) {
                retired.insert({index, it->first});
                it = peer->messages.erase(it);
            } else {
                ++it;
            }
        }
}

void TopBench::collect_errors() {
    for (const std::string& text : host->errors)
        fail("host link: " + text);
    for (const std::string& text : queues->errors)
        fail("host queues: " + text);
    for (const auto& [index, peer] : peers)
        for (const std::string& text : peer->errors)
            fail(text);
    if (scoreboard) {
        scoreboard->finish(cycles_);
        for (const std::string& text : scoreboard->errors)
            fail("scoreboard: " + text);
        const LatencyFigures& latency = scoreboard->latency();
        note("scoreboard matched " + std::to_string(scoreboard->matched()) + " records, " +
             std::to_string(latency.checked) + " ack entries timed, worst " + std::to_string(latency.worst_cycles) +
             " core cycles");
        note("DATA frames to their events: worst " + std::to_string(latency.worst_pin_to_event) + " core cycles, " +
             std::to_string(latency.frames_not_taken) + " frames dropped by the NIC");
        note("descriptors admitted to the model: " + std::to_string(latency.admitted_by_update) +
             " at the scheduler's take (worst " + std::to_string(latency.worst_admit) + " cycles after mon_sub, " +
             std::to_string(latency.least_update_lead) + " to " + std::to_string(latency.worst_update_lead) +
             " after the slot), " + std::to_string(latency.admitted_by_reject) + " at a reject, " +
             std::to_string(latency.not_taken) + " not taken by the limit");
    }
}

}  // namespace tb
