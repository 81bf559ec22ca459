// Havelock transport model
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <string>
#include <vector>

namespace hv {

// device constants
constexpr unsigned kPorts = 4;
constexpr unsigned kQueues = 8;
constexpr unsigned kPeers = 256;
constexpr unsigned kSlots = 2048;
constexpr unsigned kRing = 128;
constexpr unsigned kMss = 1456;
constexpr uint32_t kMaxMessageBytes = 16777215;
constexpr unsigned kBuckets = 512;
constexpr unsigned kWays = 4;
constexpr unsigned kStashSize = 16;
constexpr unsigned kInlineBytes = 16;
constexpr unsigned kWheelBuckets = 256;
constexpr unsigned kSetSize = 8;
constexpr unsigned kSizeClasses = 17;
constexpr unsigned kRxExpiryLimit = 4;
constexpr unsigned kNewPacketsPerAck = 8;
constexpr unsigned kMaxEntriesPerFrame = 63;
constexpr unsigned kControlQueueDepth = 128;

// CTRL_HOLD's age field of 255 us in core cycles
constexpr unsigned kMaxCtrlAge = 23906;

// frame sizes in bytes
constexpr unsigned kFrameOverhead = 62;
constexpr unsigned kMinFrame = 64;
constexpr unsigned kMaxFrame = 1518;
constexpr unsigned kPreambleAndGap = 20;
constexpr unsigned kEntryBytes = 16;
constexpr unsigned kBitmapBytes = 16;

// header flags
constexpr uint8_t kFlagAckReq = 0x01;
constexpr uint8_t kFlagRetx = 0x02;

// acknowledgment entry flags
constexpr uint8_t kAckHasBitmap = 0x01;
constexpr uint8_t kAckAbort = 0x02;
constexpr uint8_t kAckDone = 0x04;

// 16-bit packet index arithmetic
inline bool serial_after(uint16_t a, uint16_t b) {
    uint16_t d = static_cast<uint16_t>(a - b);
    return d != 0 && d < 0x8000;
}
inline uint16_t serial_max(uint16_t a, uint16_t b) { return serial_after(a, b) ? a : b; }

inline uint32_t packets_for(uint32_t bytes) { return (bytes + kMss - 1) / kMss; }
inline uint32_t packet_offset(uint16_t idx) { return static_cast<uint32_t>(idx) * kMss; }
uint16_t packet_length(uint32_t message_bytes, uint16_t idx);

// 128-bit ring bitmap, bit n is ring position n
struct Bitmap {
    uint64_t lo = 0;
    uint64_t hi = 0;

    bool test(unsigned pos) const { return pos < 64 ? (lo >> pos) & 1 : (hi >> (pos - 64)) & 1; }
    void set(unsigned pos) { (pos < 64 ? lo : hi) |= uint64_t(1) << (pos & 63); }
    void clear(unsigned pos) { (pos < 64 ? lo : hi) &= ~(uint64_t(1) << (pos & 63)); }
    bool any() const { return lo || hi; }
    unsigned count() const;

    Bitmap operator&(const Bitmap& o) const { return {lo & o.lo, hi & o.hi}; }
    Bitmap operator|(const Bitmap& o) const { return {lo | o.lo, hi | o.hi}; }
    Bitmap operator~() const { return {~lo, ~hi}; }
    bool operator==(const Bitmap& o) const { return lo == o.lo && hi == o.hi; }
    bool operator!=(const Bitmap& o) const { return !(*this == o); }

    // ring positions of packets first .. end-1, empty when end is not after first
    static Bitmap ring(uint16_t first, uint16_t end);

    // distance from start to the first clear (or set) position in ring order, 128 if none
    unsigned first_clear_from(uint16_t start) const;
    unsigned first_set_from(uint16_t start) const;

    // distance from start to the highest set position in ring order, -1 if empty
    int last_set_from(uint16_t start) const;

