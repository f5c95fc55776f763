#include "node_model.hpp"

#include <algorithm>
#include <iterator>

namespace nic_model {

VariantConfig VariantConfig::compute()
{
    return VariantConfig{};
}

VariantConfig VariantConfig::service()
{
    VariantConfig config;
    config.variant = 1;
    config.posted_banks = 4;
    config.queue_pairs = 1024;
    return config;
}

// FORMATS
uint64_t MessageHeader::pack() const
{
    return uint64_t(context_id) | uint64_t(source) << 16 | uint64_t(tag) << 32 |
           uint64_t(length & 0x1FFF) << 48 | uint64_t(opcode & 0x7) << 61;
}

MessageHeader MessageHeader::unpack(uint64_t word)
{
    MessageHeader header;
    header.context_id = uint16_t(word);
    header.source = uint16_t(word >> 16);
    header.tag = uint16_t(word >> 32);
    header.length = uint16_t((word >> 48) & 0x1FFF);
    header.opcode = uint8_t((word >> 61) & 0x7);
    return header;
}

std::array<uint32_t, 3> Descriptor::pack() const
{
    uint64_t low = uint64_t(address & 0x7FFFFFF) | uint64_t(length & 0x1FFF) << 27 |
                   uint64_t(completion_queue & 0x3F) << 40 | uint64_t(request_id) << 46 |
                   uint64_t(queue_pair & 0x3FF) << 62;
    uint32_t high = (queue_pair & 0x3FF) >> 2;
    return {uint32_t(low), uint32_t(low >> 32), high & 0xFF};
}

Descriptor Descriptor::unpack(const std::array<uint32_t, 3> &words)
{
    uint64_t low = uint64_t(words[0]) | uint64_t(words[1]) << 32;
    Descriptor descriptor;
    descriptor.address = uint32_t(low & 0x7FFFFFF);
    descriptor.length = uint16_t((low >> 27) & 0x1FFF);
    descriptor.completion_queue = uint8_t((low >> 40) & 0x3F);
    descriptor.request_id = uint16_t(low >> 46);
    descriptor.queue_pair = uint16_t(((low >> 62) & 0x3) | (words[2] & 0xFF) << 2);
    return descriptor;
}

bool Descriptor::operator==(const Descriptor &other) const
{
    return pack() == other.pack();
}

bool Receive::matches(const MessageHeader &header) const
{
    return header.context_id == context_id && (any_source || header.source == source) &&
           (any_tag || header.tag == tag);
}

std::array<uint64_t, 4> WorkEntry::pack() const
{
    uint64_t word0 = uint64_t(opcode) | uint64_t(any_source) << 8 | uint64_t(any_tag) << 9 |
                     uint64_t(unsignaled) << 10 | uint64_t(request_id) << 16 | uint64_t(tag) << 32 |
                     uint64_t(context_id) << 48;
    uint64_t word1 = uint64_t(address & 0x7FFFFFF) | uint64_t(length & 0x1FFF) << 32 | uint64_t(rank) << 48;
    return {word0, word1, 0, 0};
}

WorkEntry WorkEntry::unpack(const std::array<uint64_t, 4> &words)
{
    WorkEntry entry;
    entry.opcode = uint8_t(words[0]);
    entry.any_source = (words[0] >> 8) & 1;
    entry.any_tag = (words[0] >> 9) & 1;
    entry.unsignaled = (words[0] >> 10) & 1;
    entry.request_id = uint16_t(words[0] >> 16);
    entry.tag = uint16_t(words[0] >> 32);
    entry.context_id = uint16_t(words[0] >> 48);
    entry.address = uint32_t(words[1] & 0x7FFFFFF);
    entry.length = uint16_t((words[1] >> 32) & 0x1FFF);
    entry.rank = uint16_t(words[1] >> 48);
    return entry;
}

std::array<uint64_t, 2> CompletionEntry::pack() const
{
    uint64_t word0 = uint64_t(opcode) | uint64_t(status) << 8 | uint64_t(request_id) << 16 |
                     uint64_t(tag) << 32 | uint64_t(source) << 48;
    uint64_t word1 = uint64_t(length & 0x1FFF) | uint64_t(context_id) << 16 |
                     uint64_t(queue_pair & 0x3FF) << 32 | uint64_t(port & 1) << 42 | uint64_t(phase) << 63;
    return {word0, word1};
}

CompletionEntry CompletionEntry::unpack(const std::array<uint64_t, 2> &words)
{
    CompletionEntry entry;
    entry.opcode = uint8_t(words[0]);
    entry.status = uint8_t(words[0] >> 8);
    entry.request_id = uint16_t(words[0] >> 16);
    entry.tag = uint16_t(words[0] >> 32);
    entry.source = uint16_t(words[0] >> 48);
    entry.length = uint16_t(words[1] & 0x1FFF);
    entry.context_id = uint16_t(words[1] >> 16);
    entry.queue_pair = uint16_t((words[1] >> 32) & 0x3FF);
    entry.port = uint8_t((words[1] >> 42) & 1);
    entry.phase = (words[1] >> 63) & 1;
    return entry;
}

bool CompletionEntry::operator==(const CompletionEntry &other) const
{
    return pack() == other.pack();
}

uint64_t LinkHeader::pack() const
{
    return uint64_t(frame_type & 0xF) | uint64_t(first) << 4 | uint64_t(last) << 5 |
           uint64_t(sequence_number & 0xFFF) << 8 | uint64_t(acknowledge & 0xFFF) << 20 |
           uint64_t(credit_limit) << 32 | uint64_t(payload_length & 0x1FF) << 48 |
           uint64_t(epoch & 0xF) << 57;
}

LinkHeader LinkHeader::unpack(uint64_t word)
{
    LinkHeader header;
    header.frame_type = uint8_t(word & 0xF);
    header.first = (word >> 4) & 1;
    header.last = (word >> 5) & 1;
    header.sequence_number = uint16_t((word >> 8) & 0xFFF);
    header.acknowledge = uint16_t((word >> 20) & 0xFFF);
    header.credit_limit = uint16_t(word >> 32);
    header.payload_length = uint16_t((word >> 48) & 0x1FF);
    header.epoch = uint8_t((word >> 57) & 0xF);
    return header;
}

// LINK FRAMES
int frame_credits(int payload_length, bool first)
{
    int bytes = payload_length + (first ? 8 : 0);
    return std::max(1, (bytes + CREDIT_UNIT_BYTES - 1) / CREDIT_UNIT_BYTES);
}

int frames_for_message(int length)
{
    return std::max(1, (length + FRAME_PAYLOAD_MAX - 1) / FRAME_PAYLOAD_MAX);
}

uint32_t crc32(const uint8_t *data, size_t size)
{
    uint32_t crc = 0xFFFFFFFF;
    for (size_t i = 0; i < size; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320 & (0u - (crc & 1)));
    }
    return crc ^ 0xFFFFFFFF;
}

