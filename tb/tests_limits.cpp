// =============================================================================
// tests_limits.cpp : lane frame arrival and local tick offset limits
// =============================================================================
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "tests.h"

namespace tb {

namespace {

constexpr double TX_CYCLE_PS = TICK_PS / 20.0;

// Limits of the specification, Sections 2.5 and 3.4. Arrival is the start of
// a lane frame after the rising edge of the mark of its sampled tick. The read
// limit is that of this bench with the local tick at mark + 8 tx cycles, and
// it moves with the local tick. It lies above the 328.6 ns of Section 2.5,
// because after its first lock the bench's core count is kept one core cycle
// late (Clocks and Resets, Section 2.2) and its receive path is shorter than
// the worst case.
constexpr double ARRIVAL_LIMIT_PS = 250e3;
constexpr double READ_LIMIT_PS    = 366e3;
constexpr double CORE_CYCLE_PS    = TICK_PS / 15.0;
constexpr double OFFSET_KEPT_PS   = 5 * TX_CYCLE_PS;
constexpr double OFFSET_MOVED_PS  = 6 * TX_CYCLE_PS;

// At a move of a whole number of reference samples the bench's reference
// edges fall within a picosecond of a sample instant, and the width decode
// becomes a race. The moves therefore stop half a nanosecond off that grid.
constexpr double GRID_CLEARANCE_PS = 500;

// The lane clocks start at the link delay, and the bench adds a lane skew of
// up to 0.9 bit, so the delay is set that far ahead of the limit.
constexpr double LANE_SKEW_PS = 0.9 * BIT_PS;

// The local tick is moved after the lanes have trained, and the checks start
// once it has reached its offset.
constexpr int64_t TRAINED   = 2150;
constexpr int64_t RAMP      = 400;
constexpr int64_t SETTLE    = TRAINED + RAMP + 150;

// Frames are counted from 1.5 tx cycles after the mark, which keeps both
// linker frames of a local tick in that tick for local offsets from -6 to 0
// tx cycles against mark + 8.
constexpr double EARLY_FRAME_OFFSET_PS = 1.5 * TX_CYCLE_PS;

struct Offsets {
    std::map<int64_t, double>   core_start;   // core tick start after its mark, ps
    std::map<int64_t, uint16_t> lane_valid;   // per sampled tick
};

void watch(Run &run, const std::shared_ptr<Offsets> &offsets) {
    Bench *bench = run.bench.get();
    // The probe is taken on the edge that ends core cycle 0.
    bench->on_step = [bench, offsets](int64_t tick, const Bench::TickRecord &record) {
        double offset = double(record.probe.start) - CORE_CYCLE_PS - bench->reference().tick_edge(tick);
        offsets->core_start[tick] = offset;
        offsets->lane_valid[tick - tsf::buffer_read_delay] = record.probe.lane_valid;
    };
}

// PLL UL outputs moved against the reference by shift_ps, linearly over the
// ramp, which moves the local tick against the marks by the same amount.
void ramp_pll(Run &run, int64_t first, int64_t last, double shift_ps) {
    Device *device = run.device.get();
    for (int64_t tick = first; tick <= last; tick++) {
        int32_t shift = int32_t(std::llround(shift_ps * double(tick - first) / double(last - first)));
        run.bench->at_tick(tick, 0.5, [device, shift] { device->set_pll_shift(shift); });
    }

    // every realign of the decoder may clear the confirmation until the next word
    run.bench->unconfirmed().set(first, last + 70, Expect::any);
}

struct CoreRange {
    double low = 1e18, high = -1e18;
    std::string note;
};

CoreRange core_start_range(const Offsets &offsets, int64_t first, int64_t last) {
    CoreRange range;
    for (const auto &[tick, offset] : offsets.core_start)
        if (tick >= first && tick <= last) {
            range.low  = std::min(range.low, offset);
            range.high = std::max(range.high, offset);
        }
    char text[120];
    std::snprintf(text, sizeof text, "core tick starts %.1f to %.1f ns after the mark", range.low / 1000.0,
                  range.high / 1000.0);
    range.note = text;
    return range;
}

std::string offset_note(const Offsets &offsets, int64_t first, int64_t last) {
    return core_start_range(offsets, first, last).note;
}

// -----------------------------------------------------------------------------
// Frames at the arrival limit, local tick at its earliest kept offset
// -----------------------------------------------------------------------------
bool arrival_run(const char *name, double arrival_ps, int late_link) {
    double shift = options.local_shift != 0 ? options.local_shift : -(OFFSET_KEPT_PS - GRID_CLEARANCE_PS);
    auto run = make_run(1201, scaled(500, 5000), true, false, [&](BenchSettings &settings) {
        settings.settle_ticks         = SETTLE;
        settings.frame_tick_offset_ps = EARLY_FRAME_OFFSET_PS;
        for (int link = 0; link < 4; link++) {
            settings.wander_ps[link]  = 0;
            settings.link_delay[link] = (late_link < 0 || link == late_link ? arrival_ps - LANE_SKEW_PS
                                                                             : 170e3) / TICK_PS;
        }
    });
    auto offsets = std::make_shared<Offsets>();
    watch(*run, offsets);
    Bench &bench = *run->bench;
    ramp_pll(*run, run->F() + TRAINED, run->F() + TRAINED + RAMP, shift);

    // A late link stays in, its lanes masked and every tick flagged. Its read
    // limit passes the frames during the move, where its lanes may flicker.
    if (late_link >= 0)
        for (int k = 0; k < 3; k++) {
            bench.lane_valid(3 * late_link + k).set(run->F() + TRAINED, bench.settle_tick() - 1, Expect::any);
            bench.lane_valid(3 * late_link + k).set(bench.settle_tick(), run->end, Expect::low);
        }

    char text[160];
    std::snprintf(text, sizeof text, "lane frames %.1f ns after the mark%s, local tick moved %.1f ns", arrival_ps / 1000.0,
                  late_link >= 0 ? (" on link " + std::to_string(late_link)).c_str() : "", shift / 1000.0);
    auto check = [&, offsets](Bench &) {
        int64_t first = bench.settle_tick(), last = run->end - 40;
        run->notes.push_back(offset_note(*offsets, first, last));
        int missed = 0, used = 0;
        for (const auto &[sampled, valid] : offsets->lane_valid) {
            if (sampled < first || sampled > last) continue;
            for (int lane = 0; lane < 12; lane++) ((valid >> lane) & 1 ? used : missed)++;
        }
        run->notes.push_back("lane entries used " + std::to_string(used) + ", missed " + std::to_string(missed));
        return used > 0;
    };
    return finish(*run, name, check, text);
}

bool test_arrival_limit() {
    return arrival_run("arrival_limit", options.arrival != 0 ? options.arrival * 1000.0 : ARRIVAL_LIMIT_PS, -1);
}

// one core cycle past the read limit of the local tick that arrival_run sets
bool test_arrival_late() {
    double late = READ_LIMIT_PS - (OFFSET_KEPT_PS - GRID_CLEARANCE_PS) + CORE_CYCLE_PS;
    return arrival_run("arrival_late", late, 2);
}

// -----------------------------------------------------------------------------
// Frames at the arrival limit, local tick at either end of its range
// -----------------------------------------------------------------------------
// A mark that comes 5 tx cycles off realigns the decoder tick, and the local
// tick keeps its place 5 tx cycles from it (Section 3.3), as after a
// reference that returns that far off. The PLL UL outputs are stepped by that
// much within one tick, between two marks. The marks then drift on within the
// decoder's hysteresis, by up to one tx cycle early and up to two late, where
// the sample that sees the mark adds up to one. The local tick ends just
// inside its range of Section 3.4, which the decoder sampling bounds at 6 tx
// cycles before mark + 8 and 7 tx cycles after it.
//
// At the bench's zero shift the marks fall on a sample instant, tx phase 0
// starts at mark + 8 and the first linker frame 1.5 tx cycles after it. A
// shift moves the local tick against mark + 8 by the same amount. Both ends
// keep half a nanosecond off the sample grid.
constexpr double FRAME_AFTER_LOCAL_PS = 1.5 * TX_CYCLE_PS;
constexpr double MARK_TO_LOCAL_PS     = 8 * TX_CYCLE_PS;
constexpr int64_t STEP_TICK           = TRAINED;
constexpr int64_t TX_RESET_TICK       = TRAINED - 200;
constexpr int64_t DRIFT_FIRST         = STEP_TICK + 40;
constexpr int64_t DRIFT_LAST          = DRIFT_FIRST + 300;
constexpr int64_t EDGE_SETTLE         = DRIFT_LAST + 150;
constexpr double  OFFSET_TOLERANCE_PS = 1000;

struct RangeEnd {
    const char *name;
    double      step_ps;    // local tick against mark + 8 after the step
    double      end_ps;     // and after the drift
    double      frame_boundary_ps;
    double      core_boundary_ps;
    double      tx_reset_at   = -1;     // tx reset requested at this part of a tick, none if negative
    double      core_start_ps = 1e9;    // latest core tick start after the mark
};

// PLL UL outputs stepped from 0 to shift_ps over most of one tick, which the
// PLL model follows edge by edge when each change stays below a quarter of
// its fastest output period.
void step_pll(Run &run, int64_t tick, double from_ps, double to_ps) {
    Device *device = run.device.get();
    constexpr int STEPS = 180;
    for (int i = 1; i <= STEPS; i++) {
        int32_t shift = int32_t(std::llround(from_ps + (to_ps - from_ps) * i / STEPS));
        run.bench->at_tick(tick, 0.05 + 0.9 * i / STEPS, [device, shift] { device->set_pll_shift(shift); });
    }
}

void drift_pll(Run &run, int64_t first, int64_t last, double from_ps, double to_ps) {
    Device *device = run.device.get();
    for (int64_t tick = first; tick <= last; tick++) {
        double part = double(tick - first) / double(last - first);
        int32_t shift = int32_t(std::llround(from_ps + (to_ps - from_ps) * part));
        run.bench->at_tick(tick, 0.5, [device, shift] { device->set_pll_shift(shift); });
    }
}

// earliest linker frame of every tick, in ps after its mark
std::shared_ptr<std::map<int64_t, double>> watch_first_frames(Bench &bench) {
    auto first_frame = std::make_shared<std::map<int64_t, double>>();
    bench.on_linker = [first_frame](int64_t tick, double offset) {
        auto found = first_frame->find(tick);
        if (found == first_frame->end() || offset < found->second) (*first_frame)[tick] = offset;
    };
    return first_frame;
}

// where the local tick lies against mark + 8, from the first linker frames
struct LocalRange {
    double low = 1e18, high = -1e18;
    std::string note;
};

LocalRange local_tick_range(const std::map<int64_t, double> &first_frame, int64_t first, int64_t last) {
    LocalRange range;
    for (const auto &[tick, offset] : first_frame)
        if (tick >= first && tick <= last) {
            range.low  = std::min(range.low, offset - FRAME_AFTER_LOCAL_PS - MARK_TO_LOCAL_PS);
            range.high = std::max(range.high, offset - FRAME_AFTER_LOCAL_PS - MARK_TO_LOCAL_PS);
        }
    char text[160];
    std::snprintf(text, sizeof text, "local tick %+.1f to %+.1f ns from mark + 8, from the linker frames",
                  range.low / 1000.0, range.high / 1000.0);
    range.note = text;
    return range;
}

// lane entries of one link used and missed over sampled ticks first to last
struct LaneUse {
    int used = 0, missed = 0;
    int64_t first_missed = -1;
    std::string note;
};

LaneUse lane_use(const Offsets &offsets, int link, int64_t first, int64_t last) {
    LaneUse lanes;
    for (const auto &[sampled, valid] : offsets.lane_valid) {
        if (sampled < first || sampled > last) continue;
        for (int k = 0; k < 3; k++) {
            bool lane_used = (valid >> (3 * link + k)) & 1;
            (lane_used ? lanes.used : lanes.missed)++;
            if (!lane_used && lanes.first_missed < 0) lanes.first_missed = sampled;
        }
    }
    lanes.note = "link " + std::to_string(link) + " lane entries used " + std::to_string(lanes.used) + ", missed " +
                 std::to_string(lanes.missed);
    return lanes;
}

bool arrival_range_end(RangeEnd end) {
    constexpr int LATE_LINK = 2;
    const double arrival_ps = options.arrival != 0 ? options.arrival * 1000.0 : ARRIVAL_LIMIT_PS;
    if (options.local_shift != 0) end.end_ps = options.local_shift;
    auto run = make_run(1211, scaled(500, 5000), true, false, [&](BenchSettings &settings) {
        settings.settle_ticks         = EDGE_SETTLE;
        settings.frame_tick_offset_ps = end.frame_boundary_ps;
        settings.core_tick_offset_ps  = end.core_boundary_ps;
        for (int link = 0; link < 4; link++) {
            settings.wander_ps[link]  = 0;
            settings.link_delay[link] = (link == LATE_LINK ? arrival_ps - LANE_SKEW_PS : 170e3) / TICK_PS;
        }
    });
    Bench &bench = *run->bench;
    int64_t step = run->F() + STEP_TICK;
    int64_t tx_reset = run->F() + TX_RESET_TICK;
    if (end.tx_reset_at >= 0) {
        Device *device = run->device.get();
        bench.at_tick(tx_reset, end.tx_reset_at, [device] { device->request_tx_reset(true); });
        bench.at_tick(tx_reset, end.tx_reset_at + 0.06, [device] { device->request_tx_reset(false); });
        bench.free_probes(tx_reset - 2, tx_reset + 40);
    }
    int64_t disturbed = end.tx_reset_at >= 0 ? tx_reset : step;
    step_pll(*run, step, 0, end.step_ps);
    drift_pll(*run, run->F() + DRIFT_FIRST, run->F() + DRIFT_LAST, end.step_ps, end.end_ps);

    // The step cuts the tick in which it falls, and the decoder takes the
    // marks again from the next good word.
    bench.free_probes(step - 2, step + 4);
    bench.unconfirmed().set(disturbed - 8, run->F() + DRIFT_LAST + 70, Expect::any);
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(disturbed - 8, bench.settle_tick() - 1, Expect::any);
    for (int link = 0; link < 4; link++) bench.link_lost(link).set(disturbed - 8, bench.settle_tick() - 1, Expect::any);

    auto offsets = std::make_shared<Offsets>();
    watch(*run, offsets);
    auto first_frame = watch_first_frames(bench);

    char text[200];
    std::snprintf(text, sizeof text, "link %d frames %.1f ns after the mark, local tick %+.1f ns from mark + 8",
                  LATE_LINK, arrival_ps / 1000.0, end.end_ps / 1000.0);
    auto check = [&, offsets, first_frame](Bench &b) {
        int64_t first = bench.settle_tick(), last = run->end - 40;
        bool ok = true;
        auto fail = [&](const std::string &failure) {
            b.error(failure);
            run->notes.push_back(failure);
            ok = false;
        };

        CoreRange core = core_start_range(*offsets, first, last);
        run->notes.push_back(core.note);
        LocalRange range = local_tick_range(*first_frame, first, last);
        run->notes.push_back(range.note);
        if (range.low < end.end_ps - OFFSET_TOLERANCE_PS || range.high > end.end_ps + OFFSET_TOLERANCE_PS)
            fail("set-up: " + range.note + ", not at the end of its range, " + text);
        if (core.high > end.core_start_ps) {
            char failure[200];
            std::snprintf(failure, sizeof failure, "set-up: core tick starts up to %.1f ns after the mark, not by %.1f ns",
                          core.high / 1000.0, end.core_start_ps / 1000.0);
            fail(failure);
        }

        LaneUse lanes = lane_use(*offsets, LATE_LINK, first, last);
        run->notes.push_back(lanes.note);
        if (lanes.missed > 0 || lanes.used == 0) {
            char failure[300];
            std::snprintf(failure, sizeof failure,
                          "arrival limit (Section 2.5): %d of %d lane entries of link %d missed from sampled tick "
                          "%lld on, %s",
                          lanes.missed, lanes.missed + lanes.used, LATE_LINK, (long long)lanes.first_missed, text);
            fail(failure);
        }
        return ok;
    };
    return finish(*run, end.name, check, text);
}

bool test_arrival_early_end() {
    return arrival_range_end({"arrival_early_end", -(5 * TX_CYCLE_PS - GRID_CLEARANCE_PS),
                              -(6 * TX_CYCLE_PS - GRID_CLEARANCE_PS), EARLY_FRAME_OFFSET_PS, 0});
}

// The core count as well at the early end of its offset (Clocks and Resets,
// Section 2.2). A tx reset restarts the local tick two tx cycles ahead of the
// decoder tick, the core realigns on its markers, and the first lock then
// moves the local tick two tx cycles later while the count keeps its place.
// The core tick then starts on the second core edge after the marker, 22.2 ns
// after the local tick in this bench, where a realign gives 33.3 ns. Of
// requests every 0.04 tick over a whole tick, those at 0.24 and 0.28 give
// this state. With the local tick at its early end a realigned core tick
// starts 50.5 ns after the mark, so the set-up check fails on any other.
bool test_arrival_early_core() {
    RangeEnd end{"arrival_early_core", -(5 * TX_CYCLE_PS - GRID_CLEARANCE_PS),
                 -(6 * TX_CYCLE_PS - GRID_CLEARANCE_PS), EARLY_FRAME_OFFSET_PS, 0};
    end.tx_reset_at   = 0.24;
    end.core_start_ps = 45e3;
    return arrival_range_end(end);
}

// Frames start up to 8 + 11.5 + 7 tx cycles after the mark, and the core tick up
// to 60 ns later than at mark + 8, so both are counted from later boundaries.
bool test_arrival_late_end() {
    return arrival_range_end({"arrival_late_end", 5 * TX_CYCLE_PS + GRID_CLEARANCE_PS,
                              6 * TX_CYCLE_PS + GRID_CLEARANCE_PS, 11.5 * TX_CYCLE_PS, 60e3});
}

// -----------------------------------------------------------------------------
// Frames at the arrival limit after a reference outage
// -----------------------------------------------------------------------------
// The reference is held low and PLL UL runs from link 0, where it stays, and
// the local tick is reloaded from the link arrivals. The reference returns 5
// tx cycles late, which realigns the decoder tick while the local tick keeps
// its place, and then drifts one tx cycle later, within the decoder's
// hysteresis. The local tick then starts nearly 6 tx cycles before mark + 8.
constexpr int64_t OUTAGE_FIRST  = 2200;
constexpr int64_t OUTAGE_TICKS  = 700;
constexpr int64_t RETURN_DRIFT  = 100;
constexpr int64_t OUTAGE_SETTLE = OUTAGE_FIRST + OUTAGE_TICKS + RETURN_DRIFT + 300 + 150;
constexpr double  RETURN_LATE_PS = 5 * TX_CYCLE_PS;
constexpr double  FINAL_LATE_PS  = 6 * TX_CYCLE_PS;
// return delay of the monitor, longer than the run
constexpr uint16_t HOLD_WINDOWS = 8000;

bool test_arrival_outage() {
    constexpr int LATE_LINK = 2;
    const double arrival_ps = options.arrival != 0 ? options.arrival * 1000.0 : ARRIVAL_LIMIT_PS;
    auto run = make_run(1221, scaled(500, 5000), true, false, [&](BenchSettings &settings) {
        settings.settle_ticks         = OUTAGE_SETTLE;
        settings.frame_tick_offset_ps = EARLY_FRAME_OFFSET_PS;
        for (int link = 0; link < 4; link++) {
            settings.wander_ps[link]  = 0;
            double arrival = link == LATE_LINK ? arrival_ps : 170e3;
            settings.link_delay[link] = (arrival + FINAL_LATE_PS - LANE_SKEW_PS) / TICK_PS;
        }
    });
    Bench &bench = *run->bench;
    Device *device = run->device.get();
    int64_t outage = run->F() + OUTAGE_FIRST, back = outage + OUTAGE_TICKS;
    int64_t drift_first = back + RETURN_DRIFT, drift_last = drift_first + 300;

    bench.at_tick(outage - 100, 0.0, [device] { device->set_monitor_settings(true, HOLD_WINDOWS); });
    bench.at_tick(outage - 95, 0.0, [device] { device->set_monitor_settings(false, 0); });
    ReferenceSource &reference = bench.reference();
    reference.stop(Time(std::llround(reference.tick_edge(outage))), Time(std::llround(reference.tick_edge(back))));
    int64_t back_cycle = 4 * (back - run->F()), drift_cycle = 4 * (drift_first - run->F());
    int64_t drift_cycles = 4 * (drift_last - drift_first);
    reference.set_phase([=](int64_t cycle) {
        if (cycle < back_cycle) return 0.0;
        if (cycle < drift_cycle) return RETURN_LATE_PS;
        double part = std::min(1.0, double(cycle - drift_cycle) / double(drift_cycles));
        return RETURN_LATE_PS + (FINAL_LATE_PS - RETURN_LATE_PS) * part;
    });

    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(outage - 8, bench.settle_tick() - 1, Expect::any);
    for (int link = 0; link < 4; link++) bench.link_lost(link).set(outage - 8, bench.settle_tick() - 1, Expect::any);
    bench.unconfirmed().set(outage - 8, bench.settle_tick() - 1, Expect::any);
    bench.substitute().set(outage - 8, bench.settle_tick() - 1, Expect::any);
    bench.free_probes(outage - 2, bench.settle_tick());

    auto offsets = std::make_shared<Offsets>();
    watch(*run, offsets);
    auto first_frame = watch_first_frames(bench);

    char text[200];
    std::snprintf(text, sizeof text, "link %d frames %.1f ns after the mark, reference %.1f ns late after an outage",
                  LATE_LINK, arrival_ps / 1000.0, FINAL_LATE_PS / 1000.0);
    auto check = [&, offsets, first_frame](Bench &b) {
        int64_t first = bench.settle_tick(), last = run->end - 40;
        run->notes.push_back(offset_note(*offsets, first, last));
        run->notes.push_back(local_tick_range(*first_frame, first, last).note);
        LaneUse lanes = lane_use(*offsets, LATE_LINK, first, last);
        run->notes.push_back(lanes.note);
        return lanes.missed == 0 && lanes.used > 0;
    };
    return finish(*run, "arrival_outage", check, text);
}

// -----------------------------------------------------------------------------
// Local tick moved past its kept offset
// -----------------------------------------------------------------------------
// The reference phase drifts until the local tick lies more than 6 tx cycles
// from mark + 8. The local tick then takes the decoder phase once,
// which cuts the output frames of that tick and flags it, and the latency is
// 32 ticks before and after.
bool test_offset_moved() {
    auto run = make_run(1301, scaled(900, 5000), true, false, [](BenchSettings &settings) {
        settings.frame_tick_offset_ps = EARLY_FRAME_OFFSET_PS;
    });
    auto offsets = std::make_shared<Offsets>();
    watch(*run, offsets);
    Bench &bench = *run->bench;
    int64_t first = run->traffic_start + 100, last = first + 600;
    double shift = -(OFFSET_MOVED_PS + TX_CYCLE_PS + GRID_CLEARANCE_PS);
    ramp_pll(*run, first, last, shift);

    // The move falls where the drift passes 5 to 6 tx cycles, so the frames of
    // that stretch are left out of the compare and checked here.
    int64_t move_first = first + int64_t(double(last - first) * OFFSET_KEPT_PS / -shift) - 4;
    int64_t move_last  = first + int64_t(double(last - first) * OFFSET_MOVED_PS / -shift) + 4 + tsf::linker_latency;
    bench.skip_compare(move_first, move_last);
    for (int lane = 0; lane < 12; lane++)
        bench.lane_valid(lane).set(move_first - tsf::linker_latency - 4, move_last, Expect::any);
    for (int link = 0; link < 4; link++)
        bench.link_lost(link).set(move_first - tsf::linker_latency - 4, move_last, Expect::any);

    // frames of the skipped stretch, seen as they are compared
    auto stretch = std::make_shared<std::array<int, 2>>();   // flagged, cut or missing
    bench.on_compare = [stretch, move_first, move_last](int64_t tick, const Bench::TickRecord &record) {
        if (tick < move_first || tick > move_last) return;
        if (record.linker.size() != 2) (*stretch)[1]++;
        for (const auto &[frame, good] : record.linker) {
            if (!good) (*stretch)[1]++;
            else if (frame.flag) (*stretch)[0]++;
        }
    };

    auto check = [&, offsets, stretch](Bench &b) {
        bool ok = true;
        run->notes.push_back("before the ramp: " + offset_note(*offsets, first - 50, first));
        run->notes.push_back("end of the ramp: " + offset_note(*offsets, last - 20, last));
        run->notes.push_back("after the ramp: " + offset_note(*offsets, last + 50, run->end - 40));

        // Without a move the core tick would end the ramp a whole shift early.
        // After the move it sits on the decoder tick, which trails the marks by
        // less than two tx cycles between realigns.
        double before = offsets->core_start.count(first) ? offsets->core_start[first] : 0;
        double after  = offsets->core_start.count(last + 50) ? offsets->core_start[last + 50] : -1e9;
        if (after < before - 2 * TX_CYCLE_PS || after > before + TX_CYCLE_PS) {
            b.error("the local tick did not move back to the marks");
            ok = false;
        }

        // flagged or cut frames in the skipped stretch
        int flagged = (*stretch)[0], cut = (*stretch)[1];
        run->notes.push_back("move stretch: " + std::to_string(flagged) + " flagged and " +
                             std::to_string(cut) + " cut or missing linker frames");
        if (flagged + cut == 0) {
            b.error("no flagged or cut frame where the local tick moved");
            ok = false;
        }
        return ok;
    };
    char text[120];
    std::snprintf(text, sizeof text, "PLL UL moved %.1f ns against the reference", shift / 1000.0);
    return finish(*run, "offset_moved", check, text);
}

}  // namespace

std::vector<TestEntry> limit_tests() {
    return {
        {"arrival_limit", test_arrival_limit},
        {"arrival_late",  test_arrival_late},
        {"arrival_early_end", test_arrival_early_end},
        {"arrival_early_core", test_arrival_early_core},
        {"arrival_late_end",  test_arrival_late_end},
        {"arrival_outage",    test_arrival_outage},
        {"offset_moved",  test_offset_moved},
    };
}

}  // namespace tb
