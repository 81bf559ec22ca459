// Peer transport endpoint
#pragma once
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "frames.hpp"

namespace tb {

struct PeerConfig {
    unsigned unscheduled = 8;
    unsigned grant_window = 32;
    uint64_t rto_ps = 40000000;
    unsigned retry_limit = 5;
    uint64_t control_hold_ps = 2000000;
    unsigned control_entries = 16;
    // own gigabit wire, with preamble and inter-frame gap
    uint64_t byte_ps = 8000;
    unsigned wire_overhead_bytes = 20;
    // a scripted peer sends only what a scenario tells it to, and never acknowledges
    bool automatic = true;
};

// A message that the peer sends to the NIC
struct PeerMessage {
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    uint16_t base = 0;
    uint16_t grant = 0;
    uint16_t next_new = 0;
    uint16_t retx_mark = 0;
    std::vector<bool> acked;
    std::deque<uint16_t> resend;
    uint64_t deadline = 0;
    unsigned retries = 0;
    bool sent = false;
    uint64_t last_sent = 0;
    bool done = false;
    bool aborted = false;
    bool gave_up = false;
    uint64_t started = 0;
    uint64_t finished = 0;
};

// A message that the NIC sends to the peer, as the peer really received it
struct PeerReceive {
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    uint16_t base = 0;
    uint16_t advertised = 0;
    std::vector<bool> received;
    unsigned fresh = 0;
    uint64_t duplicates = 0;
    uint64_t retransmits = 0;
    bool done = false;
    uint64_t finished = 0;
};

struct PeerSent {
    uint64_t time;
    Packet packet;
};

class Peer {
public:
    Peer(uint8_t index, const Endpoint& self, const Endpoint& nic, const PeerConfig& config)
        : index_(index), self_(self), nic_(nic), config_(config) {}

    uint8_t index() const { return index_; }
    const Endpoint& endpoint() const { return self_; }

    // a new message toward the NIC
    void start_message(uint64_t now, uint32_t rpc, uint32_t bytes);

    // a frame from the network, already parsed
    void receive(uint64_t now, const Packet& packet);

    // next frame the peer wants on the wire, control frames first, while its wire is idle
    bool next_frame(uint64_t now, Bytes& frame);
    bool wants_to_send(uint64_t now);
    bool wire_idle(uint64_t now) const { return now >= wire_free_; }

    // scripted traffic
    void send_data(uint32_t rpc, uint16_t idx, uint8_t flags);
    void send_entry(const hv::AckEntry& entry);
    void set_window(unsigned unscheduled, unsigned grant_window) {
        config_.unscheduled = unscheduled;
        config_.grant_window = grant_window;
    }

    std::map<uint32_t, PeerMessage> messages;
    std::map<uint32_t, PeerReceive> receives;
    std::vector<PeerSent> control_seen;
    std::vector<PeerSent> data_seen;
    std::vector<std::string> errors;
    FrameFaults next_faults;

private:
    void error(const std::string& text) {
        if (errors.size() < 50)
            errors.push_back("peer " + std::to_string(index_) + ": " + text);
    }
    Packet data_packet(const PeerMessage& message, uint16_t idx, uint8_t flags) const;
    void take_entry(uint64_t now, const hv::AckEntry& entry);
    void take_data(uint64_t now, const Packet& packet);
    void queue_entry(uint64_t now, PeerReceive& state);
    void check_timers(uint64_t now);
    bool pick_frame(uint64_t now, Bytes& frame);
    Bytes frame_for(const Packet& packet);

    uint8_t index_;
    Endpoint self_;
    Endpoint nic_;
    PeerConfig config_;

    std::deque<Packet> scripted_;
    std::deque<hv::AckEntry> entries_;
    uint64_t oldest_entry_ = 0;
    bool control_last_ = false;
    uint64_t wire_free_ = 0;
};

}  // namespace tb
