// Outbound engine tests
#include "tests.hpp"

#include <algorithm>
#include <random>

#include "traffic.hpp"

namespace outbound {

namespace {

struct Rpc {
    unsigned slot, peer, port, packets, bytes, buffer;
    uint32_t rpc;
};

Rpc make_rpc(unsigned slot, unsigned packets, unsigned port = 1, unsigned last = 100) {
    Rpc rpc;
    rpc.slot = slot;
    rpc.port = port;
    rpc.peer = (4 * (slot + 3) + port) & 255;
    rpc.packets = packets;
    rpc.bytes = (packets - 1) * kMss + last;
    rpc.buffer = (slot * 0x2F1 + 0x4000) & 0xFFFF;
    rpc.rpc = 0x51000000u + slot * 977 + packets;
    return rpc;
}

Settings make_settings(unsigned unscheduled, unsigned rto = 40, unsigned retry_limit = 5) {
    Settings settings;
    settings.unscheduled = unscheduled;
    settings.rto = rto;
    settings.retry_limit = retry_limit;
    return settings;
}

// offer one event at a time and settle each before the next
class Driver {
public:
    Driver(Bench& bench, Report& report) : bench_(bench), report_(report) {}

    // every packet leaves the wire right after its send, unless a test holds it
    bool depart_sends = true;

    void offer(const Offer& offer) {
        for (unsigned wait = 0; wait < 200; ++wait)
            if (bench_.step(offer).any())
                return;
        report_.fail("event not taken within 200 cycles");
    }

    void submit(const Rpc& rpc) {
        Offer offer;
        offer.submit = true;
        offer.submit_event = {rpc.slot, rpc.peer, rpc.rpc, rpc.port, rpc.packets, rpc.bytes, rpc.buffer};
        this->offer(offer);
        bench_.drain();
    }

    void ack(const Rpc& rpc, unsigned base, unsigned grant, const std::vector<unsigned>& received = {},
             unsigned flags = 0) {
        Offer offer;
        offer.ack = true;
        offer.ack_event = ack_event(rpc, base, grant, received, flags);
        this->offer(offer);
        bench_.drain();
    }

    static AckEvent ack_event(const Rpc& rpc, unsigned base, unsigned grant,
                              const std::vector<unsigned>& received = {}, unsigned flags = 0) {
        AckEvent event;
        event.slot = rpc.slot;
        event.peer = rpc.peer;
        event.rpc = rpc.rpc;
        event.port = rpc.port;
        event.base = base;
        event.grant = grant;
        for (unsigned index : received)
            event.bitmap.set(index);
        event.flags = flags | (event.bitmap.any() ? kHasBitmap : 0);
        return event;
    }

    // return the packet that the send put out, or none
    const Packet* send(const Rpc& rpc) {
        size_t before = bench_.packets.size();
        Offer offer;
        offer.send = true;
        offer.send_event = {rpc.slot, rpc.port};
        this->offer(offer);
        bench_.drain();
        if (bench_.packets.size() == before)
            return nullptr;
        if (depart_sends)
            depart(rpc);
        return &bench_.packets[before].packet;
    }

    void expire_arm(const Rpc& rpc, uint64_t arm) {
        unsigned generation = 0;
        if (!bench_.generation(rpc.slot, arm, generation))
            report_.fail("slot %u: arm %llu was never put out", rpc.slot, (unsigned long long)arm);
        Offer offer;
        offer.expiry = true;
        offer.expiry_event = {rpc.slot, arm, generation};
        this->offer(offer);
        bench_.drain();
    }

    void expire(const Rpc& rpc) { expire_arm(rpc, bench_.reference().slot(rpc.slot).arms); }

    // a data frame of the RPC left the wire, or was lost, with a stale generation on purpose
    static Offer report_offer(const Rpc& rpc, bool lost) {
        Offer offer;
        offer.expiry = true;
        offer.expiry_event.slot = rpc.slot;
        offer.expiry_event.generation = 0x5A;
        offer.expiry_event.departure = true;
        offer.expiry_event.lost = lost;
        return offer;
    }

    void depart(const Rpc& rpc) {
        offer(report_offer(rpc, false));
        bench_.drain();
    }

    void lose(const Rpc& rpc) {
        offer(report_offer(rpc, true));
        bench_.drain();
    }

    unsigned held(const Rpc& rpc) const { return bench_.reference().slot(rpc.slot).inside; }
    unsigned retries(const Rpc& rpc) const { return bench_.reference().slot(rpc.slot).retries; }

    // expect the next sends to carry these packets and flags
    void expect_sends(const Rpc& rpc, const std::vector<unsigned>& indices, unsigned flags) {
        for (unsigned index : indices) {
            const Packet* packet = send(rpc);
            if (!packet) {
                report_.fail("slot %u: no packet where idx %u flags %u was due", rpc.slot, index, flags);
                return;
            }
            if (packet->index != index || packet->flags != flags) {
                report_.fail("slot %u: sent idx %u flags %u, due idx %u flags %u", rpc.slot, packet->index,
                             packet->flags, index, flags);
                return;
            }
        }
    }

    void expect_nothing_to_send(const Rpc& rpc) {
        const Packet* packet = send(rpc);
        if (packet)
            report_.fail("slot %u: sent idx %u flags %u where nothing was due", rpc.slot, packet->index,
                         packet->flags);
    }

    size_t completions_of(const Rpc& rpc, unsigned kind) const {
        size_t count = 0;
        for (const SeenCompletion& seen : bench_.completions)
            if (seen.completion.rpc == rpc.rpc && seen.completion.kind == kind)
                ++count;
        return count;
    }

    bool last_update_eligible(const Rpc& rpc) const {
        for (auto seen = bench_.updates.rbegin(); seen != bench_.updates.rend(); ++seen)
            if (seen->update.slot == rpc.slot)
                return seen->update.eligible;
        return false;
    }

    std::vector<unsigned> range(unsigned first, unsigned end) const {
        std::vector<unsigned> indices;
        for (unsigned index = first; index < end; ++index)
            indices.push_back(index);
        return indices;
    }

private:
    Bench& bench_;
    Report& report_;
};

void close(Report& report, Bench& bench) {
    bench.close();
    if (!bench.clean())
        report.note("the engine differs from the reference");
}

void test_new_data_grant(Report& report) {
    {
        Bench bench(report, "U8", make_settings(8));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(5, 20);
        drive.submit(rpc);
        report.note("unscheduled packets 0 to 7, then nothing until a grant");
        drive.expect_sends(rpc, drive.range(0, 8), 0);
        drive.expect_nothing_to_send(rpc);
        report.expect(!drive.last_update_eligible(rpc), "RPC still eligible at its grant");

        drive.ack(rpc, 4, 12);
        report.expect(drive.last_update_eligible(rpc), "grant raise left the RPC ineligible");
        drive.expect_sends(rpc, drive.range(8, 12), 0);
        drive.expect_nothing_to_send(rpc);

        report.note("an older grant lowers nothing");
        drive.ack(rpc, 4, 9);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 12, 20);
        drive.expect_sends(rpc, drive.range(12, 20), 0);
        const Packet& last = bench.packets.back().packet;
        report.expect(last.offset == 19 * kMss && last.length == 100, "last packet offset %u length %u",
                      last.offset, last.length);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 20, 20);
        report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE at base 20");

