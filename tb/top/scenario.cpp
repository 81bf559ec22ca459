// Scenario front end
#include "scenario.hpp"

#include <algorithm>
#include <array>
#include <cstdlib>
#include <deque>
#include <functional>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <tuple>
#include <vector>

namespace tb {

namespace {

constexpr double kCyclePs = 1e6 / 93.75;
constexpr uint64_t kBytePs = 8000;
constexpr unsigned kPreambleBytes = 8;
constexpr unsigned kGapBytes = 12;
constexpr unsigned kFrameOverhead = 62;
constexpr unsigned kMinFrame = 64;

// Last byte at the pins to the event at the core, 8 rx_clk and 12 core cycles as built
constexpr uint64_t kPinToCoreCycles = 20;

// Room for the longest frame ahead of the first landing
constexpr uint64_t kLeadCycles = 1300;

// Time an output may take from the core to the pins and host rings
constexpr uint64_t kPinAllowanceCycles = 3000;

// Lateness that moves the clock while ticks are unknown
constexpr uint64_t kSlackCycles = 4;

constexpr size_t kMostFailures = 12;

enum Kind { kAck = 0, kData = 1, kCompletion = 2, kKinds = 3 };
const char* const kKindNames[kKinds] = {"ack", "data", "completion"};

struct Malformed {
    std::string why;
};

struct Expectation {
    int line = 0;
    std::string text;
    hv::AckEntry ack;
    uint16_t idx = 0;
    uint8_t flags = 0;
    hv::CompletionKind completion = hv::CompletionKind::RxDone;
};

struct Message {
    std::string name;
    bool inbound = true;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
    uint16_t packets = 0;
    std::array<std::vector<Expectation>, kKinds> expected;
    std::array<size_t, kKinds> seen{};
    std::array<size_t, kKinds> unmet_reported{};
    int none_line = 0;
    bool extra_reported = false;
};

struct Line {
    int number = 0;
    std::vector<std::string> words;
    uint64_t cycle = 0;
    std::map<std::string, std::string> values;
};

struct Checkpoint {
    int line = 0;
    uint64_t cycle = 0;
    uint64_t deadline = 0;
    std::map<std::string, std::array<size_t, kKinds>> due;
};

std::string flag_text(uint8_t flags) {
    std::string text;
    if (flags & hv::kFlagAckReq)
        text = "ACK_REQ";
    if (flags & hv::kFlagRetx)
        text += text.empty() ? "RETX" : ",RETX";
    return text.empty() ? "0" : text;
}

std::string ack_text(const hv::AckEntry& entry) {
    std::string text = "base=" + std::to_string(entry.base) + " grant=" + std::to_string(entry.grant);
    if (entry.flags & hv::kAckHasBitmap)
        text += " bitmap=" + entry.bitmap.hex();
    if (entry.flags & hv::kAckDone)
        text += " done";
    if (entry.flags & hv::kAckAbort)
        text += " abort";
    return text;
}

uint64_t number_of(const std::string& text, uint64_t limit, const std::string& what) {
    bool hex = text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X');
    char* end = nullptr;
    uint64_t value = text.empty() ? 0 : std::strtoull(text.c_str(), &end, hex ? 16 : 10);
    if (text.empty() || *end != '\0' || text[0] == '-' || text[0] == '+' || value > limit)
        throw Malformed{"bad value '" + text + "' for " + what};
    return value;
}

// Split KEY=VALUE and bare words
std::map<std::string, std::string> values_of(const std::vector<std::string>& words, size_t first,
                                             const std::set<std::string>& keys, const std::set<std::string>& bare) {
    std::map<std::string, std::string> values;
    for (size_t i = first; i < words.size(); ++i) {
        size_t equal = words[i].find('=');
        std::string key = equal == std::string::npos ? words[i] : words[i].substr(0, equal);
        bool known = equal == std::string::npos ? bare.count(key) != 0 : keys.count(key) != 0;
        if (!known || values.count(key))
            throw Malformed{"unexpected '" + words[i] + "'"};
        values[key] = equal == std::string::npos ? "" : words[i].substr(equal + 1);
    }
    return values;
}

uint8_t header_flags(const std::map<std::string, std::string>& values) {
    auto found = values.find("flags");
    if (found == values.end())
        return 0;
    uint8_t flags = 0;
    std::istringstream items(found->second);
    std::string item;
    while (std::getline(items, item, ',')) {
        if (item == "ACK_REQ")
            flags |= hv::kFlagAckReq;
        else if (item == "RETX")
            flags |= hv::kFlagRetx;
        else
            throw Malformed{"unknown flag '" + item + "'"};
    }
    return flags;
}

hv::AckEntry ack_of(const std::map<std::string, std::string>& values, uint32_t rpc) {
    if (!values.count("base") || !values.count("grant"))
        throw Malformed{"base and grant are needed"};
    hv::AckEntry entry;
    entry.rpc = rpc;
    entry.base = uint16_t(number_of(values.at("base"), 0xFFFF, "base"));
    entry.grant = uint16_t(number_of(values.at("grant"), 0xFFFF, "grant"));
    auto bitmap = values.find("bitmap");
    if (bitmap != values.end() && !hv::Bitmap::parse_hex(bitmap->second, entry.bitmap))
        throw Malformed{"bitmap needs 32 hex digits"};
    if (entry.bitmap.any())
        entry.flags |= hv::kAckHasBitmap;
    if (values.count("done"))
        entry.flags |= hv::kAckDone;
    if (values.count("abort"))
        entry.flags |= hv::kAckAbort;
    return entry;
}

const std::map<std::string, uint16_t> kRegisters = {
    {"UNSCHEDULED", reg::kUnscheduled}, {"GRANT_WINDOW", reg::kGrantWindow}, {"RTO", reg::kRto},
    {"RETRY_LIMIT", reg::kRetryLimit},  {"RX_INACTIVITY", reg::kRxInactivity}, {"LINGER", reg::kLinger},
    {"TICK_DIV", reg::kTickDiv},
};

class ScenarioRun {
public:
    ScenarioRun(TopBench& bench, const std::string& path) : bench_(bench), path_(path) {}
    bool run();

private:
    bool parse();
    void parse_line(Line& line, uint64_t& cycle);
    void map_peers();
    void write_config(const Line& line);
    void start_clock();

