// =============================================================================
// sources.h : event scheduler and pin stimulus sources
// =============================================================================
#pragma once

#include <climits>
#include <cstdint>
#include <functional>
#include <queue>
#include <random>
#include <vector>

#include "frames.h"

namespace tb {

using Time = int64_t;  // picoseconds

constexpr double TICK_PS       = 1e6 / 6.0;        // 166,666.67 ps
constexpr double LINK_CLOCK_PS = TICK_PS / 40.0;   // 240 MHz
constexpr double BIT_PS        = TICK_PS / 80.0;   // 480 Mb/s
constexpr double REF_PS        = TICK_PS / 4.0;    // 24 MHz
constexpr double SAMPLE_PS     = REF_PS / 10.0;    // 240 Msample/s

// -----------------------------------------------------------------------------
// Board pins seen by the stimulus and the checkers
// -----------------------------------------------------------------------------
struct InputPins {
    bool link_clk[4]    = {};
    bool link_lane[12]  = {};
    bool ref_in         = false;
    bool osc_125        = false;
    bool rgmii_rxc      = false;
    bool board_reset_n  = false;
};

struct OutputPins {
    bool linker_clk       = false;
    bool linker_lane      = false;
    bool momentum_clk     = false;
    bool momentum_lane[4] = {};
};

// -----------------------------------------------------------------------------
// Scheduler
// -----------------------------------------------------------------------------
class Source {
public:
    virtual ~Source() = default;
    virtual void fire(Time now, int tag) = 0;
};

class Scheduler {
public:
    void at(Time when, Source *source, int tag = 0);
    bool empty() const { return queue_.empty(); }
    Time next() const { return queue_.top().when; }
    void run_due(Time now);  // fires every entry with when <= now

private:
    struct Entry {
        Time     when;
        uint64_t order;
        Source  *source;
        int      tag;
        bool operator>(const Entry &other) const {
            return when != other.when ? when > other.when : order > other.order;
        }
    };
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> queue_;
    uint64_t order_ = 0;
};

// -----------------------------------------------------------------------------
// Drifting clock: edge n at start + n*half*(1 + ppm) + wander
// -----------------------------------------------------------------------------
struct DriftProfile {
    double start_ps          = 0;
    double period_ps         = LINK_CLOCK_PS;
    double ppm               = 0;
    double wander_amplitude  = 0;     // ps
    double wander_period     = 1e7;   // ps
    double wander_phase      = 0;     // rad
};

class DriftClock {
public:
    DriftClock() = default;
    explicit DriftClock(const DriftProfile &profile) : profile_(profile) {}
    double edge(int64_t index) const;       // half-period edge, ps
    int64_t index_at(double time) const;    // first edge at or after time
    const DriftProfile &profile() const { return profile_; }

private:
    DriftProfile profile_;
};

// -----------------------------------------------------------------------------
// Free-running square clock
// -----------------------------------------------------------------------------
class SquareClock : public Source {
public:
    SquareClock(Scheduler &scheduler, bool &pin, double period_ps, double start_ps);
    void fire(Time now, int tag) override;

private:
    Scheduler &scheduler_;
    bool      &pin_;
    double     half_;
    double     start_;
    int64_t    index_ = 0;
};

// -----------------------------------------------------------------------------
// Front-end link: forwarded clock and three lanes
// -----------------------------------------------------------------------------
// frames(link, sampled tick, out[3]) fills the three lane frames of a tick
using FrameProvider = std::function<void(int, int64_t, Bits128 *)>;

struct Interval {
    Time begin = 0;
    Time end   = 0;
    bool contains(Time t) const { return t >= begin && t < end; }
};

class LinkSource : public Source {
public:
    // Frame of sampled tick first_tick starts at clock edge 0.
    LinkSource(Scheduler &scheduler, InputPins &pins, int link, const DriftProfile &profile,
               const double lane_skew_ps[3], int64_t first_tick, FrameProvider provider);
    void fire(Time now, int tag) override;

    void stop_clock(Time begin, Time end) { clock_stops_.push_back({begin, end}); }
    void drop_data(Time begin, Time end) { data_drops_.push_back({begin, end}); }

    // Sampled tick whose frame starts at or after time t
    int64_t tick_at(double time) const;
    double  frame_start(int64_t tick) const;
    bool    clock_running(Time t) const;

private:
    void schedule_clock();
    void schedule_lane(int lane);

    Scheduler    &scheduler_;
    InputPins    &pins_;
    int           link_;
    DriftClock    clock_;
    double        skew_[3];
    int64_t       first_tick_;
    FrameProvider provider_;

    int64_t clock_index_ = 0;
    int64_t lane_index_[3] = {};
    int64_t cache_tick_[2] = {INT64_MIN, INT64_MIN};
    Bits128 cache_[2][3];
    std::vector<Interval> clock_stops_;
    std::vector<Interval> data_drops_;
};

// -----------------------------------------------------------------------------
// Reference with the accept stream
// -----------------------------------------------------------------------------
class ReferenceSource : public Source {
public:
    // Tick first_tick starts at start_ps; edges follow start + c*REF_PS + phase(c).
    ReferenceSource(Scheduler &scheduler, InputPins &pins, double start_ps, int64_t first_tick,
                    uint64_t seed);
    void fire(Time now, int tag) override;

    void set_accept_rate(double per_tick) { accept_rate_ = per_tick; }
    void set_phase(std::function<double(int64_t)> phase) { phase_ = std::move(phase); }
    void set_width_offset(double ps) { width_offset_ = ps; }
    // falling edges at start + c*REF_PS + width samples + fall_phase(c), apart from the rising phase
    void set_fall_phase(std::function<double(int64_t)> phase) { fall_phase_ = std::move(phase); }
    void stop(Time begin, Time end) { stops_.push_back({begin, end}); }
    void corrupt_word(int64_t word_tick) { corrupt_.push_back(word_tick); }
    void force_accept(int64_t tick) { forced_.push_back(tick); }

    double  tick_edge(int64_t tick) const;   // rising edge of the T or W symbol
    int64_t tick_of(double time) const;      // tick whose edge is the last at or before time
    int64_t first_tick() const { return first_tick_; }
    uint64_t accepts_sent() const { return accepts_; }
    bool accept_of(int64_t tick) const;
    uint64_t accepts_before(int64_t tick) const;   // event number of an accept in tick

private:
    double   rising(int64_t cycle) const;
    int      symbol_width(int64_t cycle);
    uint64_t word_for(int64_t base_tick);

    Scheduler &scheduler_;
    InputPins &pins_;
    double     start_;
    int64_t    first_tick_;
    std::mt19937_64 random_;
    double     accept_rate_ = 0;
    double     width_offset_ = 0;
    std::function<double(int64_t)> phase_;
    std::function<double(int64_t)> fall_phase_;
    std::vector<Interval> stops_;
    std::vector<int64_t>  corrupt_;
    std::vector<int64_t>  forced_;

    int64_t  cycle_   = 0;
    uint64_t accepts_ = 0;
    int64_t  word_base_ = -1;
    uint64_t word_ = 0;
    int64_t  accept_tick_ = -1;
    bool     accept_bit_ = false;
    std::vector<uint8_t> accept_log_;
};

}  // namespace tb