        report.note("a message shorter than U, and a 1-byte message");
        Rpc short_rpc = make_rpc(6, 3, 2, 1456);
        drive.submit(short_rpc);
        drive.expect_sends(short_rpc, {0, 1, 2}, 0);
        drive.expect_nothing_to_send(short_rpc);
        drive.ack(short_rpc, 0, 3, {}, kDone);
        report.expect(drive.completions_of(short_rpc, kTxDone) == 1, "DONE did not end the short RPC");
        Rpc tiny = make_rpc(2047, 1, 3, 1);
        drive.submit(tiny);
        drive.expect_sends(tiny, {0}, 0);
        report.expect(bench.packets.back().packet.length == 1, "1-byte message sent with length %u",
                      bench.packets.back().packet.length);
        drive.ack(tiny, 1, 1);
        close(report, bench);
    }
    {
        Bench bench(report, "U128", make_settings(128));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(700, 300, 0, 1456);
        drive.submit(rpc);
        report.note("U = 128, the window stops new data at base + 128");
        drive.expect_sends(rpc, drive.range(0, 128), 0);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 0, 200);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 10, 200);
        drive.expect_sends(rpc, drive.range(128, 138), 0);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 138, 300);
        drive.expect_sends(rpc, drive.range(138, 266), 0);
        drive.expect_nothing_to_send(rpc);
        drive.ack(rpc, 266, 300);
        drive.expect_sends(rpc, drive.range(266, 300), 0);
        const Packet& last = bench.packets.back().packet;
        report.expect(last.offset == 299 * kMss && last.length == kMss, "packet 299 offset %u length %u",
                      last.offset, last.length);
        drive.ack(rpc, 300, 300);
        report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");
        close(report, bench);
    }
    {
        Bench bench(report, "largest", make_settings(128, 255));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(1000, 11523, 2, 16777215 - 11522 * kMss);
        drive.submit(rpc);
        report.note("the largest message, 11,523 packets, acknowledged 128 at a time");
        unsigned sent = 0;
        while (sent < rpc.packets) {
            unsigned end = std::min(rpc.packets, sent + 128);
            drive.expect_sends(rpc, drive.range(sent, end), 0);
            sent = end;
            drive.ack(rpc, sent, std::min(rpc.packets, sent + 128));
        }
        const Packet& last = bench.packets.back().packet;
        report.expect(last.index == 11522 && last.offset == 16776032 && last.length == 1183,
                      "last packet idx %u offset %u length %u", last.index, last.offset, last.length);
        report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");
        close(report, bench);
    }
}

void test_ack_merge_stale_bits(Report& report) {
    Bench bench(report, "R1", make_settings(8, 200));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(9, 200, 1, 1456);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 8), 0);
    drive.ack(rpc, 0, 17);
    drive.expect_sends(rpc, drive.range(8, 17), 0);

    report.note("packet 8 lost: ack(8, {9..16}), then its repair");
    drive.ack(rpc, 8, 17, drive.range(9, 17));
    drive.expect_sends(rpc, {8}, kRetx);
    drive.expect_nothing_to_send(rpc);
    drive.ack(rpc, 17, 145);
    drive.expect_sends(rpc, drive.range(17, 145), 0);
    drive.expect_nothing_to_send(rpc);

    report.note("packet 140 lost, 141 to 144 received");
    drive.ack(rpc, 137, 145);
    drive.ack(rpc, 140, 145, drive.range(141, 145));
    drive.expect_sends(rpc, {140}, kRetx);
    drive.expect_nothing_to_send(rpc);
    drive.ack(rpc, 145, 200);
    drive.expect_sends(rpc, drive.range(145, 200), 0);
    drive.ack(rpc, 200, 200);
    report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");
    close(report, bench);
}

void test_ack_merge_reordered(Report& report) {
    {
        Bench bench(report, "swapped", make_settings(8, 200));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(10, 200, 2, 1456);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 8), 0);
        drive.ack(rpc, 0, 17);
        drive.expect_sends(rpc, drive.range(8, 17), 0);

        report.note("ack(17) first, then the older ack(8, {10..16})");
        drive.ack(rpc, 17, 145);
        drive.ack(rpc, 8, 17, drive.range(10, 17));
        report.expect(bench.reference().slot(rpc.slot).grant == 145, "reference lowered the grant");
        drive.expect_sends(rpc, drive.range(17, 145), 0);
        drive.expect_nothing_to_send(rpc);

        report.note("packet 138 lost, 139 and 140 received");
        drive.ack(rpc, 138, 145, {139, 140});
        drive.expect_sends(rpc, {138}, kRetx);
        drive.expect_nothing_to_send(rpc);
        close(report, bench);
    }
    {
        Bench bench(report, "or-merge", make_settings(8, 188));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(11, 130, 3, 1456);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 8), 0);
        report.note("packet 0 lost and 1 received, repaired, then base 129");
        drive.ack(rpc, 0, 8, {1});
        drive.expect_sends(rpc, {0}, kRetx);
        drive.ack(rpc, 2, 130);
        drive.expect_sends(rpc, drive.range(8, 130), 0);
        drive.ack(rpc, 129, 130);
        report.expect(drive.completions_of(rpc, kTxDone) == 0, "TX_DONE with packet 129 missing");
        report.expect(bench.reference().slot(rpc.slot).live, "reference ended the RPC early");
        close(report, bench);
    }
    {
        Bench bench(report, "older", make_settings(32, 200));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(12, 64, 0, 1456);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 32), 0);
        report.note("acks of one state in reverse order add nothing");
        drive.ack(rpc, 20, 40, {22, 25});
        drive.ack(rpc, 10, 32, {12, 13, 14});
        drive.ack(rpc, 5, 30, {7});
        drive.ack(rpc, 0, 8);
        const SlotState& state = bench.reference().slot(rpc.slot);
        report.expect(state.base == 20 && state.grant == 40, "reference base %u grant %u", state.base,
                      state.grant);
        drive.expect_sends(rpc, {20, 21, 23, 24}, kRetx);
        drive.expect_sends(rpc, drive.range(32, 40), 0);
        drive.expect_nothing_to_send(rpc);
        close(report, bench);
    }
}

