// Host model of the host link
#include "host_link.hpp"

#include <algorithm>
#include <cstdio>

namespace tb {

namespace {

constexpr unsigned kBitsPerFlit = 64;
constexpr unsigned kLockFlits = 64;
constexpr unsigned kUnackedLimit = 30;
constexpr uint64_t kReplayWaitFlits = 1024;
constexpr uint64_t kNakRepeatFlits = 32;
constexpr uint64_t kFallbackFlits = 16384;

}  // namespace

HostLink::HostLink(const HostLinkConfig& config, HostMemory& memory)
    : config_(config), memory_(memory), random_(config.seed) {
    origin_ = 50000;
}

void HostLink::error(const std::string& text) {
    if (errors.size() < 50)
        errors.push_back(text);
    if (log)
        log("host link error: " + text);
}

// Transmit pins

uint64_t HostLink::next_event() {
    if (pins_.empty() || pins_.size() < 4 * 11 * kBitsPerFlit)
        produce(pins_.empty() ? origin_ : pins_.top().time);
    return pins_.empty() ? UINT64_MAX : pins_.top().time;
}

void HostLink::drive(uint64_t now, uint8_t& rxc, uint16_t& rxd) {
    while (!pins_.empty() && pins_.top().time <= now) {
        PinEvent event = pins_.top();
        pins_.pop();
        if (event.lane < 0)
            rxc_ = event.value;
        else
            rxd_ = uint16_t((rxd_ & ~(1u << event.lane)) | (unsigned(event.value) << event.lane));
    }
    rxc = rxc_;
    rxd = rxd_;
}

void HostLink::produce(uint64_t now) {
    uint64_t horizon = now + 3 * kBitsPerFlit * config_.half_period_ps;
    while (origin_ + bits_scheduled_ * config_.half_period_ps < horizon)
        schedule_flit(build_flit(now));
}

void HostLink::schedule_flit(const Flit& flit) {
    std::uniform_int_distribution<int64_t> jitter(-int64_t(config_.jitter_ps), int64_t(config_.jitter_ps));
    for (unsigned w = 0; w < 16; ++w) {
        uint64_t word = flit.word(w);
        for (unsigned j = 0; j < 4; ++j) {
            uint64_t n = bits_scheduled_++;
            uint64_t t = origin_ + n * config_.half_period_ps;
            pins_.push({t, pin_order_++, -1, uint8_t((n & 1) == 0)});
            for (int lane = 0; lane < 10; ++lane) {
                uint8_t value = (word >> (4 * lane + 3 - j)) & 1;
                if (value == lane_last_[lane])
                    continue;
                lane_last_[lane] = value;
                int64_t edge = int64_t(t + config_.lane_skew_ps[lane]) + (config_.jitter_ps ? jitter(random_) : 0);
                pins_.push({uint64_t(edge), pin_order_++, lane, value});
            }
        }
    }
}

void HostLink::stop_clock(uint64_t now, uint64_t duration) {
    std::vector<PinEvent> kept;
    while (!pins_.empty()) {
        PinEvent event = pins_.top();
        pins_.pop();
        if (event.time >= now)
            event.time += duration;
        kept.push_back(event);
    }
    for (const PinEvent& event : kept)
        pins_.push(event);
    origin_ += duration;
    if (log)
        log("host link: forwarded clock stopped for " + std::to_string(duration / 1000) + " ns");
}

// Transmitter

Flit HostLink::data_flit(const FlitHeader& header, const std::array<uint64_t, 9>& payload) const {
    Flit flit;
    flit.set_header(header.pack());
    for (unsigned i = 0; i < 9; ++i)
        flit.set_payload(i, i < header.count ? payload[i] : 0);
    flit.seal();
    return flit;
}

Flit HostLink::build_flit(uint64_t now) {
    take_completions(now);
    ++counters_.flits_sent;

    // Lead-in before the first TRAIN flit
    uint64_t start = origin_ + bits_scheduled_ * config_.half_period_ps;
    if (config_.lead_in != LeadIn::None && start < config_.lead_in_end_ps)
        return lead_in_flit();

    // Forget the partner after a long loss of lock
    if (!rx_locked_ && ++unlocked_flits_ == kFallbackFlits)
        partner_locked_ = false;

    if (!partner_locked_) {
        tx_data_mode_ = false;
        ack_stall_flits_ = 0;
        ++counters_.train_flits_sent;
        return train_flit(!rx_locked_);
    }

    // Replay from ack+1 whenever data resumes after training
    if (!tx_data_mode_) {
        tx_data_mode_ = true;
        replay_next_ = 0;
    }

    // Hold the replay timer while no ack can arrive
    if (!rx_locked_ || replay_.empty()) {
        ack_stall_flits_ = 0;
    } else if (++ack_stall_flits_ >= kReplayWaitFlits) {
        ack_stall_flits_ = 0;
        replay_next_ = 0;
        ++counters_.replays_on_timer;
    }

    FlitHeader header;
    std::array<uint64_t, 9> payload{};
    if (replay_next_ < replay_.size()) {
        header = replay_[replay_next_].header;
        payload = replay_[replay_next_].payload;
        ++replay_next_;
        ++counters_.flits_replayed;
    } else {
        fill_new(header, payload);
    }
    header.ack = uint8_t(expected_ - 1);
    header.nak = nak_pending_;
    nak_pending_ = false;
    header.retrain = !rx_locked_;
    if (header.kind == FlitKind::Data)
        ++counters_.data_flits_sent;

    Flit flit = data_flit(header, payload);
    if (header.nak && corrupt_nak_out_ > 0) {
        --corrupt_nak_out_;
        ++corrupt_out_;
    }
    if (corrupt_out_ > 0) {
        --corrupt_out_;
        ++counters_.corrupted_sent;
        flit.bytes[4 + random_() % 72] ^= uint8_t(1u << (random_() % 8));
    }
    return flit;
}

// Unsequenced IDLE flits take no state, so only the ack varies
Flit HostLink::lead_in_flit() {
    if (config_.lead_in == LeadIn::ZeroLanes)
        return Flit();
    FlitHeader header;
    header.ack = uint8_t(random_());
    header.retrain = !rx_locked_;
    return data_flit(header, {});
}

void HostLink::fill_new(FlitHeader& header, std::array<uint64_t, 9>& payload) {
    header = FlitHeader();
    if (replay_.size() >= kUnackedLimit)
        return;

    unsigned count = 0;
    std::array<bool, kClasses> blocked{};
    while (count < 9) {
        if (current_next_ < current_words_.size()) {
            payload[count++] = current_words_[current_next_++];
            continue;
        }
        bool started = false;
        for (unsigned step = 0; step < kClasses && !started; ++step) {
            unsigned cls = (class_turn_ + step) % kClasses;
            if (pending_[cls].empty())
                continue;
            uint64_t need = pending_[cls].front().words.size();
            if (nic_credit_total_[cls] - host_used_[cls] < need) {
                blocked[cls] = true;
                continue;
            }
            host_used_[cls] += need;
            current_words_ = std::move(pending_[cls].front().words);
            current_next_ = 0;
            pending_[cls].pop_front();
            class_turn_ = (cls + 1) % kClasses;
            started = true;
        }
        if (!started)
            break;
    }

    for (unsigned cls = 0; cls < kClasses; ++cls)
        counters_.credit_stall_flits[cls] += blocked[cls];

    // Return one class of credits a flit
    for (unsigned step = 0; step < kClasses; ++step) {
        unsigned cls = (credit_turn_ + step) % kClasses;
        if (owed_[cls] == 0)
            continue;
        unsigned amount = owed_[cls] > 63 ? 63 : unsigned(owed_[cls]);
        owed_[cls] -= amount;
        host_granted_[cls] += amount;
        header.credit_class = uint8_t(cls);
        header.credits = uint8_t(amount);
        credit_turn_ = (cls + 1) % kClasses;
        break;
    }

    // A flit that only returns credits is a sequenced IDLE flit
    if (count == 0 && header.credits == 0)
        return;
    header.kind = count > 0 ? FlitKind::Data : FlitKind::Idle;
    counters_.words_sent += count;
    header.seq = next_seq_++;
    header.count = uint8_t(count);
    ReplayEntry entry;
    entry.header = header;
    entry.payload = payload;
    replay_.push_back(entry);
    replay_next_ = replay_.size();
}

void HostLink::take_completions(uint64_t now) {
    while (!due_.empty() && due_.front().due <= now) {
        TxnHeader request = due_.front().request;
        due_.pop_front();
        TxnHeader reply = request;
        reply.type = kTxnReadCompletion;
        Pending pending;
        pending.cls = 2;
        pending.words.push_back(reply.pack());
        uint64_t base = request.address & ~uint64_t(7);
        for (unsigned i = 0; i < request.length; ++i)
            pending.words.push_back(memory_.read_word(base + 8 * i));
        pending_[2].push_back(std::move(pending));
    }
}

// Answer the held reads ahead of every read still due
void HostLink::release_reads(uint64_t now) {
    for (auto it = held_.rbegin(); it != held_.rend(); ++it)
        due_.push_front({now, *it});
    held_.clear();
}

void HostLink::reg_write(uint16_t address, uint32_t data) {
    Pending pending;
    pending.cls = 0;
    pending.words.push_back(register_word(kTxnRegWrite, next_tag_++, address, data));
    pending_[0].push_back(std::move(pending));
}

uint8_t HostLink::reg_read(uint16_t address) {
    uint8_t tag = next_tag_++;
    Pending pending;
    pending.cls = 1;
    pending.words.push_back(register_word(kTxnRegRead, tag, address, 0));
    pending_[1].push_back(std::move(pending));
    return tag;
}

size_t HostLink::transactions_waiting() const {
    size_t count = due_.size() + (current_next_ < current_words_.size() ? 1 : 0);
    for (unsigned cls = 0; cls < kClasses; ++cls)
        count += pending_[cls].size();
    return count;
}

// Receiver

void HostLink::observe(uint64_t now, bool txc, uint16_t txd) {
    if (txc != last_txc_) {
        last_txc_ = txc;
        sample(now, txd);
    }
}

void HostLink::sample(uint64_t now, uint16_t bits) {
    last_sample_ = now;
    for (unsigned lane = 0; lane < 10; ++lane)
        lane_history_[lane] = (lane_history_[lane] << 1) | ((bits >> lane) & 1);

    if (!aligned_) {
        find_alignment();
        return;
    }
    if (++bit_in_word_ < 4)
        return;
    bit_in_word_ = 0;
    uint64_t word = 0;
    for (unsigned lane = 0; lane < 10; ++lane)
        word |= (lane_history_[lane] & 15) << (4 * lane);
    rx_flit_.set_word(word_index_, word);
    if (++word_index_ == 16) {
        word_index_ = 0;
        receive_flit(now, rx_flit_);
    }
}

bool HostLink::find_alignment() {
    uint64_t words[3] = {0, 0, 0};
    for (unsigned lane = 0; lane < 10; ++lane)
        for (unsigned k = 0; k < 3; ++k)
            words[k] |= ((lane_history_[lane] >> (8 - 4 * k)) & 15) << (4 * lane);

    // Frame on link words 0 to 2 of a TRAIN flit
    if ((words[0] & ~kTrainRetrainBit) != kTrainWord0 || words[1] != kTrainMarker || words[2] != kTrainFill)
        return false;
    for (unsigned k = 0; k < 3; ++k)
        rx_flit_.set_word(k, words[k]);
    word_index_ = 3;
    aligned_ = true;
    bit_in_word_ = 0;
    good_train_ = 0;
    return true;
}

void HostLink::gain_lock(uint64_t now) {
    rx_locked_ = true;
    ++counters_.locks;
    lock_time_ = now;
    unlocked_flits_ = 0;
    error_flits_.clear();
    if (log)
        log("host link: host receiver locked at " + std::to_string(now / 1000) + " ns");

    // Return the whole buffer after the first lock
    if (!ever_locked_) {
        ever_locked_ = true;
        for (unsigned cls = 0; cls < kClasses; ++cls)
            owed_[cls] = config_.host_buffer[cls];
    }

    // Replay from ack+1 after a relock
    replay_next_ = 0;
}

void HostLink::lose_lock(uint64_t now, const char* reason) {
    if (rx_locked_) {
        ++counters_.lock_losses;
        if (log)
            log(std::string("host link: host receiver lost lock (") + reason + ") at " +
                std::to_string(now / 1000) + " ns");
    }
    rx_locked_ = false;
    aligned_ = false;
    good_train_ = 0;
    unlocked_flits_ = 0;
    error_flits_.clear();
}

void HostLink::retrain_host() { lose_lock(last_sample_, "requested"); }

void HostLink::receive_flit(uint64_t now, const Flit& flit) {
    ++rx_flit_count_;
    ++counters_.flits_received;
    if (!nak_armed_ && rx_flit_count_ - nak_flit_ >= kNakRepeatFlits)
        nak_armed_ = true;

    FlitHeader header = FlitHeader::unpack(flit.header());
    bool good = flit.crc_good();
    bool train = header.kind == FlitKind::Train;

    // Injected line errors
    if (good && rx_locked_ && !train) {
        if (corrupt_in_ > 0) {
            --corrupt_in_;
            good = false;
        } else if (corrupt_sequenced_in_ > 0 && header.sequenced()) {
            --corrupt_sequenced_in_;
            ++counters_.sequenced_flits_corrupted;
            if (header.kind == FlitKind::Idle)
                ++counters_.credit_flits_corrupted;
            good = false;
        }
    }

    // Take the partner's lock state from every good header
    if (good) {
        partner_locked_ = !header.retrain;
        if (train) {
            ++counters_.partner_train_flits;
            if (header.retrain)
                ++counters_.partner_train_unlocked_flits;
            if (flit.bytes != train_flit(header.retrain).bytes) {
                char text[120];
                std::snprintf(text, sizeof text, "TRAIN flit with link word 0 0x%010llx differs from the pattern",
                              (unsigned long long)flit.word(0));
                error(text);
            }
        } else if (header.retrain) {
            ++counters_.partner_retrain_flits;
        }
    }

    if (!rx_locked_) {
        if (good && train && flit.bytes == train_flit(header.retrain).bytes) {
            if (++good_train_ >= kLockFlits)
                gain_lock(now);
        } else {
            good_train_ = 0;
            aligned_ = false;
        }
        return;
    }

    // A TRAIN flit with intact 0xCC words and a wrong marker means the word alignment has slipped
    if (train) {
        bool fill_intact = true;
        for (unsigned w = 2; w < 15; ++w)
            fill_intact = fill_intact && flit.word(w) == kTrainFill;
        if (fill_intact && flit.word(1) != kTrainMarker) {
            lose_lock(now, "TRAIN flit with a wrong marker");
            return;
        }
    }

    if (!good) {
        ++counters_.crc_errors;
        error_flits_.push_back(rx_flit_count_);
        while (!error_flits_.empty() && rx_flit_count_ - error_flits_.front() >= 256)
            error_flits_.pop_front();
        receive_error();
        if (error_flits_.size() >= 4)
            lose_lock(now, "4 CRC errors in 256 flits");
        return;
    }
    if (train)
        return;

    check_header(header);
    receive_header(now, header);
    if (!header.sequenced())
        return;

    // The NIC cannot have seen a later ack than the host's own
    uint8_t ahead = uint8_t(header.seq - uint8_t(expected_ - 1));
    if (ahead > kUnackedLimit && ahead < 128)
        error("NIC sent flit " + std::to_string(header.seq) + " with the host's ack at " +
              std::to_string(uint8_t(expected_ - 1)) + ", more than 30 unacknowledged");

    if (lose_in_ > 0) {
        --lose_in_;
        nak_suppressed_ = true;
        return;
    }

    if (header.seq == expected_) {
        ++expected_;
        nak_armed_ = true;
        nak_suppressed_ = false;
        if (recovering_) {
            recovering_ = false;
            counters_.longest_recovery_flits =
                std::max(counters_.longest_recovery_flits, rx_flit_count_ - recovery_start_);
        }
        if (header.kind == FlitKind::Data) {
            ++counters_.data_flits_accepted;
            counters_.words_received += header.count;
        } else
            ++counters_.credit_flits_accepted;
        if (header.credits != 0 && header.credit_class < kClasses)
            nic_credit_total_[header.credit_class] += header.credits;
        for (unsigned i = 0; i < header.count; ++i)
            receive_word(now, flit.payload(i));
    } else if (uint8_t(expected_ - header.seq - 1) < 128) {
        ++counters_.duplicates;
    } else {
        ++counters_.sequence_gaps;
        receive_error();
    }
}

// Answer a bad or early flit with one NAK, and again after 32 flit times
void HostLink::receive_error() {
    if (!recovering_) {
        recovering_ = true;
        recovery_start_ = rx_flit_count_;
    }
    if (!nak_armed_ || nak_suppressed_)
        return;
    nak_pending_ = true;
    nak_armed_ = false;
    nak_flit_ = rx_flit_count_;
    ++counters_.naks_sent;
}

void HostLink::check_header(const FlitHeader& header) {
    std::string what = "flit seq " + std::to_string(header.seq) + " with ";
    if (header.kind == FlitKind::Reserved)
        error("flit of reserved kind with a good CRC");
    else if (header.kind == FlitKind::Data && (header.count == 0 || header.count > 9))
        error("DATA " + what + std::to_string(header.count) + " payload words");
    else if (header.kind == FlitKind::Idle && header.count != 0)
        error("IDLE " + what + std::to_string(header.count) + " payload words");
    else if (header.kind == FlitKind::Idle && header.credits == 0 && header.seq != 0)
        error("IDLE " + what + "no credits, where only sequenced flits take a number");
    if (header.credits != 0 && header.credit_class >= kClasses)
        error(what + std::to_string(header.credits) + " credits of class 3");
}

void HostLink::receive_header(uint64_t now, const FlitHeader& header) {
    take_ack(header.ack);
    if (!header.nak)
        return;
    ++counters_.naks_received;
    if (ignore_naks_ > 0) {
        --ignore_naks_;
        ++counters_.naks_ignored;
        if (log)
            log("host link: NAK from the NIC ignored at " + std::to_string(now / 1000) + " ns");
        return;
    }
    ++counters_.replays_on_nak;
    replay_next_ = 0;
    if (log)
        log("host link: NAK from the NIC, replay from " + std::to_string(uint8_t(header.ack + 1)) + " at " +
            std::to_string(now / 1000) + " ns");
}

void HostLink::take_ack(uint8_t ack) {
    uint8_t last_sent = uint8_t(next_seq_ - 1);
    uint8_t ahead = uint8_t(ack - last_sent);
    if (ahead != 0 && ahead < 128) {
        error("ack " + std::to_string(ack) + " for a flit never sent (last sent " + std::to_string(last_sent) + ")");
        return;
    }
    if (replay_.empty())
        return;
    unsigned count = uint8_t(ack - replay_.front().header.seq) + 1u;
    if (count > replay_.size())
        return;
    replay_.erase(replay_.begin(), replay_.begin() + count);
    replay_next_ = replay_next_ > count ? replay_next_ - count : 0;
    ack_stall_flits_ = 0;
}

void HostLink::receive_word(uint64_t now, uint64_t word) {
    if (in_txn_) {
        txn_data_.push_back(word);
        if (txn_data_.size() < txn_.length)
            return;
        in_txn_ = false;
        uint64_t base = txn_.address & ~uint64_t(7);
        for (unsigned i = 0; i < txn_.length; ++i) {
            unsigned low = i == 0 ? txn_.first_lane : 0;
            unsigned high = i + 1 == txn_.length ? txn_.last_lane : 7;
            for (unsigned lane = low; lane <= high; ++lane)
                memory_.write_byte(base + 8 * i + lane, uint8_t(txn_data_[i] >> (8 * lane)));
        }
        writes.push_back({now, txn_, txn_data_});
        owed_[0] += 1 + txn_.length;
        return;
    }

    TxnHeader header = TxnHeader::unpack(word);
    unsigned cls;
    switch (header.type) {
    case kTxnMemWrite:
        cls = 0;
        if (header.first_lane != (header.address & 7))
            error("memory write with first byte lane " + std::to_string(header.first_lane) + " at address " +
                  std::to_string(header.address));
        if (header.length == 0) {
            writes.push_back({now, header, {}});
            owed_[0] += 1;
        } else {
            in_txn_ = true;
            txn_ = header;
            txn_data_.clear();
        }
        break;
    case kTxnMemRead:
        cls = 1;
        reads.push_back({now, header});
        if (hold_read && hold_read(header))
            held_.push_back(header);
        else
            due_.push_back({now + config_.read_latency_ps, header});
        owed_[1] += 1;
        header.length = 0;
        break;
    case kTxnRegReadResponse:
        cls = 2;
        responses.push_back({now, header.tag, uint16_t(word >> 32), uint32_t(word)});
        owed_[2] += 1;
        header.length = 0;
        break;
    default:
        error("transaction of unknown type " + std::to_string(header.type) + " from the NIC");
        return;
    }
    nic_used_[cls] += 1 + header.length;
    if (nic_used_[cls] <= host_granted_[cls])
        counters_.least_nic_credit[cls] = std::min(counters_.least_nic_credit[cls], host_granted_[cls] - nic_used_[cls]);
    if (nic_used_[cls] > host_granted_[cls])
        error("NIC used " + std::to_string(nic_used_[cls]) + " words of class " + std::to_string(cls) +
              " against " + std::to_string(host_granted_[cls]) + " granted");
}

}  // namespace tb
