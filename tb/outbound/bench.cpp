// Outbound engine bench
#include "bench.hpp"

#include <cstdio>
#include <random>

#include "Vhv_outbound.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace outbound {

std::string coverage_folder;

void Report::note(const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("  %s: %s\n", name.c_str(), text);
    std::fflush(stdout);
}

void Report::fail(const char* format, ...) {
    char text[1024];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    failures.push_back(text);
    if (printed < 25) {
        std::printf("  %s: FAIL %s\n", name.c_str(), text);
        std::fflush(stdout);
    } else if (printed == 25) {
        std::printf("  %s: further failures not printed\n", name.c_str());
    }
    ++printed;
}

bool Report::expect(bool condition, const char* format, ...) {
    if (condition)
        return true;
    char text[1024];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fail("%s", text);
    return false;
}

namespace {

template <size_t N>
void put_bits(uint32_t (&words)[N], unsigned lsb, unsigned width, uint64_t value) {
    for (unsigned bit = 0; bit < width; ++bit) {
        unsigned position = lsb + bit;
        uint32_t mask = uint32_t(1) << (position % 32);
        if ((value >> bit) & 1)
            words[position / 32] |= mask;
        else
            words[position / 32] &= ~mask;
    }
}

template <typename Wide>
uint64_t get_bits(const Wide& words, unsigned lsb, unsigned width) {
    uint64_t value = 0;
    for (unsigned bit = 0; bit < width; ++bit) {
        unsigned position = lsb + bit;
        value |= uint64_t((words[position / 32] >> (position % 32)) & 1) << bit;
    }
    return value;
}

const char* need_name(Need need) {
    return need == Need::required ? "required" : need == Need::optional ? "optional" : "none";
}

}  // namespace

Bench::Bench(Report& report, const std::string& label, const Settings& settings)
    : report_(report), label_(label), sender_(settings), last_arm_(kSlots, 0) {
    context_ = std::make_unique<VerilatedContext>();
    context_->randReset(0);
    top_ = std::make_unique<Vhv_outbound>(context_.get(), "top");
    top_->cfg_unscheduled = settings.unscheduled;
    top_->cfg_rto = settings.rto;
    top_->cfg_retry_limit = settings.retry_limit;
    top_->port_up = port_up_;
    top_->core_rst = 1;
    for (unsigned cycle = 0; cycle < 8; ++cycle) {
        top_->core_clk = 0;
        top_->eval();
        top_->core_clk = 1;
        top_->eval();
    }
    top_->core_rst = 0;
}

Bench::~Bench() {
    top_->final();
#if VM_COVERAGE
    static unsigned serial = 0;
    if (!coverage_folder.empty()) {
        std::string path = coverage_folder + "/" + report_.name + "_" + std::to_string(serial++) + ".dat";
        context_->coveragep()->write(path.c_str());
    }
#endif
}

void Bench::mismatch(const char* format, ...) {
    char text[900];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    ++mismatches_;
    report_.fail("[%s] cycle %llu: %s", label_.c_str(), (unsigned long long)cycle_, text);
}

bool Bench::generation(unsigned slot, uint64_t arm, unsigned& value) const {
    auto found = generations_.find({slot, arm});
    if (found == generations_.end())
        return false;
    value = found->second;
    return true;
}

