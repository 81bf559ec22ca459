// Transport model unit tests
#include "hv_model.hpp"

#include <cstdio>
#include <cstring>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

using namespace hv;

namespace {

struct Test {
    const char* name;
    std::function<void()> body;
};

std::vector<Test>& registry() {
    static std::vector<Test> tests;
    return tests;
}

struct Register {
    Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

int failures_in_test = 0;

#define TEST(name)                                   \
    void test_##name();                              \
    Register register_##name(#name, test_##name);    \
    void test_##name()

#define CHECK(cond)                                                               \
    do {                                                                          \
        if (!(cond)) {                                                            \
            ++failures_in_test;                                                   \
            std::printf("    %s:%d: check failed: %s\n", __FILE__, __LINE__, #cond); \
        }                                                                         \
    } while (0)

#define CHECK_EQ(a, b)                                                                            \
    do {                                                                                          \
        long long va = static_cast<long long>(a), vb = static_cast<long long>(b);                 \
        if (va != vb) {                                                                           \
            ++failures_in_test;                                                                   \
            std::printf("    %s:%d: %s == %s failed (%lld vs %lld)\n", __FILE__, __LINE__, #a, #b, va, vb); \
        }                                                                                         \
    } while (0)

// element access that fails the test instead of reading past the end
template <class T>
const T& item(const std::vector<T>& list, size_t index) {
    static const T empty{};
    if (index < list.size())
        return list[index];
    ++failures_in_test;
    std::printf("    index %zu past the end of a list of %zu\n", index, list.size());
    return empty;
}

// bit-serial reference of the lookup hash
uint32_t reference_crc(uint64_t key) {
    uint32_t crc = 0xFFFFFFFFu;
    for (int bit = 39; bit >= 0; --bit) {
        uint32_t in = (key >> bit) & 1;
        uint32_t top = crc >> 31;
        crc <<= 1;
        if (top ^ in)
            crc ^= 0x04C11DB7u;
    }
    return crc;
}

DataEvent packet(uint8_t peer, uint32_t rpc, uint32_t bytes, uint16_t idx, uint8_t flags = 0) {
    DataEvent event;
    event.port = peer % kPorts;
    event.peer = peer;
    event.flags = flags;
    event.rpc = rpc;
    event.idx = idx;
    event.offset = packet_offset(idx);
    event.message_bytes = bytes;
    event.message_packets = static_cast<uint16_t>(packets_for(bytes));
    event.length = packet_length(bytes, idx);
    return event;
}

AckEvent ack_of(uint8_t peer, uint32_t rpc, uint16_t base, uint16_t grant, std::vector<uint16_t> received = {},
                uint8_t flags = 0) {
    AckEvent event;
    event.port = peer % kPorts;
    event.peer = peer;
    event.rpc = rpc;
    event.base = base;
    event.grant = grant;
    event.flags = flags;
    for (uint16_t idx : received)
        event.bitmap.set(idx % kRing);
    if (event.bitmap.any())
        event.flags |= kAckHasBitmap;
    return event;
}

Descriptor message(uint8_t peer, uint32_t rpc, uint32_t bytes, uint8_t queue = 0) {
    Descriptor d;
    d.queue = queue;
    d.peer = peer;
    d.rpc = rpc;
    d.message_bytes = bytes;
    d.message_packets = static_cast<uint16_t>(packets_for(bytes));
    return d;
}

Transport with_buffers(const Config& config = Config()) {
    Transport core(config);
    for (unsigned q = 0; q < kQueues; ++q)
        for (unsigned b = 0; b < 64; ++b)
            core.post_buffer(0, q, static_cast<uint16_t>(q * 64 + b), kMaxMessageBytes);
    return core;
}

// data frames the port sends at this cycle, control frames dropped
std::vector<SendRecord> drain_data(Transport& core, uint64_t cycle, unsigned port) {
    std::vector<SendRecord> sent;
    Frame frame;
    while (core.pull(cycle, port, frame))
        if (frame.kind == Frame::Kind::Data)
            sent.push_back(frame.data);
    return sent;
}

// data frames the port sends at this cycle, each leaving the wire in the same cycle
std::vector<SendRecord> drain_departed(Transport& core, uint64_t cycle, unsigned port) {
    std::vector<SendRecord> sent = drain_data(core, cycle, port);
    for (const SendRecord& send : sent)
        core.depart(cycle, send.peer, send.rpc);
    return sent;
}

// keys of one peer that share a table-0 bucket (and optionally a table-1 bucket)
std::vector<uint64_t> colliding_keys(uint8_t peer, unsigned count, bool both_tables) {
    uint32_t first = key_crc(make_key(peer, 0));
    std::vector<uint64_t> keys{make_key(peer, 0)};
    for (uint32_t id = 1; keys.size() < count; ++id) {
        uint32_t crc = key_crc(make_key(peer, id));
        if (table0_bucket(crc) != table0_bucket(first))
            continue;
        if (both_tables && table1_bucket(crc) != table1_bucket(first))
            continue;
        keys.push_back(make_key(peer, id));
    }
    return keys;
}

// keys of one peer that share both done-table buckets
std::vector<uint64_t> done_colliding_keys(uint8_t peer, unsigned count) {
    uint32_t first = key_crc(make_key(peer, 0));
    std::vector<uint64_t> keys{make_key(peer, 0)};
    for (uint32_t id = 1; keys.size() < count; ++id) {
        uint32_t crc = key_crc(make_key(peer, id));
        if (done0_bucket(crc) == done0_bucket(first) && done1_bucket(crc) == done1_bucket(first))
            keys.push_back(make_key(peer, id));
    }
    return keys;
}

// hashes and bitmaps

TEST(crc_check_value) {
    const char* text = "123456789";
    CHECK_EQ(crc32_bytes(reinterpret_cast<const uint8_t*>(text), 9), 0x0376E6E7u);
}

TEST(key_hash_matches_bit_serial) {
    uint64_t keys[] = {0, make_key(0xFF, 0xFFFFFFFFu), make_key(7, 0x12345678u), make_key(200, 1)};
    for (uint64_t key : keys)
        CHECK_EQ(key_crc(key), reference_crc(key));
    for (uint32_t id = 0; id < 5000; id += 7)
        CHECK_EQ(key_crc(make_key(id & 0xFF, id * 2654435761u)), reference_crc(make_key(id & 0xFF, id * 2654435761u)));
    uint32_t crc = 0xABCDE123u;
    CHECK_EQ(table0_bucket(crc), 0x123);
    CHECK_EQ(table1_bucket(crc), 0x1CD);
    CHECK_EQ(done0_bucket(crc), 0xF0);
    CHECK_EQ(done1_bucket(crc), 0x157);
}

TEST(ring_masks) {
    Bitmap wrap = Bitmap::ring(120, 136);
    CHECK_EQ(wrap.count(), 16);
    CHECK(wrap.test(120) && wrap.test(127) && wrap.test(0) && wrap.test(7));
    CHECK(!wrap.test(8) && !wrap.test(119));
    CHECK(!Bitmap::ring(5, 5).any());
    CHECK(!Bitmap::ring(10, 8).any());
    CHECK_EQ(Bitmap::ring(0, 200).count(), 128);
    CHECK_EQ(Bitmap::ring(65530, 4).count(), 10);
}

TEST(ring_scans) {
    Bitmap bits;
    for (unsigned p : {126u, 127u, 0u, 1u, 5u})
        bits.set(p);
    CHECK_EQ(bits.first_clear_from(126), 4);
    CHECK_EQ(bits.first_set_from(2), 3);
    CHECK_EQ(bits.last_set_from(126), 7);
    CHECK_EQ(Bitmap().last_set_from(3), -1);
    CHECK_EQ(Bitmap().first_set_from(3), 128);
    CHECK_EQ((~Bitmap()).first_clear_from(9), 128);
}

TEST(bitmap_hex) {
    Bitmap bits;
    CHECK(Bitmap::parse_hex("80000000000000000000000000000001", bits));
    CHECK(bits.test(127) && bits.test(0));
    CHECK_EQ(bits.count(), 2);
    CHECK(bits.hex() == "80000000000000000000000000000001");
    CHECK(!Bitmap::parse_hex("8000", bits));
    CHECK(!Bitmap::parse_hex("g0000000000000000000000000000000", bits));
}

TEST(packet_sizes) {
    CHECK_EQ(packets_for(1), 1);
    CHECK_EQ(packets_for(1456), 1);
    CHECK_EQ(packets_for(1457), 2);
    CHECK_EQ(packets_for(kMaxMessageBytes), 11523);
    CHECK_EQ(packet_length(1458, 1), 2);
    CHECK_EQ(packet_offset(3), 4368);
}

// lookup and done table

TEST(lookup_insert_order) {
    Lookup lookup;
    unsigned capacity = 2 * kWays + kStashSize;
    std::vector<uint64_t> keys = colliding_keys(3, capacity + 1, true);
    Lookup::Location where;

    // both buckets fill in turn, table 0 on each tie, then the stash
    for (unsigned i = 0; i < capacity; ++i) {
        CHECK(lookup.insert(keys[i], static_cast<uint16_t>(i), &where));
        Lookup::Place expected = i >= 2 * kWays ? Lookup::Place::Stash
                                 : i % 2      ? Lookup::Place::Table1
                                              : Lookup::Place::Table0;
        CHECK(where.place == expected);
        CHECK_EQ(where.way, i < 2 * kWays ? i / 2 : i - 2 * kWays);
    }
    CHECK_EQ(lookup.stash_high_water(), kStashSize);
    CHECK(!lookup.insert(keys[capacity], 99, &where));
    CHECK_EQ(lookup.insert_drops(), 1);

    // every key is found where it went
    for (unsigned i = 0; i < capacity; ++i) {
        uint16_t slot = 0xFFFF;
        CHECK(lookup.find(keys[i], slot));
        CHECK_EQ(slot, i);
    }

    // a freed table-1 way is the less-loaded bucket and is reused before the stash
    CHECK(lookup.erase(keys[1]));
    CHECK(lookup.insert(keys[capacity], 99, &where));
    CHECK(where.place == Lookup::Place::Table1 && where.way == 0);
    CHECK(lookup.erase(keys[2 * kWays + 1]));
    CHECK_EQ(lookup.stash_used(), kStashSize - 1);
    CHECK_EQ(lookup.live(), capacity - 1);
}

TEST(lookup_less_loaded_bucket) {
    Lookup lookup;
    std::vector<uint64_t> keys = colliding_keys(9, 3, false);
    uint32_t crc0 = key_crc(keys[0]);
    uint32_t crc1 = key_crc(keys[1]);
    Lookup::Location first, second, third;

    // two keys of one table-0 bucket spread over both tables
    CHECK(lookup.insert(keys[0], 1, &first));
    CHECK(lookup.insert(keys[1], 2, &second));
    CHECK(first.place == Lookup::Place::Table0 && first.bucket == table0_bucket(crc0));
    CHECK(second.place == Lookup::Place::Table1 && second.bucket == table1_bucket(crc1));

    // a third finds one key in each of its buckets only if its table-1 bucket is the second's
    CHECK(lookup.insert(keys[2], 3, &third));
    bool shared = table1_bucket(key_crc(keys[2])) == table1_bucket(crc1);
    CHECK(third.place == (shared ? Lookup::Place::Table0 : Lookup::Place::Table1));
    if (shared)
        CHECK_EQ(third.way, 1);
}

TEST(done_table_linger_and_eviction) {
    DoneTable done;
    std::vector<uint64_t> keys = done_colliding_keys(1, 10);
    DoneTable::Entry entry;

    done.insert(keys[0], 5, false, 100, 300);
    CHECK(done.find(keys[0], 399, 300, entry));
    CHECK_EQ(entry.count, 5);
    CHECK(!done.find(keys[0], 400, 300, entry));

    // the two buckets fill in turn, table 0 on a tie
    for (unsigned i = 1; i < 8; ++i) {
        DoneTable::Location at = done.insert(keys[i], static_cast<uint16_t>(i), i == 2, 100 + i, 300);
        CHECK_EQ(at.table, i % 2);
        CHECK_EQ(at.way, i / 2);
    }
    CHECK_EQ(done.early_evictions(), 0);
    CHECK(done.find(keys[7], 110, 300, entry) && entry.count == 7);

    // with both full the oldest of the eight goes early
    DoneTable::Location at = done.insert(keys[8], 8, false, 120, 300);
    CHECK(at.table == 0 && at.way == 0);
    CHECK_EQ(done.early_evictions(), 1);
    CHECK(!done.find(keys[0], 121, 300, entry));
    CHECK(done.find(keys[2], 121, 300, entry) && entry.abort);

    // expired ways are free and not live, so they are reused without counting
    at = done.insert(keys[9], 9, false, 402, 300);
    CHECK(at.table == 0 && at.way == 1);
    CHECK_EQ(done.early_evictions(), 1);
    CHECK(done.find(keys[9], 403, 300, entry));
    CHECK_EQ(done.inserts(), 10);
}

// timer wheel

TEST(wheel_fires_on_deadline) {
    TimerWheel wheel(16);
    std::vector<uint16_t> fired;
    wheel.arm(1, 10);
    wheel.arm(2, 266);
    for (uint64_t t = 0; t < 10; ++t) {
        wheel.expire(t, fired);
        CHECK(fired.empty());
    }
    wheel.expire(10, fired);
    CHECK(fired.size() == 1 && fired[0] == 1);
    CHECK(wheel.armed(2));
    for (uint64_t t = 11; t < 266; ++t) {
        wheel.expire(t, fired);
        CHECK(fired.empty());
    }
    wheel.expire(266, fired);
    CHECK(fired.size() == 1 && fired[0] == 2);
    CHECK_EQ(wheel.pending(), 0);
}

TEST(wheel_lazy_cancel) {
    TimerWheel wheel(16);
    std::vector<uint16_t> fired;
    wheel.arm(3, 5);
    wheel.arm(3, 7);
    wheel.arm(4, 5);
    wheel.cancel(4);
    CHECK_EQ(wheel.pending(), 2);
    wheel.expire(5, fired);
    CHECK(fired.empty());
    CHECK_EQ(wheel.pending(), 1);
    wheel.expire(7, fired);
    CHECK(fired.size() == 1 && fired[0] == 3);
    CHECK_EQ(wheel.pending(), 0);
}

TEST(wheel_one_entry_per_slot) {
    TimerWheel wheel(16);
    std::vector<uint16_t> fired;

    // re-arms move the deadline of one entry, which fires once at the last one
    for (uint64_t deadline = 10; deadline <= 600; deadline += 37)
        wheel.arm(5, deadline);
    CHECK_EQ(wheel.pending(), 1);
    unsigned fires = 0;
    for (uint64_t t = 0; t <= 700; ++t) {
        wheel.expire(t, fired);
        for (uint16_t slot : fired) {
            CHECK_EQ(slot, 5);
            CHECK_EQ(t, 565);
            ++fires;
        }
    }
    CHECK_EQ(fires, 1);

    // a deadline may not move earlier
    wheel.arm(6, 900);
    bool thrown = false;
    try {
        wheel.arm(6, 899);
    } catch (const std::logic_error&) {
        thrown = true;
    }
    CHECK(thrown);
}

TEST(wheel_newest_push_first) {
    TimerWheel wheel(16);
    std::vector<uint16_t> fired;
    for (uint16_t slot = 1; slot <= 3; ++slot)
        wheel.arm(slot, 10);
    wheel.arm(4, 266);
    wheel.arm(5, 266);
    // even and odd banks in turn, even first, each newest push first
    CHECK(wheel.bucket_order(10) == std::vector<uint16_t>({4, 5, 2, 3, 1}));

    // the walk fires from the front and pushes the waiting entries back one by one
    wheel.expire(10, fired);
    CHECK(fired == std::vector<uint16_t>({2, 3, 1}));
    CHECK(wheel.bucket_order(10) == std::vector<uint16_t>({4, 5}));
    wheel.expire(266, fired);
    CHECK(fired == std::vector<uint16_t>({4, 5}));
}

TEST(wheel_in_place_arm_keeps_position) {
    TimerWheel wheel(16);
    std::vector<uint16_t> fired;
    wheel.arm(1, 20);
    wheel.arm(2, 20);
    wheel.arm(1, 30);
    wheel.arm(3, 30);
    CHECK(wheel.bucket_order(20) == std::vector<uint16_t>({2, 1}));
    wheel.expire(20, fired);
    CHECK(fired == std::vector<uint16_t>({2}));

    // moved by the walk of tick 20, so newer than the arm of slot 3
    CHECK(wheel.bucket_order(30) == std::vector<uint16_t>({1, 3}));
    wheel.expire(30, fired);
    CHECK(fired == std::vector<uint16_t>({1, 3}));
}

// schedulers

TEST(srf_order_and_ties) {
    SrfScheduler sched(SrfScheduler::Mode::Transmit);
    sched.update(5, 1, 10, true);
    sched.update(2, 1, 10, true);
    sched.update(9, 1, 3, true);
    CHECK(sched.set_order(1) == std::vector<uint16_t>({9, 2, 5}));
    sched.update(5, 1, 1, true);
    CHECK_EQ(sched.head(1), 5);

    // a transmit serve leaves the entry where it is
    CHECK_EQ(sched.serve(1), 5);
    CHECK_EQ(sched.head(1), 5);
    sched.update(5, 1, 1, false);
    CHECK_EQ(sched.head(1), 9);
    CHECK(sched.empty(0));
}

TEST(srf_displacement_and_promotion) {
    SrfScheduler sched(SrfScheduler::Mode::Transmit);
    for (uint16_t s = 0; s < 8; ++s)
        sched.update(s, 2, static_cast<uint16_t>(20 + s), true);
    sched.update(100, 2, 200, true);
    sched.update(101, 2, 40, true);
    CHECK(sched.waiting(100) && sched.waiting(101));
    CHECK_EQ(sched.waiting_count(2), 2);

    // a newcomer that sorts before the last entry displaces it to its class list
    sched.update(50, 2, 1, true);
    CHECK_EQ(sched.head(2), 50);
    std::vector<uint16_t> order = sched.set_order(2);
    CHECK_EQ(order.size(), 8);
    CHECK_EQ(order.back(), 6);
    CHECK(sched.waiting(7));

    // the lowest class is promoted first (7 waits in class 5, 101 in class 6)
    sched.update(50, 2, 0, false);
    CHECK_EQ(sched.set_order(2).back(), 7);
    sched.update(0, 2, 0, false);
    CHECK_EQ(sched.set_order(2).back(), 101);
    for (uint16_t s = 1; s < 8; ++s)
        sched.update(s, 2, 0, false);
    CHECK(sched.set_order(2) == std::vector<uint16_t>({101, 100}));
    sched.update(101, 2, 0, false);
    sched.update(100, 2, 0, false);
    CHECK(sched.empty(2));
    CHECK_EQ(sched.waiting_count(2), 0);
    CHECK_EQ(sched.stale(), 0);
}

TEST(srf_waiting_entries_keep_their_place) {
    SrfScheduler sched(SrfScheduler::Mode::Transmit);
    for (uint16_t s = 0; s < 8; ++s)
        sched.update(s, 0, 10, true);
    sched.update(20, 0, 100, true);
    sched.update(21, 0, 100, true);

    // a waiting RPC whose count drops stays in its list and is not promoted early
    sched.update(21, 0, 2, true);
    CHECK(sched.waiting(21) && !sched.in_set(21));

    // an ineligible waiting RPC is dropped when it reaches the head of its list
    sched.update(20, 0, 0, false);
    CHECK(sched.waiting(20));
    sched.update(3, 0, 0, false);
    CHECK_EQ(sched.stale(), 1);
    CHECK(!sched.waiting(20) && !sched.in_set(20));
    CHECK(sched.in_set(21));
    CHECK_EQ(sched.head(0), 21);
}

TEST(srf_grant_serve_and_port_move) {
    SrfScheduler sched(SrfScheduler::Mode::Grant);
    for (uint16_t s = 0; s < 9; ++s)
        sched.update(s, 3, static_cast<uint16_t>(5 + s), true);
    CHECK(sched.waiting(8));

    // a grant serve takes the entry out until its next update, and the set refills
    CHECK_EQ(sched.serve(3), 0);
    CHECK(!sched.in_set(0) && !sched.waiting(0));
    CHECK(sched.in_set(8));
    sched.update(0, 3, 4, true);
    CHECK_EQ(sched.head(3), 0);
    CHECK(sched.waiting(8));

    // a slot reused on another port leaves the old set and list
    sched.update(8, 1, 7, true);
    CHECK(sched.in_set(8) && !sched.waiting(8));
    CHECK(sched.set_order(1) == std::vector<uint16_t>({8}));
    sched.update(1, 2, 9, true);
    CHECK_EQ(sched.set_order(3).size(), 7);
    CHECK(sched.set_order(2) == std::vector<uint16_t>({1}));
}

TEST(control_hold_rule) {
    ControlQueue queue;
    AckEntry entry;
    ControlFrame frame;

    // held while data waits, until the head is 750 cycles old
    for (unsigned i = 0; i < 7; ++i)
        CHECK(queue.push(4, entry, 100));
    CHECK(!queue.pick(849, true, 16, 750, frame));
    CHECK(queue.pick(850, true, 16, 750, frame));
    CHECK_EQ(frame.entries.size(), 7);

    // or until the head's peer has 16 entries, wherever they sit
    for (unsigned i = 0; i < 15; ++i) {
        queue.push(4, entry, 1000);
        queue.push(9, entry, 1000);
    }
    CHECK(!queue.pick(1001, true, 16, 750, frame));
    queue.push(4, entry, 1001);
    CHECK(queue.pick(1001, true, 16, 750, frame));
    CHECK_EQ(frame.peer, 4);
    CHECK_EQ(frame.entries.size(), 16);

    // another peer's entries behind the head do not release it, and the head blocks them
    CHECK_EQ(queue.size(), 15);
    CHECK(!queue.pick(1749, true, 16, 750, frame));
    CHECK(queue.pick(1750, true, 16, 750, frame));
    CHECK_EQ(frame.peer, 9);
    CHECK_EQ(queue.size(), 0);

    // with no data waiting every entry leaves at once
    queue.push(6, entry, 3000);
    queue.push(7, entry, 3000);
    CHECK(queue.pick(3000, false, 16, 750, frame));
    CHECK_EQ(frame.peer, 6);
    CHECK_EQ(queue.size(), 1);
}

TEST(control_merge_limits) {
    ControlQueue queue;
    AckEntry plain;
    AckEntry holes;
    holes.flags = kAckHasBitmap;
    holes.bitmap.set(3);
    ControlFrame frame;

    for (unsigned i = 0; i < 64; ++i) {
        CHECK(queue.push(1, plain, 0));
        CHECK(queue.push(2, plain, 0));
    }
    CHECK(queue.full());
    CHECK(!queue.push(3, plain, 0));
    CHECK(queue.pick(0, false, 16, 750, frame));
    CHECK_EQ(frame.peer, 1);
    CHECK_EQ(frame.entries.size(), 63);
    CHECK(queue.pick(0, false, 16, 750, frame));
    CHECK_EQ(frame.peer, 2);
    CHECK_EQ(frame.entries.size(), 63);
    queue.clear();

    // entries with bitmaps end a frame at 1,518 bytes
    for (unsigned i = 0; i < 50; ++i)
        queue.push(1, holes, 0);
    CHECK(queue.pick(0, false, 16, 750, frame));
    CHECK_EQ(frame.entries.size(), 45);
    CHECK(frame.bytes() <= kMaxFrame);
}

// inbound engine

TEST(inbound_in_order_message) {
    Transport core = with_buffers();
    uint32_t bytes = 10 * kMss;
    for (uint16_t i = 0; i < 8; ++i)
        core.data(0, packet(1, 77, bytes, i));
    Records out = core.take();
    CHECK_EQ(out.placements.size(), 8);
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.base, 8);
    CHECK_EQ(item(out.acks, 0).entry.grant, 8);
    CHECK_EQ(item(out.acks, 0).entry.flags, 0);
    CHECK_EQ(item(out.acks, 0).port, 1);

    // grant raise follows at the end of the cycle
    core.advance(1);
    out = core.take();
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.grant, 10);

    core.data(20, packet(1, 77, bytes, 8));
    core.data(21, packet(1, 77, bytes, 9));
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxDone);
    CHECK_EQ(item(out.completions, 0).bytes, bytes);
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckDone);
    CHECK_EQ(item(out.acks, 0).entry.base, 10);
    CHECK_EQ(core.inbound_live(), 0);
}

