// Host memory model
#pragma once
#include <cstdint>
#include <unordered_map>
#include <vector>

namespace tb {

// Sparse byte memory in 4 KiB pages. Unwritten bytes read as a pattern of their
// address, so a read of a region nobody wrote still has known contents.
class HostMemory {
public:
    static uint8_t pattern(uint64_t address) { return uint8_t((address * 0x9E3779B1ull) >> 24); }

    uint8_t read_byte(uint64_t address) const {
        auto page = pages_.find(address >> 12);
        if (page == pages_.end())
            return pattern(address);
        return page->second[address & 4095];
    }

    void write_byte(uint64_t address, uint8_t value) {
        auto& page = pages_[address >> 12];
        if (page.empty()) {
            page.resize(4096);
            uint64_t start = address & ~uint64_t(4095);
            for (unsigned i = 0; i < 4096; ++i)
                page[i] = pattern(start + i);
        }
        page[address & 4095] = value;
        ++bytes_written_;
    }

    uint64_t read_word(uint64_t address) const {
        uint64_t value = 0;
        for (unsigned i = 0; i < 8; ++i)
            value |= uint64_t(read_byte(address + i)) << (8 * i);
        return value;
    }

    void write_word(uint64_t address, uint64_t value) {
        for (unsigned i = 0; i < 8; ++i)
            write_byte(address + i, uint8_t(value >> (8 * i)));
    }

    uint64_t bytes_written() const { return bytes_written_; }

private:
    std::unordered_map<uint64_t, std::vector<uint8_t>> pages_;
    uint64_t bytes_written_ = 0;
};

}  // namespace tb