    // time
    uint64_t cycle_at(uint64_t scenario_cycle) const { return origin_ + scenario_cycle; }
    uint64_t landing_cycle(uint64_t scenario_cycle) const;
    uint64_t time_of_cycle(uint64_t cycle) const;
    void advance_to_time(uint64_t time);
    void advance_to_cycle(uint64_t cycle);
    void shift_clock(const Line& line, uint64_t planned, uint64_t landed);

    // stimulus
    void send_frame(const Line& line, const Message& message, unsigned frame_bytes,
                    const std::function<void(Peer&)>& hand_over);
    bool peer_holds(const Message& message, const hv::AckEntry& entry, uint16_t& missing) const;

    // outputs
    void observe();
    void take(Message& message, Kind kind, const std::string& got, const std::function<bool(const Expectation&)>& same);
    void check_due(const Checkpoint& checkpoint);
    std::string where(int line) const { return path_ + ":" + std::to_string(line) + ": "; }
    void fail(int line, const std::string& text);
    Message* find(uint8_t peer, uint32_t rpc, bool inbound);

    TopBench& bench_;
    std::string path_;
    std::vector<Line> lines_;
    std::map<std::string, Message> messages_;
    std::map<std::tuple<bool, uint8_t, uint32_t>, std::string> by_key_;
    std::deque<Checkpoint> checkpoints_;
    size_t expectations_ = 0;
    size_t failures_ = 0;
    size_t matched_ = 0;