TEST(inbound_holes_and_duplicates) {
    Transport core = with_buffers();
    uint32_t bytes = 6 * kMss;
    core.data(0, packet(2, 5, bytes, 0));
    core.data(1, packet(2, 5, bytes, 2));
    core.data(2, packet(2, 5, bytes, 3));
    Records out = core.take();
    CHECK(out.acks.empty());

    // a duplicate re-acknowledges the current state
    core.data(3, packet(2, 5, bytes, 2));
    out = core.take();
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.base, 1);
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckHasBitmap);
    CHECK(item(out.acks, 0).entry.bitmap.test(2) && item(out.acks, 0).entry.bitmap.test(3));
    CHECK_EQ(item(out.acks, 0).entry.bitmap.count(), 2);
    CHECK(!item(out.placements, 0).place);

    // behind base is a duplicate too, ACK_REQ always acknowledges
    core.data(4, packet(2, 5, bytes, 0));
    core.data(5, packet(2, 5, bytes, 4, kFlagAckReq));
    out = core.take();
    CHECK_EQ(out.acks.size(), 2);
    CHECK_EQ(item(out.acks, 1).entry.base, 1);
    CHECK_EQ(item(out.acks, 1).entry.bitmap.count(), 3);
    CHECK_EQ(core.counters().rx_duplicates, 2);

    // filling the hole completes exactly once
    core.data(6, packet(2, 5, bytes, 1));
    core.data(7, packet(2, 5, bytes, 5));
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK_EQ(out.acks.back().entry.flags, kAckDone);
    core.data(8, packet(2, 5, bytes, 5));
    out = core.take();
    CHECK(out.completions.empty());
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckDone);
    CHECK_EQ(item(out.acks, 0).entry.base, 6);
    CHECK_EQ(core.counters().rx_done_hits, 1);
}

