// Transport frames on the wire
#include "frames.hpp"

namespace tb {

namespace {

void put16(Bytes& out, uint16_t value) {
    out.push_back(uint8_t(value >> 8));
    out.push_back(uint8_t(value));
}

void put32(Bytes& out, uint32_t value) {
    put16(out, uint16_t(value >> 16));
    put16(out, uint16_t(value));
}

void put_mac(Bytes& out, uint64_t mac) {
    for (int i = 5; i >= 0; --i)
        out.push_back(uint8_t(mac >> (8 * i)));
}

uint16_t get16(const Bytes& in, size_t at) { return uint16_t((in[at] << 8) | in[at + 1]); }
uint32_t get32(const Bytes& in, size_t at) { return (uint32_t(get16(in, at)) << 16) | get16(in, at + 2); }
uint32_t get24(const Bytes& in, size_t at) { return (uint32_t(in[at]) << 16) | (uint32_t(in[at + 1]) << 8) | in[at + 2]; }

uint64_t get_mac(const Bytes& in, size_t at) {
    uint64_t mac = 0;
    for (int i = 0; i < 6; ++i)
        mac = (mac << 8) | in[at + i];
    return mac;
}

uint32_t sum16(const uint8_t* data, size_t length, uint32_t sum = 0) {
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += uint32_t((data[i] << 8) | data[i + 1]);
    if (length & 1)
        sum += uint32_t(data[length - 1] << 8);
    return sum;
}

uint16_t fold(uint32_t sum) {
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    return uint16_t(~sum);
}

uint32_t udp_pseudo(uint32_t source, uint32_t destination, uint16_t length) {
    return (source >> 16) + (source & 0xFFFF) + (destination >> 16) + (destination & 0xFFFF) + 17 + length;
}

}  // namespace

uint32_t ethernet_crc(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 1) ? (crc >> 1) ^ 0xEDB88320u : crc >> 1;
    }
    return ~crc;
}

Bytes build_frame(const Endpoint& from, const Endpoint& to, const Packet& packet, const FrameFaults& faults) {
    // Transport header and body
    Bytes body;
    body.push_back(uint8_t((packet.type << 4) | 1));
    if (packet.type == kTypeData) {
        body.push_back(packet.flags);
        put16(body, packet.idx);
        put32(body, packet.rpc);
        body.push_back(uint8_t(packet.offset >> 16));
        put16(body, uint16_t(packet.offset));
        body.push_back(uint8_t(packet.message_bytes >> 16));
        put16(body, uint16_t(packet.message_bytes));
        put16(body, packet.message_packets);
        body.insert(body.end(), packet.payload.begin(), packet.payload.end());
    } else {
        body.push_back(0);
        put16(body, uint16_t(packet.entries.size()));
        body.resize(16, 0);
        for (const hv::AckEntry& entry : packet.entries) {
            body.push_back(entry.flags);
            body.push_back(0);
            put16(body, entry.base);
            put32(body, entry.rpc);
            put16(body, entry.grant);
            body.resize(body.size() + 6, 0);
            if (entry.flags & hv::kAckHasBitmap) {
                for (unsigned j = 0; j < 16; ++j) {
                    uint8_t byte = 0;
                    for (unsigned k = 0; k < 8; ++k)
                        byte |= uint8_t(entry.bitmap.test(8 * j + k) << k);
                    body.push_back(byte);
                }
            }
        }
    }

    // UDP and IPv4 headers
    uint16_t udp_length = uint16_t(8 + body.size());
    Bytes udp;
    put16(udp, from.udp_port);
    put16(udp, to.udp_port);
    put16(udp, udp_length);
    put16(udp, 0);
    udp.insert(udp.end(), body.begin(), body.end());
    uint16_t udp_sum = fold(sum16(udp.data(), udp.size(), udp_pseudo(from.ip, to.ip, udp_length)));
    if (udp_sum == 0)
        udp_sum = 0xFFFF;
    if (faults.zero_udp_checksum)
        udp_sum = 0;
    else if (faults.bad_udp_checksum)
        udp_sum ^= 0x0100;
    udp[6] = uint8_t(udp_sum >> 8);
    udp[7] = uint8_t(udp_sum);

    Bytes ip;
    ip.push_back(0x45);
    ip.push_back(0);
    put16(ip, uint16_t(20 + udp.size()));
    put16(ip, 0);
    put16(ip, 0x4000);
    ip.push_back(64);
    ip.push_back(17);
    put16(ip, 0);
    put32(ip, from.ip);
    put32(ip, to.ip);
    uint16_t ip_sum = fold(sum16(ip.data(), ip.size()));
    if (faults.bad_ip_checksum)
        ip_sum ^= 0x0001;
    ip[10] = uint8_t(ip_sum >> 8);
    ip[11] = uint8_t(ip_sum);

    Bytes frame;
    put_mac(frame, to.mac);
    put_mac(frame, from.mac);
    put16(frame, 0x0800);
    frame.insert(frame.end(), ip.begin(), ip.end());
    frame.insert(frame.end(), udp.begin(), udp.end());

    // Pad to the minimum, plus any extra padding a test asks for
    size_t padded = frame.size() < 60 ? 60 : frame.size();
    padded += faults.pad_bytes;
    frame.resize(padded, faults.pad_value);
    if (faults.truncate_to && faults.truncate_to < frame.size())
        frame.resize(faults.truncate_to);

    uint32_t fcs = ethernet_crc(frame.data(), frame.size());
    if (faults.bad_fcs)
        fcs ^= 0x80000000u;
    for (int i = 0; i < 4; ++i)
        frame.push_back(uint8_t(fcs >> (8 * i)));
    return frame;
}

