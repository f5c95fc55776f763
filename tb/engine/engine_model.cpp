#include <cstdint>
#include <deque>
#include <memory>

#include "node_model.hpp"

using namespace nic_model;

namespace {

std::unique_ptr<Node> node;
int variant = 0;
int last_slot = -1;

// Tag and rank of each send still waiting for its done pulse, per port
struct SendFields {
    uint16_t tag;
    uint16_t rank;
};
std::deque<SendFields> waiting_sends[2];

WorkEntry entry_of(uint64_t word0, uint64_t word1)
{
    return WorkEntry::unpack({word0, word1, 0, 0});
}

// The interface document gives a send completion the entry's tag and rank,
// which the reference model leaves at zero, so they are filled in here and
// in the entry's bytes in memory.
void patch_send_completion(size_t index, const SendFields &fields)
{
    WrittenCompletion &written = node->completions[index];
    written.entry.tag = fields.tag;
    written.entry.source = fields.rank;
    auto words = written.entry.pack();
    std::vector<uint8_t> bytes;
    for (uint64_t word : words)
        for (int i = 0; i < 8; i++)
            bytes.push_back(uint8_t(word >> (8 * i)));
    node->memory.write(written.address, bytes);
}

}  // namespace

extern "C" {

unsigned char pattern_byte(int seed, int index)
{
    return uint8_t(seed * 29 + index * 13 + (index >> 8) * 7 + 1);
}

void model_reset(int service)
{
    variant = service;
    node = std::make_unique<Node>(service ? VariantConfig::service() : VariantConfig::compute());
    waiting_sends[0].clear();
    waiting_sends[1].clear();
}

void model_configure_queue(int queue, int base, int log2_size)
{
    node->configure_queue(queue, uint32_t(base), log2_size);
}

void model_consume(int queue, long long consumer)
{
    node->consume(queue, uint64_t(consumer));
}

// MEMORY
void model_fill(int address, int length, int seed)
{
    std::vector<uint8_t> bytes(static_cast<size_t>(length));
    for (int i = 0; i < length; i++)
        bytes[size_t(i)] = pattern_byte(seed, i);
    node->memory.write(uint32_t(address), bytes);
}

int model_memory_byte(int address)
{
    return node->memory.byte(uint32_t(address));
}

// RECEIVE SIDE
int model_post(int queue_pair, int queue, long long word0, long long word1)
{
    return int(node->post_receive(queue_pair, queue, entry_of(uint64_t(word0), uint64_t(word1))).kind);
}

int model_arrive(int port, long long header, int seed)
{
    MessageHeader message = MessageHeader::unpack(uint64_t(header));
    std::vector<uint8_t> payload(message.length);
    for (size_t i = 0; i < payload.size(); i++)
        payload[i] = pattern_byte(seed, int(i));
    Outcome outcome = node->message_arrives(port, message, payload);
    last_slot = outcome.slot;
    return int(outcome.kind);
}

// A message that its sender aborted, whose final beat arrives as all ones
int model_arrive_aborted(int port, long long header, int seed)
{
    MessageHeader message = MessageHeader::unpack(uint64_t(header));
    std::vector<uint8_t> payload(message.length);
    for (size_t i = 0; i < payload.size(); i++)
        payload[i] = pattern_byte(seed, int(i));
    Outcome outcome = node->message_arrives(port, message, payload, true);
    last_slot = outcome.slot;
    return int(outcome.kind);
}

int model_bounce_address(int slot) { return int(bounce_address(slot)); }

int model_last_slot() { return last_slot; }

void model_cut(int port, long long header, int received)
{
    node->message_cut(port, MessageHeader::unpack(uint64_t(header)), size_t(received));
}

void model_finish_copies()
{
    node->finish_copies();
}

// SEND SIDE
// Returns the message header of the send, or -1 for an entry that the model
// completes at once as a queue error.
long long model_send(int port, int queue_pair, int queue, long long word0, long long word1)
{
    WorkEntry entry = entry_of(uint64_t(word0), uint64_t(word1));
    size_t before = node->completions.size();
    auto frames = node->send(port, queue_pair, queue, entry);
    if (frames.empty()) {
        if (node->completions.size() > before)
            patch_send_completion(before, SendFields{entry.tag, entry.rank});
        return -1;
    }
    waiting_sends[port].push_back(SendFields{entry.tag, entry.rank});
    return (long long)frames[0].words[1];
}

void model_send_done(int port, int peer_reset)
{
    if (waiting_sends[port].empty())
        return;
    SendFields fields = waiting_sends[port].front();
    waiting_sends[port].pop_front();
    size_t before = node->completions.size();
    node->send_done(port, peer_reset != 0);
    if (node->completions.size() > before)
        patch_send_completion(before, fields);
}

// The oldest send of the port lost a payload read
void model_send_failed(int port)
{
    if (waiting_sends[port].empty())
        return;
    SendFields fields = waiting_sends[port].front();
    waiting_sends[port].pop_front();
    size_t before = node->completions.size();
    node->send_done(port, false, true);
    if (node->completions.size() > before)
        patch_send_completion(before, fields);
}

// STATE
int model_posted_count() { return node->matcher.posted_count(); }
int model_unexpected_count() { return node->matcher.allocated_slots(); }
int model_completion_count() { return int(node->completions.size()); }

void model_completion(int index, int *queue, int *address, long long *word0, long long *word1)
{
    const WrittenCompletion &written = node->completions.at(size_t(index));
    auto words = written.entry.pack();
    *queue = written.queue;
    *address = int(written.address);
    *word0 = (long long)words[0];
    *word1 = (long long)words[1];
}

int model_event_count() { return int(node->events.size()); }

void model_event(int index, int *code, int *unit, int *argument)
{
    const Event &event = node->events.at(size_t(index));
    *code = event.code;
    *unit = event.unit;
    *argument = event.argument;
}

}  // extern "C"
