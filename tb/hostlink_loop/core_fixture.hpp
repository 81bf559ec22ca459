// Core-side fixture of the host-link bench
#pragma once
#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

#include "Vhl_loop_top.h"
#include "flit.hpp"
#include "host_memory.hpp"

namespace tb {

struct RegisterRequest {
    uint64_t cycle = 0;
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    uint8_t tag = 0;
    uint32_t returned = 0;
};

struct SentWrite {
    uint64_t cycle = 0;
    std::vector<uint64_t> words;
    unsigned resets_before = 0;
};

struct ReadRequest {
    uint64_t address = 0;
    unsigned length = 0;
};

// Plays the core on the far side of the host link: a register block stand-in,
// a memory-write and memory-read source and a read-completion sink. Read tags
// start again from index 0 after a core reset, as in the core. Inputs
// change on the falling edge of core_clk, and a transfer is taken as done at
// the next rising edge when valid and ready were both high after the change.
class CoreFixture {
public:
    CoreFixture(Vhl_loop_top& top, const HostMemory& memory, uint32_t seed) : top_(top), memory_(memory), random_(seed) {}

    unsigned ready_percent = 75;
    unsigned response_delay = 4;

    void falling_edge();
    void predict();

    void queue_write(uint64_t address, unsigned length, unsigned last_lane);
    void queue_read(uint64_t address, unsigned length);
    void request_core_reset(unsigned cycles) { reset_cycles_ = cycles; }

    bool idle() const;
    uint64_t cycle() const { return cycle_; }
    unsigned resets() const { return resets_; }

    std::vector<RegisterRequest> requests;
    std::vector<SentWrite> sent_writes;
    std::vector<ReadRequest> completed_reads;
    unsigned abandoned_reads = 0;
    unsigned reads_issued = 0;
    unsigned stale_completions = 0;
    std::vector<std::string> errors;
    uint64_t first_request_after_reset = 0;
    uint64_t reset_release_cycle = 0;

private:
    struct Outstanding {
        bool busy = false;
        ReadRequest request;
        std::vector<uint64_t> words;
    };
    struct Response {
        uint64_t due;
        uint8_t tag;
        uint32_t data;
    };

    void error(const std::string& text) {
        if (errors.size() < 50)
            errors.push_back("cycle " + std::to_string(cycle_) + ": " + text);
    }
    bool chance(unsigned percent) { return random_() % 100 < percent; }
    uint32_t register_value(uint16_t address);

    Vhl_loop_top& top_;
    const HostMemory& memory_;
    std::mt19937 random_;
    uint64_t cycle_ = 0;

    std::map<uint16_t, uint32_t> registers_;
    std::deque<Response> responses_;

    std::deque<std::vector<uint64_t>> write_queue_;
    size_t write_word_ = 0;
    bool write_fire_ = false;

    std::deque<ReadRequest> read_queue_;
    Outstanding outstanding_[64];
    uint8_t epoch_ = 0;
    unsigned next_index_ = 0;
    bool read_fire_ = false;
    unsigned read_index_ = 0;

    bool completion_fire_ = false;
    uint8_t completion_tag_ = 0;
    uint64_t completion_data_ = 0;
    bool completion_last_ = false;
    bool stale_fire_ = false;

    bool request_fire_ = false;
    RegisterRequest request_;
    bool response_fire_ = false;

