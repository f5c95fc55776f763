#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <optional>
#include <set>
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
constexpr uint32_t EQ_BASE = 0x7020;
constexpr uint32_t EQ_PRODUCER = 0x7028;
constexpr uint32_t ECC_INJECT = 0x4014;

// Counters that the bench predicts exactly from the model and its own tallies
constexpr uint32_t ECC_CORRECTED = 0x4018;
constexpr uint32_t ECC_UNCORRECTABLE = 0x401C;
constexpr uint32_t QUEUE_ERRORS = 0x4020;
constexpr uint32_t POSTED_COUNT = 0x5000;
constexpr uint32_t UNEXPECTED_COUNT = 0x5004;
constexpr uint32_t STAMP_LOW = 0x500C;
constexpr uint32_t STAMP_HIGH = 0x5010;
constexpr uint32_t MESSAGES_RECEIVED = 0x6010;
constexpr uint32_t MESSAGES_UNEXPECTED = 0x6018;
constexpr uint32_t MESSAGES_SENT = 0x6020;
constexpr uint32_t COPIES = 0x6028;
constexpr uint32_t HOST_REQUESTS = 0x602C;
constexpr uint32_t COMPLETIONS_WRITTEN = 0x7080;
constexpr uint32_t COMPLETIONS_DROPPED = 0x7084;
constexpr uint32_t EVENTS_WRITTEN = 0x7088;
constexpr uint32_t EVENTS_DROPPED = 0x708C;
constexpr uint32_t LINK_FRAMES_SENT = 0x020;
constexpr uint32_t LINK_FRAMES_RECEIVED = 0x024;

constexpr uint8_t EVENT_PEER_EPOCH = 3;
constexpr uint8_t EVENT_ECC_CORRECTED = 5;
constexpr uint8_t EVENT_ECC_UNCORRECTABLE = 6;
constexpr uint8_t EVENT_MEMORY_RESET = 8;
constexpr uint8_t UNIT_QUEUE_PAIRS = 5;
constexpr uint8_t UNIT_MEMORY = 4;

constexpr int CQ_LOG2 = 6;
constexpr uint32_t CQ_REGION = 0x0100000;
constexpr uint32_t EQ_REGION = 0x0180000;
constexpr int POOL_ENTRIES = 2048;
constexpr int FILL_MARGIN = 32;

struct QueuePair {
    int port;
    int send_queue;
    int receive_queue;
};

// Queue pairs of each node, one per port, with their own completion queues.
// A case can add more before its setup.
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

struct ExpectedEvent {
    uint8_t code;
    uint8_t unit;
    uint16_t argument;
    uint64_t detail;
    uint64_t mask0;      // over word 0 without its time field
    uint64_t mask1;
};

// Counters of one node that the bench keeps beside the model
struct Tally {
    uint32_t ecc_corrected = 0;
    uint32_t ecc_uncorrectable = 0;
    uint32_t queue_errors = 0;
    uint32_t received[2] = {0, 0};
    uint32_t unexpected[2] = {0, 0};
    uint32_t sent[2] = {0, 0};
    uint32_t copies = 0;
    uint32_t host_requests = 0;
    uint32_t frames_sent[2] = {0, 0};
    uint32_t frames_received[2] = {0, 0};
};

class Bench {
public:
    explicit Bench(std::ostream &out)
        : out_(out), nodes_{Node(config_), Node(config_)}
    {
        for (int node = 0; node < 2; node++) {
            pairs_[node] = QUEUE_PAIRS[node];
            reset_pool(node);
        }
    }

    int errors = 0;

    // The variant of both nodes, given before anything else in a case
    void variant(const VariantConfig &config)
    {
        config_ = config;
        for (int node = 0; node < 2; node++)
            nodes_[node] = Node(config_);
    }

    void add_pair(int node, int number, const QueuePair &pair) { pairs_[node][number] = pair; }
    bool has_pair(int node, int number) const { return pairs_[node].count(number) != 0; }

    void setup()
    {
        for (int node = 0; node < 2; node++)
            setup_node(node);
        wait_links(400);
    }

    void setup_node(int node)
    {
        setup_events(node);
        setup_pairs(node);
    }

    // The event queue goes first, because the link layers raise their
    // events about 40 us after an engine reset.
    void setup_events(int node)
    {
        line("sync", node);
        if (eq_log2_[node])
            event_queue(node, eq_log2_[node]);
    }

    // Queue pairs may share completion queues, and each queue is set up once.
    void setup_pairs(int node)
    {
        std::set<int> done;
        for (const auto &[number, pair] : pairs_[node]) {
            line("regws", node, hex(QP_INDEX), "2", hex(number),
                 hex(1 | pair.port << 1 | pair.send_queue << 8 | pair.receive_queue << 16));
            for (int queue : {pair.send_queue, pair.receive_queue}) {
                if (!done.insert(queue).second)
                    continue;
                line("regws", node, hex(CQ_INDEX), "3", hex(queue), hex(queue_base(queue)), hex(CQ_LOG2));
                nodes_[node].configure_queue(queue, queue_base(queue), CQ_LOG2);
                log2_size_[node][queue] = CQ_LOG2;
            }
        }
    }