// Frame words enter the CRC low byte first, the order in which they leave on the lanes.
uint32_t frame_crc(const std::vector<uint64_t> &words)
{
    std::vector<uint8_t> bytes;
    for (uint64_t word : words)
        for (int i = 0; i < 8; i++)
            bytes.push_back(uint8_t(word >> (8 * i)));
    return crc32(bytes.data(), bytes.size());
}

std::vector<Frame> LinkSender::frame_message(const MessageHeader &header, const std::vector<uint8_t> &payload)
{
    std::vector<Frame> frames;
    int count = frames_for_message(int(payload.size()));

    for (int index = 0; index < count; index++) {
        size_t start = size_t(index) * FRAME_PAYLOAD_MAX;
        size_t bytes = std::min(payload.size() - std::min(payload.size(), start), size_t(FRAME_PAYLOAD_MAX));

        LinkHeader link;
        link.frame_type = FRAME_DATA;
        link.first = index == 0;
        link.last = index == count - 1;
        link.sequence_number = next_sequence;
        link.acknowledge = acknowledge;
        link.credit_limit = credit_limit;
        link.payload_length = uint16_t(bytes);
        link.epoch = epoch;
        next_sequence = (next_sequence + 1) & 0xFFF;

        Frame frame;
        frame.words.push_back(link.pack());
        if (link.first)
            frame.words.push_back(header.pack());
        for (size_t offset = 0; offset < bytes; offset += 8) {
            uint64_t word = 0;
            for (size_t i = 0; i < 8 && offset + i < bytes; i++)
                word |= uint64_t(payload[start + offset + i]) << (8 * i);
            frame.words.push_back(word);
        }
        frame.credits = frame_credits(int(bytes), link.first);
        frames.push_back(frame);
    }
    return frames;
}

