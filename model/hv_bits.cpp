// Bitmaps, hashes and packet sizes
#include "hv_model.hpp"

#include <cstdio>

namespace hv {

uint16_t packet_length(uint32_t message_bytes, uint16_t idx) {
    uint32_t offset = packet_offset(idx);
    if (offset >= message_bytes)
        return 0;
    uint32_t left = message_bytes - offset;
    return static_cast<uint16_t>(left < kMss ? left : kMss);
}

unsigned Bitmap::count() const {
    return static_cast<unsigned>(__builtin_popcountll(lo) + __builtin_popcountll(hi));
}

Bitmap Bitmap::ring(uint16_t first, uint16_t end) {
    Bitmap mask;
    uint16_t span = static_cast<uint16_t>(end - first);
    if (span == 0 || span >= 0x8000)
        return mask;
    if (span >= kRing)
        return ~mask;

    for (unsigned d = 0; d < span; ++d)
        mask.set((first + d) % kRing);
    return mask;
}

unsigned Bitmap::first_clear_from(uint16_t start) const {
    for (unsigned d = 0; d < kRing; ++d)
        if (!test((start + d) % kRing))
            return d;
    return kRing;
}

unsigned Bitmap::first_set_from(uint16_t start) const {
    for (unsigned d = 0; d < kRing; ++d)
        if (test((start + d) % kRing))
            return d;
    return kRing;
}

int Bitmap::last_set_from(uint16_t start) const {
    for (int d = kRing - 1; d >= 0; --d)
        if (test((start + d) % kRing))
            return d;
    return -1;
}

std::string Bitmap::hex() const {
    char text[33];
    std::snprintf(text, sizeof text, "%016llx%016llx", static_cast<unsigned long long>(hi),
                  static_cast<unsigned long long>(lo));
    return text;
}

bool Bitmap::parse_hex(const std::string& text, Bitmap& out) {
    if (text.size() != 32)
        return false;
    Bitmap value;
    for (unsigned i = 0; i < 32; ++i) {
        char c = text[i];
        unsigned nibble;
        if (c >= '0' && c <= '9')
            nibble = c - '0';
        else if (c >= 'a' && c <= 'f')
            nibble = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            nibble = c - 'A' + 10;
        else
            return false;
        uint64_t& word = i < 16 ? value.hi : value.lo;
        word = (word << 4) | nibble;
    }
    out = value;
    return true;
}

// MSB-first CRC-32, polynomial 0x04C11DB7, no reflection, no final xor
namespace {
struct CrcTable {
    uint32_t entry[256];
    CrcTable() {
        for (uint32_t n = 0; n < 256; ++n) {
            uint32_t c = n << 24;
            for (int bit = 0; bit < 8; ++bit)
                c = (c & 0x80000000u) ? (c << 1) ^ 0x04C11DB7u : c << 1;
            entry[n] = c;
        }
    }
};
const CrcTable crc_table;
}  // namespace

uint32_t crc32_bytes(const uint8_t* data, unsigned length, uint32_t crc) {
    for (unsigned i = 0; i < length; ++i)
        crc = (crc << 8) ^ crc_table.entry[((crc >> 24) ^ data[i]) & 0xFF];
    return crc;
}

uint32_t key_crc(uint64_t key) {
    uint8_t bytes[5];
    for (int i = 0; i < 5; ++i)
        bytes[i] = static_cast<uint8_t>(key >> (8 * (4 - i)));
    return crc32_bytes(bytes, 5);
}

const char* completion_name(CompletionKind kind) {
    switch (kind) {
    case CompletionKind::RxDone: return "RX_DONE";
    case CompletionKind::TxDone: return "TX_DONE";
    case CompletionKind::RxError: return "RX_ERR";
    case CompletionKind::TxError: return "TX_ERR";
    }
    return "?";
}

}  // namespace hv
