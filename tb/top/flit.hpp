// Host link flits
#pragma once
#include <array>
#include <cstdint>

namespace tb {

enum class FlitKind : uint8_t { Idle = 0, Data = 1, Train = 2, Reserved = 3 };

// credit classes, host to NIC (RW, RRQ, RC) and NIC to host (MW, MR, RR) share the numbers
constexpr unsigned kClasses = 3;
constexpr unsigned kNoClass = 3;

enum : uint8_t {
    kTxnMemWrite = 1,
    kTxnMemRead = 2,
    kTxnRegReadResponse = 3,
    kTxnRegWrite = 8,
    kTxnRegRead = 9,
    kTxnReadCompletion = 10,
};

struct FlitHeader {
    FlitKind kind = FlitKind::Idle;
    uint8_t seq = 0;
    uint8_t ack = 0;
    bool nak = false;
    bool retrain = false;
    uint8_t credit_class = kNoClass;
    uint8_t credits = 0;
    uint8_t count = 0;

    bool sequenced() const { return kind == FlitKind::Data || (kind == FlitKind::Idle && credits != 0); }

    uint32_t pack() const {
        return (uint32_t(kind) << 30) | (uint32_t(seq) << 22) | (uint32_t(ack) << 14) | (uint32_t(nak) << 13) |
               (uint32_t(retrain) << 12) | (uint32_t(credit_class & 3) << 10) | (uint32_t(credits & 63) << 4) |
               (count & 15);
    }
    static FlitHeader unpack(uint32_t word) {
        FlitHeader h;
        h.kind = FlitKind(word >> 30);
        h.seq = uint8_t(word >> 22);
        h.ack = uint8_t(word >> 14);
        h.nak = (word >> 13) & 1;
        h.retrain = (word >> 12) & 1;
        h.credit_class = (word >> 10) & 3;
        h.credits = (word >> 4) & 63;
        h.count = word & 15;
        return h;
    }
};

// 640 bits as 80 bytes, bit 639 is the MSB of byte 0
struct Flit {
    std::array<uint8_t, 80> bytes{};

    uint32_t header() const { return get(0, 4); }
    void set_header(uint32_t value) { put(0, 4, value); }
    uint64_t payload(unsigned index) const { return get(4 + 8 * index, 8); }
    void set_payload(unsigned index, uint64_t value) { put(4 + 8 * index, 8, value); }
    uint32_t crc() const { return uint32_t(get(76, 4)); }
    void set_crc(uint32_t value) { put(76, 4, value); }

    // link word n carries bits 639-40n down to 600-40n, five whole bytes
    uint64_t word(unsigned index) const { return get(5 * index, 5); }
    void set_word(unsigned index, uint64_t value) { put(5 * index, 5, value); }

    uint32_t compute_crc() const;
    void seal() { set_crc(compute_crc()); }
    bool crc_good() const { return crc() == compute_crc(); }

private:
    uint64_t get(unsigned first, unsigned count) const {
        uint64_t value = 0;
        for (unsigned i = 0; i < count; ++i)
            value = (value << 8) | bytes[first + i];
        return value;
    }
    void put(unsigned first, unsigned count, uint64_t value) {
        for (unsigned i = count; i-- > 0;) {
            bytes[first + i] = uint8_t(value);
            value >>= 8;
        }
    }
};

// CRC-32, polynomial 0x04C11DB7, MSB first, no reflection
inline uint32_t crc32_msb(const uint8_t* data, unsigned length, uint32_t crc = 0xFFFFFFFFu) {
    for (unsigned i = 0; i < length; ++i) {
        crc ^= uint32_t(data[i]) << 24;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x80000000u) ? (crc << 1) ^ 0x04C11DB7u : crc << 1;
    }
    return crc;
}

inline uint32_t Flit::compute_crc() const { return ~crc32_msb(bytes.data(), 76); }

// TRAIN flit link words
constexpr uint64_t kTrainWord0 = 0x8000000000ull;
constexpr uint64_t kTrainRetrainBit = 0x0000100000ull;
constexpr uint64_t kTrainMarker = 0x5555555555ull;
constexpr uint64_t kTrainFill = 0xCCCCCCCCCCull;

// TRAIN-U when the sender's receiver is unlocked, TRAIN-L otherwise
inline Flit train_flit(bool unlocked) {
    Flit flit;
    flit.set_word(0, kTrainWord0 | (unlocked ? kTrainRetrainBit : 0));
    flit.set_word(1, kTrainMarker);
    for (unsigned w = 2; w < 16; ++w)
        flit.set_word(w, kTrainFill);
    flit.seal();
    return flit;
}

// transaction header word
struct TxnHeader {
    uint8_t type = 0;
    uint8_t tag = 0;
    uint8_t length = 0;
    uint8_t first_lane = 0;
    uint8_t last_lane = 7;
    uint64_t address = 0;

    uint64_t pack() const {
        return (uint64_t(type & 15) << 60) | (uint64_t(tag) << 52) | (uint64_t(length & 63) << 46) |
               (uint64_t(first_lane & 7) << 43) | (uint64_t(last_lane & 7) << 40) | (address & 0xFFFFFFFFFFull);
    }
    static TxnHeader unpack(uint64_t word) {
        TxnHeader h;
        h.type = word >> 60;
        h.tag = uint8_t(word >> 52);
        h.length = (word >> 46) & 63;
        h.first_lane = (word >> 43) & 7;
        h.last_lane = (word >> 40) & 7;
        h.address = word & 0xFFFFFFFFFFull;
        return h;
    }
};

inline uint64_t register_word(uint8_t type, uint8_t tag, uint16_t address, uint32_t data) {
    return (uint64_t(type & 15) << 60) | (uint64_t(tag) << 52) | (uint64_t(address) << 32) | data;
}

}  // namespace tb