TEST(inbound_window_and_grant_limits) {
    Transport core = with_buffers();
    uint32_t bytes = 300 * kMss;
    core.data(0, packet(0, 1, bytes, 8));
    Records out = core.take();
    CHECK(!item(out.placements, 0).place);
    CHECK_EQ(core.counters().rx_outside_window, 1);
    CHECK_EQ(core.counters().rx_new_rpcs, 1);

    // malformed offsets never reach the slot
    DataEvent bad = packet(0, 1, bytes, 2);
    bad.offset += 1;
    core.data(1, bad);
    CHECK_EQ(core.counters().rx_malformed, 1);
}

TEST(inbound_needs_buffer) {
    Transport core;
    core.data(0, packet(0, 1, 100, 0));
    CHECK_EQ(core.counters().rx_drop_no_buffer, 1);
    CHECK_EQ(core.inbound_live(), 0);
    core.post_buffer(1, 0, 7, 100);
    core.data(2, packet(0, 1, 100, 0));
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK_EQ(item(out.completions, 0).buffer, 7);
    CHECK_EQ(item(out.completions, 0).inline_bytes, 0);
}

TEST(inbound_buffer_too_small) {
    Transport core;
    core.post_buffer(0, 3, 40, 2911);
    core.post_buffer(0, 3, 41, 2912);
    core.data(1, packet(3, 8, 2912, 1));
    Records out = core.take();

    // aborted at once, the buffer returns and the sender learns it like a done hit
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxError);
    CHECK_EQ(item(out.completions, 0).buffer, 40);
    CHECK_EQ(item(out.completions, 0).queue, 3);
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckDone | kAckAbort);
    CHECK_EQ(item(out.acks, 0).entry.base, 0);
    CHECK_EQ(item(out.acks, 0).entry.grant, 0);
    CHECK(!item(out.placements, 0).place);
    CHECK_EQ(core.inbound_live(), 0);
    CHECK_EQ(core.inbound_lookup().live(), 0);

    // the next packet meets the done entry and takes no buffer
    core.data(2, packet(3, 8, 2912, 0));
    out = core.take();
    CHECK(out.completions.empty());
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckDone | kAckAbort);
    CHECK_EQ(core.buffers_posted(3), 1);

    // a buffer of exactly the message length is enough
    core.data(3, packet(3, 9, 2912, 0));
    core.data(4, packet(3, 9, 2912, 1));
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxDone);
    CHECK_EQ(item(out.completions, 0).buffer, 41);
}

