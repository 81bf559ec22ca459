// Transport goodput driver
#include "hv_model.hpp"

#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

using namespace hv;

namespace {

constexpr unsigned kBuffersPerQueue = 128;
constexpr uint64_t kPropagation = 50;
constexpr uint64_t kReorderSpan = 2000;
constexpr uint64_t kDuplicateGap = 500;
constexpr unsigned kPeerGrantWindow = 32;
constexpr unsigned kUnscheduled = 8;
constexpr unsigned kPeerRetryLimit = 5;
constexpr unsigned kPeerExpiryLimit = 4;
constexpr unsigned kFifoWords = 512;
constexpr double kCoreMhz = 93.75;

struct Options {
    uint64_t seed = 1;
    double loss = 0.01;
    double reorder = 0.01;
    double duplicate = 0.01;
    uint64_t warmup = 46875;
    uint64_t window = 937500;
    uint64_t drain = 1875000;
    double wall_limit = 600;
    std::string out;
    unsigned max_packets = 0;
    unsigned last_frame = 0;
};

struct Shape {
    unsigned packets;
    unsigned last_frame;
    unsigned per_port;
    unsigned peers;
};

uint32_t shape_bytes(const Shape& shape) {
    uint32_t last = shape.last_frame == kMinFrame ? kMinFrame - kFrameOverhead : kMss;
    return (shape.packets - 1) * kMss + last;
}

// message bytes are a function of who sent them, so a wrong placement shows
uint8_t content(bool to_nic, uint8_t peer, uint32_t rpc, uint32_t offset) {
    uint32_t x = rpc * 2654435761u ^ (uint32_t(peer) << 20) ^ (to_nic ? 0x5A5A0000u : 0x00A5A500u);
    x ^= offset * 0x9E3779B1u;
    x ^= x >> 15;
    return static_cast<uint8_t>(x ^ (x >> 8));
}

struct WireFrame {
    bool to_nic = false;
    bool control = false;
    uint8_t port = 0;
    uint8_t peer = 0;
    uint8_t flags = 0;
    uint32_t rpc = 0;
    uint16_t idx = 0;
    uint32_t message_bytes = 0;
    uint16_t message_packets = 0;
    std::vector<uint8_t> payload;
    std::vector<AckEntry> entries;
    unsigned bytes = 0;
};

struct Arrival {
    uint64_t cycle;
    uint64_t order;
    std::shared_ptr<const WireFrame> frame;
    bool operator>(const Arrival& o) const { return cycle != o.cycle ? cycle > o.cycle : order > o.order; }
};

// a message from a peer to the NIC: the peer's sender and the NIC's side of it
struct InMessage {
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    std::vector<bool> acked;
    std::vector<bool> requested;
    uint16_t base = 0;
    uint16_t grant = 0;
    uint16_t next_new = 0;
    uint16_t highest = 0;
    std::deque<std::pair<uint16_t, uint8_t>> retransmit;
    bool sent = false;
    uint64_t last_progress = 0;
    unsigned retries = 0;
    bool sender_done = false;
    unsigned sender_completions = 0;
    std::vector<bool> delivered;
    unsigned rx_done = 0;
    unsigned rx_error = 0;
};

// a message from the NIC to a peer: the host's view and the peer's receiver
struct OutMessage {
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    uint8_t queue = 0;
    unsigned tx_done = 0;
    unsigned tx_error = 0;
    std::vector<bool> received;
    std::vector<uint8_t> data;
    uint16_t base = 0;
    unsigned fresh = 0;
    bool receiving = false;
    uint64_t last_new = 0;
    unsigned expiries = 0;
    bool receiver_done = false;
    unsigned receiver_completions = 0;
    bool receiver_failed = false;
};

struct HostBuffer {
    std::vector<uint8_t> data;
    uint64_t placed = 0;
    std::vector<uint8_t> inline_data;
};

struct PortFigures {
    uint64_t data_quarters = 0;
    uint64_t control_quarters = 0;
    uint64_t data_frames = 0;
    uint64_t control_frames = 0;
    uint64_t control_entries = 0;
    uint64_t goodput_bytes = 0;
};

struct RunResult {
    Shape shape;
    unsigned hold = 0;
    unsigned age = 0;
    uint32_t bytes = 0;
    double loss = 0;
    PortFigures nic_tx[kPorts];
    PortFigures nic_rx[kPorts];
    uint64_t started_in = 0, started_out = 0, finished_in = 0, finished_out = 0;
    uint64_t lost = 0, reordered = 0, duplicated = 0;
    uint64_t cycles = 0;
    std::vector<std::string> errors;
    Counters counters;
    uint64_t early_evictions = 0;
    unsigned stash_high_water = 0;
    size_t control_high_water = 0;
    double seconds = 0;
};

class Driver {
public:
    Driver(const Options& options, const Shape& shape, double impairment)
        : options_(options), shape_(shape), rate_(impairment), random_(options.seed * 1000003u + shape.packets * 7919u +
                                                                          shape.last_frame + uint64_t(impairment * 1e6)) {}
    RunResult run();

private:
    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(random_); }
    uint64_t below(uint64_t n) { return std::uniform_int_distribution<uint64_t>(0, n - 1)(random_); }
    void error(const std::string& text);

