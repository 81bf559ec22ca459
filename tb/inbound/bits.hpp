// Bit fields and ring bitmaps
#pragma once

#include <cstdint>
#include <cstdio>
#include <string>

namespace inbound {

// 128-bit ring bitmap, bit n is ring position n
struct Ring {
    uint64_t low = 0;
    uint64_t high = 0;

    bool test(unsigned position) const {
        return position < 64 ? (low >> position) & 1 : (high >> (position - 64)) & 1;
    }
    void set(unsigned position) { (position < 64 ? low : high) |= uint64_t(1) << (position & 63); }
    void clear(unsigned position) { (position < 64 ? low : high) &= ~(uint64_t(1) << (position & 63)); }
    bool any() const { return low || high; }
    bool operator==(const Ring& other) const { return low == other.low && high == other.high; }
    bool operator!=(const Ring& other) const { return !(*this == other); }

    // position 127 first
    std::string hex() const {
        char text[40];
        std::snprintf(text, sizeof text, "%016llx%016llx", (unsigned long long)high, (unsigned long long)low);
        return text;
    }
};

// read and write fields of a wide vector held as 32-bit words, bit 0 in word 0
inline uint64_t field(const uint32_t* words, unsigned low, unsigned width) {
    uint64_t value = 0;
    for (unsigned i = 0; i < width; ++i) {
        unsigned bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1) << i;
    }
    return value;
}

inline void put(uint32_t* words, unsigned low, unsigned width, uint64_t value) {
    for (unsigned i = 0; i < width; ++i) {
        unsigned bit = low + i;
        uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> i) & 1)
            words[bit / 32] |= mask;
        else
            words[bit / 32] &= ~mask;
    }
}

inline Ring ring_field(const uint32_t* words, unsigned low) {
    Ring ring;
    ring.low = field(words, low, 64);
    ring.high = field(words, low + 64, 64);
    return ring;
}

}  // namespace inbound
