// Send and timer cases
#include "cases_send.hpp"

#include <algorithm>
#include <cstdio>
#include <map>
#include <set>

namespace tb {

namespace {

using Key = std::pair<uint8_t, uint32_t>;

// Core clock of the specification's clock table, in MHz
constexpr double kCoreMhz = 93.75;

// Words of a port's transmit data ring (specification, FIFO depths)
constexpr unsigned kDataRingWords = 376;

std::string micro(uint64_t ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.1f us", ps / double(kUs));
    return text;
}

std::string rpc_name(const Key& key) {
    return "RPC " + std::to_string(key.second) + " of peer " + std::to_string(key.first);
}

uint64_t tick_ps(const TopBench& bench) { return uint64_t(bench.config.transport.tick_div * 1e6 / kCoreMhz); }

// A frame at the NIC's transmit pins
struct WireFrame {
    uint64_t start = 0;
    unsigned port = 0;
    bool data = false;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint16_t idx = 0;
    uint8_t flags = 0;
    unsigned words = 0;
};

// Completion entry as it reached host memory
struct HostEnd {
    uint64_t time = 0;
    hv::CompletionKind kind = hv::CompletionKind::TxDone;
};

// Records every frame that leaves the NIC, and keeps the frames for silent peers from the network
class WireWatch {
public:
    WireWatch(TopBench& bench, std::set<uint8_t> silent = {}) : bench_(bench), silent_(std::move(silent)) {
        for (unsigned port = 0; port < 4; ++port) {
            RgmiiPhy& phy = *bench.phys[port];
            saved_[port] = phy.on_receive;
            phy.on_receive = [this, port](const Bytes& frame, uint64_t last_byte) {
                ParsedFrame parsed = parse_frame(frame);
                WireFrame record;

                // Date the frame from its first preamble byte, 8 ns a byte
                record.start = last_byte - (frame.size() + 8) * 8 * kNs;
                record.port = port;
                record.words = unsigned((frame.size() + 7) / 8);
                if (parsed.ok) {
                    record.data = parsed.packet.type == kTypeData;
                    record.peer = uint8_t(parsed.to.ip & 0xFF);
                    record.rpc = parsed.packet.rpc;
                    record.idx = parsed.packet.idx;
                    record.flags = parsed.packet.flags;
                }
                frames.push_back(record);
                if (!(record.data && silent_.count(record.peer)))
                    saved_[port](frame, last_byte);
            };
        }
    }

    ~WireWatch() {
        for (unsigned port = 0; port < 4; ++port)
            bench_.phys[port]->on_receive = saved_[port];
    }

