// Host model of the host link
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "flit.hpp"
#include "host_memory.hpp"

namespace tb {

// What the host drives before its first TRAIN flit after reset
enum class LeadIn : uint8_t { None, ZeroLanes, RandomIdle };

struct HostLinkConfig {
    uint64_t half_period_ps = 1667;
    std::array<uint64_t, 10> lane_skew_ps{};
    uint64_t jitter_ps = 200;
    uint64_t read_latency_ps = 2000000;
    // host receive buffers per class (MW, MR, RR) in words
    std::array<unsigned, kClasses> host_buffer{{512, 64, 64}};
    uint32_t seed = 1;
    LeadIn lead_in = LeadIn::None;
    // flits that start before this time carry the lead-in
    uint64_t lead_in_end_ps = 0;
};

struct MemWriteRecord {
    uint64_t time = 0;
    TxnHeader header;
    std::vector<uint64_t> data;
};

struct MemReadRecord {
    uint64_t time = 0;
    TxnHeader header;
};

struct RegisterResponse {
    uint64_t time = 0;
    uint8_t tag = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

struct HostLinkCounters {
    uint64_t flits_sent = 0;
    uint64_t train_flits_sent = 0;
    uint64_t data_flits_sent = 0;
    uint64_t flits_replayed = 0;
    uint64_t replays_on_nak = 0;
    uint64_t replays_on_timer = 0;
    uint64_t naks_sent = 0;
    uint64_t corrupted_sent = 0;
    uint64_t flits_received = 0;
    uint64_t crc_errors = 0;
    uint64_t sequence_gaps = 0;
    uint64_t duplicates = 0;
    uint64_t data_flits_accepted = 0;
    uint64_t credit_flits_accepted = 0;
    uint64_t sequenced_flits_corrupted = 0;
    uint64_t credit_flits_corrupted = 0;
    uint64_t longest_recovery_flits = 0;
    uint64_t naks_received = 0;
    uint64_t naks_ignored = 0;
    uint64_t locks = 0;
    uint64_t lock_losses = 0;
    uint64_t partner_train_flits = 0;
    uint64_t partner_train_unlocked_flits = 0;
    uint64_t partner_retrain_flits = 0;

    // occupancy and credits
    uint64_t words_sent = 0;
    uint64_t words_received = 0;
    std::array<uint64_t, kClasses> credit_stall_flits{};
    std::array<uint64_t, kClasses> least_nic_credit{{UINT64_MAX, UINT64_MAX, UINT64_MAX}};
};

class HostLink {
public:
    HostLink(const HostLinkConfig& config, HostMemory& memory);

    // pins: the harness applies the events of one time and reports every eval
    uint64_t next_event();
    void drive(uint64_t now, uint8_t& rxc, uint16_t& rxd);
    void observe(uint64_t now, bool txc, uint16_t txd);

    // host software
    void reg_write(uint16_t address, uint32_t data);
    uint8_t reg_read(uint16_t address);
    size_t transactions_waiting() const;

    // faults and link events
    void corrupt_outgoing(unsigned flits) { corrupt_out_ += flits; }
    void corrupt_incoming(unsigned flits) { corrupt_in_ += flits; }
    void corrupt_incoming_sequenced(unsigned flits) { corrupt_sequenced_in_ += flits; }
    void corrupt_outgoing_naks(unsigned flits) { corrupt_nak_out_ += flits; }
    // The flits are dropped and every NAK for them is lost, so only a replay timer recovers them.
    void lose_incoming(unsigned flits) { lose_in_ += flits; }
    void ignore_naks(unsigned count) { ignore_naks_ += count; }
    void stop_clock(uint64_t now, uint64_t duration);
    void retrain_host();

    // memory reads whose completions wait until release_reads
    std::function<bool(const TxnHeader&)> hold_read;
    void release_reads(uint64_t now);

    // state seen by tests
    bool locked() const { return rx_locked_; }
    bool data_mode() const { return tx_data_mode_; }
    bool partner_ready() const { return rx_locked_ && tx_data_mode_; }
    uint64_t lock_time() const { return lock_time_; }
    std::array<uint64_t, kClasses> credits_from_nic() const { return nic_credit_total_; }
    std::array<uint64_t, kClasses> credits_used() const { return host_used_; }
    size_t replay_outstanding() const { return replay_.size(); }
    const HostLinkCounters& counters() const { return counters_; }
    void clear_least_credit() { counters_.least_nic_credit.fill(UINT64_MAX); }