    void transmit(uint64_t start, std::shared_ptr<WireFrame> frame);
    void deliver(const WireFrame& frame);
    void nic_receive(const WireFrame& frame);
    void peer_receive(const WireFrame& frame);
    void peer_data(const WireFrame& frame);
    void peer_ack(uint8_t peer, const AckEntry& entry);
    void process_records();
    void check_ack(const AckRecord& record);
    void start_messages();
    void peer_timers();
    bool peer_pull(unsigned port, std::shared_ptr<WireFrame>& frame);
    void send_peer_data(unsigned port, InMessage& msg, uint16_t idx, uint8_t flags, std::shared_ptr<WireFrame>& frame);
    void queue_peer_ack(OutMessage& msg, bool with_done);
    void retire_sender(uint8_t peer, uint64_t key);
    bool in_window() const { return now_ >= options_.warmup && now_ < options_.warmup + options_.window; }

    Options options_;
    Shape shape_;
    double rate_;
    std::mt19937_64 random_;
    Transport core_;
    uint64_t now_ = 0;
    uint64_t order_ = 0;
    std::priority_queue<Arrival, std::vector<Arrival>, std::greater<Arrival>> network_;

    std::unordered_map<uint64_t, InMessage> in_;
    std::unordered_map<uint64_t, OutMessage> out_;
    std::array<uint32_t, kPeers> next_in_id_{};
    std::array<uint32_t, kPeers> next_out_id_{};
    std::array<unsigned, kPorts> live_in_{};
    std::array<unsigned, kPorts> live_out_{};
    std::array<std::vector<uint64_t>, kPorts> senders_;
    std::vector<uint64_t> receivers_;
    std::array<ControlQueue, kPorts> peer_control_;
    std::array<uint64_t, kPorts> nic_wire_{};
    // data frames on each NIC wire, with the quarter cycle at which they have left
    std::array<std::deque<std::pair<uint64_t, SendRecord>>, kPorts> departing_;
    std::array<uint64_t, kPorts> peer_wire_{};
    std::array<std::array<std::vector<uint8_t>, kFifoWords>, kPorts> fifo_;
    std::array<uint16_t, kPorts> fifo_word_{};
    std::unordered_map<uint16_t, HostBuffer> buffers_;
    RunResult result_;
};

void Driver::error(const std::string& text) {
    if (result_.errors.size() < 20)
        result_.errors.push_back("cycle " + std::to_string(now_) + ": " + text);
    else if (result_.errors.size() == 20)
        result_.errors.push_back("further errors not listed");
}

// serialize on the sender's wire, then lose, delay or copy at the run's rate
void Driver::transmit(uint64_t start_quarter, std::shared_ptr<WireFrame> frame) {
    uint64_t quarters = 3 * uint64_t(frame->bytes + kPreambleAndGap);
    bool counted = in_window();
    PortFigures& figures = frame->to_nic ? result_.nic_rx[frame->port] : result_.nic_tx[frame->port];
    if (counted) {
        (frame->control ? figures.control_quarters : figures.data_quarters) += quarters;
        ++(frame->control ? figures.control_frames : figures.data_frames);
        figures.control_entries += frame->entries.size();
    }
    uint64_t end = (start_quarter + quarters + 3) / 4;

    if (uniform() < rate_) {
        ++result_.lost;
        return;
    }
    uint64_t arrival = end + kPropagation;
    if (uniform() < rate_) {
        ++result_.reordered;
        arrival += 1 + below(kReorderSpan);
    }
    network_.push({arrival, order_++, frame});
    if (uniform() < rate_) {
        ++result_.duplicated;
        network_.push({arrival + 1 + below(kDuplicateGap), order_++, frame});
    }
}

void Driver::deliver(const WireFrame& frame) {
    if (frame.to_nic)
        nic_receive(frame);
    else
        peer_receive(frame);
}

