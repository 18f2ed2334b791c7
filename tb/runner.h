// =============================================================================
// runner.h : option parsing and process runner of the test binaries
// =============================================================================
#pragma once

#include <functional>
#include <string>
#include <vector>

#include "tsf_model.h"

namespace tb {

struct TestEntry {
    const char *name;
    std::function<bool()> run;
};

struct RunnerOptions {
    tsf::Image  image  = tsf::Image::stereo;
    int         extra_groups = 0;
    int         jobs   = 2;
    bool        inject = false;
    std::string coverage_prefix;
    std::string tables = "build/tables";

    tsf::Config config() const {
        tsf::Config config;
        config.image        = image;
        config.extra_groups = extra_groups;
        return config;
    }
};

// Takes one option of a single binary at argv[index], moving index past any
// value, and returns false for an option it does not know.
using ExtraOption = std::function<bool(int argc, char **argv, int &index)>;

// One child process per test, at most options.jobs at a time. Returns the exit
// code of the binary.
int run_tests(int argc, char **argv, RunnerOptions &options, const std::vector<TestEntry> &tests,
              const ExtraOption &extra = nullptr);

}  // namespace tb
