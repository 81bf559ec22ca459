// Core monitor of havelock_top
#pragma once
#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "hv_model.hpp"

namespace tb {

// Wide vector, bit 0 in bit 0 of word 0
struct Wide {
    std::array<uint32_t, 8> words{};
    uint64_t field(unsigned high, unsigned low) const {
        uint64_t value = 0;
        for (unsigned bit = high + 1; bit-- > low;)
            value = (value << 1) | ((words[bit / 32] >> (bit % 32)) & 1);
        return value;
    }
    hv::Bitmap bitmap(unsigned low) const {
        hv::Bitmap map;
        for (unsigned pos = 0; pos < 128; ++pos)
            if ((words[(low + pos) / 32] >> ((low + pos) % 32)) & 1)
                map.set(pos);
        return map;
    }
};

// One core cycle of the monitor bundle. Each valid means that its record is
// taken at the next rising edge of core_clk.
struct MonitorSample {
    bool core_clk = false;
    bool core_rst = false;
    bool event_valid = false;
    Wide event;
    bool submit_valid = false;
    Wide submit;
    bool buffer_valid = false;
    Wide buffer;
    bool control_valid = false;
    unsigned control_port = 0;
    Wide control;
    bool send_valid = false;
    unsigned send_port = 0;
    unsigned send_slot = 0;
    Wide send;
    bool departure_valid = false;
    unsigned departure_slot = 0;
    bool departure_lost = false;
    bool slot_valid = false;
    Wide slot;
    bool reject_valid = false;
    bool update_valid = false;
    uint32_t update = 0;
    bool completion_valid = false;
    Wide completion;
    unsigned ports_up = 0;
};

// Reads the mon_* signals of havelock_top through Verilator's VPI. Every
// name is looked up once, and a missing one is an error, never a zero.
class Monitor {
public:
    static const char* const kScope;

    bool open(std::string& missing);
    bool core_clk() const;
    void read(MonitorSample& sample) const;

private:
    void* handles_[26] = {};
};

// Decoders of the bundle's records
hv::DataEvent decode_data(const Wide& event);
hv::AckEvent decode_ack(const Wide& event);
hv::Descriptor decode_submit(const Wide& submit);

}  // namespace tb
