#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

#include "../../model/ref/node_model.hpp"

using namespace nic_model;

namespace {

// REGISTERS
constexpr uint32_t LINK_STATUS[2] = {0x1000, 0x1800};
constexpr uint32_t SOFT_RESET = 0x0010;
constexpr uint32_t RESET_STATUS = 0x0014;
constexpr uint32_t QP_INDEX = 0x4000;
constexpr uint32_t QP_CONTEXT = 0x4004;
constexpr uint32_t MATCHER_LISTS = 0x6030;
constexpr uint32_t CQ_INDEX = 0x7000;
constexpr uint32_t CQ_BASE = 0x7004;
constexpr uint32_t CQ_SIZE = 0x7008;
constexpr uint32_t CQ_PRODUCER = 0x700C;
constexpr uint32_t CQ_CONSUMER = 0x7010;

constexpr int CQ_LOG2 = 6;
constexpr uint32_t CQ_REGION = 0x0100000;
constexpr int FILL_MARGIN = 32;

struct QueuePair {
    int port;
    int send_queue;
    int receive_queue;
};

// Queue pairs of each node, one per port, with their own completion queues
const std::map<int, QueuePair> QUEUE_PAIRS[2] = {
    {{1, {0, 1, 2}}, {2, {1, 3, 4}}},
    {{5, {0, 1, 2}}, {6, {1, 3, 4}}},
};

uint32_t queue_base(int queue) { return CQ_REGION + 0x400 * uint32_t(queue); }

uint8_t payload_byte(int seed, int index)
{
    return uint8_t(seed * 37 + index * 11 + (index >> 8) * 5);
}

uint8_t fill_byte(int index) { return uint8_t(0xC3 ^ (index & 0x1F)); }

struct Region {
    int node;
    uint32_t address;
    int length;
};

struct LinkSend {
    int node;
    int port;
    uint64_t header;
    std::vector<uint8_t> payload;
};

class Bench {
public:
    explicit Bench(std::ostream &out)
        : out_(out), nodes_{Node(VariantConfig::compute()), Node(VariantConfig::compute())} {}

    int errors = 0;

    void setup()
    {
        for (int node = 0; node < 2; node++)
            setup_node(node);
        wait_links(400);
    }

    void setup_node(int node)
    {
        line("sync", node);
        for (const auto &[number, pair] : QUEUE_PAIRS[node]) {
            line("regws", node, hex(QP_INDEX), "2", hex(number),
                 hex(1 | pair.port << 1 | pair.send_queue << 8 | pair.receive_queue << 16));
            for (int queue : {pair.send_queue, pair.receive_queue}) {
                line("regws", node, hex(CQ_INDEX), "3", hex(queue), hex(queue_base(queue)), hex(CQ_LOG2));
                nodes_[node].configure_queue(queue, queue_base(queue), CQ_LOG2);
                log2_size_[node][queue] = CQ_LOG2;
            }
        }
    }

    // A soft reset of some domains of one node. An engine reset clears the
    // node's contexts, queues and matcher lists, so the model starts afresh
    // with the memory it had and the host sets the node up again.
    void soft_reset(int node, uint32_t domains)
    {
        // The completions issued before an engine reset are read back first,
        // because the reset clears the completion-queue states.
        if (domains & 1)
            check();
        line("softreset", node, hex(domains));
        if (domains & 1) {
            NodeMemory memory = nodes_[node].memory;
            nodes_[node] = Node(VariantConfig::compute());
            nodes_[node].memory = memory;
            checked_[node] = 0;
            setup_node(node);
            wait_links(400);
        }
    }

    void wait_links(int limit_us)
    {
        for (int node = 0; node < 2; node++)
            for (int port = 0; port < 2; port++)
                line("poll", node, hex(LINK_STATUS[port]), "2", "2", hex(limit_us));
    }