// the NIC port's parser turns a frame into events
void Driver::nic_receive(const WireFrame& frame) {
    if (frame.control) {
        for (const AckEntry& entry : frame.entries) {
            AckEvent event;
            event.port = frame.port;
            event.peer = frame.peer;
            event.flags = entry.flags;
            event.rpc = entry.rpc;
            event.base = entry.base;
            event.grant = entry.grant;
            event.bitmap = entry.bitmap;
            core_.ack(now_, event);
        }
        return;
    }

    auto it = in_.find(make_key(frame.peer, frame.rpc));
    if (it != in_.end() && frame.idx < it->second.packets) {
        InMessage& msg = it->second;
        if (!msg.delivered[frame.idx]) {
            msg.delivered[frame.idx] = true;
            if (in_window())
                result_.nic_rx[frame.port].goodput_bytes += frame.payload.size();
        }
    }

    DataEvent event;
    event.port = frame.port;
    event.peer = frame.peer;
    event.flags = frame.flags;
    event.rpc = frame.rpc;
    event.idx = frame.idx;
    event.offset = packet_offset(frame.idx);
    event.message_bytes = frame.message_bytes;
    event.message_packets = frame.message_packets;
    event.length = static_cast<uint16_t>(frame.payload.size());
    event.handle = fifo_word_[frame.port];
    fifo_[frame.port][event.handle] = frame.payload;
    fifo_word_[frame.port] = static_cast<uint16_t>((event.handle + (event.length + 7) / 8) % kFifoWords);
    core_.data(now_, event);
    process_records();
}

void Driver::peer_receive(const WireFrame& frame) {
    if (frame.control) {
        for (const AckEntry& entry : frame.entries)
            peer_ack(frame.peer, entry);
    } else {
        peer_data(frame);
    }
}

// the peer's receiver for a message from the NIC
void Driver::peer_data(const WireFrame& frame) {
    auto it = out_.find(make_key(frame.peer, frame.rpc));
    if (it == out_.end()) {
        error("peer got data for an unknown message");
        return;
    }
    OutMessage& msg = it->second;
    if (frame.idx >= msg.packets || frame.payload.size() != packet_length(msg.bytes, frame.idx)) {
        error("peer got a malformed data packet");
        return;
    }
    if (msg.receiver_done || msg.receiver_failed) {
        queue_peer_ack(msg, true);
        return;
    }
    bool duplicate = msg.received[frame.idx];
    uint16_t granted = static_cast<uint16_t>(std::min<uint32_t>(msg.packets, uint32_t(msg.base) + kPeerGrantWindow));
    if (!duplicate && frame.idx >= std::max<uint32_t>(granted, std::min<uint32_t>(kUnscheduled, msg.packets)))
        error("NIC sent beyond the peer's grant");
    if (!duplicate) {
        msg.received[frame.idx] = true;
        std::copy(frame.payload.begin(), frame.payload.end(), msg.data.begin() + packet_offset(frame.idx));
        if (in_window())
            result_.nic_tx[frame.port].goodput_bytes += frame.payload.size();
        while (msg.base < msg.packets && msg.received[msg.base])
            ++msg.base;
        ++msg.fresh;
        msg.receiving = true;
        msg.last_new = now_;
        msg.expiries = 0;
    }
    bool done = msg.base == msg.packets;
    if (done) {
        msg.receiver_done = true;
        ++msg.receiver_completions;
        for (uint32_t k = 0; k < msg.bytes; ++k)
            if (msg.data[k] != content(false, msg.peer, msg.rpc, k)) {
                error("peer received wrong bytes");
                break;
            }
        msg.data.clear();
        msg.data.shrink_to_fit();
    }
    if (done || duplicate || msg.fresh >= 8 || (frame.flags & kFlagAckReq))
        queue_peer_ack(msg, done);
}

void Driver::queue_peer_ack(OutMessage& msg, bool with_done) {
    AckEntry entry;
    entry.rpc = msg.rpc;
    if (with_done || msg.receiver_done) {
        entry.base = msg.packets;
        entry.grant = msg.packets;
        entry.flags = kAckDone | (msg.receiver_failed ? kAckAbort : 0);
    } else {
        entry.base = msg.base;
        entry.grant = static_cast<uint16_t>(std::min<uint32_t>(msg.packets, uint32_t(msg.base) + kPeerGrantWindow));
        for (unsigned d = 1; d < kRing && msg.base + d < msg.packets; ++d)
            if (msg.received[msg.base + d])
                entry.bitmap.set((msg.base + d) % kRing);
        if (entry.bitmap.any())
            entry.flags |= kAckHasBitmap;
    }
    msg.fresh = 0;
    if (!peer_control_[core_.config().peers[msg.peer].port].push(msg.peer, entry, now_))
        error("peer control queue overflowed");
}

