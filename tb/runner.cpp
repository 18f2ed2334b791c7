// =============================================================================
// runner.cpp : option parsing and process runner of the test binaries
// =============================================================================
#include "runner.h"

#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <map>
#include <utility>

#ifndef TB_STAND_IN_ONLY
#include "device_verilated.h"
#endif

namespace tb {

namespace {

// -----------------------------------------------------------------------------
// Known misses
// -----------------------------------------------------------------------------
bool read_known_misses(const char *path, std::map<std::string, std::string> &known_misses) {
    std::ifstream list(path);
    if (!list) return false;
    std::string line;
    while (std::getline(list, line)) {
        if (line.empty() || line[0] == '#') continue;
        const size_t end = line.find_first_of(" \t");
        known_misses[line.substr(0, end)] =
            end == std::string::npos ? "" : line.substr(line.find_first_not_of(" \t", end));
    }
    return true;
}

bool run_child(const TestEntry &test, const RunnerOptions &options) {
#ifndef TB_STAND_IN_ONLY
    if (!options.coverage_prefix.empty())
        VerilatedDevice::coverage_file = options.coverage_prefix + test.name + ".dat";
#else
    (void)options;
#endif
    try {
        return test.run();
    } catch (const std::exception &exception) {
        std::printf("%-16s FAIL  exception: %s\n", test.name, exception.what());
    }
    return false;
}

}  // namespace

int run_tests(int argc, char **argv, RunnerOptions &options, const std::vector<TestEntry> &all,
              const ExtraOption &extra) {
    // -------------------------------------------------------------------------
    // Options
    // -------------------------------------------------------------------------
    std::map<std::string, std::string> known_misses;
    std::vector<std::string> selected;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--image" && i + 1 < argc) {
            std::string image = argv[++i];
            if (image != "stereo" && image != "axial") {
                std::fprintf(stderr, "unknown image %s\n", image.c_str());
                std::printf("0 passed, 1 failed\n");
                return 2;
            }
            options.image = image == "axial" ? tsf::Image::axial : tsf::Image::stereo;
        } else if (arg == "--extra-groups" && i + 1 < argc) {
            options.extra_groups = std::atoi(argv[++i]);
        } else if (arg == "--coverage-prefix" && i + 1 < argc) {
            options.coverage_prefix = argv[++i];
        } else if (arg == "--tables" && i + 1 < argc) {
            options.tables = argv[++i];
        } else if (arg == "--jobs" && i + 1 < argc) {
            options.jobs = std::max(1, std::atoi(argv[++i]));
        } else if (arg == "--inject") {
            options.inject = true;
        } else if (arg == "--known-misses" && i + 1 < argc) {
            if (!read_known_misses(argv[++i], known_misses)) {
                std::fprintf(stderr, "cannot read known-miss list %s\n", argv[i]);
                std::printf("0 passed, 1 failed\n");
                return 1;
            }
        } else if (extra && extra(argc, argv, i)) {
            continue;
        } else if (arg.rfind("+", 0) == 0) {
            continue;
        } else {
            selected.push_back(arg);
        }
    }

    std::string config_error;
    if (!tsf::config_valid(options.config(), &config_error)) {
        std::fprintf(stderr, "%s\n", config_error.c_str());
        std::printf("0 passed, 1 failed\n");
        return 2;
    }

    // -------------------------------------------------------------------------
    // Selection
    // -------------------------------------------------------------------------
    // A mistyped name fails the run instead of quietly shrinking it.
    std::vector<TestEntry> tests;
    for (const TestEntry &test : all)
        if (selected.empty() || std::find(selected.begin(), selected.end(), test.name) != selected.end())
            tests.push_back(test);
    bool unknown = false;
    for (const std::string &name : selected) {
        if (std::none_of(all.begin(), all.end(), [&name](const TestEntry &test) { return name == test.name; })) {
            std::fprintf(stderr, "unknown test or option %s\n", name.c_str());
            unknown = true;
        }
    }
    if (tests.empty() || unknown) {
        std::fprintf(stderr, "unknown or no test selected\n");
        std::printf("0 passed, 1 failed\n");
        return 1;
    }

    // -------------------------------------------------------------------------
    // Child processes
    // -------------------------------------------------------------------------
    int passed = 0, failed = 0, missed = 0;
    size_t next = 0;
    std::vector<std::pair<pid_t, std::string>> running;
    while (next < tests.size() || !running.empty()) {
        while (next < tests.size() && int(running.size()) < options.jobs) {
            std::fflush(stdout);
            pid_t pid = fork();
            if (pid == 0) {
                const bool ok = run_child(tests[next], options);
                std::fflush(stdout);
                _exit(ok ? 0 : 1);
            }
            if (pid < 0) {
                std::printf("%-16s FAIL  fork failed\n", tests[next].name);
                failed++;
            } else {
                running.push_back({pid, tests[next].name});
            }
            next++;
        }
        if (running.empty()) continue;

        int status = 0;
        pid_t done = wait(&status);
        for (auto it = running.begin(); it != running.end(); ++it) {
            if (it->first != done) continue;
            const bool ok = WIFEXITED(status) && WEXITSTATUS(status) == 0;
            const auto known = known_misses.find(it->second);
            if (!WIFEXITED(status))
                std::printf("%-16s FAIL  terminated by signal %d\n", it->second.c_str(), WTERMSIG(status));
            if (known != known_misses.end()) {
                // A listed miss that passes fails the run, so the list is kept current.
                if (ok) {
                    std::printf("%-16s FAIL  listed as a known miss but passed\n", it->second.c_str());
                    failed++;
                } else {
                    std::printf("%-16s KNOWN MISS  %s\n", it->second.c_str(), known->second.c_str());
                    missed++;
                }
            } else if (ok) {
                passed++;
            } else {
                failed++;
            }
            running.erase(it);
            break;
        }
    }
    if (missed) std::printf("%d known misses, listed in the known issues\n", missed);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}

}  // namespace tb