TEST(inbound_inline_delivery) {
    Transport core = with_buffers();
    core.data(0, packet(5, 1, 16, 0));
    core.data(1, packet(5, 2, 17, 0));
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 2);
    CHECK_EQ(item(out.completions, 0).inline_bytes, 16);
    CHECK_EQ(item(out.completions, 1).inline_bytes, 0);
    CHECK(item(out.placements, 0).inline_payload());
    CHECK(!item(out.placements, 1).inline_payload());

    // the first packet of a long message is never inline
    core.data(2, packet(5, 3, 3000, 0));
    out = core.take();
    CHECK(item(out.placements, 0).place && !item(out.placements, 0).inline_payload());
}

TEST(inbound_timer_and_abort) {
    Config config;
    Transport core = with_buffers(config);
    uint32_t bytes = 3 * kMss;
    core.data(0, packet(1, 9, bytes, 0));
    core.take();

    // armed at tick 0, fires at ticks 60, 120, 180 and aborts at 240, each at the end
    // of the tick's first cycle
    uint64_t tick = config.tick_div;
    core.advance(60 * tick);
    CHECK(core.take().acks.empty());
    core.advance(60 * tick + 1);
    Records out = core.take();
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.base, 1);
    core.advance(240 * tick);
    out = core.take();
    CHECK_EQ(out.acks.size(), 2);
    CHECK(out.completions.empty());
    core.advance(240 * tick + 1);
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxError);

    // the late packet meets the done table
    core.data(240 * tick + 5, packet(1, 9, bytes, 1));
    out = core.take();
    CHECK_EQ(out.acks.size(), 1);
    CHECK_EQ(item(out.acks, 0).entry.flags, kAckDone | kAckAbort);
    CHECK_EQ(item(out.acks, 0).entry.base, 1);
    CHECK_EQ(item(out.acks, 0).entry.grant, 1);
}

