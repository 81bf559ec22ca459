// Host model of the host link
#include "host_link.hpp"

#include <cstdio>

namespace tb {

namespace {

constexpr uint64_t kSpecMarker = 0xBBBBBBBBBBull;
constexpr uint64_t kFives = 0x5555555555ull;
constexpr uint64_t kTwelves = 0xCCCCCCCCCCull;
constexpr unsigned kBitsPerFlit = 64;
constexpr uint64_t kTrainFirst = 0x005555555555CCCCull;
constexpr uint64_t kTrainRest = 0xCCCCCCCCCCCCCCCCull;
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

Flit HostLink::train_flit(bool locked) const {
    Flit flit;
    if (config_.format == TrainFormat::Spec) {
        flit.set_word(0, kSpecMarker);
        flit.set_word(1, locked ? kFives : kTwelves);
        for (unsigned w = 2; w < 16; ++w)
            flit.set_word(w, kFives);
        return flit;
    }
    FlitHeader header;
    header.kind = FlitKind::Train;
    header.retrain = !locked;
    header.credit_class = 0;
    flit.set_header(header.pack());
    flit.set_payload(0, kTrainFirst);
    for (unsigned i = 1; i < 9; ++i)
        flit.set_payload(i, kTrainRest);
    flit.seal();
    return flit;
}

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

    bool send_data;
    if (!rx_locked_) {
        ++unlocked_flits_;
        send_data = partner_header_clear_ && unlocked_flits_ < kFallbackFlits;
    } else {
        send_data = !partner_train_unlocked_ && !partner_retrain_;
    }

    if (!send_data) {
        tx_data_mode_ = false;
        ++counters_.train_flits_sent;
        return train_flit(rx_locked_);
    }

    // Replay from ack+1 whenever data resumes after training
    if (!tx_data_mode_) {
        tx_data_mode_ = true;
        replay_next_ = 0;
    }