// MATCHER
const char *kind_name(ResultKind kind)
{
    switch (kind) {
    case ResultKind::arrival_hit: return "ARRIVAL_HIT";
    case ResultKind::arrival_unexpected: return "ARRIVAL_UNEXPECTED";
    case ResultKind::post_hit: return "POST_HIT";
    case ResultKind::post_appended: return "POST_APPENDED";
    case ResultKind::post_list_full: return "POST_LIST_FULL";
    case ResultKind::post_took_head: return "POST_TOOK_HEAD";
    case ResultKind::waiting: return "WAITING";
    }
    return "UNKNOWN";
}

bool Outcome::has_port() const
{
    return kind == ResultKind::arrival_hit || kind == ResultKind::arrival_unexpected ||
           kind == ResultKind::post_hit || kind == ResultKind::post_took_head;
}

bool Outcome::has_header() const
{
    return kind == ResultKind::arrival_hit || kind == ResultKind::arrival_unexpected ||
           kind == ResultKind::post_hit || kind == ResultKind::post_took_head;
}

bool Outcome::has_descriptor() const
{
    return kind == ResultKind::arrival_hit || kind == ResultKind::post_took_head ||
           kind == ResultKind::post_list_full;
}

bool Outcome::has_slot() const
{
    return kind == ResultKind::arrival_unexpected || kind == ResultKind::post_hit;
}

Matcher::Matcher(const VariantConfig &config) : config_(config)
{
    reset();
}

void Matcher::reset()
{
    order_ = 0;
    stamp_ = 0;
    exhausted_ = false;
    posted_.clear();
    posted_bins_.clear();
    bank_entries_.assign(size_t(config_.posted_banks), 0);
    next_bank_ = 0;
    unexpected_.clear();
    unexpected_bins_.clear();
    next_slot_ = 0;
    returned_.clear();
    copying_.clear();
    heads_[0].reset();
    heads_[1].reset();
}

uint64_t Matcher::posted_key(int shape, uint16_t context_id, uint16_t source, uint16_t tag)
{
    if (shape & 2)
        source = 0;
    if (shape & 1)
        tag = 0;
    return uint64_t(shape) << 48 | uint64_t(context_id) | uint64_t(source) << 16 | uint64_t(tag) << 32;
}

uint64_t Matcher::projection_key(int projection, const MessageHeader &header)
{
    return posted_key(projection, header.context_id, header.source, header.tag);
}

std::optional<uint64_t> Matcher::oldest_posted_match(const MessageHeader &header) const
{
    std::optional<uint64_t> best;
    for (int shape = 0; shape < 4; shape++) {
        auto bin = posted_bins_.find(posted_key(shape, header.context_id, header.source, header.tag));
        if (bin == posted_bins_.end() || bin->second.empty())
            continue;
        uint64_t oldest = *bin->second.begin();
        if (!best || oldest < *best)
            best = oldest;
    }
    return best;
}

bool Matcher::posted_match_exists(const MessageHeader &header) const
{
    return oldest_posted_match(header).has_value();
}

void Matcher::take_stamp(std::string &fault)
{
    if (stamp_ == STAMP_LAST) {
        fault = "stamp counter would wrap";
        return;
    }
    stamp_++;
    if (stamp_ > STAMP_LIMIT)
        exhausted_ = true;
}

// Slot 512 (c mod 4) + c / 4 for the c-th slot never used, and afterwards the freed slots in order.
int Matcher::next_free_slot() const
{
    int banks = config_.slot_count / 512;
    if (next_slot_ < config_.slot_count)
        return 512 * (next_slot_ % banks) + next_slot_ / banks;
    return returned_.empty() ? -1 : returned_.front();
}