void test_missing_ranges(Report& report) {
    Bench bench(report, "holes", make_settings(40, 200));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(20, 60, 1, 1456);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 30), 0);

    report.note("holes [2,4) [6,8) [11,15), lowest first");
    std::vector<unsigned> seen = {4, 5, 8, 9, 10, 15};
    drive.ack(rpc, 2, 40, seen);
    drive.expect_sends(rpc, {2}, kRetx);

    report.note("3 and 6 acknowledged on the way are skipped");
    drive.ack(rpc, 2, 40, {3, 4, 5, 6, 8, 9, 10, 15});
    drive.expect_sends(rpc, {7, 11, 12, 13, 14}, kRetx);
    drive.expect_sends(rpc, {30}, 0);

    report.note("the same holes shown again are not requested again");
    drive.ack(rpc, 2, 40, {3, 4, 5, 6, 8, 9, 10, 15});
    drive.expect_sends(rpc, {31}, 0);

    report.note("a new hole above the mark is requested once");
    drive.ack(rpc, 2, 40, {3, 4, 5, 6, 8, 9, 10, 15, 20, 21});
    drive.expect_sends(rpc, {16, 17, 18, 19}, kRetx);
    drive.ack(rpc, 2, 40, {3, 4, 5, 6, 8, 9, 10, 15, 20, 21, 29});
    drive.expect_sends(rpc, {22, 23, 24, 25, 26, 27, 28}, kRetx);
    drive.expect_sends(rpc, {32}, 0);

    report.note("a timeout starts a new episode");
    drive.expire(rpc);
    drive.expect_sends(rpc, {2}, kAckReq | kRetx);
    drive.ack(rpc, 2, 40, {3, 4, 5, 6, 8, 9, 10, 15, 20, 21, 29});
    drive.expect_sends(rpc, {2, 7, 11, 12, 13, 14, 16, 17, 18, 19, 22, 23, 24, 25, 26, 27, 28}, kRetx);
    drive.expect_sends(rpc, {33}, 0);

    report.note("progress below the holes");
    drive.ack(rpc, 12, 40, {15, 20, 21, 29, 33});
    drive.expect_sends(rpc, {30, 31, 32}, kRetx);
    drive.expect_sends(rpc, {34}, 0);
    drive.ack(rpc, 12, 60, {13, 14, 15, 16, 17, 18, 19, 20, 21, 29, 30, 31, 32, 33, 34});
    drive.expect_sends(rpc, drive.range(35, 42), 0);
    close(report, bench);
}

void test_done_abort(Report& report) {
    Bench bench(report, "flags", make_settings(8));
    Driver drive(bench, report);
    Rpc done = make_rpc(30, 10, 0);
    Rpc both = make_rpc(31, 10, 1);
    Rpc abort = make_rpc(32, 10, 2);
    for (const Rpc& rpc : {done, both, abort}) {
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 4), 0);
    }
    report.note("DONE at base 0 ends with TX_DONE");
    drive.ack(done, 0, 8, {}, kDone);
    report.expect(drive.completions_of(done, kTxDone) == 1, "DONE did not give TX_DONE");
    report.note("DONE with ABORT and ABORT alone end with TX_ERR");
    drive.ack(both, 10, 10, {}, kDone | kAbort);
    report.expect(drive.completions_of(both, kTxErr) == 1, "DONE and ABORT did not give TX_ERR");
    drive.ack(abort, 2, 8, {5}, kAbort);
    report.expect(drive.completions_of(abort, kTxErr) == 1, "ABORT did not give TX_ERR");

    report.note("late events for the ended RPCs");
    drive.ack(done, 10, 10, {}, kDone);
    drive.ack(both, 3, 8);
    drive.expect_nothing_to_send(done);
    drive.expect_nothing_to_send(abort);
    drive.expire_arm(abort, bench.reference().slot(abort.slot).arms);

    report.note("a reused slot answers only its new key");
    Rpc again = make_rpc(30, 12, 0);
    again.rpc ^= 0x00FF0000u;
    drive.submit(again);
    drive.ack(done, 10, 10, {}, kDone);
    drive.expect_sends(again, drive.range(0, 8), 0);
    drive.ack(again, 8, 12);
    drive.expect_sends(again, drive.range(8, 12), 0);
    drive.ack(again, 12, 12, {}, kDone);
    report.expect(drive.completions_of(again, kTxDone) == 1, "reused slot did not complete");
    report.expect(drive.completions_of(done, kTxDone) == 1, "old key completed again");
    close(report, bench);
}

void test_timeout_resend(Report& report) {
    Bench bench(report, "base", make_settings(8));
    Driver drive(bench, report);

    report.note("packet base was sent: the timeout resends it");
    Rpc rpc = make_rpc(40, 20, 1);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 5), 0);
    drive.ack(rpc, 2, 8);
    drive.expire(rpc);
    report.expect(bench.resends.size() && bench.resends.back().slot == rpc.slot, "no resend request");
    drive.expect_sends(rpc, {2}, kAckReq | kRetx);
    drive.expect_sends(rpc, {5, 6, 7}, 0);

    report.note("grant raised, base not yet sent: the timeout sends base as its first send");
    Rpc fresh = make_rpc(41, 20, 2);
    drive.submit(fresh);
    drive.expect_sends(fresh, drive.range(0, 4), 0);
    drive.ack(fresh, 4, 12);
    drive.expire(fresh);
    drive.expect_sends(fresh, {4}, kAckReq | kRetx);
    drive.expect_sends(fresh, drive.range(5, 12), 0);
    drive.expect_nothing_to_send(fresh);
    close(report, bench);
}

void test_timeout_probe_at_grant(Report& report) {
    Bench bench(report, "S10", make_settings(8, 200));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(50, 16, 0, 1456);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 8), 0);

    report.note("every granted packet acknowledged, the raise lost: probe with packet 7");
    drive.ack(rpc, 8, 8);
    drive.expire(rpc);
    drive.expect_sends(rpc, {7}, kAckReq | kRetx);
    drive.expect_nothing_to_send(rpc);

    report.note("a second timeout probes again");
    drive.expire(rpc);
    drive.expect_sends(rpc, {7}, kAckReq | kRetx);
    drive.ack(rpc, 8, 16);
    drive.expect_sends(rpc, drive.range(8, 16), 0);
    drive.ack(rpc, 16, 16, {}, kDone);
    report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");

    report.note("base 0 with grant 0 never reached, U = 1 at the grant");
    Bench one(report, "U1", make_settings(1, 200));
    Driver single(one, report);
    Rpc small = make_rpc(51, 4, 3, 1456);
    single.submit(small);
    single.expect_sends(small, {0}, 0);
    single.ack(small, 1, 1);
    single.expire(small);
    single.expect_sends(small, {0}, kAckReq | kRetx);
    close(report, one);
    close(report, bench);
}

