#include "matcher_workloads.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <stdexcept>
#include <unordered_map>

namespace matcher_tb {

using nic_model::Descriptor;
using nic_model::MessageHeader;
using nic_model::Outcome;
using nic_model::Receive;
using nic_model::ResultKind;

Descriptor descriptor_for(uint16_t request_id, uint16_t length)
{
    Descriptor descriptor;
    descriptor.address = (uint32_t(request_id) * 0x1040u) & 0x77FFFE0u;
    descriptor.length = length;
    descriptor.completion_queue = uint8_t(request_id % 64);
    descriptor.request_id = request_id;
    descriptor.queue_pair = uint16_t((request_id * 7u) % 1024);
    return descriptor;
}

// RANDOM TRAFFIC
RandomProfile random_profile(const std::string &name)
{
    RandomProfile profile;
    if (name == "mixed")
        return profile;
    if (name == "burst") {
        profile.contexts = 1;
        profile.sources = 2;
        profile.tags = 3;
        profile.any_source = 0.3;
        profile.any_tag = 0.3;
        profile.arrival_rate = 0.25;
        profile.post_rate = 0.5;
        profile.ready = 0.5;
        profile.copy_longest = 8;
        return profile;
    }
    if (name == "sparse") {
        profile.contexts = 8;
        profile.sources = 64;
        profile.tags = 64;
        profile.any_source = 0.05;
        profile.any_tag = 0.05;
        profile.arrival_rate = 0.1;
        profile.post_rate = 0.2;
        return profile;
    }
    if (name == "posted_full") {
        profile.contexts = 3;
        profile.sources = 8;
        profile.tags = 8;
        profile.any_source = 0.1;
        profile.any_tag = 0.1;
        profile.arrival_rate = 0.05;
        profile.post_rate = 0.2;
        profile.ready = 0.9;
        profile.prefill_posted = -24;
        return profile;
    }
    if (name == "unexpected_full") {
        profile.arrival_rate = 0.3;
        profile.post_rate = 0.06;
        profile.ready = 0.9;
        profile.copy_shortest = 20;
        profile.copy_longest = 300;
        profile.prefill_unexpected = 2036;
        return profile;
    }
    throw std::runtime_error("unknown random profile " + name);
}

void run_random(MatcherBench &bench, const RandomProfile &profile, uint64_t operations, uint64_t seed)
{
    std::mt19937_64 random(seed);
    auto chance = [&](double probability) {
        return std::uniform_real_distribution<double>(0, 1)(random) < probability;
    };
    auto pick = [&](int count) { return std::uniform_int_distribution<int>(0, count - 1)(random); };
    uint16_t request = 1;

    // prefill with keys that no random operation uses
    int capacity = bench.model().config().posted_capacity();
    int posted = profile.prefill_posted < 0 ? capacity + profile.prefill_posted : profile.prefill_posted;
    for (int index = 0; index < posted; index++) {
        Receive receive;
        receive.context_id = 0xFFF0;
        receive.source = uint16_t(index);
        receive.tag = 1;
        receive.descriptor = descriptor_for(request++, 64);
        bench.offer_post(receive);
    }
    for (int index = 0; index < profile.prefill_unexpected; index++) {
        MessageHeader header;
        header.context_id = 0xFFF1;
        header.source = uint16_t(index);
        header.length = 64;
        bench.offer_arrival(index & 1, header.pack());
    }
    if (!bench.run_until_idle(400000)) {
        bench.fail("prefill did not finish");
        return;
    }

    bench.statistics() = Statistics{};
    bench.set_ready(profile.ready >= 1.0 ? ReadyMode::always : ReadyMode::random, profile.ready);
    bench.set_copy_range(profile.copy_shortest, profile.copy_longest);

    uint64_t offered = 0;
    while (offered < operations && !bench.failed()) {
        for (int port = 0; port < 2; port++) {
            if (!chance(profile.arrival_rate) || bench.queued_arrivals(port) >= 4)
                continue;
            MessageHeader header;
            header.context_id = uint16_t(pick(profile.contexts));
            header.source = uint16_t(pick(profile.sources));
            header.tag = uint16_t(pick(profile.tags));
            header.length = uint16_t(pick(profile.length_longest + 1));
            bench.offer_arrival(port, header.pack());
            offered++;
        }
        if (chance(profile.post_rate) && bench.queued_posts() < 4) {
            Receive receive;
            receive.context_id = uint16_t(pick(profile.contexts));
            receive.any_source = chance(profile.any_source);
            receive.any_tag = chance(profile.any_tag);
            receive.source = receive.any_source ? 0 : uint16_t(pick(profile.sources));
            receive.tag = receive.any_tag ? 0 : uint16_t(pick(profile.tags));
            receive.descriptor = descriptor_for(request++, uint16_t(pick(profile.length_longest + 1)));
            bench.offer_post(receive);
            offered++;
        }
        bench.step();
    }
}

void print_statistics(MatcherBench &bench, const std::string &name)
{
    Statistics &statistics = bench.statistics();
    std::printf("  %s results:", name.c_str());
    for (auto &entry : statistics.kinds)
        std::printf(" %s %llu", nic_model::kind_name(ResultKind(entry.first)), (unsigned long long)entry.second);
    std::printf(", waits %llu\n", (unsigned long long)statistics.waits);
    std::printf("  arrival cycles taken to result: mean %.1f worst %llu; offered to result: mean %.1f worst %llu\n",
                statistics.arrival_service.mean(), (unsigned long long)statistics.arrival_service.worst,
                statistics.arrival_total.mean(), (unsigned long long)statistics.arrival_total.worst);
    std::printf("  post cycles taken to result: mean %.1f worst %llu; offered to result: mean %.1f worst %llu\n",
                statistics.post_service.mean(), (unsigned long long)statistics.post_service.worst,
                statistics.post_total.mean(), (unsigned long long)statistics.post_total.worst);
}

// RATE WORKLOAD
namespace {

constexpr double RATE_INTERVAL = 46.5;      // engine cycles per arrival and per post, both ports together
constexpr int COPY_CYCLES = 50;

struct LiveReceive {
    Receive receive;
    bool stale = false;
    bool targeted = false;
    bool gone = false;
};

class RateWorkload {
public:
    RateWorkload(MatcherBench &bench, uint64_t seed) : bench_(bench), random_(seed) {}