int Matcher::allocate_slot()
{
    int slot = next_free_slot();
    if (next_slot_ < config_.slot_count)
        next_slot_++;
    else if (!returned_.empty())
        returned_.pop_front();
    return slot;
}

bool Matcher::slot_is_free(int slot) const
{
    int banks = config_.slot_count / 512;
    int serial = (slot % 512) * banks + slot / 512;
    return serial >= next_slot_ || std::find(returned_.begin(), returned_.end(), slot) != returned_.end();
}

Outcome Matcher::place_arrival(int port, uint64_t header_word, int slot_choice, uint64_t age)
{
    Outcome outcome;
    outcome.port = port;
    outcome.header = header_word;
    MessageHeader header = MessageHeader::unpack(header_word);

    auto match = oldest_posted_match(header);
    if (match) {
        const PostedEntry &entry = posted_.at(*match);
        outcome.kind = ResultKind::arrival_hit;
        outcome.descriptor = entry.receive.descriptor;
        if (track_positions_)
            outcome.position = int(std::distance(posted_.begin(), posted_.find(*match)));
        const Receive &receive = entry.receive;
        posted_bins_[posted_key(receive.shape(), receive.context_id, receive.source, receive.tag)].erase(*match);
        bank_entries_[size_t(entry.bank)]--;
        posted_.erase(*match);
        return outcome;
    }

    if (free_slots() == 0) {
        outcome.kind = ResultKind::waiting;
        heads_[port] = Head{header_word, age ? age : order_ + 1};
        return outcome;
    }

    int slot = allocate_slot();
    if (slot_choice >= 0 && slot_choice != slot)
        outcome.fault = "slot " + std::to_string(slot_choice) + " handed out, " + std::to_string(slot) + " is next";
    outcome.kind = ResultKind::arrival_unexpected;
    outcome.slot = slot;

    uint64_t order = ++order_;
    unexpected_[order] = UnexpectedEntry{header_word, port, slot};
    for (int projection = 0; projection < 4; projection++)
        unexpected_bins_[projection_key(projection, header)].insert(order);
    take_stamp(outcome.fault);
    return outcome;
}

Outcome Matcher::arrive(int port, uint64_t header, int slot_choice, uint64_t age)
{
    Outcome outcome;
    if (heads_[port]) {
        outcome.fault = "port already holds a waiting arrival";
        return outcome;
    }
    return place_arrival(port, header, slot_choice, age);
}

Outcome Matcher::hold_head(int port, uint64_t header_word, uint64_t age)
{
    Outcome outcome;
    outcome.port = port;
    outcome.header = header_word;
    if (heads_[port]) {
        outcome.fault = "port already holds a waiting arrival";
        return outcome;
    }
    if (posted_match_exists(MessageHeader::unpack(header_word)))
        outcome.fault = "arrival waits although a posted receive matches it";
    heads_[port] = Head{header_word, age ? age : order_ + 1};
    return outcome;
}

Outcome Matcher::rewalk(int port, int slot_choice)
{
    Outcome outcome;
    if (!heads_[port]) {
        outcome.fault = "no waiting arrival on this port";
        return outcome;
    }
    Head head = *heads_[port];
    heads_[port].reset();
    return place_arrival(port, head.header, slot_choice, head.age);
}

void Matcher::unlink_unexpected(uint64_t order)
{
    const UnexpectedEntry &entry = unexpected_.at(order);
    MessageHeader header = MessageHeader::unpack(entry.header);
    for (int projection = 0; projection < 4; projection++)
        unexpected_bins_[projection_key(projection, header)].erase(order);
    unexpected_.erase(order);
}