void test_departure_rearms(Report& report) {
    Bench bench(report, "send lead", make_settings(8, 40, 2));
    Driver drive(bench, report);
    drive.depart_sends = false;

    report.note("a departure re-arms, and the expiry of the send's arm is stale");
    Rpc rpc = make_rpc(70, 4, 0);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 4), 0);
    uint64_t sent_arm = bench.reference().slot(rpc.slot).arms;
    drive.depart(rpc);
    report.expect(bench.reference().slot(rpc.slot).arms == sent_arm + 1, "departure gave no arm");
    drive.expire_arm(rpc, sent_arm);
    report.expect(bench.reference().slot(rpc.slot).retries == 0, "expiry of the send's arm was counted");
    drive.expect_nothing_to_send(rpc);

    report.note("three packets still inside: the departure's own arm only re-arms");
    for (unsigned round = 0; round < 8; ++round)
        drive.expire(rpc);
    report.expect(bench.reference().slot(rpc.slot).retries == 0, "expiry counted while packets were inside");
    report.expect(drive.completions_of(rpc, kTxErr) == 0, "RPC with packets inside ended by timeout");
    drive.expect_nothing_to_send(rpc);

    report.note("the last departure's arm counts when it runs out");
    for (unsigned packet = 1; packet < 4; ++packet)
        drive.depart(rpc);
    drive.expire(rpc);
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);

    report.note("the probe is inside: expiries only re-arm until it leaves");
    for (unsigned round = 0; round < 4; ++round)
        drive.expire(rpc);
    drive.expect_nothing_to_send(rpc);
    drive.depart(rpc);
    drive.expire(rpc);
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);

    report.note("a departure after the end changes nothing");
    drive.ack(rpc, 4, 4);
    report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");
    uint64_t arms = bench.reference().slot(rpc.slot).arms;
    size_t seen = bench.arms.size();
    drive.depart(rpc);
    report.expect(bench.reference().slot(rpc.slot).arms == arms && bench.arms.size() == seen,
                  "departure of an ended RPC armed its timer");

    report.note("a fall of port_up keeps the packets held, and their losses take them off");
    Rpc lost = make_rpc(71, 4, 3);
    drive.submit(lost);
    drive.expect_sends(lost, drive.range(0, 2), 0);
    drive.expire(lost);
    report.expect(drive.retries(lost) == 0, "expiry counted while packets were inside");
    bench.idle(30);
    bench.set_port_up(15 & ~8u);
    bench.idle(30);
    bench.set_port_up(15);
    bench.idle(30);
    drive.expire(lost);
    report.expect(drive.retries(lost) == 0, "expiry counted with two packets held after a fall of port_up");
    drive.lose(lost);
    drive.lose(lost);
    drive.expire(lost);
    report.expect(drive.retries(lost) == 1, "expiry not counted after both packets were lost");
    drive.expect_sends(lost, {0}, kAckReq | kRetx);
    close(report, bench);
}

void test_loss_keeps_timer(Report& report) {
    Bench bench(report, "loss", make_settings(8, 40, 2));
    Driver drive(bench, report);
    drive.depart_sends = false;
    Rpc rpc = make_rpc(120, 4, 1);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 4), 0);

    report.note("two departures and a loss: the loss gives no arm");
    drive.depart(rpc);
    drive.depart(rpc);
    uint64_t due = bench.reference().slot(rpc.slot).arms;
    unsigned deadline = bench.arms.back().deadline;
    size_t arms = bench.arms.size();
    bench.set_tick(bench.tick() + 20);
    drive.lose(rpc);
    report.expect(bench.arms.size() == arms, "the loss armed the timer");

    report.note("the expiry at the second departure's deadline only re-arms, one packet is still held");
    bench.set_tick(deadline);
    drive.expire_arm(rpc, due);
    report.expect(drive.retries(rpc) == 0, "expiry counted with one packet held");
    report.expect(bench.arms.size() == arms + 1, "the expiry with a packet held gave no arm");
    drive.expect_nothing_to_send(rpc);

    report.note("the last packet is lost: the next expiry comes at the deadline of that arm and counts");
    due = bench.reference().slot(rpc.slot).arms;
    deadline = bench.arms.back().deadline;
    arms = bench.arms.size();
    bench.set_tick(bench.tick() + 20);
    drive.lose(rpc);
    report.expect(bench.arms.size() == arms, "the loss armed the timer");
    bench.set_tick(deadline);
    drive.expire_arm(rpc, due);
    report.expect(drive.retries(rpc) == 1, "expiry not counted with nothing held");
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);

    report.note("lost resends neither re-arm nor clear the retry count: TX_ERR at the third expiry");
    drive.lose(rpc);
    drive.expire(rpc);
    report.expect(drive.retries(rpc) == 2, "retry count %u after the second expiry", drive.retries(rpc));
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);
    drive.lose(rpc);
    report.expect(drive.completions_of(rpc, kTxErr) == 0, "TX_ERR before the third counted expiry");
    drive.expire(rpc);
    report.expect(drive.completions_of(rpc, kTxErr) == 1, "no TX_ERR at the third counted expiry");
    close(report, bench);
}

void test_send_while_port_down(Report& report) {
    Bench bench(report, "down send", make_settings(8, 40, 5));
    Driver drive(bench, report);
    drive.depart_sends = false;
    Rpc rpc = make_rpc(130, 4, 2);
    drive.submit(rpc);

    report.note("port 2 down: the expiry of an RPC that sent nothing counts");
    bench.idle(30);
    bench.set_port_up(15 & ~4u);
    bench.idle(30);
    drive.expire(rpc);
    report.expect(drive.retries(rpc) == 1, "expiry on a down port not counted");

    report.note("sends on the down port are held, and the expiry still counts");
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);
    drive.expect_sends(rpc, {1, 2, 3}, 0);
    drive.expire(rpc);
    report.expect(drive.retries(rpc) == 2, "expiry on a down port with four packets held not counted");
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);
    report.expect(drive.held(rpc) == 5, "reference holds %u packets", drive.held(rpc));

    report.note("port 2 up again: expiries only re-arm until the fifth loss");
    bench.idle(30);
    bench.set_port_up(15);
    bench.idle(30);
    for (unsigned held = 5; held > 0; --held) {
        drive.expire(rpc);
        report.expect(drive.retries(rpc) == 2, "expiry counted with %u packets held", held);
        drive.lose(rpc);
    }
    drive.expire(rpc);
    report.expect(drive.retries(rpc) == 3, "expiry not counted after the last loss");
    drive.expect_sends(rpc, {0}, kAckReq | kRetx);
    drive.depart(rpc);
    drive.ack(rpc, 4, 4);
    report.expect(drive.completions_of(rpc, kTxDone) == 1, "no TX_DONE");
    close(report, bench);
}

void test_port_falls(Report& report) {
    for (unsigned falls : {16u, 17u}) {
        Bench bench(report, std::to_string(falls) + " falls", make_settings(8, 40, 2));
        Driver drive(bench, report);
        drive.depart_sends = false;
        Rpc rpc = make_rpc(140 + falls, 4, 1);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 4), 0);

        report.note("%u falls of port_up with four packets held", falls);
        bench.idle(30);
        for (unsigned fall = 0; fall < falls; ++fall) {
            bench.set_port_up(15 & ~2u);
            bench.idle(4);
            bench.set_port_up(15);
            bench.idle(4);
        }
        bench.idle(30);

        report.note("two losses, then the expiries only re-arm while a packet is held");
        drive.lose(rpc);
        drive.lose(rpc);
        drive.expire(rpc);
        drive.depart(rpc);
        drive.expire(rpc);
        report.expect(drive.retries(rpc) == 0, "expiry counted with a packet held after %u falls", falls);
        drive.depart(rpc);

        report.note("nothing held: the RPC ends after three counted expiries with every resend lost");
        for (unsigned round = 0; round < 2; ++round) {
            drive.expire(rpc);
            drive.expect_sends(rpc, {0}, kAckReq | kRetx);
            drive.lose(rpc);
        }
        drive.expire(rpc);
        report.expect(drive.completions_of(rpc, kTxErr) == 1, "no TX_ERR after %u falls and lost resends",
                      falls);
        close(report, bench);
    }
}

