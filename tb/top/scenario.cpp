// Scenario front end
#include "scenario.hpp"

#include <fstream>
#include <map>
#include <sstream>
#include <vector>

namespace tb {

namespace {

struct Message {
    bool inbound = true;
    uint8_t peer = 0;
    uint32_t rpc = 0;
    uint32_t bytes = 0;
};

struct Expectation {
    int line = 0;
    std::string kind;
    hv::AckEntry ack;
    uint16_t idx = 0;
    uint8_t flags = 0;
    std::string completion;
};

struct Output {
    std::vector<hv::AckEntry> acks;
    std::vector<Packet> sends;
    std::vector<std::string> completions;
};

std::map<std::string, std::string> fields_of(std::istringstream& words) {
    std::map<std::string, std::string> fields;
    std::string word;
    while (words >> word) {
        size_t equal = word.find('=');
        if (equal == std::string::npos)
            fields[word] = "";
        else
            fields[word.substr(0, equal)] = word.substr(equal + 1);
    }
    return fields;
}

uint8_t flags_of(const std::string& text) {
    uint8_t flags = 0;
    std::istringstream items(text);
    std::string item;
    while (std::getline(items, item, ','))
        flags |= item == "ACK_REQ" ? hv::kFlagAckReq : item == "RETX" ? hv::kFlagRetx : 0;
    return flags;
}

const std::map<std::string, uint16_t> kRegisters = {
    {"UNSCHEDULED", reg::kUnscheduled}, {"GRANT_WINDOW", reg::kGrantWindow}, {"RTO", reg::kRto},
    {"RETRY_LIMIT", reg::kRetryLimit},  {"RX_INACTIVITY", reg::kRxInactivity}, {"LINGER", reg::kLinger},
    {"TICK_DIV", reg::kTickDiv},
};

}  // namespace

bool run_scenario(TopBench& bench, const std::string& path) {
    std::ifstream file(path);
    if (!file) {
        bench.fail("cannot read " + path);
        return false;
    }
    std::map<std::string, Message> messages;
    std::map<std::string, std::vector<Expectation>> expected;
    std::map<std::string, bool> closed;
    size_t expectations = 0;
    int number = 0;
    std::string line;

    // Everything the pins showed for a message so far
    auto outputs = [&](const Message& message) {
        Output out;
        Peer& peer = *bench.peers.at(message.peer);
        if (message.inbound) {
            for (const PeerSent& sent : peer.control_seen)
                for (const hv::AckEntry& entry : sent.packet.entries)
                    if (entry.rpc == message.rpc)
                        out.acks.push_back(entry);
        } else {
            for (const PeerSent& sent : peer.data_seen)
                if (sent.packet.rpc == message.rpc)
                    out.sends.push_back(sent.packet);
        }
        for (const HostCompletion& completion : bench.queues->completions) {
            bool transmit =
                completion.kind == hv::CompletionKind::TxDone || completion.kind == hv::CompletionKind::TxError;
            if (completion.peer == message.peer && completion.rpc == message.rpc && transmit != message.inbound)
                out.completions.push_back(hv::completion_name(completion.kind));
        }
        return out;
    };

    // Match the n-th expectation of a kind with the n-th output of that kind
    auto check = [&](bool final_check) {
        bool ok = true;
        for (const auto& [name, list] : expected) {
            const Message& message = messages[name];
            Output out = outputs(message);
            size_t acks = 0, sends = 0, completions = 0;
            for (const Expectation& e : list) {
                std::string where = path + ":" + std::to_string(e.line) + ": ";
                if (e.kind == "ack") {
                    if (acks >= out.acks.size()) {
                        ok = false;
                        if (final_check)
                            bench.fail(where + "ack entry for " + name + " never seen");
                    } else if (!(out.acks[acks] == e.ack)) {
                        ok = false;
                        bench.fail(where + "ack entry for " + name + " differs: base " +
                                   std::to_string(out.acks[acks].base) + " grant " +
                                   std::to_string(out.acks[acks].grant) + " flags " +
                                   std::to_string(out.acks[acks].flags));
                    }
                    ++acks;
                } else if (e.kind == "data") {
                    if (sends >= out.sends.size()) {
                        ok = false;
                        if (final_check)
                            bench.fail(where + "packet for " + name + " never seen");
                    } else if (out.sends[sends].idx != e.idx || out.sends[sends].flags != e.flags) {
                        ok = false;
                        bench.fail(where + "packet for " + name + " is " + std::to_string(out.sends[sends].idx) +
                                   " flags " + std::to_string(out.sends[sends].flags));
                    }
                    ++sends;
                } else {
                    if (completions >= out.completions.size()) {
                        ok = false;
                        if (final_check)
                            bench.fail(where + "completion for " + name + " never seen");
                    } else if (out.completions[completions] != e.completion) {
                        ok = false;
                        bench.fail(where + "completion for " + name + " is " + out.completions[completions]);
                    }
                    ++completions;
                }
            }
            if (closed[name] && (out.acks.size() > acks || out.sends.size() > sends ||
                                 out.completions.size() > completions)) {
                ok = false;
                bench.fail(path + ": output for " + name + " beyond its expectations");
            }
        }
        return ok;
    };

    while (std::getline(file, line)) {
        ++number;
        size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.resize(hash);
        std::istringstream words(line);
        std::string command;
        if (!(words >> command))
            continue;
        std::string where = path + ":" + std::to_string(number) + ": ";

        if (command == "config") {
            std::string key;
            uint32_t value = 0;
            words >> key >> value;
            auto found = kRegisters.find(key);
            if (found == kRegisters.end()) {
                bench.fail(where + "unknown register " + key);
                return false;
            }
            bench.write_register(found->second, value);
            bench.wait_registers();
        } else if (command == "rpc") {
            std::string name, direction;
            words >> name >> direction;
            auto fields = fields_of(words);
            Message message;
            message.inbound = direction == "in";
            message.peer = uint8_t(std::stoul(fields["peer"]));
            message.rpc = uint32_t(std::stoul(fields["id"], nullptr, 0));
            message.bytes = uint32_t(std::stoul(fields["bytes"]));
            if (!bench.peers.count(message.peer)) {
                bench.fail(where + "peer " + std::to_string(message.peer) + " is not on the bench");
                return false;
            }
            messages[name] = message;
            if (message.inbound)
                bench.peers.at(message.peer)->start_message(bench.now(), message.rpc, message.bytes);
        } else if (command == "at") {
            std::string amount;
            words >> amount;
            bench.run_cycles(std::stoull(amount.substr(amount[0] == '+' ? 1 : 0)));
        } else if (command == "data") {
            std::string name;
            words >> name;
            auto fields = fields_of(words);
            const Message& message = messages.at(name);
            bench.peers.at(message.peer)->send_data(message.rpc, uint16_t(std::stoul(fields["idx"])),
                                                     flags_of(fields["flags"]));
        } else if (command == "ackin") {
            std::string name;
            words >> name;
            auto fields = fields_of(words);
            const Message& message = messages.at(name);
            hv::AckEntry entry;
            entry.rpc = message.rpc;
            entry.base = uint16_t(std::stoul(fields["base"]));
            entry.grant = uint16_t(std::stoul(fields["grant"]));
            if (fields.count("bitmap") && hv::Bitmap::parse_hex(fields["bitmap"], entry.bitmap) && entry.bitmap.any())
                entry.flags |= hv::kAckHasBitmap;
            if (fields.count("done"))
                entry.flags |= hv::kAckDone;
            if (fields.count("abort"))
                entry.flags |= hv::kAckAbort;
            bench.peers.at(message.peer)->send_entry(entry);
        } else if (command == "submit") {
            std::string name;
            words >> name;
            const Message& message = messages.at(name);
            bench.message_out(message.peer, message.rpc, message.bytes);
        } else if (command == "linkdown" || command == "linkup") {
            unsigned port = 0;
            words >> port;
            bench.phys.at(port)->set_link(command == "linkup");
        } else if (command == "expect") {
            std::string kind, name;
            words >> kind >> name;
            if (!messages.count(name)) {
                bench.fail(where + "expectation for unknown message " + name);
                return false;
            }
            if (kind == "none") {
                closed[name] = true;
                continue;
            }
            Expectation e;
            e.line = number;
            e.kind = kind;
            if (kind == "completion") {
                words >> e.completion;
            } else {
                auto fields = fields_of(words);
                if (kind == "ack") {
                    e.ack.rpc = messages[name].rpc;
                    e.ack.base = uint16_t(std::stoul(fields["base"]));
                    e.ack.grant = uint16_t(std::stoul(fields["grant"]));
                    if (fields.count("bitmap") && hv::Bitmap::parse_hex(fields["bitmap"], e.ack.bitmap) &&
                        e.ack.bitmap.any())
                        e.ack.flags |= hv::kAckHasBitmap;
                    if (fields.count("done"))
                        e.ack.flags |= hv::kAckDone;
                    if (fields.count("abort"))
                        e.ack.flags |= hv::kAckAbort;
                } else if (kind == "data") {
                    e.idx = uint16_t(std::stoul(fields["idx"]));
                    e.flags = flags_of(fields["flags"]);
                } else {
                    bench.fail(where + "unknown expectation " + kind);
                    return false;
                }
            }
            expected[name].push_back(e);
            ++expectations;
        } else if (command == "run") {
            std::string amount;
            words >> amount;
            bench.run_cycles(std::stoull(amount));
            if (!check(true))
                return false;
        } else {
            bench.fail(where + "unknown command " + command);
            return false;
        }
    }
    if (expectations == 0) {
        bench.fail(path + ": no expect line");
        return false;
    }
    return check(true);
}

}  // namespace tb