    // The event queue, whose entries the bench then predicts
    void event_queue(int node, int log2_size)
    {
        line("regws", node, hex(EQ_BASE), "2", hex(EQ_REGION >> 0), hex(log2_size));
        eq_log2_[node] = log2_size;
        eq_written_[node].clear();
        eq_checked_[node] = 0;
        eq_exact_[node] = true;
        model_events_[node] = nodes_[node].events.size();
    }

    // A soft reset of some domains of one node. An engine reset clears the
    // node's contexts, queues and matcher lists, so the model starts afresh
    // with the memory it had and the host sets the node up again.
    //
    // A stamp preset given with an engine reset is the first engine access
    // after it, so it meets the matcher's bin sweep.
    void soft_reset(int node, uint32_t domains, std::optional<uint64_t> preset = std::nullopt)
    {
        // The completions issued before an engine reset are read back first,
        // because the reset clears the completion-queue states.
        if (domains & 1)
            check(node);
        line("softreset", node, hex(domains));
        if (preset)
            line("regws", node, hex(0x7040), "2", hex(*preset & 0xFFFFFFFF), hex(*preset >> 32));
        after_reset(node, domains);
        if (preset)
            nodes_[node].matcher.preset_stamp(*preset);
        if (domains & 1)
            wait_links(400);
    }

    // Both nodes at once, from two hosts in the same cycle
    void soft_reset_both(uint32_t domains)
    {
        if (domains & 1)
            check();
        line("softresetboth", 0, hex(domains));
        for (int node = 0; node < 2; node++)
            after_reset(node, domains, false);
        if (domains & 1) {
            for (int node = 0; node < 2; node++)
                setup_events(node);
            for (int node = 0; node < 2; node++) {
                setup_pairs(node);
                eq_exact_[node] = false;
            }
            wait_links(400);
        }
    }

    void wait_links(int limit_us)
    {
        for (int node = 0; node < 2; node++)
            for (int port = 0; port < 2; port++)
                line("poll", node, hex(LINK_STATUS[port]), "2", "2", hex(limit_us));
    }

    // Receive buffers filled with a known pattern, so that bytes written past
    // a deposit are seen
    void prefill(int node, const std::vector<WorkEntry> &entries)
    {
        for (const WorkEntry &entry : entries) {
            std::vector<uint8_t> fill(entry.length + FILL_MARGIN);
            for (size_t i = 0; i < fill.size(); i++)
                fill[i] = fill_byte(int(i));
            memw(node, entry.address, fill);
            regions_.push_back(Region{node, entry.address, int(fill.size())});
        }
    }

    // A batch of receives in one doorbell, each buffer filled first
    void post(int node, int queue_pair, std::vector<WorkEntry> entries, bool settle, bool fill)
    {
        const QueuePair &pair = pairs_[node].at(queue_pair);
        if (fill)
            prefill(node, entries);
        std::vector<int> slots = doorbell_slots(node, entries.size());
        int injected = take_injection(node, entries, slots, queue_pair);

        for (const WorkEntry &entry : entries) {
            Outcome outcome = nodes_[node].post_receive(queue_pair, pair.receive_queue, entry);
            if (outcome.kind == ResultKind::post_hit)
                tally_[node].copies++;
            if (!outcome.fault.empty())
                tally_[node].queue_errors++;
        }
        doorbell(node, queue_pair, true, entries, injected);
        release_slots(node, slots);
        collect_events(node);
        if (settle)
            settle_node(node);
    }

    // Payloads written ahead of their sends, so that a later doorbell
    // starts the sends at once
    void stage(int node, const std::vector<WorkEntry> &entries)
    {
        for (const WorkEntry &entry : entries) {
            std::vector<uint8_t> payload(entry.length);
            for (size_t i = 0; i < payload.size(); i++)
                payload[i] = payload_byte(entry.request_id, int(i));
            if (!payload.empty())
                memw(node, entry.address, payload);
        }
    }

    // Bytes of one value, such as the node memory right behind a send buffer
    void pattern(int node, uint32_t address, int length, uint8_t value)
    {
        memw(node, address, std::vector<uint8_t>(size_t(length), value));
    }

    // A one-entry doorbell to a queue pair with more address bits set. The
    // port must refuse it with ADDRESS_ERROR, so the model stores nothing.
    void refused_doorbell(int node, int queue_pair, bool receive, uint32_t extra_bits, const WorkEntry &entry)
    {
        std::vector<uint8_t> bytes;
        for (uint64_t word : entry.pack())
            for (int i = 0; i < 8; i++)
                bytes.push_back(uint8_t(word >> (8 * i)));
        line("status", node, "2");
        uint32_t address = uint32_t(queue_pair) | (receive ? 1u << 16 : 0u) | extra_bits;
        data_line("bellat", node, {hex(address), "1"}, bytes);
    }

