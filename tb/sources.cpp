// =============================================================================
// sources.cpp : scheduler, drifting clocks, lane and reference sources
// =============================================================================
#include "sources.h"

#include <algorithm>
#include <cmath>

namespace tb {

static Time round_ps(double t) { return Time(std::llround(t)); }

// -----------------------------------------------------------------------------
// Scheduler
// -----------------------------------------------------------------------------
void Scheduler::at(Time when, Source *source, int tag) {
    queue_.push({when, order_++, source, tag});
}

void Scheduler::run_due(Time now) {
    while (!queue_.empty() && queue_.top().when <= now) {
        Entry entry = queue_.top();
        queue_.pop();
        entry.source->fire(entry.when, entry.tag);
    }
}

// -----------------------------------------------------------------------------
// Drifting clock
// -----------------------------------------------------------------------------
double DriftClock::edge(int64_t index) const {
    const DriftProfile &p = profile_;
    double nominal = double(index) * p.period_ps / 2.0;
    return p.start_ps + nominal * (1.0 + p.ppm * 1e-6) +
           p.wander_amplitude *
               std::sin(2.0 * M_PI * nominal / p.wander_period + p.wander_phase);
}

int64_t DriftClock::index_at(double time) const {
    const DriftProfile &p = profile_;
    int64_t index = int64_t(std::floor((time - p.start_ps) / (p.period_ps / 2.0))) - 2;
    while (edge(index) < time) index++;
    while (index > 0 && edge(index - 1) >= time) index--;
    return index;
}

// -----------------------------------------------------------------------------
// Square clock
// -----------------------------------------------------------------------------
SquareClock::SquareClock(Scheduler &scheduler, bool &pin, double period_ps, double start_ps)
    : scheduler_(scheduler), pin_(pin), half_(period_ps / 2.0), start_(start_ps) {
    scheduler_.at(round_ps(start_), this);
}

void SquareClock::fire(Time, int) {
    pin_ = (index_ & 1) == 0;
    index_++;
    scheduler_.at(round_ps(start_ + double(index_) * half_), this);
}

// -----------------------------------------------------------------------------
// Link source
// -----------------------------------------------------------------------------
LinkSource::LinkSource(Scheduler &scheduler, InputPins &pins, int link,
                       const DriftProfile &profile, const double lane_skew_ps[3],
                       int64_t first_tick, FrameProvider provider)
    : scheduler_(scheduler), pins_(pins), link_(link), clock_(profile),
      first_tick_(first_tick), provider_(std::move(provider)) {
    for (int k = 0; k < 3; k++) skew_[k] = lane_skew_ps[k];
    schedule_clock();
    for (int k = 0; k < 3; k++) schedule_lane(k);
}

void LinkSource::schedule_clock() {
    scheduler_.at(round_ps(clock_.edge(clock_index_)), this, 0);
}

void LinkSource::schedule_lane(int lane) {
    scheduler_.at(round_ps(clock_.edge(lane_index_[lane]) + skew_[lane]), this, 1 + lane);
}

bool LinkSource::clock_running(Time t) const {
    for (const Interval &stop : clock_stops_)
        if (stop.contains(t)) return false;
    return true;
}

void LinkSource::fire(Time now, int tag) {
    if (tag == 0) {
        if (clock_running(now)) pins_.link_clk[link_] = (clock_index_ & 1) == 0;
        clock_index_++;
        schedule_clock();
        return;
    }

    // lane bit, most significant first
    int     lane  = tag - 1;
    int64_t index = lane_index_[lane];
    int64_t tick  = first_tick_ + index / LANE_FRAME_BITS;
    int     bit   = LANE_FRAME_BITS - 1 - int(index % LANE_FRAME_BITS);
    int slot = cache_tick_[0] == tick ? 0 : cache_tick_[1] == tick ? 1 : -1;
    if (slot < 0) {
        slot = cache_tick_[0] < cache_tick_[1] ? 0 : 1;
        provider_(link_, tick, cache_[slot]);
        cache_tick_[slot] = tick;
    }
    bool value = cache_[slot][lane].bit(bit);
    for (const Interval &drop : data_drops_)
        if (drop.contains(now)) value = false;
    pins_.link_lane[3 * link_ + lane] = value;
    lane_index_[lane]++;
    schedule_lane(lane);
}

double LinkSource::frame_start(int64_t tick) const {
    return clock_.edge((tick - first_tick_) * LANE_FRAME_BITS);
}

int64_t LinkSource::tick_at(double time) const {
    int64_t index = clock_.index_at(time);
    int64_t frames = (index + LANE_FRAME_BITS - 1) / LANE_FRAME_BITS;
    return first_tick_ + frames;
}

// -----------------------------------------------------------------------------
// Reference source
// -----------------------------------------------------------------------------
ReferenceSource::ReferenceSource(Scheduler &scheduler, InputPins &pins, double start_ps,
                                 int64_t first_tick, uint64_t seed)
    : scheduler_(scheduler), pins_(pins), start_(start_ps), first_tick_(first_tick),
      random_(seed) {
    scheduler_.at(round_ps(rising(0)), this, 0);
}

double ReferenceSource::rising(int64_t cycle) const {
    double t = start_ + double(cycle) * REF_PS;
    if (phase_) t += phase_(cycle);
    return t;
}

double ReferenceSource::tick_edge(int64_t tick) const {
    return rising(4 * (tick - first_tick_));
}

int64_t ReferenceSource::tick_of(double time) const {
    int64_t tick = first_tick_ + int64_t(std::floor((time - start_) / TICK_PS));
    while (tick_edge(tick) > time) tick--;
    while (tick_edge(tick + 1) <= time) tick++;
    return tick;
}

bool ReferenceSource::accept_of(int64_t tick) const {
    int64_t index = tick - first_tick_;
    return index >= 0 && index < int64_t(accept_log_.size()) && accept_log_[index];
}

uint64_t ReferenceSource::accepts_before(int64_t tick) const {
    uint64_t count = 0;
    for (int64_t index = 0; index < tick - first_tick_ && index < int64_t(accept_log_.size()); index++)
        count += accept_log_[index];
    return count;
}

// The word is formed in its first tick, after that tick's accept bit, which
// the event field must not count yet.
uint64_t ReferenceSource::word_for(int64_t base_tick) {
    if (base_tick != word_base_) {
        BroadcastWord word;
        word.tick  = uint16_t(base_tick);
        uint64_t own = accept_tick_ == base_tick && accept_bit_ ? 1 : 0;
        word.event = uint32_t(accepts_ - own) & 0xFFFFFF;
        word_      = broadcast_word(word);
        if (std::find(corrupt_.begin(), corrupt_.end(), base_tick) != corrupt_.end())
            word_ ^= uint64_t(1) << 40;
        word_base_ = base_tick;
    }
    return word_;
}

int ReferenceSource::symbol_width(int64_t cycle) {
    int64_t tick  = first_tick_ + cycle / 4;
    int     phase = int(cycle % 4);
    if (phase == 0) return (tick % 32 == 0) ? 8 : 6;
    if (phase == 1) {
        if (tick != accept_tick_) {
            std::bernoulli_distribution draw(accept_rate_);
            accept_bit_  = accept_rate_ > 0 && draw(random_);
            if (std::find(forced_.begin(), forced_.end(), tick) != forced_.end()) accept_bit_ = true;
            accept_tick_ = tick;
            accept_log_.push_back(accept_bit_);
            if (accept_bit_) accepts_++;
        }
        return accept_bit_ ? 4 : 2;
    }

    // a tick's word bits are 63-2i and 62-2i with i its offset in the word
    int64_t  base = tick - (((tick % 32) + 32) % 32);
    uint64_t word = word_for(base);
    int      bit  = 63 - 2 * int(tick - base) - (phase - 2);
    return ((word >> bit) & 1) ? 4 : 2;
}

void ReferenceSource::fire(Time now, int tag) {
    bool stopped = false;
    for (const Interval &stop : stops_)
        if (stop.contains(now)) stopped = true;

    if (tag == 0) {
        int width = symbol_width(cycle_);
        if (!stopped) pins_.ref_in = true;
        double falling = fall_phase_ ? start_ + double(cycle_) * REF_PS + fall_phase_(cycle_) : rising(cycle_);
        scheduler_.at(round_ps(falling + width * SAMPLE_PS + width_offset_), this, 1);
        cycle_++;
        scheduler_.at(round_ps(rising(cycle_)), this, 0);
    } else {
        pins_.ref_in = false;
    }
}

}  // namespace tb