Outcome Matcher::post(const Receive &receive, int tie_port)
{
    Outcome outcome;
    outcome.descriptor = receive.descriptor;

    // oldest unexpected message
    auto bin = unexpected_bins_.find(posted_key(receive.shape(), receive.context_id, receive.source, receive.tag));
    if (bin != unexpected_bins_.end() && !bin->second.empty()) {
        uint64_t order = *bin->second.begin();
        const UnexpectedEntry &entry = unexpected_.at(order);
        outcome.kind = ResultKind::post_hit;
        outcome.port = entry.port;
        outcome.header = entry.header;
        outcome.slot = entry.slot;
        if (track_positions_)
            outcome.position = int(std::distance(unexpected_.begin(), unexpected_.find(order)));
        copying_.insert(entry.slot);
        unlink_unexpected(order);
        return outcome;
    }

    // waiting port heads, the older first
    int chosen = -1;
    for (int port = 0; port < 2; port++) {
        if (!heads_[port] || !receive.matches(MessageHeader::unpack(heads_[port]->header)))
            continue;
        if (chosen < 0 || heads_[port]->age < heads_[chosen]->age ||
            (heads_[port]->age == heads_[chosen]->age && port == tie_port))
            chosen = port;
    }
    if (chosen >= 0) {
        outcome.kind = ResultKind::post_took_head;
        outcome.port = chosen;
        outcome.header = heads_[chosen]->header;
        heads_[chosen].reset();
        return outcome;
    }

    if (int(posted_.size()) >= config_.posted_capacity()) {
        outcome.kind = ResultKind::post_list_full;
        return outcome;
    }

    uint64_t order = ++order_;
    int bank = next_bank_;
    while (bank_entries_[size_t(bank)] >= config_.bank_entries)
        bank = (bank + 1) % config_.posted_banks;
    bank_entries_[size_t(bank)]++;
    next_bank_ = (bank + 1) % config_.posted_banks;
    posted_[order] = PostedEntry{receive, bank};
    posted_bins_[posted_key(receive.shape(), receive.context_id, receive.source, receive.tag)].insert(order);
    outcome.kind = ResultKind::post_appended;
    take_stamp(outcome.fault);
    return outcome;
}

std::string Matcher::free_slot(int slot)
{
    if (slot < 0 || slot >= config_.slot_count)
        return "slot " + std::to_string(slot) + " out of range";
    if (!copying_.count(slot))
        return "slot " + std::to_string(slot) + " freed without a finished copy";
    copying_.erase(slot);
    returned_.push_back(slot);
    return "";
}

std::string Matcher::preset_stamp(uint64_t value)
{
    stamp_ = value & STAMP_LAST;
    exhausted_ = stamp_ > STAMP_LIMIT;
    return "";
}

// NODE MEMORY
void NodeMemory::write(uint32_t address, const std::vector<uint8_t> &bytes)
{
    for (size_t i = 0; i < bytes.size(); i++)
        bytes_[(address + uint32_t(i)) & 0x7FFFFFF] = bytes[i];
}

std::vector<uint8_t> NodeMemory::read(uint32_t address, size_t size) const
{
    std::vector<uint8_t> bytes(size);
    for (size_t i = 0; i < size; i++)
        bytes[i] = byte(address + uint32_t(i));
    return bytes;
}

uint8_t NodeMemory::byte(uint32_t address) const
{
    auto found = bytes_.find(address & 0x7FFFFFF);
    return found == bytes_.end() ? 0 : found->second;
}

// NODE
Node::Node(const VariantConfig &config) : matcher(config) {}

void Node::configure_queue(int queue, uint32_t base, int log2_size)
{
    CompletionQueue &target = queues_.at(queue);
    target = CompletionQueue{};
    target.base = base;
    target.log2_size = log2_size;
    target.configured = true;
}

void Node::consume(int queue, uint64_t consumer)
{
    queues_.at(queue).consumer = consumer;
}

// A queue holding size - 1 unconsumed entries refuses the next one and raises one overflow event.
void Node::complete(int queue, CompletionEntry entry)
{
    CompletionQueue &target = queues_.at(queue);
    if (target.producer - target.consumer >= target.size() - 1) {
        if (!target.overflow)
            events.push_back(Event{EVENT_COMPLETION_OVERFLOW, UNIT_COMPLETIONS, uint16_t(queue)});
        target.overflow = true;
        return;
    }
    entry.phase = ((target.producer >> target.log2_size) & 1) == 0;
    uint32_t address = target.base + 16 * uint32_t(target.producer & (target.size() - 1));
    auto words = entry.pack();
    std::vector<uint8_t> bytes;
    for (uint64_t word : words)
        for (int i = 0; i < 8; i++)
            bytes.push_back(uint8_t(word >> (8 * i)));
    memory.write(address, bytes);
    completions.push_back(WrittenCompletion{queue, address, entry});
    target.producer++;
}