// Report the held packets of one slot as departures and losses in random
// order, some on consecutive cycles and some right ahead of an expiry.
void test_departures_losses_mixed(Report& report) {
    Bench bench(report, "mixed", make_settings(16, 40, 7));
    Driver drive(bench, report);
    drive.depart_sends = false;
    std::mt19937_64 random(report.seed * 107);
    Rpc rpc = make_rpc(150, 600, 3, 1456);
    drive.submit(rpc);
    unsigned departures = 0, losses = 0, counted = 0, quiet = 0, most = 0;
    for (unsigned round = 0; round < 200 && bench.reference().slot(rpc.slot).live; ++round) {
        // send a few packets, at most 16 held
        for (unsigned sends = 1 + random() % 6; sends > 0 && drive.held(rpc) < 16; --sends)
            drive.send(rpc);
        most = std::max(most, drive.held(rpc));

        // report some of them, back to back or settled one at a time
        unsigned reports = unsigned(random() % (drive.held(rpc) + 1));
        bool burst = random() % 2;
        for (unsigned n = 0; n < reports; ++n) {
            bool lost = random() % 3 == 0;
            drive.offer(Driver::report_offer(rpc, lost));
            if (lost)
                ++losses;
            else
                ++departures;
            if (!burst)
                bench.drain();
        }

        // put an expiry of the latest arm right behind the reports
        uint64_t arm = bench.reference().slot(rpc.slot).arms;
        unsigned generation = 0;
        unsigned retries = drive.retries(rpc);
        if (random() % 4 != 0 && bench.generation(rpc.slot, arm, generation)) {
            Offer expiry;
            expiry.expiry = true;
            expiry.expiry_event = {rpc.slot, arm, generation};
            drive.offer(expiry);
        }
        bench.drain();
        if (drive.retries(rpc) > retries)
            ++counted;
        else
            ++quiet;

        // acknowledge what was sent now and then
        const SlotState& state = bench.reference().slot(rpc.slot);
        if (state.live && random() % 3 == 0) {
            unsigned base = state.base + unsigned(random() % (state.next - state.base + 1));
            drive.ack(rpc, base, std::min(rpc.packets, base + 16));
        }
    }
    report.note("%u departures, %u losses, at most %u held, %u rounds with a counted expiry, %u without",
                departures, losses, most, counted, quiet);
    report.expect(losses > 20 && departures > 20 && counted > 5 && quiet > 5, "too few of each kind of round");
    if (bench.reference().slot(rpc.slot).live)
        drive.ack(rpc, rpc.packets, rpc.packets, {}, kDone);
    close(report, bench);
}

void test_timeout_not_counted(Report& report) {
    Bench bench(report, "S11", make_settings(8, 40, 2));
    Driver drive(bench, report);

    report.note("nothing sent: expiries only re-arm");
    Rpc idle = make_rpc(60, 5, 0);
    drive.submit(idle);
    for (unsigned round = 0; round < 6; ++round)
        drive.expire(idle);
    report.expect(drive.completions_of(idle, kTxErr) == 0, "RPC that sent nothing ended by timeout");
    drive.expect_sends(idle, {0}, 0);

    report.note("a hole resend waits: expiries only re-arm");
    Rpc holes = make_rpc(61, 8, 1);
    drive.submit(holes);
    drive.expect_sends(holes, drive.range(0, 6), 0);
    drive.ack(holes, 0, 8, {1, 2, 3, 4, 5});
    for (unsigned round = 0; round < 6; ++round)
        drive.expire(holes);
    report.expect(drive.completions_of(holes, kTxErr) == 0, "RPC with a waiting resend ended by timeout");
    drive.expect_sends(holes, {0}, kRetx);

    report.note("an RTO resend waits: later expiries only re-arm");
    drive.expire(holes);
    for (unsigned round = 0; round < 6; ++round)
        drive.expire(holes);
    report.expect(drive.completions_of(holes, kTxErr) == 0, "RPC with a waiting RTO resend ended");
    drive.expect_sends(holes, {0}, kAckReq | kRetx);

    report.note("progress clears the retry count");
    Rpc retry = make_rpc(62, 8, 2);
    drive.submit(retry);
    drive.expect_sends(retry, drive.range(0, 4), 0);
    for (unsigned round = 0; round < 2; ++round) {
        drive.expire(retry);
        drive.expect_sends(retry, {0}, kAckReq | kRetx);
    }
    drive.ack(retry, 1, 8);
    for (unsigned round = 0; round < 2; ++round) {
        drive.expire(retry);
        drive.expect_sends(retry, {1}, kAckReq | kRetx);
    }
    report.expect(drive.completions_of(retry, kTxErr) == 0, "retry count not cleared by progress");
    drive.expire(retry);
    report.expect(drive.completions_of(retry, kTxErr) == 1, "no TX_ERR after three counted expiries");

    report.note("link down: every expiry counts, also with nothing sent");
    Rpc dead = make_rpc(63, 5, 3);
    Rpc waiting = make_rpc(64, 8, 3);
    drive.submit(dead);
    drive.submit(waiting);
    drive.expect_sends(waiting, drive.range(0, 4), 0);
    drive.ack(waiting, 0, 8, {1, 2});
    bench.idle(30);
    bench.set_port_up(15 & ~8u);
    bench.idle(30);
    for (unsigned round = 0; round < 3; ++round) {
        drive.expire(dead);
        drive.expire(waiting);
    }
    report.expect(drive.completions_of(dead, kTxErr) == 1, "RPC on a dead port did not end by timeout");
    report.expect(drive.completions_of(waiting, kTxErr) == 1, "RPC with a resend on a dead port did not end");
    bench.idle(30);
    bench.set_port_up(15);
    bench.idle(30);
    close(report, bench);
}

void test_retry_limit(Report& report) {
    for (unsigned limit : {0u, 1u, 5u, 6u}) {
        Bench bench(report, "limit" + std::to_string(limit), make_settings(8, 40, limit));
        Driver drive(bench, report);
        Rpc rpc = make_rpc(70 + limit, 12, limit & 3);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 3), 0);
        unsigned counted = 0;
        while (drive.completions_of(rpc, kTxErr) == 0 && counted < 10) {
            drive.expire(rpc);
            ++counted;
            if (drive.completions_of(rpc, kTxErr) == 0)
                drive.expect_sends(rpc, {0}, kAckReq | kRetx);
        }
        report.expect(counted == limit + 1, "RETRY_LIMIT %u: TX_ERR after %u counted expiries", limit, counted);
        drive.expect_nothing_to_send(rpc);
        close(report, bench);
    }
}