    bool run(const std::string &name, uint64_t operations);

private:
    Receive new_receive();
    uint64_t header_for(const Receive &receive);
    uint64_t unexpected_header();
    bool offer_arrival();
    void offer_post();
    void observe(const Outcome &outcome, bool arrival);
    double jitter() { return std::uniform_real_distribution<double>(-20.0, 20.0)(random_); }
    bool chance(double probability) { return std::uniform_real_distribution<double>(0, 1)(random_) < probability; }

    MatcherBench &bench_;
    std::mt19937_64 random_;
    std::deque<LiveReceive> live_;
    std::unordered_map<uint16_t, size_t> by_request_;
    uint64_t live_base_ = 0;
    std::vector<uint64_t> unexpected_;
    uint64_t serial_ = 0;
    uint16_t request_ = 1;
    int window_ = 256;
    int appends_in_flight_ = 0;
    int hits_in_flight_ = 0;
};

Receive RateWorkload::new_receive()
{
    Receive receive;
    uint64_t n = serial_++;
    int shape = int(n % 10);
    if (shape < 7) {
        receive.context_id = uint16_t(1 + n % 4);
        receive.source = uint16_t(n);
        receive.tag = uint16_t(n >> 16);
    } else if (shape == 7) {
        receive.context_id = uint16_t(5 + n % 2);
        receive.source = uint16_t(n);
        receive.any_tag = true;
    } else if (shape == 8) {
        receive.context_id = uint16_t(7 + n % 2);
        receive.tag = uint16_t(n);
        receive.any_source = true;
    } else {
        receive.context_id = uint16_t(0x100 + n % 0x7E00);
        receive.any_source = true;
        receive.any_tag = true;
    }
    receive.descriptor = descriptor_for(request_++, 256);
    if (request_ == 0)
        request_ = 1;
    return receive;
}

uint64_t RateWorkload::header_for(const Receive &receive)
{
    MessageHeader header;
    header.context_id = receive.context_id;
    header.source = receive.any_source ? uint16_t(random_()) : receive.source;
    header.tag = receive.any_tag ? uint16_t(random_()) : receive.tag;
    header.length = 256;
    return header.pack();
}

uint64_t RateWorkload::unexpected_header()
{
    uint64_t n = serial_++;
    MessageHeader header;
    header.context_id = uint16_t(0x8000 | (n & 0x7FFF));
    header.source = uint16_t(n >> 15);
    header.tag = 0x1234;
    header.length = 256;
    return header.pack();
}

// A tenth of arrivals carry a fresh key, the rest pick a receive among the oldest that are not stale.
bool RateWorkload::offer_arrival()
{
    int port = int(random_() & 1);
    if (!chance(0.1)) {
        std::vector<size_t> candidates;
        for (size_t index = 0; index < live_.size() && int(candidates.size()) < window_; index++) {
            const LiveReceive &entry = live_[index];
            if (!entry.stale && !entry.targeted && !entry.gone)
                candidates.push_back(index);
        }
        if (!candidates.empty()) {
            size_t chosen = candidates[std::uniform_int_distribution<size_t>(0, candidates.size() - 1)(random_)];
            live_[chosen].targeted = true;
            hits_in_flight_++;
            bench_.offer_arrival(port, header_for(live_[chosen].receive));
            return true;
        }
    }
    bench_.offer_arrival(port, unexpected_header());
    return false;
}

// A post takes a waiting unexpected message a tenth of the time, and always when the list is full.
void RateWorkload::offer_post()
{
    int capacity = bench_.model().config().posted_capacity();
    int predicted = bench_.model().posted_count() + appends_in_flight_;
    bool full = predicted >= capacity;
    if ((full || chance(0.1)) && !unexpected_.empty()) {
        size_t chosen = std::uniform_int_distribution<size_t>(0, unexpected_.size() - 1)(random_);
        MessageHeader header = MessageHeader::unpack(unexpected_[chosen]);
        unexpected_[chosen] = unexpected_.back();
        unexpected_.pop_back();
        Receive receive;
        receive.context_id = header.context_id;
        receive.source = header.source;
        receive.tag = header.tag;
        int shape = int(random_() % 4);
        receive.any_source = shape & 2;
        receive.any_tag = shape & 1;
        receive.descriptor = descriptor_for(request_++, 256);
        if (request_ == 0)
            request_ = 1;
        bench_.offer_post(receive);
        return;
    }
    Receive receive = new_receive();
    by_request_[receive.descriptor.request_id] = live_base_ + live_.size();
    live_.push_back(LiveReceive{receive, false, false, false});
    appends_in_flight_++;
    bench_.offer_post(receive);
}

void RateWorkload::observe(const Outcome &outcome, bool arrival)
{
    if (arrival && outcome.kind == ResultKind::arrival_unexpected)
        unexpected_.push_back(outcome.header);
    if (arrival && outcome.kind == ResultKind::arrival_hit) {
        auto found = by_request_.find(outcome.descriptor.request_id);
        if (found != by_request_.end() && found->second >= live_base_) {
            live_[found->second - live_base_].gone = true;
            by_request_.erase(found);
            hits_in_flight_--;
        }
        while (!live_.empty() && live_.front().gone) {
            live_.pop_front();
            live_base_++;
        }
    }
    if (!arrival && (outcome.kind == ResultKind::post_appended || outcome.kind == ResultKind::post_list_full))
        appends_in_flight_--;
}

bool RateWorkload::run(const std::string &name, uint64_t operations)
{
    const nic_model::VariantConfig &config = bench_.model().config();
    int capacity = config.posted_capacity();
    int live = std::min(4096, capacity);
    int waiting_messages = 0;
    int stale = 0;
    if (name == "unexpected256") {
        waiting_messages = 256;
    } else if (name == "unexpected2048") {
        waiting_messages = 2048;
    } else if (name == "stale255") {
        waiting_messages = 256;
        stale = 255;
        window_ = 1;
    } else {
        throw std::runtime_error("unknown rate workload " + name);
    }

    std::string title = "rate_" + name;
    bench_.start_case(title);
    bench_.set_copy_delay(COPY_CYCLES);
    bench_.on_result = [this](const Outcome &outcome, bool arrival) { observe(outcome, arrival); };

    // stale receives first, then the live list and the waiting messages
    for (int index = 0; index < stale; index++) {
        Receive receive;
        receive.context_id = 0x10;
        receive.source = uint16_t(index);
        receive.tag = 0xDEAD;
        receive.descriptor = descriptor_for(request_++, 256);
        live_.push_back(LiveReceive{receive, true, false, false});
        bench_.offer_post(receive);
    }
    for (int index = stale; index < live; index++) {
        Receive receive = new_receive();
        by_request_[receive.descriptor.request_id] = live_base_ + live_.size();
        live_.push_back(LiveReceive{receive, false, false, false});
        appends_in_flight_++;
        bench_.offer_post(receive);
    }
    for (int index = 0; index < waiting_messages; index++)
        bench_.offer_arrival(index & 1, unexpected_header());
    if (!bench_.run_until_idle(2000000)) {
        bench_.fail("setup did not finish");
        bench_.on_result = nullptr;
        return false;
    }
    std::printf("%s: %d live receives (%d stale), %d waiting messages, window %d\n", title.c_str(),
                bench_.model().posted_count(), stale, bench_.model().unexpected_count(), window_);

    // measured window
    bench_.statistics() = Statistics{};
    uint64_t start = bench_.cycle();
    double next_arrival = double(start) + RATE_INTERVAL / 2;
    double next_post = double(start) + RATE_INTERVAL / 2;
    uint64_t arrivals = 0, posts = 0;
    int live_low = capacity, live_high = 0, waiting_low = 4096, waiting_high = 0;
    uint64_t backlog_worst = 0;
    while ((arrivals < operations || posts < operations) && !bench_.failed()) {
        uint64_t now = bench_.cycle();
        if (arrivals < operations && double(now) >= next_arrival) {
            offer_arrival();
            arrivals++;
            next_arrival = double(start) + (double(arrivals) + 0.5) * RATE_INTERVAL + jitter();
        }
        if (posts < operations && double(now) >= next_post) {
            offer_post();
            posts++;
            next_post = double(start) + (double(posts) + 0.5) * RATE_INTERVAL + jitter();
        }
        uint64_t backlog = bench_.queued_arrivals(0) + bench_.queued_arrivals(1) + bench_.queued_posts();
        backlog_worst = std::max(backlog_worst, backlog);
        live_low = std::min(live_low, bench_.model().posted_count());
        live_high = std::max(live_high, bench_.model().posted_count());
        waiting_low = std::min(waiting_low, bench_.model().unexpected_count());
        waiting_high = std::max(waiting_high, bench_.model().unexpected_count());
        bench_.step();
    }
    uint64_t offered_end = bench_.cycle();
    bool drained = bench_.run_until_idle(200000);
    uint64_t tail = bench_.cycle() - offered_end;
    bench_.on_result = nullptr;
    if (!drained && !bench_.failed())
        bench_.fail("did not drain");

    Statistics &statistics = bench_.statistics();
    print_statistics(bench_, title);
    double offered_rate = double(arrivals + posts) / double(offered_end - start);
    std::printf("  offered %llu arrivals and %llu posts in %llu cycles (one of each per %.2f cycles)\n",
                (unsigned long long)arrivals, (unsigned long long)posts,
                (unsigned long long)(offered_end - start), 2.0 / offered_rate);
    std::printf("  live receives %d to %d, waiting messages %d to %d, arrival waits %llu\n", live_low, live_high,
                waiting_low, waiting_high, (unsigned long long)statistics.waits);
    std::printf("  hit position in age order: mean %.1f worst %llu\n", statistics.hit_position.mean(),
                (unsigned long long)statistics.hit_position.worst);
    std::printf("  offered but not taken: worst %llu; drain after the last offer %llu cycles\n",
                (unsigned long long)backlog_worst, (unsigned long long)tail);

    bool kept_up = backlog_worst <= 4 && tail <= 1000;
    bool arrival_ok = statistics.arrival_service.mean() <= RATE_INTERVAL;
    bool post_ok = statistics.post_service.mean() <= RATE_INTERVAL;
    std::printf("  kept up with the offered load: %s; arrival mean %s 46.5; post mean %s 46.5\n",
                kept_up ? "yes" : "no", arrival_ok ? "within" : "over", post_ok ? "within" : "over");
    bool ok = !bench_.failed() && kept_up && arrival_ok && post_ok && bench_.check_counts();
    std::printf("%s %s (%llu cycles)\n", ok ? "PASS" : "FAIL", title.c_str(), (unsigned long long)bench_.cycle());
    return ok;
}

}  // namespace

bool run_rate(MatcherBench &bench, const std::string &workload, uint64_t operations, uint64_t seed)
{
    RateWorkload rate(bench, seed);
    return rate.run(workload, operations);
}

}  // namespace matcher_tb

