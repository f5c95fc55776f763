#pragma once

#include <string>
#include <vector>

#include "matcher_bench.hpp"

namespace matcher_tb {

struct RandomProfile {
    int contexts = 2;
    int sources = 4;
    int tags = 4;
    double any_source = 0.2;
    double any_tag = 0.2;
    double arrival_rate = 0.02;      // per port and cycle
    double post_rate = 0.04;
    double ready = 0.7;
    int copy_shortest = 0;
    int copy_longest = 30;
    int prefill_posted = 0;          // negative counts back from the capacity
    int prefill_unexpected = 0;
    int length_longest = 4096;
};

nic_model::Descriptor descriptor_for(uint16_t request_id, uint16_t length);
RandomProfile random_profile(const std::string &name);
void run_random(MatcherBench &bench, const RandomProfile &profile, uint64_t operations, uint64_t seed);
void print_statistics(MatcherBench &bench, const std::string &name);
bool run_rate(MatcherBench &bench, const std::string &workload, uint64_t operations, uint64_t seed);
bool run_worst(MatcherBench &bench, uint64_t seed);
const std::vector<nic_model::MessageHeader> &colliding_keys(MatcherBench &bench, size_t count);
uint8_t bin_of(int shape, uint16_t context_id, uint16_t source, uint16_t tag);
bool check_hash(MatcherBench &bench, int probes, uint64_t seed);

}  // namespace matcher_tb
