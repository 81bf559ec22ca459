// Host-link training and port link cases
#include <cstdio>
#include <map>

#include "case_groups.hpp"

namespace tb {

namespace {

// rst_n_pin rises 1 us into every run
constexpr uint64_t kResetRelease = 1 * kUs;

// Lock bound after the first TRAIN flit, in receive-clock cycles (Havelock NIC specification, Training
// and lock). A scan waits 1,024 cycles and then watches 128 taps for 24 + 128 cycles each, every tap twice
// at worst. Lock takes 64 TRAIN flits of 16 cycles, and framing without lock gives up after 2,048 flits.
// The specification gives no count for the tap steps, the centring, the 7 ALIGNWD pulses and the marker
// timing, so 2,048 cycles an attempt are allowed for them. The attempt that saw the lead-in may fail at its
// latest point, and the attempt after its restart sees TRAIN flits only and must lock.
constexpr uint64_t kScanCycles = 1024 + 128 * (24 + 2 * 128);
constexpr uint64_t kStepCycles = 2048;
constexpr uint64_t kFailedAttemptCycles = kScanCycles + kStepCycles + 2048 * 16;
constexpr uint64_t kLockingAttemptCycles = kScanCycles + kStepCycles + 64 * 16;
constexpr uint64_t kTrainBoundCycles = kFailedAttemptCycles + kLockingAttemptCycles;

bool led_dark(TopBench& bench, unsigned port) { return (bench.top->led_link_n >> port) & 1; }

// Lanes held at 0 or random IDLE flits for 200 us after reset, then TRAIN flits without a break
CaseBody train_after_lead_in() {
    return [](TopBench& bench) {
        uint64_t first_train = bench.config.link.lead_in_end_ps;
        // One receive-clock cycle carries four bits a lane
        uint64_t cycle_ps = 4 * bench.config.link.half_period_ps;
        uint64_t deadline = first_train + kTrainBoundCycles * cycle_ps;
        bench.note("TRAIN flits from " + microseconds(first_train) + ", lock due within " +
                   microseconds(deadline - first_train) + " (" + std::to_string(kTrainBoundCycles) +
                   " receive-clock cycles)");

        if (!bench.run_until([&] { return bench.host->partner_ready(); }, deadline - bench.now())) {
            bench.fail("NIC receiver not locked " + microseconds(deadline - first_train) +
                       " after the first TRAIN flit");
            return;
        }
        bench.note("NIC receiver locked " + microseconds(bench.now() - first_train) + " after the first TRAIN flit");

        // Show that the link carries register traffic
        if (bench.bring_up())
            bench.note("NIC configured over the link");
    };
}

// A DATA packet with ACK_REQ on port 0, then its link lost 0.1 to 8 us after the last byte, ten times
void control_entries_link_loss(TopBench& bench) {
    const unsigned port = 0;
    RgmiiPhy& phy = *bench.phys[port];
    Peer& peer = *bench.peers.at(bench.peer_on(port, 0));

    // Count the good control frames and their entries at the PHY
    uint64_t frames_seen = 0;
    uint64_t entries_seen = 0;
    auto received = phy.on_receive;
    phy.on_receive = [&, received](const Bytes& frame, uint64_t time) {
        ParsedFrame parsed = parse_frame(frame);
        if (parsed.ok && parsed.packet.type == kTypeControl) {
            ++frames_seen;
            entries_seen += parsed.packet.entries.size();
        }
        received(frame, time);
    };

    const uint64_t delays_ns[10] = {100, 250, 400, 550, 700, 900, 1200, 2000, 4000, 8000};
    uint32_t rpc = 0;
    uint64_t last_byte = 0;
    bench.on_frame_in = [&](unsigned from, const Bytes& frame, uint64_t time) {
        ParsedFrame parsed = parse_frame(frame);
        if (from == port && parsed.ok && parsed.packet.type == kTypeData && parsed.packet.rpc == rpc)
            last_byte = time;
    };

    for (unsigned round = 0; round < 10; ++round) {
        rpc = 0x4400 + round;
        last_byte = 0;
        bench.message_in(peer.index(), rpc, 600);
        peer.send_data(rpc, 0, hv::kFlagAckReq);
        if (!step_until(bench, [&] { return last_byte != 0; }, 20 * kUs)) {
            bench.fail("DATA packet of round " + std::to_string(round) + " never reached the pins");
            break;
        }

        // Drop the link at its delay and hold it down until the LED goes dark
        step_until(bench, [] { return false; }, last_byte + delays_ns[round] * kNs - bench.now());
        phy.set_link(false);
        if (!step_until(bench, [&] { return led_dark(bench, port); }, 20 * kUs)) {
            bench.fail("port 0 LED still lit 20 us after the link loss of round " + std::to_string(round));
            break;
        }
        bench.run_for(2 * kUs);
        phy.set_link(true);
        if (!bench.run_until([&] { return !led_dark(bench, port); }, 100 * kUs)) {
            bench.fail("port 0 not back 100 us after its link returned in round " + std::to_string(round));
            break;
        }
        bench.note("round " + std::to_string(round) + ": link lost " + std::to_string(delays_ns[round]) +
                   " ns after the last byte, port back at " + microseconds(bench.now()));
        bench.run_for(10 * kUs);
    }
    bench.on_frame_in = nullptr;

    // Let the queued entries leave, then compare the counters with the wire
    bench.run_for(30 * kUs);
    uint32_t frames = bench.read_register(reg::port_counter(port, 0x24));
    uint32_t entries = bench.read_register(reg::port_counter(port, 0x28));
    phy.on_receive = received;
    bench.note("TX_CONTROL_FRAMES " + std::to_string(frames) + ", TX_CONTROL_ENTRIES " + std::to_string(entries) +
               ", PHY saw " + std::to_string(frames_seen) + " control frames with " + std::to_string(entries_seen) +
               " entries and " + std::to_string(phy.counters().bad_fcs_received) + " broken frames");
    if (entries != entries_seen)
        bench.fail("TX_CONTROL_ENTRIES reads " + std::to_string(entries) + ", but the PHY received " +
                   std::to_string(entries_seen) + " entries in " + std::to_string(frames_seen) + " control frames");
    if (frames != frames_seen)
        bench.fail("TX_CONTROL_FRAMES reads " + std::to_string(frames) + ", but the PHY received " +
                   std::to_string(frames_seen) + " control frames");
}

// Link down until the LED goes dark, 3 us later up for 3 us, down for 5 us, then up for good
void link_bounce_release(TopBench& bench) {
    // Port 1's PHY runs 85 ppm slow, so 1,024 of its RXC cycles take longer than 8.192 us
    const unsigned port = 1;
    const uint64_t qualify_ps = 8192 * kNs;
    RgmiiPhy& phy = *bench.phys[port];

    phy.set_link(false);
    if (!step_until(bench, [&] { return led_dark(bench, port); }, 20 * kUs)) {
        bench.fail("port 1 LED still lit 20 us after its link went down");
        return;
    }
    bench.note("port 1 LED dark after the link loss");
    bench.run_for(3 * kUs);

    // From the first link-up until 8.192 us after the last, LED and LINK_UP must show the port in reset
    uint64_t hold_until = UINT64_MAX;
    uint64_t lit_at = 0;
    std::map<uint8_t, uint64_t> asked;
    size_t answered = bench.host->responses.size();
    bool waiting = false;
    bool reported = false;
    auto watch = [&](uint64_t end, bool stop_when_lit) {
        while (bench.now() < end) {
            if (!waiting) {
                asked[bench.host->reg_read(reg::kStatus)] = bench.now();
                waiting = true;
            }
            bench.step();
            if (!lit_at && !led_dark(bench, port)) {
                lit_at = bench.now();
                if (lit_at < hold_until && !reported) {
                    reported = true;
                    bench.fail("port 1 LED lit at " + microseconds(lit_at) + ", while the port must stay in reset " +
                               (hold_until == UINT64_MAX ? std::string("through the bounce")
                                                         : "until " + microseconds(hold_until)));
                }
            }
            if (lit_at && led_dark(bench, port))
                lit_at = 0;
            for (; answered < bench.host->responses.size(); ++answered) {
                const RegisterResponse& response = bench.host->responses[answered];
                waiting = false;
                auto request = asked.find(response.tag);
                if (response.address != reg::kStatus || request == asked.end())
                    continue;
                bool link_up = (response.data >> port) & 1;
                if (link_up && response.time < hold_until && !reported) {
                    reported = true;
                    bench.fail("STATUS read between " + microseconds(request->second) + " and " +
                               microseconds(response.time) + " shows LINK_UP of port 1, while the port must " +
                               "stay in reset");
                }
                asked.erase(request);
            }
            if (stop_when_lit && lit_at)
                return;
        }
    };

    phy.set_link(true);
    bench.note("port 1 link up for 3 us");
    watch(bench.now() + 3 * kUs, false);
    phy.set_link(false);
    bench.note("port 1 link down for 5 us");
    watch(bench.now() + 5 * kUs, false);
    phy.set_link(true);
    uint64_t back = bench.now();
    hold_until = back + qualify_ps;
    bench.note("port 1 link up for good");
    watch(back + 100 * kUs, true);

    if (!lit_at) {
        bench.fail("port 1 not released 100 us after its link returned");
        return;
    }
    bench.note("port 1 LED lit " + microseconds(lit_at - back) + " after the link returned");
    // Wait for the answer to the last STATUS read of the watch, so that the read below gets its own
    if (waiting && !bench.run_until([&] { return bench.host->responses.size() > answered; }, 20 * kUs))
        bench.fail("STATUS reads not answered after the bounce");
    if (!((bench.read_register(reg::kStatus) >> port) & 1))
        bench.fail("LINK_UP of port 1 clear after its LED lit");
}

}  // namespace

void add_link_cases(std::vector<RunnerTest>& list, const CaseMaker& make, const BenchConfig& base) {
    // Run the lanes without jitter. The scan that straddles the first TRAIN flit then centres on a tap at which
    // every lane reads the 0xC words but never the marker, and the marker timing must still end.
    for (LeadIn lead_in : {LeadIn::ZeroLanes, LeadIn::RandomIdle}) {
        BenchConfig config = base;
        config.link.jitter_ps = 0;
        config.link.lead_in = lead_in;
        config.link.lead_in_end_ps = kResetRelease + 200 * kUs;
        std::string name = lead_in == LeadIn::ZeroLanes ? "train_after_zero_lanes" : "train_after_idle_flits";
        list.push_back(make(name, [config] { return config; }, train_after_lead_in(), false));
    }

    // Turn the scoreboard off, because the model keeps the entries that the RTL drops while the port is in
    // transmit reset (CTRL_DROP)
    BenchConfig scripted = base;
    scripted.scripted_peers = true;
    scripted.scoreboard = false;
    list.push_back(make("control_entries_link_loss", [scripted] { return scripted; }, control_entries_link_loss, true));
    list.push_back(make("link_bounce_release", [base] { return base; }, link_bounce_release, true));
}

}  // namespace tb
