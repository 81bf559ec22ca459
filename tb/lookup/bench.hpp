// Lookup bench
#pragma once

#include <algorithm>
#include <cstdint>
#include <deque>
#include <memory>
#include <string>

#include "reference.hpp"
#include "runner.hpp"
#include "verilated.h"
#include "verilated_cov.h"

namespace lookup {

inline const char* kind_name(unsigned kind) {
    static const char* names[] = {"HIT", "NEW", "DONE_HIT", "DROP", "FREED", "kind5", "kind6", "kind7"};
    return names[kind & 7];
}

inline const char* reason_name(unsigned reason) {
    static const char* names[] = {"MISS", "NO_SLOT", "FULL", "reason3"};
    return names[reason & 3];
}

// Lookup share of the response latency budget, from the accept cycle
constexpr unsigned kLatency = 6;

// Clearing time of the tables after reset
constexpr unsigned kClearCycles = 512;

// Drives one hv_lookup instance and checks every result against the reference
template <class Model>
class Bench {
public:
    Bench(unit::Check& check, bool done_table, unsigned linger = 300)
        : check(check), ref(done_table, linger), done_table_(done_table), context_(new VerilatedContext),
          dut_(new Model(context_.get())) {
        dut_->linger = linger;
        dut_->req_valid = 0;
        dut_->tick = 0;
        dut_->rst = 1;
        dut_->clk = 0;
        dut_->eval();
        for (int n = 0; n < 3; ++n)
            step();
        dut_->rst = 0;
        if (!wait_ready())
            check.expect(false, "req_ready stayed low after reset");
        clear_stats();
    }

    // Ready statistics: cycles low, the longest low run, the longest high run
    // that ended in a low cycle
    void clear_stats() {
        not_ready_cycles = 0;
        longest_low_run = 0;
        longest_gap = 0;
        low_run_ = 0;
        high_run_ = 0;
    }

    ~Bench() {
        dut_->final();
#if VM_COVERAGE
        if (!unit::coverage_file().empty()) {
            static unsigned index = 0;
            context_->coveragep()->write((unit::coverage_file() + "." + std::to_string(index++) + ".dat").c_str());
        }
#endif
    }

    Model& dut() { return *dut_; }

    // Tick every period cycles (0 for none), or only when asked by tick_next
    void set_tick_period(unsigned period) { tick_period_ = period; }
    void tick_next() { force_tick_ = true; }

    void set_linger(unsigned linger) {
        ref.linger = linger;
        dut_->linger = linger;
    }

    // One clock cycle. A request is taken at the edge when valid and ready.
    void step() {
        bool ticking = force_tick_ || (tick_period_ && cycle % tick_period_ == tick_period_ - 1);
        force_tick_ = false;
        dut_->tick = ticking;
        dut_->clk = 0;
        dut_->eval();

        if (dut_->req_valid && dut_->req_ready && !dut_->rst) {
            Expected expected;
            expected.request = request_;
            expected.tag = uint16_t(dut_->req_tag);
            expected.due = cycle + 1 + kLatency - 1;
            expected.result = ref.apply(request_, cycle, ticks);
            pending_.push_back(expected);
            accepted_ = true;
            ++accepted_count;
        }
        if (!dut_->req_ready) {
            ++not_ready_cycles;
            if (low_run_ == 0)
                longest_gap = std::max(longest_gap, high_run_);
            high_run_ = 0;
            longest_low_run = std::max(longest_low_run, ++low_run_);
        } else {
            low_run_ = 0;
            ++high_run_;
        }

        dut_->clk = 1;
        dut_->eval();
        if (ticking && !dut_->rst)
            ++ticks;
        ++cycle;
        observe();
    }

    // Present a request and hold it until it is taken
    void request(const Request& request) {
        request_ = request;
        dut_->req_valid = 1;
        dut_->req_op = request.op;
        dut_->req_peer = request.peer;
        dut_->req_rpc = request.rpc;
        dut_->req_count = request.count;
        dut_->req_abort = request.abort;
        dut_->req_record = request.record;
        dut_->req_tag = uint16_t(next_tag_++);
        accepted_ = false;
        for (unsigned n = 0; !accepted_; ++n) {
            if (n == 1000) {
                check.expect(false, "request not taken in 1000 cycles");
                break;
            }
            step();
        }
        dut_->req_valid = 0;
    }

    void find(uint8_t peer, uint32_t rpc) { request({kFind, peer, rpc, 0, false, false}); }
    void insert(uint8_t peer, uint32_t rpc) { request({kInsert, peer, rpc, 0, false, false}); }
    void remove(uint8_t peer, uint32_t rpc, bool record = false, uint16_t count = 0, bool abort = false) {
        request({kDelete, peer, rpc, count, abort, record});
    }

    void idle(unsigned cycles) {
        dut_->req_valid = 0;
        for (unsigned n = 0; n < cycles; ++n)
            step();
    }

    // Wait for every result, then compare the counters and the occupancy
    void settle() {
        idle(0);
        for (unsigned n = 0; !pending_.empty() && n < 20; ++n)
            step();
        idle(4);
        compare_state();
    }