TEST(inbound_new_packet_resets_expiries) {
    Config config;
    Transport core = with_buffers(config);
    uint32_t bytes = 5 * kMss;
    uint64_t tick = config.tick_div;
    core.data(0, packet(1, 9, bytes, 0));
    core.advance(150 * tick);
    core.data(150 * tick, packet(1, 9, bytes, 1));
    core.advance(330 * tick + 1);
    Records out = core.take();
    CHECK(out.completions.empty());
    CHECK_EQ(core.counters().rx_expiries, 5);
}

TEST(inbound_probe_rearms) {
    Config config;
    Transport core = with_buffers(config);
    uint32_t bytes = 5 * kMss;
    uint64_t tick = config.tick_div;

    // duplicates with ACK_REQ every 150 ticks hold off the abort
    core.data(0, packet(1, 9, bytes, 0));
    for (uint64_t at : {150, 300, 450})
        core.data(at * tick, packet(1, 9, bytes, 0, kFlagAckReq | kFlagRetx));
    core.advance(689 * tick);
    Records out = core.take();
    CHECK(out.completions.empty());
    CHECK_EQ(core.counters().rx_expiries, 9);
    core.advance(690 * tick + 1);
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxError);

    // a duplicate without ACK_REQ leaves the count running
    core.data(700 * tick, packet(2, 10, bytes, 0));
    core.data(850 * tick, packet(2, 10, bytes, 0));
    core.advance(939 * tick);
    CHECK(core.take().completions.empty());
    core.advance(940 * tick + 1);
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxError);
}

TEST(grant_shortest_first_and_round_robin) {
    Transport core = with_buffers();
    uint32_t longer = 100 * kMss;
    uint32_t shorter = 50 * kMss;
    core.data(0, packet(4, 1, longer, 0));
    core.data(0, packet(8, 2, shorter, 0));
    core.data(0, packet(1, 3, longer, 0));
    core.advance(3);
    Records out = core.take();
    CHECK_EQ(out.acks.size(), 3);
    CHECK_EQ(item(out.acks, 0).entry.rpc, 2);
    CHECK_EQ(item(out.acks, 1).entry.rpc, 3);
    CHECK_EQ(item(out.acks, 2).entry.rpc, 1);
    CHECK_EQ(item(out.acks, 0).cycle, 0);
    CHECK_EQ(item(out.acks, 1).cycle, 1);
    CHECK_EQ(item(out.acks, 2).cycle, 2);
    CHECK_EQ(item(out.acks, 0).entry.grant, 33);
}

// outbound engine

TEST(outbound_unscheduled_then_grant) {
    Transport core;
    core.submit(0, message(1, 40, 20 * kMss));
    std::vector<SendRecord> sent = drain_data(core, 1, 1);
    CHECK_EQ(sent.size(), 8);
    CHECK_EQ(item(sent, 7).idx, 7);
    CHECK_EQ(item(sent, 3).offset, 3 * kMss);
    core.ack(2, ack_of(1, 40, 8, 20));
    sent = drain_data(core, 3, 1);
    CHECK_EQ(sent.size(), 12);
    core.ack(4, ack_of(1, 40, 20, 20));
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxDone);
    CHECK_EQ(core.outbound_live(), 0);
}