void Node::deposit(int port, const MessageHeader &header, const std::vector<uint8_t> &payload,
                   const Descriptor &descriptor, bool aborted)
{
    size_t bytes = std::min<size_t>(header.length, descriptor.length);
    bytes = std::min(bytes, payload.size());
    if (bytes)
        memory.write(descriptor.address, std::vector<uint8_t>(payload.begin(), payload.begin() + bytes));

    CompletionEntry entry;
    entry.opcode = COMPLETION_RECEIVE;
    entry.status = aborted ? STATUS_REMOTE_ERROR : header.length > descriptor.length ? STATUS_TRUNCATED : STATUS_OK;
    entry.request_id = descriptor.request_id;
    entry.tag = header.tag;
    entry.source = header.source;
    entry.length = uint16_t(bytes);
    entry.context_id = header.context_id;
    entry.queue_pair = descriptor.queue_pair;
    entry.port = uint8_t(port);
    complete(descriptor.completion_queue, entry);
}

Outcome Node::post_receive(int queue_pair, int completion_queue, const WorkEntry &entry)
{
    Outcome outcome;
    if (entry.opcode != WQE_RECEIVE || entry.length > MAX_MESSAGE) {
        CompletionEntry error;
        error.opcode = COMPLETION_RECEIVE;
        error.status = STATUS_QUEUE_ERROR;
        error.request_id = entry.request_id;
        error.context_id = entry.context_id;
        error.queue_pair = uint16_t(queue_pair);
        complete(completion_queue, error);
        outcome.fault = "malformed receive entry";
        return outcome;
    }

    Receive receive;
    receive.context_id = entry.context_id;
    receive.source = entry.rank;
    receive.tag = entry.tag;
    receive.any_source = entry.any_source;
    receive.any_tag = entry.any_tag;
    receive.descriptor.address = entry.address;
    receive.descriptor.length = entry.length;
    receive.descriptor.completion_queue = uint8_t(completion_queue);
    receive.descriptor.request_id = entry.request_id;
    receive.descriptor.queue_pair = uint16_t(queue_pair);

    outcome = matcher.post(receive);
    switch (outcome.kind) {
    case ResultKind::post_hit: {
        Bounce &message = bounce_.at(outcome.slot);
        deposit(message.port, message.header, message.payload, receive.descriptor, message.aborted);
        copies_.push_back(outcome.slot);
        break;
    }
    case ResultKind::post_took_head: {
        Held held = *held_[outcome.port];
        held_[outcome.port].reset();
        deposit(outcome.port, held.header, held.payload, receive.descriptor, held.aborted);
        break;
    }
    case ResultKind::post_list_full: {
        CompletionEntry full;
        full.opcode = COMPLETION_RECEIVE;
        full.status = STATUS_LIST_FULL;
        full.request_id = entry.request_id;
        full.context_id = entry.context_id;
        full.queue_pair = uint16_t(queue_pair);
        complete(completion_queue, full);
        break;
    }
    default:
        break;
    }
    return outcome;
}

// An aborted message arrives whole with its final beat replaced by all ones, and the receive
// that takes it completes with REMOTE_ERROR.
Outcome Node::message_arrives(int port, const MessageHeader &header, const std::vector<uint8_t> &given,
                              bool aborted)
{
    std::vector<uint8_t> payload = given;
    if (aborted && !payload.empty())
        for (size_t i = 8 * ((payload.size() - 1) / 8); i < payload.size(); i++)
            payload[i] = 0xFF;
    Outcome outcome = matcher.arrive(port, header.pack());
    switch (outcome.kind) {
    case ResultKind::arrival_hit:
        deposit(port, header, payload, outcome.descriptor, aborted);
        break;
    case ResultKind::arrival_unexpected:
        memory.write(bounce_address(outcome.slot), payload);
        bounce_[outcome.slot] = Bounce{header, port, payload, aborted};
        break;
    case ResultKind::waiting:
        held_[port] = Held{header, payload, aborted};
        break;
    default:
        break;
    }
    if (matcher.stamp_exhausted() && !exhausted_reported_) {
        events.push_back(Event{EVENT_STAMP_EXHAUSTED, UNIT_MATCHER, 0});
        exhausted_reported_ = true;
    }
    return outcome;
}

