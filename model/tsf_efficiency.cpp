// =============================================================================
// tsf_efficiency.cpp : occupancy efficiency of generated tracks
// =============================================================================

#include "tsf_model.h"
#include "tsf_tracks.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

using namespace tsf;

static int usage()
{
    std::fprintf(stderr,
                 "usage: tsf_efficiency --weight FILE --calibration FILE [--image stereo|axial]\n"
                 "       [--extra-groups N] [--tracks N] [--seed N] [--drop P] [--background R]\n"
                 "       [--dead F] [--angle DEG] [--spacing TICKS] [--window HALF_TICKS] [--target E]\n"
                 "       [--dump MISSES] [--by-supercell 1]\n");
    return 2;
}

int main(int argc, char** argv)
{
    GeneratorSettings settings;
    std::string weight_path, calibration_path;
    long tracks = 100000;
    int window = 0;
    double target = -1;
    int dump = 0;
    bool by_supercell = false;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (i + 1 >= argc) return usage();
        const std::string value = argv[++i];
        const double number = std::atof(value.c_str());
        if (arg == "--weight") weight_path = value;
        else if (arg == "--calibration") calibration_path = value;
        else if (arg == "--image") {
            if (value == "axial") settings.config.image = Image::axial;
            else if (value == "stereo") settings.config.image = Image::stereo;
            else return usage();
        }
        else if (arg == "--extra-groups") settings.config.extra_groups = static_cast<int>(number);
        else if (arg == "--tracks") tracks = static_cast<long>(number);
        else if (arg == "--seed") settings.seed = std::strtoull(value.c_str(), nullptr, 10);
        else if (arg == "--drop") settings.drop = number;
        else if (arg == "--background") settings.background = number;
        else if (arg == "--dead") settings.dead_fraction = number;
        else if (arg == "--angle") settings.angle = number;
        else if (arg == "--spacing") settings.spacing = static_cast<int>(number);
        else if (arg == "--window") window = static_cast<int>(number);
        else if (arg == "--target") target = number;
        else if (arg == "--dump") dump = static_cast<int>(number);
        else if (arg == "--by-supercell") by_supercell = number != 0;
        else return usage();
    }
    std::string error;
    if (weight_path.empty() || calibration_path.empty() || tracks <= 0) return usage();
    if (!config_valid(settings.config, &error)) {
        std::fprintf(stderr, "tsf_efficiency: %s\n", error.c_str());
        return 1;
    }
    settings.mask_dead = true;
    settings.tracks_per_event = superlayers;
    settings.events = static_cast<int>((tracks + superlayers - 1) / superlayers);

    Model model(settings.config);
    if (!model.load_weight_table(weight_path, &error) || !model.load_calibration_table(calibration_path, &error)) {
        std::fprintf(stderr, "tsf_efficiency: %s\n", error.c_str());
        return 1;
    }
    model.set_probes_enabled(false);

    const TrackRun run(settings);
    for (const auto& wire : run.dead_wires()) model.set_wire_mask(wire.first, wire.second, true);

    // run the board, sampled tick S read in local tick S + 4
    std::vector<uint32_t> occupancy(static_cast<size_t>(2 * run.ticks()), 0);
    long bad_crc = 0;
    TickInput input;
    TickOutput output;
    const int64_t last_local = run.ticks() + buffer_read_delay;
    for (int64_t local = buffer_read_delay; local < last_local; ++local) {
        const int64_t sampled = local - buffer_read_delay;
        input = TickInput{};
        input.local_tick = static_cast<uint32_t>(local);
        const auto frames = run.frames(sampled);
        for (int lane = 0; lane < lanes; ++lane)
            input.lanes[lane / lanes_per_link][lane % lanes_per_link] =
                lane_entry_from_frame(frames[lane], static_cast<uint32_t>(sampled));
        model.step(input, output);
        const int64_t aligned = local - linker_latency;
        if (!output.linker_defined || aligned < 0) continue;
        for (int half = 0; half < 2; ++half) {
            const uint64_t frame = output.linker_frames[half];
            if (!linker_frame_crc_ok(frame) || linker_frame_half(frame) != (half == 1)) ++bad_crc;
            occupancy[static_cast<size_t>(2 * aligned + half)] = linker_frame_occupancy(frame);
        }
    }

    // right occupancy per track, with looser windows for reference
    const int windows = 5;
    std::vector<long> found(windows, 0);
    long counted = 0;
    std::vector<long> supercell_found(supercells_per_layer, 0), supercell_counted(supercells_per_layer, 0);
    for (const TruthTrack& t : run.truth()) {
        const int bit = t.superlayer * supercells_per_layer + t.supercell;
        const int64_t limit = 2 * run.ticks() - 2 * linker_latency;
        if (t.event_half_tick + windows >= limit) continue;
        ++counted;
        ++supercell_counted[static_cast<size_t>(t.supercell)];
        for (int w = 0; w < windows; ++w) {
            bool hit = false;
            for (int64_t h = t.event_half_tick - w; h <= t.event_half_tick + w; ++h)
                if (h >= 0 && ((occupancy[static_cast<size_t>(h)] >> bit) & 1)) hit = true;
            if (hit) {
                ++found[static_cast<size_t>(w)];
                if (w == window) ++supercell_found[static_cast<size_t>(t.supercell)];
            } else if (w == window && dump > 0) {
                --dump;
                std::printf("miss: event %d superlayer %d group %d supercell %d half tick %lld "
                            "time %.3f position %.3f slope %.3f\n", t.event, t.superlayer, t.group,
                            t.supercell, static_cast<long long>(t.event_half_tick), t.event_time,
                            t.position, t.slope);
            }
        }
    }

    // supercells set near an event that hold no track of it
    long ghost_bits = 0;
    for (int event = 0; event < settings.events; ++event) {
        uint32_t truth_bits = 0;
        for (int sl = 0; sl < superlayers; ++sl) {
            const TruthTrack& t = run.truth()[static_cast<size_t>(event * superlayers + sl)];
            truth_bits |= 1u << (t.superlayer * supercells_per_layer + t.supercell);
        }
        const int64_t first = 2 * (settings.lead_in + static_cast<int64_t>(event) * settings.spacing) - 4;
        uint32_t seen = 0;
        for (int64_t h = first; h < first + 2 * settings.spacing; ++h)
            if (h >= 0 && h < static_cast<int64_t>(occupancy.size())) seen |= occupancy[static_cast<size_t>(h)];
        ghost_bits += __builtin_popcount(seen & ~truth_bits);
    }

    std::printf("image %s extra_groups %d seed %llu tracks %ld drop %g background %g dead %g angle %g\n",
                settings.config.image == Image::axial ? "axial" : "stereo", settings.config.extra_groups,
                static_cast<unsigned long long>(settings.seed), counted, settings.drop, settings.background,
                settings.dead_fraction, settings.angle);
    for (int w = 0; w < windows; ++w) {
        const double p = static_cast<double>(found[static_cast<size_t>(w)]) / counted;
        std::printf("window +-%d half ticks: %ld of %ld, efficiency %.5f +- %.5f%s\n", w,
                    found[static_cast<size_t>(w)], counted, p, std::sqrt(p * (1 - p) / counted),
                    w == window ? "  (right occupancy)" : "");
    }

    // right occupancy by supercell, all superlayers together
    if (by_supercell) {
        const int groups = run.sizes().groups_per_superlayer;
        for (int s = 0; s < supercells_per_layer; ++s) {
            int first = groups, last = -1;
            for (int g = 0; g < groups; ++g) {
                if (supercell_of_group(g, groups) != s) continue;
                first = std::min(first, g);
                last = std::max(last, g);
            }
            const long n = supercell_counted[static_cast<size_t>(s)];
            const double p = n ? static_cast<double>(supercell_found[static_cast<size_t>(s)]) / n : 0.0;
            std::printf("supercell %d, groups %d to %d: %ld of %ld, efficiency %.5f +- %.5f\n", s, first, last,
                        supercell_found[static_cast<size_t>(s)], n, p, n ? std::sqrt(p * (1 - p) / n) : 0.0);
        }
    }
    std::printf("ghost supercells per event %.4f, linker frames with bad CRC or half bit %ld\n",
                static_cast<double>(ghost_bits) / settings.events, bad_crc);
    const double efficiency = static_cast<double>(found[static_cast<size_t>(window)]) / counted;
    if (bad_crc) return 1;
    if (target >= 0) {
        const bool pass = efficiency >= target;
        std::printf("target %.3f: %s\n", target, pass ? "met" : "MISSED");
        return pass ? 0 : 1;
    }
    return 0;
}
