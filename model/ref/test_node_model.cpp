#include <algorithm>
#include <cstring>

#include "node_model.hpp"
#include "test_check.hpp"

using namespace nic_model;

static std::vector<uint8_t> pattern(size_t size, uint8_t seed)
{
    std::vector<uint8_t> bytes(size);
    for (size_t i = 0; i < size; i++)
        bytes[i] = uint8_t(seed + 7 * i);
    return bytes;
}

static WorkEntry receive_entry(uint16_t context_id, uint16_t rank, uint16_t tag, uint32_t address,
                               uint16_t length, uint16_t request_id)
{
    WorkEntry entry;
    entry.opcode = WQE_RECEIVE;
    entry.context_id = context_id;
    entry.rank = rank;
    entry.tag = tag;
    entry.address = address;
    entry.length = length;
    entry.request_id = request_id;
    return entry;
}

static MessageHeader message(uint16_t context_id, uint16_t source, uint16_t tag, uint16_t length)
{
    MessageHeader header;
    header.context_id = context_id;
    header.source = source;
    header.tag = tag;
    header.length = length;
    return header;
}

static void formats()
{
    MessageHeader header = message(0x1234, 0x5678, 0x9ABC, 4096);
    header.opcode = 1;
    CHECK(header.pack() == 0x30009ABC56781234ull);
    CHECK(MessageHeader::unpack(header.pack()).length == 4096);

    Descriptor descriptor;
    descriptor.address = 0x7FFFFFF;
    descriptor.length = 4096;
    descriptor.completion_queue = 63;
    descriptor.request_id = 0xBEEF;
    descriptor.queue_pair = 0x3FF;
    auto words = descriptor.pack();
    CHECK(words[2] == 0xFF);
    CHECK((words[1] >> 30) == 3);
    CHECK((words[0] & 0x7FFFFFF) == 0x7FFFFFF);
    CHECK(((uint64_t(words[1]) << 32 | words[0]) >> 46 & 0xFFFF) == 0xBEEF);
    CHECK(Descriptor::unpack(words) == descriptor);

    CompletionEntry entry;
    entry.opcode = 2;
    entry.status = 1;
    entry.request_id = 0x1111;
    entry.tag = 0x2222;
    entry.source = 0x3333;
    entry.length = 4096;
    entry.context_id = 0x4444;
    entry.queue_pair = 0x2AA;
    entry.port = 1;
    entry.phase = true;
    auto packed = entry.pack();
    CHECK(packed[0] == 0x3333222211110102ull);
    CHECK(packed[1] == (0x8000000000000000ull | 1ull << 42 | 0x2AAull << 32 | 0x44440000ull | 0x1000));
    CHECK(CompletionEntry::unpack(packed) == entry);

    WorkEntry work;
    work.opcode = WQE_RECEIVE;
    work.any_tag = true;
    work.request_id = 0x55;
    work.tag = 0x66;
    work.context_id = 0x77;
    work.address = 0x123456;
    work.length = 300;
    work.rank = 9;
    auto work_words = work.pack();
    CHECK(work_words[0] == (0x0077006600550202ull));
    CHECK(work_words[1] == (0x0009012C00123456ull));
    CHECK(WorkEntry::unpack(work_words).length == 300);

    LinkHeader link;
    link.frame_type = FRAME_DATA;
    link.first = true;
    link.last = true;
    link.sequence_number = 0xABC;
    link.acknowledge = 0x123;
    link.credit_limit = 0xFFFF;
    link.payload_length = 256;
    link.epoch = 5;
    CHECK(link.pack() == (0x0A00000000000000ull | 0x0100000000000000ull | 0x0000FFFF00000000ull |
                          0x12300000ull | 0xABC00ull | 0x31ull));
    CHECK(LinkHeader::unpack(link.pack()).payload_length == 256);
}

