#pragma once

#include <cstdio>

namespace nic_model_test {

inline int passed = 0;
inline int failed = 0;

inline void check(bool condition, const char *what, int line)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL line %d: %s\n", line, what);
    }
}

inline int finish()
{
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

}  // namespace nic_model_test

#define CHECK(condition) nic_model_test::check((condition), #condition, __LINE__)