void test_timeout_answer_at_grant(Report& report) {
    Bench bench(report, "answer", make_settings(8, 40, 5));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(90, 16, 2, 1456);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 8), 0);
    drive.ack(rpc, 8, 8);

    report.note("held at the grant: ten probes of packet 7, each answered at base 8");
    for (unsigned round = 0; round < 10; ++round) {
        drive.expire(rpc);
        drive.expect_sends(rpc, {7}, kAckReq | kRetx);
        drive.ack(rpc, 8, 8);
    }
    report.expect(drive.completions_of(rpc, kTxErr) == 0, "an answered RPC at its grant ended by timeout");

    report.note("three probes answered by an older entry, then an answer right behind one");
    for (unsigned round = 0; round < 3; ++round) {
        drive.expire(rpc);
        drive.expect_sends(rpc, {7}, kAckReq | kRetx);
        drive.ack(rpc, 4, 8);
    }
    report.expect(bench.reference().slot(rpc.slot).retries == 3, "an older entry cleared the retry count");
    Offer older;
    older.ack = true;
    older.ack_event = Driver::ack_event(rpc, 4, 8);
    Offer answer;
    answer.ack = true;
    answer.ack_event = Driver::ack_event(rpc, 8, 8);
    bench.step(older);
    drive.offer(answer);
    bench.drain();

    report.note("the receiver falls silent: TX_ERR at the sixth expiry");
    for (unsigned round = 0; round < 5; ++round) {
        drive.expire(rpc);
        drive.expect_sends(rpc, {7}, kAckReq | kRetx);
    }
    report.expect(drive.completions_of(rpc, kTxErr) == 0, "TX_ERR before the sixth unanswered expiry");
    drive.expire(rpc);
    report.expect(drive.completions_of(rpc, kTxErr) == 1, "no TX_ERR at the sixth unanswered expiry");
    drive.expect_nothing_to_send(rpc);
    close(report, bench);
}

void test_stale_generation(Report& report) {
    Bench bench(report, "stale", make_settings(8, 40, 5));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(80, 16, 1);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 4), 0);

    report.note("expiries of superseded arms are ignored");
    uint64_t latest = bench.reference().slot(rpc.slot).arms;
    size_t arms = bench.arms.size();
    for (uint64_t older = latest - 4; older < latest; ++older)
        drive.expire_arm(rpc, older);
    report.expect(bench.arms.size() == arms, "a stale expiry re-armed the timer");
    report.expect(bench.reference().slot(rpc.slot).retries == 0, "reference counted a stale expiry");

    report.note("an ack with progress, then the old expiry on the next cycle");
    {
        uint64_t before = bench.reference().slot(rpc.slot).arms;
        unsigned generation = 0;
        bench.generation(rpc.slot, before, generation);
        Offer first;
        first.ack = true;
        first.ack_event = Driver::ack_event(rpc, 2, 10);
        Offer second;
        second.expiry = true;
        second.expiry_event = {rpc.slot, before, generation};
        bench.step(first);
        drive.offer(second);
        bench.drain();
        report.expect(bench.reference().slot(rpc.slot).retries == 0, "expiry counted after progress");
    }

    report.note("an ack without progress, then the current expiry on the next cycle");
    {
        uint64_t before = bench.reference().slot(rpc.slot).arms;
        unsigned generation = 0;
        bench.generation(rpc.slot, before, generation);
        Offer first;
        first.ack = true;
        first.ack_event = Driver::ack_event(rpc, 2, 10);
        Offer second;
        second.expiry = true;
        second.expiry_event = {rpc.slot, before, generation};
        bench.step(first);
        drive.offer(second);
        bench.drain();
        report.expect(bench.reference().slot(rpc.slot).retries == 1, "expiry not counted after a plain ack");
        drive.expect_sends(rpc, {2}, kAckReq | kRetx);
    }

    report.note("an expiry of the old RPC after the slot was reused");
    uint64_t old_arm = bench.reference().slot(rpc.slot).arms;
    drive.ack(rpc, 16, 16, {}, kDone);
    Rpc again = make_rpc(80, 6, 1);
    again.rpc += 1;
    drive.submit(again);
    drive.expire_arm(rpc, old_arm);
    drive.expect_sends(again, drive.range(0, 6), 0);
    report.expect(bench.reference().slot(again.slot).retries == 0, "old RPC's expiry counted");
    close(report, bench);
}

// play an honest peer for a handful of slots that acknowledges on consecutive cycles
void test_acks_back_to_back(Report& report) {
    Bench bench(report, "b2b", make_settings(16, 40, 6));
    Driver drive(bench, report);
    std::mt19937_64 random(report.seed * 101);
    unsigned completed = 0;
    for (unsigned round = 0; round < 60; ++round) {
        unsigned count = 1 + random() % 3;
        std::vector<Rpc> rpcs;
        std::vector<std::vector<bool>> received;
        for (unsigned n = 0; n < count; ++n) {
            Rpc rpc = make_rpc(100 + 3 * round + n, 4 + random() % 60, n);
            rpc.rpc += round << 20;
            drive.submit(rpc);
            rpcs.push_back(rpc);
            received.emplace_back(rpc.packets, false);
        }
        for (unsigned burst = 0; burst < 8; ++burst) {
            for (const Rpc& rpc : rpcs)
                for (unsigned sends = random() % 12; sends > 0; --sends)
                    drive.send(rpc);

            // send acks of random states on consecutive cycles, slots mixed
            std::vector<AckEvent> acks;
            for (unsigned n = 0; n < rpcs.size(); ++n) {
                const SlotState& state = bench.reference().slot(rpcs[n].slot);
                if (!state.live)
                    continue;
                for (unsigned index = 0; index < state.next; ++index)
                    if (random() % 4 != 0)
                        received[n][index] = true;
                unsigned base = 0;
                while (base < rpcs[n].packets && received[n][base])
                    ++base;
                unsigned steps = 1 + random() % 4;
                for (unsigned step = 0; step < steps; ++step) {
                    unsigned shown = base - (step ? random() % (base + 1) : 0);
                    std::vector<unsigned> bits;
                    for (unsigned index = shown + 1; index < shown + 128 && index < state.next; ++index)
                        if (received[n][index])
                            bits.push_back(index);
                    unsigned grant = std::min(rpcs[n].packets, shown + 16 + unsigned(random() % 16));
                    unsigned flags = shown == rpcs[n].packets ? kDone : 0;
                    acks.push_back(Driver::ack_event(rpcs[n], shown, grant, bits, flags));
                }
            }
            std::shuffle(acks.begin(), acks.end(), random);
            for (const AckEvent& event : acks) {
                Offer offer;
                offer.ack = true;
                offer.ack_event = event;
                bench.step(offer);
            }

            // put a send or an expiry right behind the acks
            if (!rpcs.empty() && random() % 2) {
                const Rpc& rpc = rpcs[random() % rpcs.size()];
                Offer offer;
                if (random() % 2) {
                    offer.send = true;
                    offer.send_event = {rpc.slot, rpc.port};
                } else {
                    uint64_t arm = bench.reference().slot(rpc.slot).arms;
                    unsigned generation = 0;
                    if (bench.generation(rpc.slot, arm, generation)) {
                        offer.expiry = true;
                        offer.expiry_event = {rpc.slot, arm, generation};
                    }
                }
                if (offer.send || offer.expiry)
                    drive.offer(offer);
            }
            bench.drain();
        }
        for (const Rpc& rpc : rpcs) {
            if (bench.reference().slot(rpc.slot).live)
                drive.ack(rpc, rpc.packets, rpc.packets, {}, kDone);
            completed += unsigned(drive.completions_of(rpc, kTxDone) + drive.completions_of(rpc, kTxErr));
            report.expect(drive.completions_of(rpc, kTxDone) + drive.completions_of(rpc, kTxErr) == 1,
                          "slot %u completed %zu times", rpc.slot,
                          drive.completions_of(rpc, kTxDone) + drive.completions_of(rpc, kTxErr));
        }
    }
    report.note("%u RPCs completed once each", completed);
    close(report, bench);
}