TEST(outbound_stale_bits_masked) {
    Transport core;
    core.submit(0, message(5, 1, 200 * kMss));
    core.ack(1, ack_of(5, 1, 0, 17));
    CHECK_EQ(drain_data(core, 2, 1).size(), 17);

    // packet 8 lost
    std::vector<uint16_t> nine_to_sixteen;
    for (uint16_t i = 9; i <= 16; ++i)
        nine_to_sixteen.push_back(i);
    core.ack(3, ack_of(5, 1, 8, 17, nine_to_sixteen));
    std::vector<SendRecord> sent = drain_data(core, 4, 1);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 8 && item(sent, 0).flags == kFlagRetx);

    core.ack(5, ack_of(5, 1, 17, 145));
    CHECK_EQ(drain_data(core, 6, 1).size(), 128);

    // ring bits 9..16 now stand for 137..144, and 140 is really lost
    core.ack(7, ack_of(5, 1, 137, 145));
    core.ack(8, ack_of(5, 1, 140, 145, {141, 142, 143, 144}));
    sent = drain_data(core, 9, 1);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 140 && item(sent, 0).flags == kFlagRetx);
}

TEST(outbound_older_ack_adds_nothing) {
    Transport core;
    core.submit(0, message(5, 2, 200 * kMss));
    core.ack(1, ack_of(5, 2, 0, 17));
    drain_data(core, 2, 1);
    core.ack(3, ack_of(5, 2, 17, 145));
    core.ack(4, ack_of(5, 2, 8, 17, {10, 11, 12, 13, 14, 15, 16}));
    CHECK_EQ(drain_data(core, 5, 1).size(), 128);
    core.ack(6, ack_of(5, 2, 138, 145, {139, 140}));
    std::vector<SendRecord> sent = drain_data(core, 7, 1);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 138);
}

TEST(outbound_hole_requested_once) {
    Transport core;
    core.submit(0, message(2, 3, 12 * kMss));
    core.ack(1, ack_of(2, 3, 0, 12));
    CHECK_EQ(drain_data(core, 1, 2).size(), 12);
    core.ack(2, ack_of(2, 3, 2, 12, {4, 6}));
    std::vector<SendRecord> sent = drain_data(core, 3, 2);
    CHECK(sent.size() == 3 && item(sent, 0).idx == 2 && item(sent, 1).idx == 3 && item(sent, 2).idx == 5);

    // the same state again asks for nothing
    core.ack(4, ack_of(2, 3, 2, 12, {4, 6}));
    CHECK(drain_data(core, 5, 2).empty());

    // a new hole above the mark is still requested
    core.ack(6, ack_of(2, 3, 2, 12, {3, 4, 6, 9}));
    sent = drain_data(core, 7, 2);
    CHECK(sent.size() == 2 && item(sent, 0).idx == 7 && item(sent, 1).idx == 8);
    core.ack(8, ack_of(2, 3, 10, 12));
    CHECK(drain_data(core, 9, 2).empty());
    CHECK(core.take().completions.empty());
}

TEST(outbound_timeout_and_retry_limit) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 4, 4 * kMss));
    drain_departed(core, 1, 3);
    core.ack(2, ack_of(3, 4, 1, 4));

    // each expiry resends base with ACK_REQ, the sixth gives up
    for (unsigned retry = 1; retry <= 5; ++retry) {
        uint64_t when = (40 * retry) * tick + 1;
        std::vector<SendRecord> sent = drain_data(core, when - 1, 3);
        CHECK(sent.empty());
        sent = drain_departed(core, when, 3);
        CHECK(sent.size() == 1 && item(sent, 0).idx == 1 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
    }
    Records out = core.take();
    CHECK(out.completions.empty());
    core.advance(240 * tick + 1);
    out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxError);
}

TEST(departure_rearms_the_timer) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 5, 2 * kMss));
    drain_data(core, 1, 3);

    // the last packet leaves 30 ticks after its send, so the probe waits for RTO after that
    core.depart(1, 3, 5);
    core.depart(30 * tick, 3, 5);
    std::vector<SendRecord> sent = drain_data(core, 40 * tick + 1, 3);
    CHECK(sent.empty());
    sent = drain_data(core, 70 * tick, 3);
    CHECK(sent.empty());
    sent = drain_data(core, 70 * tick + 1, 3);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 0 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));

    // a departure of an RPC that has ended changes nothing
    core.ack(71 * tick, ack_of(3, 5, 2, 2));
    core.depart(72 * tick, 3, 5);
    core.advance(200 * tick);
    CHECK_EQ(core.counters().tx_timeouts, 1);
}

TEST(expiry_waits_for_departure) {
    Config config;
    config.rto = 12;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 6, 2 * kMss));
    CHECK_EQ(drain_data(core, 1, 3).size(), 2);

    // no expiry counts while either packet is inside the NIC
    core.depart(50 * tick, 3, 6);
    CHECK(drain_data(core, 100 * tick, 3).empty());
    core.depart(100 * tick, 3, 6);
    CHECK(drain_data(core, 112 * tick, 3).empty());
    CHECK_EQ(core.counters().tx_timeouts, 0);
    std::vector<SendRecord> sent = drain_data(core, 112 * tick + 1, 3);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 0 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
    CHECK_EQ(core.counters().tx_timeouts, 1);

    // a probe lost by a link loss does not hold the RPC once its loss is reported
    core.set_link(120 * tick, 3, false);
    core.lose(120 * tick, 3, 6);
    core.set_link(121 * tick, 3, true);
    core.advance(124 * tick + 1);
    CHECK_EQ(core.counters().tx_timeouts, 2);
}

TEST(loss_leaves_the_timer) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 7, 2 * kMss));
    CHECK_EQ(drain_data(core, 1, 3).size(), 2);
    CHECK_EQ(core.held_packets(3, 7), 2);

    // the departure re-arms for tick 50, and the loss 20 ticks later does not
    core.depart(10 * tick, 3, 7);
    core.lose(30 * tick, 3, 7);
    CHECK_EQ(core.held_packets(3, 7), 0);
    CHECK(drain_data(core, 50 * tick, 3).empty());
    CHECK_EQ(core.counters().tx_timeouts, 0);
    std::vector<SendRecord> sent = drain_data(core, 50 * tick + 1, 3);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 0 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
    CHECK_EQ(core.counters().tx_timeouts, 1);

    // a loss of an ended RPC changes nothing
    core.ack(51 * tick, ack_of(3, 7, 2, 2));
    core.lose(52 * tick, 3, 7);
    core.advance(200 * tick);
    CHECK_EQ(core.counters().tx_timeouts, 1);
    CHECK_EQ(core.held_packets(3, 7), 0);
}

