// =============================================================================
// bench.h : top-level bench, expectations and scoreboard
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "device.h"
#include "frames.h"
#include "sinks.h"
#include "sources.h"
#include "traffic.h"
#include "tsf_model.h"

namespace tb {

// -----------------------------------------------------------------------------
// Expected level of a per-tick status bit, with tolerance windows
// -----------------------------------------------------------------------------
enum class Expect : uint8_t { low, high, either, any };  // any: free, may pulse

class Timeline {
public:
    explicit Timeline(Expect initial = Expect::low) : initial_(initial) {}
    void   set(int64_t first, int64_t last, Expect value);   // later calls win
    Expect at(int64_t tick) const;

private:
    struct Range {
        int64_t first, last;
        Expect  value;
    };
    Expect initial_;
    std::vector<Range> ranges_;
};

// -----------------------------------------------------------------------------
// Bench settings
// -----------------------------------------------------------------------------
struct BenchSettings {
    tsf::Config config;
    uint64_t    seed            = 1;
    int64_t     first_tick      = 40000;   // reference tick at start
    double      accept_rate     = 1.0 / 600.0;
    double      link_delay[4]   = {1.3, 1.6, 1.1, 1.5};  // ticks from sampling to frame start
    double      ppm[4]          = {0.0, 0.0, 0.0, 0.0};  // one master with the reference
    double      wander_ps[4]    = {600, 400, 800, 300};
    double      wander_ticks[4] = {900, 1300, 700, 1700};
    int64_t     reset_ticks     = 30;      // board reset held
    int64_t     settle_ticks    = 2300;    // lanes may train until then
    int         return_windows  = 0;       // monitor return delay, 0 keeps the reset value
    double      oscillator_ppm  = 30.0;    // board oscillator against the master
    bool        flagged_free    = false;   // frames that the design flags are not compared
    bool        inject_error    = false;   // corrupt one expected frame
    bool        self_step       = false;   // no core probes (netlist), step from the reference
    bool        model_probes    = false;   // model stage probes in every step record
    // Output frames belong to the local tick in which they start, and the
    // local tick begins six tx cycles after the reference mark. A run that
    // moves the local tick against the mark moves this boundary with it.
    double      frame_tick_offset_ps = 6 * TICK_PS / 20.0;
    // A core tick belongs to the reference tick in which it starts, less this
    // offset, for runs that put the local tick late against its mark.
    double      core_tick_offset_ps = 0;
};

// -----------------------------------------------------------------------------
// Bench
// -----------------------------------------------------------------------------
class Bench : public Source {
public:
    Bench(Device &device, const BenchSettings &settings);
    ~Bench() override;

    // stimulus
    Traffic        &traffic() { return traffic_; }
    tsf::Model     &model() { return *model_; }
    LinkSource     &link(int index) { return *links_[index]; }
    ReferenceSource &reference() { return *reference_; }
    void at_tick(int64_t tick, double fraction, std::function<void()> action);
    void set_wire_mask(int superlayer, int wire, bool masked, bool after_reset = false);
    void pulse_core_reset(int64_t tick, double fraction, int64_t length_cycles);
    void predict_without_reset(int64_t through);
    // core resets from any source, seen on the probe, restart the model
    void watch_core_reset(bool on) { watch_core_reset_ = on; }
    // board_reset_n low for the given ticks; expectations free until settled
    void pulse_board_reset(int64_t tick, int64_t ticks);

    // expectations, in sampled ticks
    Timeline &lane_valid(int lane) { return lane_valid_[lane]; }
    Timeline &link_lost(int link) { return link_lost_[link]; }
    Timeline &unconfirmed() { return unconfirmed_; }
    Timeline &substitute() { return substitute_; }
    Timeline &table_access() { return table_access_; }
    // table access set through CORE_CONTROL, which the shell probe does not see
    Timeline &register_table_access() { return register_table_access_; }
    int64_t   settle_tick() const { return settle_tick_; }
    int64_t   first_all_valid() const { return first_all_valid_; }
    int64_t   start_tick() const { return settings_.first_tick; }

    // link faults with their expected masks
    void stop_link_clock(int link, int64_t tick, int64_t ticks, int64_t relock_ticks);
    void drop_link_data(int link, int64_t tick, int64_t ticks, int64_t relock_ticks);
    // one CRC bit of the frame of a sampled tick flipped on a lane
    void corrupt_lane_crc(int lane, int64_t tick) { corrupt_crc_.insert({lane, tick}); }

