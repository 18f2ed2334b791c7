// =============================================================================
// tests.h : shared set-up of the top-level test cases
// =============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"
#include "runner.h"

namespace tb {

struct Options : RunnerOptions {
    bool    long_mode = false;
    bool    stand_in  = false;   // model-backed device instead of tsf_top
    int     stand_in_latency_error = 0;
    bool    stand_in_corrupt = false;
    bool    gate   = false;
    int64_t settle = 0;
    double  arrival = 0;       // ns, lane frame arrival of arrival_limit
    double  local_shift = 0;   // ps, local tick move of the arrival tests
    int64_t r5_ticks = 0;      // sweep length of r5_phase, 0 for the default
};

extern Options options;

struct Run {
    std::unique_ptr<Device> device;
    BenchSettings   settings;
    std::unique_ptr<Bench> bench;
    int64_t traffic_start = 0;
    int64_t end = 0;
    std::vector<std::string> notes;

    int64_t F() const { return settings.first_tick; }
};

int64_t scaled(int64_t short_ticks, int64_t long_ticks);

// adjust changes the bench settings before the bench is built
std::unique_ptr<Run> make_run(uint64_t seed, int64_t traffic_ticks, bool generated = true,
                              bool reset_return_delay = false,
                              const std::function<void(BenchSettings &)> &adjust = nullptr);
bool finish(Run &run, const std::string &name, std::function<bool(Bench &)> check, const std::string &extra);

// arrival and local tick limits, tests_limits.cpp
std::vector<TestEntry> limit_tests();

}  // namespace tb