    // A batch of receives in one doorbell, each buffer filled first
    void post(int node, int queue_pair, const std::vector<WorkEntry> &entries, bool settle)
    {
        const QueuePair &pair = QUEUE_PAIRS[node].at(queue_pair);
        for (const WorkEntry &entry : entries) {
            std::vector<uint8_t> fill(entry.length + FILL_MARGIN);
            for (size_t i = 0; i < fill.size(); i++)
                fill[i] = fill_byte(int(i));
            memw(node, entry.address, fill);
            regions_.push_back(Region{node, entry.address, int(fill.size())});
        }

        for (const WorkEntry &entry : entries)
            nodes_[node].post_receive(queue_pair, pair.receive_queue, entry);
        doorbell(node, queue_pair, true, entries);
        if (settle)
            settle_node(node);
    }

    // A batch of sends in one doorbell. The peer's model takes each message
    // as it arrives, in send order on the port.
    void send(int node, int queue_pair, const std::vector<WorkEntry> &entries, bool settle)
    {
        const QueuePair &pair = QUEUE_PAIRS[node].at(queue_pair);
        for (const WorkEntry &entry : entries) {
            std::vector<uint8_t> payload(entry.length);
            for (size_t i = 0; i < payload.size(); i++)
                payload[i] = payload_byte(entry.request_id, int(i));
            if (!payload.empty())
                memw(node, entry.address, payload);

            auto frames = nodes_[node].send(pair.port, queue_pair, pair.send_queue, entry);
            MessageHeader header;
            header.context_id = entry.context_id;
            header.source = entry.rank;
            header.tag = entry.tag;
            header.length = entry.length;
            if (frames.empty() || frames[0].words.size() < 2 || frames[0].words[1] != header.pack()) {
                std::cerr << "model gave no frames for the send of request " << entry.request_id << "\n";
                errors++;
            }
            sends_.push_back(LinkSend{node, pair.port, header.pack(), payload});

            nodes_[1 - node].message_arrives(pair.port, header, payload);
            nodes_[node].send_done(pair.port, false);
        }
        doorbell(node, queue_pair, false, entries);
        if (settle)
            settle_node(1 - node);
    }

    // A completion queue of another size, cleared by the size write
    void queue_size(int node, int queue, int log2_size)
    {
        line("regws", node, hex(CQ_INDEX), "3", hex(queue), hex(queue_base(queue)), hex(log2_size));
        nodes_[node].configure_queue(queue, queue_base(queue), log2_size);
        log2_size_[node][queue] = log2_size;
    }

    // The producer is compared as an index into the queue, because the
    // specification leaves open whether the register counts past the size.
    void poll_producer(int node, int queue, size_t count)
    {
        uint32_t mask = (uint32_t(1) << log2_size_[node][queue]) - 1;
        regw(node, CQ_INDEX, queue);
        line("poll", node, hex(CQ_PRODUCER), hex(mask), hex(count & mask), hex(400));
    }

    // The host reports entries up to an index as read
    void consume(int node, int queue, int index)
    {
        regw(node, CQ_INDEX, queue);
        regw(node, CQ_CONSUMER, index);
        nodes_[node].consume(queue, index);
    }

    // Waits until the matcher lists of a node hold what the model holds
    void settle_node(int node)
    {
        const Matcher &matcher = nodes_[node].matcher;
        uint32_t lists = uint32_t(matcher.posted_count()) | uint32_t(matcher.unexpected_count()) << 16;
        line("poll", node, hex(MATCHER_LISTS), "3fff1fff", hex(lists), hex(400));
    }

    // Waits until one completion queue holds what the model wrote
    void drain(int node, int queue)
    {
        size_t count = 0;
        for (const auto &written : nodes_[node].completions)
            count += written.queue == queue;
        poll_producer(node, queue, count);
    }

    // Waits until every completion queue of a node holds what the model wrote
    void complete(int node)
    {
        for (const auto &[number, pair] : QUEUE_PAIRS[node])
            for (int queue : {pair.send_queue, pair.receive_queue}) {
                size_t count = 0;
                for (const auto &written : nodes_[node].completions)
                    count += written.queue == queue;
                poll_producer(node, queue, count);
            }
    }