static void frames()
{
    const char *text = "123456789";
    CHECK(crc32(reinterpret_cast<const uint8_t *>(text), std::strlen(text)) == 0xCBF43926u);

    CHECK(frames_for_message(0) == 1);
    CHECK(frames_for_message(256) == 1);
    CHECK(frames_for_message(257) == 2);
    CHECK(frames_for_message(4096) == 16);
    CHECK(frame_credits(0, true) == 1);
    CHECK(frame_credits(0, false) == 1);
    CHECK(frame_credits(56, true) == 1);
    CHECK(frame_credits(57, true) == 2);
    CHECK(frame_credits(256, true) == 5);
    CHECK(frame_credits(256, false) == 4);

    LinkSender sender;
    sender.next_sequence = 4095;
    sender.acknowledge = 7;
    sender.credit_limit = 300;
    sender.epoch = 2;
    auto payload = pattern(300, 1);
    auto sent = sender.frame_message(message(1, 2, 3, 300), payload);
    CHECK(sent.size() == 2);
    CHECK(sent[0].words.size() == 2 + 32);
    CHECK(sent[1].words.size() == 1 + 6);
    LinkHeader first = LinkHeader::unpack(sent[0].words[0]);
    LinkHeader last = LinkHeader::unpack(sent[1].words[0]);
    CHECK(first.first && !first.last && first.payload_length == 256 && first.sequence_number == 4095);
    CHECK(!last.first && last.last && last.payload_length == 44 && last.sequence_number == 0);
    CHECK(first.acknowledge == 7 && first.credit_limit == 300 && first.epoch == 2);
    CHECK(sent[0].words[1] == message(1, 2, 3, 300).pack());
    CHECK(sent[0].words[2] == 0x322B241D160F0801ull);
    CHECK((sent[1].words[6] >> 32) == 0);
    CHECK(uint8_t(sent[1].words[6]) == payload[296]);
    CHECK(sent[0].credits == 5 && sent[1].credits == 1);

    uint8_t bytes[8] = {1, 2, 3, 4, 5, 6, 7, 8};
    CHECK(frame_crc({0x0807060504030201ull}) == crc32(bytes, 8));

    auto empty = sender.frame_message(message(1, 2, 3, 0), {});
    CHECK(empty.size() == 1);
    CHECK(empty[0].words.size() == 2);
    CHECK(LinkHeader::unpack(empty[0].words[0]).first && LinkHeader::unpack(empty[0].words[0]).last);
}

static void deposits()
{
    Node node(VariantConfig::compute());
    node.configure_queue(3, 0x100000, 4);

    node.post_receive(12, 3, receive_entry(1, 2, 3, 0x2000, 100, 0x42));
    auto payload = pattern(300, 9);
    Outcome hit = node.message_arrives(1, message(1, 2, 3, 300), payload);
    CHECK(hit.kind == ResultKind::arrival_hit);
    CHECK(node.memory.read(0x2000, 100) == std::vector<uint8_t>(payload.begin(), payload.begin() + 100));
    CHECK(node.memory.byte(0x2000 + 100) == 0);
    CHECK(node.completions.size() == 1);
    const CompletionEntry &entry = node.completions[0].entry;
    CHECK(entry.status == STATUS_TRUNCATED);
    CHECK(entry.length == 100);
    CHECK(entry.request_id == 0x42);
    CHECK(entry.tag == 3 && entry.source == 2 && entry.context_id == 1);
    CHECK(entry.queue_pair == 12 && entry.port == 1 && entry.phase);
    CHECK(node.completions[0].address == 0x100000);

    size_t written = node.memory.written_bytes();
    node.post_receive(12, 3, receive_entry(1, 2, 4, 0x3000, 100, 0x43));
    node.message_arrives(0, message(1, 2, 4, 0), {});
    CHECK(node.memory.written_bytes() == written + 16);
    CHECK(node.completions.size() == 2);
    CHECK(node.completions[1].entry.status == STATUS_OK);
    CHECK(node.completions[1].entry.length == 0);
    CHECK(node.completions[1].address == 0x100010);

    node.post_receive(12, 3, receive_entry(12, 1, 1, 0xC000, 4096, 0xEEEE));
    node.message_cut(1, message(12, 1, 1, 3000), 700);
    CHECK(node.completions.back().entry.status == STATUS_PEER_RESET);
    CHECK(node.completions.back().entry.length == 700 && node.completions.back().entry.request_id == 0xEEEE);
}