// the peer's sender takes an acknowledgment from the NIC
void Driver::peer_ack(uint8_t peer, const AckEntry& entry) {
    auto it = in_.find(make_key(peer, entry.rpc));
    if (it == in_.end())
        return;
    InMessage& msg = it->second;
    if (msg.sender_done)
        return;
    if (entry.flags & kAckAbort) {
        error("NIC aborted a message from peer " + std::to_string(peer));
        msg.sender_done = true;
        ++msg.sender_completions;
        retire_sender(peer, it->first);
        return;
    }
    uint16_t old_base = msg.base;
    uint16_t their_base = std::min<uint16_t>(entry.base, msg.packets);
    if (entry.flags & kAckDone)
        their_base = msg.packets;
    for (uint16_t i = msg.base; i < their_base; ++i)
        msg.acked[i] = true;
    if (entry.flags & kAckHasBitmap)
        for (unsigned d = 1; d < kRing; ++d)
            if (entry.bitmap.test((their_base + d) % kRing) && their_base + d < msg.packets) {
                msg.acked[their_base + d] = true;
                msg.highest = std::max<uint16_t>(msg.highest, static_cast<uint16_t>(their_base + d));
            }
    while (msg.base < msg.packets && msg.acked[msg.base])
        ++msg.base;
    bool progress = msg.base != old_base || entry.grant > msg.grant;
    msg.grant = std::max<uint16_t>(msg.grant, std::min<uint16_t>(entry.grant, msg.packets));

    if (msg.base == msg.packets) {
        msg.sender_done = true;
        ++msg.sender_completions;
        if (msg.rx_done != 1)
            error("peer's message done before the NIC completed it");
        retire_sender(peer, it->first);
        return;
    }
    if (progress) {
        msg.last_progress = now_;
        msg.retries = 0;
    }
    for (uint16_t i = msg.base; i < msg.highest; ++i) {
        if (!msg.acked[i] && !msg.requested[i] && i < msg.next_new) {
            msg.requested[i] = true;
            msg.retransmit.push_back({i, kFlagRetx});
        }
    }
}

void Driver::retire_sender(uint8_t peer, uint64_t key) {
    unsigned port = core_.config().peers[peer].port;
    auto& list = senders_[port];
    for (size_t i = 0; i < list.size(); ++i) {
        if (list[i] == key) {
            list.erase(list.begin() + i);
            break;
        }
    }
    --live_in_[port];
}

// every ack entry must agree with what the NIC really received
void Driver::check_ack(const AckRecord& record) {
    auto it = in_.find(make_key(record.peer, record.entry.rpc));
    if (it == in_.end()) {
        error("NIC acknowledged an unknown message");
        return;
    }
    const InMessage& msg = it->second;
    const AckEntry& entry = record.entry;
    if (entry.flags & kAckAbort)
        return;
    uint16_t base = std::min<uint16_t>(entry.base, msg.packets);
    for (uint16_t i = 0; i < base; ++i)
        if (!msg.delivered[i]) {
            error("NIC acknowledged packet " + std::to_string(i) + " below base that never arrived");
            return;
        }
    for (unsigned d = 1; d < kRing; ++d)
        if (entry.bitmap.test((base + d) % kRing) && (base + d >= msg.packets || !msg.delivered[base + d])) {
            error("NIC bitmap claims a packet that never arrived");
            return;
        }
}

void Driver::process_records() {
    Records& out = core_.records();
    for (const AckRecord& record : out.acks)
        check_ack(record);

    for (const PlacementRecord& record : out.placements) {
        if (!record.place)
            continue;
        const std::vector<uint8_t>& payload = fifo_[record.port][record.handle];
        HostBuffer& buffer = buffers_[record.buffer];
        if (record.inline_payload()) {
            buffer.inline_data.assign(payload.begin(), payload.begin() + record.length);
            continue;
        }
        if (buffer.data.size() < record.offset + record.length)
            buffer.data.resize(record.offset + record.length);
        std::copy(payload.begin(), payload.begin() + record.length, buffer.data.begin() + record.offset);
        buffer.placed += record.length;
    }

    for (const CompletionRecord& record : out.completions) {
        uint64_t key = make_key(record.peer, record.rpc);
        switch (record.kind) {
        case CompletionKind::RxDone:
        case CompletionKind::RxError: {
            auto it = in_.find(key);
            HostBuffer& buffer = buffers_[record.buffer];
            if (it == in_.end()) {
                error("receive completion for an unknown message");
            } else {
                InMessage& msg = it->second;
                if (record.kind == CompletionKind::RxError) {
                    ++msg.rx_error;
                    error("RX_ERR for a message from peer " + std::to_string(record.peer));
                } else {
                    ++msg.rx_done;
                    if (msg.rx_done > 1)
                        error("message from peer " + std::to_string(record.peer) + " completed twice");

                    // a short message comes inline in its completion and leaves the buffer untouched
                    bool inline_message = msg.bytes <= kInlineBytes;
                    const std::vector<uint8_t>& data = inline_message ? buffer.inline_data : buffer.data;
                    bool same = record.inline_bytes == (inline_message ? msg.bytes : 0) && data.size() >= msg.bytes &&
                                buffer.placed == (inline_message ? 0 : msg.bytes);
                    for (uint32_t k = 0; same && k < msg.bytes; ++k)
                        same = data[k] == content(true, msg.peer, msg.rpc, k);
                    if (!same)
                        error("host buffer or inline payload does not hold the sent message");
                    for (uint16_t i = 0; i < msg.packets; ++i)
                        if (!msg.delivered[i]) {
                            error("RX_DONE before every packet arrived");
                            break;
                        }
                    ++result_.finished_in;
                }
            }
            buffer.data.clear();
            buffer.inline_data.clear();
            buffer.placed = 0;
            core_.post_buffer(now_, record.queue, record.buffer, shape_bytes(shape_));
            break;
        }
        case CompletionKind::TxDone:
        case CompletionKind::TxError: {
            auto it = out_.find(key);
            if (it == out_.end()) {
                error("send completion for an unknown message");
                break;
            }
            OutMessage& msg = it->second;
            if (record.queue != msg.queue)
                error("send completion on queue " + std::to_string(record.queue) + " instead of " +
                      std::to_string(msg.queue));
            if (record.kind == CompletionKind::TxError) {
                ++msg.tx_error;
                error("TX_ERR for a message to peer " + std::to_string(record.peer));
            } else {
                ++msg.tx_done;
                if (msg.tx_done > 1)
                    error("message to peer " + std::to_string(record.peer) + " completed twice");
                if (!msg.receiver_done)
                    error("TX_DONE before the peer had the whole message");
                ++result_.finished_out;
            }
            --live_out_[core_.config().peers[record.peer].port];
            break;
        }
        }
    }
    out.clear();
}

