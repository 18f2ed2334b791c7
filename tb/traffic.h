// =============================================================================
// traffic.h : hit maps per sampled tick and table contents
// =============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <vector>

#include "tsf_model.h"
#include "tsf_tracks.h"

namespace tb {

using LaneHits = std::array<uint64_t, tsf::lanes>;

struct PlacedTrack {
    int    superlayer;
    double position;     // pivot layer x, cell widths
    double slope;
    double event_time;   // absolute sampled ticks
};

class Traffic {
public:
    explicit Traffic(const tsf::Config &config);

    // generated run whose sampled tick 0 is first_tick
    void add_run(const tsf::GeneratorSettings &settings, int64_t first_tick);
    void add_track(const PlacedTrack &track);
    void add_noise(int64_t first_tick, int64_t last_tick, double per_wire, uint64_t seed);
    void add_hit(int64_t tick, int superlayer, int wire) { set_hit(tick, superlayer, wire); }

    LaneHits hits(int64_t sampled);
    int64_t  last_busy_tick() const { return last_busy_; }
    size_t   truth_tracks() const { return truth_; }

    const tsf::Sizes &sizes() const { return sizes_; }

private:
    void set_hit(int64_t tick, int superlayer, int wire);

    tsf::Config config_;
    tsf::Sizes  sizes_;
    std::map<int64_t, LaneHits> extra_;
    std::vector<std::pair<int64_t, std::shared_ptr<tsf::TrackRun>>> runs_;
    int64_t last_busy_ = 0;
    size_t  truth_ = 0;
};

}  // namespace tb