    // A batch of sends in one doorbell. The peer's model takes each message
    // as it arrives, in send order on the port. With peer_reset the peer's
    // engine is reset while the message arrives, so the peer never takes it
    // and the send completes with PEER_RESET.
    //
    // Bit k of lost_reads marks entry k of the doorbell as one whose payload
    // read is cut by a memory reset of this node. It is not sent and
    // completes with MEMORY_ERROR. Bit k of aborted marks one that is sent
    // and aborted on the link instead, whose payload is then compared neither
    // on the link nor in the peer's memory.
    void send(int node, int queue_pair, std::vector<WorkEntry> entries, bool settle, bool staged, bool peer_reset,
              uint64_t lost_reads = 0, uint64_t aborted = 0)
    {
        const QueuePair &pair = pairs_[node].at(queue_pair);
        if (!staged)
            stage(node, entries);
        std::vector<int> slots = doorbell_slots(node, entries.size());
        int injected = take_injection(node, entries, slots, queue_pair);

        for (size_t index = 0; index < entries.size(); index++) {
            const WorkEntry &entry = entries[index];
            std::vector<uint8_t> payload = nodes_[node].memory.read(entry.address, entry.length);
            auto frames = nodes_[node].send(pair.port, queue_pair, pair.send_queue, entry);
            if (frames.empty()) {
                if (entry.opcode == WQE_SEND && entry.length <= MAX_MESSAGE) {
                    std::cerr << "model gave no frames for the send of request " << entry.request_id << "\n";
                    errors++;
                }
                tally_[node].queue_errors++;
                continue;
            }
            MessageHeader header;
            header.context_id = entry.context_id;
            header.source = entry.rank;
            header.tag = entry.tag;
            header.length = entry.length;
            if (frames[0].words.size() < 2 || frames[0].words[1] != header.pack()) {
                std::cerr << "model frames disagree with the header of request " << entry.request_id << "\n";
                errors++;
            }
            if (lost_reads >> index & 1) {
                nodes_[node].send_done(pair.port, false, true);
                continue;
            }
            bool abort = aborted >> index & 1;
            sends_.push_back(LinkSend{node, pair.port, header.pack(), abort ? std::vector<uint8_t>() : payload});
            tally_[node].sent[pair.port]++;

            if (peer_reset) {
                nodes_[node].send_done(pair.port, true);
                link_exact_[0] = link_exact_[1] = false;
                drop_regions(1 - node);
                continue;
            }
            int frame_count = frames_for_message(entry.length);
            tally_[node].frames_sent[pair.port] += uint32_t(frame_count);
            tally_[1 - node].frames_received[pair.port] += uint32_t(frame_count);
            arrive(1 - node, pair.port, header, payload, abort);
            nodes_[node].send_done(pair.port, false, abort);
        }
        doorbell(node, queue_pair, false, entries, injected);
        release_slots(node, slots);
        collect_events(node);
        if (settle && !peer_reset)
            settle_node(1 - node);
    }

    // The next doorbell of a node has that many bits flipped in its first
    // stored word. Data bits 0 and 1 are opcode bits, so a double error turns
    // a receive into a send and the reverse.
    void inject(int node, int bits)
    {
        regw(node, ECC_INJECT, uint32_t(bits));
        inject_[node] = bits;
    }

    // A memory-domain reset while a deposit of the node is being written.
    // The testbench expects MEMORY_ERROR for the receive if a write into its
    // buffer came back failed and the model's entry otherwise. The buffer is
    // not compared, because the reset does not keep node memory.
    // With a count, the last that many receives of the queue are cut, with
    // buffers of that length one after the other from the address.
    void memory_loss(int node, int queue, uint32_t address, uint32_t length, int count)
    {
        auto &written = nodes_[node].completions;
        std::vector<size_t> cut;
        for (size_t i = written.size(); i-- > checked_[node] && int(cut.size()) < count;)
            if (written[i].queue == queue)
                cut.insert(cut.begin(), i);
        for (size_t k = 0; k < cut.size(); k++)
            cut_deposits_[{node, cut[k]}] = {address + length * uint32_t(k), length};
        drop_regions(node);
    }

    // The matcher's stamp counter loaded through the test registers
    void stamp_preset(int node, uint64_t value)
    {
        line("regws", node, hex(0x7040), "2", hex(value & 0xFFFFFFFF), hex(value >> 32));
        nodes_[node].matcher.preset_stamp(value);
    }

    // A completion queue of another size, cleared by the size write, so the
    // producer counts from the entries written after it
    void queue_size(int node, int queue, int log2_size)
    {
        line("regws", node, hex(CQ_INDEX), "3", hex(queue), hex(queue_base(queue)), hex(log2_size));
        nodes_[node].configure_queue(queue, queue_base(queue), log2_size);
        log2_size_[node][queue] = log2_size;
        queue_start_[node][queue] = nodes_[node].completions.size();
    }

    // The producer is compared as an index into the queue, because the
    // specification leaves open whether the register counts past the size.
    void poll_producer(int node, int queue, size_t count)
    {
        uint32_t mask = (uint32_t(1) << log2_size_[node][queue]) - 1;
        regw(node, CQ_INDEX, queue);
        line("poll", node, hex(CQ_PRODUCER), hex(mask), hex(count & mask), hex(patience_));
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
        line("poll", node, hex(MATCHER_LISTS), "3fff1fff", hex(lists), hex(patience_));
    }