// keep every port loaded in both directions while the window is open
void Driver::start_messages() {
    if (now_ >= options_.warmup + options_.window)
        return;
    uint32_t bytes = shape_bytes(shape_);
    for (unsigned port = 0; port < kPorts; ++port) {
        while (live_out_[port] < shape_.per_port) {
            uint8_t peer = static_cast<uint8_t>(port + kPorts * below(shape_.peers));
            OutMessage msg;
            msg.peer = peer;
            msg.rpc = next_out_id_[peer]++;
            msg.bytes = bytes;
            msg.packets = static_cast<uint16_t>(packets_for(bytes));
            msg.received.assign(msg.packets, false);
            msg.data.assign(bytes, 0);
            // submit on a queue other than the peer's receive queue
            msg.queue = static_cast<uint8_t>((peer / kPorts + 3) % kQueues);
            Descriptor descriptor;
            descriptor.queue = msg.queue;
            descriptor.peer = peer;
            descriptor.rpc = msg.rpc;
            descriptor.message_bytes = bytes;
            descriptor.message_packets = msg.packets;
            out_[make_key(peer, msg.rpc)] = std::move(msg);
            receivers_.push_back(make_key(peer, descriptor.rpc));
            ++live_out_[port];
            ++result_.started_out;
            core_.submit(now_, descriptor);
        }
        while (live_in_[port] < shape_.per_port) {
            uint8_t peer = static_cast<uint8_t>(port + kPorts * below(shape_.peers));
            InMessage msg;
            msg.peer = peer;
            msg.rpc = next_in_id_[peer]++;
            msg.bytes = bytes;
            msg.packets = static_cast<uint16_t>(packets_for(bytes));
            msg.acked.assign(msg.packets, false);
            msg.requested.assign(msg.packets, false);
            msg.delivered.assign(msg.packets, false);
            msg.grant = static_cast<uint16_t>(std::min<uint32_t>(core_.config().unscheduled, msg.packets));
            msg.last_progress = now_;
            uint64_t key = make_key(peer, msg.rpc);
            in_[key] = std::move(msg);
            senders_[port].push_back(key);
            ++live_in_[port];
            ++result_.started_in;
        }
    }
    process_records();
}

// peer timers, checked once a tick
void Driver::peer_timers() {
    uint64_t rto = uint64_t(core_.config().rto) * core_.config().tick_div;
    uint64_t inactivity = uint64_t(core_.config().rx_inactivity) * core_.config().tick_div;
    for (unsigned port = 0; port < kPorts; ++port) {
        std::vector<uint64_t> list = senders_[port];
        for (uint64_t key : list) {
            InMessage& msg = in_[key];
            if (msg.sender_done || !msg.sent || now_ - msg.last_progress < rto)
                continue;
            if (!msg.retransmit.empty()) {
                msg.last_progress = now_;
                continue;
            }
            if (++msg.retries > kPeerRetryLimit) {
                error("peer gave up on message " + std::to_string(msg.peer) + ":" + std::to_string(msg.rpc) +
                      " base " + std::to_string(msg.base) + " next " + std::to_string(msg.next_new) + " grant " +
                      std::to_string(msg.grant) + " delivered " + std::to_string(msg.delivered[0]) + " rx_done " +
                      std::to_string(msg.rx_done));
                msg.sender_done = true;
                retire_sender(msg.peer, key);
                continue;
            }
            msg.last_progress = now_;
            std::fill(msg.requested.begin(), msg.requested.end(), false);
            msg.retransmit.clear();
            msg.retransmit.push_back({msg.base, uint8_t(kFlagRetx | kFlagAckReq)});
        }
    }

    size_t kept = 0;
    for (uint64_t key : receivers_) {
        OutMessage& msg = out_[key];
        if (msg.receiver_done || msg.receiver_failed || msg.tx_done || msg.tx_error)
            continue;
        receivers_[kept++] = key;
        if (!msg.receiving || now_ - msg.last_new < inactivity)
            continue;
        msg.last_new = now_;
        if (++msg.expiries >= kPeerExpiryLimit) {
            msg.receiver_failed = true;
            error("peer gave up receiving a message from the NIC");
            continue;
        }
        queue_peer_ack(msg, false);
    }
    receivers_.resize(kept);
}

