// RGMII PHY model
#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "frames.hpp"

namespace tb {

struct PhyConfig {
    double ppm = 0;
    // random walk of the offset, in ppm a microsecond, kept within 100 ppm
    double wander = 0;
    unsigned min_gap = 12;
    uint32_t seed = 1;
    uint64_t start_ps = 200000;
};

struct PhyCounters {
    uint64_t frames_sent = 0;
    uint64_t frames_dropped_link_down = 0;
    uint64_t frames_received = 0;
    uint64_t bad_fcs_received = 0;
    uint64_t short_gaps = 0;
    uint64_t bad_preambles = 0;
    uint64_t tx_errors = 0;
    uint64_t busy_byte_times = 0;
    uint64_t gap_byte_times = 0;
    uint64_t byte_times = 0;

    // NIC's transmit wire
    uint64_t tx_busy_byte_times = 0;
    uint64_t tx_gap_byte_times = 0;
    uint64_t tx_byte_times = 0;
    uint64_t tx_long_gaps = 0;
    uint64_t tx_longest_gap = 0;
    uint64_t tx_last_long_gap = 0;
};

// One PHY: it drives RXC, RX_CTL and RXD of its port and rebuilds the frames
// that the NIC sends on TXC, TX_CTL and TXD. RXC is centred in the data eye,
// so data changes a quarter period before each clock edge.
class RgmiiPhy {
public:
    RgmiiPhy(unsigned port, const PhyConfig& config);

    // toward the NIC
    void send(const Bytes& frame, bool rx_error = false);
    void set_link(bool up) { link_up_ = up; }
    void stop_clock(bool stopped) { clock_stopped_ = stopped; }
    bool link_up() const { return link_up_ && !clock_stopped_; }
    size_t queued() const { return queue_.size(); }
    double ppm() const { return ppm_; }

    uint64_t next_event() const { return clock_stopped_ ? UINT64_MAX : next_time_; }
    void drive(uint64_t now, uint8_t& rxc, uint8_t& rx_ctl, uint16_t& rxd);

    // from the NIC
    void observe(uint64_t now, bool txc, bool tx_ctl, uint8_t txd);
    // bytes of the frame now at the transmit pins, preamble and SFD included, or 0 between frames
    size_t transmit_progress() const { return in_frame_ ? rebuilt_.size() : 0; }

    // frame and the time of its last byte at the pins
    std::function<void(const Bytes&, uint64_t)> on_receive;
    std::function<void(const Bytes&, uint64_t)> on_sent;
    std::function<void(const std::string&)> on_error;
    const PhyCounters& counters() const { return counters_; }
    void clear_longest_gap() { counters_.tx_longest_gap = 0; }

private:
    struct Queued {
        Bytes bytes;
        bool error;
    };
    void next_byte();
    void error(const std::string& text);

    unsigned port_;
    PhyConfig config_;
    std::mt19937 random_;
    double ppm_;
    PhyCounters counters_;

    // receive-side generator
    std::deque<Queued> queue_;
    Bytes wire_;
    size_t wire_at_ = 0;
    bool wire_error_ = false;
    size_t frame_bytes_ = 0;
    unsigned gap_ = 12;
    uint8_t byte_ = 0;
    bool dv_ = false;
    bool er_ = false;
    bool link_up_ = true;
    bool clock_stopped_ = false;
    double edge_ = 0;
    uint64_t next_time_ = 0;
    unsigned phase_ = 0;
    bool rxc_ = false;
    uint8_t ctl_ = 0;
    uint8_t data_ = 0;
    uint64_t last_byte_time_ = 0;
    bool last_byte_pending_ = false;
    double wander_clock_ = 0;

    // transmit-side checker
    bool last_txc_ = false;
    uint8_t low_ = 0;
    bool en_ = false;
    Bytes rebuilt_;
    bool in_frame_ = false;
    bool frame_error_ = false;
    unsigned idle_bytes_ = 1000;
    bool seen_frame_ = false;
};

}  // namespace tb