    // checks from this reference tick on
    void check_from(int64_t tick) { check_from_ = tick; }
    void skip_compare(int64_t first, int64_t last) { skipped_.push_back({first, last}); }
    // core ticks may repeat, skip or carry another number inside these ticks
    void free_probes(int64_t first, int64_t last) { free_probes_.push_back({first, last}); }
    void run_until(int64_t tick);
    int64_t current_tick() const { return reference_->tick_of(double(now_)); }

    // results
    struct Result {
        uint64_t linker_ticks = 0, momentum_ticks = 0, mismatches = 0, probe_errors = 0;
        uint64_t missing = 0, crc_errors = 0, latency_seen = 0, latency_wrong = 0;
        uint64_t nonzero_linker = 0, half_differ = 0, flagged = 0, skipped = 0;
        uint64_t flagged_free = 0;
        std::map<int, uint64_t> latency;
        std::vector<std::string> messages;
        bool ok() const;
        std::string summary() const;
    };
    Result &result() { return result_; }
    void    error(const std::string &message);
    double  simulated_ticks() const;
    double  frame_offset_min() const { return frame_offset_min_; }
    double  frame_offset_max() const { return frame_offset_max_; }

    // per-tick view for directed checks
    struct TickRecord {
        bool have_probe = false;
        TickProbe probe;
        bool stepped = false;
        tsf::TickOutput output;
        bool reset_zero = false;
        bool has_alternative = false;     // pre-reset prediction, also accepted
        tsf::TickOutput alternative;
        std::vector<std::pair<LinkerFrame, bool>> linker;  // frame, CRC good
        std::vector<Bits128> momentum[4];
        std::vector<bool>    momentum_good[4];
    };
    const std::map<int64_t, TickRecord> &records() const { return records_; }

    // directed checks see every model step and every compared tick
    std::function<void(int64_t tick, const TickRecord &)> on_step;
    std::function<void(int64_t tick, const TickRecord &)> on_compare;
    // start of every linker frame after the mark of its tick, ps
    std::function<void(int64_t tick, double offset)> on_linker;
    // called after every evaluation of the design
    std::function<void(Time now)> on_eval;
    Time now() const { return now_; }

    void fire(Time now, int tag) override;

private:
    void step_model(int64_t tick, const TickProbe *probe);
    void self_step(int64_t tick);
    void compare_tick(int64_t tick);
    void observe_outputs(Time now);
    void measure_latency(int64_t tick, const TickRecord &record);
    bool resolve(const char *name, int index, int64_t sampled, Expect expect, bool dut,
                 bool &value);
    bool probes_free(int64_t tick) const;
    void core_reset_seen();

    Device        &device_;
    BenchSettings  settings_;
    Scheduler      scheduler_;
    InputPins      inputs_;
    OutputPins     outputs_;
    Traffic        traffic_;
    std::unique_ptr<tsf::Model> model_;

    std::unique_ptr<ReferenceSource> reference_;
    std::unique_ptr<LinkSource>      links_[4];
    std::unique_ptr<SquareClock>     oscillator_, rgmii_clock_;
    std::unique_ptr<SerialReceiver>  linker_receiver_, momentum_receiver_;
    std::vector<FrameHunter>         linker_hunter_, momentum_hunter_;

    Timeline lane_valid_[12];
    Timeline link_lost_[4];
    Timeline unconfirmed_;
    Timeline substitute_;
    Timeline table_access_;
    Timeline register_table_access_;
    std::vector<std::pair<int64_t, int64_t>> skipped_;
    std::vector<std::pair<int64_t, int64_t>> free_probes_;
    std::set<std::pair<int, int64_t>> corrupt_crc_;
    std::vector<uint32_t> mask_words_;
    struct Flip {
        bool value     = false;
        int  changes   = 0;
        bool in_window = false;
        bool known     = false;   // a defined level came before
    };
    std::map<std::pair<std::string, int>, Flip> flips_;

    std::vector<std::pair<Time, std::function<void()>>> actions_;
    std::map<int64_t, TickRecord> records_;
    Result  result_;
    Time    now_ = 0;
    int64_t settle_tick_;
    int64_t check_from_;
    int64_t compared_to_ = 0;
    int64_t last_step_ = -1;
    bool    reset_pending_ = false;
    bool    watch_core_reset_ = false;
    bool    core_held_ = false;
    int64_t reset_tick_ = -1;
    bool    injected_ = false;
    int64_t first_all_valid_ = -1;
    int64_t self_stepped_ = -1;
    double  frame_offset_min_ = 1e18, frame_offset_max_ = -1e18;
};

}  // namespace tb
