// =============================================================================
// tests.cpp : top-level test cases
// =============================================================================
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <functional>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.h"
#include "device_model.h"
#ifndef TB_STAND_IN_ONLY
#include "device_verilated.h"
#endif
#include "runner.h"
#include "tests.h"
#include "tsf_tracks.h"

namespace tb {

Options options;

// -----------------------------------------------------------------------------
// Common set-up
// -----------------------------------------------------------------------------
int64_t scaled(int64_t short_ticks, int64_t long_ticks) {
    return options.long_mode ? long_ticks : short_ticks;
}

// The model reads the table files that the RTL holds as EBR initial values.
void load_tables(tsf::Model &model) {
    std::string error;
    if (!model.load_weight_table(options.tables + "/weight.mem", &error) ||
        !model.load_calibration_table(options.tables + "/calibration.mem", &error))
        throw std::runtime_error("tables: " + error);
}

tsf::GeneratorSettings traffic_settings(const Run &run, int64_t ticks, uint64_t seed) {
    tsf::GeneratorSettings generator;
    generator.config           = run.settings.config;
    generator.seed             = seed;
    generator.spacing          = 10;
    generator.lead_in          = 4;
    generator.tail             = 40;
    generator.events           = int(std::max<int64_t>(1, (ticks - 44) / generator.spacing));
    generator.tracks_per_event = 3;
    generator.background       = 0.002;
    generator.drop             = 0.05;
    generator.dead_fraction    = 0.01;
    return generator;
}

std::unique_ptr<Run> make_run(uint64_t seed, int64_t traffic_ticks, bool generated, bool reset_return_delay,
                              const std::function<void(BenchSettings &)> &adjust) {
    auto run = std::make_unique<Run>();
    run->settings.config       = options.config();
    run->settings.seed         = seed;
    run->settings.inject_error = options.inject;
    run->settings.self_step    = options.gate;
    // CI shortens the monitor's return to the reference; the long runs keep
    // the reset value and settle after it.
    // The netlist has no hook, so it settles after the reset value as well.
    if (options.long_mode || options.gate) run->settings.settle_ticks = 7800;
    else if (!reset_return_delay)          run->settings.return_windows = 8;
    if (options.settle > 0) run->settings.settle_ticks = options.settle;
    if (adjust) adjust(run->settings);
    ModelDevice *stand_in = nullptr;
    if (options.stand_in) {
        run->settings.settle_ticks = 900;
        int64_t corrupt = options.stand_in_corrupt
                              ? run->settings.first_tick + run->settings.settle_ticks + 120 : -1;
        auto device = std::make_unique<ModelDevice>(run->settings.config,
                                                    options.stand_in_latency_error, corrupt);
        stand_in = device.get();
        run->device = std::move(device);
    } else {
#ifndef TB_STAND_IN_ONLY
        run->device = std::make_unique<VerilatedDevice>();
#else
        throw std::runtime_error("built without tsf_top");
#endif
    }
    run->bench = std::make_unique<Bench>(*run->device, run->settings);
    load_tables(run->bench->model());
    if (stand_in) load_tables(stand_in->model());
    run->traffic_start = run->bench->settle_tick() + 8;
    run->end = run->traffic_start + traffic_ticks + 60;
    if (stand_in)
        stand_in->attach(&run->bench->reference(), &run->bench->traffic(),
                         run->bench->settle_tick() - 100);
    if (generated)
        run->bench->traffic().add_run(traffic_settings(*run, traffic_ticks, seed), run->traffic_start);
    return run;
}

bool finish(Run &run, const std::string &name, std::function<bool(Bench &)> check,
            const std::string &extra) {
    auto begin = std::chrono::steady_clock::now();
    run.bench->run_until(run.end);
    double seconds =
        std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    Bench::Result &result = run.bench->result();
    bool extra_ok = !check || check(*run.bench);
    if (run.device->assertions_failed()) {
        run.bench->error("RTL assertions failed, see the messages above");
        extra_ok = false;
    }
    bool ok = result.ok() && extra_ok && result.messages.empty();
    for (const std::string &message : result.messages) std::printf("  %s: %s\n", name.c_str(), message.c_str());
    if (run.bench->first_all_valid() >= 0)
        run.notes.push_back("all lanes valid from sampled tick " +
                            std::to_string(run.bench->first_all_valid() - run.F()) +
                            " after the start, settle at " +
                            std::to_string(run.bench->settle_tick() - run.F()));
    else
        run.notes.push_back("lanes never all valid");
    char offsets[96];
    std::snprintf(offsets, sizeof offsets, "linker frames start %.1f to %.1f ns after the reference mark",
                  run.bench->frame_offset_min() / 1000.0, run.bench->frame_offset_max() / 1000.0);
    run.notes.push_back(offsets);
    for (const std::string &note : run.notes) std::printf("  %s: %s\n", name.c_str(), note.c_str());
    for (const auto &[latency, count] : result.latency)
        std::printf("  %s: linker latency %d ticks in %llu frames\n", name.c_str(), latency,
                    (unsigned long long)count);
    std::printf("%-16s %s  %s%s%s (%.0f ticks in %.1f s)\n", name.c_str(), ok ? "PASS" : "FAIL",
                result.summary().c_str(), extra.empty() ? "" : "; ", extra.c_str(),
                run.bench->simulated_ticks(), seconds);
    std::fflush(stdout);
    return ok;
}

}  // namespace tb