// the peers behind one port share its receive wire
bool Driver::peer_pull(unsigned port, std::shared_ptr<WireFrame>& frame) {
    // peers merge and hold their control entries by the NIC's own rule
    auto& list = senders_[port];
    bool waiting = false;
    for (size_t at = 0; at < list.size() && !waiting; ++at) {
        const InMessage& msg = in_[list[at]];
        waiting = !msg.retransmit.empty() || msg.next_new < msg.grant;
    }
    ControlFrame control;
    const Config& config = core_.config();
    if (peer_control_[port].pick(now_, waiting, config.ctrl_hold, config.ctrl_age, control)) {
        frame = std::make_shared<WireFrame>();
        frame->to_nic = true;
        frame->control = true;
        frame->port = static_cast<uint8_t>(port);
        frame->peer = control.peer;
        frame->bytes = control.bytes();
        frame->entries = std::move(control.entries);
        return true;
    }

    // resends of any message go ahead of new data, as in the NIC
    for (int pass = 0; pass < 2; ++pass) {
        for (size_t at = 0; at < list.size(); ++at) {
            InMessage& msg = in_[list[at]];
            if (msg.sender_done)
                continue;
            while (!msg.retransmit.empty() && msg.acked[msg.retransmit.front().first])
                msg.retransmit.pop_front();
            uint16_t idx;
            uint8_t flags = 0;
            if (pass == 0 && !msg.retransmit.empty()) {
                idx = msg.retransmit.front().first;
                flags = msg.retransmit.front().second;
                msg.retransmit.pop_front();
                if (idx == msg.next_new && idx < msg.grant)
                    ++msg.next_new;
            } else if (pass == 1 && msg.next_new < msg.grant) {
                idx = msg.next_new++;
            } else {
                continue;
            }
            send_peer_data(port, msg, idx, flags, frame);
            return true;
        }
    }
    return false;
}

void Driver::send_peer_data(unsigned port, InMessage& msg, uint16_t idx, uint8_t flags,
                            std::shared_ptr<WireFrame>& frame) {
    msg.sent = true;
    msg.last_progress = now_;
    frame = std::make_shared<WireFrame>();
    frame->to_nic = true;
    frame->port = static_cast<uint8_t>(port);
    frame->peer = msg.peer;
    frame->flags = flags;
    frame->rpc = msg.rpc;
    frame->idx = idx;
    frame->message_bytes = msg.bytes;
    frame->message_packets = msg.packets;
    uint16_t length = packet_length(msg.bytes, idx);
    frame->payload.resize(length);
    for (uint16_t k = 0; k < length; ++k)
        frame->payload[k] = content(true, msg.peer, msg.rpc, packet_offset(idx) + k);
    frame->bytes = std::max(kMinFrame, kFrameOverhead + length);
}