    // Emits the checks of everything done since the last check
    void check()
    {
        for (int node = 0; node < 2; node++)
            nodes_[node].finish_copies();

        for (int node = 0; node < 2; node++) {
            const auto &written = nodes_[node].completions;
            for (const auto &[number, pair] : QUEUE_PAIRS[node])
                for (int queue : {pair.send_queue, pair.receive_queue}) {
                    size_t count = 0;
                    for (const auto &entry : written)
                        count += entry.queue == queue;
                    poll_producer(node, queue, count);
                    std::vector<WrittenCompletion> fresh;
                    for (size_t i = checked_[node]; i < written.size(); i++)
                        if (written[i].queue == queue)
                            fresh.push_back(written[i]);
                    completions(node, fresh);
                }
            checked_[node] = written.size();
        }

        for (const Region &region : regions_) {
            auto bytes = nodes_[region.node].memory.read(region.address, region.length);
            if (planted_ && !bytes.empty())
                bytes[bytes.size() / 2] ^= 0x40;
            data_line(through_host_ ? "hostmemr" : "memr", region.node, {hex(region.address), hex(bytes.size())},
                      bytes);
        }
        regions_.clear();

        for (const LinkSend &sent : sends_) {
            std::vector<uint8_t> payload = sent.payload;
            if (planted_ && !payload.empty())
                payload.front() ^= 0x01;
            data_line("send", sent.node, {std::to_string(sent.port), hex(sent.header), hex(payload.size())}, payload);
            send_counts_[sent.node][sent.port]++;
        }
        sends_.clear();
        for (int node = 0; node < 2; node++)
            for (int port = 0; port < 2; port++)
                line("sendcount", node, std::to_string(port), hex(send_counts_[node][port]));
    }

    // Deposits are read back through the host port instead of the devices
    void read_through_host() { through_host_ = true; }

    // A wrong expectation in every deposit and link send, which the testbench must catch
    void plant() { planted_ = true; }

    void note(int step) { line("note", 0, hex(step)); }

    // Numbers in the case file are C literals and go to the script in hex
    void pass_through(const std::string &command, int node, const std::vector<std::string> &arguments)
    {
        out_ << command << " " << node;
        for (const auto &argument : arguments)
            out_ << " " << hex(std::stoull(argument, nullptr, 0));
        out_ << "\n";
    }

    void finish() { out_ << "end\n"; }

private:
    static std::string hex(uint64_t value)
    {
        char text[24];
        std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
        return text;
    }

    template <typename... Words>
    void line(const std::string &command, int node, Words... words)
    {
        out_ << command << " " << node;
        ((out_ << " " << words), ...);
        out_ << "\n";
    }

    void regw(int node, uint32_t address, uint32_t value) { line("regw", node, hex(address), hex(value)); }

    void data_line(const std::string &command, int node, const std::vector<std::string> &arguments,
                   const std::vector<uint8_t> &bytes)
    {
        out_ << command << " " << node;
        for (const auto &argument : arguments)
            out_ << " " << argument;
        for (size_t i = 0; i < bytes.size(); i++) {
            out_ << ((i % 32) == 0 ? "\n" : " ");
            char text[4];
            std::snprintf(text, sizeof text, "%02x", bytes[i]);
            out_ << text;
        }
        out_ << "\n";
    }

    void memw(int node, uint32_t address, const std::vector<uint8_t> &bytes)
    {
        nodes_[node].memory.write(address, bytes);
        data_line("memw", node, {hex(address), hex(bytes.size())}, bytes);
    }

    void doorbell(int node, int queue_pair, bool receive, const std::vector<WorkEntry> &entries)
    {
        std::vector<uint8_t> bytes;
        for (const WorkEntry &entry : entries)
            for (uint64_t word : entry.pack())
                for (int i = 0; i < 8; i++)
                    bytes.push_back(uint8_t(word >> (8 * i)));
        data_line("bell", node, {hex(queue_pair), receive ? "1" : "0", hex(entries.size())}, bytes);
    }

