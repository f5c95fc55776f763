#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <set>
#include <string>
#include <vector>

namespace nic_model {

// VARIANT
struct VariantConfig {
    int variant = 0;                // 0 compute, 1 service
    int posted_banks = 8;
    int bank_entries = 512;
    int unexpected_entries = 2048;
    int slot_count = 2048;
    int queue_pairs = 256;

    int posted_capacity() const { return posted_banks * bank_entries; }
    static VariantConfig compute();
    static VariantConfig service();
};

constexpr uint64_t STAMP_LAST = (uint64_t(1) << 48) - 1;
constexpr uint32_t BOUNCE_BASE = 0x7600000;
constexpr int SLOT_BYTES = 4096;
constexpr int SLOT_STRIDE = 5120;      // alternates the starting SDRAM channel with the slot number

inline uint32_t bounce_address(int slot) { return BOUNCE_BASE + uint32_t(SLOT_STRIDE) * uint32_t(slot); }
constexpr int MAX_MESSAGE = 4096;
constexpr int FRAME_PAYLOAD_MAX = 256;
constexpr int CREDIT_UNIT_BYTES = 64;

// MESSAGE HEADER
struct MessageHeader {
    uint16_t context_id = 0;
    uint16_t source = 0;
    uint16_t tag = 0;
    uint16_t length = 0;
    uint8_t opcode = 0;

    uint64_t pack() const;
    static MessageHeader unpack(uint64_t word);
};

// RECEIVE DESCRIPTOR
struct Descriptor {
    uint32_t address = 0;
    uint16_t length = 0;
    uint8_t completion_queue = 0;
    uint16_t request_id = 0;
    uint16_t queue_pair = 0;

    std::array<uint32_t, 3> pack() const;    // 72 bits in 32-bit words, low first
    static Descriptor unpack(const std::array<uint32_t, 3> &words);
    bool operator==(const Descriptor &other) const;
};

struct Receive {
    uint16_t context_id = 0;
    uint16_t source = 0;
    uint16_t tag = 0;
    bool any_source = false;
    bool any_tag = false;
    Descriptor descriptor;

    int shape() const { return (any_source ? 2 : 0) | (any_tag ? 1 : 0); }
    bool matches(const MessageHeader &header) const;
};

// WORK-QUEUE ENTRY
struct WorkEntry {
    uint8_t opcode = 0;
    bool any_source = false;
    bool any_tag = false;
    bool unsignaled = false;
    uint16_t request_id = 0;
    uint16_t tag = 0;
    uint16_t context_id = 0;
    uint32_t address = 0;
    uint16_t length = 0;
    uint16_t rank = 0;

    std::array<uint64_t, 4> pack() const;
    static WorkEntry unpack(const std::array<uint64_t, 4> &words);
};

constexpr uint8_t WQE_SEND = 1;
constexpr uint8_t WQE_RECEIVE = 2;

// COMPLETION ENTRY
struct CompletionEntry {
    uint8_t opcode = 0;
    uint8_t status = 0;
    uint16_t request_id = 0;
    uint16_t tag = 0;
    uint16_t source = 0;
    uint16_t length = 0;
    uint16_t context_id = 0;
    uint16_t queue_pair = 0;
    uint8_t port = 0;
    bool phase = false;

    std::array<uint64_t, 2> pack() const;
    static CompletionEntry unpack(const std::array<uint64_t, 2> &words);
    bool operator==(const CompletionEntry &other) const;
};

constexpr uint8_t COMPLETION_SEND = 1;
constexpr uint8_t COMPLETION_RECEIVE = 2;

constexpr uint8_t STATUS_OK = 0;
constexpr uint8_t STATUS_TRUNCATED = 1;
constexpr uint8_t STATUS_PEER_RESET = 2;
constexpr uint8_t STATUS_LIST_FULL = 3;
constexpr uint8_t STATUS_MEMORY_ERROR = 4;
constexpr uint8_t STATUS_QUEUE_ERROR = 5;
constexpr uint8_t STATUS_REMOTE_ERROR = 6;

// LINK FRAMES
struct LinkHeader {
    uint8_t frame_type = 0;
    bool first = false;
    bool last = false;
    uint16_t sequence_number = 0;
    uint16_t acknowledge = 0;
    uint16_t credit_limit = 0;
    uint16_t payload_length = 0;
    uint8_t epoch = 0;