    std::vector<WireFrame> frames;

private:
    TopBench& bench_;
    std::set<uint8_t> silent_;
    std::array<std::function<void(const Bytes&, uint64_t)>, 4> saved_;
};

// First completion entry of every RPC, decoded from the NIC's writes into the completion rings
std::map<Key, HostEnd> completion_writes(TopBench& bench) {
    std::map<Key, HostEnd> ends;
    const HostQueues& queues = *bench.queues;
    for (const MemWriteRecord& write : bench.host->writes)
        for (unsigned queue = 0; queue < 8; ++queue) {
            uint64_t base = queues.completion_base(queue);
            uint64_t address = write.header.address;
            if (address < base || address >= base + 32ull * queues.entries())
                continue;
            for (size_t word = 0; word + 4 <= write.data.size(); word += 4) {
                uint64_t w0 = write.data[word];
                Key key{uint8_t(w0 >> 8), uint32_t(w0 >> 32)};
                hv::CompletionKind kind = hv::CompletionKind(w0 & 3);
                bool transmit = kind == hv::CompletionKind::TxDone || kind == hv::CompletionKind::TxError;
                if (transmit && !ends.count(key))
                    ends[key] = {write.time, kind};
            }
        }
    return ends;
}

// Host times of the payload reads that start at packet idx of a message
std::vector<uint64_t> packet_fetches(TopBench& bench, uint64_t payload, uint16_t idx) {
    std::vector<uint64_t> times;
    uint64_t first_word = (payload + uint64_t(idx) * hv::kMss) & ~uint64_t(7);
    for (const MemReadRecord& read : bench.host->reads)
        if ((read.header.address & ~uint64_t(7)) == first_word)
            times.push_back(read.time);
    return times;
}

// Nothing of an RPC may be read or sent after its completion entry is written, apart from a frame
// that the transmit memory already held. The data ring is a FIFO, so such a frame and every data
// frame that started on its port between the completion and its own start were all in the ring at
// the completion, and their words together cannot exceed the ring. A frame that fails this bound
// was written into the ring after the completion.
void check_after_end(TopBench& bench, const WireWatch& watch) {
    std::map<Key, HostEnd> ends = completion_writes(bench);
    unsigned checked = 0;
    for (const auto& [key, bytes] : bench.outbound) {
        auto end = ends.find(key);
        auto payload = bench.queues->payloads.find(key);
        if (end == ends.end() || payload == bench.queues->payloads.end())
            continue;
        ++checked;
        uint64_t ended = end->second.time;
        std::string outcome = hv::completion_name(end->second.kind);

        // Payload reads after the completion
        for (const MemReadRecord& read : bench.host->reads) {
            uint64_t from = read.header.address & ~uint64_t(7);
            uint64_t to = from + 8ull * read.header.length;
            if (read.time < ended || to <= payload->second || from >= payload->second + bytes)
                continue;
            bench.fail("payload read of " + rpc_name(key) + " at offset " +
                       std::to_string(int64_t(read.header.address - payload->second)) + ", " +
                       micro(read.time - ended) + " after its " + outcome + " was written");
            break;
        }

        // Frames after the completion that the data ring cannot have held
        for (const WireFrame& frame : watch.frames) {
            if (!frame.data || frame.peer != key.first || frame.rpc != key.second || frame.start < ended)
                continue;
            unsigned ahead = 0;
            for (const WireFrame& other : watch.frames)
                if (other.data && other.port == frame.port && other.start >= ended && other.start < frame.start)
                    ahead += other.words;
            if (ahead + frame.words > kDataRingWords) {
                bench.fail("packet " + std::to_string(frame.idx) + " of " + rpc_name(key) + " left port " +
                           std::to_string(frame.port) + " " + micro(frame.start - ended) + " after its " + outcome +
                           " was written, behind " + std::to_string(ahead) +
                           " words of data frames that started after it, so it was not in the transmit memory");
                break;
            }
        }
    }
    if (checked == 0)
        bench.fail("no completion entry of a submitted RPC was found in host memory");
    bench.note("checked reads and frames after the completion of " + std::to_string(checked) + " RPCs");
}

// Answer an RPC from its peer with DONE, and ABORT when asked, at the peer's own base or the message end
void answer(TopBench& bench, const Key& key, bool abort) {
    Peer& peer = *bench.peers.at(key.first);
    const PeerReceive& state = peer.receives[key.second];
    hv::AckEntry entry;
    entry.rpc = key.second;
    entry.base = entry.grant = abort ? state.base : state.packets;
    entry.flags = hv::kAckDone | (abort ? hv::kAckAbort : 0);
    peer.send_entry(entry);
    bench.note(std::string(abort ? "DONE|ABORT" : "DONE") + " for " + rpc_name(key) + " at base " +
               std::to_string(entry.base));
}

unsigned packets_seen(TopBench& bench, const Key& key) {
    const auto& receives = bench.peers.at(key.first)->receives;
    auto found = receives.find(key.second);
    if (found == receives.end())
        return 0;
    return unsigned(std::count(found->second.received.begin(), found->second.received.end(), true));
}

bool message_seen(TopBench& bench, const Key& key) {
    const auto& receives = bench.peers.at(key.first)->receives;
    auto found = receives.find(key.second);
    return found != receives.end() && found->second.done;
}

// Run past the longest lead of decided sends over the wire and an RTO, so late reads and frames show
constexpr uint64_t kAfterEnd = 150 * kUs;

// Every RPC ends once, with the given outcome
void expect_ends(TopBench& bench, const std::map<Key, hv::CompletionKind>& expected) {
    std::map<Key, unsigned> count;
    for (const HostCompletion& completion : bench.queues->completions) {
        Key key{completion.peer, completion.rpc};
        ++count[key];
        auto found = expected.find(key);
        if (found != expected.end() && completion.kind != found->second)
            bench.fail(rpc_name(key) + " ended with " + hv::completion_name(completion.kind) + ", not " +
                       hv::completion_name(found->second));
    }
    for (const auto& [key, kind] : expected)
        if (count[key] != 1)
            bench.fail(rpc_name(key) + " completed " + std::to_string(count[key]) + " times");
}

// Each expiry of an unanswered RPC must come at least RTO after the last frame of the RPC started at the
// pins. Its probe is fetched after the expiry, and its TX_ERR is written after the last one, so both
// give an upper bound on the expiry's time. One tick is allowed for the rounding of the arm, and the
// path from the transmit memory to the pins is taken as part of that tick.
void check_expiries(TopBench& bench, const WireWatch& watch, const Key& key, uint64_t ended) {
    uint64_t bound = (bench.config.transport.rto - 1) * tick_ps(bench);
    uint64_t payload = bench.queues->payloads.at(key);
    std::vector<WireFrame> own;
    for (const WireFrame& frame : watch.frames)
        if (frame.data && frame.peer == key.first && frame.rpc == key.second)
            own.push_back(frame);

    // Latest frame start before a given time
    auto last_before = [&](uint64_t time) -> const WireFrame* {
        const WireFrame* last = nullptr;
        for (const WireFrame& frame : own)
            if (frame.start < time)
                last = &frame;
        return last;
    };
    auto judge = [&](const std::string& what, uint64_t time) {
        const WireFrame* last = last_before(time);
        if (!last) {
            bench.fail(what + " of " + rpc_name(key) + " at " + micro(time) +
                       " came before any of its frames left the NIC");
            return false;
        }
        if (time - last->start < bound) {
            bench.fail(what + " of " + rpc_name(key) + " came " + micro(time - last->start) + " after packet " +
                       std::to_string(last->idx) + " left port " + std::to_string(last->port) + ", under " +
                       micro(bound));
            return false;
        }
        return true;
    };

    // Match the frames of each packet with its fetches in order
    std::map<uint16_t, std::vector<uint64_t>> fetches;
    std::map<uint16_t, size_t> used;
    unsigned probes = 0;
    for (const WireFrame& frame : own) {
        if (!fetches.count(frame.idx))
            fetches[frame.idx] = packet_fetches(bench, payload, frame.idx);
        size_t n = used[frame.idx]++;
        if ((frame.flags & hv::kFlagAckReq) == 0)
            continue;
        ++probes;
        if (n >= fetches[frame.idx].size()) {
            bench.fail("probe of packet " + std::to_string(frame.idx) + " of " + rpc_name(key) +
                       " left without a payload read of its own");
            return;
        }
        if (!judge("probe fetch", fetches[frame.idx][n]))
            return;
    }
    if (judge("TX_ERR", ended))
        bench.note(rpc_name(key) + ": " + std::to_string(own.size()) + " frames, " + std::to_string(probes) +
                   " probes, TX_ERR " + micro(ended - own.back().start) + " after its last frame");
}

// Submit one batch of messages a port with one doorbell a queue, and hold every transmit wire to line
// rate over a window that opens once every port has sent. The window closes early when a port has sent
// every packet of the batch, so that no port is measured after its own traffic ends.
void batch_at_line_rate(TopBench& bench, const std::string& label, const std::vector<uint32_t>& sizes,
                        uint32_t first_rpc, uint64_t window) {
    std::array<uint64_t, 4> before{};
    uint64_t packets = 0;
    for (uint32_t bytes : sizes)
        packets += hv::packets_for(bytes);

    // Queue every submission, then ring each queue once
    bench.queues->hold_doorbells = true;
    uint32_t rpc = first_rpc;
    for (unsigned port = 0; port < 4; ++port) {
        before[port] = bench.phys[port]->counters().frames_received;
        for (uint32_t bytes : sizes)
            if (!bench.message_out(bench.peer_on(port, 0), ++rpc, bytes))
                bench.fail("submission ring of queue " + std::to_string(port) + " full");
    }
    for (unsigned port = 0; port < 4; ++port)
        bench.queues->ring_doorbell(bench.peer_on(port, 0) % 8u);
    bench.queues->hold_doorbells = false;
    bench.note(label + ": " + std::to_string(sizes.size()) + " messages a port submitted");

    // Open the window once every port has sent
    auto sent = [&](unsigned port) { return bench.phys[port]->counters().frames_received - before[port]; };
    auto every_port_sent = [&] {
        for (unsigned port = 0; port < 4; ++port)
            if (sent(port) == 0)
                return false;
        return true;
    };
    if (!bench.run_until(every_port_sent, 200 * kUs)) {
        bench.fail(label + ": not every port sent within 200 us");
        return;
    }
    std::array<PhyCounters, 4> open;
    for (unsigned port = 0; port < 4; ++port)
        open[port] = bench.phys[port]->counters();
    uint64_t opened = bench.now();

    // Close it after the window or when a port runs out
    auto closing = [&] {
        for (unsigned port = 0; port < 4; ++port)
            if (sent(port) >= packets)
                return true;
        return false;
    };
    bench.run_until(closing, window);
    uint64_t length = bench.now() - opened;
    for (unsigned port = 0; port < 4; ++port) {
        const PhyCounters& a = open[port];
        const PhyCounters& b = bench.phys[port]->counters();
        uint64_t span = b.tx_byte_times - a.tx_byte_times;
        uint64_t busy = b.tx_busy_byte_times - a.tx_busy_byte_times + b.tx_gap_byte_times - a.tx_gap_byte_times;
        double share = span ? double(busy) / double(span) : 0.0;
        char text[200];
        std::snprintf(text, sizeof text, "%s: port %u transmit wire %.2f%% busy over %.1f us (%lu frames)",
                      label.c_str(), port, 100.0 * share, length / double(kUs),
                      (unsigned long)(b.frames_received - a.frames_received));
        bench.note(text);
        if (share < kLineRate)
            bench.fail(std::string(text) + ", under " + std::to_string(int(100 * kLineRate)) + "%");
    }

    if (!bench.run_until([&] { return bench.all_done(); }, 2000 * kUs))
        bench.fail(label + ": messages not complete after 2000 us");
}

}  // namespace

// Grant-wait backlog
BenchConfig grant_wait_config(BenchConfig config) {
    config.peers_per_port = 4;
    config.scoreboard = false;
    return config;
}

void grant_wait_backlog(TopBench& bench) {
    // Start a 40-packet message each way for every peer of port 1
    const uint32_t bytes = 40 * hv::kMss;
    uint32_t rpc = 0x9000;
    for (unsigned which = 0; which < 4; ++which) {
        uint8_t peer = bench.peer_on(1, which);
        bench.message_in(peer, ++rpc, bytes);
        bench.message_out(peer, ++rpc, bytes);
    }
    bench.note("4 messages each way on port 1, one a peer");

    // Stop at the first RX_ERR and show its sender, whose state tells a grant wait from a send wait
    size_t seen = 0;
    uint64_t next_note = bench.now() + 100 * kUs;
    auto poll = [&] {
        for (; seen < bench.queues->completions.size(); ++seen) {
            const HostCompletion& completion = bench.queues->completions[seen];
            if (completion.kind != hv::CompletionKind::RxError)
                continue;
            const PeerMessage& message = bench.peers.at(completion.peer)->messages.at(completion.rpc);
            bench.fail("RX_ERR for " + rpc_name({completion.peer, completion.rpc}) + ", whose sender is at base " +
                       std::to_string(message.base) + ", grant " + std::to_string(message.grant) + ", next " +
                       std::to_string(message.next_new) + ", last send " + micro(bench.now() - message.last_sent) +
                       " before");
            return true;
        }
        if (bench.now() >= next_note) {
            next_note += 100 * kUs;
            bench.note(std::to_string(bench.queues->completions.size()) + " of 8 messages complete");
        }
        return bench.all_done();
    };
    if (!bench.run_until(poll, 8000 * kUs))
        bench.fail("messages not complete after 8000 us");
    if (!bench.failures.empty())
        return;
    bench.run_for(20 * kUs);
    bench.check_exactly_once();
}

BenchConfig answer_config(BenchConfig config) {
    config.scripted_peers = true;
    config.scoreboard = false;
    return config;
}

BenchConfig probe_config(BenchConfig config) {
    config.peers_per_port = 2;
    config.scoreboard = false;
    config.link.read_latency_ps = 400 * kNs;
    return config;
}

BenchConfig round_trip_config(BenchConfig config) {
    config.scoreboard = false;
    config.transport.grant_window = 128;
    return config;
}

void sends_after_done(TopBench& bench) {
    WireWatch watch(bench);

    // Submit two messages a port, 1 to 8 packets
    uint32_t rpc = 0xA000;
    for (unsigned port = 0; port < 4; ++port)
        for (unsigned packets : {port + 1, 8 - port})
            bench.message_out(bench.peer_on(port, 0), ++rpc, packets * hv::kMss - 5);
    bench.note("8 messages submitted, the peers answer only at completion");

    // Answer each message once its peer has every packet
    std::set<Key> answered;
    auto poll = [&] {
        for (const auto& [key, bytes] : bench.outbound)
            if (!answered.count(key) && message_seen(bench, key)) {
                answer(bench, key, false);
                answered.insert(key);
            }
        return bench.all_done();
    };
    if (!bench.run_until(poll, 2000 * kUs))
        bench.fail("messages not complete after 2000 us");
    bench.run_for(kAfterEnd);
    check_after_end(bench, watch);
    bench.check_exactly_once();
}

void sends_after_abort(TopBench& bench) {
    WireWatch watch(bench);

    // Submit one long message a port
    Key streaming{bench.peer_on(0, 0), 0xB001};
    Key overtaken{bench.peer_on(1, 0), 0xB002};
    Key granted{bench.peer_on(2, 0), 0xB003};
    Key started{bench.peer_on(3, 0), 0xB004};
    Key shorter{bench.peer_on(1, 0), 0xB005};
    bench.message_out(streaming.first, streaming.second, 30 * hv::kMss);
    bench.message_out(overtaken.first, overtaken.second, 20 * hv::kMss - 100);
    bench.message_out(granted.first, granted.second, 12 * hv::kMss - 200);
    bench.message_out(started.first, started.second, 12 * hv::kMss - 300);
    bench.note("4 messages of 12 to 30 packets submitted");

    // Abort each at its own point, and let the shorter message of port 1 end normally
    std::set<Key> answered;
    bool shorter_sent = false;
    uint64_t grant_wait_from = 0;
    const uint64_t grant_wait = 25 * kUs;
    auto once = [&](const Key& key, bool abort) {
        if (answered.insert(key).second)
            answer(bench, key, abort);
    };
    auto poll = [&] {
        if (packets_seen(bench, streaming) >= 5)
            once(streaming, true);
        if (!shorter_sent && packets_seen(bench, overtaken) >= 2) {
            bench.message_out(shorter.first, shorter.second, 4 * hv::kMss - 400);
            bench.note("shorter message submitted behind " + rpc_name(overtaken));
            shorter_sent = true;
        }
        if (packets_seen(bench, shorter) >= 1)
            once(overtaken, true);
        if (message_seen(bench, shorter))
            once(shorter, false);
        if (grant_wait_from == 0 && packets_seen(bench, granted) >= hv::Config().unscheduled)
            grant_wait_from = bench.now();
        if (grant_wait_from && bench.now() >= grant_wait_from + grant_wait)
            once(granted, true);
        if (packets_seen(bench, started) >= 1)
            once(started, true);
        return bench.all_done();
    };
    if (!bench.run_until(poll, 2000 * kUs))
        bench.fail("messages not complete after 2000 us");
    bench.run_for(kAfterEnd);
    check_after_end(bench, watch);
    expect_ends(bench, {{streaming, hv::CompletionKind::TxError},
                        {overtaken, hv::CompletionKind::TxError},
                        {granted, hv::CompletionKind::TxError},
                        {started, hv::CompletionKind::TxError},
                        {shorter, hv::CompletionKind::TxDone}});
}
void probe_after_departure(TopBench& bench) {
    std::set<uint8_t> silent;
    for (unsigned port = 0; port < 4; ++port)
        silent.insert(bench.peer_on(port, 1));
    WireWatch watch(bench, silent);

    // Keep every port busy with full-size frames to a peer that answers
    std::map<Key, hv::CompletionKind> expected;
    uint32_t rpc = 0xC000;
    for (unsigned port = 0; port < 4; ++port) {
        Key key{bench.peer_on(port, 0), ++rpc};
        bench.message_out(key.first, key.second, 40 * hv::kMss);
        expected[key] = hv::CompletionKind::TxDone;
    }
    auto every_port_sent = [&] {
        for (auto& phy : bench.phys)
            if (phy->counters().frames_received == 0)
                return false;
        return true;
    };
    if (!bench.run_until(every_port_sent, 200 * kUs)) {
        bench.fail("not every port sent within 200 us");
        return;
    }
    bench.note("every port busy, submitting to the silent peers");

    // Submit to the silent peers 10 us apart
    const uint32_t sizes[] = {1000, 2 * hv::kMss + 500, 4 * hv::kMss, 4 * hv::kMss};
    std::vector<Key> unanswered;
    for (unsigned port = 0; port < 4; ++port) {
        Key key{bench.peer_on(port, 1), ++rpc};
        bench.message_out(key.first, key.second, sizes[port]);
        expected[key] = hv::CompletionKind::TxError;
        unanswered.push_back(key);
        bench.run_for(10 * kUs);
    }
    if (!bench.run_until([&] { return bench.all_done(); }, 2000 * kUs))
        bench.fail("messages not complete after 2000 us");
    bench.run_for(20 * kUs);
    expect_ends(bench, expected);

    std::map<Key, HostEnd> ends = completion_writes(bench);
    for (const Key& key : unanswered)
        if (ends.count(key))
            check_expiries(bench, watch, key, ends[key].time);
}
void wire_at_round_trip(TopBench& bench) {
    bench.queues->consumer_batch = 32;
    batch_at_line_rate(bench, "full-size", {15 * hv::kMss, 15 * hv::kMss}, 0xD000, 210 * kUs);
    std::vector<uint32_t> small;
    for (unsigned i = 0; i < 150; ++i)
        small.push_back(1 + i % 16);
    batch_at_line_rate(bench, "one-packet", small, 0xE000, 85 * kUs);
    bench.run_for(20 * kUs);
    bench.check_exactly_once();
}

}  // namespace tb
