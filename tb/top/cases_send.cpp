// Send and timer cases
#include "cases_send.hpp"
#include "case_groups.hpp"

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

constexpr uint16_t kOutTimeout = 0xA8;
constexpr unsigned kLinkLoss = 0x38;

// Bytes past the SFD that a frame must have at the pins before a case cuts it
constexpr size_t kCutDepth = 200;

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
    uint64_t end = 0;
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
                record.end = last_byte;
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

// Wait until every port has sent a frame
bool every_port_sends(TopBench& bench) {
    auto sent = [&] {
        for (auto& phy : bench.phys)
            if (phy->counters().frames_received == 0)
                return false;
        return true;
    };
    if (bench.run_until(sent, 200 * kUs))
        return true;
    bench.fail("not every port sent within 200 us");
    return false;
}

// Share of a transmit wire that frames and their minimum gaps took between two readings
double wire_share(const PhyCounters& from, const PhyCounters& to) {
    uint64_t span = to.tx_byte_times - from.tx_byte_times;
    uint64_t busy = to.tx_busy_byte_times - from.tx_busy_byte_times + to.tx_gap_byte_times - from.tx_gap_byte_times;
    return span ? double(busy) / double(span) : 0.0;
}

// Submit one batch of messages a port with one doorbell a queue, and hold every transmit wire to line
// rate over a window that opens a delay after every port has sent. The window closes early when a port
// has sent every packet of the batch, so that no port is measured after its own traffic ends. With a
// step, the share of every wire is also noted for each step of the window.
void batch_at_line_rate(TopBench& bench, const std::string& label, const std::vector<uint32_t>& sizes,
                        uint32_t first_rpc, uint64_t window, uint64_t delay = 0, uint64_t step = 0) {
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
    bench.run_for(delay);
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
    std::array<PhyCounters, 4> last = open;
    uint64_t step_start = opened;
    bool ran_out = false;
    while (!ran_out && bench.now() < opened + window) {
        uint64_t left = opened + window - bench.now();
        ran_out = bench.run_until(closing, step ? std::min(step, left) : left);
        if (!step)
            continue;

        // Note every wire's share of this step
        std::string text = label + ": " + micro(step_start - opened) + " to " + micro(bench.now() - opened) + ":";
        for (unsigned port = 0; port < 4; ++port) {
            const PhyCounters& reading = bench.phys[port]->counters();
            char share[32];
            std::snprintf(share, sizeof share, " %.1f%%", 100.0 * wire_share(last[port], reading));
            text += share;
            last[port] = reading;
        }
        bench.note(text);
        step_start = bench.now();
    }
    uint64_t length = bench.now() - opened;
    for (unsigned port = 0; port < 4; ++port) {
        const PhyCounters& a = open[port];
        const PhyCounters& b = bench.phys[port]->counters();
        double share = wire_share(a, b);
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

// Without loss no sender timer may count and no peer may see a resend. A resend read from host memory
// before the RPC's own frame had left the pins follows an expiry that counted while the packet was
// still inside the NIC, so the first such RPC is named with its times.
void check_no_probes(TopBench& bench, const WireWatch& watch) {
    uint32_t timeouts = bench.read_register(0xA8);
    uint32_t retransmits = bench.read_register(0xA4);
    bench.note("OUT_TIMEOUT " + std::to_string(timeouts) + ", OUT_RETRANSMIT " + std::to_string(retransmits));
    if (timeouts != 0)
        bench.fail("OUT_TIMEOUT reads " + std::to_string(timeouts));
    if (retransmits != 0)
        bench.fail("OUT_RETRANSMIT reads " + std::to_string(retransmits));

    // Resends at the pins
    unsigned probes = 0;
    for (const WireFrame& frame : watch.frames)
        if (frame.data && (frame.flags & (hv::kFlagRetx | hv::kFlagAckReq)))
            ++probes;
    if (probes != 0)
        bench.fail(std::to_string(probes) + " DATA frames with RETX or ACK_REQ left for the peers");

    // Find resend reads ahead of the first frame of their RPC, and the longest wait of a first read
    std::map<Key, HostEnd> ends = completion_writes(bench);
    unsigned early = 0;
    std::string first;
    uint64_t first_time = UINT64_MAX;
    uint64_t longest = 0;
    std::string longest_name;
    for (const auto& [key, bytes] : bench.outbound) {
        std::vector<uint64_t> fetches = packet_fetches(bench, bench.queues->payloads.at(key), 0);
        std::vector<const WireFrame*> own;
        for (const WireFrame& frame : watch.frames)
            if (frame.data && frame.peer == key.first && frame.rpc == key.second)
                own.push_back(&frame);
        if (!fetches.empty() && !own.empty() && own.front()->end - fetches[0] > longest) {
            longest = own.front()->end - fetches[0];
            longest_name = rpc_name(key);
        }
        if (fetches.size() < 2 || (!own.empty() && fetches[1] >= own.front()->end))
            continue;
        ++early;
        if (fetches[1] >= first_time)
            continue;
        first_time = fetches[1];
        first = rpc_name(key) + " was read at " + micro(fetches[0]) + " and its resend at " + micro(fetches[1]);
        if (own.empty())
            first += ", and no frame of it left the NIC";
        else
            first += ", while its frame left port " + std::to_string(own.front()->port) + " from " +
                     micro(own.front()->start) + " to " + micro(own.front()->end);
        if (ends.count(key))
            first += ", its " + std::string(hv::completion_name(ends[key].kind)) + " was written at " +
                     micro(ends[key].time);
        for (size_t i = 1; i < own.size(); ++i)
            if (own[i]->flags & (hv::kFlagRetx | hv::kFlagAckReq)) {
                first += ", and its resend left the pins at " + micro(own[i]->end);
                break;
            }
    }
    if (longest)
        bench.note("longest time from a first payload read to the end of its frame at the pins: " + micro(longest) +
                   ", " + longest_name);
    if (early != 0)
        bench.fail(std::to_string(early) + " RPCs had a resend read before their packet left the NIC, first " +
                   first);
}

// Every message ends once with TX_DONE, then nothing was resent
void end_without_probes(TopBench& bench, const WireWatch& watch) {
    if (!bench.run_until([&] { return bench.all_done(); }, 3000 * kUs))
        bench.fail("messages not complete after 3000 us");
    bench.run_for(kAfterEnd);
    std::map<Key, hv::CompletionKind> expected;
    for (const auto& [key, bytes] : bench.outbound)
        expected[key] = hv::CompletionKind::TxDone;
    expect_ends(bench, expected);
    bench.check_exactly_once();
    check_no_probes(bench, watch);
}

// Bytes of the frame now at a port's transmit pins, after the preamble and SFD
size_t frame_depth(const RgmiiPhy& phy) {
    size_t bytes = phy.transmit_progress();
    return bytes > 8 ? bytes - 8 : 0;
}

// Frames that reached the PHYs broken, as a transmit reset leaves them
uint64_t cut_frames(const TopBench& bench) {
    uint64_t cut = 0;
    for (const auto& phy : bench.phys)
        cut += phy->counters().bad_fcs_received;
    return cut;
}

// Link losses of every port together
uint32_t link_losses(TopBench& bench) {
    uint32_t losses = 0;
    for (unsigned port = 0; port < 4; ++port)
        losses += bench.read_register(reg::port_counter(port, kLinkLoss));
    return losses;
}

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "%X", value);
    return text;
}