    uint64_t pack() const;
    static LinkHeader unpack(uint64_t word);
};

constexpr uint8_t FRAME_DATA = 1;
constexpr uint8_t FRAME_ACK = 2;

struct Frame {
    std::vector<uint64_t> words;    // link header, message header (first frame), payload
    int credits = 0;
};

int frame_credits(int payload_length, bool first);
int frames_for_message(int length);
uint32_t crc32(const uint8_t *data, size_t size);
uint32_t frame_crc(const std::vector<uint64_t> &words);

struct LinkSender {
    uint16_t next_sequence = 0;
    uint16_t acknowledge = 0;
    uint16_t credit_limit = 0;
    uint8_t epoch = 0;

    std::vector<Frame> frame_message(const MessageHeader &header, const std::vector<uint8_t> &payload);
};

// MATCHER
enum class ResultKind : int {
    arrival_hit = 0,
    arrival_unexpected = 1,
    post_hit = 2,
    post_appended = 3,
    post_list_full = 4,
    post_took_head = 5,
    waiting = 8,         // no result yet, the arrival holds its port head
};

const char *kind_name(ResultKind kind);

// Fields that the kind does not define are left at their defaults and must not be compared.
struct Outcome {
    ResultKind kind = ResultKind::waiting;
    int port = 0;
    uint64_t header = 0;
    Descriptor descriptor;
    int slot = -1;
    int position = -1;         // rank of the matched entry in age order, 0 is the oldest
    std::string fault;         // set when the operation breaks a rule of the model's own state

    bool has_port() const;
    bool has_header() const;
    bool has_descriptor() const;
    bool has_slot() const;
};

// Entries take a stamp when they join either list. No operation is taken once the counter is
// above STAMP_LIMIT, which leaves room for the two that may be in flight.
constexpr uint64_t STAMP_LIMIT = STAMP_LAST - 2;

class Matcher {
public:
    explicit Matcher(const VariantConfig &config);

    void reset();
    void set_track_positions(bool on) { track_positions_ = on; }

    // OPERATIONS IN COMMIT ORDER
    Outcome arrive(int port, uint64_t header, int slot_choice = -1, uint64_t age = 0);
    Outcome hold_head(int port, uint64_t header, uint64_t age = 0);
    Outcome rewalk(int port, int slot_choice = -1);
    Outcome post(const Receive &receive, int tie_port = 0);
    std::string free_slot(int slot);
    std::string preset_stamp(uint64_t value);

    // STATE
    int posted_count() const { return int(posted_.size()); }
    int unexpected_count() const { return int(unexpected_.size()); }
    int free_slots() const { return config_.slot_count - next_slot_ + int(returned_.size()); }
    int allocated_slots() const { return config_.slot_count - free_slots(); }
    bool slot_is_free(int slot) const;
    int next_free_slot() const;
    bool slot_is_copying(int slot) const { return copying_.count(slot) != 0; }
    bool is_waiting(int port) const { return heads_[port].has_value(); }
    bool stamp_exhausted() const { return exhausted_; }
    uint64_t stamp() const { return stamp_; }
    bool posted_match_exists(const MessageHeader &header) const;
    int next_bank() const { return next_bank_; }
    const VariantConfig &config() const { return config_; }

private:
    struct PostedEntry {
        Receive receive;
        int bank;
    };
    struct UnexpectedEntry {
        uint64_t header;
        int port;
        int slot;
    };

    struct Head {
        uint64_t header;
        uint64_t age;
    };

    static uint64_t posted_key(int shape, uint16_t context_id, uint16_t source, uint16_t tag);
    static uint64_t projection_key(int projection, const MessageHeader &header);
    std::optional<uint64_t> oldest_posted_match(const MessageHeader &header) const;
    Outcome place_arrival(int port, uint64_t header, int slot_choice, uint64_t age);
    void take_stamp(std::string &fault);
    int allocate_slot();
    void unlink_unexpected(uint64_t order);