    // Waits until one completion queue holds what the model wrote
    void drain(int node, int queue) { poll_producer(node, queue, written_to(node, queue)); }

    size_t written_to(int node, int queue)
    {
        const auto &written = nodes_[node].completions;
        size_t count = 0;
        for (size_t i = queue_start_[node][queue]; i < written.size(); i++)
            count += written[i].queue == queue;
        return count;
    }

    // Waits until every completion queue of a node holds what the model wrote
    void complete(int node)
    {
        for (const auto &[number, pair] : pairs_[node])
            for (int queue : {pair.send_queue, pair.receive_queue})
                drain(node, queue);
    }

    // Emits the checks of everything done since the last check, of one node
    // or of both
    void check(int only = -1)
    {
        for (int node = 0; node < 2; node++) {
            if (only >= 0 && node != only)
                continue;
            size_t before = nodes_[node].completions.size();
            nodes_[node].finish_copies();
            if (nodes_[node].completions.size() != before)
                collect_events(node);
        }

        for (int node = 0; node < 2; node++) {
            if (only >= 0 && node != only)
                continue;
            settle_memory(node);
            const auto &written = nodes_[node].completions;
            std::set<int> queues;
            for (const auto &[number, pair] : pairs_[node])
                queues.insert({pair.send_queue, pair.receive_queue});
            for (int queue : queues) {
                poll_producer(node, queue, written_to(node, queue));
                std::vector<size_t> fresh;
                for (size_t i = checked_[node]; i < written.size(); i++)
                    if (written[i].queue == queue)
                        fresh.push_back(i);
                completions(node, fresh);
            }
            checked_[node] = written.size();
        }

        std::vector<Region> kept;
        for (const Region &region : regions_) {
            if (only >= 0 && region.node != only) {
                kept.push_back(region);
                continue;
            }
            auto bytes = nodes_[region.node].memory.read(region.address, region.length);
            if (planted_ && !bytes.empty())
                bytes[bytes.size() / 2] ^= 0x40;
            if (through_host_)
                tally_[region.node].host_requests += blocks(region.address, int(bytes.size()));
            data_line(through_host_ ? "hostmemr" : "memr", region.node, {hex(region.address), hex(bytes.size())},
                      bytes);
        }
        regions_ = kept;

        std::vector<LinkSend> waiting;
        for (const LinkSend &sent : sends_) {
            if (only >= 0 && sent.node != only) {
                waiting.push_back(sent);
                continue;
            }
            std::vector<uint8_t> payload = sent.payload;
            if (planted_ && !payload.empty())
                payload.front() ^= 0x01;
            data_line("send", sent.node, {std::to_string(sent.port), hex(sent.header), hex(payload.size())}, payload);
            send_counts_[sent.node][sent.port]++;
        }
        sends_ = waiting;
        for (int node = 0; node < 2; node++)
            for (int port = 0; port < 2; port++)
                if (only < 0 || node == only)
                    line("sendcount", node, std::to_string(port), hex(send_counts_[node][port]));
    }

    // Reads back the event entries written since the last look
    void events(int node)
    {
        if (!eq_log2_[node] || !eq_exact_[node]) {
            std::cerr << "events of node " << node << " asked where the bench cannot predict them\n";
            errors++;
            return;
        }
        collect_events(node);
        settle_memory(node);
        uint32_t size = uint32_t(1) << eq_log2_[node];
        const auto &written = eq_written_[node];
        line("poll", node, hex(EQ_PRODUCER), hex(size - 1), hex(written.size() & (size - 1)), hex(400));
        size_t index = eq_checked_[node];
        while (index < written.size()) {
            size_t first = index % size;
            size_t count = std::min(written.size() - index, size - first);
            tally_[node].host_requests += blocks(EQ_REGION + 16 * uint32_t(first), int(16 * count));
            out_ << "cqes " << node << " " << hex(EQ_REGION + 16 * uint32_t(first)) << " " << hex(count) << "\n";
            for (size_t k = 0; k < count; k++, index++) {
                const ExpectedEvent &event = written[index];
                bool phase = ((index >> eq_log2_[node]) & 1) == 0;
                uint64_t word0 = uint64_t(event.code) | uint64_t(event.unit) << 8 | uint64_t(event.argument) << 16;
                uint64_t word1 = (event.detail & ~(uint64_t(1) << 63)) | uint64_t(phase) << 63;
                out_ << hex(word0) << " " << hex(word1) << " " << hex(event.mask0 & 0xFFFFFFFF) << " "
                     << hex(event.mask1) << "\n";
            }
        }
        eq_checked_[node] = written.size();
    }

    // Counts the events of one code and unit in the whole event queue
    void event_count(int node, int code, int unit, int expected)
    {
        if (!eq_log2_[node]) {
            std::cerr << "event count of node " << node << " without an event queue\n";
            errors++;
            return;
        }
        tally_[node].host_requests += blocks(EQ_REGION, 16 << eq_log2_[node]);
        line("eventcount", node, hex(EQ_REGION), hex(eq_log2_[node]), hex(code), hex(unit), hex(expected));
    }

