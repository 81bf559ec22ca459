// Self-test of the harness parts that need no RTL
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "flit.hpp"
#include "frames.hpp"
#include "network.hpp"
#include "peer.hpp"
#include "rgmii_phy.hpp"
#include "runner.hpp"

namespace tb {

namespace {

using Failures = std::vector<std::string>;

void expect(Failures& failures, bool condition, const std::string& text) {
    if (!condition)
        failures.push_back(text);
}

Failures crc_answers(bool) {
    Failures failures;
    const char* text = "123456789";
    expect(failures, ethernet_crc(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u,
           "Ethernet CRC of 123456789");
    expect(failures, ~crc32_msb(reinterpret_cast<const uint8_t*>(text), 9) == 0xFC891918u,
           "flit CRC (MSB first, inverted) of 123456789");

    // A flit keeps its fields, and one flipped bit breaks its CRC
    Flit flit;
    FlitHeader header;
    header.kind = FlitKind::Data;
    header.seq = 77;
    header.ack = 200;
    header.credit_class = 2;
    header.credits = 63;
    header.count = 9;
    flit.set_header(header.pack());
    for (unsigned i = 0; i < 9; ++i)
        flit.set_payload(i, 0x0123456789ABCDEFull * (i + 1));
    flit.seal();
    FlitHeader back = FlitHeader::unpack(flit.header());
    expect(failures, back.seq == 77 && back.ack == 200 && back.credits == 63 && back.count == 9, "flit header");
    expect(failures, flit.crc_good(), "sealed flit has a good CRC");
    expect(failures, (flit.word(0) >> 8) == flit.header(), "word 0 carries the header");
    flit.bytes[40] ^= 4;
    expect(failures, !flit.crc_good(), "flipped bit not caught");
    return failures;
}

Failures frame_round_trip(bool) {
    Failures failures;
    Endpoint peer{0x02C0FFEE0005ull, 0x0A000205u, kDefaultUdpPort};
    Endpoint nic{0x02AABBCC0001ull, 0x0A000101u, kDefaultUdpPort};
    Packet data;
    data.rpc = 0xDEADBEEF;
    data.idx = 3;
    data.offset = 3 * hv::kMss;
    data.message_bytes = 5000;
    data.message_packets = 4;
    data.flags = hv::kFlagAckReq;
    data.payload.assign(5000 - 3 * hv::kMss, 0x5A);

    ParsedFrame parsed = parse_frame(build_frame(peer, nic, data));
    expect(failures, parsed.ok, "DATA frame does not parse: " + parsed.reason);
    expect(failures, parsed.packet.rpc == data.rpc && parsed.packet.idx == 3 && parsed.packet.payload == data.payload,
           "DATA fields changed");

    Packet control;
    control.type = kTypeControl;
    hv::AckEntry entry;
    entry.rpc = 9;
    entry.base = 100;
    entry.grant = 132;
    entry.bitmap.set(101 % 128);
    entry.flags = hv::kAckHasBitmap;
    control.entries = {entry, entry};
    parsed = parse_frame(build_frame(nic, peer, control));
    expect(failures, parsed.ok && parsed.packet.entries.size() == 2 && parsed.packet.entries[1] == entry,
           "control frame round trip");

    // Minimum frame and padding
    Packet tiny = data;
    tiny.idx = 0;
    tiny.offset = 0;
    tiny.message_bytes = 2;
    tiny.message_packets = 1;
    tiny.payload = {1, 2};
    expect(failures, build_frame(peer, nic, tiny).size() == 64, "2-byte payload is not a 64-byte frame");
    FrameFaults faults;
    faults.pad_bytes = 9;
    faults.pad_value = 0xA5;
    expect(failures, parse_frame(build_frame(peer, nic, tiny, faults)).ok, "padded frame refused");
    faults = FrameFaults();
    faults.zero_udp_checksum = true;
    expect(failures, parse_frame(build_frame(peer, nic, tiny, faults)).ok, "zero UDP checksum refused");

    // Each fault is caught
    const char* names[] = {"bad FCS", "bad IPv4 checksum", "bad UDP checksum", "runt"};
    for (int i = 0; i < 4; ++i) {
        faults = FrameFaults();
        faults.bad_fcs = i == 0;
        faults.bad_ip_checksum = i == 1;
        faults.bad_udp_checksum = i == 2;
        faults.truncate_to = i == 3 ? 40 : 0;
        expect(failures, !parse_frame(build_frame(peer, nic, tiny, faults)).ok, std::string(names[i]) + " accepted");
    }
    return failures;
}

// Wire one PHY's receive pins straight into another PHY's transmit checker
Failures phy_loopback(bool verbose) {
    Failures failures;
    PhyConfig config;
    config.ppm = 100;
    config.wander = 5;
    RgmiiPhy source(2, config);
    RgmiiPhy sink(2, PhyConfig());
    std::vector<Bytes> sent, received;
    source.on_sent = [&](const Bytes& frame, uint64_t) { sent.push_back(frame); };
    sink.on_receive = [&](const Bytes& frame, uint64_t) { received.push_back(frame); };
    sink.on_error = [&](const std::string& text) { failures.push_back(text); };

    Endpoint a{1, 0x0A000201u, kDefaultUdpPort};
    Endpoint b{2, 0x0A000101u, kDefaultUdpPort};
    for (unsigned i = 0; i < 40; ++i) {
        Packet packet;
        packet.rpc = i;
        packet.message_bytes = 1 + i * 97;
        packet.message_packets = uint16_t(hv::packets_for(packet.message_bytes));
        packet.payload.assign(packet_length_for(packet.message_bytes, 0), uint8_t(i));
        source.send(build_frame(a, b, packet));
    }
    source.send(build_frame(a, b, Packet(), FrameFaults{true, false, false, false, 0, 0, 0}));

    uint8_t rxc = 0, ctl = 0;
    uint16_t rxd = 0;
    uint64_t now = 0;
    while (now < 400 * 1000000ull && (source.queued() || received.size() + 1 < sent.size() || sent.size() < 41)) {
        now = source.next_event();
        source.drive(now, rxc, ctl, rxd);
        sink.observe(now, (rxc >> 2) & 1, (ctl >> 2) & 1, uint8_t((rxd >> 8) & 15));
    }
    for (int i = 0; i < 200; ++i) {
        now = source.next_event();
        source.drive(now, rxc, ctl, rxd);
        sink.observe(now, (rxc >> 2) & 1, (ctl >> 2) & 1, uint8_t((rxd >> 8) & 15));
    }
    expect(failures, sent.size() == 41, "source sent " + std::to_string(sent.size()) + " frames");
    expect(failures, received.size() == 40, "sink rebuilt " + std::to_string(received.size()) + " good frames");
    for (size_t i = 0; i < received.size() && i < sent.size(); ++i)
        expect(failures, received[i] == sent[i], "frame " + std::to_string(i) + " changed on the wire");
    expect(failures, sink.counters().bad_fcs_received == 1, "bad FCS frame not flagged");
    if (verbose)
        std::printf("  phy_loopback: %zu frames, offset now %.1f ppm\n", received.size(), source.ppm());

    // In-band status while idle, link up then down
    source.set_link(false);
    for (int i = 0; i < 40; ++i) {
        now = source.next_event();
        source.drive(now, rxc, ctl, rxd);
    }
    expect(failures, ((rxd >> 8) & 15) == 0xC && ((ctl >> 2) & 1) == 0, "link-down status nibble");
    return failures;
}

// Two peers through a lossy network: one sends messages, the other receives them
Failures peers_over_network(bool verbose) {
    Failures failures;
    Endpoint left_end{0x020000000001ull, 0x0A000207u, kDefaultUdpPort};
    Endpoint right_end{0x020000000002ull, 0x0A000101u, kDefaultUdpPort};
    PeerConfig config;
    Peer left(7, left_end, right_end, config);
    Peer right(7, right_end, left_end, config);
    NetworkConfig net;
    net.loss = net.reorder = net.duplicate = 0.02;
    net.seed = 5;
    Network network(net);

    const uint32_t sizes[] = {2, 1456, 1457, 20000, 150000, 64, 900000};
    for (uint32_t i = 0; i < 7; ++i)
        left.start_message(0, 100 + i, sizes[i]);

    // Each side gets one frame time of 12 us for a full frame
    uint64_t now = 0;
    for (; now < 200000ull * 1000000ull; now += 1000000) {
        Bytes frame;
        for (int burst = 0; burst < 1; ++burst) {
            if (left.wants_to_send(now) && left.next_frame(now, frame))
                network.to_nic(now, frame);
            if (right.wants_to_send(now) && right.next_frame(now, frame))
                network.to_peers(now, frame);
        }
        network.deliver(
            now, [&](const Bytes& f) { right.receive(now, parse_frame(f).packet); },
            [&](const Bytes& f) { left.receive(now, parse_frame(f).packet); });
        bool done = true;
        for (const auto& [rpc, message] : left.messages)
            done = done && (message.done || message.aborted || message.gave_up);
        if (done)
            break;
    }
    for (const auto& [rpc, message] : left.messages) {
        expect(failures, message.done, "message " + std::to_string(rpc) + " not done at its sender");
        auto found = right.receives.find(rpc);
        expect(failures, found != right.receives.end() && found->second.done,
               "message " + std::to_string(rpc) + " not complete at its receiver");
    }
    for (const std::string& text : left.errors)
        failures.push_back(text);
    for (const std::string& text : right.errors)
        failures.push_back(text);
    if (verbose)
        std::printf("  peers_over_network: %lu frames lost, %lu reordered, %lu repeated, %.1f ms\n",
                    network.counters(true).lost + network.counters(false).lost,
                    network.counters(true).reordered + network.counters(false).reordered,
                    network.counters(true).duplicated + network.counters(false).duplicated, now / 1e9);
    return failures;
}

}  // namespace

}  // namespace tb

int main(int argc, char** argv) {
    std::vector<tb::RunnerTest> list = {
        {"crc_answers", tb::crc_answers},
        {"frame_round_trip", tb::frame_round_trip},
        {"phy_loopback", tb::phy_loopback},
        {"peers_over_network", tb::peers_over_network},
    };
    return tb::run_tests(argc, argv, list, "tb-top-selftest");
}
