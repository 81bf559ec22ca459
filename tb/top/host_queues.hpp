// Host queue software
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "frames.hpp"
#include "host_link.hpp"
#include "host_memory.hpp"

namespace tb {

// register map
namespace reg {
constexpr uint16_t kId = 0x0000;
constexpr uint16_t kControl = 0x0004;
constexpr uint16_t kStatus = 0x0008;
constexpr uint16_t kReset = 0x000C;
constexpr uint16_t kLocalMacLo = 0x0010;
constexpr uint16_t kLocalMacHi = 0x0014;
constexpr uint16_t kLocalIp = 0x0018;
constexpr uint16_t kSubnet = 0x001C;
constexpr uint16_t kUdpPort = 0x0020;
constexpr uint16_t kTickDiv = 0x0040;
constexpr uint16_t kRto = 0x0044;
constexpr uint16_t kRetryLimit = 0x0048;
constexpr uint16_t kRxInactivity = 0x004C;
constexpr uint16_t kLinger = 0x0050;
constexpr uint16_t kUnscheduled = 0x0054;
constexpr uint16_t kGrantWindow = 0x0058;
constexpr uint16_t kCtrlHold = 0x005C;
inline uint16_t port_counter(unsigned port, unsigned offset) { return uint16_t(0x0100 + 0x40 * port + offset); }
inline uint16_t queue_register(unsigned queue, unsigned offset) { return uint16_t(0x0800 + 0x40 * queue + offset); }
inline uint16_t peer_entry(unsigned peer) { return uint16_t(0x1000 + 8 * peer); }
constexpr unsigned kSqBaseLo = 0x00, kSqBaseHi = 0x04, kSqSize = 0x08, kSqProducer = 0x0C;
constexpr unsigned kRbBaseLo = 0x14, kRbBaseHi = 0x18, kRbSize = 0x1C, kRbProducer = 0x20;
constexpr unsigned kCqBaseLo = 0x28, kCqBaseHi = 0x2C, kCqSize = 0x30, kCqConsumer = 0x38;
constexpr unsigned kQueueControl = 0x3C;
}  // namespace reg

struct HostCompletion {
    uint64_t time = 0;
    unsigned queue = 0;
    hv::CompletionKind kind = hv::CompletionKind::RxDone;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint32_t cookie = 0;
    unsigned inline_bytes = 0;
};

// Rings of the eight queues in host memory, with doorbells by register
// writes and completion polling by phase bit.
class HostQueues {
public:
    HostQueues(HostLink& link, HostMemory& memory, unsigned ring_log2 = 8, unsigned submission_log2 = 8);

    void setup();
    void post_buffers(unsigned queue, unsigned count, uint32_t size);
    bool submit(unsigned queue, uint8_t peer, uint32_t rpc, uint32_t bytes);
    void poll(uint64_t now);
    void ring_doorbell(unsigned queue);
    uint64_t completion_base(unsigned queue) const { return cq_base_[queue]; }
    unsigned entries() const { return entries_; }

    // one SQ doorbell for a batch of submissions when set, and CQ_CONSUMER once this many entries are taken
    bool hold_doorbells = false;
    unsigned consumer_batch = 1;

    // payload address of every submission, kept after its completion
    std::map<std::pair<uint8_t, uint32_t>, uint64_t> payloads;

    std::vector<HostCompletion> completions;
    std::vector<std::string> errors;
    uint64_t bytes_checked = 0;
    size_t submissions_waiting(unsigned queue) const { return sq_producer_[queue] - sq_consumer_[queue]; }
    uint64_t submission_ring(unsigned queue) const { return sq_base_[queue]; }

    // bytes by which setup moves every submission ring from its usual place
    uint64_t submission_shift = 0;

private:
    struct Buffer {
        uint64_t address;
        uint32_t size;
        bool transmit;
        uint8_t peer;
        uint32_t rpc;
        uint32_t bytes;
    };
    void error(const std::string& text) {
        if (errors.size() < 50)
            errors.push_back(text);
    }
    uint64_t allocate(uint32_t size);

    HostLink& link_;
    HostMemory& memory_;
    unsigned ring_log2_;
    unsigned entries_;
    unsigned submission_log2_;
    unsigned submission_entries_;
    std::array<uint64_t, 8> sq_base_{}, rb_base_{}, cq_base_{};
    std::array<uint16_t, 8> sq_producer_{}, rb_producer_{}, cq_consumer_{};
    std::array<uint16_t, 8> sq_consumer_{};
    std::array<uint16_t, 8> cq_reported_{};
    std::array<bool, 8> phase_{};
    std::map<uint32_t, Buffer> buffers_;
    uint32_t next_cookie_ = 1;
    uint64_t heap_ = 0x40000000ull;
    bool ready_ = false;
};

}  // namespace tb
