// Scheduler bench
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

namespace sched {

// Cycles that any operation may take before the scheduler is idle again
constexpr unsigned kIdleLimit = 20000;

struct Serve {
    unsigned port;
    uint16_t slot;
    uint64_t cycle;
};

// Drives one hv_sched instance. Serves are checked against the reference
// only where their order is fixed: while no update is pending, or while
// updates go to ports without room.
template <class Model>
class Bench {
public:
    Bench(unit::Check& check, bool grant_mode)
        : check(check), ref(grant_mode), grant_mode(grant_mode), context_(new VerilatedContext),
          dut_(new Model(context_.get())) {
        dut_->upd_valid = 0;
        dut_->port_room = 0;
        dut_->rst = 1;
        dut_->clk = 0;
        dut_->eval();
        for (int n = 0; n < 3; ++n)
            step();
        dut_->rst = 0;
        if (!wait_ready())
            check.expect(false, "upd_ready stayed low after reset");
        wait_idle();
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

    void step() {
        dut_->port_room = room_;
        dut_->clk = 0;
        dut_->eval();
        if (dut_->upd_valid && dut_->upd_ready && !dut_->rst) {
            ref.update(update_.slot, update_.port, update_.remaining, update_.eligible);
            taken_ = true;
            ++updates;
        }
        if (dut_->upd_valid && !dut_->upd_ready)
            ++held_cycles;
        dut_->clk = 1;
        dut_->eval();
        ++cycle;
        if (dut_->srv_valid && !dut_->rst) {
            served.push_back({dut_->srv_port, uint16_t(dut_->srv_slot), cycle});
            check_serve(served.back());
        }
    }

    // Present an update and hold it until it is taken
    void update(uint16_t slot, unsigned port, uint16_t remaining, bool eligible = true) {
        update_ = {slot, port, remaining, eligible};
        dut_->upd_valid = 1;
        dut_->upd_slot = slot;
        dut_->upd_port = port;
        dut_->upd_remaining = remaining;
        dut_->upd_eligible = eligible;
        taken_ = false;
        for (unsigned n = 0; !taken_; ++n) {
            if (n == kIdleLimit) {
                check.expect(false, "update of slot %u not taken in %u cycles", slot, kIdleLimit);
                break;
            }
            step();
        }
        dut_->upd_valid = 0;
    }

    void idle(unsigned cycles) {
        for (unsigned n = 0; n < cycles; ++n)
            step();
    }

    bool wait_idle() {
        dut_->upd_valid = 0;
        for (unsigned n = 0; n < kIdleLimit; ++n) {
            dut_->clk = 0;
            dut_->eval();
            if (!dut_->busy)
                return true;
            step();
        }
        return check.expect(false, "busy still high after %u cycles", kIdleLimit);
    }

    bool wait_ready(unsigned limit = 4 * kSlots) {
        dut_->clk = 0;
        dut_->eval();
        for (unsigned n = 0; n <= limit; ++n) {
            if (dut_->upd_ready) {
                ready_wait = n;
                return true;
            }
            step();
        }
        ready_wait = limit + 1;
        return false;
    }

    // Compare what the ports show once the scheduler is idle
    void compare_idle() {
        wait_idle();
        check.expect(dut_->set_nonempty == ref.nonempty_mask(), "set_nonempty %x, reference %x",
                     dut_->set_nonempty, ref.nonempty_mask());
        check.expect(dut_->cnt_stale == uint16_t(ref.stale()), "cnt_stale %u, reference %llu", dut_->cnt_stale,
                     (unsigned long long)ref.stale());
    }

    // Give the ports in room their room for some cycles, then take it away
    // and let the last serves come out
    void serve_phase(unsigned room, unsigned cycles) {
        wait_idle();
        size_t before = served.size();
        bool any = ref.candidate(room);
        set_room(room);
        idle(cycles);
        set_room(0);
        idle(8);
        wait_idle();
        size_t count = served.size() - before;
        if (!grant_mode)
            check.expect(count == (any ? cycles : 0), "%zu serves in %u cycles with room %x", count, cycles, room);
        else
            check.expect(any ? count > 0 : count == 0, "%zu serves in %u cycles with room %x", count, cycles, room);
    }

    // Serve the ports in room until their sets are empty. Transmit mode
    // takes each head away with an ineligible update.
    std::vector<uint16_t> drain(unsigned room) {
        std::vector<uint16_t> order;
        wait_idle();
        size_t start = served.size();
        for (unsigned n = 0; ref.candidate(room); ++n) {
            if (!check.expect(n < 64 * kSlots, "drain of room %x does not end", room))
                break;
            size_t before = served.size();
            if (grant_mode) {
                set_room(room);
                step();
            } else {
                serve_phase(room, 1);
                for (size_t i = before; i < served.size(); ++i)
                    update(served[i].slot, served[i].port, 0, false);
                wait_idle();
            }
        }
        set_room(0);
        idle(8);
        wait_idle();
        for (size_t i = start; i < served.size(); ++i)
            order.push_back(served[i].slot);
        compare_idle();
        return order;
    }

    // Serves that come out after the room is taken away were chosen under
    // the room of their phase
    void set_room(unsigned room) {
        room_ = room;
        if (room)
            serve_room_ = room;
    }

    // Reset asserted in mid-cycle, held for some edges
    void reset(unsigned edges) {
        dut_->rst = 1;
        dut_->eval();
        check.expect(!dut_->upd_ready && !dut_->srv_valid, "upd_ready or srv_valid high while reset is asserted");
        for (unsigned n = 0; n < edges; ++n) {
            step();
            check.expect(!dut_->upd_ready && !dut_->srv_valid,
                         "upd_ready or srv_valid high while reset is asserted");
        }
        dut_->rst = 0;
        ref = Reference(grant_mode);
    }

    unit::Check& check;
    Reference ref;
    bool grant_mode;
    uint64_t cycle = 0;
    uint64_t updates = 0;
    uint64_t held_cycles = 0;
    unsigned ready_wait = 0;
    std::vector<Serve> served;

private:
    struct Update {
        uint16_t slot;
        unsigned port;
        uint16_t remaining;
        bool eligible;
    };

    void check_serve(const Serve& seen) {
        unsigned port = 0;
        uint16_t slot = 0;
        if (!check.expect(ref.serve(serve_room_, port, slot), "serve of port %u slot %u, none expected",
                          seen.port, seen.slot))
            return;
        check.expect(seen.port == port && seen.slot == slot, "serve of port %u slot %u, expected port %u slot %u",
                     seen.port, seen.slot, port, slot);
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Model> dut_;
    Update update_{};
    bool taken_ = false;
    unsigned room_ = 0, serve_room_ = 0;
};

}  // namespace sched