    // 32 hex digits, position 127 first
    std::string hex() const;
    static bool parse_hex(const std::string& text, Bitmap& out);
};

// hashes of the lookup and the done table
uint32_t crc32_bytes(const uint8_t* data, unsigned length, uint32_t crc = 0xFFFFFFFFu);
uint32_t key_crc(uint64_t key);
inline uint64_t make_key(uint8_t peer, uint32_t rpc) { return (uint64_t(peer) << 32) | rpc; }
inline unsigned table0_bucket(uint32_t crc) { return crc & 0x1FF; }
inline unsigned table1_bucket(uint32_t crc) { return (crc >> 16) & 0x1FF; }
inline unsigned done0_bucket(uint32_t crc) { return (crc >> 9) & 0x1FF; }
inline unsigned done1_bucket(uint32_t crc) { return (crc >> 23) & 0x1FF; }

// (peer, RPC id) to slot
//
// An insert goes to the table whose bucket holds fewer keys (table 0 on a tie),
// into its lowest free way. With both buckets full it takes the lowest free stash
// entry, and with the stash full it is dropped and counted. Keys never move.
class Lookup {
public:
    enum class Place : uint8_t { Table0, Table1, Stash, None };
    struct Location {
        Place place = Place::None;
        uint16_t bucket = 0;
        uint8_t way = 0;
    };

    // the stash size is a parameter only so that the fill run can compare sizes
    explicit Lookup(unsigned stash_size = kStashSize);
    bool find(uint64_t key, uint16_t& slot, Location* where = nullptr) const;
    bool insert(uint64_t key, uint16_t slot, Location* where = nullptr);
    bool erase(uint64_t key);

    unsigned live() const { return live_; }
    unsigned stash_size() const { return static_cast<unsigned>(stash_.size()); }
    unsigned stash_used() const { return stash_used_; }
    unsigned stash_high_water() const { return stash_high_water_; }
    uint64_t insert_drops() const { return insert_drops_; }

private:
    struct Way {
        bool valid = false;
        uint64_t key = 0;
        uint16_t slot = 0;
    };
    std::vector<Way> table0_;
    std::vector<Way> table1_;
    std::vector<Way> stash_;
    unsigned live_ = 0;
    unsigned stash_used_ = 0;
    unsigned stash_high_water_ = 0;
    uint64_t insert_drops_ = 0;
};

// finished RPCs, kept for the linger time
//
// Two tables of 512 buckets x 4 ways, table 0 on c[17:9] and table 1 on c[31:23].
// A way is live while (tick - stamp) < LINGER. An insert goes to the bucket with
// fewer live ways (table 0 on a tie), into its lowest way that is empty or expired.
// Only when both buckets are full is the oldest of their eight entries replaced,
// table 0 and the lower way first on equal stamps, and that counts as an early
// eviction.
class DoneTable {
public:
    struct Entry {
        bool valid = false;
        uint64_t key = 0;
        uint16_t count = 0;
        bool abort = false;
        uint64_t stamp = 0;
    };
    struct Location {
        uint8_t table = 0;
        uint16_t bucket = 0;
        uint8_t way = 0;
    };

    DoneTable();
    bool find(uint64_t key, uint64_t tick, uint32_t linger, Entry& out) const;
    Location insert(uint64_t key, uint16_t count, bool abort, uint64_t tick, uint32_t linger);
    unsigned live(uint64_t tick, uint32_t linger) const;

    uint64_t inserts() const { return inserts_; }
    uint64_t early_evictions() const { return early_evictions_; }

private:
    Entry* bucket(unsigned table, unsigned index) { return &ways_[(table * kBuckets + index) * kWays]; }
    std::vector<Entry> ways_;
    uint64_t inserts_ = 0;
    uint64_t early_evictions_ = 0;
};

// timer wheel with one entry per slot
//
// A bucket is a list, and a push puts an entry at its front. An arm of a slot
// without an entry pushes one onto bucket (deadline mod 256). An arm of a slot
// that has one rewrites its deadline in place, and the entry keeps its position.
// A cancel only marks it. In tick T, bucket (T mod 256) is detached and visited
// front to back: a cancelled entry is removed, an entry whose deadline is T
// fires and is removed, and any other entry is pushed onto the bucket of its
// deadline. Expiries of one tick therefore come out newest push first. Each
// wheel uses one timeout, so the deadlines of a slot never decrease and the
// entry is always walked no later than its deadline. An arm that would move a
// deadline earlier throws.
class TimerWheel {
public:
    explicit TimerWheel(unsigned slots);
    void arm(uint16_t slot, uint64_t deadline);
    void cancel(uint16_t slot);
    void expire(uint64_t tick, std::vector<uint16_t>& fired);
    bool armed(uint16_t slot) const { return armed_[slot]; }
    uint64_t deadline(uint16_t slot) const { return deadline_[slot]; }
    size_t pending() const { return linked_count_; }

