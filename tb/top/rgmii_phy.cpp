// RGMII PHY model
#include "rgmii_phy.hpp"

#include <algorithm>

namespace tb {

namespace {

constexpr double kPeriodPs = 8000.0;
constexpr uint8_t kStatusUp = 0xD;
constexpr uint8_t kStatusDown = 0xC;

}  // namespace

RgmiiPhy::RgmiiPhy(unsigned port, const PhyConfig& config)
    : port_(port), config_(config), random_(config.seed), ppm_(config.ppm) {
    edge_ = double(config.start_ps) + kPeriodPs / 4.0;
    next_time_ = config.start_ps;
    gap_ = config.min_gap;
}

void RgmiiPhy::error(const std::string& text) {
    if (on_error)
        on_error("port " + std::to_string(port_) + " PHY: " + text);
}

void RgmiiPhy::send(const Bytes& frame, bool rx_error) { queue_.push_back({frame, rx_error}); }

// Load the byte for the next clock period
void RgmiiPhy::next_byte() {
    ++counters_.byte_times;
    if (wire_at_ < wire_.size()) {
        byte_ = wire_[wire_at_++];
        dv_ = true;
        er_ = wire_error_ && wire_at_ == wire_.size() / 2;
        ++counters_.busy_byte_times;
        if (wire_at_ == wire_.size()) {
            last_byte_pending_ = true;
            gap_ = 0;
        }
        return;
    }

    dv_ = false;
    er_ = false;
    if (gap_ < config_.min_gap || queue_.empty() || !link_up_) {
        if (gap_ < config_.min_gap)
            ++counters_.gap_byte_times;
        ++gap_;
        byte_ = link_up_ ? uint8_t(kStatusUp | (kStatusUp << 4)) : uint8_t(kStatusDown | (kStatusDown << 4));
        while (!link_up_ && !queue_.empty()) {
            queue_.pop_front();
            ++counters_.frames_dropped_link_down;
        }
        return;
    }

    // Preamble and SFD, then the frame
    wire_.assign(7, 0x55);
    wire_.push_back(0xD5);
    wire_.insert(wire_.end(), queue_.front().bytes.begin(), queue_.front().bytes.end());
    wire_error_ = queue_.front().error;
    frame_bytes_ = queue_.front().bytes.size();
    queue_.pop_front();
    wire_at_ = 0;
    ++counters_.frames_sent;
    byte_ = wire_[wire_at_++];
    dv_ = true;
    ++counters_.busy_byte_times;
}

void RgmiiPhy::drive(uint64_t now, uint8_t& rxc, uint8_t& rx_ctl, uint16_t& rxd) {
    while (!clock_stopped_ && next_time_ <= now) {
        // Each period: data before the rising edge, rise, data before the falling edge, fall
        double half = kPeriodPs * (1.0 + ppm_ * 1e-6) / 2.0;
        switch (phase_) {
        case 0:
            next_byte();
            data_ = byte_ & 15;
            ctl_ = dv_;
            next_time_ = uint64_t(edge_ + 0.5);
            break;
        case 1:
            rxc_ = true;
            edge_ += half;
            next_time_ = uint64_t(edge_ - half / 2.0 + 0.5);
            break;
        case 2:
            data_ = byte_ >> 4;
            ctl_ = dv_ != er_;
            next_time_ = uint64_t(edge_ + 0.5);
            break;
        default:
            rxc_ = false;
            if (last_byte_pending_) {
                last_byte_pending_ = false;
                if (on_sent)
                    on_sent(Bytes(wire_.begin() + 8, wire_.end()), now);
            }
            edge_ += half;
            next_time_ = uint64_t(edge_ - half / 2.0 + 0.5);
            if (config_.wander != 0) {
                wander_clock_ += 2 * half;
                if (wander_clock_ >= 1e6) {
                    wander_clock_ -= 1e6;
                    std::uniform_real_distribution<double> step(-config_.wander, config_.wander);
                    ppm_ = std::clamp(ppm_ + step(random_), -100.0, 100.0);
                }
            }
            break;
        }
        phase_ = (phase_ + 1) & 3;
    }
    uint8_t bit = uint8_t(1u << port_);
    rxc = uint8_t((rxc & ~bit) | (rxc_ ? bit : 0));
    rx_ctl = uint8_t((rx_ctl & ~bit) | (ctl_ ? bit : 0));
    rxd = uint16_t((rxd & ~(15u << (4 * port_))) | (unsigned(data_) << (4 * port_)));
}

void RgmiiPhy::observe(uint64_t now, bool txc, bool tx_ctl, uint8_t txd) {
    if (txc == last_txc_)
        return;
    last_txc_ = txc;
    if (txc) {
        low_ = txd & 15;
        en_ = tx_ctl;
        return;
    }

    // Falling edge completes one byte
    bool er = tx_ctl != en_;
    uint8_t byte = uint8_t(low_ | ((txd & 15) << 4));
    ++counters_.tx_byte_times;
    if (en_) {
        ++counters_.tx_busy_byte_times;
        if (!in_frame_) {
            in_frame_ = true;
            rebuilt_.clear();
            frame_error_ = false;
            if (seen_frame_ && idle_bytes_ < config_.min_gap) {
                ++counters_.short_gaps;
                error("gap of " + std::to_string(idle_bytes_) + " byte times before a frame");
            }
            if (seen_frame_ && idle_bytes_ > config_.min_gap) {
                ++counters_.tx_long_gaps;
                counters_.tx_last_long_gap = idle_bytes_;
                counters_.tx_longest_gap = std::max<uint64_t>(counters_.tx_longest_gap, idle_bytes_);
            }
        }
        if (er) {
            frame_error_ = true;
            ++counters_.tx_errors;
        }
        rebuilt_.push_back(byte);
        return;
    }
    if (!in_frame_) {
        ++idle_bytes_;
        if (seen_frame_ && idle_bytes_ <= config_.min_gap)
            ++counters_.tx_gap_byte_times;
        return;
    }

    // End of a frame: preamble, SFD and FCS
    in_frame_ = false;
    seen_frame_ = true;
    idle_bytes_ = 1;
    ++counters_.tx_gap_byte_times;
    bool preamble = rebuilt_.size() >= 8 && rebuilt_[7] == 0xD5 &&
                    std::all_of(rebuilt_.begin(), rebuilt_.begin() + 7, [](uint8_t b) { return b == 0x55; });
    if (!preamble) {
        ++counters_.bad_preambles;
        error("frame of " + std::to_string(rebuilt_.size()) + " bytes without a good preamble and SFD");
        return;
    }
    Bytes frame(rebuilt_.begin() + 8, rebuilt_.end());
    bool fcs_ok = frame.size() >= 4 &&
                  ethernet_crc(frame.data(), frame.size() - 4) ==
                      (uint32_t(frame[frame.size() - 4]) | (uint32_t(frame[frame.size() - 3]) << 8) |
                       (uint32_t(frame[frame.size() - 2]) << 16) | (uint32_t(frame[frame.size() - 1]) << 24));
    if (!fcs_ok || frame_error_) {
        ++counters_.bad_fcs_received;
        return;
    }
    ++counters_.frames_received;
    if (on_receive)
        on_receive(frame, now);
}

}  // namespace tb