// RPCs whose first good frame at the pins was a timeout resend
std::map<Key, const WireFrame*> first_sent_as_probe(const WireWatch& watch) {
    const uint8_t probe = hv::kFlagRetx | hv::kFlagAckReq;
    std::set<Key> seen;
    std::map<Key, const WireFrame*> resent;
    for (const WireFrame& frame : watch.frames) {
        Key key{frame.peer, frame.rpc};
        if (frame.data && seen.insert(key).second && (frame.flags & probe) == probe)
            resent[key] = &frame;
    }
    return resent;
}

// Name the RPCs that have no completion yet
std::string unfinished(TopBench& bench) {
    std::set<Key> ended;
    for (const HostCompletion& completion : bench.queues->completions)
        ended.insert({completion.peer, completion.rpc});
    std::string names;
    for (const auto& [key, bytes] : bench.outbound)
        if (!ended.count(key))
            names += (names.empty() ? "" : ", ") + rpc_name(key);
    return names;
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
    if (!every_port_sends(bench))
        return;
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

BenchConfig short_rto_config(BenchConfig config) {
    config.scoreboard = false;
    config.transport.rto = 12;
    config.transport.retry_limit = 5;
    config.peer_hold_ps = 0;
    return config;
}

BenchConfig slow_read_config(BenchConfig config) {
    config = short_rto_config(config);
    config.link.read_latency_ps = 20 * kUs;
    return config;
}

BenchConfig relock_config(BenchConfig config) {
    config.scoreboard = false;
    config.peer_hold_ps = 0;
    return config;
}

BenchConfig sustained_config(BenchConfig config) {
    config = round_trip_config(config);
    config.ring_log2 = 10;
    config.submission_log2 = 9;
    config.peer_hold_ps = 1 * kUs;
    return config;
}

void short_rto_departure(TopBench& bench) {
    WireWatch watch(bench);

    // Queue 30 one-packet messages for every peer on queue 0, then ring once
    bench.queues->hold_doorbells = true;
    uint32_t rpc = 0xF000;
    for (unsigned i = 0; i < 30; ++i)
        for (unsigned port = 0; port < 4; ++port)
            if (!bench.message_out_on(0, bench.peer_on(port, 0), ++rpc, hv::kMss - 7 + i % 8))
                bench.fail("submission ring of queue 0 full");
    bench.queues->ring_doorbell(0);
    bench.queues->hold_doorbells = false;
    bench.note("120 messages of 1,449 to 1,456 bytes on queue 0, RTO " +
               std::to_string(bench.config.transport.rto) + " ticks");
    end_without_probes(bench, watch);
}

void slow_read_short_rto(TopBench& bench) {
    WireWatch watch(bench);

    // Submit three one-packet messages a port
    uint32_t rpc = 0xF100;
    for (uint32_t bytes : {16u, 700u, hv::kMss})
        for (unsigned port = 0; port < 4; ++port)
            bench.message_out(bench.peer_on(port, 0), ++rpc, bytes);
    bench.note("12 one-packet messages, host reads answered after " +
               micro(bench.config.link.read_latency_ps) + ", RTO " + std::to_string(bench.config.transport.rto) +
               " ticks");
    end_without_probes(bench, watch);
}

void short_rto_relock(TopBench& bench) {
    WireWatch watch(bench);

    // Keep every wire busy with full-size one-packet messages
    uint32_t rpc = 0xF200;
    for (unsigned i = 0; i < 12; ++i)
        for (unsigned port = 0; port < 4; ++port)
            bench.message_out(bench.peer_on(port, 0), ++rpc, hv::kMss);
    if (!every_port_sends(bench))
        return;

    // Stop the forwarded clock while payload reads are on their way
    bench.run_for(30 * kUs);
    bench.host->stop_clock(bench.now(), 3 * kUs);
    end_without_probes(bench, watch);

    // The NIC's receiver must have trained again, or the case did not run
    uint32_t retrains = bench.read_register(0xBC);
    bench.note("HL_RETRAINS " + std::to_string(retrains));
    if (retrains == 0)
        bench.fail("HL_RETRAINS reads 0, so the NIC's receiver never lost lock");
}

void wire_sustained_small(TopBench& bench) {
    bench.queues->consumer_batch = 32;
    std::vector<uint32_t> small;
    for (unsigned i = 0; i < 400; ++i)
        small.push_back(1 + i % 16);
    batch_at_line_rate(bench, "one-packet", small, 0x10000, 250 * kUs, 20 * kUs, 20 * kUs);
    bench.run_for(20 * kUs);
    bench.check_exactly_once();
}

void gtx_reset_lost_frames(TopBench& bench) {
    WireWatch watch(bench);
    uint32_t timeouts_before = bench.read_register(kOutTimeout);
    uint32_t losses_before = link_losses(bench);
    uint64_t cut_before = cut_frames(bench);

    // Queue three one-packet messages for every peer on queue 0, then ring once
    bench.queues->hold_doorbells = true;
    uint32_t rpc = 0xF300;
    for (unsigned i = 0; i < 3; ++i)
        for (unsigned port = 0; port < 4; ++port)
            if (!bench.message_out_on(0, bench.peer_on(port, 0), ++rpc, hv::kMss - 7 + (4 * i + port) % 8))
                bench.fail("submission ring of queue 0 full");
    bench.queues->ring_doorbell(0);
    bench.queues->hold_doorbells = false;
    bench.note("12 messages of 1,449 to 1,456 bytes on queue 0");

    // Reset the transmit paths while a frame is deep into every wire
    auto every_wire_deep = [&] {
        for (const auto& phy : bench.phys)
            if (frame_depth(*phy) <= kCutDepth)
                return false;
        return true;
    };
    if (!step_until(bench, every_wire_deep, 100 * kUs)) {
        bench.fail("no moment within 100 us of the doorbell with a frame more than " + std::to_string(kCutDepth) +
                   " bytes into every transmit wire");
        return;
    }
    std::string depths;
    for (const auto& phy : bench.phys)
        depths += (depths.empty() ? "" : ", ") + std::to_string(frame_depth(*phy));
    bench.write_register(reg::kReset, 0x2);
    uint64_t reset_at = bench.now();
    bench.note("RESET.GTX written with frames " + depths + " bytes into the wires of ports 0 to 3");

    // Every link must stay up, as a transmit reset is no link loss
    bench.run_for(5 * kUs);
    uint32_t status = bench.read_register(reg::kStatus) & 0xFF;
    bench.note("STATUS port bits 0x" + hex(status) + " after the reset");
    if (status != 0x0F)
        bench.fail("STATUS port bits read 0x" + hex(status) + " after the reset, not 0x0F");

    // Every RPC must end within 300 us of the reset
    const uint64_t bound = 300 * kUs;
    if (bench.run_until([&] { return bench.all_done(); }, reset_at + bound - bench.now()))
        bench.note("every RPC complete " + micro(bench.now() - reset_at) + " after the reset");
    else
        bench.fail("RPCs not complete " + micro(bound) + " after the reset: " + unfinished(bench));
    bench.run_for(20 * kUs);
    bench.check_exactly_once();

    // A lost one-packet RPC comes back only by a timeout resend
    uint64_t cut = cut_frames(bench) - cut_before;
    std::map<Key, const WireFrame*> resent = first_sent_as_probe(watch);
    for (const auto& [key, frame] : resent) {
        std::vector<uint64_t> reads = packet_fetches(bench, bench.queues->payloads.at(key), 0);
        std::string text = rpc_name(key) + " first left port " + std::to_string(frame->port) +
                           " as a timeout resend, " + micro(frame->start - reset_at) + " after the reset";
        if (!reads.empty())
            text += " and " + micro(frame->start - reads.front()) + " after its first payload read";
        bench.note(text);
    }
    uint32_t timeouts = bench.read_register(kOutTimeout) - timeouts_before;
    uint32_t losses = link_losses(bench) - losses_before;
    bench.note(std::to_string(cut) + " frames cut at the pins, " + std::to_string(resent.size()) +
               " RPCs first sent as a timeout resend, OUT_TIMEOUT moved by " + std::to_string(timeouts) +
               ", LINK_LOSS by " + std::to_string(losses));
    if (losses != 0)
        bench.fail("LINK_LOSS of the ports moved by " + std::to_string(losses));
    if (cut == 0)
        bench.fail("no frame was cut at the pins, so the reset lost no frame on the wire");
    if (resent.size() < cut)
        bench.fail(std::to_string(cut) + " frames were cut, but only " + std::to_string(resent.size()) +
                   " RPCs came back by a timeout resend");
    if (timeouts == 0)
        bench.fail("OUT_TIMEOUT did not move");
    else if (timeouts != resent.size())
        bench.fail("OUT_TIMEOUT moved by " + std::to_string(timeouts) + ", but " + std::to_string(resent.size()) +
                   " RPCs were first sent as a timeout resend");
}

BenchConfig link_losses_config(BenchConfig config) {
    config.transport.rto = 250;
    config.transport.retry_limit = 2;
    return config;
}

void link_losses_16(TopBench& bench) {
    const unsigned port = 0;
    const unsigned losses = 16;
    RgmiiPhy& phy = *bench.phys[port];
    WireWatch watch(bench);
    Key key{bench.peer_on(port, 0), 0xF400};
    uint64_t cut_before = phy.counters().bad_fcs_received;
    uint32_t losses_before = bench.read_register(reg::port_counter(port, kLinkLoss));
    uint32_t timeouts_before = bench.read_register(kOutTimeout);
    uint32_t rto = bench.config.transport.rto;
    bench.message_out(key.first, key.second, hv::kMss);
    bench.note("one 1,456-byte message for peer " + std::to_string(key.first) + ", RTO " + std::to_string(rto) +
               " ticks (" + micro(rto * tick_ps(bench)) + "), RETRY_LIMIT " +
               std::to_string(bench.config.transport.retry_limit));

    // Cut its frame by a link loss
    if (!step_until(bench, [&] { return frame_depth(phy) > kCutDepth; }, 50 * kUs)) {
        bench.fail("the frame did not reach port 0's wire within 50 us");
        return;
    }
    uint64_t frame_start = bench.now() - phy.transmit_progress() * 8 * kNs;
    bench.note("link down with the frame " + std::to_string(frame_depth(phy)) + " bytes into port 0's wire");

    // Take the link down for 0.5 us each time the port is back
    for (unsigned loss = 1; loss <= losses; ++loss) {
        phy.set_link(false);
        bench.run_for(500 * kNs);
        phy.set_link(true);
        if (!bench.run_until([&] { return (bench.read_register(reg::kStatus) >> port) & 1; }, 100 * kUs)) {
            bench.fail("port 0 not back 100 us after link loss " + std::to_string(loss));
            return;
        }
        bench.note("port 0 back after link loss " + std::to_string(loss));
    }

    // The first expiry must count, and its resend must complete the RPC
    uint64_t due = frame_start + (rto + 1) * tick_ps(bench);
    uint64_t deadline = due + 50 * kUs;
    bench.note("first expiry due by " + micro(due) + ", completion by " + micro(deadline));
    if (bench.run_until([&] { return bench.all_done(); }, deadline > bench.now() ? deadline - bench.now() : 0))
        bench.note(rpc_name(key) + " complete " + micro(bench.now() - frame_start) + " after its frame was cut");
    else
        bench.fail(rpc_name(key) + " not complete " + micro(bench.now() - frame_start) +
                   " after its frame was cut, RTO + 1 tick + 50 us");
    bench.run_for(20 * kUs);
    bench.check_exactly_once();

    // Show that the case ran as planned
    uint64_t cut = phy.counters().bad_fcs_received - cut_before;
    uint32_t counted = bench.read_register(reg::port_counter(port, kLinkLoss)) - losses_before;
    uint32_t timeouts = bench.read_register(kOutTimeout) - timeouts_before;
    std::map<Key, const WireFrame*> resent = first_sent_as_probe(watch);
    bench.note(std::to_string(cut) + " frames cut, LINK_LOSS moved by " + std::to_string(counted) +
               ", OUT_TIMEOUT by " + std::to_string(timeouts));
    if (cut == 0)
        bench.fail("no frame was cut on port 0");
    if (counted != losses)
        bench.fail("LINK_LOSS of port 0 moved by " + std::to_string(counted) + ", not " + std::to_string(losses));
    if (timeouts != 1)
        bench.fail("OUT_TIMEOUT moved by " + std::to_string(timeouts) + ", not 1");
    if (!resent.count(key))
        bench.fail(rpc_name(key) + " did not first reach the pins as a timeout resend");
}

}  // namespace tb