    // slots of a bucket from its front
    std::vector<uint16_t> bucket_order(unsigned bucket) const;

private:
    // each list is stored back to front, so a push is a push_back
    std::vector<std::vector<uint16_t>> buckets_;
    std::vector<bool> armed_;
    std::vector<bool> linked_;
    std::vector<uint64_t> deadline_;
    size_t linked_count_ = 0;
};

// shortest remaining first, the four ports of one engine
//
// Per port a sorted set of up to 8 entries on (key, slot) and FIFO lists by size
// class, the bit length of the key (1 to 16). An update carries the RPC's
// remaining packets as the key, or 0 when the RPC is not eligible. The steps of
// an update of slot s for port q, in order:
//   a. s in the set of another port leaves it, and that set is refilled.
//   b. s waiting in a list of another port with a non-zero key is unlinked.
//   c. the key of s is stored.
//   d. s in the set of q leaves it and, with a non-zero key, enters again at its
//      new place.
//   e. s waiting in a list keeps its place and its class. A waiting slot whose
//      key is 0 is dropped when it reaches the head of its list (stale).
//   f. otherwise, with a non-zero key, s enters the set if it has fewer than 8
//      entries or if s sorts before its last entry, which then goes to the tail
//      of its class list. If s does not enter, it goes to the tail of its own.
// A set with fewer than 8 entries takes the head of its lowest non-empty class,
// one slot at a time, before anything else happens. In grant mode a served entry
// leaves the set until its next update. In transmit mode a serve changes
// nothing, and the entry stays until an update removes it.
class SrfScheduler {
public:
    enum class Mode : uint8_t { Grant, Transmit };
    explicit SrfScheduler(Mode mode);
    void update(uint16_t slot, unsigned port, uint16_t remaining, bool eligible);
    bool empty(unsigned port) const { return sets_[port].empty(); }
    uint16_t head(unsigned port) const { return sets_[port].front().slot; }
    uint16_t serve(unsigned port);
    bool in_set(uint16_t slot) const { return records_[slot].in_set; }
    bool waiting(uint16_t slot) const { return records_[slot].linked; }
    std::vector<uint16_t> set_order(unsigned port) const;
    size_t waiting_count(unsigned port) const;
    uint64_t stale() const { return stale_; }

private:
    struct SetEntry {
        uint16_t key;
        uint16_t slot;
    };
    struct Record {
        uint16_t key = 0;
        bool in_set = false;
        uint8_t set_port = 0;
        bool linked = false;
        uint8_t list_port = 0;
        uint8_t list_class = 0;
    };
    static unsigned class_of(uint16_t key);
    static bool before(const SetEntry& a, const SetEntry& b);
    void enter(unsigned port, uint16_t slot);
    void leave(uint16_t slot);
    void append(unsigned port, uint16_t slot);
    void unlink(uint16_t slot);
    void refill(unsigned port);

    Mode mode_;
    std::array<std::vector<SetEntry>, kPorts> sets_;
    std::array<std::array<std::deque<uint16_t>, kSizeClasses>, kPorts> lists_;
    std::vector<Record> records_;
    uint64_t stale_ = 0;
};

struct AckEntry {
    uint8_t flags = 0;
    uint16_t base = 0;
    uint32_t rpc = 0;
    uint16_t grant = 0;
    Bitmap bitmap;

