#include "node_model.hpp"
#include "test_check.hpp"

using namespace nic_model;

static uint64_t header(uint16_t context_id, uint16_t source, uint16_t tag, uint16_t length = 64)
{
    MessageHeader message;
    message.context_id = context_id;
    message.source = source;
    message.tag = tag;
    message.length = length;
    return message.pack();
}

static Receive receive(uint16_t context_id, uint16_t source, uint16_t tag, uint16_t request_id,
                       bool any_source = false, bool any_tag = false)
{
    Receive result;
    result.context_id = context_id;
    result.source = source;
    result.tag = tag;
    result.any_source = any_source;
    result.any_tag = any_tag;
    result.descriptor.address = 0x1000u * request_id;
    result.descriptor.length = 256;
    result.descriptor.completion_queue = uint8_t(request_id & 0x3F);
    result.descriptor.request_id = request_id;
    result.descriptor.queue_pair = uint16_t(request_id & 0x3FF);
    return result;
}

static void exact_match()
{
    Matcher matcher(VariantConfig::compute());
    CHECK(matcher.post(receive(1, 2, 3, 10)).kind == ResultKind::post_appended);
    CHECK(matcher.posted_count() == 1);

    Outcome hit = matcher.arrive(1, header(1, 2, 3));
    CHECK(hit.kind == ResultKind::arrival_hit);
    CHECK(hit.port == 1);
    CHECK(hit.descriptor.request_id == 10);
    CHECK(hit.header == header(1, 2, 3));
    CHECK(matcher.posted_count() == 0);
    CHECK(hit.fault.empty());
}

static void context_must_agree()
{
    Matcher matcher(VariantConfig::compute());
    matcher.post(receive(1, 2, 3, 10, true, true));
    CHECK(matcher.arrive(0, header(2, 2, 3)).kind == ResultKind::arrival_unexpected);
    CHECK(matcher.posted_count() == 1);
    CHECK(matcher.unexpected_count() == 1);
}

static void oldest_across_shapes()
{
    Matcher matcher(VariantConfig::compute());
    matcher.post(receive(1, 2, 0, 20, false, true));
    matcher.post(receive(1, 2, 3, 21));
    matcher.post(receive(1, 0, 3, 22, true, false));

    CHECK(matcher.arrive(0, header(1, 2, 3)).descriptor.request_id == 20);
    CHECK(matcher.arrive(0, header(1, 2, 3)).descriptor.request_id == 21);
    CHECK(matcher.arrive(0, header(1, 9, 3)).descriptor.request_id == 22);
    CHECK(matcher.arrive(0, header(1, 2, 3)).kind == ResultKind::arrival_unexpected);
}

static void unexpected_then_post()
{
    Matcher matcher(VariantConfig::compute());
    Outcome first = matcher.arrive(0, header(1, 5, 7));
    Outcome second = matcher.arrive(1, header(1, 6, 8));
    CHECK(first.kind == ResultKind::arrival_unexpected);
    CHECK(second.kind == ResultKind::arrival_unexpected);
    CHECK(first.slot == 0 && second.slot == 512);
    CHECK(matcher.free_slots() == 2046);

    Outcome hit = matcher.post(receive(1, 0, 0, 30, true, true));
    CHECK(hit.kind == ResultKind::post_hit);
    CHECK(hit.slot == first.slot);
    CHECK(hit.port == 0);
    CHECK(hit.header == header(1, 5, 7));
    CHECK(matcher.unexpected_count() == 1);
    CHECK(matcher.slot_is_copying(first.slot));

    Outcome tagged = matcher.post(receive(1, 0, 8, 31, true, false));
    CHECK(tagged.kind == ResultKind::post_hit);
    CHECK(tagged.slot == second.slot);
    CHECK(matcher.unexpected_count() == 0);

    CHECK(matcher.free_slot(first.slot).empty());
    CHECK(matcher.slot_is_free(first.slot));
    CHECK(!matcher.free_slot(first.slot).empty());
    CHECK(matcher.free_slots() == 2047);
}