    unsigned reset_cycles_ = 0;
    bool in_reset_ = true;
    unsigned resets_ = 0;
};

inline uint32_t CoreFixture::register_value(uint16_t address) {
    if (address == 0)
        return 0x48564E31u;
    auto found = registers_.find(address);
    return found != registers_.end() ? found->second : 0xA5000000u | address;
}

inline void CoreFixture::queue_write(uint64_t address, unsigned length, unsigned last_lane) {
    std::vector<uint64_t> words;
    TxnHeader header;
    header.type = kTxnMemWrite;
    header.length = uint8_t(length);
    header.first_lane = address & 7;
    header.last_lane = uint8_t(last_lane);
    header.address = address;
    words.push_back(header.pack());
    for (unsigned i = 0; i < length; ++i)
        words.push_back((uint64_t(random_()) << 32) | random_());
    write_queue_.push_back(std::move(words));
}

inline void CoreFixture::queue_read(uint64_t address, unsigned length) { read_queue_.push_back({address, length}); }

inline bool CoreFixture::idle() const {
    if (!write_queue_.empty() || !read_queue_.empty() || !responses_.empty())
        return false;
    for (const Outstanding& entry : outstanding_)
        if (entry.busy)
            return false;
    return true;
}

inline void CoreFixture::falling_edge() {
    ++cycle_;

    // Take the transfers of the last rising edge
    if (write_fire_) {
        if (++write_word_ == write_queue_.front().size()) {
            sent_writes.push_back({cycle_, write_queue_.front(), resets_});
            write_queue_.pop_front();
            write_word_ = 0;
        }
    }
    if (read_fire_) {
        Outstanding& entry = outstanding_[read_index_];
        entry.busy = true;
        entry.request = read_queue_.front();
        entry.words.clear();
        read_queue_.pop_front();
        ++reads_issued;
    }
    if (completion_fire_) {
        unsigned index = completion_tag_ & 63;
        Outstanding& entry = outstanding_[index];
        if ((completion_tag_ >> 6) != epoch_)
            error("read completion with stale epoch in tag " + std::to_string(completion_tag_));
        else if (!entry.busy)
            error("read completion for tag " + std::to_string(completion_tag_) + " with no read outstanding");
        else {
            entry.words.push_back(completion_data_);
            bool complete = entry.words.size() == entry.request.length;
            if (completion_last_ != complete)
                error("rc_last " + std::to_string(completion_last_) + " on word " +
                      std::to_string(entry.words.size()) + " of " + std::to_string(entry.request.length));
            if (completion_last_ || complete) {
                uint64_t base = entry.request.address & ~uint64_t(7);
                for (size_t i = 0; i < entry.words.size(); ++i)
                    if (entry.words[i] != memory_.read_word(base + 8 * i)) {
                        error("read of tag " + std::to_string(completion_tag_) + " word " + std::to_string(i) +
                              " differs from host memory");
                        break;
                    }
                completed_reads.push_back(entry.request);
                entry.busy = false;
            }
        }
    }
    if (request_fire_) {
        requests.push_back(request_);
        if (request_.write)
            registers_[request_.address] = request_.data;
        else
            responses_.push_back({cycle_ + 1 + random_() % response_delay, request_.tag, request_.returned});
        if (first_request_after_reset == 0 && resets_ > 0)
            first_request_after_reset = cycle_;
    }
    if (response_fire_)
        responses_.pop_front();
    if (stale_fire_)
        ++stale_completions;

    // Follow the core reset
    if (reset_cycles_ > 0)
        --reset_cycles_;
    top_.core_reset_request = reset_cycles_ > 0;
    bool reset = top_.core_rst;
    if (reset && !in_reset_) {
        ++resets_;
        epoch_ = (epoch_ + 1) & 3;
        for (Outstanding& entry : outstanding_)
            if (entry.busy) {
                entry.busy = false;
                ++abandoned_reads;
            }
        responses_.clear();
        write_word_ = 0;
        next_index_ = 0;
    }
    if (!reset && in_reset_ && resets_ > 0)
        reset_release_cycle = cycle_;
    in_reset_ = reset;
    top_.rc_epoch = epoch_;

    // Memory writes
    top_.mw_valid = !write_queue_.empty() && chance(ready_percent);
    if (!write_queue_.empty())
        top_.mw_data = write_queue_.front()[write_word_];

    // Memory reads on a free tag index
    top_.mr_valid = 0;
    if (!read_queue_.empty() && chance(ready_percent)) {
        for (unsigned step = 0; step < 64; ++step) {
            unsigned index = (next_index_ + step) & 63;
            if (outstanding_[index].busy)
                continue;
            // Wait while the host still owes a completion on this index, as the core does
            if ((top_.rc_owed >> index) & 1)
                break;
            TxnHeader header;
            header.type = kTxnMemRead;
            header.tag = uint8_t((epoch_ << 6) | index);
            header.length = uint8_t(read_queue_.front().length);
            header.first_lane = read_queue_.front().address & 7;
            header.last_lane = 7;
            header.address = read_queue_.front().address;
            top_.mr_valid = 1;
            top_.mr_data = header.pack();
            read_index_ = index;
            break;
        }
    }
    top_.rc_ready = chance(ready_percent);

    // Register block stand-in
    top_.rb_req_ready = !reset && chance(ready_percent);
    top_.rb_rsp_valid = !responses_.empty() && responses_.front().due <= cycle_ && !reset;
    if (!responses_.empty()) {
        top_.rb_rsp_tag = responses_.front().tag;
        top_.rb_rsp_data = responses_.front().data;
    }
}

inline void CoreFixture::predict() {
    write_fire_ = top_.mw_valid && top_.mw_ready;
    read_fire_ = top_.mr_valid && top_.mr_ready;
    if (read_fire_)
        next_index_ = (read_index_ + 1) & 63;
    completion_fire_ = top_.rc_valid && top_.rc_ready;
    completion_tag_ = top_.rc_tag;
    completion_data_ = top_.rc_data;
    completion_last_ = top_.rc_last;
    request_fire_ = top_.rb_req_valid && top_.rb_req_ready;
    if (request_fire_) {
        request_.cycle = cycle_;
        request_.write = top_.rb_req_write;
        request_.address = top_.rb_req_addr;
        request_.data = top_.rb_req_wdata;
        request_.tag = top_.rb_req_tag;
        request_.returned = request_.write ? 0 : register_value(request_.address);
    }
    response_fire_ = top_.rb_rsp_valid && top_.rb_rsp_ready;
    stale_fire_ = top_.hl_count_stale;
}

}  // namespace tb