    unsigned wire_bytes() const { return kEntryBytes + ((flags & kAckHasBitmap) ? kBitmapBytes : 0); }
    bool operator==(const AckEntry& o) const {
        return flags == o.flags && base == o.base && rpc == o.rpc && grant == o.grant && bitmap == o.bitmap;
    }
};

struct ControlFrame {
    uint8_t peer = 0;
    std::vector<AckEntry> entries;
    unsigned bytes() const;
};

// per-port control queue with per-peer merging
class ControlQueue {
public:
    bool push(uint8_t peer, const AckEntry& entry, uint64_t cycle);
    bool pick(uint64_t cycle, bool data_waiting, unsigned hold, unsigned age, ControlFrame& frame);
    void clear();
    size_t size() const { return queue_.size(); }
    bool full() const { return queue_.size() >= kControlQueueDepth; }
    size_t high_water() const { return high_water_; }

private:
    struct Queued {
        uint8_t peer;
        AckEntry entry;
        uint64_t cycle;
    };
    std::deque<Queued> queue_;
    std::array<unsigned, kPeers> per_peer_{};
    size_t high_water_ = 0;
};

// registers and peer table
struct PeerInfo {
    bool valid = true;
    uint8_t port = 0;
    uint8_t queue = 0;
};

struct Config {
    uint32_t unscheduled = 8;
    uint32_t grant_window = 32;
    uint32_t rto = 40;
    uint32_t retry_limit = 5;
    uint32_t rx_inactivity = 60;
    uint32_t linger = 300;
    uint32_t tick_div = 94;
    uint32_t ctrl_hold = 16;

    // the register's 8 us in core cycles
    uint32_t ctrl_age = 750;
    std::array<PeerInfo, kPeers> peers;

    Config();
    bool set(const std::string& name, uint32_t value);
};

// events into the core
struct DataEvent {
    uint8_t port = 0;
    uint8_t peer = 0;
    uint8_t flags = 0;
    uint32_t rpc = 0;
    uint16_t idx = 0;
    uint32_t offset = 0;
    uint32_t message_bytes = 0;
    uint16_t message_packets = 0;
    uint16_t length = 0;
    uint16_t handle = 0;
};

struct AckEvent {
    uint8_t port = 0;
    uint8_t peer = 0;
    uint8_t flags = 0;
    uint32_t rpc = 0;
    uint16_t base = 0;
    uint16_t grant = 0;
    Bitmap bitmap;
};

struct Descriptor {
    uint8_t queue = 0;
    uint8_t peer = 0;
    uint8_t flags = 0;
    uint16_t message_packets = 0;
    uint32_t rpc = 0;
    uint32_t message_bytes = 0;
    uint16_t buffer = 0;
};

// outputs of the core
enum class CompletionKind : uint8_t { RxDone = 0, TxDone = 1, RxError = 2, TxError = 3 };
const char* completion_name(CompletionKind kind);

struct AckRecord {
    uint64_t cycle = 0;
    uint8_t port = 0;
    uint8_t peer = 0;
    AckEntry entry;
};

struct SendRecord {
    uint64_t cycle = 0;
    uint8_t port = 0;
    uint8_t peer = 0;
    uint8_t flags = 0;
    uint32_t rpc = 0;
    uint16_t idx = 0;
    uint32_t offset = 0;
    uint16_t length = 0;
    uint32_t message_bytes = 0;
    uint16_t message_packets = 0;
    uint16_t slot = 0;
};

struct CompletionRecord {
    uint64_t cycle = 0;
    CompletionKind kind = CompletionKind::RxDone;
    uint8_t queue = 0;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t buffer = 0;
    uint8_t inline_bytes = 0;
};

struct PlacementRecord {
    uint64_t cycle = 0;
    bool place = false;
    uint8_t port = 0;
    uint16_t handle = 0;
    uint16_t length = 0;
    uint32_t offset = 0;
    uint16_t buffer = 0;
    uint16_t slot = 0;

    // the mover hands the payload of a message of at most 16 bytes to the queue engine
    bool inline_payload() const { return place && offset == 0 && length <= kInlineBytes; }
};

struct Records {
    std::vector<AckRecord> acks;
    std::vector<SendRecord> sends;
    std::vector<CompletionRecord> completions;
    std::vector<PlacementRecord> placements;