void test_ack_then_send(Report& report) {
    Bench bench(report, "ack-send", make_settings(8, 40, 5));
    Driver drive(bench, report);
    std::mt19937_64 random(report.seed * 103);
    for (unsigned round = 0; round < 40; ++round) {
        Rpc rpc = make_rpc(300 + round, 30, round & 3);
        drive.submit(rpc);
        drive.expect_sends(rpc, drive.range(0, 8), 0);

        // check that the raise in the ack reaches the send behind it
        Offer ack;
        ack.ack = true;
        ack.ack_event = Driver::ack_event(rpc, 3 + random() % 3, 16, {7});
        Offer send;
        send.send = true;
        send.send_event = {rpc.slot, rpc.port};
        size_t before = bench.packets.size();
        if (round % 2) {
            Offer both = ack;
            both.send = true;
            both.send_event = send.send_event;
            drive.offer(both);
        } else {
            bench.step(ack);
        }
        drive.offer(send);
        bench.drain();
        report.expect(bench.packets.size() == before + 1, "no packet for the send behind the ack");
        if (bench.packets.size() == before + 1)
            report.expect(bench.packets.back().packet.flags == kRetx, "send behind a hole ack sent idx %u flags %u",
                          bench.packets.back().packet.index, bench.packets.back().packet.flags);

        // send, then end the RPC on the next cycle, then send again
        bench.step(send);
        Offer done = ack;
        done.ack_event = Driver::ack_event(rpc, 30, 30, {}, kDone);
        bench.step(done);
        drive.offer(send);
        bench.drain();
        report.expect(drive.completions_of(rpc, kTxDone) == 1, "slot %u: no TX_DONE", rpc.slot);
    }

    report.note("a submission and an ack for it on the next cycle");
    Rpc rpc = make_rpc(400, 10, 2);
    Offer submit;
    submit.submit = true;
    submit.submit_event = {rpc.slot, rpc.peer, rpc.rpc, rpc.port, rpc.packets, rpc.bytes, rpc.buffer};
    drive.offer(submit);
    Offer ack;
    ack.ack = true;
    ack.ack_event = Driver::ack_event(rpc, 0, 10);
    bench.step(ack);
    bench.drain();
    drive.expect_sends(rpc, drive.range(0, 10), 0);
    close(report, bench);
}

void test_interleaved_2048(Report& report) {
    Bench bench(report, "2048", make_settings(8, 40, 5));
    TrafficSettings settings;
    settings.slots = 2048;
    settings.live = 2048;
    settings.max_packets = 48;
    settings.tick_cycles = 94;
    settings.delay_min = 30;
    settings.delay_max = 1500;
    settings.data_loss = 0.02;
    settings.ack_loss = 0.02;
    Traffic traffic(bench, settings, report.seed * 7);

    // fill every slot before the first send
    traffic.set_send_rate(0);
    while (traffic.live() < 2048 && bench.cycle() < 60000)
        traffic.cycle();
    unsigned live = 0;
    for (unsigned slot = 0; slot < kSlots; ++slot)
        live += bench.reference().slot(slot).live;
    report.note("%u RPCs live after %llu cycles", live, (unsigned long long)bench.cycle());
    report.expect(live == 2048, "only %u RPCs live", live);

    traffic.set_send_rate(0.5);
    for (unsigned part = 0; part < 4; ++part) {
        traffic.run(60000);
        report.note("%llu cycles, %llu live, %llu done, %llu failed, %llu acks, %llu expiries",
                    (unsigned long long)bench.cycle(), (unsigned long long)traffic.live(),
                    (unsigned long long)traffic.completed(), (unsigned long long)traffic.failed(),
                    (unsigned long long)traffic.acks(), (unsigned long long)traffic.expiries());
    }
    bool drained = traffic.drain(400000);
    report.expect(drained, "%llu RPCs still live after the drain", (unsigned long long)traffic.live());
    report.note("%llu done, %llu failed", (unsigned long long)traffic.completed(),
                (unsigned long long)traffic.failed());
    close(report, bench);
}

void test_random_loss(Report& report) {
    Bench bench(report, "loss", make_settings(8, 6, 3));
    TrafficSettings settings;
    settings.slots = 40;
    settings.live = 24;
    settings.max_packets = 400;
    settings.tick_cycles = 12;
    settings.data_loss = 0.15;
    settings.ack_loss = 0.15;
    settings.ack_duplicate = 0.1;
    settings.ack_every = 4;
    settings.delay_min = 5;
    settings.delay_max = 400;
    settings.stale_expiry = 0.2;
    settings.early_expiry = 0.01;
    settings.abort = 0.02;
    settings.reuse_min = 1;
    settings.reuse_max = 20;
    settings.transmit_reset = 0.005;
    Traffic traffic(bench, settings, report.seed * 11);
    for (unsigned part = 0; part < 4; ++part) {
        traffic.run(60000);
        report.note("%llu cycles, %llu done, %llu failed, %llu expiries, %llu frames lost",
                    (unsigned long long)bench.cycle(), (unsigned long long)traffic.completed(),
                    (unsigned long long)traffic.failed(), (unsigned long long)traffic.expiries(),
                    (unsigned long long)traffic.losses());
    }
    report.expect(traffic.losses() > 100, "only %llu frames lost", (unsigned long long)traffic.losses());
    report.expect(traffic.drain(200000), "%llu RPCs still live after the drain",
                  (unsigned long long)traffic.live());
    report.expect(traffic.completed() > 50 && traffic.failed() > 0, "traffic too thin: %llu done, %llu failed",
                  (unsigned long long)traffic.completed(), (unsigned long long)traffic.failed());
    close(report, bench);
}

void test_outputs_full(Report& report) {
    Bench bench(report, "full", make_settings(8, 10, 5));
    TrafficSettings settings;
    settings.slots = 96;
    settings.live = 64;
    settings.max_packets = 60;
    settings.tick_cycles = 16;
    settings.send_rate = 0.6;
    settings.expire_dropped_arms = true;
    Traffic traffic(bench, settings, report.seed * 13);
    std::mt19937_64 random(report.seed * 17);
    uint64_t ended_before = 0;
    for (unsigned part = 0; part < 6; ++part) {
        for (unsigned cycle = 0; cycle < 30000; ++cycle) {
            unsigned mask = 0;
            for (unsigned bit = 0; bit < 5; ++bit)
                if (random() % 4 == 0)
                    mask |= 1u << bit;
            if (cycle % 5000 < 300)
                mask = 31;
            bench.set_full(mask);
            traffic.cycle();
        }
        uint64_t ended = traffic.completed() + traffic.failed();
        report.note("%llu cycles, %llu ended in this part, %llu live", (unsigned long long)bench.cycle(),
                    (unsigned long long)(ended - ended_before), (unsigned long long)traffic.live());
        report.expect(ended > ended_before, "no RPC ended in 30,000 cycles");
        ended_before = ended;
    }
    bench.set_full(0);
    report.expect(traffic.drain(200000), "%llu RPCs still live after the drain",
                  (unsigned long long)traffic.live());
    close(report, bench);
}

