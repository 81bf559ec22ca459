// Transport frames on the wire
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "hv_model.hpp"

namespace tb {

using Bytes = std::vector<uint8_t>;

constexpr uint8_t kTypeData = 1;
constexpr uint8_t kTypeControl = 2;
constexpr uint16_t kDefaultUdpPort = 0x4856;

struct Endpoint {
    uint64_t mac = 0;
    uint32_t ip = 0;
    uint16_t udp_port = kDefaultUdpPort;
};

// Fields of one transport packet. Payload bytes travel beside the header.
struct Packet {
    uint8_t type = kTypeData;
    uint8_t flags = 0;
    uint16_t idx = 0;
    uint32_t rpc = 0;
    uint32_t offset = 0;
    uint32_t message_bytes = 0;
    uint16_t message_packets = 0;
    Bytes payload;
    std::vector<hv::AckEntry> entries;
};

// Deliberate damage for error tests
struct FrameFaults {
    bool bad_fcs = false;
    bool bad_ip_checksum = false;
    bool bad_udp_checksum = false;
    bool zero_udp_checksum = false;
    unsigned pad_bytes = 0;
    uint8_t pad_value = 0;
    unsigned truncate_to = 0;
};

uint32_t ethernet_crc(const uint8_t* data, size_t length);

// Ethernet II frame without preamble, with FCS
Bytes build_frame(const Endpoint& from, const Endpoint& to, const Packet& packet, const FrameFaults& faults = {});

struct ParsedFrame {
    bool ok = false;
    std::string reason;
    Endpoint from;
    Endpoint to;
    Packet packet;
};

ParsedFrame parse_frame(const Bytes& frame);

// Payload byte i of a message, the same at the peer, in host memory and in the model checks
inline uint8_t message_byte(uint8_t peer, uint32_t rpc, uint32_t index) {
    uint32_t x = (uint32_t(peer) << 24) ^ rpc ^ (index * 0x9E3779B1u);
    x ^= x >> 15;
    x *= 0x2C1B3C6Du;
    x ^= x >> 12;
    return uint8_t(x);
}

inline uint16_t packet_length_for(uint32_t message_bytes, uint16_t idx) {
    uint32_t offset = uint32_t(idx) * hv::kMss;
    uint32_t left = message_bytes - offset;
    return uint16_t(left > hv::kMss ? hv::kMss : left);
}

}  // namespace tb