void Bench::drive(const Offer& offer) {
    static thread_local std::mt19937_64 junk(7);
    Vhv_outbound& top = *top_;
    top.cfg_unscheduled = sender_.settings().unscheduled;
    top.cfg_rto = sender_.settings().rto;
    top.cfg_retry_limit = sender_.settings().retry_limit;
    top.port_up = port_up_;
    top.tick_now = tick_;
    top.tx_full = (full_ & kFullTx) != 0;
    top.ts_full = (full_ & kFullTs) != 0;
    top.tm_full = (full_ & kFullTm) != 0;
    top.cm_full = (full_ & kFullCm) != 0;
    top.rel_full = (full_ & kFullRel) != 0;

    // drive junk on every input whose valid is low
    top.ack_valid = offer.ack;
    if (offer.ack) {
        const AckEvent& event = offer.ack_event;
        uint32_t words[7] = {0, 0, 0, 0, 0, 0, 0};
        put_bits(words, 0, 3, 2);
        put_bits(words, 3, 2, event.port);
        put_bits(words, 5, 8, event.peer);
        put_bits(words, 13, 8, event.flags);
        put_bits(words, 21, 32, event.rpc);
        put_bits(words, 53, 16, event.base);
        put_bits(words, 69, 16, event.grant);
        put_bits(words, 85, 64, event.bitmap.low);
        put_bits(words, 149, 64, event.bitmap.high);
        for (unsigned word = 0; word < 7; ++word)
            top.ack_event[word] = words[word];
        top.ack_slot = event.slot;
    } else {
        for (unsigned word = 0; word < 7; ++word)
            top.ack_event[word] = uint32_t(junk());
        top.ack_event[6] &= 0xFFFFFF;
        top.ack_slot = junk() & 2047;
    }

    top.send_valid = offer.send;
    top.send_slot = offer.send ? offer.send_event.slot : junk() & 2047;
    top.send_port = offer.send ? offer.send_event.port : junk() & 3;

    top.tmo_valid = offer.expiry;
    top.tmo_slot = offer.expiry ? offer.expiry_event.slot : junk() & 2047;
    top.tmo_gen = offer.expiry ? offer.expiry_event.generation : junk() & 255;
    top.tmo_dep = offer.expiry ? offer.expiry_event.departure : junk() & 1;
    top.tmo_lost = offer.expiry ? offer.expiry_event.lost : junk() & 1;

    top.sub_valid = offer.submit;
    const SubmitEvent& submit = offer.submit_event;
    top.sub_slot = offer.submit ? submit.slot : junk() & 2047;
    top.sub_peer = offer.submit ? submit.peer : junk() & 255;
    top.sub_rpc = offer.submit ? submit.rpc : uint32_t(junk());
    top.sub_port = offer.submit ? submit.port : junk() & 3;
    top.sub_msg_pkts = offer.submit ? submit.packets : junk() & 0xFFFF;
    top.sub_msg_bytes = offer.submit ? submit.bytes : junk() & 0xFFFFFF;
    top.sub_buffer = offer.submit ? submit.buffer : junk() & 0xFFFF;
}

bool Bench::any_output() const {
    const Vhv_outbound& top = *top_;
    return top.tx_valid || top.sent_valid || top.ts_valid || top.rq_valid || top.tm_valid || top.cm_valid ||
           top.rel_valid || top.inc_ack_unknown || top.inc_retransmit || top.inc_timeout || top.inc_abort;
}

// Count an output as lost when its *_full input is high in the cycle that shows it.
void Bench::count_lost() {
    Vhv_outbound& top = *top_;
    bool valid[5] = {bool(top.tx_valid), bool(top.ts_valid), bool(top.tm_valid), bool(top.cm_valid),
                     bool(top.rel_valid)};
    if (!in_reset_)
        for (unsigned stream = 0; stream < 5; ++stream)
            if (valid[stream] && (full_ >> stream) & 1)
                ++lost_owed_[stream];

    if (top.tx_valid) {
        Packet packet{top.tx_port, top.tx_slot, top.tx_peer, top.tx_rpc, top.tx_idx, top.tx_flags,
                      top.tx_offset, top.tx_len, top.tx_msg_bytes, top.tx_msg_pkts, top.tx_buffer};
        packets.push_back({cycle_, packet});
        if (on_packet)
            on_packet(packet, (full_ & kFullTx) != 0 || in_reset_);
    }
    if (top.tm_valid && !arms.empty() && arms.back().cycle == cycle_) {
        arms.back().dropped = (full_ & kFullTm) != 0 || in_reset_;
        if (on_arm)
            on_arm(arms.back());
    }
}

