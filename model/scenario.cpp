// Directed scenario runner
#include "hv_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

using namespace hv;

namespace {

constexpr unsigned kBuffersPerQueue = 256;
constexpr unsigned kFifoWords = 512;
constexpr size_t kReportedFailures = 12;

struct Malformed {
    std::string why;
};

enum Kind { kAck = 0, kData = 1, kCompletion = 2, kKinds = 3 };
const char* kind_name[kKinds] = {"ack", "data", "completion"};

struct Expectation {
    int line = 0;
    bool reported = false;
    std::string text;
    AckEntry ack;
    uint16_t idx = 0;
    uint8_t flags = 0;
    CompletionKind completion = CompletionKind::RxDone;
};

struct Output {
    uint64_t cycle = 0;
    std::string text;
    AckEntry ack;
    uint16_t idx = 0;
    uint8_t flags = 0;
    CompletionKind completion = CompletionKind::RxDone;
    bool after_none = false;
    bool reported = false;
};

struct Message {
    std::string name;
    bool inbound = false;
    uint8_t peer = 0;
    uint32_t id = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    uint16_t buffer = 0;
    std::vector<Expectation> expected[kKinds];
    std::vector<Output> seen[kKinds];
    int none_line = 0;
};

std::string flag_text(uint8_t flags) {
    std::string text;
    if (flags & kFlagAckReq)
        text = "ACK_REQ";
    if (flags & kFlagRetx)
        text += text.empty() ? "RETX" : ",RETX";
    return text.empty() ? "0" : text;
}

std::string ack_text(const AckEntry& entry) {
    std::string text = "base=" + std::to_string(entry.base) + " grant=" + std::to_string(entry.grant);
    if (entry.flags & kAckHasBitmap)
        text += " bitmap=" + entry.bitmap.hex();
    if (entry.flags & kAckDone)
        text += " done";
    if (entry.flags & kAckAbort)
        text += " abort";
    return text;
}

bool parse_number(const std::string& text, uint64_t& value) {
    if (text.empty())
        return false;
    char* end = nullptr;
    bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
    value = std::strtoull(text.c_str(), &end, hex ? 16 : 10);
    return *end == '\0' && text[0] != '-' && text[0] != '+';
}

class Scenario {
public:
    explicit Scenario(const std::string& path) : path_(path), core_(std::make_unique<Transport>()) {}
    bool run();
    const std::vector<std::string>& failures() const { return failures_; }

private:
    // parsing
    void execute(const std::vector<std::string>& words);
    Message& message(const std::string& name);
    std::map<std::string, std::string> options(const std::vector<std::string>& words, size_t first,
                                               const std::vector<std::string>& keys,
                                               const std::vector<std::string>& switches);
    uint64_t number(const std::map<std::string, std::string>& values, const std::string& key, uint64_t limit,
                    bool required = true, uint64_t fallback = 0);
    uint8_t header_flags(const std::map<std::string, std::string>& values);
    void read_ack(const std::map<std::string, std::string>& values, AckEntry& entry);

    // time and outputs
    void advance(uint64_t cycles);
    void collect();
    void add_output(Message& msg, Kind kind, Output output);
    void compare(Message& msg, Kind kind, size_t index);
    void check_met();
    void fail(int line, const std::string& why);