    // Every counter that the bench can predict exactly
    void counters(int node)
    {
        const Tally &tally = tally_[node];
        const Matcher &matcher = nodes_[node].matcher;
        exact(node, ECC_CORRECTED, tally.ecc_corrected);
        exact(node, ECC_UNCORRECTABLE, tally.ecc_uncorrectable);
        exact(node, QUEUE_ERRORS, tally.queue_errors);
        exact(node, POSTED_COUNT, uint32_t(matcher.posted_count()));
        exact(node, UNEXPECTED_COUNT, uint32_t(matcher.allocated_slots()));
        exact(node, STAMP_LOW, uint32_t(matcher.stamp()));
        exact(node, STAMP_HIGH, uint32_t(matcher.stamp() >> 32));
        for (int port = 0; port < 2; port++) {
            exact(node, MESSAGES_RECEIVED + 4 * uint32_t(port), tally.received[port]);
            exact(node, MESSAGES_UNEXPECTED + 4 * uint32_t(port), tally.unexpected[port]);
            exact(node, MESSAGES_SENT + 4 * uint32_t(port), tally.sent[port]);
        }
        exact(node, COPIES, tally.copies);
        exact(node, COMPLETIONS_WRITTEN, uint32_t(nodes_[node].completions.size()));
        if (eq_log2_[node] && eq_exact_[node]) {
            collect_events(node);
            exact(node, EVENTS_WRITTEN, uint32_t(eq_written_[node].size()));
        }
        if (link_exact_[node])
            for (int port = 0; port < 2; port++) {
                exact(node, LINK_STATUS[port] + LINK_FRAMES_SENT, tally.frames_sent[port]);
                exact(node, LINK_STATUS[port] + LINK_FRAMES_RECEIVED, tally.frames_received[port]);
            }
        exact(node, HOST_REQUESTS, tally.host_requests);
    }

    // A host read of node memory that the model knows
    void read_host(int node, uint32_t address, int length)
    {
        auto bytes = nodes_[node].memory.read(address, size_t(length));
        tally_[node].host_requests += blocks(address, length);
        data_line("hostmemr", node, {hex(address), hex(length)}, bytes);
    }

    // Link traffic that the frame counters cannot follow
    void disturb_links()
    {
        link_exact_[0] = link_exact_[1] = false;
        eq_exact_[0] = eq_exact_[1] = false;
    }

    void unpredictable_events(int node) { eq_exact_[node] = false; }

    // Deposits are read back through the host port instead of the devices
    void read_through_host() { through_host_ = true; }

    // A wrong expectation in every deposit and link send, which the testbench must catch
    void plant() { planted_ = true; }

    void note(int step) { line("note", 0, hex(step)); }

    // How long a settle or a completion check waits, in microseconds
    void patience(int limit_us) { patience_ = limit_us; }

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

    void exact(int node, uint32_t address, uint32_t value) { line("regr", node, hex(address), "ffffffff", hex(value)); }