    bool empty() const { return acks.empty() && sends.empty() && completions.empty() && placements.empty(); }
    void clear();
};

// one frame handed to a port's transmit path
struct Frame {
    enum class Kind : uint8_t { Data, Control } kind = Kind::Data;
    uint8_t port = 0;
    uint8_t peer = 0;
    SendRecord data;
    std::vector<AckEntry> entries;
    unsigned bytes = 0;
};

struct Counters {
    uint64_t rx_events = 0;
    uint64_t rx_new_rpcs = 0;
    uint64_t rx_placed = 0;
    uint64_t rx_duplicates = 0;
    uint64_t rx_outside_window = 0;
    uint64_t rx_malformed = 0;
    uint64_t rx_bad_peer = 0;
    uint64_t rx_done_hits = 0;
    uint64_t rx_drop_no_slot = 0;
    uint64_t rx_drop_no_buffer = 0;
    uint64_t rx_drop_no_lookup = 0;
    uint64_t rx_expiries = 0;
    uint64_t rx_aborts = 0;
    uint64_t rx_buffer_aborts = 0;
    uint64_t grants = 0;
    uint64_t ack_entries = 0;
    uint64_t ack_drop_link_down = 0;
    uint64_t ack_drop_queue_full = 0;
    uint64_t control_frames = 0;
    uint64_t tx_submits = 0;
    uint64_t tx_submit_rejects = 0;
    uint64_t tx_submit_waits = 0;
    uint64_t tx_packets = 0;
    uint64_t tx_retransmits = 0;
    uint64_t tx_acks = 0;
    uint64_t tx_ack_unknown = 0;
    uint64_t tx_timeouts = 0;
    uint64_t tx_errors = 0;
};

// the transport core as seen from its event interface
class Transport {
public:
    explicit Transport(const Config& config = Config());

    // inputs, each with the core cycle it enters at (never decreasing)
    void data(uint64_t cycle, const DataEvent& event);
    void ack(uint64_t cycle, const AckEvent& event);
    void submit(uint64_t cycle, const Descriptor& descriptor);
    void post_buffer(uint64_t cycle, unsigned queue, uint16_t buffer, uint32_t size);
    void set_link(uint64_t cycle, unsigned port, bool up);
    bool set_register(uint64_t cycle, const std::string& name, uint32_t value);
    void advance(uint64_t cycle);

    // the port's transmit path takes its next frame
    bool pull(uint64_t cycle, unsigned port, Frame& frame);
    // a data frame of the RPC has left the port's wire
    void depart(uint64_t cycle, uint8_t peer, uint32_t rpc);
    // a data frame of the RPC was lost in a transmit reset of its port
    void lose(uint64_t cycle, uint8_t peer, uint32_t rpc);
    bool data_waiting(unsigned port) const { return !resend_queue_[port].empty() || !tx_sched_.empty(port); }
    bool control_waiting(unsigned port) const { return control_[port].size() != 0; }

    Records& records() { return records_; }
    Records take();
    const Counters& counters() const { return counters_; }
    const Config& config() const { return config_; }
    uint64_t cycle() const { return now_; }
    uint64_t tick() const { return tick_; }

    const Lookup& inbound_lookup() const { return in_lookup_; }
    const Lookup& outbound_lookup() const { return out_lookup_; }
    const DoneTable& done_table() const { return done_; }
    const ControlQueue& control_queue(unsigned port) const { return control_[port]; }
    unsigned inbound_live() const { return kSlots - static_cast<unsigned>(in_free_.size()); }
    unsigned outbound_live() const { return kSlots - static_cast<unsigned>(out_free_.size()); }
    size_t buffers_posted(unsigned queue) const { return buffers_[queue].size(); }
    size_t descriptors_waiting() const { return waiting_.size(); }
    const SrfScheduler& grant_scheduler() const { return grant_sched_; }
    const SrfScheduler& transmit_scheduler() const { return tx_sched_; }
    const std::deque<uint16_t>& resend_queue(unsigned port) const { return resend_queue_[port]; }
    // data frames of a live outbound RPC not yet reported as departed or lost, 0 for any other
    unsigned held_packets(uint8_t peer, uint32_t rpc) const;

private:
    struct InSlot {
        bool live = false;
        uint8_t peer = 0;
        uint8_t port = 0;
        uint8_t queue = 0;
        uint32_t rpc = 0;
        uint32_t message_bytes = 0;
        uint16_t message_packets = 0;
        uint16_t base = 0;
        uint16_t grant = 0;
        uint16_t buffer = 0;
        uint8_t fresh = 0;
        uint8_t expiries = 0;
        Bitmap received;
    };