    std::vector<MemWriteRecord> writes;
    std::vector<MemReadRecord> reads;
    std::vector<RegisterResponse> responses;
    std::vector<std::string> errors;
    std::function<void(const std::string&)> log;

private:
    struct PinEvent {
        uint64_t time;
        uint64_t order;
        int lane;
        uint8_t value;
        bool operator>(const PinEvent& other) const {
            return time != other.time ? time > other.time : order > other.order;
        }
    };
    struct ReplayEntry {
        FlitHeader header;
        std::array<uint64_t, 9> payload{};
    };
    struct Pending {
        unsigned cls;
        std::vector<uint64_t> words;
    };
    struct DueCompletion {
        uint64_t due;
        TxnHeader request;
    };

    void error(const std::string& text);
    void schedule_flit(const Flit& flit);
    void produce(uint64_t now);
    Flit build_flit(uint64_t now);
    Flit lead_in_flit();
    Flit data_flit(const FlitHeader& header, const std::array<uint64_t, 9>& payload) const;
    void fill_new(FlitHeader& header, std::array<uint64_t, 9>& payload);
    void take_completions(uint64_t now);

    void sample(uint64_t now, uint16_t bits);
    bool find_alignment();
    void receive_flit(uint64_t now, const Flit& flit);
    void check_header(const FlitHeader& header);
    void receive_header(uint64_t now, const FlitHeader& header);
    void receive_error();
    void gain_lock(uint64_t now);
    void take_ack(uint8_t ack);
    void receive_word(uint64_t now, uint64_t word);
    void lose_lock(uint64_t now, const char* reason);

    HostLinkConfig config_;
    HostMemory& memory_;
    std::mt19937 random_;
    HostLinkCounters counters_;

    // transmit pins
    std::priority_queue<PinEvent, std::vector<PinEvent>, std::greater<PinEvent>> pins_;
    uint64_t pin_order_ = 0;
    uint64_t origin_ = 0;
    uint64_t bits_scheduled_ = 0;
    std::array<uint8_t, 10> lane_last_{};
    uint8_t rxc_ = 0;
    uint16_t rxd_ = 0;

    // transmitter state
    bool partner_locked_ = false;
    bool tx_data_mode_ = false;
    uint8_t next_seq_ = 0;
    std::deque<ReplayEntry> replay_;
    size_t replay_next_ = 0;
    uint64_t ack_stall_flits_ = 0;
    std::deque<Pending> pending_[kClasses];
    unsigned class_turn_ = 0;
    std::vector<uint64_t> current_words_;
    size_t current_next_ = 0;
    std::array<uint64_t, kClasses> nic_credit_total_{};
    std::array<uint64_t, kClasses> host_used_{};
    std::array<uint64_t, kClasses> owed_{};
    unsigned credit_turn_ = 0;
    bool nak_pending_ = false;
    unsigned corrupt_out_ = 0;
    unsigned corrupt_nak_out_ = 0;
    uint8_t next_tag_ = 0;
    std::deque<DueCompletion> due_;
    std::vector<TxnHeader> held_;

    // receiver state
    std::array<uint64_t, 10> lane_history_{};
    bool last_txc_ = false;
    uint64_t last_sample_ = 0;
    bool aligned_ = false;
    unsigned bit_in_word_ = 0;
    unsigned word_index_ = 0;
    Flit rx_flit_;
    bool rx_locked_ = false;
    bool ever_locked_ = false;
    unsigned good_train_ = 0;
    uint64_t lock_time_ = 0;
    uint64_t unlocked_flits_ = 0;
    std::deque<uint64_t> error_flits_;
    uint64_t rx_flit_count_ = 0;
    uint8_t expected_ = 0;
    bool nak_armed_ = true;
    uint64_t nak_flit_ = 0;
    bool recovering_ = false;
    uint64_t recovery_start_ = 0;
    bool nak_suppressed_ = false;
    unsigned corrupt_in_ = 0;
    unsigned corrupt_sequenced_in_ = 0;
    unsigned lose_in_ = 0;
    unsigned ignore_naks_ = 0;

    // transaction stream from the NIC
    bool in_txn_ = false;
    TxnHeader txn_;
    std::vector<uint64_t> txn_data_;
    std::array<uint64_t, kClasses> nic_used_{};
    std::array<uint64_t, kClasses> host_granted_{};
};

}  // namespace tb