RunResult Driver::run() {
    auto wall_start = std::chrono::steady_clock::now();
    result_.shape = shape_;
    result_.hold = core_.config().ctrl_hold;
    result_.age = core_.config().ctrl_age;
    result_.bytes = shape_bytes(shape_);
    result_.loss = rate_;
    for (unsigned q = 0; q < kQueues; ++q)
        for (unsigned b = 0; b < kBuffersPerQueue; ++b)
            core_.post_buffer(0, q, static_cast<uint16_t>(q * kBuffersPerQueue + b), result_.bytes);

    uint64_t generate_end = options_.warmup + options_.window;
    uint64_t last_cycle = generate_end + options_.drain;
    uint32_t tick_div = core_.config().tick_div;
    for (now_ = 0; now_ <= last_cycle; ++now_) {
        // arrivals
        while (!network_.empty() && network_.top().cycle <= now_) {
            std::shared_ptr<const WireFrame> frame = network_.top().frame;
            network_.pop();
            deliver(*frame);
        }
        process_records();
        start_messages();
        if (now_ % tick_div == 0)
            peer_timers();

        // transmitters
        for (unsigned port = 0; port < kPorts; ++port) {
            auto& leaving = departing_[port];
            while (!leaving.empty() && leaving.front().first <= 4 * now_) {
                core_.depart(now_, leaving.front().second.peer, leaving.front().second.rpc);
                leaving.pop_front();
            }
            if (nic_wire_[port] <= 4 * now_) {
                Frame frame;
                if (core_.pull(now_, port, frame)) {
                    if (frame.kind == Frame::Kind::Data)
                        leaving.push_back({4 * now_ + 3 * uint64_t(frame.bytes), frame.data});
                    auto wire = std::make_shared<WireFrame>();
                    wire->port = static_cast<uint8_t>(port);
                    wire->peer = frame.peer;
                    wire->bytes = frame.bytes;
                    if (frame.kind == Frame::Kind::Control) {
                        wire->control = true;
                        wire->entries = std::move(frame.entries);
                    } else {
                        const SendRecord& send = frame.data;
                        wire->flags = send.flags;
                        wire->rpc = send.rpc;
                        wire->idx = send.idx;
                        wire->message_bytes = send.message_bytes;
                        wire->message_packets = send.message_packets;
                        wire->payload.resize(send.length);
                        for (uint16_t k = 0; k < send.length; ++k)
                            wire->payload[k] = content(false, send.peer, send.rpc, send.offset + k);
                    }
                    transmit(4 * now_, wire);
                    nic_wire_[port] = 4 * now_ + 3 * uint64_t(frame.bytes + kPreambleAndGap);
                }
            }
            if (peer_wire_[port] <= 4 * now_) {
                std::shared_ptr<WireFrame> frame;
                if (peer_pull(port, frame)) {
                    transmit(4 * now_, frame);
                    peer_wire_[port] = 4 * now_ + 3 * uint64_t(frame->bytes + kPreambleAndGap);
                }
            }
        }
        process_records();

        // finish once everything started has completed
        if (now_ >= generate_end && now_ % 1000 == 0) {
            bool busy = false;
            for (unsigned port = 0; port < kPorts; ++port)
                busy = busy || live_in_[port] || live_out_[port];
            if (!busy && network_.empty())
                break;
            double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (wall > options_.wall_limit) {
                error("wall-clock limit reached");
                break;
            }
        }
        if (now_ % 200000 == 0 && now_) {
            std::printf("    cycle %llu, %zu+%zu messages known\n", static_cast<unsigned long long>(now_), in_.size(),
                        out_.size());
            std::fflush(stdout);
        }
    }
    result_.cycles = now_;

    // every message completed exactly once on both sides
    uint64_t open = 0;
    for (const auto& item : in_) {
        const InMessage& msg = item.second;
        if (msg.rx_done != 1 || msg.sender_completions != 1 || msg.rx_error)
            ++open;
    }
    for (const auto& item : out_) {
        const OutMessage& msg = item.second;
        if (msg.tx_done != 1 || msg.receiver_completions != 1 || msg.tx_error)
            ++open;
    }
    if (open)
        error(std::to_string(open) + " messages did not complete exactly once on both sides");

    const Counters& counters = core_.counters();
    if (counters.rx_drop_no_slot || counters.rx_drop_no_buffer || counters.rx_drop_no_lookup)
        error("NIC dropped packets of new messages for lack of a slot, buffer or lookup entry");
    if (counters.ack_drop_queue_full)
        error("NIC control queue overflowed");
    result_.counters = counters;
    result_.early_evictions = core_.done_table().early_evictions();
    result_.stash_high_water = std::max(core_.inbound_lookup().stash_high_water(), core_.outbound_lookup().stash_high_water());
    for (unsigned port = 0; port < kPorts; ++port)
        result_.control_high_water = std::max(result_.control_high_water, core_.control_queue(port).high_water());
    result_.seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    return result_;
}

double mbps(uint64_t bytes, uint64_t cycles) { return bytes * 8.0 * kCoreMhz / double(cycles); }
double share(uint64_t quarters, uint64_t cycles) { return 100.0 * quarters / (4.0 * cycles); }

