// Host queue, read tag and receive buffer cases
#include <algorithm>
#include <array>
#include <cstdio>
#include <set>

#include "case_groups.hpp"

namespace tb {

namespace {

constexpr uint16_t kInNoBuffer = 0x84;
constexpr uint16_t kStaleCompletions = 0xC0;
constexpr unsigned kRbConsumer = 0x24;

unsigned frames_of(const Peer& peer, uint32_t rpc) {
    return unsigned(std::count_if(peer.data_seen.begin(), peer.data_seen.end(),
                                  [rpc](const PeerSent& sent) { return sent.packet.rpc == rpc; }));
}

// A descriptor read held by the host across four core resets, answered after the read of a new descriptor
void stale_completion_four_resets(TopBench& bench) {
    const uint32_t old_rpc = 0x00A11001;
    const uint32_t new_rpc = 0x00A11002;
    const uint32_t old_bytes = 3000;
    HostLink& host = *bench.host;

    // Hold the first read of queue 0's submission ring
    uint64_t old_ring = bench.queues->submission_ring(0);
    bool held = false;
    uint8_t old_tag = 0;
    uint64_t held_at = 0;
    host.hold_read = [&](const TxnHeader& read) {
        if (held || read.address != old_ring)
            return false;
        held = true;
        old_tag = read.tag;
        held_at = bench.now();
        return true;
    };
    bench.queues->submit(0, 1, old_rpc, old_bytes);
    bool read_seen = step_until(bench, [&] { return held; }, 50 * kUs);
    host.hold_read = nullptr;
    if (!read_seen) {
        bench.fail("no read of queue 0's submission ring within 50 us of the doorbell");
        return;
    }
    uint64_t old_buffer = bench.memory.read_word(old_ring + 16);
    char text[120];
    std::snprintf(text, sizeof text, "descriptor read with tag 0x%02X held, message buffer at 0x%llx", old_tag,
                  (unsigned long long)old_buffer);
    bench.note(text);

    // Four core resets, each confirmed by an ID read
    for (unsigned reset = 0; reset < 4; ++reset) {
        bench.write_register(reg::kReset, 0x1);
        uint32_t id = bench.read_register(reg::kId);
        if (id != 0x48564E31u) {
            bench.fail("ID read after core reset " + std::to_string(reset + 1) + " returned " + std::to_string(id));
            return;
        }
        bench.note("core reset " + std::to_string(reset + 1) + " confirmed");
    }
    uint64_t resets_done = bench.now();

    // Configure again with the submission ring 4 KiB further on
    bench.inbound.clear();
    bench.outbound.clear();
    bench.queues->completions.clear();
    bench.queues->submission_shift = 0x1000;
    if (!bench.bring_up())
        return;
    uint64_t new_ring = bench.queues->submission_ring(0);
    size_t reads_before = host.reads.size();
    bench.queues->submit(0, 2, new_rpc, 2000);
    auto new_read = [&] {
        for (size_t i = reads_before; i < host.reads.size(); ++i)
            if (host.reads[i].header.type == kTxnMemRead && host.reads[i].header.address == new_ring)
                return true;
        return false;
    };
    // Answer the held read first, once the new read is seen or 20 us after the doorbell. A NIC that keeps the
    // owed tag index from being issued again only sends the new read after the held completion.
    bool early = step_until(bench, new_read, 20 * kUs);
    host.release_reads(bench.now());
    bench.note("held completion released " + microseconds(bench.now() - held_at) + " after its read, " +
               (early ? "after the new read" : "with no new read yet"));
    if (!early && !step_until(bench, new_read, 50 * kUs)) {
        bench.fail("no read of the new submission ring within 50 us of the held completion");
        return;
    }

    auto new_done = [&] {
        for (const HostCompletion& completion : bench.queues->completions)
            if (completion.rpc == new_rpc && completion.kind == hv::CompletionKind::TxDone)
                return true;
        return false;
    };
    if (!bench.run_until(new_done, 300 * kUs))
        bench.fail("the message submitted after the resets did not complete within 300 us");
    bench.run_for(50 * kUs);

    uint32_t stale = bench.read_register(kStaleCompletions);
    bench.note("HL_STALE_COMPLETIONS " + std::to_string(stale));
    if (stale != 1)
        bench.fail("HL_STALE_COMPLETIONS reads " + std::to_string(stale) + " after one completion of an old tag");
    for (const auto& [index, peer] : bench.peers)
        if (unsigned frames = frames_of(*peer, old_rpc))
            bench.fail("peer " + std::to_string(index) + " received " + std::to_string(frames) +
                       " frames of the message submitted before the resets");
    unsigned payload_reads = 0;
    for (const MemReadRecord& read : host.reads)
        if (read.time > resets_done && read.header.address >= old_buffer &&
            read.header.address < old_buffer + old_bytes)
            ++payload_reads;
    if (payload_reads)
        bench.fail(std::to_string(payload_reads) + " reads of the old message's buffer after the resets");
    if (!frames_of(*bench.peers.at(2), new_rpc))
        bench.fail("peer 2 received no frame of the message submitted after the resets");
}

// Three rounds of four new one-packet RPCs into queue 0, one a port, whose frames end together
void new_rpcs_one_queue(TopBench& bench) {
    const uint32_t bytes = 256;

    // Send the RPCs of every port's peer to queue 0
    for (unsigned port = 0; port < 4; ++port) {
        uint8_t peer = bench.peer_on(port, 0);
        uint64_t mac = bench.peers.at(peer)->endpoint().mac;
        bench.write_register(uint16_t(reg::peer_entry(peer) + 4), 0x80000000u | (port << 16) | uint32_t(mac >> 32));
    }
    if (!bench.wait_registers()) {
        bench.fail("peer table writes not taken");
        return;
    }
    uint32_t fetched = bench.read_register(reg::queue_register(0, kRbConsumer));
    if (fetched < 16) {
        bench.fail("RB_CONSUMER of queue 0 reads " + std::to_string(fetched) + " where the case needs 16");
        return;
    }
    bench.note("queue 0 has fetched " + std::to_string(fetched) + " receive buffers");
    uint32_t refused_before = bench.read_register(kInNoBuffer);

    std::set<uint32_t> sent;
    std::array<uint64_t, 4> ends{};
    uint32_t round_base = 0;
    bench.on_frame_in = [&](unsigned port, const Bytes& frame, uint64_t time) {
        ParsedFrame parsed = parse_frame(frame);
        if (parsed.ok && parsed.packet.type == kTypeData && parsed.packet.rpc - round_base < 4)
            ends[port] = time;
    };

    // Start the four messages of a round together, so the peers' frames leave the network together
    uint64_t first_start = bench.now();
    for (unsigned round = 0; round < 3; ++round) {
        round_base = 0x00B20000 + 0x10 * round;
        ends.fill(0);
        for (unsigned port = 0; port < 4; ++port) {
            bench.message_in(bench.peer_on(port, 0), round_base + port, bytes);
            sent.insert(round_base + port);
        }
        if (!step_until(bench, [&] { return *std::min_element(ends.begin(), ends.end()) != 0; }, 20 * kUs)) {
            bench.fail("frames of round " + std::to_string(round) + " did not reach every port");
            bench.on_frame_in = nullptr;
            return;
        }
        auto [low, high] = std::minmax_element(ends.begin(), ends.end());
        bench.note("round " + std::to_string(round) + ": last bytes within " + std::to_string((*high - *low) / 1000) +
                   " ns on the four ports");
        bench.run_for(5 * kUs);
    }
    bench.on_frame_in = nullptr;

    // Count the RX_DONEs before any refused RPC can come back at the peers' 40 us timeout
    auto taken = [&] {
        unsigned count = 0;
        for (const HostCompletion& completion : bench.queues->completions)
            count += completion.kind == hv::CompletionKind::RxDone && completion.queue == 0 &&
                     sent.count(completion.rpc);
        return count;
    };
    uint64_t window_end = first_start + 38 * kUs;
    bench.run_until([&] { return taken() == sent.size(); }, window_end > bench.now() ? window_end - bench.now() : 0);
    unsigned done = taken();
    uint32_t refused = bench.read_register(kInNoBuffer) - refused_before;
    unsigned resends = 0;
    for (const PortTally& tally : bench.tally)
        resends += unsigned(tally.resends_in);
    bench.note(std::to_string(done) + " of 12 RX_DONE in queue 0 by " + microseconds(window_end - first_start) +
               " after the first round, IN_NO_BUFFER " + std::to_string(refused) + ", " + std::to_string(resends) +
               " resends from the peers");
    if (refused != 0 || done != sent.size())
        bench.fail("IN_NO_BUFFER reads " + std::to_string(refused) + " and " + std::to_string(done) +
                   " of 12 new RPCs completed, although queue 0 had fetched " + std::to_string(fetched) + " receive buffers");
}

}  // namespace

void add_queue_cases(std::vector<RunnerTest>& list, const CaseMaker& make, const BenchConfig& base) {
    list.push_back(make("stale_completion_four_resets", [base] { return base; }, stale_completion_four_resets, true));

    BenchConfig one_queue = base;
    for (unsigned peer = 0; peer < 4; ++peer)
        one_queue.transport.peers[peer].queue = 0;
    list.push_back(make("new_rpcs_one_queue", [one_queue] { return one_queue; }, new_rpcs_one_queue, true));
}

}  // namespace tb