    if (!replay_.empty() && ++ack_stall_flits_ >= config_.replay_wait_flits) {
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
    if (corrupt_out_ > 0) {
        --corrupt_out_;
        ++counters_.corrupted_sent;
        flit.bytes[4 + random_() % 72] ^= uint8_t(1u << (random_() % 8));
    }
    return flit;
}

void HostLink::fill_new(FlitHeader& header, std::array<uint64_t, 9>& payload) {
    header = FlitHeader();
    if (replay_.size() >= config_.replay_depth)
        return;

    unsigned count = 0;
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
            if (nic_credit_total_[cls] - host_used_[cls] < need)
                continue;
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

    if (count == 0 && header.credits == 0)
        return;
    header.kind = FlitKind::Data;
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

    if (config_.format == TrainFormat::Spec) {
        if (words[0] != kFives || words[1] != kSpecMarker || (words[2] != kFives && words[2] != kTwelves))
            return false;
        rx_flit_.set_word(0, words[1]);
        rx_flit_.set_word(1, words[2]);
        word_index_ = 2;
    } else {
        uint64_t fixed = words[0] & ~(uint64_t(1) << 20);
        if (words[1] != kFives || words[2] != kTwelves || fixed != (uint64_t(2) << 38))
            return false;
        rx_flit_.set_word(0, words[0]);
        rx_flit_.set_word(1, words[1]);
        rx_flit_.set_word(2, words[2]);
        word_index_ = 3;
    }
    aligned_ = true;
    bit_in_word_ = 0;
    good_train_ = 0;
    return true;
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

void HostLink::retrain_host() { lose_lock(0, "requested"); }

void HostLink::receive_flit(uint64_t now, const Flit& flit) {
    ++rx_flit_count_;
    ++counters_.flits_received;

    // Classify training flits
    bool is_train = false;
    bool pattern_ok = false;
    bool train_unlocked = false;
    if (config_.format == TrainFormat::Spec) {
        is_train = flit.word(0) == kSpecMarker;
        pattern_ok = flit.word(1) == kFives || flit.word(1) == kTwelves;
        for (unsigned w = 2; w < 16; ++w)
            pattern_ok = pattern_ok && flit.word(w) == kFives;
        train_unlocked = flit.word(1) == kTwelves;
    } else {
        FlitHeader header = FlitHeader::unpack(flit.header());
        is_train = header.kind == FlitKind::Train && flit.crc_good();
        pattern_ok = flit.payload(0) == kTrainFirst;
        for (unsigned i = 1; i < 9; ++i)
            pattern_ok = pattern_ok && flit.payload(i) == kTrainRest;
        train_unlocked = header.retrain;
    }

    if (!rx_locked_) {
        if (is_train && pattern_ok) {
            partner_train_unlocked_ = train_unlocked;
            partner_retrain_ = false;
            if (++good_train_ >= config_.lock_flits) {
                rx_locked_ = true;
                ++counters_.locks;
                lock_time_ = now;
                error_flits_.clear();
                if (log)
                    log("host link: host receiver locked at " + std::to_string(now / 1000) + " ns");
                if (!ever_locked_) {
                    ever_locked_ = true;
                    for (unsigned cls = 0; cls < kClasses; ++cls)
                        owed_[cls] = config_.host_buffer[cls];
                }
            }
        } else {
            good_train_ = 0;
            aligned_ = false;
        }
        return;
    }

    if (is_train) {
        ++counters_.partner_train_flits;
        if (!pattern_ok) {
            lose_lock(now, "training flit with a broken pattern");
            return;
        }
        partner_train_unlocked_ = train_unlocked;
        partner_retrain_ = false;
        return;
    }

    bool good = flit.crc_good();
    if (good && corrupt_in_ > 0) {
        --corrupt_in_;
        good = false;
    }
    if (!good) {
        ++counters_.crc_errors;
        error_flits_.push_back(rx_flit_count_);
        while (!error_flits_.empty() && rx_flit_count_ - error_flits_.front() >= 256)
            error_flits_.pop_front();
        if (nak_armed_ && !nak_suppressed_) {
            nak_pending_ = true;
            nak_armed_ = false;
            ++counters_.naks_sent;
        }
        if (error_flits_.size() >= 4)
            lose_lock(now, "4 CRC errors in 256 flits");
        return;
    }

    FlitHeader header = FlitHeader::unpack(flit.header());
    if (header.kind == FlitKind::Reserved) {
        error("flit of reserved kind with a good CRC");
        return;
    }
    if (header.count > 9) {
        error("flit with " + std::to_string(header.count) + " payload words");
        return;
    }
    receive_header(now, header);

    bool sequenced = header.kind == FlitKind::Data;
    if (header.kind == FlitKind::Idle && (header.credits != 0 || header.count != 0 || header.seq != 0)) {
        if (counters_.sequenced_idle++ == 0 && !config_.accept_sequenced_idle)
            error("IDLE flit with sequence " + std::to_string(header.seq) + ", " +
                  std::to_string(header.credits) + " credits and " + std::to_string(header.count) +
                  " payload words, where credits ride only in DATA flits");
        sequenced = config_.accept_sequenced_idle && header.credits != 0;
    }
    if (!sequenced)
        return;

    if (lose_in_ > 0) {
        --lose_in_;
        nak_suppressed_ = true;
        return;
    }

    if (header.seq == expected_) {
        ++expected_;
        ++counters_.data_flits_accepted;
        nak_armed_ = true;
        nak_suppressed_ = false;
        if (header.credit_class < kClasses)
            nic_credit_total_[header.credit_class] += header.credits;
        for (unsigned i = 0; i < header.count; ++i)
            receive_word(now, flit.payload(i));
    } else if (uint8_t(expected_ - header.seq - 1) < 128) {
        ++counters_.duplicates;
    } else {
        ++counters_.sequence_gaps;
        if (nak_armed_ && !nak_suppressed_) {
            nak_pending_ = true;
            nak_armed_ = false;
            ++counters_.naks_sent;
        }
    }
}

void HostLink::receive_header(uint64_t now, const FlitHeader& header) {
    partner_train_unlocked_ = false;
    partner_retrain_ = header.retrain;
    partner_header_clear_ = !header.retrain;
    take_ack(header.ack);
    if (header.nak) {
        ++counters_.naks_received;
        ++counters_.replays_on_nak;
        replay_next_ = 0;
        if (log)
            log("host link: NAK from the NIC, replay from " + std::to_string(uint8_t(header.ack + 1)) + " at " +
                std::to_string(now / 1000) + " ns");
    }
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
    if (nic_used_[cls] > host_granted_[cls])
        error("NIC used " + std::to_string(nic_used_[cls]) + " words of class " + std::to_string(cls) +
              " against " + std::to_string(host_granted_[cls]) + " granted");
}

}  // namespace tb