static void bounce_and_copy()
{
    Node node(VariantConfig::compute());
    node.configure_queue(0, 0x200000, 4);
    auto payload = pattern(1000, 3);
    Outcome early = node.message_arrives(0, message(6, 1, 1, 1000), payload);
    CHECK(early.kind == ResultKind::arrival_unexpected);
    uint32_t bounce = bounce_address(early.slot);
    CHECK(node.memory.read(bounce, 1000) == payload);

    Outcome hit = node.post_receive(5, 0, receive_entry(6, 1, 1, 0x8000, 4096, 7));
    CHECK(hit.kind == ResultKind::post_hit);
    CHECK(hit.slot == early.slot);
    CHECK(node.memory.read(0x8000, 1000) == payload);
    CHECK(node.completions.size() == 1 && node.completions[0].entry.length == 1000);
    CHECK(node.completions[0].entry.status == STATUS_OK);
    CHECK(!node.matcher.slot_is_free(early.slot));
    node.finish_copies();
    CHECK(node.matcher.slot_is_free(early.slot));
}

static void queue_wrap()
{
    Node node(VariantConfig::compute());
    node.configure_queue(1, 0x40000, 4);
    for (int index = 0; index < 15; index++) {
        node.post_receive(1, 1, receive_entry(2, 2, uint16_t(index), 0x1000, 8, uint16_t(index)));
        node.message_arrives(0, message(2, 2, uint16_t(index), 8), pattern(8, 1));
    }
    CHECK(node.completions.size() == 15);
    CHECK(node.events.empty());

    node.post_receive(1, 1, receive_entry(2, 2, 99, 0x1000, 8, 99));
    node.message_arrives(0, message(2, 2, 99, 8), pattern(8, 1));
    CHECK(node.completions.size() == 15);
    CHECK(node.events.size() == 1 && node.events[0].code == EVENT_COMPLETION_OVERFLOW);

    node.consume(1, 10);
    node.post_receive(1, 1, receive_entry(2, 2, 100, 0x1000, 8, 100));
    node.message_arrives(0, message(2, 2, 100, 8), pattern(8, 1));
    node.post_receive(1, 1, receive_entry(2, 2, 101, 0x1000, 8, 101));
    node.message_arrives(0, message(2, 2, 101, 8), pattern(8, 1));
    CHECK(node.completions.size() == 17);
    CHECK(node.completions[15].entry.phase && node.completions[15].address == 0x40000 + 15 * 16);
    CHECK(!node.completions[16].entry.phase && node.completions[16].address == 0x40000);
}

static void sends()
{
    Node node(VariantConfig::compute());
    node.configure_queue(2, 0x50000, 5);
    auto payload = pattern(520, 5);
    node.memory.write(0x9000, payload);

    WorkEntry entry;
    entry.opcode = WQE_SEND;
    entry.request_id = 0x77;
    entry.tag = 11;
    entry.context_id = 12;
    entry.address = 0x9000;
    entry.length = 520;
    entry.rank = 13;
    auto sent = node.send(1, 40, 2, entry);
    CHECK(sent.size() == 3);
    CHECK(MessageHeader::unpack(sent[0].words[1]).source == 13);
    CHECK(MessageHeader::unpack(sent[0].words[1]).length == 520);
    CHECK(LinkHeader::unpack(sent[2].words[0]).payload_length == 8);
    CHECK(sent[2].words[1] == 0x362F28211A130C05ull);
    CHECK(node.completions.empty());
    node.send_done(1, false);
    CHECK(node.completions.size() == 1);
    CHECK(node.completions[0].entry.opcode == COMPLETION_SEND);
    CHECK(node.completions[0].entry.length == 520 && node.completions[0].entry.port == 1);
    CHECK(node.completions[0].entry.queue_pair == 40);

    entry.unsignaled = true;
    node.send(0, 41, 2, entry);
    node.send(0, 41, 2, entry);
    node.send_done(0, false);
    CHECK(node.completions.size() == 1);
    node.send_done(0, true);
    CHECK(node.completions.size() == 2 && node.completions[1].entry.status == STATUS_PEER_RESET);

    entry.length = 5000;
    CHECK(node.send(0, 41, 2, entry).empty());
    CHECK(node.completions.back().entry.status == STATUS_QUEUE_ERROR);
}