    VariantConfig config_;
    bool track_positions_ = false;

    uint64_t order_ = 0;      // commit sequence, the model's notion of age
    uint64_t stamp_ = 0;
    bool exhausted_ = false;

    std::map<uint64_t, PostedEntry> posted_;
    std::vector<int> bank_entries_;
    int next_bank_ = 0;                  // rotation pointer for new receives
    std::map<uint64_t, std::set<uint64_t>> posted_bins_;          // exact key per shape
    std::map<uint64_t, UnexpectedEntry> unexpected_;
    std::map<uint64_t, std::set<uint64_t>> unexpected_bins_;      // one per projection
    int next_slot_ = 0;                  // slots never handed out since reset come first
    std::deque<int> returned_;           // then slots in the order they were freed
    std::set<int> copying_;
    std::array<std::optional<Head>, 2> heads_;
};

// NODE MEMORY
class NodeMemory {
public:
    void write(uint32_t address, const std::vector<uint8_t> &bytes);
    std::vector<uint8_t> read(uint32_t address, size_t size) const;
    uint8_t byte(uint32_t address) const;
    size_t written_bytes() const { return bytes_.size(); }

private:
    std::map<uint32_t, uint8_t> bytes_;
};

// COMPLETION AND EVENT QUEUES
struct CompletionQueue {
    uint32_t base = 0;
    int log2_size = 4;
    uint64_t producer = 0;
    uint64_t consumer = 0;
    bool overflow = false;
    bool configured = false;

    uint32_t size() const { return uint32_t(1) << log2_size; }
};

struct WrittenCompletion {
    int queue;
    uint32_t address;
    CompletionEntry entry;
};

struct Event {
    uint8_t code;
    uint8_t unit;
    uint16_t argument;
};

constexpr uint8_t EVENT_COMPLETION_OVERFLOW = 4;
constexpr uint8_t EVENT_STAMP_EXHAUSTED = 7;
constexpr uint8_t UNIT_MATCHER = 6;
constexpr uint8_t UNIT_COMPLETIONS = 8;

// NODE
class Node {
public:
    explicit Node(const VariantConfig &config);

    void configure_queue(int queue, uint32_t base, int log2_size);
    void consume(int queue, uint64_t consumer);

    // RECEIVE SIDE
    Outcome post_receive(int queue_pair, int completion_queue, const WorkEntry &entry);
    Outcome message_arrives(int port, const MessageHeader &header, const std::vector<uint8_t> &payload,
                            bool aborted = false);
    void message_cut(int port, const MessageHeader &header, size_t received_bytes);
    void finish_copies();

    // SEND SIDE
    std::vector<Frame> send(int port, int queue_pair, int completion_queue, const WorkEntry &entry);
    void send_done(int port, bool peer_reset, bool memory_error = false);

    Matcher matcher;
    NodeMemory memory;
    std::array<LinkSender, 2> senders;
    std::vector<WrittenCompletion> completions;
    std::vector<Event> events;

private:
    struct PendingSend {
        int queue_pair;
        int completion_queue;
        WorkEntry entry;
    };
    struct Bounce {
        MessageHeader header;
        int port;
        std::vector<uint8_t> payload;
        bool aborted;
    };
    struct Held {
        MessageHeader header;
        std::vector<uint8_t> payload;
        bool aborted;
    };

    void deposit(int port, const MessageHeader &header, const std::vector<uint8_t> &payload,
                 const Descriptor &descriptor, bool aborted);
    void complete(int queue, CompletionEntry entry);
    void settle_heads();

    std::array<CompletionQueue, 64> queues_;
    std::array<std::deque<PendingSend>, 2> pending_sends_;
    std::map<int, Bounce> bounce_;
    std::vector<int> copies_;
    std::array<std::optional<Held>, 2> held_;
    bool exhausted_reported_ = false;
};

}  // namespace nic_model