Taken Bench::step(const Offer& offer) {
    count_lost();
    drive(offer);
    Vhv_outbound& top = *top_;
    top.core_rst = in_reset_;
    top.core_clk = 0;
    top.eval();

    Taken taken;
    if (in_reset_) {
        if (top.send_ready || top.tmo_ready || top.sub_ready)
            mismatch("a ready is high during core reset (send %d, expiry %d, submission %d)", top.send_ready,
                     top.tmo_ready, top.sub_ready);
    } else {
        taken.ack = offer.ack;
        taken.send = offer.send && top.send_ready;
        taken.expiry = offer.expiry && top.tmo_ready;
        taken.submit = offer.submit && top.sub_ready;
        unsigned count = taken.ack + taken.send + taken.expiry + taken.submit;
        if (count > 1)
            mismatch("%u events taken in one cycle (ack %d, send %d, expiry %d, submission %d)", count,
                     taken.ack, taken.send, taken.expiry, taken.submit);

        // flag a request that waits while the engine is idle
        bool offered[4] = {offer.ack, offer.send, offer.expiry, offer.submit};
        bool took[4] = {taken.ack, taken.send, taken.expiry, taken.submit};
        unsigned slots[4] = {offer.ack_event.slot, offer.send_event.slot, offer.expiry_event.slot,
                             offer.submit_event.slot};
        const char* names[4] = {"ack", "send", "expiry", "submission"};
        for (unsigned input = 1; input < 4; ++input) {
            if (!offered[input] || took[input]) {
                waits_[input] = starves_[input] = 0;
                continue;
            }
            waits_[input] = taken.any() ? 0 : waits_[input] + 1;
            if (waits_[input] == stall_limit)
                mismatch("%s request for slot %u waited %u cycles while the engine took nothing", names[input],
                         slots[input], stall_limit);
            if (++starves_[input] == starve_limit)
                mismatch("%s request for slot %u not taken in %u cycles", names[input], slots[input],
                         starve_limit);
        }

        Pending pending{cycle_, tick_, {}};
        if (taken.ack)
            pending.expects.push_back(sender_.ack(offer.ack_event));
        if (taken.send)
            pending.expects.push_back(sender_.send(offer.send_event));
        if (taken.expiry)
            pending.expects.push_back(sender_.expiry(offer.expiry_event, port_up_));
        if (taken.submit)
            pending.expects.push_back(sender_.submit(offer.submit_event));
        for (Expect& expect : pending.expects)
            expect.tick = tick_;
        if (!pending.expects.empty())
            pending_.push_back(std::move(pending));
    }

    top.core_clk = 1;
    top.eval();
    ++cycle_;

    if (in_reset_) {
        if (any_output() || top.inc_lost)
            mismatch("an output is valid during core reset");
        return taken;
    }

    // learn the latency from the first output
    if (latency_ < 0) {
        if (any_output()) {
            const Pending* first = nullptr;
            for (const Pending& pending : pending_) {
                const Expect& expect = pending.expects.front();
                if (expect.arm || expect.is_send || expect.finish || expect.unknown ||
                    expect.update == Need::required) {
                    first = &pending;
                    break;
                }
            }
            if (!first) {
                mismatch("output with no event to explain it");
            } else {
                latency_ = int(cycle_ - first->cycle);
                while (!pending_.empty() && pending_.front().cycle + latency_ < cycle_)
                    pending_.pop_front();
            }
        } else if (!pending_.empty() && cycle_ - pending_.front().cycle > 64) {
            mismatch("no output within 64 cycles of the first event");
            pending_.pop_front();
        }
    }

    if (latency_ >= 0) {
        while (!pending_.empty() && pending_.front().cycle + latency_ < cycle_)
            pending_.pop_front();
        if (!pending_.empty() && pending_.front().cycle + latency_ == cycle_) {
            compare(&pending_.front());
            pending_.pop_front();
        } else {
            compare(nullptr);
        }
    }

    for (unsigned stream = 0; stream < 5; ++stream)
        lost_seen_[stream] += (top.inc_lost >> stream) & 1;
    return taken;
}