    uint64_t origin_ = 0;
    bool started_ = false;
    bool ticks_known_ = true;
    uint64_t tick_div_ = 94;
    uint64_t next_observe_ = 0;
    std::array<uint64_t, 4> port_free_{};
    std::array<std::deque<uint64_t>, 4> planned_last_byte_;
    std::map<uint8_t, std::pair<size_t, size_t>> peer_seen_;
    size_t completions_seen_ = 0;
    uint64_t worst_landing_ps_ = 0;
    uint64_t shifted_cycles_ = 0;
};

bool ScenarioRun::run() {
    tick_div_ = bench_.config.transport.tick_div;
    ticks_known_ = bench_.core_reset_end() != 0;
    if (!parse())
        return false;
    bench_.note("scenario " + path_ + ": " + std::to_string(messages_.size()) + " messages, " +
                std::to_string(expectations_) + " expectations");
    map_peers();

    // Compare landings with their plan
    bench_.on_frame_in = [this](unsigned port, const Bytes&, uint64_t time) {
        if (planned_last_byte_[port].empty())
            return;
        uint64_t planned = planned_last_byte_[port].front();
        planned_last_byte_[port].pop_front();
        worst_landing_ps_ = std::max(worst_landing_ps_, time > planned ? time - planned : planned - time);
    };

    uint64_t last_cycle = 0;
    for (const Line& line : lines_) {
        const std::string& command = line.words[0];
        last_cycle = line.cycle;
        if (command == "config") {
            write_config(line);
            continue;
        }
        if (command == "rpc" || command == "expect" || command == "at")
            continue;
        if (!started_)
            start_clock();

        // Queue a run check
        if (command == "run") {
            Checkpoint checkpoint;
            checkpoint.line = line.number;
            checkpoint.cycle = line.cycle;
            checkpoint.deadline = cycle_at(line.cycle) + kPinAllowanceCycles;
            for (const auto& [name, message] : messages_)
                for (int kind = 0; kind < kKinds; ++kind)
                    checkpoint.due[name][kind] = 0;
            for (const Line& earlier : lines_) {
                if (earlier.number > line.number)
                    break;
                if (earlier.words[0] == "expect" && earlier.words[1] != "none") {
                    Kind kind = earlier.words[1] == "ack" ? kAck : earlier.words[1] == "data" ? kData : kCompletion;
                    ++checkpoint.due[earlier.words[2]][kind];
                }
            }
            checkpoints_.push_back(checkpoint);
            continue;
        }

        // Switch a port's link
        if (command == "linkdown" || command == "linkup") {
            unsigned port = unsigned(number_of(line.words[1], 3, "port"));
            advance_to_cycle(cycle_at(line.cycle));
            bench_.phys[port]->set_link(command == "linkup");
            bench_.note(where(line.number) + "port " + std::to_string(port) + " link " +
                        (command == "linkup" ? "up" : "down"));
            continue;
        }

        // Send the stimulus
        const Message& message = messages_.at(line.words[1]);
        if (command == "data") {
            uint16_t idx = uint16_t(number_of(line.values.at("idx"), 0xFFFF, "idx"));
            uint8_t flags = header_flags(line.values);
            unsigned payload = packet_length_for(message.bytes, idx);
            send_frame(line, message, std::max(kMinFrame, kFrameOverhead + payload),
                       [&](Peer& peer) { peer.send_data(message.rpc, idx, flags); });
        } else if (command == "ackin") {
            hv::AckEntry entry = ack_of(line.values, message.rpc);
            send_frame(line, message, std::max(kMinFrame, kFrameOverhead + entry.wire_bytes()),
                       [&](Peer& peer) { peer.send_entry(entry); });
        } else if (command == "submit") {
            advance_to_cycle(cycle_at(line.cycle));
            if (!bench_.message_out(message.peer, message.rpc, message.bytes))
                fail(line.number, "the submission ring of queue " + std::to_string(message.peer % 8) + " is full");
        }
        if (failures_ >= kMostFailures)
            return false;
    }

    // Wait for the last outputs, then check all
    Checkpoint last;
    last.line = 0;
    last.cycle = last_cycle;
    last.deadline = cycle_at(last_cycle) + kPinAllowanceCycles;
    for (const auto& [name, message] : messages_)
        for (int kind = 0; kind < kKinds; ++kind)
            last.due[name][kind] = message.expected[kind].size();
    checkpoints_.push_back(last);
    advance_to_cycle(last.deadline);
    observe();

    bench_.note("scenario end: " + std::to_string(matched_) + " outputs matched, frames landed within " +
                std::to_string(uint64_t(worst_landing_ps_ / kCyclePs + 0.5)) + " core cycles of their plan, clock " +
                "shifted by " + std::to_string(shifted_cycles_) + " cycles in all");
    return failures_ == 0;
}

bool ScenarioRun::parse() {
    std::ifstream file(path_);
    if (!file) {
        bench_.fail("cannot read " + path_);
        return false;
    }
    std::string text;
    int number = 0;
    uint64_t cycle = 0;
    while (std::getline(file, text)) {
        ++number;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        Line line;
        line.number = number;
        std::istringstream stream(text);
        std::string word;
        while (stream >> word)
            line.words.push_back(word);
        if (line.words.empty())
            continue;
        try {
            parse_line(line, cycle);
        } catch (const Malformed& bad) {
            bench_.fail(where(number) + "malformed: " + bad.why);
            return false;
        }
        lines_.push_back(line);
    }
    if (expectations_ == 0) {
        bench_.fail(path_ + ": no expect line, nothing is checked");
        return false;
    }
    return true;
}

void ScenarioRun::parse_line(Line& line, uint64_t& cycle) {
    const std::vector<std::string>& words = line.words;
    const std::string& command = words[0];
    auto need = [&](size_t count) {
        if (words.size() < count)
            throw Malformed{command + " needs more words"};
    };
    auto message = [&](const std::string& name) -> Message& {
        auto found = messages_.find(name);
        if (found == messages_.end())
            throw Malformed{"unknown message " + name};
        return found->second;
    };
    line.cycle = cycle;

    if (command == "config") {
        if (words.size() != 3 || !kRegisters.count(words[1]))
            throw Malformed{"config KEY VALUE"};
        number_of(words[2], 0xFFFFFFFFu, words[1]);
    } else if (command == "rpc") {
        need(4);
        if (messages_.count(words[1]))
            throw Malformed{"message " + words[1] + " declared twice"};
        if (words[2] != "in" && words[2] != "out")
            throw Malformed{"direction must be in or out"};
        auto values = values_of(words, 3, {"peer", "id", "bytes"}, {});
        if (values.size() != 3)
            throw Malformed{"peer, id and bytes are needed"};
        Message created;
        created.name = words[1];
        created.inbound = words[2] == "in";
        created.peer = uint8_t(number_of(values["peer"], 255, "peer"));
        created.rpc = uint32_t(number_of(values["id"], 0xFFFFFFFFu, "id"));
        created.bytes = uint32_t(number_of(values["bytes"], hv::kMaxMessageBytes, "bytes"));
        if (created.bytes == 0)
            throw Malformed{"bytes must be at least 1"};
        created.packets = uint16_t(hv::packets_for(created.bytes));
        auto key = std::make_tuple(created.inbound, created.peer, created.rpc);
        if (by_key_.count(key))
            throw Malformed{"two messages share peer and id"};
        by_key_[key] = created.name;
        messages_[created.name] = created;
    } else if (command == "at" || command == "run") {
        bool at = command == "at";
        if (words.size() != 2 || (at && (words[1].size() < 2 || words[1][0] != '+')))
            throw Malformed{at ? "at +N" : "run N"};
        cycle += number_of(at ? words[1].substr(1) : words[1], 1ull << 32, "cycles");
        line.cycle = cycle;
    } else if (command == "data") {
        need(3);
        Message& target = message(words[1]);
        if (!target.inbound)
            throw Malformed{"data is for in-messages"};
        line.values = values_of(words, 2, {"idx", "flags"}, {});
        header_flags(line.values);
        if (!line.values.count("idx") || number_of(line.values["idx"], 0xFFFF, "idx") >= target.packets)
            throw Malformed{"idx missing or beyond the message"};
    } else if (command == "ackin") {
        need(4);
        Message& target = message(words[1]);
        if (target.inbound)
            throw Malformed{"ackin is for out-messages"};
        line.values = values_of(words, 2, {"base", "grant", "bitmap"}, {"done", "abort"});
        ack_of(line.values, target.rpc);
    } else if (command == "submit") {
        if (words.size() != 2 || message(words[1]).inbound)
            throw Malformed{"submit NAME of an out-message"};
    } else if (command == "linkdown" || command == "linkup") {
        if (words.size() != 2)
            throw Malformed{command + " PORT"};
        number_of(words[1], 3, "port");
    } else if (command == "expect") {
        need(3);
        Message& target = message(words[2]);
        Expectation expectation;
        expectation.line = line.number;
        const std::string& what = words[1];
        if (what == "none") {
            if (words.size() != 3)
                throw Malformed{"expect none NAME"};
            target.none_line = line.number;
            ++expectations_;
            return;
        }
        Kind kind;
        if (what == "ack") {
            if (!target.inbound)
                throw Malformed{"the NIC acknowledges in-messages only"};
            expectation.ack = ack_of(values_of(words, 3, {"base", "grant", "bitmap"}, {"done", "abort"}), target.rpc);
            expectation.text = ack_text(expectation.ack);
            kind = kAck;
        } else if (what == "data") {
            if (target.inbound)
                throw Malformed{"the NIC sends data for out-messages only"};
            auto values = values_of(words, 3, {"idx", "flags"}, {});
            if (!values.count("idx"))
                throw Malformed{"idx is needed"};
            expectation.idx = uint16_t(number_of(values["idx"], 0xFFFF, "idx"));
            expectation.flags = header_flags(values);
            expectation.text = "idx=" + std::to_string(expectation.idx) + " flags=" + flag_text(expectation.flags);
            kind = kData;
        } else if (what == "completion") {
            if (words.size() != 4)
                throw Malformed{"expect completion NAME KIND"};
            static const std::map<std::string, hv::CompletionKind> kinds = {
                {"RX_DONE", hv::CompletionKind::RxDone}, {"TX_DONE", hv::CompletionKind::TxDone},
                {"RX_ERR", hv::CompletionKind::RxError}, {"TX_ERR", hv::CompletionKind::TxError}};
            auto found = kinds.find(words[3]);
            if (found == kinds.end())
                throw Malformed{"unknown completion " + words[3]};
            bool receive = found->second == hv::CompletionKind::RxDone || found->second == hv::CompletionKind::RxError;
            if (receive != target.inbound)
                throw Malformed{"completion kind does not fit the message"};
            expectation.completion = found->second;
            expectation.text = words[3];
            kind = kCompletion;
        } else {
            throw Malformed{"unknown expectation '" + what + "'"};
        }
        target.expected[kind].push_back(expectation);
        ++expectations_;
    } else {
        throw Malformed{"unknown command '" + command + "'"};
    }
}

// Map scenario peers onto scripted peers
void ScenarioRun::map_peers() {
    std::set<uint8_t> added;
    for (auto& [name, message] : messages_) {
        if (!bench_.peers.count(message.peer)) {
            bench_.add_peer(message.peer);
            bench_.write_peer_entry(message.peer);
            added.insert(message.peer);
        }
        if (message.inbound)
            bench_.peers.at(message.peer)->start_message(bench_.now(), message.rpc, message.bytes);
        peer_seen_[message.peer] = {0, 0};
    }
    if (!bench_.wait_registers())
        bench_.fail(path_ + ": peer table writes not taken");
    for (uint8_t peer : added)
        bench_.note("peer " + std::to_string(peer) + " added on port " + std::to_string(peer % 4) + ", queue " +
                    std::to_string(peer % 8));
}

void ScenarioRun::write_config(const Line& line) {
    uint32_t value = uint32_t(number_of(line.words[2], 0xFFFFFFFFu, line.words[1]));
    const std::string& key = line.words[1];
    if (started_)
        advance_to_cycle(cycle_at(line.cycle));
    bench_.write_register(kRegisters.at(key), value);
    if (!started_ && !bench_.wait_registers())
        fail(line.number, "register write not taken");

    // Forget the tick phase at a TICK_DIV change, since the write lands at an unknown cycle
    bool tick_change = key == "TICK_DIV" && value != tick_div_;
    if (tick_change) {
        ticks_known_ = false;
        tick_div_ = value;
    }
    if (key == "UNSCHEDULED" || key == "GRANT_WINDOW") {
        hv::Config& transport = bench_.config.transport;
        (key == "UNSCHEDULED" ? transport.unscheduled : transport.grant_window) = value;
        for (auto& item : bench_.peers)
            item.second->set_window(transport.unscheduled, transport.grant_window);
    }
    if (!bench_.scoreboard)
        return;

    // Keep the scoreboard only where the cycle of the write is bounded
    std::string reason;
    if (started_)
        reason = "the write lands at an unknown cycle during traffic";
    else if (tick_change)
        reason = "the tick phase after a TICK_DIV write is unknown";
    if (!reason.empty()) {
        bench_.note(where(line.number) + "scoreboard off, " + reason);
        bench_.scoreboard.reset();
        return;
    }

    // Read the value back, so the write has been taken before the model gets it
    hv::Config clamped;
    clamped.set(key, value);
    uint32_t expected = 0;
    if (key == "UNSCHEDULED")
        expected = clamped.unscheduled;
    else if (key == "GRANT_WINDOW")
        expected = clamped.grant_window;
    else if (key == "RTO")
        expected = clamped.rto;
    else if (key == "RETRY_LIMIT")
        expected = clamped.retry_limit;
    else if (key == "RX_INACTIVITY")
        expected = clamped.rx_inactivity;
    else if (key == "LINGER")
        expected = clamped.linger;
    else
        expected = clamped.tick_div;
    uint32_t read = bench_.read_register(kRegisters.at(key));
    if (read != expected)
        fail(line.number, key + " reads back " + std::to_string(read) + " after a write of " + std::to_string(value) +
                              ", the model holds " + std::to_string(expected));
    bench_.scoreboard->set_register(bench_.core_cycles(), key, value);
    bench_.note(where(line.number) + key + " " + std::to_string(read) + " taken by core cycle " +
                std::to_string(bench_.core_cycles()) + " and passed to the scoreboard");
}

// Start scenario cycle 0 on a tick boundary
void ScenarioRun::start_clock() {
    started_ = true;
    uint64_t earliest = bench_.core_cycles() + kLeadCycles;
    if (ticks_known_) {
        uint64_t base = bench_.core_reset_end();
        origin_ = base + (earliest - base + tick_div_ - 1) / tick_div_ * tick_div_;
    } else {
        origin_ = earliest;
    }
    next_observe_ = bench_.now();
    bench_.note("scenario cycle 0 is core cycle " + std::to_string(origin_) +
                (ticks_known_ ? ", the start of a tick" : ", tick phase unknown"));
}

// Land stimuli mid-tick, after the expiries at its start
uint64_t ScenarioRun::landing_cycle(uint64_t scenario_cycle) const {
    if (!ticks_known_)
        return cycle_at(scenario_cycle);
    return cycle_at(scenario_cycle / tick_div_ * tick_div_ + tick_div_ / 2);
}

uint64_t ScenarioRun::time_of_cycle(uint64_t cycle) const {
    uint64_t now = bench_.now();
    uint64_t current = bench_.core_cycles();
    if (cycle <= current)
        return now;
    return now + uint64_t(double(cycle - current) * kCyclePs);
}

void ScenarioRun::advance_to_time(uint64_t time) {
    while (bench_.now() < time) {
        bench_.step();
        if (bench_.now() >= next_observe_) {
            next_observe_ = bench_.now() + 100 * kNs;
            observe();
        }
    }
}

void ScenarioRun::advance_to_cycle(uint64_t cycle) {
    uint64_t limit = bench_.now() + (cycle > bench_.core_cycles() ? cycle - bench_.core_cycles() : 0) * 11 * kNs + kUs;
    while (bench_.core_cycles() < cycle && bench_.now() < limit) {
        bench_.step();
        if (bench_.now() >= next_observe_) {
            next_observe_ = bench_.now() + 100 * kNs;
            observe();
        }
    }
    if (bench_.core_cycles() < cycle)
        fail(0, "the core clock stopped at cycle " + std::to_string(bench_.core_cycles()));
}

// Release a frame to land at its planned cycle
void ScenarioRun::send_frame(const Line& line, const Message& message, unsigned frame_bytes,
                             const std::function<void(Peer&)>& hand_over) {
    unsigned port = message.peer % 4;
    uint64_t network_ps = NetworkConfig().delay_ps;
    uint64_t wire_ps = (kPreambleBytes + frame_bytes) * kBytePs;
    uint64_t planned = landing_cycle(line.cycle);
    uint64_t target_ps = time_of_cycle(planned - kPinToCoreCycles);
    uint64_t release_ps = target_ps > network_ps + wire_ps + kBytePs ? target_ps - network_ps - wire_ps - kBytePs : 0;
    advance_to_time(release_ps);

    // Hold an ack until the peer has its packets
    if (line.words[0] == "ackin") {
        hv::AckEntry entry = ack_of(line.values, message.rpc);
        uint16_t missing = 0;
        uint64_t held_from = bench_.core_cycles();
        uint64_t give_up = held_from + kPinAllowanceCycles;
        while (!peer_holds(message, entry, missing) && bench_.core_cycles() < give_up)
            advance_to_time(bench_.now() + 100 * kNs);
        if (!peer_holds(message, entry, missing))
            bench_.note(where(line.number) + "sent although the peer never received packet " +
                        std::to_string(missing));
        else if (bench_.core_cycles() > held_from + 1)
            bench_.note(where(line.number) + "held " + std::to_string(bench_.core_cycles() - held_from) +
                        " cycles until the peer had every packet it acknowledges");
    }

    // Drop frames for a port that is down
    if (!bench_.phys[port]->link_up()) {
        bench_.note(where(line.number) + "port " + std::to_string(port) + " is down, the frame is lost");
        return;
    }
    hand_over(*bench_.peers.at(message.peer));

    uint64_t at_phy = std::max(bench_.now() + network_ps + kBytePs, port_free_[port]);
    uint64_t last_byte = at_phy + wire_ps;
    port_free_[port] = last_byte + kGapBytes * kBytePs;
    planned_last_byte_[port].push_back(last_byte);
    uint64_t landed = planned + (last_byte > target_ps ? uint64_t((last_byte - target_ps) / kCyclePs + 0.5) : 0);
    shift_clock(line, planned, landed);
}

// Move later lines behind a late landing
void ScenarioRun::shift_clock(const Line& line, uint64_t planned, uint64_t landed) {
    uint64_t shift = 0;
    if (ticks_known_) {
        uint64_t base = bench_.core_reset_end();
        shift = ((landed - base) / tick_div_ - (planned - base) / tick_div_) * tick_div_;
    } else if (landed > planned + kSlackCycles) {
        shift = landed - planned;
    }
    if (shift == 0)
        return;
    origin_ += shift;
    shifted_cycles_ += shift;
    bench_.note(where(line.number) + "lands " + std::to_string(landed - planned) +
                " cycles late behind the frames ahead of it, later lines move by " + std::to_string(shift) +
                " cycles");
}

bool ScenarioRun::peer_holds(const Message& message, const hv::AckEntry& entry, uint16_t& missing) const {
    const Peer& peer = *bench_.peers.at(message.peer);
    auto found = peer.receives.find(message.rpc);
    auto received = [&](unsigned idx) {
        return found != peer.receives.end() && idx < found->second.received.size() && found->second.received[idx];
    };
    unsigned below = std::min<unsigned>(entry.base, message.packets);
    for (unsigned idx = 0; idx < below; ++idx)
        if (!received(idx)) {
            missing = uint16_t(idx);
            return false;
        }
    for (unsigned step = 0; step < hv::kRing; ++step) {
        unsigned idx = entry.base + step;
        if (idx < message.packets && entry.bitmap.test(idx % hv::kRing) && !received(idx)) {
            missing = uint16_t(idx);
            return false;
        }
    }
    return true;
}

Message* ScenarioRun::find(uint8_t peer, uint32_t rpc, bool inbound) {
    auto found = by_key_.find(std::make_tuple(inbound, peer, rpc));
    return found == by_key_.end() ? nullptr : &messages_.at(found->second);
}

// Match new outputs in arrival order
void ScenarioRun::observe() {
    for (auto& [index, seen] : peer_seen_) {
        const Peer& peer = *bench_.peers.at(index);
        for (; seen.first < peer.control_seen.size(); ++seen.first)
            for (const hv::AckEntry& entry : peer.control_seen[seen.first].packet.entries)
                if (Message* message = find(index, entry.rpc, true))
                    take(*message, kAck, "the peer received " + ack_text(entry),
                         [&](const Expectation& want) { return want.ack == entry; });
        for (; seen.second < peer.data_seen.size(); ++seen.second) {
            const Packet& packet = peer.data_seen[seen.second].packet;
            if (Message* message = find(index, packet.rpc, false))
                take(*message, kData,
                     "the peer received idx=" + std::to_string(packet.idx) + " flags=" + flag_text(packet.flags),
                     [&](const Expectation& want) { return want.idx == packet.idx && want.flags == packet.flags; });
        }
    }
    const std::vector<HostCompletion>& completions = bench_.queues->completions;
    for (; completions_seen_ < completions.size(); ++completions_seen_) {
        const HostCompletion& completion = completions[completions_seen_];
        bool receive =
            completion.kind == hv::CompletionKind::RxDone || completion.kind == hv::CompletionKind::RxError;
        if (Message* message = find(completion.peer, completion.rpc, receive))
            take(*message, kCompletion, std::string("the host saw ") + hv::completion_name(completion.kind),
                 [&](const Expectation& want) { return want.completion == completion.kind; });
    }

    while (!checkpoints_.empty() && bench_.core_cycles() >= checkpoints_.front().deadline) {
        check_due(checkpoints_.front());
        checkpoints_.pop_front();
    }
}

void ScenarioRun::take(Message& message, Kind kind, const std::string& got,
                       const std::function<bool(const Expectation&)>& same) {
    size_t index = message.seen[kind]++;
    std::string when = " at scenario cycle " + std::to_string(int64_t(bench_.core_cycles() - origin_));
    if (index < message.expected[kind].size()) {
        const Expectation& want = message.expected[kind][index];
        if (same(want))
            ++matched_;
        else
            fail(want.line, "expect " + std::string(kKindNames[kind]) + " " + message.name + " " + want.text + ", " +
                                got + when);
    } else if (message.none_line && !message.extra_reported) {
        message.extra_reported = true;
        fail(message.none_line, "expect none " + message.name + ", but " + got + when);
    }
}

void ScenarioRun::check_due(const Checkpoint& checkpoint) {
    size_t due_total = 0;
    for (auto& [name, message] : messages_) {
        for (int kind = 0; kind < kKinds; ++kind) {
            size_t due = checkpoint.due.at(name)[kind];
            due_total += due;
            if (message.seen[kind] >= due || message.unmet_reported[kind] > message.seen[kind])
                continue;
            message.unmet_reported[kind] = message.seen[kind] + 1;
            const Expectation& want = message.expected[kind][message.seen[kind]];
            fail(want.line, "expect " + std::string(kKindNames[kind]) + " " + name + " " + want.text +
                                " not met by scenario cycle " + std::to_string(checkpoint.cycle) + " and " +
                                std::to_string(kPinAllowanceCycles) + " cycles for the pins");
        }
    }
    if (checkpoint.line)
        bench_.note(where(checkpoint.line) + "run checked, " + std::to_string(due_total) + " expectations due, " +
                    std::to_string(matched_) + " outputs matched so far");
}

void ScenarioRun::fail(int line, const std::string& text) {
    ++failures_;
    bench_.fail((line ? where(line) : path_ + ": ") + text);
}

}  // namespace

bool run_scenario(TopBench& bench, const std::string& path) {
    ScenarioRun scenario(bench, path);
    bool passed = scenario.run();
    bench.on_frame_in = nullptr;
    return passed;
}

}  // namespace tb