    // New entries of one queue, read back in one host request. Send
    // completions do not define tag and source.
    void completions(int node, const std::vector<WrittenCompletion> &fresh)
    {
        if (fresh.empty())
            return;
        out_ << "cqes " << node << " " << hex(fresh.front().address) << " " << hex(fresh.size()) << "\n";
        for (const auto &written : fresh) {
            if (written.address != fresh.front().address + 16 * uint32_t(&written - &fresh.front())) {
                std::cerr << "completion queue " << written.queue << " wrapped inside one check\n";
                errors++;
            }
            auto words = written.entry.pack();
            uint64_t mask0 = ~uint64_t(0);
            if (written.entry.opcode == COMPLETION_SEND)
                mask0 = 0x00000000FFFFFFFFull;
            out_ << hex(words[0]) << " " << hex(words[1]) << " " << hex(mask0) << " " << hex(~uint64_t(0)) << "\n";
        }
    }

    std::ostream &out_;
    Node nodes_[2];
    std::vector<Region> regions_;
    std::vector<LinkSend> sends_;
    size_t checked_[2] = {0, 0};
    std::map<int, int> log2_size_[2];
    int send_counts_[2][2] = {{0, 0}, {0, 0}};
    bool through_host_ = false;
    bool planted_ = false;
};

// CASE FILE
// Each line is a verb, a node letter and key=value fields.
struct Fields {
    std::map<std::string, uint64_t> values;

    uint64_t get(const std::string &key, uint64_t fallback) const
    {
        auto found = values.find(key);
        return found == values.end() ? fallback : found->second;
    }
};

WorkEntry entry_from(const Fields &fields, uint8_t opcode)
{
    WorkEntry entry;
    entry.opcode = opcode;
    entry.context_id = uint16_t(fields.get("context", 7));
    entry.rank = uint16_t(fields.get("rank", 3));
    entry.tag = uint16_t(fields.get("tag", 0x55));
    entry.any_source = fields.get("any_source", 0) != 0;
    entry.any_tag = fields.get("any_tag", 0) != 0;
    entry.unsignaled = fields.get("unsignaled", 0) != 0;
    entry.address = uint32_t(fields.get("address", 0x10000));
    entry.length = uint16_t(fields.get("length", 256));
    entry.request_id = uint16_t(fields.get("id", 1));
    return entry;
}

}  // namespace