    struct Range {
        uint16_t first;
        uint16_t end;
        uint8_t flags;
    };

    struct OutSlot {
        bool live = false;
        uint8_t peer = 0;
        uint8_t port = 0;
        uint8_t queue = 0;
        uint32_t rpc = 0;
        uint32_t message_bytes = 0;
        uint16_t message_packets = 0;
        uint16_t base = 0;
        uint16_t grant = 0;
        uint16_t next_new = 0;
        uint16_t retx_mark = 0;
        uint16_t buffer = 0;
        uint32_t retries = 0;
        // data frames sent and not yet reported as departed or lost
        uint32_t inside = 0;
        Bitmap acked;
        std::deque<Range> retransmit;
    };

    struct Buffer {
        uint16_t handle;
        uint32_t size;
    };

    // time
    void sync(uint64_t cycle);
    void end_cycle();
    bool grant_ready() const;
    void serve_grant();

    // inbound
    bool well_formed(const DataEvent& event) const;
    void place(const DataEvent& event, bool keep, uint16_t buffer, uint16_t slot);
    void queue_ack(uint8_t port, uint8_t peer, const AckEntry& entry);
    AckEntry in_state(const InSlot& slot) const;
    void ack_inbound(uint16_t slot);
    void update_grant_candidate(uint16_t slot);
    void finish_inbound(uint16_t slot, CompletionKind kind);
    void abort_oversize(const DataEvent& event, const PeerInfo& peer, const Buffer& buffer);
    void inbound_expiry(uint16_t slot);

    // outbound
    void extract_holes(OutSlot& slot);
    void trim_retransmits(OutSlot& slot);
    bool is_acked(const OutSlot& slot, uint16_t idx) const;
    bool new_data_allowed(const OutSlot& slot) const;
    void update_transmit_candidate(uint16_t slot);
    bool send_for(uint16_t slot, Frame& frame);
    void finish_outbound(uint16_t slot, CompletionKind kind);
    void outbound_expiry(uint16_t slot);
    bool release_held(uint64_t cycle, uint8_t peer, uint32_t rpc, uint16_t& index);
    bool send_retransmit(uint16_t slot, Frame& frame);
    void emit_data(uint16_t slot, uint16_t idx, uint8_t flags, Frame& frame);
    void admit_descriptors();
    bool admit(const Descriptor& descriptor);
    void reject_submit(const Descriptor& descriptor);

    Config config_;
    uint64_t now_ = 0;
    uint64_t tick_ = 0;
    uint32_t divider_ = 0;
    bool tick_started_ = true;

    std::vector<InSlot> in_;
    std::vector<OutSlot> out_;
    std::deque<uint16_t> in_free_;
    std::deque<uint16_t> out_free_;
    Lookup in_lookup_;
    Lookup out_lookup_;
    DoneTable done_;
    TimerWheel in_wheel_;
    TimerWheel out_wheel_;
    std::array<std::deque<Buffer>, kQueues> buffers_;
    std::deque<Descriptor> waiting_;

    SrfScheduler grant_sched_{SrfScheduler::Mode::Grant};
    SrfScheduler tx_sched_{SrfScheduler::Mode::Transmit};

    // slots with a resend pending, each at most once in all four queues
    std::array<std::deque<uint16_t>, kPorts> resend_queue_;
    std::vector<bool> resend_queued_;
    std::array<ControlQueue, kPorts> control_;
    std::array<bool, kPorts> link_up_{{true, true, true, true}};
    unsigned grant_turn_ = 0;

    std::vector<uint16_t> fired_;
    Records records_;
    Counters counters_;
};

}  // namespace hv