TEST(link_losses_leave_held_packets) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    const unsigned losses[] = {17, 18};
    for (uint8_t port = 1; port <= 2; ++port)
        core.submit(0, message(port, 20 + port, 3 * kMss));
    for (uint8_t port = 1; port <= 2; ++port)
        CHECK_EQ(drain_data(core, 1, port).size(), 3);

    // packet 0 is lost at the first link loss, the other two outlast it and 16 or 17 more
    for (unsigned loss = 0; loss < 18; ++loss) {
        uint64_t when = (2 + loss) * tick + 10;
        for (uint8_t port = 1; port <= 2; ++port) {
            if (loss >= losses[port - 1])
                continue;
            core.set_link(when, port, false);
            if (loss == 0)
                core.lose(when, port, 20 + port);
        }
        for (uint8_t port = 1; port <= 2; ++port)
            if (loss < losses[port - 1])
                core.set_link(when + 10, port, true);
    }
    for (uint8_t port = 1; port <= 2; ++port)
        CHECK_EQ(core.held_packets(port, 20 + port), 2);

    // one departs at tick 25, and the last one still holds the expiry at tick 65
    for (uint8_t port = 1; port <= 2; ++port)
        core.depart(25 * tick, port, 20 + port);
    for (uint8_t port = 1; port <= 2; ++port) {
        CHECK(drain_data(core, 65 * tick + 1, port).empty());
        CHECK_EQ(core.held_packets(port, 20 + port), 1);
    }
    CHECK_EQ(core.counters().tx_timeouts, 0);

    // once it is lost the expiry at tick 105 counts
    for (uint8_t port = 1; port <= 2; ++port)
        core.lose(80 * tick, port, 20 + port);
    for (uint8_t port = 1; port <= 2; ++port)
        CHECK(drain_data(core, 105 * tick, port).empty());
    CHECK_EQ(core.counters().tx_timeouts, 0);
    for (uint8_t port = 1; port <= 2; ++port) {
        std::vector<SendRecord> sent = drain_data(core, 105 * tick + 1, port);
        CHECK(sent.size() == 1 && item(sent, 0).idx == 0 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
    }
    CHECK_EQ(core.counters().tx_timeouts, 2);
}

TEST(send_as_link_drops_is_held_until_lost) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 8, kMss));

    // the engine takes the send in the cycle the port goes down, so the port drops the frame
    CHECK_EQ(drain_data(core, 1, 3).size(), 1);
    core.set_link(1, 3, false);
    core.advance(2);
    CHECK_EQ(core.held_packets(3, 8), 1);

    // the packet stays held after the link returns, until its loss is reported
    core.set_link(5 * tick, 3, true);
    CHECK(drain_data(core, 40 * tick + 1, 3).empty());
    CHECK_EQ(core.held_packets(3, 8), 1);
    CHECK_EQ(core.counters().tx_timeouts, 0);
    core.lose(50 * tick, 3, 8);
    CHECK_EQ(core.held_packets(3, 8), 0);
    CHECK(drain_data(core, 80 * tick, 3).empty());
    std::vector<SendRecord> sent = drain_data(core, 80 * tick + 1, 3);
    CHECK(sent.size() == 1 && item(sent, 0).idx == 0 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
    CHECK_EQ(core.counters().tx_timeouts, 1);
}

TEST(outbound_probe_answer_clears_retries) {
    Config config;
    Transport core(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(3, 5, 16 * kMss));
    CHECK_EQ(drain_departed(core, 1, 3).size(), 8);
    core.ack(2, ack_of(3, 5, 8, 8));

    // at the grant limit each probe is packet 7, and an entry at base 8 answers it
    unsigned round = 1;
    for (; round <= 8; ++round) {
        uint64_t when = (40 * round) * tick + 1;
        std::vector<SendRecord> sent = drain_departed(core, when, 3);
        CHECK(sent.size() == 1 && item(sent, 0).idx == 7 && item(sent, 0).flags == (kFlagRetx | kFlagAckReq));
        core.ack(when + 1, ack_of(3, 5, 8, 8));
    }
    CHECK(core.take().completions.empty());

    // an older entry answers nothing, and six unanswered expiries end the RPC
    for (; round <= 13; ++round) {
        uint64_t when = (40 * round) * tick + 1;
        CHECK_EQ(drain_departed(core, when, 3).size(), 1);
        core.ack(when + 1, ack_of(3, 5, 4, 8));
    }
    CHECK(core.take().completions.empty());
    core.advance((40 * round) * tick + 1);
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxError);
}

TEST(outbound_done_and_abort_flags) {
    Transport core;
    core.submit(0, message(1, 10, 50 * kMss));
    core.submit(0, message(1, 11, 50 * kMss));
    core.ack(1, ack_of(1, 10, 0, 8, {}, kAckDone));
    core.ack(1, ack_of(1, 11, 0, 8, {}, kAckDone | kAckAbort));
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 2);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxDone);
    CHECK(item(out.completions, 1).kind == CompletionKind::TxError);
    core.ack(2, ack_of(1, 12, 0, 8));
    CHECK_EQ(core.counters().tx_ack_unknown, 1);
}

TEST(retransmit_ahead_of_new_data) {
    Transport core;
    core.submit(0, message(1, 20, 2 * kMss));
    core.submit(0, message(1, 21, 30 * kMss));
    std::vector<SendRecord> sent = drain_data(core, 1, 1);
    CHECK_EQ(sent.size(), 10);
    CHECK_EQ(item(sent, 0).rpc, 20);
    core.ack(2, ack_of(1, 21, 0, 30, {1}));
    core.ack(2, ack_of(1, 20, 1, 2));
    core.submit(2, message(1, 22, 1));
    Frame frame;
    CHECK(core.pull(3, 1, frame));
    CHECK(frame.data.rpc == 21 && frame.data.idx == 0 && frame.data.flags == kFlagRetx);
    CHECK(core.pull(3, 1, frame));
    CHECK(frame.data.rpc == 22);
}

TEST(resend_queue_takes_rpcs_in_turn) {
    Transport core;
    core.submit(0, message(1, 41, 30 * kMss));
    core.submit(0, message(1, 42, 20 * kMss));
    std::vector<SendRecord> sent = drain_data(core, 1, 1);
    CHECK_EQ(sent.size(), 16);
    CHECK_EQ(item(sent, 0).rpc, 42);

    // two holes of 41, then one of 42, each request queued once
    core.ack(2, ack_of(1, 41, 0, 30, {1, 3, 4, 5, 6, 7}));
    core.ack(2, ack_of(1, 42, 1, 20, {2, 3, 4, 5, 6, 7}));
    core.submit(2, message(1, 43, 1));
    CHECK(core.resend_queue(1) == std::deque<uint16_t>({0, 1}));

    // one resend per RPC in turn, then new data shortest first
    sent = drain_data(core, 3, 1);
    CHECK(item(sent, 0).rpc == 41 && item(sent, 0).idx == 0 && item(sent, 0).flags == kFlagRetx);
    CHECK(item(sent, 1).rpc == 42 && item(sent, 1).idx == 1 && item(sent, 1).flags == kFlagRetx);
    CHECK(item(sent, 2).rpc == 41 && item(sent, 2).idx == 2 && item(sent, 2).flags == kFlagRetx);
    CHECK(item(sent, 3).rpc == 43 && item(sent, 3).flags == 0);
    CHECK(item(sent, 4).rpc == 42 && item(sent, 4).idx == 8);
    CHECK(core.resend_queue(1).empty());
}

