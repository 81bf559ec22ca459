// Engine bench and scoreboard
#include "bench.hpp"

#include <unistd.h>

#include <cstdio>
#include <random>

#include "Vhv_inbound.h"
#include "verilated.h"

namespace inbound {

namespace {

// event input fields, as laid out in the engine's port header
constexpr unsigned kEvKind = 0, kEvSlot = 3, kEvPort = 14, kEvAckPort = 16, kEvPeer = 18, kEvFlags = 26;
constexpr unsigned kEvRpc = 34, kEvIdx = 66, kEvLength = 82, kEvHandle = 93, kEvPackets = 102;
constexpr unsigned kEvBytes = 118, kEvBuffer = 142, kEvQueue = 158, kEvValue = 161, kEvGen = 177;
constexpr unsigned kEvOutcome = 185, kEvReject = 186, kEvOffset = 187;

enum Stream : unsigned { kPlacementStream, kAckStream, kCompletionStream, kArmStream, kUpdateStream,
                         kReleaseStream };

const char* stream_name(unsigned stream) {
    static const char* names[] = {"placement", "ack entry", "completion", "timer arm", "grant update",
                                  "slot release"};
    return names[stream];
}

uint64_t rpc_key(unsigned peer, uint32_t rpc) { return (uint64_t(peer) << 32) | rpc; }

}  // namespace

Bench::Bench(const std::string& name, const Settings& settings, unsigned tick_div, unsigned first_tick)
    : name_(name),
      context_(new VerilatedContext),
      reference_(settings),
      tick_div_(tick_div),
      first_tick_(first_tick),
      arms_(kSlots),
      updates_(kSlots),
      releases_(kSlots),
      generations_(kSlots),
      last_generation_(kSlots, -1),
      history_(kHistory) {
    context_->randReset(0);
    top_.reset(new Vhv_inbound(context_.get()));
    top_->cfg_unscheduled = settings.unscheduled;
    top_->cfg_grant_window = settings.grant_window;
    top_->cfg_rx_inactivity = settings.rx_inactivity;
    top_->core_clk = 0;
    top_->eval();

    // hold reset long enough to flush the pipeline
    top_->core_rst = 1;
    for (unsigned i = 0; i < 12; ++i)
        drive(nullptr);
    top_->core_rst = 0;
}

std::string Bench::coverage_folder;

Bench::~Bench() {
    top_->final();
#if VM_COVERAGE
    static unsigned count = 0;
    if (!coverage_folder.empty()) {
        std::string path = coverage_folder + "/" + std::to_string(getpid()) + "_" + std::to_string(count++) + ".dat";
        context_->coveragep()->write(path.c_str());
    }
#endif
}

unsigned Bench::tick() const {
    return (first_tick_ + cycle_ / tick_div_) & 0xFFFF;
}

void Bench::error(const std::string& text) {
    ++error_count_;
    if (messages_.size() < 12) {
        char head[48];
        std::snprintf(head, sizeof head, "cycle %llu: ", (unsigned long long)cycle_);
        messages_.push_back(head + text);
    }
}

std::string Bench::context(uint64_t event_number) const {
    if (event_number == 0 || events_ - event_number >= kHistory)
        return "";
    return " (from event " + std::to_string(event_number) + ": " + history_[event_number % kHistory].text() + ")";
}

bool Bench::arm_generation(unsigned slot, unsigned serial, unsigned& gen) const {
    auto found = generations_[slot].find(serial);
    if (found == generations_[slot].end())
        return false;
    gen = found->second;
    return true;
}

// ---------------------------------------------------------------------------
// one clock cycle

void Bench::drive(const Event* event) {
    auto& data = top_->ev_data;
    for (unsigned word = 0; word < 7; ++word)
        data[word] = 0;
    top_->ev_valid = event != nullptr;
    if (event) {
        uint32_t words[7] = {};
        put(words, kEvKind, 3, event->kind);
        put(words, kEvSlot, 11, event->slot);
        put(words, kEvPort, 2, event->port);
        put(words, kEvAckPort, 2, event->ack_port);
        put(words, kEvPeer, 8, event->peer);
        put(words, kEvFlags, 8, event->flags);
        put(words, kEvRpc, 32, event->rpc);
        put(words, kEvIdx, 16, event->idx);
        put(words, kEvLength, 11, event->length);
        put(words, kEvHandle, 9, event->handle);
        put(words, kEvPackets, 16, event->message_packets);
        put(words, kEvBytes, 24, event->message_bytes);
        put(words, kEvBuffer, 16, event->buffer);
        put(words, kEvQueue, 3, event->queue);
        put(words, kEvValue, 16, event->value);
        put(words, kEvGen, 8, event->gen);
        put(words, kEvOutcome, 1, event->outcome_abort);
        put(words, kEvReject, 1, event->reject);
        put(words, kEvOffset, 24, event->offset);
        for (unsigned word = 0; word < 7; ++word)
            data[word] = words[word];
    }
    top_->tick_now = tick();
    top_->core_clk = 0;
    top_->eval();
    top_->core_clk = 1;
    top_->eval();
    ++cycle_;
}

void Bench::step(const Event* event) {
    // outputs on view now were registered at the last edge
    unsigned mask = full ? full(cycle_) : 0;
    top_->cq_full = mask & kFullControl;
    top_->cm_full = (mask & kFullCompletion) != 0;
    top_->pl_full = (mask & kFullPlacement) != 0;
    top_->gs_full = (mask & kFullGrant) != 0;
    top_->tm_full = (mask & kFullTimer) != 0;
    top_->rel_full = (mask & kFullRelease) != 0;
    collect(mask);

    Event driven;
    if (event) {
        driven = *event;
        if (driven.kind == kTimer) {
            unsigned gen = 0;
            if (!arm_generation(driven.slot, driven.arm, gen))
                error("bench: timer event for arm " + std::to_string(driven.arm) + " of slot " +
                      std::to_string(driven.slot) + " whose generation is unknown");
            driven.gen = gen;
        }
        ++events_;
        history_[events_ % kHistory] = driven;
        expect(reference_.apply(driven), events_, driven.kind);
    }
    drive(event ? &driven : nullptr);
    overdue();
}

void Bench::idle(unsigned cycles) {
    for (unsigned i = 0; i < cycles; ++i)
        step(nullptr);
}

void Bench::drain() {
    idle(kLatencyLimit + 2);
}

// ---------------------------------------------------------------------------
// expected outputs

template <typename T>
void Bench::push(std::deque<Pending<T>>& queue, const T& value, uint64_t event_number, bool required,
                 unsigned stream, uint64_t key) {
    uint64_t id = next_id_++;
    queue.push_back(Pending<T>{value, cycle_, event_number, id, required});
    if (required) {
        open_.push_back(Open{cycle_, id, stream, key});
        open_ids_.insert(id);
    }
}

void Bench::expect(const Outputs& out, uint64_t event_number, unsigned kind) {
    if (out.has_placement)
        push(placements_, out.placement, event_number, true, kPlacementStream, 0);
    if (out.has_ack) {
        uint64_t key = rpc_key(out.ack.peer, out.ack.rpc);
        push(acks_[key], out.ack, event_number, true, kAckStream, key);
    }
    if (out.has_completion) {
        uint64_t key = rpc_key(out.completion.peer, out.completion.rpc);
        push(completions_[key], out.completion, event_number, true, kCompletionStream, key);
    }
    if (out.has_arm)
        push(arms_[out.arm.slot], out.arm, event_number, true, kArmStream, out.arm.slot);
    if (out.has_update)
        push(updates_[out.update.slot], out.update, event_number,
             out.update.required && (kind != kGrant || require_raise_update), kUpdateStream, out.update.slot);
    if (out.has_release)
        push(releases_[out.release.slot], out.release, event_number, true, kReleaseStream, out.release.slot);
}

void Bench::matched(uint64_t id, uint64_t event_cycle, const char* what) {
    open_ids_.erase(id);
    unsigned latency = unsigned(cycle_ - event_cycle);
    if (latency > latency_max_)
        latency_max_ = latency;
    if (latency > kLatencyLimit)
        error(std::string(what) + " came " + std::to_string(latency) + " cycles after its event");
}

// An expected output that is overdue is reported once and taken off its queue.
void Bench::overdue() {
    while (!open_.empty() && open_.front().cycle + kLatencyLimit < cycle_) {
        Open item = open_.front();
        open_.pop_front();
        if (!open_ids_.count(item.id))
            continue;
        open_ids_.erase(item.id);
        auto remove = [&](auto& queue) {
            for (auto it = queue.begin(); it != queue.end(); ++it)
                if (it->id == item.id) {
                    error(std::string("missing ") + stream_name(item.stream) + ": " + it->value.text() +
                          context(it->event));
                    queue.erase(it);
                    return;
                }
        };
        switch (item.stream) {
        case kPlacementStream: remove(placements_); break;
        case kAckStream: remove(acks_[item.key]); break;
        case kCompletionStream: remove(completions_[item.key]); break;
        case kArmStream: {
            auto& queue = arms_[item.key];
            for (auto it = queue.begin(); it != queue.end(); ++it)
                if (it->id == item.id) {
                    error("missing timer arm: slot " + std::to_string(it->value.slot) + " serial " +
                          std::to_string(it->value.serial) + context(it->event));
                    queue.erase(it);
                    break;
                }
            break;
        }
        case kUpdateStream: remove(updates_[item.key]); break;
        case kReleaseStream: remove(releases_[item.key]); break;
        }
    }
}

// ---------------------------------------------------------------------------
// outputs of the engine

void Bench::collect(unsigned mask) {
    const Vhv_inbound& top = *top_;
    if (in_reset_ && (top.cq_valid || top.cm_valid || top.pl_valid || top.gs_valid || top.tm_valid || top.rel_valid))
        error("an output is valid during core reset");

    if (top.pl_valid) {
        uint32_t words[3];
        for (unsigned word = 0; word < 3; ++word)
            words[word] = top.pl_command[word];
        Placement got;
        got.place = field(words, 0, 1);
        got.port = field(words, 1, 2);
        got.handle = field(words, 3, 9);
        got.length = field(words, 12, 11);
        got.offset = field(words, 23, 24);
        got.buffer = field(words, 47, 16);
        got.slot = field(words, 63, 16);
        bool lost = mask & kFullPlacement;
        ++seen_.placements;
        seen_.lost_placements += lost;
        if (field(words, 79, 17) != 0)
            error("placement bits 95:79 are not zero");
        if (placements_.empty()) {
            error("unexpected placement: " + got.text());
        } else {
            auto want = placements_.front();
            placements_.pop_front();
            if (!(want.value == got))
                error("placement " + got.text() + ", expected " + want.value.text() + context(want.event));
            matched(want.id, want.cycle, "placement");
        }
        if (on_placement)
            on_placement(got);
    }

    if (top.cq_valid) {
        uint32_t words[7];
        for (unsigned word = 0; word < 7; ++word)
            words[word] = top.cq_entry[word];
        AckEntry got;
        got.port = top.cq_port;
        got.peer = field(words, 0, 8);
        got.flags = field(words, 8, 8);
        got.rpc = field(words, 16, 32);
        got.base = field(words, 48, 16);
        got.grant = field(words, 64, 16);
        got.bitmap = ring_field(words, 80);
        bool lost = (mask >> got.port) & 1;
        ++seen_.acks;
        seen_.lost_acks += lost;
        auto& queue = acks_[rpc_key(got.peer, got.rpc)];
        if (queue.empty()) {
            error("unexpected ack entry: " + got.text());
        } else {
            auto want = queue.front();
            queue.pop_front();
            if (!(want.value == got))
                error("ack entry " + got.text() + ", expected " + want.value.text() + context(want.event));
            matched(want.id, want.cycle, "ack entry");
        }
        if (on_ack)
            on_ack(got, lost);
    }

    if (top.cm_valid) {
        uint32_t words[4];
        for (unsigned word = 0; word < 4; ++word)
            words[word] = top.cm_record[word];
        Completion got;
        got.kind = field(words, 0, 2);
        got.queue = field(words, 2, 3);
        got.peer = field(words, 5, 8);
        got.rpc = field(words, 13, 32);
        got.bytes = field(words, 45, 24);
        got.buffer = field(words, 69, 16);
        got.sequence = field(words, 85, 16);
        bool lost = mask & kFullCompletion;
        ++seen_.completions;
        seen_.lost_completions += lost;
        if (field(words, 101, 27) != 0)
            error("completion bits 127:101 are not zero");
        auto& queue = completions_[rpc_key(got.peer, got.rpc)];
        if (queue.empty()) {
            error("unexpected completion: " + got.text());
        } else {
            auto want = queue.front();
            queue.pop_front();
            if (!(want.value == got))
                error("completion " + got.text() + ", expected " + want.value.text() + context(want.event));
            matched(want.id, want.cycle, "completion");
        }
        if (on_completion && !lost)
            on_completion(got);
    }

    if (top.rel_valid) {
        Release got;
        got.slot = top.rel_slot;
        got.key = top.rel_key;
        got.count = top.rel_count;
        got.abort = top.rel_abort;
        bool lost = mask & kFullRelease;
        ++seen_.releases;
        seen_.lost_releases += lost;
        auto& queue = releases_[got.slot];
        if (queue.empty()) {
            error("unexpected slot release: " + got.text());
        } else {
            auto want = queue.front();
            queue.pop_front();
            if (!(want.value == got))
                error("slot release " + got.text() + ", expected " + want.value.text() + context(want.event));
            matched(want.id, want.cycle, "slot release");
        }
    }

    if (top.tm_valid) {
        unsigned slot = top.tm_slot;
        unsigned gen = top.tm_gen;
        unsigned deadline = top.tm_deadline;
        bool lost = mask & kFullTimer;
        ++seen_.arms;
        seen_.lost_arms += lost;
        auto& queue = arms_[slot];
        if (queue.empty()) {
            error("unexpected timer arm: slot " + std::to_string(slot) + " gen " + std::to_string(gen));
        } else {
            auto want = queue.front();
            queue.pop_front();
            matched(want.id, want.cycle, "timer arm");

            // armed in some tick between the event and the output
            unsigned timeout = reference_.settings().rx_inactivity;
            unsigned tick_in = (first_tick_ + want.cycle / tick_div_) & 0xFFFF;
            unsigned armed = (deadline - timeout) & 0xFFFF;
            if (((armed - tick_in) & 0xFFFF) > ((tick() - tick_in) & 0xFFFF))
                error("timer arm of slot " + std::to_string(slot) + " has deadline " + std::to_string(deadline) +
                      ", expected tick " + std::to_string(tick_in) + " to " + std::to_string(tick()) + " plus " +
                      std::to_string(timeout) + context(want.event));
            if (want.value.new_generation && last_generation_[slot] == int(gen))
                error("timer arm of slot " + std::to_string(slot) + " keeps generation " + std::to_string(gen) +
                      " although earlier expiries must be ignored" + context(want.event));
            generations_[slot][want.value.serial] = gen;
            last_generation_[slot] = int(gen);
            if (on_arm && !lost)
                on_arm(slot, want.value.serial, gen);
        }
    }

    if (top.gs_valid) {
        GrantUpdate got;
        got.slot = top.gs_slot;
        got.port = top.gs_port;
        got.eligible = top.gs_eligible;
        got.remaining = top.gs_remaining;
        got.grant = top.gs_grant;
        got.base = top.gs_base;
        bool lost = mask & kFullGrant;
        ++seen_.updates;
        seen_.lost_updates += lost;

        // updates that change nothing may be sent or left out
        auto& queue = updates_[got.slot];
        bool found = false;
        while (!queue.empty()) {
            auto want = queue.front();
            queue.pop_front();
            if (want.value == got) {
                if (want.required)
                    matched(want.id, want.cycle, "grant update");
                found = true;
                break;
            }
            if (want.required) {
                open_ids_.erase(want.id);
                error("grant update " + got.text() + ", expected " + want.value.text() + context(want.event));
                found = true;
                break;
            }
        }
        if (!found)
            error("unexpected grant update: " + got.text());
        if (on_update)
            on_update(got, lost);
    }
}

// ---------------------------------------------------------------------------
// reset and the end of a test

void Bench::flush() {
    placements_.clear();
    acks_.clear();
    completions_.clear();
    for (auto& queue : arms_)
        queue.clear();
    for (auto& queue : updates_)
        queue.clear();
    for (auto& queue : releases_)
        queue.clear();
    open_.clear();
    open_ids_.clear();
}

void Bench::core_reset(unsigned cycles, uint64_t junk_seed) {
    std::mt19937_64 random(junk_seed);

    // take what the engine put out before the reset edge, then assert it
    unsigned mask = full ? full(cycle_) : 0;
    top_->cq_full = mask & kFullControl;
    top_->cm_full = (mask & kFullCompletion) != 0;
    top_->pl_full = (mask & kFullPlacement) != 0;
    top_->gs_full = (mask & kFullGrant) != 0;
    top_->tm_full = (mask & kFullTimer) != 0;
    top_->rel_full = (mask & kFullRelease) != 0;
    collect(mask);
    flush();
    reference_.reset();
    seen_ = Seen();
    top_->core_rst = 1;

    for (unsigned i = 0; i < cycles; ++i) {
        Event junk;
        junk.kind = 1 + random() % 7;
        junk.slot = random() % kSlots;
        junk.idx = random() % 64;
        junk.message_packets = 64;
        junk.message_bytes = 64 * kMss;
        junk.gen = random() & 0xFF;
        drive(&junk);
        in_reset_ = true;
        collect(0);
        if (top_->cnt_beyond || top_->cnt_malformed || top_->cnt_stale || top_->cnt_cq_lost ||
            top_->cnt_cm_lost || top_->cnt_pl_lost || top_->cnt_gs_lost || top_->cnt_tm_lost ||
            top_->cnt_rel_lost)
            error("a counter is not zero during core reset");
    }
    top_->core_rst = 0;
    in_reset_ = false;
}

EngineCounters Bench::counters() const {
    EngineCounters count;
    count.beyond = top_->cnt_beyond;
    count.malformed = top_->cnt_malformed;
    count.stale = top_->cnt_stale;
    count.lost_acks = top_->cnt_cq_lost;
    count.lost_completions = top_->cnt_cm_lost;
    count.lost_placements = top_->cnt_pl_lost;
    count.lost_updates = top_->cnt_gs_lost;
    count.lost_arms = top_->cnt_tm_lost;
    count.lost_releases = top_->cnt_rel_lost;
    return count;
}

unsigned Bench::finish() {
    drain();
    for (const auto& item : open_)
        if (open_ids_.count(item.id))
            error(std::string("missing ") + stream_name(item.stream) + " at the end of the test");
    open_.clear();
    open_ids_.clear();

    struct Count {
        const char* name;
        uint64_t got, want;
    } counts[] = {
        {"cnt_beyond", top_->cnt_beyond, reference_.beyond()},
        {"cnt_malformed", top_->cnt_malformed, reference_.malformed()},
        {"cnt_stale", top_->cnt_stale, reference_.stale()},
        {"cnt_cq_lost", top_->cnt_cq_lost, seen_.lost_acks},
        {"cnt_cm_lost", top_->cnt_cm_lost, seen_.lost_completions},
        {"cnt_pl_lost", top_->cnt_pl_lost, seen_.lost_placements},
        {"cnt_gs_lost", top_->cnt_gs_lost, seen_.lost_updates},
        {"cnt_tm_lost", top_->cnt_tm_lost, seen_.lost_arms},
        {"cnt_rel_lost", top_->cnt_rel_lost, seen_.lost_releases},
    };
    for (const Count& count : counts)
        if (count.got != (count.want & 0xFFFFFFFF))
            error(std::string(count.name) + " reads " + std::to_string(count.got) + ", expected " +
                  std::to_string(count.want));
    return error_count_;
}

}  // namespace inbound
