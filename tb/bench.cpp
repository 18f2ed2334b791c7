// =============================================================================
// bench.cpp : top-level bench, expectations and scoreboard
// =============================================================================
#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <limits>
#include <random>

namespace tb {

static constexpr Time NEVER = std::numeric_limits<Time>::max();
static constexpr double CORE_CYCLE_PS = TICK_PS / 15.0;
static constexpr size_t MESSAGE_LIMIT = 40;

// -----------------------------------------------------------------------------
// Timeline
// -----------------------------------------------------------------------------
void Timeline::set(int64_t first, int64_t last, Expect value) {
    ranges_.push_back({first, last, value});
}

Expect Timeline::at(int64_t tick) const {
    Expect value = initial_;
    for (const Range &range : ranges_)
        if (tick >= range.first && tick <= range.last) value = range.value;
    return value;
}

// -----------------------------------------------------------------------------
// Results
// -----------------------------------------------------------------------------
bool Bench::Result::ok() const {
    return mismatches == 0 && probe_errors == 0 && missing == 0 && crc_errors == 0 &&
           latency_wrong == 0 && linker_ticks > 0;
}

std::string Bench::Result::summary() const {
    char text[400];
    std::snprintf(text, sizeof text,
                  "linker ticks %llu (non-zero %llu, halves differ %llu, flagged %llu), "
                  "momentum ticks %llu, mismatches %llu, missing %llu, crc %llu, "
                  "probe %llu, latency 32 in %llu of %llu%s%s",
                  (unsigned long long)linker_ticks, (unsigned long long)nonzero_linker,
                  (unsigned long long)half_differ, (unsigned long long)flagged,
                  (unsigned long long)momentum_ticks, (unsigned long long)mismatches,
                  (unsigned long long)missing, (unsigned long long)crc_errors,
                  (unsigned long long)probe_errors,
                  (unsigned long long)(latency_seen - latency_wrong),
                  (unsigned long long)latency_seen,
                  skipped ? (", skipped " + std::to_string(skipped)).c_str() : "",
                  flagged_free ? (", flagged frames not compared " + std::to_string(flagged_free)).c_str() : "");
    return text;
}

void Bench::error(const std::string &message) {
    if (result_.messages.size() < MESSAGE_LIMIT) result_.messages.push_back(message);
}

// -----------------------------------------------------------------------------
// Construction
// -----------------------------------------------------------------------------
Bench::Bench(Device &device, const BenchSettings &settings)
    : device_(device), settings_(settings), traffic_(settings.config),
      model_(std::make_unique<tsf::Model>(settings.config)) {
    model_->set_probes_enabled(settings.model_probes);
    settle_tick_ = settings.first_tick + settings.settle_ticks;
    check_from_  = settle_tick_ + tsf::linker_latency + 8;

    // startup: lanes train and the tick is confirmed before settle
    for (int lane = 0; lane < 12; lane++) {
        lane_valid_[lane] = Timeline(Expect::high);
        lane_valid_[lane].set(INT64_MIN / 2, settle_tick_ - 1, Expect::either);
    }
    for (int link = 0; link < 4; link++) {
        link_lost_[link] = Timeline(Expect::low);
        link_lost_[link].set(INT64_MIN / 2, settle_tick_ - 1, Expect::either);
    }
    unconfirmed_ = Timeline(Expect::low);
    unconfirmed_.set(INT64_MIN / 2, settle_tick_ - 1, Expect::either);
    table_access_ = Timeline(Expect::low);
    table_access_.set(INT64_MIN / 2, settle_tick_ - 1, Expect::either);

    // reference and links from one master
    std::mt19937_64 random(settings.seed);
    const double reference_start = 2000.0;
    reference_ = std::make_unique<ReferenceSource>(scheduler_, inputs_, reference_start,
                                                   settings.first_tick, settings.seed + 17);
    reference_->set_accept_rate(settings.accept_rate);

    for (int link = 0; link < 4; link++) {
        DriftProfile profile;
        profile.start_ps         = reference_start + settings.link_delay[link] * TICK_PS;
        profile.ppm              = settings.ppm[link];
        profile.wander_amplitude = settings.wander_ps[link];
        profile.wander_period    = settings.wander_ticks[link] * TICK_PS;
        profile.wander_phase     = std::uniform_real_distribution<double>(0, 6.283)(random);
        double skew[3];
        for (double &value : skew)
            value = std::uniform_real_distribution<double>(0.1, 0.9)(random) * BIT_PS;
        links_[link] = std::make_unique<LinkSource>(
            scheduler_, inputs_, link, profile, skew, settings.first_tick,
            [this](int index, int64_t tick, Bits128 *frames) {
                LaneHits hits = traffic_.hits(tick);
                for (int k = 0; k < 3; k++) {
                    frames[k] = lane_frame(hits[3 * index + k], uint8_t(tick));
                    if (corrupt_crc_.count({3 * index + k, tick})) frames[k].set(0, !frames[k].bit(0));
                }
            });
    }

    oscillator_  = std::make_unique<SquareClock>(scheduler_, inputs_.osc_125,
                                                 8000.0 * (1 + settings.oscillator_ppm * 1e-6), 1500);
    rgmii_clock_ = std::make_unique<SquareClock>(scheduler_, inputs_.rgmii_rxc, 8000.0 * (1 - 20e-6), 3100);

    inputs_.board_reset_n = false;
    at_tick(settings.first_tick + settings.reset_ticks, 0.37, [this] { inputs_.board_reset_n = true; });

    // PLL UL starts on a link substitute, because the reference edges are
    // counted on a tx clock that does not run before the first lock. A short
    // return delay brings it back to the reference within the settle time.
    if (settings.return_windows > 0) {
        int64_t at = settings.first_tick + settings.reset_ticks + 20;
        uint16_t windows = uint16_t(settings.return_windows);
        at_tick(at, 0.0, [this, windows] { device_.set_monitor_settings(true, windows); });
        at_tick(at + 5, 0.0, [this] { device_.set_monitor_settings(false, 0); });
    }

    // output deserializers
    auto linker_emit = [this](const Bits128 &bits, Time start, bool good) {
        int64_t tick = reference_->tick_of(double(start) - settings_.frame_tick_offset_ps);
        double offset = double(start) - reference_->tick_edge(tick);
        frame_offset_min_ = std::min(frame_offset_min_, offset);
        frame_offset_max_ = std::max(frame_offset_max_, offset);
        records_[tick].linker.push_back({linker_frame_fields(bits), good});
        if (on_linker) on_linker(tick, offset);
    };
    linker_hunter_.emplace_back(
        LINKER_FRAME_BITS, [](const Bits128 &bits) { return linker_frame_good(bits); },
        [](const Bits128 &previous, const Bits128 &current) {
            return ((previous.low >> 7) & 1) != ((current.low >> 7) & 1);
        },
        linker_emit);
    linker_receiver_ = std::make_unique<SerialReceiver>(
        1, [this](int, bool bit, Time launch) { linker_hunter_[0].push(bit, launch); });

    for (int lane = 0; lane < 4; lane++)
        momentum_hunter_.emplace_back(
            LANE_FRAME_BITS,
            [](const Bits128 &bits) { return lane_frame_good(bits) || lane_frame_idle(bits); },
            nullptr,
            [this, lane](const Bits128 &bits, Time start, bool good) {
                int64_t tick = reference_->tick_of(double(start) - settings_.frame_tick_offset_ps);
                records_[tick].momentum[lane].push_back(bits);
                records_[tick].momentum_good[lane].push_back(good);
            });
    momentum_receiver_ = std::make_unique<SerialReceiver>(
        4, [this](int lane, bool bit, Time launch) { momentum_hunter_[lane].push(bit, launch); });
}

Bench::~Bench() = default;

double Bench::simulated_ticks() const { return double(now_) / TICK_PS; }

void Bench::at_tick(int64_t tick, double fraction, std::function<void()> action) {
    Time when = Time(std::llround(reference_->tick_edge(tick) + fraction * TICK_PS));
    actions_.push_back({when, std::move(action)});
    scheduler_.at(when, this, int(actions_.size() - 1));
}

void Bench::fire(Time, int tag) { actions_[tag].second(); }

// -----------------------------------------------------------------------------
// Configuration
// -----------------------------------------------------------------------------
// The mask register is written in 32-bit words of board wire indices.
void Bench::set_wire_mask(int superlayer, int wire, bool masked, bool after_reset) {
    const tsf::Sizes &sizes = traffic_.sizes();
    if (mask_words_.empty()) mask_words_.assign((sizes.wires + 31) / 32, 0);
    int index = superlayer * sizes.wires_per_superlayer + wire;
    uint32_t bit = uint32_t(1) << (index % 32);
    uint32_t &word = mask_words_[index / 32];
    word = masked ? (word | bit) : (word & ~bit);
    model_->set_wire_mask(superlayer, wire, masked);
    if (after_reset) device_.config_write_after_reset(0, uint32_t(index / 32), word);
    else device_.config_write(0, uint32_t(index / 32), word);
}

void Bench::pulse_core_reset(int64_t tick, double fraction, int64_t length_cycles) {
    // The hit path restarts with every lane masked and every link lost, so
    // the first sampled ticks read after the reset may be flagged.
    for (int lane = 0; lane < 12; lane++)
        lane_valid_[lane].set(tick - 5, tick - 2, Expect::any);
    for (int link = 0; link < 4; link++) link_lost_[link].set(tick - 5, tick - 2, Expect::any);
    unconfirmed_.set(tick - 5, tick - 2, Expect::any);

    at_tick(tick, fraction, [this, tick] {
        device_.force_core_reset(true);
        reset_pending_ = true;
        reset_tick_    = tick;
        predict_without_reset(tick + 8);
    });
    at_tick(tick, fraction + double(length_cycles) * CORE_CYCLE_PS / TICK_PS,
            [this] { device_.force_core_reset(false); });
}

void Bench::core_reset_seen() {
    int64_t tick   = current_tick();
    reset_pending_ = true;
    reset_tick_    = tick;
    predict_without_reset(tick + 8);
}

// Every domain restarts and the links train again, so nothing is compared
// until the settle time after the release has passed. The masks go with the
// core configuration.
void Bench::pulse_board_reset(int64_t tick, int64_t ticks) {
    int64_t settled = tick + ticks + settings_.settle_ticks;
    for (int lane = 0; lane < 12; lane++) lane_valid_[lane].set(tick - 5, settled, Expect::any);
    for (int link = 0; link < 4; link++) link_lost_[link].set(tick - 5, settled, Expect::any);
    unconfirmed_.set(tick - 5, settled, Expect::any);
    table_access_.set(tick - 5, settled, Expect::any);
    skip_compare(tick - 2, settled + tsf::linker_latency + 8);
    free_probes(tick - 2, settled);
    at_tick(tick, 0.37, [this, tick] {
        inputs_.board_reset_n = false;
        reset_pending_ = true;
        reset_tick_    = tick;
        model_->clear_wire_masks();
        mask_words_.clear();
    });
    at_tick(tick + ticks, 0.37, [this] { inputs_.board_reset_n = true; });
}

bool Bench::probes_free(int64_t tick) const {
    for (const auto &[first, last] : free_probes_)
        if (tick >= first && tick <= last) return true;
    return false;
}

// Frames already handed to the shell before the reset may still leave, so
// the ticks just after it also accept what a model without the reset predicts.
void Bench::predict_without_reset(int64_t through) {
    if (last_step_ < 0) return;
    tsf::Model copy(*model_);
    TickProbe last = records_[last_step_].probe;
    for (int64_t tick = last_step_ + 1; tick <= through; tick++) {
        int64_t sampled = tick - tsf::buffer_read_delay;
        tsf::TickInput input;
        input.local_tick = uint16_t(tick);
        LaneHits hits = traffic_.hits(sampled);
        for (int lane = 0; lane < 12; lane++) {
            Expect expect = lane_valid_[lane].at(sampled);
            bool valid = (expect == Expect::either || expect == Expect::any) ? ((last.lane_valid >> lane) & 1) : expect == Expect::high;
            input.lanes[lane / 3][lane % 3] = {hits[lane], valid};
        }
        for (int link = 0; link < 4; link++) {
            Expect expect = link_lost_[link].at(sampled);
            input.link_lost[link] = (expect == Expect::either || expect == Expect::any) ? ((last.link_lost >> link) & 1) : expect == Expect::high;
        }
        TickRecord &record = records_[tick];
        copy.step(input, record.alternative);
        record.has_alternative = true;
    }
}

// -----------------------------------------------------------------------------
// Link faults
// -----------------------------------------------------------------------------
// Lanes are invalid from the first frame the stopped clock cuts, with one tick
// of tolerance on each side because the receiver logic stops with the clock.
void Bench::stop_link_clock(int link, int64_t tick, int64_t ticks, int64_t relock_ticks) {
    LinkSource &source = *links_[link];
    Time begin = Time(std::llround(source.frame_start(tick) + 0.45 * TICK_PS));
    Time end   = Time(std::llround(source.frame_start(tick + ticks) + 0.45 * TICK_PS));
    source.stop_clock(begin, end);

    int64_t first_cut   = tick;          // frame of `tick` is cut
    int64_t restart     = tick + ticks;  // first frame after the restart
    // The core declares the loss two ticks after the last count advance and
    // applies it to the slot it reads then, up to three ticks before the
    // first cut frame.
    for (int k = 0; k < 3; k++) {
        Timeline &valid = lane_valid_[3 * link + k];
        valid.set(first_cut - 3, first_cut, Expect::either);
        valid.set(first_cut + 1, restart + 1, Expect::low);
        valid.set(restart + 2, restart + relock_ticks, Expect::either);
    }
    link_lost_[link].set(first_cut - 3, first_cut + 3, Expect::either);
    link_lost_[link].set(first_cut + 4, restart, Expect::high);
    link_lost_[link].set(restart + 1, restart + relock_ticks, Expect::either);
}

void Bench::drop_link_data(int link, int64_t tick, int64_t ticks, int64_t relock_ticks) {
    LinkSource &source = *links_[link];
    Time begin = Time(std::llround(source.frame_start(tick) + 0.5 * TICK_PS));
    Time end   = Time(std::llround(source.frame_start(tick + ticks) + 0.5 * TICK_PS));
    source.drop_data(begin, end);
    for (int k = 0; k < 3; k++) {
        Timeline &valid = lane_valid_[3 * link + k];
        valid.set(tick, tick + ticks, Expect::low);
        valid.set(tick + ticks + 1, tick + ticks + relock_ticks, Expect::either);
    }

    // With every lane out of lock the link is unlocked, and a receiver may
    // stop its count and be retrained, so the loss flag is free until relock.
    link_lost_[link].set(tick, tick + ticks + relock_ticks, Expect::any);
}

// -----------------------------------------------------------------------------
// Main loop
// -----------------------------------------------------------------------------
void Bench::run_until(int64_t tick) {
    Time end = Time(std::llround(reference_->tick_edge(tick)));
    if (settings_.self_step) {
        if (self_stepped_ < 0) self_stepped_ = settings_.first_tick;
        for (; self_stepped_ <= tick; self_stepped_++) {
            int64_t step = self_stepped_;
            at_tick(step, 0.5, [this, step] { self_step(step); });
        }
    }
    for (;;) {
        Time tb_next  = scheduler_.empty() ? NEVER : scheduler_.next();
        Time dut_next = NEVER;
        if (!device_.next_event(dut_next)) dut_next = NEVER;
        Time now = std::min(tb_next, dut_next);
        if (now > end) break;
        now_ = now;
        scheduler_.run_due(now);
        device_.set_inputs(inputs_);
        device_.eval(now);
        device_.get_outputs(outputs_);
        observe_outputs(now);
        if (watch_core_reset_) {
            bool held = device_.core_in_reset();
            if (held && !core_held_) core_reset_seen();
            core_held_ = held;
        }
        if (on_eval) on_eval(now);

        TickProbe probe;
        // The formatter update that completes a probe comes late in the core
        // tick, often after the next reference mark, so the tick start is used.
        if (device_.tick_probe(probe)) step_model(reference_->tick_of(double(probe.start) - settings_.core_tick_offset_ps), &probe);

        while (compared_to_ == 0 || reference_->tick_edge(compared_to_ + 3) < double(now)) {
            if (compared_to_ == 0) {
                compared_to_ = reference_->first_tick();
                continue;
            }
            compare_tick(compared_to_);
            compared_to_++;
        }
    }
}

void Bench::observe_outputs(Time now) {
    linker_receiver_->observe(now, outputs_.linker_clk, &outputs_.linker_lane);
    momentum_receiver_->observe(now, outputs_.momentum_clk, outputs_.momentum_lane);
}

// -----------------------------------------------------------------------------
// Model stepping from the captured core ticks
// -----------------------------------------------------------------------------
bool Bench::resolve(const char *name, int index, int64_t sampled, Expect expect, bool dut,
                    bool &value) {
    Flip &flip = flips_[{name, index}];
    char text[160];
    if (expect == Expect::any) {
        value = dut;
        flip  = {dut, 0, false, true};
        return true;
    }
    if (expect != Expect::either) {
        value = expect == Expect::high;
        flip  = {value, 0, false, true};
        if (dut == value) return true;
        result_.probe_errors++;
        std::snprintf(text, sizeof text, "sampled tick %lld: %s[%d] is %d, expected %d",
                      (long long)sampled, name, index, dut, value);
        error(text);
        return false;
    }

    // inside a tolerance window the DUT's value is taken, changing at most once
    value = dut;
    if (!flip.in_window) flip = {flip.known ? flip.value : dut, 0, true, true};
    if (dut != flip.value) {
        flip.value = dut;
        flip.changes++;
    }
    if (flip.changes <= 1) return true;
    result_.probe_errors++;
    std::snprintf(text, sizeof text, "sampled tick %lld: %s[%d] changed %d times in its window",
                  (long long)sampled, name, index, flip.changes);
    error(text);
    return false;
}

void Bench::step_model(int64_t tick, const TickProbe *probe) {
    TickRecord &record = records_[tick];
    const bool free = probes_free(tick);
    if (record.have_probe && !free) {
        result_.probe_errors++;
        error("two core ticks in reference tick " + std::to_string(tick));
        return;
    }
    record.have_probe = true;
    record.probe      = *probe;

    // a core reset empties the pipeline; the ticks it covered are zero and flagged
    if (reset_pending_) {
        for (int64_t gap = reset_tick_ + 1; gap < tick; gap++) records_[gap].reset_zero = true;
        model_->reset();
        reset_pending_ = false;
        last_step_ = -1;
    }
    if (last_step_ >= 0 && tick != last_step_ + 1 && !free) {
        result_.probe_errors++;
        char text[128];
        std::snprintf(text, sizeof text, "core ticks skip from %lld to %lld",
                      (long long)last_step_, (long long)tick);
        error(text);
    }
    last_step_ = tick;

    int64_t sampled = tick - tsf::buffer_read_delay;
    if (first_all_valid_ < 0 && probe->lane_valid == 0xFFF && !probe->link_lost)
        first_all_valid_ = sampled;
    static const bool trace = std::getenv("TB_TRACE") != nullptr;
    if (trace && (last_step_ < 0 || records_.count(tick - 1) == 0 ||
                  records_[tick - 1].probe.lane_valid != probe->lane_valid ||
                  records_[tick - 1].probe.link_lost != probe->link_lost ||
                  records_[tick - 1].probe.unconfirmed != probe->unconfirmed ||
                  records_[tick - 1].probe.status != probe->status))
        std::printf("trace tick %lld: local %u valid %03x lost %x unconfirmed %d access %d status %05x\n",
                    (long long)(tick - settings_.first_tick), probe->local_tick, probe->lane_valid,
                    probe->link_lost, probe->unconfirmed, probe->table_access, probe->status);
    tsf::TickInput input;
    input.local_tick = probe->local_tick;
    LaneHits hits = traffic_.hits(sampled);
    for (int lane = 0; lane < 12; lane++) {
        bool valid;
        resolve("lane_valid", lane, sampled, lane_valid_[lane].at(sampled),
                (probe->lane_valid >> lane) & 1, valid);
        input.lanes[lane / 3][lane % 3].hits  = hits[lane];
        input.lanes[lane / 3][lane % 3].valid = valid;
    }
    for (int link = 0; link < 4; link++) {
        bool lost;
        resolve("link_lost", link, sampled, link_lost_[link].at(sampled),
                (probe->link_lost >> link) & 1, lost);
        input.link_lost[link] = lost;
    }
    bool unconfirmed;
    resolve("unconfirmed", 0, sampled, unconfirmed_.at(sampled), probe->unconfirmed, unconfirmed);
    input.tick_unconfirmed = unconfirmed;
    bool substitute, access;
    resolve("substitute", 0, sampled, substitute_.at(sampled), probe->substitute, substitute);
    resolve("table_access", 0, tick, table_access_.at(tick), probe->table_access, access);
    input.substitute_clock = substitute;
    input.table_access     = access || register_table_access_.at(tick) == Expect::high;

    if (!unconfirmed && probe->local_tick != uint16_t(tick) && !free) {
        result_.probe_errors++;
        char text[128];
        std::snprintf(text, sizeof text, "reference tick %lld: core local tick %u",
                      (long long)tick, probe->local_tick);
        error(text);
    }

    model_->step(input, record.output);
    record.stepped = true;
    if (on_step) on_step(tick, record);
}

// Without probes the core is taken to read exactly what the bench expects,
// and the frames are the only check.
void Bench::self_step(int64_t tick) {
    int64_t sampled = tick - tsf::buffer_read_delay;
    TickProbe probe;
    probe.local_tick = uint16_t(tick);
    for (int lane = 0; lane < 12; lane++)
        if (lane_valid_[lane].at(sampled) == Expect::high) probe.lane_valid |= uint16_t(1u << lane);
    for (int link = 0; link < 4; link++)
        if (link_lost_[link].at(sampled) == Expect::high) probe.link_lost |= uint8_t(1u << link);
    probe.unconfirmed  = unconfirmed_.at(sampled) != Expect::low;
    probe.table_access = table_access_.at(tick) == Expect::high;
    step_model(tick, &probe);
}

// -----------------------------------------------------------------------------
// Scoreboard
// -----------------------------------------------------------------------------
void Bench::compare_tick(int64_t tick) {
    auto found = records_.find(tick);
    if (tick < check_from_) {
        if (found != records_.end() && tick < check_from_ - 64) records_.erase(found);
        return;
    }
    TickRecord &record = records_[tick];
    char text[400];
    if (on_compare) on_compare(tick, record);
    for (const auto &[first, last] : skipped_)
        if (tick >= first && tick <= last) {
            result_.skipped++;
            return;
        }

    // expected linker pair
    std::array<uint64_t, 2> expected{};
    bool zero = record.reset_zero || !record.stepped || !record.output.linker_defined;
    if (!record.stepped && !record.reset_zero && !record.has_alternative) {
        result_.missing++;
        std::snprintf(text, sizeof text, "tick %lld: no model step (no core tick seen)",
                      (long long)tick);
        error(text);
        return;
    }
    for (int half = 0; half < 2; half++)
        expected[half] = zero ? tsf::make_linker_frame(0, half, true)
                              : record.output.linker_frames[half];
    if (settings_.inject_error && !injected_ && tick > check_from_ + 40) {
        expected[1] ^= uint64_t(1) << 12;
        expected[1] = tsf::make_linker_frame(tsf::linker_frame_occupancy(expected[1]), true,
                                             tsf::linker_frame_flag(expected[1]));
        injected_ = true;
    }

    std::array<uint64_t, 2> alternative = expected;
    if (record.has_alternative && record.alternative.linker_defined)
        alternative = record.alternative.linker_frames;

    result_.linker_ticks++;
    if (record.linker.size() != 2) {
        result_.missing++;
        std::snprintf(text, sizeof text, "tick %lld: %zu linker frames started in this tick",
                      (long long)tick, record.linker.size());
        error(text);
    } else {
        for (int half = 0; half < 2; half++) {
            const auto &[frame, good] = record.linker[half];
            if (settings_.flagged_free && good && frame.flag) {
                result_.flagged_free++;
                continue;
            }
            if (!good) result_.crc_errors++;
            LinkerFrame want  = linker_frame_fields(Bits128{expected[half], 0});
            LinkerFrame other = linker_frame_fields(Bits128{alternative[half], 0});
            if ((frame != want && frame != other) || !good) {
                result_.mismatches++;
                std::snprintf(text, sizeof text,
                              "tick %lld linker %d: got %s%s, model %s%s", (long long)tick, half,
                              to_string(frame).c_str(), good ? "" : " (bad CRC)",
                              to_string(want).c_str(), zero ? " (empty pipeline)" : "");
                error(text);
            }
        }
        if (record.linker[0].first.flag) result_.flagged++;
        if (record.linker[0].first.occupancy || record.linker[1].first.occupancy) {
            result_.nonzero_linker++;
            if (record.linker[0].first.occupancy != record.linker[1].first.occupancy)
                result_.half_differ++;
            bool flagged = record.linker[0].first.flag || record.linker[1].first.flag;
            if (!zero && !(settings_.flagged_free && flagged)) measure_latency(tick, record);
        }
    }

    // momentum lanes
    result_.momentum_ticks++;
    bool axial = settings_.config.image == tsf::Image::axial;
    for (int lane = 0; lane < 4; lane++) {
        tsf::LaneFrame want;
        bool momentum_zero = record.reset_zero || !record.output.momentum_defined;
        if (!momentum_zero) {
            want = record.output.momentum_frames[lane];
        } else {
            uint8_t field = uint8_t(0x80 | ((record.probe.local_tick - tsf::momentum_latency) & 0x7F));
            want = tsf::make_lane_frame(0, field);
            if (!axial) want.crc ^= 0xFF;
        }
        Bits128 want_bits;
        want_bits.high = want.hits >> 48;
        want_bits.low  = (want.hits << 16) | (uint64_t(want.tick) << 8) | want.crc;

        Bits128 other_bits = want_bits;
        if (record.has_alternative && record.alternative.momentum_defined) {
            const tsf::LaneFrame &other = record.alternative.momentum_frames[lane];
            other_bits.high = other.hits >> 48;
            other_bits.low  = (other.hits << 16) | (uint64_t(other.tick) << 8) | other.crc;
        }
        const auto &frames = record.momentum[lane];
        if (frames.size() != 1) {
            result_.missing++;
            std::snprintf(text, sizeof text, "tick %lld: %zu momentum frames on lane %d",
                          (long long)tick, frames.size(), lane);
            error(text);
            continue;
        }
        // only a frame with a good CRC is excused by its flag, as on the linker link
        bool good = record.momentum_good[lane][0];
        if (!good) result_.crc_errors++;
        if (good && settings_.flagged_free && momentum_frame_fields(frames[0]).flag) continue;
        if ((frames[0] != want_bits && frames[0] != other_bits) || !good) {
            result_.mismatches++;
            std::snprintf(text, sizeof text, "tick %lld momentum %d: got %s%s, model %s%s",
                          (long long)tick, lane, to_string(momentum_frame_fields(frames[0])).c_str(),
                          good ? "" : " (bad CRC)", to_string(momentum_frame_fields(want_bits)).c_str(),
                          momentum_zero ? " (empty pipeline)" : "");
            error(text);
        }
    }

    // keep a short history for the latency search
    for (auto it = records_.begin(); it != records_.end() && it->first < tick - 64;)
        it = records_.erase(it);
}

// The linker frame carries no tick number, so its latency is found by
// searching the model's frames of nearby ticks for the one it matches.
void Bench::measure_latency(int64_t tick, const TickRecord &record) {
    int64_t match = 0;
    int     count = 0;
    for (int64_t other = tick - 8; other <= tick + 8; other++) {
        auto found = records_.find(other);
        if (found == records_.end() || !found->second.stepped ||
            !found->second.output.linker_defined || found->second.reset_zero)
            continue;
        const auto &frames = found->second.output.linker_frames;
        if (tsf::linker_frame_occupancy(frames[0]) == record.linker[0].first.occupancy &&
            tsf::linker_frame_occupancy(frames[1]) == record.linker[1].first.occupancy) {
            match = other;
            count++;
        }
    }
    if (count != 1) return;
    int latency = int(tsf::linker_latency + tick - match);
    result_.latency[latency]++;
    result_.latency_seen++;
    if (latency != tsf::linker_latency) result_.latency_wrong++;
}

}  // namespace tb