void test_port_down(Report& report) {
    Bench bench(report, "down", make_settings(8, 10, 5));
    TrafficSettings settings;
    settings.slots = 160;
    settings.live = 100;
    settings.max_packets = 80;
    settings.tick_cycles = 32;
    Traffic traffic(bench, settings, report.seed * 19);
    traffic.run(30000);
    uint64_t failed = traffic.failed();
    report.note("port 2 goes down with %llu live", (unsigned long long)traffic.live());
    traffic.set_port_down(2, true);
    uint64_t down = bench.cycle();

    // wait for six counted expiries of 320 cycles on the dead port
    traffic.run(20000);
    unsigned stuck = 0;
    for (unsigned slot = 0; slot < settings.slots; ++slot) {
        const SlotState& state = bench.reference().slot(slot);
        if (state.live && state.port == 2 && bench.cycle() - std::max(down, traffic.submitted_at(slot)) > 4000)
            ++stuck;
    }
    report.note("%llu RPCs failed and %llu frames were lost while port 2 was down",
                (unsigned long long)(traffic.failed() - failed), (unsigned long long)traffic.losses());
    report.expect(traffic.failed() > failed, "no RPC failed on the dead port");
    report.expect(stuck == 0, "%u RPCs of the dead port live 4,000 cycles after the loss or their submission",
                  stuck);
    uint64_t ended = traffic.completed();
    traffic.run(20000);
    report.expect(traffic.completed() > ended, "the live ports stopped completing");
    traffic.set_port_down(2, false);
    traffic.run(20000);
    report.expect(traffic.drain(200000), "%llu RPCs still live after the drain",
                  (unsigned long long)traffic.live());
    close(report, bench);
}

void reset_rounds(Report& report, const std::vector<unsigned>& lengths) {
    Bench bench(report, "reset", make_settings(8, 12, 5));
    TrafficSettings settings;
    settings.slots = 100;
    settings.live = 64;
    settings.max_packets = 60;
    Traffic traffic(bench, settings, report.seed * 23);
    std::mt19937_64 random(report.seed * 29);
    for (unsigned length : lengths) {
        traffic.run(10000 + random() % 5000);
        report.note("core reset for %u cycles after %llu cycles", length, (unsigned long long)bench.cycle());
        bench.core_reset(length, random());
        traffic.restart();
        uint64_t events = traffic.events();
        traffic.cycle();
        report.expect(traffic.events() == events + 1, "no event taken in the first cycle after reset");
    }
    traffic.run(20000);
    report.expect(traffic.drain(100000), "%llu RPCs still live after the drain",
                  (unsigned long long)traffic.live());
    report.note("%llu done, %llu failed", (unsigned long long)traffic.completed(),
                (unsigned long long)traffic.failed());
    close(report, bench);
}

void test_core_reset(Report& report) {
    reset_rounds(report, {16, 40, 240, 20, 64, 100});
}

void test_core_reset_short(Report& report) {
    reset_rounds(report, {1, 2, 3, 5, 7, 9});
}

void test_reset_frees_slots(Report& report) {
    Bench bench(report, "freed", make_settings(8, 40, 5));
    Driver drive(bench, report);
    Rpc rpc = make_rpc(500, 20, 1);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 5), 0);
    drive.ack(rpc, 2, 8, {4});
    uint64_t arm = bench.reference().slot(rpc.slot).arms;
    bench.core_reset(4, report.seed);

    report.note("an ack in the first cycle after reset for an RPC of before");
    Offer offer;
    offer.ack = true;
    offer.ack_event = Driver::ack_event(rpc, 5, 8);
    bench.step(offer);
    bench.drain();
    report.note("a send and an expiry for it");
    drive.expect_nothing_to_send(rpc);
    drive.expire_arm(rpc, arm);

    report.note("the slot serves a new RPC");
    Rpc again = make_rpc(500, 4, 2);
    again.rpc += 7;
    drive.submit(again);
    drive.expect_sends(again, drive.range(0, 4), 0);
    close(report, bench);
}

void test_ack_clears_resend_update(Report& report) {
    Bench bench(report, "update", make_settings(8));
    bench.reference().relax_silent_resend_clear = false;
    Driver drive(bench, report);
    Rpc rpc = make_rpc(600, 8, 1);
    drive.submit(rpc);
    drive.expect_sends(rpc, drive.range(0, 8), 0);

    report.note("holes 1 and 4, resend 1 sent, then 4 acknowledged");
    drive.ack(rpc, 1, 8, {2, 3, 5, 6, 7});
    drive.expect_sends(rpc, {1}, kRetx);
    report.expect(drive.last_update_eligible(rpc), "RPC with resend 4 pending reported ineligible");
    drive.ack(rpc, 1, 8, {2, 3, 4, 5, 6, 7});
    report.expect(!drive.last_update_eligible(rpc), "RPC with nothing to send still reported eligible");
    drive.expect_nothing_to_send(rpc);
    close(report, bench);
}

}  // namespace

std::vector<Test> all_tests() {
    return {
        {"new_data_grant", test_new_data_grant},
        {"ack_merge_stale_bits", test_ack_merge_stale_bits},
        {"ack_merge_reordered", test_ack_merge_reordered},
        {"missing_ranges", test_missing_ranges},
        {"done_abort", test_done_abort},
        {"timeout_resend", test_timeout_resend},
        {"timeout_probe_at_grant", test_timeout_probe_at_grant},
        {"timeout_not_counted", test_timeout_not_counted},
        {"departure_rearms", test_departure_rearms},
        {"loss_keeps_timer", test_loss_keeps_timer},
        {"send_while_port_down", test_send_while_port_down},
        {"port_falls", test_port_falls},
        {"departures_losses_mixed", test_departures_losses_mixed},
        {"retry_limit", test_retry_limit},
        {"timeout_answer_at_grant", test_timeout_answer_at_grant},
        {"stale_generation", test_stale_generation},
        {"acks_back_to_back", test_acks_back_to_back},
        {"ack_then_send", test_ack_then_send},
        {"ack_clears_resend_update", test_ack_clears_resend_update},
        {"interleaved_2048", test_interleaved_2048},
        {"random_loss", test_random_loss},
        {"outputs_full", test_outputs_full},
        {"port_down", test_port_down},
        {"core_reset", test_core_reset},
        {"core_reset_short", test_core_reset_short},
        {"reset_frees_slots", test_reset_frees_slots},
    };
}

}  // namespace outbound