static void messages_stay_in_order()
{
    Matcher matcher(VariantConfig::compute());
    Outcome first = matcher.arrive(0, header(4, 1, 1, 10));
    Outcome second = matcher.arrive(0, header(4, 1, 1, 20));
    CHECK(matcher.post(receive(4, 1, 1, 1)).slot == first.slot);
    CHECK(matcher.post(receive(4, 1, 1, 2)).slot == second.slot);
}

static void slots_in_order()
{
    Matcher matcher(VariantConfig::compute());
    int expected[] = {0, 512, 1024, 1536, 1, 513};
    for (int slot : expected)
        CHECK(matcher.arrive(0, header(1, uint16_t(slot), 1)).slot == slot);
    CHECK(!matcher.arrive(0, header(1, 1, 2), 77).fault.empty());
    CHECK(!matcher.free_slot(1024).empty());

    Outcome hit = matcher.post(receive(1, 512, 1, 1));
    CHECK(hit.slot == 512);
    CHECK(hit.port == 0);
    CHECK(matcher.free_slot(512).empty());
    CHECK(matcher.slot_is_free(512));
    CHECK(!matcher.slot_is_free(0));
    CHECK(matcher.slot_is_free(3));
    CHECK(matcher.allocated_slots() == 6);
}

static void posted_list_full(const VariantConfig &config)
{
    Matcher matcher(config);
    int capacity = config.posted_capacity();
    for (int index = 0; index < capacity; index++)
        matcher.post(receive(7, uint16_t(index), 1, uint16_t(index)));
    CHECK(matcher.posted_count() == capacity);

    Outcome full = matcher.post(receive(7, 0xFFFF, 1, 9));
    CHECK(full.kind == ResultKind::post_list_full);
    CHECK(full.descriptor.request_id == 9);

    matcher.arrive(0, header(8, 1, 1));
    CHECK(matcher.post(receive(8, 1, 1, 11)).kind == ResultKind::post_hit);

    CHECK(matcher.arrive(0, header(7, 3, 1)).descriptor.request_id == 3);
    CHECK(matcher.post(receive(7, 0xFFFF, 1, 12)).kind == ResultKind::post_appended);
}

static void unexpected_full_and_heads()
{
    Matcher matcher(VariantConfig::compute());
    int unexpected = 0;
    for (int index = 0; index < 2048; index++)
        unexpected += matcher.arrive(index & 1, header(3, uint16_t(index), 0)).kind == ResultKind::arrival_unexpected;
    CHECK(unexpected == 2048);
    CHECK(matcher.free_slots() == 0);

    Outcome held0 = matcher.arrive(0, header(5, 1, 1), -1, 100);
    Outcome held1 = matcher.arrive(1, header(5, 2, 1), -1, 101);
    CHECK(held0.kind == ResultKind::waiting);
    CHECK(held1.kind == ResultKind::waiting);
    CHECK(matcher.is_waiting(0) && matcher.is_waiting(1));
    CHECK(!matcher.arrive(0, header(5, 1, 1)).fault.empty());

    // an unexpected message beats a waiting head
    Outcome listed = matcher.post(receive(3, 0, 0, 40, true, true));
    CHECK(listed.kind == ResultKind::post_hit);

    // both heads match, the older is taken
    Outcome took = matcher.post(receive(5, 0, 1, 41, true, false));
    CHECK(took.kind == ResultKind::post_took_head);
    CHECK(took.port == 0);
    CHECK(took.header == header(5, 1, 1));
    CHECK(took.descriptor.request_id == 41);
    CHECK(!matcher.is_waiting(0));

    // a miss that matches no head is appended
    CHECK(matcher.post(receive(5, 3, 1, 42)).kind == ResultKind::post_appended);

    // the slot freed by the copy lets the other head in
    CHECK(matcher.free_slot(listed.slot).empty());
    Outcome again = matcher.rewalk(1);
    CHECK(again.kind == ResultKind::arrival_unexpected);
    CHECK(again.port == 1);
    CHECK(again.slot == listed.slot);
    CHECK(!matcher.is_waiting(1));
    CHECK(!matcher.rewalk(1).fault.empty());
}