ParsedFrame parse_frame(const Bytes& frame) {
    ParsedFrame out;
    auto reject = [&](const char* reason) {
        out.ok = false;
        out.reason = reason;
        return out;
    };
    if (frame.size() < 64 || frame.size() > 1518)
        return reject("frame length outside 64 to 1518");
    if (ethernet_crc(frame.data(), frame.size() - 4) !=
        (uint32_t(frame[frame.size() - 4]) | (uint32_t(frame[frame.size() - 3]) << 8) |
         (uint32_t(frame[frame.size() - 2]) << 16) | (uint32_t(frame[frame.size() - 1]) << 24)))
        return reject("bad FCS");
    out.to.mac = get_mac(frame, 0);
    out.from.mac = get_mac(frame, 6);
    if (get16(frame, 12) != 0x0800)
        return reject("ethertype");
    const size_t ip = 14;
    if (frame[ip] != 0x45)
        return reject("IPv4 version or IHL");
    if (fold(sum16(&frame[ip], 20)) != 0)
        return reject("IPv4 header checksum");
    uint16_t total = get16(frame, ip + 2);
    if (frame[ip + 9] != 17 || (get16(frame, ip + 6) & 0x3FFF) != 0)
        return reject("protocol or fragment");
    if (total < 20 + 8 + 16 || ip + total > frame.size() - 4)
        return reject("IPv4 total length");
    out.from.ip = get32(frame, ip + 12);
    out.to.ip = get32(frame, ip + 16);
    const size_t udp = ip + 20;
    uint16_t udp_length = get16(frame, udp + 4);
    if (udp_length != total - 20)
        return reject("UDP length");
    out.from.udp_port = get16(frame, udp);
    out.to.udp_port = get16(frame, udp + 2);
    if (get16(frame, udp + 6) != 0 &&
        fold(sum16(&frame[udp], udp_length, udp_pseudo(out.from.ip, out.to.ip, udp_length))) != 0)
        return reject("UDP checksum");

    const size_t th = udp + 8;
    Packet& packet = out.packet;
    packet.type = frame[th] >> 4;
    if ((frame[th] & 15) != 1)
        return reject("transport version");
    size_t end = udp + udp_length;
    if (packet.type == kTypeData) {
        packet.flags = frame[th + 1];
        packet.idx = get16(frame, th + 2);
        packet.rpc = get32(frame, th + 4);
        packet.offset = get24(frame, th + 8);
        packet.message_bytes = get24(frame, th + 11);
        packet.message_packets = get16(frame, th + 14);
        packet.payload.assign(frame.begin() + long(th + 16), frame.begin() + long(end));
    } else if (packet.type == kTypeControl) {
        unsigned count = get16(frame, th + 2);
        size_t at = th + 16;
        for (unsigned i = 0; i < count; ++i) {
            if (at + 16 > end)
                return reject("control entries beyond the UDP length");
            hv::AckEntry entry;
            entry.flags = frame[at];
            entry.base = get16(frame, at + 2);
            entry.rpc = get32(frame, at + 4);
            entry.grant = get16(frame, at + 8);
            at += 16;
            if (entry.flags & hv::kAckHasBitmap) {
                if (at + 16 > end)
                    return reject("bitmap beyond the UDP length");
                for (unsigned j = 0; j < 16; ++j)
                    for (unsigned k = 0; k < 8; ++k)
                        if ((frame[at + j] >> k) & 1)
                            entry.bitmap.set(8 * j + k);
                at += 16;
            }
            packet.entries.push_back(entry);
        }
        if (at != end)
            return reject("control frame length disagrees with its entries");
    } else {
        return reject("transport type");
    }
    out.ok = true;
    return out;
}

}  // namespace tb