void Bench::compare(const Pending* pending) {
    Vhv_outbound& top = *top_;
    if (!pending) {
        if (any_output())
            mismatch("output with no event %d cycles before (tx %d sent %d ts %d rq %d tm %d cm %d rel %d "
                     "unknown %d retransmit %d timeout %d abort %d)",
                     latency_, top.tx_valid, top.sent_valid, top.ts_valid, top.rq_valid, top.tm_valid,
                     top.cm_valid, top.rel_valid, top.inc_ack_unknown, top.inc_retransmit, top.inc_timeout,
                     top.inc_abort);
        return;
    }
    if (pending->expects.size() != 1) {
        mismatch("cannot compare %zu events taken in one cycle", pending->expects.size());
        return;
    }
    compare_one(pending->expects.front(), pending->cycle);
}

void Bench::compare_one(const Expect& expect, uint64_t accepted) {
    Vhv_outbound& top = *top_;
    unsigned slot = expect.slot;

    // compare the data packet and the send outcome
    if (expect.packet_valid != bool(top.tx_valid)) {
        mismatch("slot %u: data packet %s, expected %s (event at cycle %llu)", slot,
                 top.tx_valid ? "put out" : "missing", expect.packet_valid ? "one" : "none",
                 (unsigned long long)accepted);
    } else if (expect.packet_valid) {
        const Packet& want = expect.packet;
        Packet got{top.tx_port, top.tx_slot, top.tx_peer, top.tx_rpc, top.tx_idx, top.tx_flags,
                   top.tx_offset, top.tx_len, top.tx_msg_bytes, top.tx_msg_pkts, top.tx_buffer};
        if (got.port != want.port || got.slot != want.slot || got.peer != want.peer || got.rpc != want.rpc ||
            got.index != want.index || got.flags != want.flags || got.offset != want.offset ||
            got.length != want.length || got.bytes != want.bytes || got.packets != want.packets ||
            got.buffer != want.buffer)
            mismatch("slot %u: packet idx %u flags %u offset %u len %u port %u peer %u rpc %u bytes %u pkts %u "
                     "buf %u, expected idx %u flags %u offset %u len %u port %u peer %u rpc %u bytes %u pkts %u "
                     "buf %u",
                     got.slot, got.index, got.flags, got.offset, got.length, got.port, got.peer, got.rpc,
                     got.bytes, got.packets, got.buffer, want.index, want.flags, want.offset, want.length,
                     want.port, want.peer, want.rpc, want.bytes, want.packets, want.buffer);
    }
    if (expect.is_send != bool(top.sent_valid)) {
        mismatch("slot %u: send outcome %s, expected %s", slot, top.sent_valid ? "put out" : "missing",
                 expect.is_send ? "one" : "none");
    } else if (expect.is_send) {
        if (top.sent_port != expect.send_port || bool(top.sent_packet) != expect.packet_valid)
            mismatch("slot %u: send outcome port %u packet %u, expected port %u packet %u", slot, top.sent_port,
                     top.sent_packet, expect.send_port, expect.packet_valid);
        if (!expect.packet_valid)
            ++sends_without_packet;
    }

    // compare the scheduler update
    if (top.ts_valid) {
        Update got{top.ts_slot, top.ts_port, top.ts_remaining, bool(top.ts_eligible)};
        const Update& want = expect.update_value;
        if (expect.update == Need::none) {
            mismatch("slot %u: scheduler update with none expected", top.ts_slot);
        } else if (got.slot != want.slot || got.port != want.port || got.eligible != want.eligible ||
                   (want.eligible && got.remaining != want.remaining)) {
            mismatch("slot %u: scheduler update slot %u port %u remaining %u eligible %d, expected port %u "
                     "remaining %u eligible %d (%s)",
                     slot, got.slot, got.port, got.remaining, got.eligible, want.port, want.remaining,
                     want.eligible, need_name(expect.update));
        }
        updates.push_back({cycle_, got});
    } else if (expect.update == Need::required) {
        mismatch("slot %u: scheduler update missing, expected remaining %u eligible %d", slot,
                 expect.update_value.remaining, expect.update_value.eligible);
    }

    // compare the resend request
    if (bool(top.rq_valid) != expect.resend) {
        mismatch("slot %u: resend request %s, expected %s", slot, top.rq_valid ? "put out" : "missing",
                 expect.resend ? "one" : "none");
    } else if (expect.resend) {
        if (top.rq_slot != slot || top.rq_port != expect.resend_port)
            mismatch("slot %u: resend request slot %u port %u, expected port %u", slot, top.rq_slot, top.rq_port,
                     expect.resend_port);
        resends.push_back({cycle_, top.rq_slot, top.rq_port});
    }

    // compare the timer arm
    if (bool(top.tm_valid) != expect.arm) {
        mismatch("slot %u: timer arm %s, expected %s", slot, top.tm_valid ? "put out" : "missing",
                 expect.arm ? "one" : "none");
    } else if (expect.arm) {
        unsigned rto = sender_.settings().rto;
        unsigned first = (expect.tick + rto) & 0x1FFF;
        unsigned spread = (tick_ - expect.tick) & 0x1FFF;
        if (top.tm_slot != slot)
            mismatch("slot %u: timer arm for slot %u", slot, top.tm_slot);
        if (((top.tm_deadline - first) & 0x1FFF) > spread)
            mismatch("slot %u: timer deadline %u, expected %u (tick %u, RTO %u)", slot, top.tm_deadline, first,
                     expect.tick, rto);
        unsigned previous;
        if (!expect.arm_may_keep_generation && generation(slot, expect.arm_number - 1, previous) &&
            previous == top.tm_gen)
            mismatch("slot %u: timer arm keeps generation %u of the arm before it", slot, previous);
        generations_[{slot, expect.arm_number}] = top.tm_gen;
        last_arm_[slot] = expect.arm_number;
        arms.push_back({cycle_, slot, top.tm_gen, top.tm_deadline, expect.arm_number, false});
    }

    // compare the completion and the release
    if (bool(top.cm_valid) != expect.finish || bool(top.rel_valid) != expect.finish) {
        mismatch("slot %u: completion %d release %d, expected %d", slot, top.cm_valid, top.rel_valid,
                 expect.finish);
    } else if (expect.finish) {
        const Completion& want = expect.completion;
        Completion got{unsigned(get_bits(top.cm_record, 0, 2)), unsigned(get_bits(top.cm_record, 2, 3)),
                       unsigned(get_bits(top.cm_record, 5, 8)), uint32_t(get_bits(top.cm_record, 13, 32)),
                       unsigned(get_bits(top.cm_record, 45, 24)), unsigned(get_bits(top.cm_record, 69, 16))};
        uint64_t reserved = get_bits(top.cm_record, 101, 27);
        if (got.kind != want.kind || got.queue != want.queue || got.peer != want.peer || got.rpc != want.rpc ||
            got.bytes != want.bytes || got.buffer != want.buffer || reserved)
            mismatch("slot %u: completion kind %u queue %u peer %u rpc %u bytes %u buf %u reserved %llx, "
                     "expected kind %u queue %u peer %u rpc %u bytes %u buf %u",
                     slot, got.kind, got.queue, got.peer, got.rpc, got.bytes, got.buffer,
                     (unsigned long long)reserved, want.kind, want.queue, want.peer, want.rpc, want.bytes,
                     want.buffer);
        if (top.rel_slot != slot || top.rel_key != expect.release_key)
            mismatch("slot %u: release slot %u key %010llx, expected key %010llx", slot, top.rel_slot,
                     (unsigned long long)top.rel_key, (unsigned long long)expect.release_key);
        completions.push_back({cycle_, slot, got});
        if (on_finish)
            on_finish(slot, got);
    }

    // compare the counter strobes
    if (bool(top.inc_ack_unknown) != expect.unknown)
        mismatch("slot %u: OUT_ACK_UNKNOWN strobe %d, expected %d", slot, top.inc_ack_unknown, expect.unknown);
    bool error = expect.finish && expect.completion.kind == kTxErr;
    if (bool(top.inc_abort) != error)
        mismatch("slot %u: OUT_ABORT strobe %d, expected %d", slot, top.inc_abort, error);
    if ((expect.retransmit == Need::required && !top.inc_retransmit) ||
        (expect.retransmit == Need::none && top.inc_retransmit))
        mismatch("slot %u: OUT_RETRANSMIT strobe %d, expected %s", slot, top.inc_retransmit,
                 need_name(expect.retransmit));
    if ((expect.timeout == Need::required && !top.inc_timeout) ||
        (expect.timeout == Need::none && top.inc_timeout))
        mismatch("slot %u: OUT_TIMEOUT strobe %d, expected %s", slot, top.inc_timeout,
                 need_name(expect.timeout));
}