    // Host requests that a transfer takes, one per 1 KB block it touches
    static uint32_t blocks(uint32_t address, int length)
    {
        if (length <= 0)
            return 0;
        return ((address + uint32_t(length) - 1) >> 10) - (address >> 10) + 1;
    }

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
        tally_[node].host_requests += blocks(address, int(bytes.size()));
        data_line("memw", node, {hex(address), hex(bytes.size())}, bytes);
    }

    void doorbell(int node, int queue_pair, bool receive, const std::vector<WorkEntry> &entries, int injected)
    {
        std::vector<uint8_t> bytes;
        for (const WorkEntry &entry : entries)
            for (uint64_t word : entry.pack())
                for (int i = 0; i < 8; i++)
                    bytes.push_back(uint8_t(word >> (8 * i)));
        // The doorbell carries the entry as the host wrote it, and the flips
        // happen in the work-queue RAM.
        if (injected == 2)
            bytes[0] ^= 0x03;
        tally_[node].host_requests++;
        data_line("bell", node, {hex(queue_pair), receive ? "1" : "0", hex(entries.size())}, bytes);
    }

    // The work-queue pool is a stack: a doorbell takes entries from the top
    // and each entry goes back on top once it is posted or scheduled, in
    // doorbell order. That holds while every step finishes before the next.
    void reset_pool(int node)
    {
        pool_[node].clear();
        for (int slot = POOL_ENTRIES - 1; slot >= 0; slot--)
            pool_[node].push_back(slot);
    }

    std::vector<int> doorbell_slots(int node, size_t count)
    {
        std::vector<int> slots;
        for (size_t i = 0; i < count && !pool_[node].empty(); i++) {
            slots.push_back(pool_[node].back());
            pool_[node].pop_back();
        }
        return slots;
    }

    void release_slots(int node, const std::vector<int> &slots)
    {
        for (int slot : slots)
            pool_[node].push_back(slot);
    }

    // Applies a pending injection to the first entry of a doorbell and
    // expects its event
    int take_injection(int node, std::vector<WorkEntry> &entries, const std::vector<int> &slots, int queue_pair)
    {
        int bits = inject_[node];
        inject_[node] = 0;
        if (!bits || entries.empty())
            return 0;
        if (bits == 2) {
            entries[0].opcode ^= 0x03;
            tally_[node].ecc_uncorrectable++;
        } else {
            tally_[node].ecc_corrected++;
        }
        expect_event(node, ExpectedEvent{bits == 2 ? EVENT_ECC_UNCORRECTABLE : EVENT_ECC_CORRECTED,
                                         UNIT_QUEUE_PAIRS, uint16_t(queue_pair), uint64_t(slots.at(0)),
                                         0xFFFFFFFF, ~uint64_t(0)});
        return bits;
    }

    void after_reset(int node, uint32_t domains, bool set_up = true)
    {
        if (domains & 0x1E0)
            disturb_links();
        if (domains & 4) {
            memory_reset_[node] = true;
            expect_event(node, ExpectedEvent{EVENT_MEMORY_RESET, UNIT_MEMORY, 0, 0, 0xFFFF, uint64_t(1) << 63});
            drop_regions(node);
        }
        if (domains & 1) {
            NodeMemory memory = nodes_[node].memory;
            nodes_[node] = Node(config_);
            nodes_[node].memory = memory;
            checked_[node] = 0;
            queue_start_[node].clear();
            tally_[node] = Tally{};
            reset_pool(node);
            for (auto pending = cut_deposits_.begin(); pending != cut_deposits_.end();)
                pending = pending->first.first == node ? cut_deposits_.erase(pending) : std::next(pending);
            link_exact_[0] = link_exact_[1] = false;
            eq_exact_[0] = eq_exact_[1] = false;
            stamp_reported_[node] = false;
            if (set_up) {
                setup_node(node);
                eq_exact_[node] = false;
            }
        }
    }

    // Writes that waited through a memory reset land once the controllers
    // have initialized the devices, and a host read can pass them, because
    // reads and writes are not ordered in the controllers. The first look at
    // node memory after such a reset therefore waits 30 us.
    void settle_memory(int node)
    {
        if (!memory_reset_[node])
            return;
        memory_reset_[node] = false;
        line("wait", node, hex(30));
    }

    void drop_regions(int node)
    {
        std::vector<Region> kept;
        for (const Region &region : regions_)
            if (region.node != node)
                kept.push_back(region);
        regions_ = kept;
    }

    void arrive(int node, int port, const MessageHeader &header, const std::vector<uint8_t> &payload,
                bool aborted = false)
    {
        Outcome outcome = nodes_[node].message_arrives(port, header, payload, aborted);
        tally_[node].received[port]++;
        if (outcome.kind == ResultKind::arrival_unexpected)
            tally_[node].unexpected[port]++;
        collect_events(node);
    }

    // An event goes to the event queue unless the queue is full, when it is
    // dropped and the overflow flag set
    void expect_event(int node, const ExpectedEvent &event)
    {
        if (!eq_log2_[node])
            return;
        uint64_t size = uint64_t(1) << eq_log2_[node];
        if (eq_written_[node].size() - eq_consumed_[node] >= size - 1)
            return;
        eq_written_[node].push_back(event);
    }

    // Events raised by the model, and the end of the stamp space, which the
    // matcher reports as soon as the counter passes its limit
    void collect_events(int node)
    {
        auto &raised = nodes_[node].events;
        for (size_t i = model_events_[node]; i < raised.size(); i++)
            if (raised[i].code == EVENT_COMPLETION_OVERFLOW)
                expect_event(node, ExpectedEvent{raised[i].code, raised[i].unit, raised[i].argument, 0, 0xFFFFFFFF,
                                                 uint64_t(1) << 63});
        model_events_[node] = raised.size();
        if (nodes_[node].matcher.stamp_exhausted() && !stamp_reported_[node]) {
            stamp_reported_[node] = true;
            expect_event(node, ExpectedEvent{EVENT_STAMP_EXHAUSTED, UNIT_MATCHER, 0, 0, 0xFFFFFFFF,
                                             uint64_t(1) << 63});
        }
    }

    // New entries of one queue, read back in one host request. Send
    // completions do not define tag and source in the model, and neither do
    // receives refused as malformed, which have no message. A cut deposit is
    // read alone, after the line that names its buffer.
    void completions(int node, const std::vector<size_t> &fresh)
    {
        size_t first = 0;
        while (first < fresh.size()) {
            size_t end = first + 1;
            bool cut = cut_deposits_.count({node, fresh[first]}) != 0;
            while (!cut && end < fresh.size() && !cut_deposits_.count({node, fresh[end]}))
                end++;
            if (cut) {
                auto buffer = cut_deposits_.at({node, fresh[first]});
                line("depositcut", node, hex(buffer.first), hex(buffer.second));
            }
            completion_run(node, std::vector<size_t>(fresh.begin() + long(first), fresh.begin() + long(end)));
            first = end;
        }
    }

    void completion_run(int node, const std::vector<size_t> &run)
    {
        const auto &written = nodes_[node].completions;
        const WrittenCompletion &front = written[run.front()];
        tally_[node].host_requests += blocks(front.address, int(16 * run.size()));
        out_ << "cqes " << node << " " << hex(front.address) << " " << hex(run.size()) << "\n";
        for (size_t k = 0; k < run.size(); k++) {
            const WrittenCompletion &entry = written[run[k]];
            if (entry.address != front.address + 16 * uint32_t(k)) {
                std::cerr << "completion queue " << entry.queue << " wrapped inside one check\n";
                errors++;
            }
            auto words = entry.entry.pack();
            uint64_t mask0 = ~uint64_t(0);
            uint64_t mask1 = ~uint64_t(0);
            if (entry.entry.opcode == COMPLETION_SEND || entry.entry.status == STATUS_QUEUE_ERROR)
                mask0 = 0x00000000FFFFFFFFull;
            out_ << hex(words[0]) << " " << hex(words[1]) << " " << hex(mask0) << " " << hex(mask1) << "\n";
        }
    }

    std::ostream &out_;
    VariantConfig config_ = VariantConfig::compute();
    Node nodes_[2];
    std::map<int, QueuePair> pairs_[2];
    std::vector<Region> regions_;
    std::vector<LinkSend> sends_;
    size_t checked_[2] = {0, 0};
    std::map<int, int> log2_size_[2];
    std::map<int, size_t> queue_start_[2];      // first model completion since the queue was last set up
    int send_counts_[2][2] = {{0, 0}, {0, 0}};
    bool through_host_ = false;
    int patience_ = 400;
    bool planted_ = false;

    Tally tally_[2];
    std::vector<int> pool_[2];
    int inject_[2] = {0, 0};
    std::map<std::pair<int, size_t>, std::pair<uint32_t, uint32_t>> cut_deposits_;  // buffer of each cut deposit
    bool link_exact_[2] = {true, true};
    bool memory_reset_[2] = {false, false};

    int eq_log2_[2] = {0, 0};
    bool eq_exact_[2] = {false, false};
    std::vector<ExpectedEvent> eq_written_[2];
    size_t eq_checked_[2] = {0, 0};
    size_t eq_consumed_[2] = {0, 0};
    size_t model_events_[2] = {0, 0};
    bool stamp_reported_[2] = {false, false};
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

        auto fail = [&](const std::string &message) {
            std::cerr << argv[1] << ":" << line_number << ": " << message << "\n";
            std::exit(2);
        };
        auto node_of = [&](const std::string &letter) {
            if (letter != "A" && letter != "B")
                fail("node must be A or B");
            return letter == "A" ? 0 : 1;
        };
        auto number = [&](size_t index) -> uint64_t {
            if (index >= rest.size())
                fail(verb + " needs more arguments");
            return std::stoull(rest[index], nullptr, 0);
        };
        auto fields_from = [&](size_t first) {
            Fields fields;
            for (size_t i = first; i < rest.size(); i++) {
                auto equals = rest[i].find('=');
                if (equals == std::string::npos)
                    fail("expected key=value, got " + rest[i]);
                fields.values[rest[i].substr(0, equals)] = std::stoull(rest[i].substr(equals + 1), nullptr, 0);
            }
            return fields;
        };
        if (rest.empty() && verb != "setup" && verb != "readback" && verb != "plant" && verb != "check" &&
            verb != "links")
            fail(verb + " needs a node");

        if (verb == "variant") {
            if (rest[0] == "service")
                bench.variant(VariantConfig::service());
            else if (rest[0] == "compute")
                bench.variant(VariantConfig::compute());
            else
                fail("variant must be compute or service");
        } else if (verb == "queuepair") {
            Fields fields = fields_from(2);
            bench.add_pair(node_of(rest[0]), int(number(1)),
                           QueuePair{int(fields.get("port", 0)), int(fields.get("send", 1)),
                                     int(fields.get("receive", 2))});
        } else if (verb == "setup") {
            bench.setup();
        } else if (verb == "post" || verb == "send" || verb == "stage" || verb == "prefill") {
            if (rest.size() < 2)
                fail(verb + " needs a node and a queue pair");
            int node = node_of(rest[0]);
            int queue_pair = int(number(1));
            if (!bench.has_pair(node, queue_pair))
                fail("no queue pair " + rest[1]);
            Fields fields = fields_from(2);
            bench.note(++step);
            bool settle = fields.get("settle", 1) != 0;

            // repeat=n gives n entries in one doorbell, with request ids counting
            // up and buffers every stride bytes, and doorbells=m rings m such
            // doorbells one after the other
            int count = int(fields.get("repeat", 1));
            int doorbells = int(fields.get("doorbells", 1));
            uint32_t stride = uint32_t(fields.get("stride", 0x400));
            for (int ring = 0; ring < doorbells; ring++) {
                std::vector<WorkEntry> entries;
                for (int k = 0; k < count; k++) {
                    WorkEntry entry =
                        entry_from(fields, verb == "post" || verb == "prefill" ? WQE_RECEIVE : WQE_SEND);
                    entry.request_id = uint16_t(entry.request_id + ring * count + k);
                    entry.address += stride * uint32_t(ring * count + k);
                    entries.push_back(entry);
                }
                bool last = ring == doorbells - 1;
                if (verb == "post")
                    bench.post(node, queue_pair, entries, settle && last, fields.get("fill", 1) != 0);
                else if (verb == "send")
                    bench.send(node, queue_pair, entries, settle && last, fields.get("staged", 0) != 0,
                               fields.get("peerreset", 0) != 0, fields.get("lostreads", 0) >> (ring * count),
                               fields.get("aborted", 0) >> (ring * count));
                else if (verb == "stage")
                    bench.stage(node, entries);
                else
                    bench.prefill(node, entries);
            }
        } else if (verb == "pattern") {
            bench.pattern(node_of(rest[0]), uint32_t(number(1)), int(number(2)), uint8_t(number(3)));
        } else if (verb == "refusedbell") {
            if (rest.size() < 3)
                fail("refusedbell needs a node, a queue pair and address bits");
            int node = node_of(rest[0]);
            Fields fields = fields_from(3);
            bool receive = fields.get("receive", 0) != 0;
            bench.refused_doorbell(node, int(number(1)), receive, uint32_t(number(2)),
                                   entry_from(fields, receive ? WQE_RECEIVE : WQE_SEND));
        } else if (verb == "patience") {
            bench.patience(int(number(0)));
        } else if (verb == "drain") {
            bench.drain(node_of(rest[0]), int(number(1)));
        } else if (verb == "cqsize") {
            bench.queue_size(node_of(rest[0]), int(number(1)), int(number(2)));
        } else if (verb == "consume") {
            bench.consume(node_of(rest[0]), int(number(1)), int(number(2)));
        } else if (verb == "softreset") {
            Fields fields = fields_from(2);
            std::optional<uint64_t> preset;
            if (fields.values.count("preset"))
                preset = fields.values.at("preset");
            bench.soft_reset(node_of(rest[0]), uint32_t(number(1)), preset);
        } else if (verb == "softresetboth") {
            bench.soft_reset_both(uint32_t(number(0)));
        } else if (verb == "memoryloss") {
            bench.memory_loss(node_of(rest[0]), int(number(1)), uint32_t(number(2)), uint32_t(number(3)),
                              rest.size() > 4 ? int(number(4)) : 1);
        } else if (verb == "inject") {
            bench.inject(node_of(rest[0]), int(number(1)));
        } else if (verb == "eventqueue") {
            bench.event_queue(node_of(rest[0]), int(number(1)));
        } else if (verb == "events") {
            bench.events(node_of(rest[0]));
        } else if (verb == "eventcount") {
            bench.event_count(node_of(rest[0]), int(number(1)), int(number(2)), int(number(3)));
        } else if (verb == "counters") {
            bench.counters(node_of(rest[0]));
        } else if (verb == "readhost") {
            bench.read_host(node_of(rest[0]), uint32_t(number(1)), int(number(2)));
        } else if (verb == "stamppreset") {
            bench.stamp_preset(node_of(rest[0]), number(1));
        } else if (verb == "complete") {
            bench.complete(node_of(rest[0]));
        } else if (verb == "settle") {
            bench.settle_node(node_of(rest[0]));
        } else if (verb == "links") {
            bench.wait_links(rest.empty() ? 400 : int(number(0)));
        } else if (verb == "readback") {
            bench.read_through_host();
        } else if (verb == "plant") {
            bench.plant();
        } else if (verb == "check") {
            bench.check();
        } else if (verb == "wait" || verb == "corrupt" || verb == "corruptframe" || verb == "stopclock" ||
                   verb == "drift" || verb == "regw" || verb == "regr" || verb == "regge" || verb == "snap" ||
                   verb == "same" || verb == "delta" || verb == "rate" || verb == "poll" || verb == "status" || verb == "sync" || verb == "channels" ||
                   verb == "rxopen" || verb == "hostframe" || verb == "retransmit" || verb == "firstaccess" ||
                   verb == "lostwrites" || verb == "lostreads" || verb == "openreads" || verb == "crossingfirst" ||
                   verb == "softresetnext" || verb == "stretchinit" || verb == "eventmark" || verb == "eventloss" ||
                   verb == "bouncesplit" || verb == "padding" || verb == "ringburst" || verb == "retraintwice" ||
                   verb == "hostresetbehind" || verb == "hostresetqueued" || verb == "retrainwindow") {
            // Link errors and retrains make the frame counters and link events unpredictable
            if (verb == "corrupt" || verb == "corruptframe" || verb == "stopclock" || verb == "retraintwice" ||
                verb == "hostresetbehind" || verb == "hostresetqueued" || verb == "retrainwindow")
                bench.disturb_links();
            if (verb == "regw" && rest.size() > 1 && std::stoull(rest[1], nullptr, 0) >= 0x1000 &&
                std::stoull(rest[1], nullptr, 0) < 0x2000)
                bench.disturb_links();
            bench.pass_through(verb, node_of(rest[0]), std::vector<std::string>(rest.begin() + 1, rest.end()));
        } else {
            fail("unknown verb " + verb);
        }
    }

    if (!found) {
        std::cerr << "no case " << wanted << " in " << argv[1] << "\n";
        return 2;
    }
    bench.finish();
    return bench.errors ? 1 : 0;
}