    std::string path_;
    std::unique_ptr<Transport> core_;
    std::map<std::string, Message> messages_;
    std::map<std::pair<int, uint64_t>, std::string> by_key_;
    uint64_t now_ = 0;
    std::array<uint64_t, kPorts> wire_free_{};
    // data frames on each wire, with the quarter cycle at which they have left, lost at a link loss
    std::array<std::deque<std::pair<uint64_t, SendRecord>>, kPorts> departing_;
    std::array<uint16_t, kPorts> fifo_word_{};
    std::array<bool, kPorts> link_{{true, true, true, true}};
    int line_ = 0;
    unsigned expectations_ = 0;
    std::vector<std::string> failures_;
};

void Scenario::fail(int line, const std::string& why) {
    std::string text = line > 0 ? "line " + std::to_string(line) + ": " + why : why;
    failures_.push_back(text);
}

Message& Scenario::message(const std::string& name) {
    auto it = messages_.find(name);
    if (it == messages_.end())
        throw Malformed{"unknown message " + name};
    return it->second;
}

std::map<std::string, std::string> Scenario::options(const std::vector<std::string>& words, size_t first,
                                                     const std::vector<std::string>& keys,
                                                     const std::vector<std::string>& switches) {
    std::map<std::string, std::string> values;
    for (size_t i = first; i < words.size(); ++i) {
        const std::string& word = words[i];
        size_t eq = word.find('=');
        std::string key = eq == std::string::npos ? word : word.substr(0, eq);
        bool known = false;
        if (eq == std::string::npos) {
            for (const std::string& s : switches)
                known = known || s == key;
        } else {
            for (const std::string& k : keys)
                known = known || k == key;
        }
        if (!known || values.count(key))
            throw Malformed{"unexpected word '" + word + "'"};
        values[key] = eq == std::string::npos ? "" : word.substr(eq + 1);
    }
    return values;
}

uint64_t Scenario::number(const std::map<std::string, std::string>& values, const std::string& key, uint64_t limit,
                          bool required, uint64_t fallback) {
    auto it = values.find(key);
    if (it == values.end()) {
        if (required)
            throw Malformed{"missing " + key + "="};
        return fallback;
    }
    uint64_t value = 0;
    if (!parse_number(it->second, value) || value > limit)
        throw Malformed{"bad value for " + key + ": '" + it->second + "'"};
    return value;
}

uint8_t Scenario::header_flags(const std::map<std::string, std::string>& values) {
    auto it = values.find("flags");
    if (it == values.end())
        return 0;
    uint8_t flags = 0;
    std::stringstream list(it->second);
    std::string item;
    while (std::getline(list, item, ',')) {
        if (item == "ACK_REQ")
            flags |= kFlagAckReq;
        else if (item == "RETX")
            flags |= kFlagRetx;
        else
            throw Malformed{"unknown flag '" + item + "'"};
    }
    return flags;
}

void Scenario::read_ack(const std::map<std::string, std::string>& values, AckEntry& entry) {
    entry.base = static_cast<uint16_t>(number(values, "base", 0xFFFF));
    entry.grant = static_cast<uint16_t>(number(values, "grant", 0xFFFF));
    entry.flags = 0;
    entry.bitmap = Bitmap();
    auto it = values.find("bitmap");
    if (it != values.end() && !Bitmap::parse_hex(it->second, entry.bitmap))
        throw Malformed{"bitmap needs 32 hex digits"};
    if (entry.bitmap.any())
        entry.flags |= kAckHasBitmap;
    if (values.count("done"))
        entry.flags |= kAckDone;
    if (values.count("abort"))
        entry.flags |= kAckAbort;
}

void Scenario::execute(const std::vector<std::string>& words) {
    const std::string& command = words[0];
    auto need = [&](size_t count) {
        if (words.size() < count)
            throw Malformed{command + " needs more words"};
    };

    if (command == "config") {
        if (words.size() != 3)
            throw Malformed{"config KEY VALUE"};
        static const char* keys[] = {"UNSCHEDULED", "GRANT_WINDOW", "RTO", "RETRY_LIMIT",
                                     "RX_INACTIVITY", "LINGER", "TICK_DIV"};
        bool known = false;
        for (const char* key : keys)
            known = known || words[1] == key;
        uint64_t value = 0;
        if (!known || !parse_number(words[2], value) || value > 0xFFFFFFFFu ||
            !core_->set_register(now_, words[1], static_cast<uint32_t>(value)))
            throw Malformed{"bad register setting"};
        return;
    }

    if (command == "rpc") {
        need(4);
        if (messages_.count(words[1]))
            throw Malformed{"message " + words[1] + " declared twice"};
        if (words[2] != "in" && words[2] != "out")
            throw Malformed{"direction must be in or out"};
        auto values = options(words, 3, {"peer", "id", "bytes"}, {});
        Message msg;
        msg.name = words[1];
        msg.inbound = words[2] == "in";
        msg.peer = static_cast<uint8_t>(number(values, "peer", kPeers - 1));
        msg.id = static_cast<uint32_t>(number(values, "id", 0xFFFFFFFFu));
        msg.bytes = static_cast<uint32_t>(number(values, "bytes", kMaxMessageBytes));
        if (msg.bytes == 0)
            throw Malformed{"bytes must be at least 1"};
        msg.packets = static_cast<uint16_t>(packets_for(msg.bytes));
        msg.buffer = static_cast<uint16_t>(messages_.size());
        auto key = std::make_pair(msg.inbound ? 1 : 0, make_key(msg.peer, msg.id));
        if (by_key_.count(key))
            throw Malformed{"two messages share peer and id"};
        by_key_[key] = msg.name;
        messages_[msg.name] = msg;
        return;
    }

    if (command == "at") {
        uint64_t cycles = 0;
        if (words.size() != 2 || words[1].size() < 2 || words[1][0] != '+' ||
            !parse_number(words[1].substr(1), cycles))
            throw Malformed{"at +N"};
        advance(cycles);
        return;
    }

    if (command == "run") {
        uint64_t cycles = 0;
        if (words.size() != 2 || !parse_number(words[1], cycles))
            throw Malformed{"run N"};
        advance(cycles);
        check_met();
        return;
    }

    if (command == "data") {
        need(3);
        Message& msg = message(words[1]);
        if (!msg.inbound)
            throw Malformed{"data is for in-messages"};
        auto values = options(words, 2, {"idx", "flags"}, {});
        uint16_t idx = static_cast<uint16_t>(number(values, "idx", 0xFFFF));
        if (idx >= msg.packets)
            throw Malformed{"idx beyond the message"};
        unsigned port = core_->config().peers[msg.peer].port;
        if (!link_[port])
            return;
        DataEvent event;
        event.port = static_cast<uint8_t>(port);
        event.peer = msg.peer;
        event.flags = header_flags(values);
        event.rpc = msg.id;
        event.idx = idx;
        event.offset = packet_offset(idx);
        event.message_bytes = msg.bytes;
        event.message_packets = msg.packets;
        event.length = packet_length(msg.bytes, idx);
        event.handle = fifo_word_[port];
        fifo_word_[port] = static_cast<uint16_t>((fifo_word_[port] + (event.length + 7) / 8) % kFifoWords);
        core_->data(now_, event);
        collect();
        return;
    }

    if (command == "ackin") {
        need(4);
        Message& msg = message(words[1]);
        if (msg.inbound)
            throw Malformed{"ackin is for out-messages"};
        auto values = options(words, 2, {"base", "grant", "bitmap"}, {"done", "abort"});
        AckEntry entry;
        read_ack(values, entry);
        unsigned port = core_->config().peers[msg.peer].port;
        if (!link_[port])
            return;
        AckEvent event;
        event.port = static_cast<uint8_t>(port);
        event.peer = msg.peer;
        event.flags = entry.flags;
        event.rpc = msg.id;
        event.base = entry.base;
        event.grant = entry.grant;
        event.bitmap = entry.bitmap;
        core_->ack(now_, event);
        collect();
        return;
    }

    if (command == "submit") {
        if (words.size() != 2)
            throw Malformed{"submit NAME"};
        Message& msg = message(words[1]);
        if (msg.inbound)
            throw Malformed{"submit is for out-messages"};
        Descriptor descriptor;
        descriptor.queue = core_->config().peers[msg.peer].queue;
        descriptor.peer = msg.peer;
        descriptor.rpc = msg.id;
        descriptor.message_bytes = msg.bytes;
        descriptor.message_packets = msg.packets;
        descriptor.buffer = msg.buffer;
        core_->submit(now_, descriptor);
        collect();
        return;
    }

    if (command == "linkdown" || command == "linkup") {
        uint64_t port = 0;
        if (words.size() != 2 || !parse_number(words[1], port) || port >= kPorts)
            throw Malformed{command + " PORT"};
        link_[port] = command == "linkup";
        core_->set_link(now_, static_cast<unsigned>(port), link_[port]);

        // report the data frames still on the wire as lost
        if (!link_[port]) {
            for (const auto& leaving : departing_[port])
                core_->lose(now_, leaving.second.peer, leaving.second.rpc);
            departing_[port].clear();
        }
        return;
    }

    if (command == "expect") {
        need(3);
        Message& msg = message(words[2]);
        Expectation expectation;
        expectation.line = line_;
        const std::string& what = words[1];
        Kind kind;
        if (what == "ack") {
            if (!msg.inbound)
                throw Malformed{"the NIC acknowledges in-messages only"};
            auto values = options(words, 3, {"base", "grant", "bitmap"}, {"done", "abort"});
            read_ack(values, expectation.ack);
            expectation.ack.rpc = msg.id;
            expectation.text = ack_text(expectation.ack);
            kind = kAck;
        } else if (what == "data") {
            if (msg.inbound)
                throw Malformed{"the NIC sends data for out-messages only"};
            auto values = options(words, 3, {"idx", "flags"}, {});
            expectation.idx = static_cast<uint16_t>(number(values, "idx", 0xFFFF));
            expectation.flags = header_flags(values);
            expectation.text = "idx=" + std::to_string(expectation.idx) + " flags=" + flag_text(expectation.flags);
            kind = kData;
        } else if (what == "completion") {
            if (words.size() != 4)
                throw Malformed{"expect completion NAME KIND"};
            static const std::pair<const char*, CompletionKind> kinds[] = {
                {"RX_DONE", CompletionKind::RxDone}, {"TX_DONE", CompletionKind::TxDone},
                {"RX_ERR", CompletionKind::RxError}, {"TX_ERR", CompletionKind::TxError}};
            bool found = false;
            for (const auto& k : kinds) {
                if (words[3] == k.first) {
                    expectation.completion = k.second;
                    found = true;
                }
            }
            bool rx = expectation.completion == CompletionKind::RxDone || expectation.completion == CompletionKind::RxError;
            if (!found || rx != msg.inbound)
                throw Malformed{"completion kind does not fit the message"};
            expectation.text = words[3];
            kind = kCompletion;
        } else if (what == "none") {
            if (words.size() != 3)
                throw Malformed{"expect none NAME"};
            msg.none_line = line_;
            ++expectations_;
            return;
        } else {
            throw Malformed{"unknown expectation '" + what + "'"};
        }
        ++expectations_;
        msg.expected[kind].push_back(expectation);
        compare(msg, kind, msg.expected[kind].size() - 1);
        return;
    }

    throw Malformed{"unknown command '" + command + "'"};
}

void Scenario::add_output(Message& msg, Kind kind, Output output) {
    output.after_none = msg.none_line != 0;
    msg.seen[kind].push_back(output);
    compare(msg, kind, msg.seen[kind].size() - 1);
}

// match the n-th expectation of a kind with the n-th output of that kind
void Scenario::compare(Message& msg, Kind kind, size_t index) {
    if (index >= msg.expected[kind].size() || index >= msg.seen[kind].size())
        return;
    const Expectation& want = msg.expected[kind][index];
    const Output& got = msg.seen[kind][index];
    bool same = false;
    switch (kind) {
    case kAck: same = want.ack == got.ack; break;
    case kData: same = want.idx == got.idx && want.flags == got.flags; break;
    case kCompletion: same = want.completion == got.completion; break;
    default: break;
    }
    if (!same)
        fail(want.line, std::string("expect ") + kind_name[kind] + " " + msg.name + " " + want.text + ", got " +
                            got.text + " at cycle " + std::to_string(got.cycle));
}

void Scenario::collect() {
    Records out = core_->take();
    for (const AckRecord& record : out.acks) {
        auto it = by_key_.find({1, make_key(record.peer, record.entry.rpc)});
        if (it == by_key_.end())
            continue;
        Output output;
        output.cycle = record.cycle;
        output.ack = record.entry;
        output.text = ack_text(record.entry);
        add_output(messages_[it->second], kAck, output);
    }
    for (const SendRecord& record : out.sends) {
        auto it = by_key_.find({0, make_key(record.peer, record.rpc)});
        if (it == by_key_.end())
            continue;
        Output output;
        output.cycle = record.cycle;
        output.idx = record.idx;
        output.flags = record.flags;
        output.text = "idx=" + std::to_string(record.idx) + " flags=" + flag_text(record.flags);
        add_output(messages_[it->second], kData, output);
    }
    for (const CompletionRecord& record : out.completions) {
        bool rx = record.kind == CompletionKind::RxDone || record.kind == CompletionKind::RxError;
        if (rx)
            core_->post_buffer(now_, record.queue, record.buffer, kMaxMessageBytes);
        auto it = by_key_.find({rx ? 1 : 0, make_key(record.peer, record.rpc)});
        if (it == by_key_.end())
            continue;
        Output output;
        output.cycle = record.cycle;
        output.completion = record.kind;
        output.text = completion_name(record.kind);
        add_output(messages_[it->second], kCompletion, output);
    }
}

// run the port transmitters cycle by cycle, wire time in quarter cycles
void Scenario::advance(uint64_t cycles) {
    uint64_t end = now_ + cycles;
    while (now_ < end) {
        ++now_;
        for (unsigned port = 0; port < kPorts; ++port) {
            auto& leaving = departing_[port];
            while (!leaving.empty() && leaving.front().first <= 4 * now_) {
                core_->depart(now_, leaving.front().second.peer, leaving.front().second.rpc);
                leaving.pop_front();
            }
            if (!link_[port] || wire_free_[port] > 4 * now_)
                continue;
            Frame frame;
            if (!core_->pull(now_, port, frame))
                continue;
            wire_free_[port] = 4 * now_ + 3 * uint64_t(frame.bytes + kPreambleAndGap);
            if (frame.kind == Frame::Kind::Data)
                leaving.push_back({4 * now_ + 3 * uint64_t(frame.bytes), frame.data});
            if (frame.kind == Frame::Kind::Control) {
                unsigned bytes = kFrameOverhead;
                for (const AckEntry& entry : frame.entries)
                    bytes += entry.wire_bytes();
                if (frame.entries.empty() || frame.entries.size() > kMaxEntriesPerFrame || bytes > kMaxFrame)
                    fail(line_, "control frame of " + std::to_string(frame.entries.size()) + " entries, " +
                                    std::to_string(bytes) + " bytes");
            }
        }
        collect();
    }
    core_->advance(now_);
    collect();
}

void Scenario::check_met() {
    for (auto& item : messages_) {
        Message& msg = item.second;
        for (int k = 0; k < kKinds; ++k) {
            for (size_t i = msg.seen[k].size(); i < msg.expected[k].size(); ++i) {
                Expectation& want = msg.expected[k][i];
                if (want.reported)
                    continue;
                want.reported = true;
                fail(want.line, std::string("expect ") + kind_name[k] + " " + msg.name + " " + want.text +
                                    " was not met by cycle " + std::to_string(now_));
            }
            for (size_t i = msg.expected[k].size(); i < msg.seen[k].size(); ++i) {
                Output& extra = msg.seen[k][i];
                if (!extra.after_none || extra.reported)
                    continue;
                extra.reported = true;
                fail(msg.none_line, "expect none " + msg.name + " but " + kind_name[k] + " " + extra.text +
                                        " at cycle " + std::to_string(extra.cycle));
            }
        }
    }
}

bool Scenario::run() {
    std::ifstream file(path_);
    if (!file) {
        fail(0, "cannot open " + path_);
        return false;
    }
    for (unsigned queue = 0; queue < kQueues; ++queue)
        for (unsigned b = 0; b < kBuffersPerQueue; ++b)
            core_->post_buffer(0, queue, static_cast<uint16_t>(0x8000 + queue * kBuffersPerQueue + b), kMaxMessageBytes);

    std::string text;
    while (std::getline(file, text)) {
        ++line_;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::stringstream stream(text);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word)
            words.push_back(word);
        if (words.empty())
            continue;
        try {
            execute(words);
        } catch (const Malformed& bad) {
            fail(line_, "malformed: " + bad.why);
            return false;
        } catch (const std::exception& error) {
            fail(line_, std::string("model error: ") + error.what());
            return false;
        }
    }
    line_ = 0;
    if (expectations_ == 0)
        fail(0, "no expect lines, nothing is checked");
    check_met();
    return failures_.empty();
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 2) {
        std::printf("no scenario files given\n0 passed, 0 failed\n");
        return 1;
    }
    unsigned passed = 0, failed = 0;
    for (int i = 1; i < argc; ++i) {
        std::string path = argv[i];
        std::printf("scenario %s\n", path.c_str());
        std::fflush(stdout);
        Scenario scenario(path);
        bool ok = scenario.run();
        const std::vector<std::string>& reasons = scenario.failures();
        for (size_t r = 0; r < reasons.size() && r < kReportedFailures; ++r)
            std::printf("  %s\n", reasons[r].c_str());
        if (reasons.size() > kReportedFailures)
            std::printf("  ... %zu more\n", reasons.size() - kReportedFailures);
        if (ok) {
            ++passed;
            std::printf("  PASS\n");
        } else {
            ++failed;
            std::printf("  FAIL\n");
        }
    }
    std::printf("ran %u scenario files\n", passed + failed);
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