using namespace tb;

namespace {

// A retrain sweeps 32 delay positions; the runs show about 1,900 ticks.
constexpr int64_t RELOCK_TICKS = 2400;

// -----------------------------------------------------------------------------
// Tests
// -----------------------------------------------------------------------------
bool test_traffic() {
    auto run = make_run(101, options.gate ? 200 : scaled(500, 20000));
    return finish(*run, "traffic", nullptr, "");
}

// The monitor keeps its reset return delay of 512 windows, so every tick up
// to about 7,100 would be flagged if PLL UL started on a link substitute.
bool test_startup() {
    auto run = make_run(111, scaled(500, 5000), true, true);
    return finish(*run, "startup", nullptr, "return delay at its reset value");
}

bool test_stop(int64_t stop_ticks, const char *name) {
    auto run = make_run(202 + stop_ticks, stop_ticks + RELOCK_TICKS + scaled(500, 3000));
    int64_t stop = run->traffic_start + 150;
    run->bench->stop_link_clock(2, stop, stop_ticks, RELOCK_TICKS);
    return finish(*run, name, nullptr, "link 2 clock stopped " + std::to_string(stop_ticks) + " ticks");
}

bool test_link_drop() {
    auto run = make_run(303, RELOCK_TICKS + scaled(700, 6000));
    int64_t drop = run->traffic_start + 150;
    run->bench->drop_link_data(1, drop, 50, RELOCK_TICKS);
    return finish(*run, "link_drop", nullptr, "link 1 lanes idle for 50 ticks");
}

// -----------------------------------------------------------------------------
// Lane lock, specification Section 2.2
// -----------------------------------------------------------------------------
// Flags of the linker frames, by the sampled tick whose flag they carry:
// 1 flagged, 0 clear, - frames missing or with a bad CRC.
std::shared_ptr<std::map<int64_t, char>> watch_flags(Bench &bench) {
    auto flags = std::make_shared<std::map<int64_t, char>>();
    bench.on_compare = [flags](int64_t tick, const Bench::TickRecord &record) {
        char flag = '-';
        if (record.linker.size() == 2 && record.linker[0].second && record.linker[1].second)
            flag = record.linker[0].first.flag || record.linker[1].first.flag ? '1' : '0';
        (*flags)[tick - tsf::linker_latency] = flag;
    };
    return flags;
}

std::string flags_of(const std::map<int64_t, char> &flags, int64_t first, int64_t last) {
    std::string text;
    for (int64_t tick = first; tick <= last; tick++) {
        auto found = flags.find(tick);
        text += found == flags.end() ? '?' : found->second;
    }
    return text;
}

struct LockCase {
    const char      *label;
    int              lane;    // lane 1 of a link is wired in both images
    int64_t          start;   // sampled tick S, after the start of the traffic
    std::vector<int> bad;     // frames with one CRC bit flipped, from S
};

// Every frame of a locked lane is good except a few with a bad CRC, never four
// in a row, so the lock holds and only the bad frames are lost. The flags of
// sampled ticks S - 1 to S + 9 are expected set exactly at the bad frames.
bool test_lane_lock_hold() {
    const std::vector<LockCase> cases = {
        {"case A, S to S + 2 bad", 1, 100, {0, 1, 2}},
        {"case B, S, S + 1 and S + 3 bad", 7, 200, {0, 1, 3}},
    };
    auto run = make_run(808, scaled(400, 4000));
    Bench &bench = *run->bench;
    auto flags = watch_flags(bench);
    for (const LockCase &lock : cases)
        for (int offset : lock.bad) {
            int64_t sampled = run->traffic_start + lock.start + offset;
            bench.corrupt_lane_crc(lock.lane, sampled);
            bench.lane_valid(lock.lane).set(sampled, sampled, Expect::low);
        }

    auto check = [&, flags](Bench &b) {
        bool ok = true;
        for (const LockCase &lock : cases) {
            int64_t s = run->traffic_start + lock.start;
            std::string expected(11, '0');
            for (int offset : lock.bad) expected[1 + offset] = '1';
            std::string seen = flags_of(*flags, s - 1, s + 9);
            run->notes.push_back(std::string(lock.label) + " on lane " + std::to_string(lock.lane) +
                                 ": flags of S - 1 to S + 9 " + seen + ", expected " + expected);
            for (int i = 0; i < 11; i++) {
                if (seen[i] == expected[i]) continue;
                char text[240];
                std::snprintf(text, sizeof text,
                              "lane lock (Section 2.2), %s on lane %d: sampled tick S%+d (%lld) flag %c, "
                              "expected %c; the lock holds until 4 consecutive bad frames",
                              lock.label, lock.lane, i - 1, (long long)(s - 1 + i), seen[i], expected[i]);
                b.error(text);
                run->notes.push_back(text);
                ok = false;
            }
        }
        return ok;
    };
    return finish(*run, "lane_lock_hold", check, "bad frames never four in a row");
}

// Four consecutive bad frames lose the lock. The lane hunts again, one bit
// offset per frame over at most 80 offsets, and locks after four good frames,
// so its flags run from S up to a relock no earlier than S + 7.
bool test_lane_lock_loss() {
    constexpr int     LANE     = 4;
    constexpr int64_t START    = 100;
    constexpr int64_t HUNT     = 80 + 4;
    constexpr int64_t MARGIN   = 12;
    auto run = make_run(809, scaled(400, 4000));
    Bench &bench = *run->bench;
    auto flags = watch_flags(bench);
    int64_t s = run->traffic_start + START;
    for (int offset = 0; offset < 4; offset++) bench.corrupt_lane_crc(LANE, s + offset);
    bench.lane_valid(LANE).set(s, s + 6, Expect::low);
    bench.lane_valid(LANE).set(s + 7, s + 3 + HUNT + MARGIN, Expect::either);

    auto check = [&, flags](Bench &b) {
        int64_t last = s + 3 + HUNT + MARGIN + 20;
        std::string seen = flags_of(*flags, s - 1, last);
        size_t relock = seen.find('0', 8);
        bool ok = seen[0] == '0' && seen.compare(1, 7, "1111111") == 0 && relock != std::string::npos &&
                  seen.find_first_not_of('1', 1) == relock && seen.find_first_not_of('0', relock) == std::string::npos;
        ok = ok && int64_t(relock) - 1 <= 3 + HUNT + MARGIN;
        run->notes.push_back("flags of S - 1 to S + " + std::to_string(last - s) + " " + seen);
        if (!ok) {
            std::string failure = "lane lock (Section 2.2), four bad frames from sampled tick " + std::to_string(s) +
                                  " on lane " + std::to_string(LANE) +
                                  ": expected the flag from S to a relock at S + 7 to S + " +
                                  std::to_string(3 + HUNT + MARGIN) + ", then clear";
            b.error(failure);
            run->notes.push_back(failure);
            return false;
        }
        run->notes.push_back("lane " + std::to_string(LANE) + " locked again at S + " + std::to_string(relock - 1));
        return true;
    };
    return finish(*run, "lane_lock_loss", check, "four bad frames in a row");
}

bool test_core_reset() {
    auto run = make_run(404, scaled(600, 6000));
    Bench &bench = *run->bench;
    int64_t reset = run->traffic_start + 200;
    bench.pulse_core_reset(reset, 0.3, 2);

    // mask write held from the reset on, so it is taken in the first cycle after
    const tsf::Sizes &sizes = bench.traffic().sizes();
    int superlayer = 1, group = sizes.groups_per_superlayer / 2;
    int wire = 2 * sizes.wires_per_layer + group + 1;
    bench.at_tick(reset, 0.3, [&bench, superlayer, wire] { bench.set_wire_mask(superlayer, wire, true, true); });
    for (int i = 0; i < 6; i++)
        bench.traffic().add_track({superlayer, double(group + 1) + 0.1 * i, 0.2 - 0.08 * i,
                                   double(reset + 60 + 12 * i) + 0.3});
    return finish(*run, "core_reset", nullptr, "core reset with a mask write on release");
}

bool test_last_slots() {
    auto run = make_run(505, scaled(400, 4000), false);
    Bench &bench = *run->bench;
    const tsf::Sizes &sizes = bench.traffic().sizes();
    // last weight slot of copies 0 to 3 and last calibration slot of ticks 0
    // and 1, then the last two engines, which hold the last used weight slots
    // of copy 4 and calibration slots of tick 2
    std::vector<int> engines = {28, 29, 58, 59, 88, 89, 118, 119};
    if (sizes.engines > 120) { engines.push_back(sizes.engines - 2); engines.push_back(sizes.engines - 1); }
    int64_t span = scaled(400, 4000) - 40;
    tsf::Random random(77);
    int placed = 0;
    for (int64_t t = 0; t + 8 < span; t += 8) {
        for (int engine : engines) {
            int superlayer = engine / sizes.groups_per_superlayer;
            int group = engine % sizes.groups_per_superlayer;
            double position = group + 1 + random.uniform(-0.45, 0.45);
            bench.traffic().add_track({superlayer, position, random.uniform(-0.4, 0.4),
                                       double(run->traffic_start + t) + random.uniform(0, 1)});
            placed++;
        }
    }
    return finish(*run, "r6_slots", [](Bench &b) { return b.result().nonzero_linker > 0; }, std::to_string(placed) + " tracks on the last-slot engines");
}

bool test_half_ticks() {
    auto run = make_run(606, scaled(400, 4000), false);
    Bench &bench = *run->bench;
    const tsf::Sizes &sizes = bench.traffic().sizes();
    int64_t span = scaled(400, 4000) - 40;
    tsf::Random random(91);
    for (int64_t t = 0; t + 16 < span; t += 16) {
        double fraction = (t / 16) % 2 ? random.uniform(0.55, 0.95) : random.uniform(0.05, 0.45);
        for (int superlayer = 0; superlayer < 4; superlayer++)
            bench.traffic().add_track({superlayer,
                                       random.uniform(2.0, sizes.groups_per_superlayer - 1.0),
                                       random.uniform(-0.3, 0.3),
                                       double(run->traffic_start + t) + fraction});
    }
    return finish(*run, "r7_halves", [](Bench &b) { return b.result().half_differ > 0; },
                  "event times alternate between tick halves");
}

// The PLL outputs slide by one reference period against the reference over
// the traffic, so the marks cross every tx sample phase once.
bool test_reference_phase() {
    auto run = make_run(707, options.r5_ticks > 0 ? options.r5_ticks : scaled(600, 1000000));
    Bench &bench = *run->bench;
    int64_t first = run->traffic_start;
    int64_t ticks = run->end - run->traffic_start;
    // each realignment may clear the confirmation until the next good word
    bench.unconfirmed().set(first, run->end, Expect::any);
    Device *device = run->device.get();
    for (int64_t tick = first; tick <= run->end; tick++) {
        int32_t shift = int32_t(std::llround(REF_PS * double(tick - first) / double(ticks)));
        bench.at_tick(tick, 0.5, [device, shift] { device->set_pll_shift(shift); });
    }
    return finish(*run, "r5_phase", nullptr, "PLL UL phase swept by one reference period");
}

std::vector<TestEntry> all_tests() {
    std::vector<TestEntry> tests = {
        {"traffic",    test_traffic},
        {"startup",    test_startup},
        {"r2_stop40",  [] { return test_stop(40, "r2_stop40"); }},
        {"r2_stop600", [] { return test_stop(600, "r2_stop600"); }},
        {"r5_phase",   test_reference_phase},
        {"r6_slots",   test_last_slots},
        {"r7_halves",  test_half_ticks},
        {"core_reset", test_core_reset},
        {"link_drop",  test_link_drop},
        {"lane_lock_hold", test_lane_lock_hold},
        {"lane_lock_loss", test_lane_lock_loss},
    };
    for (const TestEntry &test : limit_tests()) tests.push_back(test);
    return tests;
}

// -----------------------------------------------------------------------------
// Options of this binary
// -----------------------------------------------------------------------------
bool extra_option(int argc, char **argv, int &i) {
    const std::string arg = argv[i];
    if (arg == "--long") {
        options.long_mode = true;
    } else if (arg == "--settle" && i + 1 < argc) {
        options.settle = std::atoll(argv[++i]);
    } else if (arg == "--r5-ticks" && i + 1 < argc) {
        options.r5_ticks = std::atoll(argv[++i]);
    } else if (arg == "--arrival" && i + 1 < argc) {
        options.arrival = std::atof(argv[++i]);
    } else if (arg == "--local-shift" && i + 1 < argc) {
        options.local_shift = std::atof(argv[++i]);
    } else if (arg == "--gate") {
        options.gate = true;
    } else if (arg == "--stand-in") {
        options.stand_in = true;
    } else if (arg == "--stand-in-late" && i + 1 < argc) {
        options.stand_in = true;
        options.stand_in_latency_error = std::atoi(argv[++i]);
    } else if (arg == "--stand-in-corrupt") {
        options.stand_in = true;
        options.stand_in_corrupt = true;
    } else {
        return false;
    }
    return true;
}

}  // namespace

int main(int argc, char **argv) { return run_tests(argc, argv, options, all_tests(), extra_option); }