TEST(resend_queue_drops_ended_rpcs) {
    Transport core;
    core.submit(0, message(2, 50, 10 * kMss));
    core.submit(0, message(2, 51, 3 * kMss));
    drain_data(core, 1, 2);
    core.ack(2, ack_of(2, 50, 0, 8, {1}));
    CHECK_EQ(core.resend_queue(2).size(), 1);

    // the RPC ends with its resend still queued, and the entry is dropped at the head
    core.ack(3, ack_of(2, 50, 0, 8, {}, kAckDone));
    Frame frame;
    CHECK(!core.pull(4, 2, frame));
    CHECK(core.resend_queue(2).empty());
    CHECK(!core.data_waiting(2));
}

TEST(transmit_hold_rule) {
    Transport core = with_buffers();
    core.submit(0, message(1, 30, 100 * kMss));
    core.data(0, packet(1, 5, 3 * kMss, 0, kFlagAckReq));
    Frame frame;
    CHECK(core.pull(1, 1, frame));
    CHECK(frame.kind == Frame::Kind::Data);
    CHECK(core.pull(749, 1, frame));
    CHECK(frame.kind == Frame::Kind::Data);
    CHECK(core.pull(750, 1, frame));
    CHECK(frame.kind == Frame::Kind::Control);
    CHECK_EQ(frame.entries.size(), 1);
    CHECK_EQ(frame.bytes, 64 + 14);
}

TEST(outbound_completion_queue) {
    Transport core;
    core.submit(0, message(9, 1, 100, 6));
    core.submit(0, message(200, 2, 100, 2));
    core.submit(0, message(9, 1, 100, 5));
    core.ack(1, ack_of(9, 1, 1, 1));
    Records out = core.take();

    // TX completions go to the submitting queue, not the peer's
    CHECK_EQ(out.completions.size(), 2);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxError);
    CHECK_EQ(item(out.completions, 0).queue, 5);
    CHECK(item(out.completions, 1).kind == CompletionKind::TxDone);
    CHECK_EQ(item(out.completions, 1).queue, 6);
    CHECK_EQ(core.counters().tx_submit_rejects, 1);
}

TEST(descriptor_waits_for_a_slot) {
    Config config;
    Transport core(config);
    for (uint32_t id = 0; id < kSlots; ++id)
        core.submit(0, message(static_cast<uint8_t>(id % 64), id, 3 * kMss));
    core.submit(0, message(1, 5000, 100));
    core.advance(1);
    CHECK_EQ(core.outbound_live(), kSlots);
    CHECK_EQ(core.descriptors_waiting(), 1);

    // no error while it waits, and it enters once an RPC completes
    core.advance(100);
    CHECK(core.take().completions.empty());
    core.ack(100, ack_of(7, 7, 3, 3));
    CHECK_EQ(core.descriptors_waiting(), 1);
    core.advance(101);
    CHECK_EQ(core.descriptors_waiting(), 0);
    CHECK_EQ(core.outbound_live(), kSlots);
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 1);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxDone);
    CHECK_EQ(core.counters().tx_submit_rejects, 0);
}

TEST(order_within_a_cycle) {
    Config config;
    Transport core = with_buffers(config);
    uint64_t tick = config.tick_div;
    uint32_t bytes = 3 * kMss;

    // an expiry in the cycle of a new packet loses to the packet
    core.data(0, packet(1, 9, bytes, 0));
    core.data(60 * tick, packet(1, 9, bytes, 1));
    core.advance(60 * tick + 1);
    CHECK_EQ(core.counters().rx_expiries, 0);

    // after a duplicate in that cycle the expiry still counts
    core.data(120 * tick, packet(1, 9, bytes, 1));
    core.advance(120 * tick + 1);
    CHECK_EQ(core.counters().rx_expiries, 1);
    Records out = core.take();
    CHECK_EQ(out.acks.size(), 2);

    // a grant raise of the cycle comes before its expiries
    core.data(180 * tick, packet(2, 4, 60 * kMss, 0));
    core.advance(180 * tick + 1);
    out = core.take();
    CHECK_EQ(out.acks.size(), 2);
    CHECK_EQ(item(out.acks, 0).entry.rpc, 4);
    CHECK_EQ(item(out.acks, 1).entry.rpc, 9);
}

TEST(registers_clamp) {
    Transport core;
    CHECK(core.set_register(0, "RTO", 5000));
    CHECK_EQ(core.config().rto, 255);
    CHECK(core.set_register(0, "RETRY_LIMIT", 9));
    CHECK_EQ(core.config().retry_limit, 6);
    CHECK(core.set_register(0, "GRANT_WINDOW", 0));
    CHECK_EQ(core.config().grant_window, 1);
    CHECK(core.set_register(0, "CTRL_HOLD", 64));
    CHECK_EQ(core.config().ctrl_hold, 63);
    CHECK(core.set_register(0, "LINGER", 300));
    CHECK_EQ(core.config().linger, 300);
    CHECK(!core.set_register(0, "UDP_PORT", 1));
}

TEST(link_down_ends_rpcs) {
    Config config;
    Transport core = with_buffers(config);
    uint64_t tick = config.tick_div;
    core.submit(0, message(2, 1, 5 * kMss));
    core.data(0, packet(2, 2, 5 * kMss, 0));
    core.set_link(1, 2, false);
    Frame frame;
    CHECK(!core.pull(2, 2, frame));
    core.advance(300 * tick);
    Records out = core.take();
    CHECK_EQ(out.completions.size(), 2);
    CHECK(item(out.completions, 0).kind == CompletionKind::TxError || item(out.completions, 1).kind == CompletionKind::TxError);
    CHECK(item(out.completions, 0).kind == CompletionKind::RxError || item(out.completions, 1).kind == CompletionKind::RxError);
    CHECK_EQ(core.counters().ack_drop_link_down, 3);
}

}  // namespace

int main(int argc, char** argv) {
    const char* only = argc > 1 ? argv[1] : nullptr;
    unsigned passed = 0, failed = 0;
    for (const Test& test : registry()) {
        if (only && std::strcmp(only, test.name) != 0)
            continue;
        failures_in_test = 0;
        std::printf("test %s\n", test.name);
        std::fflush(stdout);
        test.body();
        if (failures_in_test) {
            ++failed;
            std::printf("  FAIL %s\n", test.name);
        } else {
            ++passed;
            std::printf("  ok\n");
        }
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