static void held_head_rules()
{
    Matcher matcher(VariantConfig::compute());
    matcher.post(receive(1, 1, 1, 50));
    CHECK(!matcher.hold_head(0, header(1, 1, 1)).fault.empty());
    CHECK(matcher.hold_head(1, header(1, 1, 2)).fault.empty());
    CHECK(matcher.is_waiting(1));

    Outcome walked = matcher.rewalk(0);
    CHECK(walked.kind == ResultKind::arrival_hit);
    CHECK(walked.descriptor.request_id == 50);
}

static void stamp_end()
{
    Matcher matcher(VariantConfig::compute());
    matcher.preset_stamp(STAMP_LAST - 5);
    CHECK(matcher.post(receive(1, 1, 1, 1)).kind == ResultKind::post_appended);
    CHECK(matcher.stamp() == STAMP_LAST - 4);
    CHECK(matcher.arrive(0, header(2, 2, 2)).kind == ResultKind::arrival_unexpected);
    CHECK(matcher.stamp() == STAMP_LAST - 3);
    CHECK(matcher.arrive(0, header(1, 1, 1)).kind == ResultKind::arrival_hit);
    CHECK(matcher.post(receive(2, 2, 2, 2)).kind == ResultKind::post_hit);
    CHECK(matcher.stamp() == STAMP_LAST - 3);
    matcher.post(receive(3, 3, 3, 3));
    CHECK(matcher.stamp() == STAMP_LIMIT);
    CHECK(!matcher.stamp_exhausted());
    matcher.post(receive(3, 3, 4, 4));
    CHECK(matcher.stamp_exhausted());
    CHECK(matcher.post(receive(3, 3, 5, 5)).fault.empty());
    CHECK(!matcher.post(receive(3, 3, 6, 6)).fault.empty());

    matcher.preset_stamp(STAMP_LIMIT);
    CHECK(!matcher.stamp_exhausted());
    matcher.preset_stamp(STAMP_LAST);
    CHECK(matcher.stamp_exhausted());

    matcher.reset();
    CHECK(!matcher.stamp_exhausted());
    CHECK(matcher.stamp() == 0);
    CHECK(matcher.posted_count() == 0);
    CHECK(matcher.free_slots() == 2048);
}

static void bank_rotation()
{
    Matcher matcher(VariantConfig::service());
    for (int index = 0; index < 10; index++)
        matcher.post(receive(2, uint16_t(index), 0, uint16_t(index)));
    CHECK(matcher.next_bank() == 2);
    matcher.arrive(0, header(2, 9, 0));
    matcher.arrive(0, header(2, 5, 0));
    CHECK(matcher.next_bank() == 2);
    matcher.post(receive(2, 20, 0, 20));
    CHECK(matcher.next_bank() == 3);
}

static void positions()
{
    Matcher matcher(VariantConfig::compute());
    matcher.set_track_positions(true);
    for (int index = 0; index < 10; index++)
        matcher.post(receive(1, uint16_t(index), 0, uint16_t(index)));
    CHECK(matcher.arrive(0, header(1, 4, 0)).position == 4);
    CHECK(matcher.arrive(0, header(1, 0, 0)).position == 0);
    CHECK(matcher.arrive(0, header(1, 9, 0)).position == 7);
}

int main()
{
    exact_match();
    context_must_agree();
    oldest_across_shapes();
    unexpected_then_post();
    messages_stay_in_order();
    slots_in_order();
    posted_list_full(VariantConfig::compute());
    posted_list_full(VariantConfig::service());
    unexpected_full_and_heads();
    held_head_rules();
    stamp_end();
    bank_rotation();
    positions();
    return nic_model_test::finish();
}