    void compare_state() {
        check.expect(dut_->cnt_drop_full == uint16_t(ref.drop_full), "cnt_drop_full %u, reference %llu",
                     dut_->cnt_drop_full, (unsigned long long)ref.drop_full);
        check.expect(dut_->cnt_drop_noslot == uint16_t(ref.drop_noslot), "cnt_drop_noslot %u, reference %llu",
                     dut_->cnt_drop_noslot, (unsigned long long)ref.drop_noslot);
        check.expect(dut_->cnt_delete_miss == uint16_t(ref.delete_miss), "cnt_delete_miss %u, reference %llu",
                     dut_->cnt_delete_miss, (unsigned long long)ref.delete_miss);
        check.expect(dut_->cnt_early_evict == uint16_t(ref.early_evict), "cnt_early_evict %u, reference %llu",
                     dut_->cnt_early_evict, (unsigned long long)ref.early_evict);
        check.expect(dut_->stash_used == ref.stash_used(), "stash_used %u, reference %u", dut_->stash_used,
                     ref.stash_used());
        check.expect(dut_->stash_peak == ref.stash_peak(), "stash_peak %u, reference %u", dut_->stash_peak,
                     ref.stash_peak());
        check.expect(dut_->free_slots == ref.free_slots(), "free_slots %u, reference %u", dut_->free_slots,
                     ref.free_slots());
    }

    // Assert reset asynchronously in mid-cycle and hold it for some edges.
    // Requests in flight are lost with it.
    void reset(unsigned edges) {
        dut_->rst = 1;
        dut_->eval();
        check.expect(!dut_->req_ready, "req_ready high while reset is asserted");
        for (unsigned n = 0; n < edges; ++n) {
            step();
            check.expect(!dut_->req_ready, "req_ready high while reset is asserted");
        }
        dut_->rst = 0;
        pending_.clear();
        unsigned linger = ref.linger;
        ref = Reference(done_table_, linger);
        ticks = 0;
    }

    // Wait for req_ready, at most the clearing time of the tables
    bool wait_ready(unsigned limit = kClearCycles) {
        dut_->clk = 0;
        dut_->eval();
        for (unsigned n = 0; n <= limit; ++n) {
            if (dut_->req_ready) {
                ready_wait = n;
                return true;
            }
            step();
        }
        ready_wait = limit + 1;
        return false;
    }

    // Last result seen, for tests that look at one answer
    struct Seen {
        unsigned kind = 0, reason = 0, slot = 0, count = 0;
        bool abort = false;
    };

    unit::Check& check;
    Reference ref;
    uint64_t cycle = 0;
    uint64_t ticks = 0;
    uint64_t accepted_count = 0;
    uint64_t results = 0;
    uint64_t not_ready_cycles = 0;
    uint64_t longest_low_run = 0;
    uint64_t longest_gap = 0;
    unsigned ready_wait = 0;
    Seen last;

private:
    struct Expected {
        Request request;
        uint16_t tag = 0;
        uint64_t due = 0;
        Result result;
    };

    void observe() {
        if (dut_->rst)
            return;
        if (!dut_->res_valid) {
            if (!pending_.empty() && pending_.front().due < cycle) {
                check.expect(false, "no result for the request with tag %u by cycle %llu", pending_.front().tag,
                             (unsigned long long)pending_.front().due);
                pending_.pop_front();
            }
            return;
        }
        ++results;
        last = {dut_->res_kind, dut_->res_reason, dut_->res_slot, dut_->res_count, bool(dut_->res_abort)};
        if (!check.expect(!pending_.empty(), "result with tag %u and no request", unsigned(dut_->res_tag)))
            return;
        Expected want = pending_.front();
        pending_.pop_front();
        const Request& r = want.request;
        const Result& e = want.result;
        static const char* ops[] = {"find", "insert", "delete", "op3"};
        char what[96];
        std::snprintf(what, sizeof what, "%s %02x:%08x tag %u", ops[r.op & 3], r.peer, r.rpc, want.tag);

        check.expect(cycle == want.due, "%s: result in cycle %llu, expected in %llu", what,
                     (unsigned long long)cycle, (unsigned long long)want.due);
        check.expect(dut_->res_tag == want.tag && dut_->res_peer == r.peer && dut_->res_rpc == r.rpc,
                     "%s: result carries tag %u key %02x:%08x", what, unsigned(dut_->res_tag), dut_->res_peer,
                     dut_->res_rpc);
        if (!check.expect(dut_->res_kind == e.kind, "%s: %s, expected %s", what, kind_name(dut_->res_kind),
                          kind_name(e.kind)))
            return;
        switch (e.kind) {
        case kNew:
        case kHit:
        case kFreed:
            check.expect(dut_->res_slot == e.slot, "%s: %s slot %u, expected %u", what, kind_name(e.kind),
                         dut_->res_slot, e.slot);
            break;
        case kDone:
            check.expect(dut_->res_count == e.count && bool(dut_->res_abort) == e.abort,
                         "%s: DONE_HIT count %u abort %u, expected %u %u", what, dut_->res_count, dut_->res_abort,
                         e.count, e.abort);
            break;
        case kDrop:
            if (e.either_reason && dut_->res_reason == kFull) {
                --ref.drop_noslot;
                ++ref.drop_full;
            } else {
                check.expect(dut_->res_reason == e.reason, "%s: DROP %s, expected %s", what,
                             reason_name(dut_->res_reason), reason_name(e.reason));
            }
            break;
        }
    }

    bool done_table_;
    bool force_tick_ = false, accepted_ = false;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Model> dut_;
    unsigned tick_period_ = 0;
    uint64_t low_run_ = 0, high_run_ = 0;
    unsigned next_tag_ = 0;
    Request request_;
    std::deque<Expected> pending_;
};

}  // namespace lookup