// A message cut by its sender's engine reset completes with PEER_RESET on the receive it matched.
void Node::message_cut(int port, const MessageHeader &header, size_t received_bytes)
{
    Outcome outcome = matcher.arrive(port, header.pack());
    if (outcome.kind != ResultKind::arrival_hit)
        return;
    CompletionEntry entry;
    entry.opcode = COMPLETION_RECEIVE;
    entry.status = STATUS_PEER_RESET;
    entry.request_id = outcome.descriptor.request_id;
    entry.tag = header.tag;
    entry.source = header.source;
    entry.length = uint16_t(std::min<size_t>(received_bytes, outcome.descriptor.length));
    entry.context_id = header.context_id;
    entry.queue_pair = outcome.descriptor.queue_pair;
    entry.port = uint8_t(port);
    complete(outcome.descriptor.completion_queue, entry);
}

void Node::finish_copies()
{
    for (int slot : copies_) {
        bounce_.erase(slot);
        matcher.free_slot(slot);
    }
    copies_.clear();
    settle_heads();
}

// Freed slots let the waiting heads in, the older head first.
void Node::settle_heads()
{
    for (int pass = 0; pass < 2; pass++) {
        if (!matcher.is_waiting(0) && !matcher.is_waiting(1))
            return;
        int port = matcher.is_waiting(0) ? 0 : 1;
        Outcome outcome = matcher.rewalk(port);
        Held held = *held_[port];
        if (outcome.kind == ResultKind::arrival_hit) {
            held_[port].reset();
            deposit(port, held.header, held.payload, outcome.descriptor, held.aborted);
        } else if (outcome.kind == ResultKind::arrival_unexpected) {
            held_[port].reset();
            memory.write(bounce_address(outcome.slot), held.payload);
            bounce_[outcome.slot] = Bounce{held.header, port, held.payload, held.aborted};
        }
    }
}

std::vector<Frame> Node::send(int port, int queue_pair, int completion_queue, const WorkEntry &entry)
{
    if (entry.opcode != WQE_SEND || entry.length > MAX_MESSAGE) {
        CompletionEntry error;
        error.opcode = COMPLETION_SEND;
        error.status = STATUS_QUEUE_ERROR;
        error.request_id = entry.request_id;
        error.context_id = entry.context_id;
        error.queue_pair = uint16_t(queue_pair);
        error.port = uint8_t(port);
        complete(completion_queue, error);
        return {};
    }

    MessageHeader header;
    header.context_id = entry.context_id;
    header.source = entry.rank;
    header.tag = entry.tag;
    header.length = entry.length;
    header.opcode = 0;
    std::vector<uint8_t> payload = memory.read(entry.address, entry.length);
    pending_sends_[port].push_back(PendingSend{queue_pair, completion_queue, entry});
    return senders[port].frame_message(header, payload);
}

// Send completions carry no tag or source, because those fields are defined for receives only.
// A send whose payload read failed completes with MEMORY_ERROR, whether it was aborted on the
// link or not sent at all.
void Node::send_done(int port, bool peer_reset, bool memory_error)
{
    if (pending_sends_[port].empty())
        return;
    PendingSend pending = pending_sends_[port].front();
    pending_sends_[port].pop_front();
    if (pending.entry.unsignaled && !peer_reset && !memory_error)
        return;
    CompletionEntry entry;
    entry.opcode = COMPLETION_SEND;
    entry.status = memory_error ? STATUS_MEMORY_ERROR : peer_reset ? STATUS_PEER_RESET : STATUS_OK;
    entry.request_id = pending.entry.request_id;
    entry.length = pending.entry.length;
    entry.context_id = pending.entry.context_id;
    entry.queue_pair = uint16_t(pending.queue_pair);
    entry.port = uint8_t(port);
    complete(pending.completion_queue, entry);
}

}  // namespace nic_model
