// Host queue software
#include "host_queues.hpp"

namespace tb {

HostQueues::HostQueues(HostLink& link, HostMemory& memory, unsigned ring_log2, unsigned submission_log2)
    : link_(link),
      memory_(memory),
      ring_log2_(ring_log2),
      entries_(1u << ring_log2),
      submission_log2_(submission_log2),
      submission_entries_(1u << submission_log2) {}

uint64_t HostQueues::allocate(uint32_t size) {
    uint64_t address = heap_;
    heap_ += (uint64_t(size) + 63) & ~uint64_t(63);
    return address;
}

void HostQueues::setup() {
    ready_ = true;
    buffers_.clear();
    for (unsigned q = 0; q < 8; ++q) {
        sq_producer_[q] = rb_producer_[q] = cq_consumer_[q] = sq_consumer_[q] = cq_reported_[q] = 0;
        sq_base_[q] = 0x10000000ull + 0x100000ull * q + submission_shift;
        rb_base_[q] = 0x18000000ull + 0x100000ull * q;
        cq_base_[q] = 0x20000000ull + 0x100000ull * q;
        phase_[q] = true;

        // Clear the completion ring, then set bases and sizes, then enable
        for (unsigned i = 0; i < entries_ * 32; i += 8)
            memory_.write_word(cq_base_[q] + i, 0);
        link_.reg_write(reg::queue_register(q, reg::kSqBaseLo), uint32_t(sq_base_[q]));
        link_.reg_write(reg::queue_register(q, reg::kSqBaseHi), uint32_t(sq_base_[q] >> 32));
        link_.reg_write(reg::queue_register(q, reg::kSqSize), submission_log2_);
        link_.reg_write(reg::queue_register(q, reg::kRbBaseLo), uint32_t(rb_base_[q]));
        link_.reg_write(reg::queue_register(q, reg::kRbBaseHi), uint32_t(rb_base_[q] >> 32));
        link_.reg_write(reg::queue_register(q, reg::kRbSize), ring_log2_);
        link_.reg_write(reg::queue_register(q, reg::kCqBaseLo), uint32_t(cq_base_[q]));
        link_.reg_write(reg::queue_register(q, reg::kCqBaseHi), uint32_t(cq_base_[q] >> 32));
        link_.reg_write(reg::queue_register(q, reg::kCqSize), ring_log2_);
        link_.reg_write(reg::queue_register(q, reg::kQueueControl), 1);
    }
}

void HostQueues::post_buffers(unsigned queue, unsigned count, uint32_t size) {
    for (unsigned i = 0; i < count; ++i) {
        uint32_t cookie = next_cookie_++;
        uint64_t address = allocate(size);
        buffers_[cookie] = {address, size, false, 0, 0, 0};
        uint64_t slot = rb_base_[queue] + 16ull * (rb_producer_[queue] & (entries_ - 1));
        memory_.write_word(slot, address);
        memory_.write_word(slot + 8, (uint64_t(cookie) << 32) | size);
        ++rb_producer_[queue];
    }
    link_.reg_write(reg::queue_register(queue, reg::kRbProducer), rb_producer_[queue]);
}

bool HostQueues::submit(unsigned queue, uint8_t peer, uint32_t rpc, uint32_t bytes) {
    if (uint16_t(sq_producer_[queue] - sq_consumer_[queue]) >= submission_entries_)
        return false;
    uint32_t cookie = next_cookie_++;
    uint64_t address = allocate(bytes);
    for (uint32_t i = 0; i < bytes; ++i)
        memory_.write_byte(address + i, message_byte(peer, rpc, i));
    buffers_[cookie] = {address, bytes, true, peer, rpc, bytes};
    payloads[{peer, rpc}] = address;
    uint64_t slot = sq_base_[queue] + 32ull * (sq_producer_[queue] & (submission_entries_ - 1));
    uint64_t packets = hv::packets_for(bytes);
    memory_.write_word(slot, peer | (packets << 16) | (uint64_t(rpc) << 32));
    memory_.write_word(slot + 8, bytes);
    memory_.write_word(slot + 16, address);
    memory_.write_word(slot + 24, cookie);
    ++sq_producer_[queue];
    if (!hold_doorbells)
        ring_doorbell(queue);
    return true;
}

void HostQueues::ring_doorbell(unsigned queue) {
    link_.reg_write(reg::queue_register(queue, reg::kSqProducer), sq_producer_[queue]);
}

void HostQueues::poll(uint64_t now) {
    if (!ready_)
        return;
    for (unsigned q = 0; q < 8; ++q) {
        bool took = false;
        for (;;) {
            uint64_t slot = cq_base_[q] + 32ull * (cq_consumer_[q] & (entries_ - 1));
            uint64_t w0 = memory_.read_word(slot);
            if (bool((w0 >> 2) & 1) != phase_[q])
                break;
            uint64_t w1 = memory_.read_word(slot + 8);
            HostCompletion completion;
            completion.time = now;
            completion.queue = q;
            completion.kind = hv::CompletionKind(w0 & 3);
            completion.peer = uint8_t(w0 >> 8);
            completion.inline_bytes = (w0 >> 16) & 31;
            completion.rpc = uint32_t(w0 >> 32);
            completion.bytes = uint32_t(w1 & 0xFFFFFF);
            completion.cookie = uint32_t(w1 >> 32);
            if ((w0 & 0xFFE000F8ull) != 0 || (w1 & 0xFF000000ull) != 0)
                error("completion in queue " + std::to_string(q) + " with reserved bits set");

            auto found = buffers_.find(completion.cookie);
            if (found == buffers_.end()) {
                error("completion in queue " + std::to_string(q) + " with unknown cookie " +
                      std::to_string(completion.cookie));
            } else {
                const Buffer& buffer = found->second;
                bool transmit = completion.kind == hv::CompletionKind::TxDone ||
                                completion.kind == hv::CompletionKind::TxError;
                if (transmit != buffer.transmit)
                    error("completion kind " + std::string(hv::completion_name(completion.kind)) +
                          " for a cookie of the other direction");
                if (completion.kind == hv::CompletionKind::RxDone) {
                    // The payload reached host memory before its completion
                    for (uint32_t i = 0; i < completion.bytes; ++i) {
                        uint8_t byte = completion.inline_bytes
                                           ? uint8_t(memory_.read_word(slot + 16 + (i & 8)) >> (8 * (i & 7)))
                                           : memory_.read_byte(buffer.address + i);
                        if (byte != message_byte(completion.peer, completion.rpc, i)) {
                            error("RX_DONE of peer " + std::to_string(completion.peer) + " RPC " +
                                  std::to_string(completion.rpc) + ": byte " + std::to_string(i) + " wrong");
                            break;
                        }
                    }
                    if (completion.inline_bytes && completion.inline_bytes != completion.bytes)
                        error("inline length " + std::to_string(completion.inline_bytes) + " for a message of " +
                              std::to_string(completion.bytes) + " bytes");
                    if (completion.bytes <= 16 && completion.inline_bytes == 0)
                        error("message of " + std::to_string(completion.bytes) + " bytes not delivered inline");
                    bytes_checked += completion.bytes;
                }
                if (transmit && (buffer.peer != completion.peer || buffer.rpc != completion.rpc ||
                                 buffer.bytes != completion.bytes))
                    error("TX completion fields differ from the descriptor of cookie " +
                          std::to_string(completion.cookie));
                buffers_.erase(found);
                if (transmit)
                    ++sq_consumer_[q];
            }
            completions.push_back(completion);
            ++cq_consumer_[q];
            if ((cq_consumer_[q] & (entries_ - 1)) == 0)
                phase_[q] = !phase_[q];
            took = true;
        }
        if (took && uint16_t(cq_consumer_[q] - cq_reported_[q]) >= consumer_batch) {
            link_.reg_write(reg::queue_register(q, reg::kCqConsumer), cq_consumer_[q]);
            cq_reported_[q] = cq_consumer_[q];
        }
    }
}

}  // namespace tb