namespace matcher_tb {

// COLLIDING KEYS
// Keys that share the exact-shape bin of a base key are found through timing alone: with only the
// base receive posted, a missing arrival whose bin holds it takes longer than one whose bin is empty.
namespace {

constexpr uint16_t PROBE_CONTEXT = 0x0ABC;
constexpr int PROBE_BATCH = 2000;

std::vector<MessageHeader> found_keys;
uint64_t next_candidate = 1;
uint64_t probe_baseline = 0;
uint64_t probes_used = 0;

MessageHeader probe_key(uint64_t serial)
{
    MessageHeader key;
    key.context_id = PROBE_CONTEXT;
    key.source = uint16_t(serial);
    key.tag = uint16_t(serial >> 16);
    key.length = 64;
    return key;
}

bool restart_probes(MatcherBench &bench)
{
    bench.hold_reset(4);
    Receive base;
    base.context_id = PROBE_CONTEXT;
    base.descriptor = descriptor_for(1, 64);
    bench.offer_post(base);
    return bench.run_until_idle(100000);
}

uint64_t probe(MatcherBench &bench, const MessageHeader &key)
{
    probes_used++;
    bench.offer_arrival(0, key.pack());
    if (!bench.run_until_idle(100000))
        bench.fail("collision probe did not finish");
    return bench.last_arrival_service(0);
}

}  // namespace

const std::vector<MessageHeader> &colliding_keys(MatcherBench &bench, size_t count)
{
    if (found_keys.size() >= count || bench.failed())
        return found_keys;
    uint64_t start = bench.cycle();
    bench.start_case("colliding_keys");
    if (!restart_probes(bench)) {
        bench.fail("collision probes could not start");
        return found_keys;
    }
    int in_batch = 0;

    if (found_keys.empty()) {
        found_keys.push_back(probe_key(0));
        probe_baseline = UINT64_MAX;
        for (uint64_t serial = 1; serial <= 64; serial++)
            probe_baseline = std::min(probe_baseline, probe(bench, probe_key(serial)));
        in_batch = 64;
    }

    uint64_t collided_latency = 0;
    while (found_keys.size() < count && !bench.failed()) {
        if (in_batch >= PROBE_BATCH) {
            if (!restart_probes(bench))
                bench.fail("collision probes could not restart");
            in_batch = 0;
        }
        if (probes_used > 64 * 256 && found_keys.size() < 2) {
            bench.fail("no arrival took longer with the base receive in its bin, so no collision was found");
            break;
        }
        if (next_candidate >= (uint64_t(1) << 32)) {
            bench.fail("no more probe keys");
            break;
        }
        MessageHeader key = probe_key(next_candidate++);
        uint64_t latency = probe(bench, key);
        in_batch++;
        if (latency <= probe_baseline)
            continue;
        uint64_t again = probe(bench, key);
        in_batch++;
        if (again > probe_baseline) {
            found_keys.push_back(key);
            collided_latency = std::max(collided_latency, again);
        }
    }
    std::printf("colliding keys: %zu found with %llu probes in %llu cycles (miss %llu cycles, colliding miss %llu)\n",
                found_keys.size(), (unsigned long long)probes_used, (unsigned long long)(bench.cycle() - start),
                (unsigned long long)probe_baseline, (unsigned long long)collided_latency);
    return found_keys;
}

// WORST-CASE MATCH
// Every posted receive shares the exact bin of the arriving keys, and each arrival matches the youngest
// receive of its bank, so every bank walks its whole bin.
bool run_worst(MatcherBench &bench, uint64_t)
{
    int capacity = bench.model().config().posted_capacity();
    const std::vector<MessageHeader> &keys = colliding_keys(bench, size_t(capacity));
    if (bench.failed() || int(keys.size()) < capacity)
        return false;

    bench.start_case("worst_case");
    for (int index = 0; index < 2048; index++) {
        MessageHeader message;
        message.context_id = 0xFFF1;
        message.source = uint16_t(index);
        message.length = 64;
        bench.offer_arrival(index & 1, message.pack());
    }
    uint16_t request = 1;
    for (int index = 0; index < capacity; index++) {
        Receive receive;
        receive.context_id = keys[index].context_id;
        receive.source = keys[index].source;
        receive.tag = keys[index].tag;
        receive.descriptor = descriptor_for(request++, 256);
        bench.offer_post(receive);
    }
    if (!bench.run_until_idle(400000)) {
        bench.fail("lists did not fill");
        return false;
    }
    std::printf("worst_case: %d posted receives in one bin per bank, %d waiting messages\n",
                bench.model().posted_count(), bench.model().unexpected_count());

    // one header
    bench.offer_arrival(0, keys[capacity - 1].pack());
    bool ok = bench.run_until_idle(100000);
    uint64_t single = bench.last_arrival_service(0);

    Receive again;
    again.context_id = keys[capacity - 1].context_id;
    again.source = keys[capacity - 1].source;
    again.tag = keys[capacity - 1].tag;
    again.descriptor = descriptor_for(request++, 256);
    bench.offer_post(again);
    ok = ok && bench.run_until_idle(100000);

    // both ports in the same cycle
    bench.offer_arrival(0, keys[capacity - 1].pack());
    bench.offer_arrival(1, keys[capacity - 2].pack());
    ok = ok && bench.run_until_idle(100000);
    std::array<uint64_t, 2> service = {bench.last_arrival_service(0), bench.last_arrival_service(1)};
    std::array<uint64_t, 2> total = {bench.last_arrival_total(0), bench.last_arrival_total(1)};
    ok = ok && bench.finish_case();

    std::printf("  one worst-case header: %llu cycles from taking the header to its result\n",
                (unsigned long long)single);
    for (int port = 0; port < 2; port++)
        std::printf("  both ports together, port %d: %llu cycles taken to result, %llu offered to result\n", port,
                    (unsigned long long)service[port], (unsigned long long)total[port]);
    bool within = single <= 600 && service[0] <= 600 && service[1] <= 600;
    std::printf("  service time %s 600 cycles\n", within ? "within" : "over");
    ok = ok && within;
    std::printf("%s worst_case (%llu cycles)\n", ok ? "PASS" : "FAIL", (unsigned long long)bench.cycle());
    return ok;
}

}  // namespace matcher_tb