int main(int argc, char **argv)
{
    if (argc != 4) {
        std::cerr << "usage: top_script CASE_FILE CASE OUTPUT\n";
        return 2;
    }
    std::ifstream cases(argv[1]);
    if (!cases) {
        std::cerr << "cannot read " << argv[1] << "\n";
        return 2;
    }
    std::ofstream out(argv[3]);
    if (!out) {
        std::cerr << "cannot write " << argv[3] << "\n";
        return 2;
    }

    Bench bench(out);
    std::string wanted = argv[2];
    std::string current;
    bool found = false;
    int line_number = 0;
    int step = 0;
    std::string text;

    while (std::getline(cases, text)) {
        line_number++;
        auto hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream words(text);
        std::string verb;
        if (!(words >> verb))
            continue;
        if (verb == "case") {
            words >> current;
            continue;
        }
        if (current != wanted)
            continue;
        found = true;

        std::vector<std::string> rest;
        std::string word;
        while (words >> word)
            rest.push_back(word);

        auto node_of = [&](const std::string &letter) {
            if (letter != "A" && letter != "B") {
                std::cerr << argv[1] << ":" << line_number << ": node must be A or B\n";
                std::exit(2);
            }
            return letter == "A" ? 0 : 1;
        };

        if (verb == "setup") {
            bench.setup();
        } else if (verb == "post" || verb == "send") {
            if (rest.size() < 2) {
                std::cerr << argv[1] << ":" << line_number << ": " << verb << " needs a node and a queue pair\n";
                return 2;
            }
            int node = node_of(rest[0]);
            int queue_pair = std::stoi(rest[1]);
            if (!QUEUE_PAIRS[node].count(queue_pair)) {
                std::cerr << argv[1] << ":" << line_number << ": no queue pair " << queue_pair << "\n";
                return 2;
            }
            Fields fields;
            for (size_t i = 2; i < rest.size(); i++) {
                auto equals = rest[i].find('=');
                if (equals == std::string::npos) {
                    std::cerr << argv[1] << ":" << line_number << ": expected key=value, got " << rest[i] << "\n";
                    return 2;
                }
                fields.values[rest[i].substr(0, equals)] = std::stoull(rest[i].substr(equals + 1), nullptr, 0);
            }
            bench.note(++step);
            bool settle = fields.get("settle", 1) != 0;

            // repeat=n gives n entries in one doorbell, with request ids counting
            // up and buffers every stride bytes
            int count = int(fields.get("repeat", 1));
            uint32_t stride = uint32_t(fields.get("stride", 0x400));
            std::vector<WorkEntry> entries;
            for (int k = 0; k < count; k++) {
                WorkEntry entry = entry_from(fields, verb == "post" ? WQE_RECEIVE : WQE_SEND);
                entry.request_id = uint16_t(entry.request_id + k);
                entry.address += stride * uint32_t(k);
                entries.push_back(entry);
            }
            if (verb == "post")
                bench.post(node, queue_pair, entries, settle);
            else
                bench.send(node, queue_pair, entries, settle);
        } else if (verb == "drain") {
            if (rest.size() != 2) {
                std::cerr << argv[1] << ":" << line_number << ": drain needs a node and a queue\n";
                return 2;
            }
            bench.drain(node_of(rest[0]), std::stoi(rest[1]));
        } else if (verb == "cqsize" || verb == "consume") {
            if (rest.size() != 3) {
                std::cerr << argv[1] << ":" << line_number << ": " << verb << " needs a node, a queue and a number\n";
                return 2;
            }
            if (verb == "cqsize")
                bench.queue_size(node_of(rest[0]), std::stoi(rest[1]), std::stoi(rest[2]));
            else
                bench.consume(node_of(rest[0]), std::stoi(rest[1]), std::stoi(rest[2]));
        } else if (verb == "softreset") {
            if (rest.size() != 2) {
                std::cerr << argv[1] << ":" << line_number << ": softreset needs a node and a domain mask\n";
                return 2;
            }
            bench.soft_reset(node_of(rest[0]), uint32_t(std::stoul(rest[1], nullptr, 0)));
        } else if (verb == "complete") {
            bench.complete(node_of(rest.at(0)));
        } else if (verb == "settle") {
            bench.settle_node(node_of(rest.at(0)));
        } else if (verb == "links") {
            bench.wait_links(rest.empty() ? 400 : std::stoi(rest[0]));
        } else if (verb == "readback") {
            bench.read_through_host();
        } else if (verb == "plant") {
            bench.plant();
        } else if (verb == "check") {
            bench.check();
        } else if (verb == "wait" || verb == "corrupt" || verb == "corruptframe" || verb == "stopclock" || verb == "drift" || verb == "regw" || verb == "regr" ||
                   verb == "regge" || verb == "snap" || verb == "same" ||
                   verb == "status" || verb == "sync") {
            if (rest.empty()) {
                std::cerr << argv[1] << ":" << line_number << ": " << verb << " needs a node\n";
                return 2;
            }
            bench.pass_through(verb, node_of(rest[0]), std::vector<std::string>(rest.begin() + 1, rest.end()));
        } else {
            std::cerr << argv[1] << ":" << line_number << ": unknown verb " << verb << "\n";
            return 2;
        }
    }

    if (!found) {
        std::cerr << "no case " << wanted << " in " << argv[1] << "\n";
        return 2;
    }
    bench.finish();
    return bench.errors ? 1 : 0;
}