bool parse_options(int argc, char** argv, Options& options) {
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&](void) -> const char* { return i + 1 < argc ? argv[++i] : nullptr; };
        const char* text = nullptr;
        if (arg == "--seed" && (text = value()))
            options.seed = std::strtoull(text, nullptr, 10);
        else if (arg == "--window" && (text = value()))
            options.window = std::strtoull(text, nullptr, 10);
        else if (arg == "--rate" && (text = value()))
            options.loss = options.reorder = options.duplicate = std::atof(text);
        else if (arg == "--out" && (text = value()))
            options.out = text;
        else if (arg == "--max-packets" && (text = value()))
            options.max_packets = static_cast<unsigned>(std::strtoul(text, nullptr, 10));
        else if (arg == "--last-frame" && (text = value()))
            options.last_frame = static_cast<unsigned>(std::strtoul(text, nullptr, 10));
        else
            return false;
    }
    return true;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    if (!parse_options(argc, argv, options)) {
        std::fprintf(stderr, "usage: hv_driver [--seed N] [--window CYCLES] [--rate FRACTION] [--out FILE]\n"
                             "                 [--max-packets N] [--last-frame BYTES]\n");
        return 2;
    }

    const Shape shapes[] = {
        {1, kMinFrame, 64, 16},  {1, kMinFrame, 64, 4},  {1, kMinFrame, 64, 1},
        {1, kMaxFrame, 32, 16},  {2, kMinFrame, 32, 16}, {2, kMaxFrame, 16, 16},
        {8, kMinFrame, 12, 16},  {8, kMaxFrame, 12, 16}, {200, kMinFrame, 3, 16},
        {200, kMaxFrame, 3, 16},
    };
    const double rates[] = {options.loss, 0.0};

    std::vector<RunResult> results;
    bool failed = false;
    for (double rate : rates) {
        for (const Shape& shape : shapes) {
            if ((options.max_packets && shape.packets > options.max_packets) ||
                (options.last_frame && shape.last_frame != options.last_frame))
                continue;
            std::printf("run: %u-packet messages of %u bytes, last frame %u bytes, %u peers per port, impairments %.1f%%\n",
                        shape.packets, shape_bytes(shape), shape.last_frame, shape.peers, rate * 100);
            std::fflush(stdout);
            Driver driver(options, shape, rate);
            RunResult result = driver.run();
            for (const std::string& text : result.errors)
                std::printf("    error: %s\n", text.c_str());
            std::printf("    %s: %llu+%llu messages, %.1f s\n", result.errors.empty() ? "pass" : "FAIL",
                        static_cast<unsigned long long>(result.started_in),
                        static_cast<unsigned long long>(result.started_out), result.seconds);
            failed = failed || !result.errors.empty();
            results.push_back(result);
        }
    }

    // report
    std::string report;
    char line[400];
    std::snprintf(line, sizeof line,
                  "Havelock model goodput, seed %llu, window %llu core cycles (%.0f us) after %llu cycles of warm-up\n"
                  "Goodput is payload delivered for the first time, in Mb/s. Occupancy is wire time used by data\n"
                  "and control frames (frame + 20 bytes of preamble and gap) as a share of the window. Entries is\n"
                  "the mean number of acknowledgment entries in a control frame.\n\n",
                  static_cast<unsigned long long>(options.seed), static_cast<unsigned long long>(options.window),
                  options.window / kCoreMhz, static_cast<unsigned long long>(options.warmup));
    report += line;
    for (const RunResult& r : results) {
        std::snprintf(line, sizeof line,
                      "%u-packet messages of %u bytes (last frame %u bytes), %u at a time per port and direction, "
                      "%u peers per port, CTRL_HOLD %u entries, %u cycles\nimpairments %.1f%% each: lost %llu, reordered %llu, "
                      "duplicated %llu\n",
                      r.shape.packets, r.bytes, r.shape.last_frame, r.shape.per_port, r.shape.peers, r.hold, r.age,
                      r.loss * 100,
                      static_cast<unsigned long long>(r.lost), static_cast<unsigned long long>(r.reordered),
                      static_cast<unsigned long long>(r.duplicated));
        report += line;
        report += "port  NIC tx Mb/s  tx data %  tx ctrl %  entries  NIC rx Mb/s  rx data %  rx ctrl %  entries\n";
        for (unsigned p = 0; p < kPorts; ++p) {
            const PortFigures& tx = r.nic_tx[p];
            const PortFigures& rx = r.nic_rx[p];
            std::snprintf(line, sizeof line, "%4u  %11.1f  %9.1f  %9.1f  %7.1f  %11.1f  %9.1f  %9.1f  %7.1f\n", p,
                          mbps(tx.goodput_bytes, options.window), share(tx.data_quarters, options.window),
                          share(tx.control_quarters, options.window),
                          tx.control_frames ? double(tx.control_entries) / tx.control_frames : 0.0,
                          mbps(rx.goodput_bytes, options.window), share(rx.data_quarters, options.window),
                          share(rx.control_quarters, options.window),
                          rx.control_frames ? double(rx.control_entries) / rx.control_frames : 0.0);
            report += line;
        }
        std::snprintf(line, sizeof line,
                      "messages %llu in, %llu out; NIC retransmits %llu, timeouts %llu, duplicates seen %llu, "
                      "done-table early evictions %llu, stash high-water %u, control queue high-water %zu; %s\n\n",
                      static_cast<unsigned long long>(r.started_in), static_cast<unsigned long long>(r.started_out),
                      static_cast<unsigned long long>(r.counters.tx_retransmits),
                      static_cast<unsigned long long>(r.counters.tx_timeouts),
                      static_cast<unsigned long long>(r.counters.rx_duplicates),
                      static_cast<unsigned long long>(r.early_evictions), r.stash_high_water, r.control_high_water,
                      r.errors.empty() ? "all completed exactly once" : "CHECKS FAILED");
        report += line;
    }
    std::printf("\n%s", report.c_str());
    if (!options.out.empty()) {
        FILE* file = std::fopen(options.out.c_str(), "w");
        if (!file) {
            std::fprintf(stderr, "cannot write %s\n", options.out.c_str());
            return 1;
        }
        std::fputs(report.c_str(), file);
        std::fclose(file);
    }
    unsigned passed = 0;
    for (const RunResult& r : results)
        passed += r.errors.empty();
    std::printf("%u passed, %zu failed\n", passed, results.size() - passed);
    return failed ? 1 : 0;
}