static void limits()
{
    VariantConfig config = VariantConfig::service();
    Node node(config);
    node.configure_queue(4, 0x60000, 14);
    for (int index = 0; index < config.posted_capacity(); index++)
        node.post_receive(1, 4, receive_entry(3, uint16_t(index), 0, 0x1000, 64, uint16_t(index)));
    Outcome full = node.post_receive(1, 4, receive_entry(3, 0xFFFF, 0, 0x1000, 64, 0xAAAA));
    CHECK(full.kind == ResultKind::post_list_full);
    CHECK(node.completions.size() == 1 && node.completions[0].entry.status == STATUS_LIST_FULL);
    CHECK(node.completions[0].entry.request_id == 0xAAAA);

    WorkEntry bad = receive_entry(3, 1, 1, 0, 64, 0xBBBB);
    bad.opcode = 9;
    node.post_receive(1, 4, bad);
    CHECK(node.completions.back().entry.status == STATUS_QUEUE_ERROR);

    for (int index = 0; index < 2048; index++)
        node.message_arrives(index & 1, message(9, uint16_t(index), 0, 16), pattern(16, 2));
    CHECK(node.matcher.free_slots() == 0);
    auto held_payload = pattern(200, 4);
    Outcome held = node.message_arrives(1, message(10, 1, 1, 200), held_payload);
    CHECK(held.kind == ResultKind::waiting);

    Outcome took = node.post_receive(2, 4, receive_entry(10, 1, 1, 0xA000, 4096, 0xCCCC));
    CHECK(took.kind == ResultKind::post_took_head);
    CHECK(node.memory.read(0xA000, 200) == held_payload);
    CHECK(node.completions.back().entry.request_id == 0xCCCC && node.completions.back().entry.port == 1);

    node.message_arrives(0, message(11, 1, 1, 8), pattern(8, 6));
    CHECK(node.matcher.is_waiting(0));
    node.post_receive(2, 4, receive_entry(9, 5, 0, 0xB000, 64, 0xDDDD));
    node.finish_copies();
    CHECK(!node.matcher.is_waiting(0));
    CHECK(node.matcher.unexpected_count() == 2048);
}

static void aborted_messages()
{
    Node node(VariantConfig::compute());
    node.configure_queue(0, 0x200000, 4);
    CHECK(bounce_address(0) == 0x7600000 && bounce_address(1) == 0x7601400);
    CHECK(bounce_address(2047) + SLOT_BYTES <= 0x8000000);
    CHECK(((bounce_address(6) >> 10) & 1) == 0 && ((bounce_address(7) >> 10) & 1) == 1);

    auto payload = pattern(300, 4);
    node.post_receive(1, 0, receive_entry(3, 1, 1, 0x4000, 4096, 0x1111));
    node.message_arrives(0, message(3, 1, 1, 300), payload, true);
    CHECK(node.completions.back().entry.status == STATUS_REMOTE_ERROR);
    CHECK(node.completions.back().entry.length == 300);
    auto written = node.memory.read(0x4000, 300);
    CHECK(std::equal(payload.begin(), payload.begin() + 296, written.begin()));
    CHECK(written[296] == 0xFF && written[299] == 0xFF);

    Outcome early = node.message_arrives(1, message(4, 1, 1, 100), pattern(100, 5), true);
    CHECK(early.kind == ResultKind::arrival_unexpected);
    node.post_receive(1, 0, receive_entry(4, 1, 1, 0x6000, 64, 0x2222));
    CHECK(node.completions.back().entry.status == STATUS_REMOTE_ERROR);
    CHECK(node.completions.back().entry.length == 64 && node.completions.back().entry.port == 1);
}

int main()
{
    formats();
    frames();
    deposits();
    bounce_and_copy();
    aborted_messages();
    queue_wrap();
    sends();
    limits();
    return nic_model_test::finish();
}