void Bench::idle(unsigned cycles) {
    Offer none;
    for (unsigned cycle = 0; cycle < cycles; ++cycle)
        step(none);
}

void Bench::drain() {
    Offer none;
    unsigned guard = 0;
    while (!pending_.empty() && guard++ < 200)
        step(none);
    step(none);
    step(none);
}

void Bench::core_reset(unsigned cycles, uint64_t seed) {
    std::mt19937_64 random(seed);

    // drop the work in flight with the reset
    pending_.clear();
    in_reset_ = true;
    for (unsigned cycle = 0; cycle < cycles; ++cycle) {
        Offer junk;
        junk.ack = random() & 1;
        junk.ack_event.slot = random() & 2047;
        junk.ack_event.base = random() & 0xFFFF;
        junk.send = random() & 1;
        junk.send_event.slot = random() & 2047;
        junk.expiry = random() & 1;
        junk.expiry_event.slot = random() & 2047;
        junk.submit = random() & 1;
        junk.submit_event.slot = random() & 2047;
        junk.submit_event.packets = 1 + (random() & 15);
        step(junk);
    }
    in_reset_ = false;
    sender_.reset();
    for (unsigned input = 0; input < 4; ++input)
        waits_[input] = starves_[input] = 0;
}

void Bench::close() {
    drain();
    idle(4);
    const char* names[5] = {"tx", "ts", "tm", "cm", "rel"};
    for (unsigned stream = 0; stream < 5; ++stream)
        if (lost_seen_[stream] != lost_owed_[stream])
            mismatch("inc_lost for %s counted %llu, %llu outputs met %s_full", names[stream],
                     (unsigned long long)lost_seen_[stream], (unsigned long long)lost_owed_[stream],
                     names[stream]);
    if (latency_ < 0 && cycle_ > 100)
        mismatch("the engine put out nothing");
    report_.note("[%s] %llu cycles, latency %d, %zu packets, %zu completions, %zu arms, %llu lost outputs, "
                 "%llu updates not insisted on",
                 label_.c_str(), (unsigned long long)cycle_, latency_, packets.size(), completions.size(),
                 arms.size(),
                 (unsigned long long)(lost_owed_[0] + lost_owed_[1] + lost_owed_[2] + lost_owed_[3] +
                                      lost_owed_[4]),
                 (unsigned long long)sender_.relaxed);
}

}  // namespace outbound
