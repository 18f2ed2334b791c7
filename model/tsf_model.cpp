// =============================================================================
// tsf_model.cpp : segment finder tick model
// =============================================================================

#include "tsf_model.h"

#include <algorithm>
#include <cstdio>
#include <fstream>

namespace tsf {

// -----------------------------------------------------------------------------
// Sizes and geometry
// -----------------------------------------------------------------------------
Sizes sizes_of(const Config& config)
{
    Sizes sizes;
    sizes.groups_per_superlayer = config.image == Image::axial ? 30 : 34 + config.extra_groups;
    sizes.wires_per_layer       = sizes.groups_per_superlayer + 2;
    sizes.wires_per_superlayer  = layers * sizes.wires_per_layer;
    sizes.wires                 = superlayers * sizes.wires_per_superlayer;
    sizes.engines               = superlayers * sizes.groups_per_superlayer;
    return sizes;
}

bool config_valid(const Config& config, std::string* error)
{
    const bool good = config.extra_groups == 0 ||
                      (config.extra_groups == 2 && config.image == Image::stereo);
    if (!good && error)
        *error = "extra_groups must be 0, or 2 in the stereo image";
    return good;
}

const std::array<GroupCell, cells_per_group>& group_cells()
{
    static const std::array<GroupCell, cells_per_group> cells = {{
        {0,  1,  1.0},      // cell 0
        {1,  0,  0.5},      // cell 1
        {3, -1, -0.5},      // cell 2
        {0,  0,  0.0},      // cell 3
        {2,  0,  0.0},      // cell 4, pivot
        {1, -1, -0.5},      // cell 5
        {3,  0,  0.5},      // cell 6
        {0, -1, -1.0},      // cell 7
    }};
    return cells;
}

int group_cell_wire(const Sizes& sizes, int group, int cell)
{
    const GroupCell& c = group_cells()[cell];
    return c.layer * sizes.wires_per_layer + group + 1 + c.wire_offset;
}

double wire_position(int layer, int cell) { return cell + ((layer & 1) ? 0.5 : 0.0); }

double layer_height(int layer) { return layer * 0.86602540378443864676; }

int supercell_of_group(int group, int groups) { return (group * supercells_per_layer) / groups; }

int cell_index_in_supercell(int group, int groups)
{
    const int supercell = supercell_of_group(group, groups);
    const int first = (supercell * groups + supercells_per_layer - 1) / supercells_per_layer;
    return group - first;
}

int link_of_wire(int superlayer) { return superlayer; }
int lane_of_wire(int wire) { return wire / hit_bits; }
int bit_of_wire(int wire) { return wire % hit_bits; }

// -----------------------------------------------------------------------------
// Frames
// -----------------------------------------------------------------------------
uint8_t lane_frame_crc(uint64_t hits, uint8_t tick)
{
    uint8_t crc = 0xFF;
    auto shift = [&crc](int bit) {
        const int feedback = ((crc >> 7) & 1) ^ bit;
        crc = static_cast<uint8_t>(crc << 1);
        if (feedback) crc ^= 0x07;
    };
    for (int i = 63; i >= 0; --i) shift(static_cast<int>((hits >> i) & 1));
    for (int i = 7; i >= 0; --i) shift((tick >> i) & 1);
    return crc;
}

LaneFrame make_lane_frame(uint64_t hits, uint8_t tick)
{
    LaneFrame frame;
    frame.hits = hits;
    frame.tick = tick;
    frame.crc  = lane_frame_crc(hits, tick);
    return frame;
}

bool lane_frame_crc_ok(const LaneFrame& frame)
{
    return lane_frame_crc(frame.hits, frame.tick) == frame.crc;
}

std::string lane_frame_hex(const LaneFrame& frame)
{
    char text[21];
    std::snprintf(text, sizeof text, "%016llx%02x%02x",
                  static_cast<unsigned long long>(frame.hits), frame.tick, frame.crc);
    return text;
}

static int hex_digit(char c)
{
    if (c >= '0' && c <= '9') return c - '0';
    if (c >= 'a' && c <= 'f') return c - 'a' + 10;
    if (c >= 'A' && c <= 'F') return c - 'A' + 10;
    return -1;
}

bool parse_lane_frame_hex(const std::string& text, LaneFrame* frame)
{
    if (text.size() != 20) return false;
    uint64_t hits = 0;
    unsigned tail = 0;
    for (size_t i = 0; i < 20; ++i) {
        const int d = hex_digit(text[i]);
        if (d < 0) return false;
        if (i < 16) hits = (hits << 4) | static_cast<uint64_t>(d);
        else tail = (tail << 4) | static_cast<unsigned>(d);
    }
    frame->hits = hits;
    frame->tick = static_cast<uint8_t>(tail >> 8);
    frame->crc  = static_cast<uint8_t>(tail & 0xFF);
    return true;
}

uint8_t linker_frame_crc(uint64_t bits_39_6)
{
    uint8_t crc = 0x3F;
    for (int i = 33; i >= 0; --i) {
        const int feedback = ((crc >> 5) & 1) ^ static_cast<int>((bits_39_6 >> i) & 1);
        crc = static_cast<uint8_t>((crc << 1) & 0x3F);
        if (feedback) crc ^= 0x03;
    }
    return crc;
}

uint64_t make_linker_frame(uint32_t occupancy, bool half, bool flag)
{
    const uint64_t upper = (static_cast<uint64_t>(occupancy) << 2) |
                           (static_cast<uint64_t>(half) << 1) | static_cast<uint64_t>(flag);
    return (upper << 6) | linker_frame_crc(upper);
}

bool linker_frame_crc_ok(uint64_t frame)
{
    return linker_frame_crc((frame >> 6) & ((1ULL << 34) - 1)) == (frame & 0x3F);
}

uint32_t linker_frame_occupancy(uint64_t frame) { return static_cast<uint32_t>(frame >> 8); }
bool     linker_frame_half(uint64_t frame) { return (frame >> 7) & 1; }
bool     linker_frame_flag(uint64_t frame) { return (frame >> 6) & 1; }

LaneEntry lane_entry_from_frame(const LaneFrame& frame, uint32_t sampled_tick, bool lane_locked)
{
    LaneEntry entry;
    entry.hits  = frame.hits;
    entry.valid = lane_locked && lane_frame_crc_ok(frame) &&
                  frame.tick == static_cast<uint8_t>(sampled_tick & 0xFF);
    return entry;
}

// -----------------------------------------------------------------------------
// Algorithm primitives
// -----------------------------------------------------------------------------
uint8_t counter_next(uint8_t counter, bool hit)
{
    return (counter == 0 || counter == 3) ? static_cast<uint8_t>(hit) : static_cast<uint8_t>(counter + 1);
}

int pattern_layers_hit(uint16_t pattern)
{
    int mask = 0;
    for (int c = 0; c < cells_per_group; ++c)
        if ((pattern >> (2 * c)) & 3) mask |= 1 << group_cells()[c].layer;
    return __builtin_popcount(static_cast<unsigned>(mask));
}

bool pattern_trigger(uint16_t pattern) { return pattern_layers_hit(pattern) >= 3; }

CalibrationWord decode_calibration(uint16_t word)
{
    CalibrationWord cal;
    const int raw = (word >> 5) & 0xF;
    cal.position = raw >= 8 ? raw - 16 : raw;
    cal.t0       = (word >> 2) & 0x7;
    cal.delta_t  = word & 0x3;
    return cal;
}

uint16_t encode_calibration(const CalibrationWord& word)
{
    return static_cast<uint16_t>(((word.position & 0xF) << 5) | ((word.t0 & 0x7) << 2) |
                                 (word.delta_t & 0x3));
}

bool read_table_file(const std::string& path, int digits, std::vector<uint16_t>* words,
                     std::string* error)
{
    auto fail = [&](const std::string& why) {
        if (error) *error = path + ": " + why;
        return false;
    };
    std::ifstream in(path);
    if (!in) return fail("cannot open");
    const unsigned limit = digits == 1 ? 0x3 : 0x1FF;
    words->assign(0, 0);
    words->reserve(table_words);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        ++number;
        const size_t comment = line.find("//");
        if (comment != std::string::npos) line.erase(comment);
        line.erase(std::remove_if(line.begin(), line.end(),
                                  [](char c) { return c == ' ' || c == '\t' || c == '\r'; }),
                   line.end());
        if (line.empty()) continue;
        if (static_cast<int>(line.size()) > digits)
            return fail("line " + std::to_string(number) + ": more than " +
                        std::to_string(digits) + " hex digits");
        unsigned value = 0;
        for (char c : line) {
            const int d = hex_digit(c);
            if (d < 0) return fail("line " + std::to_string(number) + ": not hex");
            value = (value << 4) | static_cast<unsigned>(d);
        }
        if (value > limit) return fail("line " + std::to_string(number) + ": value out of range");
        if (words->size() == table_words) return fail("more than 65536 words");
        words->push_back(static_cast<uint16_t>(value));
    }
    if (words->size() != table_words)
        return fail("holds " + std::to_string(words->size()) + " words, expected 65536");
    return true;
}

uint32_t table_crc(const std::vector<uint16_t>& words, int bits)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (uint16_t word : words)
        for (int i = 0; i < bits; ++i) {
            const uint32_t feedback = (crc ^ (static_cast<uint32_t>(word) >> i)) & 1u;
            crc = (crc >> 1) ^ (feedback ? 0xEDB88320u : 0u);
        }
    return ~crc;
}

bool table_file_crc(const std::string& path, int digits, int bits, uint32_t* crc, std::string* error)
{
    std::vector<uint16_t> words;
    if (!read_table_file(path, digits, &words, error)) return false;
    *crc = table_crc(words, bits);
    return true;
}

// -----------------------------------------------------------------------------
// Model state
// -----------------------------------------------------------------------------
namespace {

constexpr int ring = 64;
constexpr int pending_ring = 16;

int slot(int64_t index, int size) { return static_cast<int>(((index % size) + size) % size); }

struct Window {
    bool     active = false;
    int      age = 0;
    int64_t  start = 0;
    int      best_weight = 0;
    uint16_t best_pattern = 0;
    int      best_offset = 0;
};

struct Alignment {
    bool    valid = false;
    int     weight = 0;
    int     position = 0;
    int64_t first = 0;
    int64_t last = 0;
};

struct Reducer {
    unsigned record = 0;        // D[11:0]
    bool     active = false;
    int      age = 0;
    int      held = 0;

    bool step(int v)
    {
        record = (record << 1) & 0xFFF;
        if (active) {
            ++age;
            if (age == occupancy_window) active = false;
        }
        if (!active) {
            if (v > 0) {
                active = true;
                age = 0;
                held = v;
                record |= 1;
            }
        } else if (v > held) {
            record &= ~(((1u << (age + 1)) - 1) & ~1u);
            age = 0;
            held = v;
            record |= 1;
        } else if (v == held) {
            record |= 1;
        }
        return (record >> 11) & 1;
    }
};

}  // namespace

struct Model::State {
    bool probes = true;

    std::vector<uint8_t>  masks;
    std::vector<uint8_t>  weight_table;
    std::vector<uint16_t> calibration_table;

    std::vector<int> engine_supercell;
    std::vector<int> engine_cell_index;
    std::vector<std::array<int, cells_per_group>> engine_wires;
    std::vector<int> wire_link;
    std::vector<int> wire_lane;
    std::vector<int> wire_bit;

    // pipeline
    bool    started = false;
    int64_t base = 0;
    int64_t index = 0;
    std::vector<uint8_t>  counters;
    std::vector<uint16_t> pattern_ring;     // by sampled tick
    std::vector<uint8_t>  lookup_ring;      // by sampled tick, read in S + 6
    std::array<uint8_t, ring> base_flag_ring{};
    std::array<uint8_t, ring> access_ring{};
    std::vector<Window> windows;
    std::array<std::vector<Segment>, pending_ring> pending;
    std::vector<Alignment> alignments;
    std::array<Reducer, supercells> reducers{};
    std::array<uint32_t, ring> occupancy_ring{};   // by half tick
    std::vector<uint8_t> momentum_ring;            // by aligned tick

    void clear(const Sizes& sizes)
    {
        started = false;
        base = 0;
        index = 0;
        counters.assign(sizes.wires, 0);
        pattern_ring.assign(static_cast<size_t>(ring) * sizes.engines, 0);
        lookup_ring.assign(static_cast<size_t>(ring) * sizes.engines, 0);
        base_flag_ring.fill(1);
        access_ring.fill(0);
        windows.assign(sizes.engines, Window{});
        for (auto& list : pending) list.clear();
        alignments.assign(sizes.engines, Alignment{});
        reducers.fill(Reducer{});
        occupancy_ring.fill(0);
        momentum_ring.assign(static_cast<size_t>(ring) * supercells, 0);
    }

    bool flag_of(int64_t sampled) const
    {
        return base_flag_ring[slot(sampled, ring)] || access_ring[slot(sampled + 6, ring)] ||
               access_ring[slot(sampled + 7, ring)];
    }
};

Model::Model(const Config& config)
    : config_(config), sizes_(sizes_of(config)), state_(new State)
{
    State& st = *state_;
    st.masks.assign(sizes_.wires, 0);
    st.weight_table.assign(table_words, 0);
    st.calibration_table.assign(table_words, 0);

    const int groups = sizes_.groups_per_superlayer;
    for (int e = 0; e < sizes_.engines; ++e) {
        const int superlayer = e / groups;
        const int group = e % groups;
        st.engine_supercell.push_back(superlayer * supercells_per_layer +
                                      supercell_of_group(group, groups));
        st.engine_cell_index.push_back(cell_index_in_supercell(group, groups));
        std::array<int, cells_per_group> wires{};
        for (int c = 0; c < cells_per_group; ++c)
            wires[c] = superlayer * sizes_.wires_per_superlayer + group_cell_wire(sizes_, group, c);
        st.engine_wires.push_back(wires);
    }
    for (int w = 0; w < sizes_.wires; ++w) {
        const int superlayer = w / sizes_.wires_per_superlayer;
        const int local = w % sizes_.wires_per_superlayer;
        st.wire_link.push_back(link_of_wire(superlayer));
        st.wire_lane.push_back(lane_of_wire(local));
        st.wire_bit.push_back(bit_of_wire(local));
    }
    st.clear(sizes_);
}

Model::Model(const Model& other)
    : config_(other.config_), sizes_(other.sizes_), state_(new State(*other.state_)) {}

Model& Model::operator=(const Model& other)
{
    if (this != &other) {
        config_ = other.config_;
        sizes_ = other.sizes_;
        state_.reset(new State(*other.state_));
    }
    return *this;
}

Model::Model(Model&&) noexcept = default;
Model& Model::operator=(Model&&) noexcept = default;
Model::~Model() = default;

void Model::reset() { state_->clear(sizes_); }

void Model::set_probes_enabled(bool enabled) { state_->probes = enabled; }

void Model::set_wire_mask(int superlayer, int wire, bool masked)
{
    if (superlayer < 0 || superlayer >= superlayers || wire < 0 || wire >= sizes_.wires_per_superlayer)
        return;
    state_->masks[superlayer * sizes_.wires_per_superlayer + wire] = masked;
}

bool Model::wire_mask(int superlayer, int wire) const
{
    if (superlayer < 0 || superlayer >= superlayers || wire < 0 || wire >= sizes_.wires_per_superlayer)
        return false;
    return state_->masks[superlayer * sizes_.wires_per_superlayer + wire];
}

void Model::clear_wire_masks() { std::fill(state_->masks.begin(), state_->masks.end(), 0); }

void Model::set_weight(uint16_t pattern, uint8_t weight) { state_->weight_table[pattern] = weight & 3; }

void Model::set_calibration(uint16_t pattern, uint16_t word)
{
    state_->calibration_table[pattern] = word & 0x1FF;
}

uint8_t  Model::weight(uint16_t pattern) const { return state_->weight_table[pattern]; }
uint16_t Model::calibration(uint16_t pattern) const { return state_->calibration_table[pattern]; }

bool Model::load_weight_table(const std::string& path, std::string* error)
{
    std::vector<uint16_t> words;
    if (!read_table_file(path, 1, &words, error)) return false;
    for (int i = 0; i < table_words; ++i) state_->weight_table[i] = static_cast<uint8_t>(words[i]);
    return true;
}

bool Model::load_calibration_table(const std::string& path, std::string* error)
{
    std::vector<uint16_t> words;
    if (!read_table_file(path, 3, &words, error)) return false;
    state_->calibration_table = words;
    return true;
}

TickOutput Model::step(const TickInput& input)
{
    TickOutput output;
    step(input, output);
    return output;
}

// -----------------------------------------------------------------------------
// One local tick
// -----------------------------------------------------------------------------
void Model::step(const TickInput& input, TickOutput& output)
{
    State& st = *state_;
    const int engines = sizes_.engines;
    if (!st.started) {
        st.started = true;
        st.base = input.local_tick;
    }
    const int64_t k = st.index;
    const int64_t sampled = k - buffer_read_delay;
    const int64_t base = st.base;

    // tick flag inputs
    bool flag = input.tick_unconfirmed || input.substitute_clock;
    for (int l = 0; l < links; ++l) {
        flag = flag || input.link_lost[l];
        for (int lane = 0; lane < lanes_per_link; ++lane) {
            const bool wired = lane * hit_bits < sizes_.wires_per_superlayer;
            flag = flag || (wired && !input.lanes[l][lane].valid);
        }
    }
    st.base_flag_ring[slot(sampled, ring)] = flag;
    st.access_ring[slot(k, ring)] = input.table_access;

    // formatter and counters
    for (int w = 0; w < sizes_.wires; ++w) {
        const int l = st.wire_link[w];
        const LaneEntry& entry = input.lanes[l][st.wire_lane[w]];
        const bool hit = !input.link_lost[l] && entry.valid && !st.masks[w] &&
                         ((entry.hits >> st.wire_bit[w]) & 1);
        st.counters[w] = counter_next(st.counters[w], hit);
    }
    uint16_t* patterns = &st.pattern_ring[static_cast<size_t>(slot(sampled, ring)) * engines];
    for (int e = 0; e < engines; ++e) {
        uint16_t pattern = 0;
        for (int c = 0; c < cells_per_group; ++c)
            pattern |= static_cast<uint16_t>(st.counters[st.engine_wires[e][c]] << (2 * c));
        patterns[e] = pattern;
    }

    // weight lookup of P(L - 6)
    {
        const int s = slot(k - pattern_delay, ring);
        const uint16_t* looked = &st.pattern_ring[static_cast<size_t>(s) * engines];
        uint8_t* result = &st.lookup_ring[static_cast<size_t>(s) * engines];
        for (int e = 0; e < engines; ++e) result[e] = st.weight_table[looked[e]];
    }

    // best-pattern windows on S = L - 8
    const int64_t window_tick = k - weight_delay;
    const bool weights_blocked = st.access_ring[slot(k - 2, ring)] || st.access_ring[slot(k - 1, ring)];
    const uint16_t* window_patterns = &st.pattern_ring[static_cast<size_t>(slot(window_tick, ring)) * engines];
    const uint8_t* window_weights = &st.lookup_ring[static_cast<size_t>(slot(window_tick, ring)) * engines];
    std::vector<Segment>& emitted = st.pending[slot(window_tick, pending_ring)];
    emitted.clear();
    Probes& probes = output.probes;
    if (st.probes) {
        probes.weights.assign(engines, 0);
    }
    for (int e = 0; e < engines; ++e) {
        const uint16_t pattern = window_patterns[e];
        const bool trigger = pattern_trigger(pattern);
        const int weight = weights_blocked ? 0 : window_weights[e];
        if (st.probes) probes.weights[e] = static_cast<uint8_t>(weight);
        Window& win = st.windows[e];
        if (!win.active) {
            if (trigger) {
                win.active = true;
                win.age = 0;
                win.start = window_tick;
                win.best_weight = weight;
                win.best_pattern = pattern;
                win.best_offset = 0;
            }
        } else {
            ++win.age;
            if (weight > win.best_weight) {
                win.best_weight = weight;
                win.best_pattern = pattern;
                win.best_offset = win.age;
            }
        }
        if (win.active && win.age == 2) {
            win.active = false;
            if (win.best_weight > 0) {
                Segment segment;
                segment.engine = e;
                segment.best_tick = win.start + win.best_offset;
                segment.weight = win.best_weight;
                segment.pattern = win.best_pattern;
                emitted.push_back(segment);
            }
        }
    }

    // aligned read of half ticks 2N, 2N + 1
    const int64_t aligned = k - aligned_read_delay;
    const int64_t half0 = 2 * aligned;
    if (st.probes) {
        probes.aligned_weights.assign(engines, {0, 0});
        probes.aligned_positions.assign(engines, {0, 0});
    }
    std::array<std::array<int, 2>, supercells> supercell_max{};
    std::array<int, supercells> best_weight{};
    std::array<int, supercells> best_cell{};
    std::array<int, supercells> best_position{};
    const bool axial = config_.image == Image::axial;
    for (int e = 0; e < engines; ++e) {
        const Alignment& a = st.alignments[e];
        int presented[2] = {0, 0};
        for (int half = 0; half < 2; ++half) {
            const int64_t h = half0 + half;
            if (a.valid && h >= a.first && h <= a.last) presented[half] = a.weight;
        }
        const int sc = st.engine_supercell[e];
        supercell_max[sc][0] = std::max(supercell_max[sc][0], presented[0]);
        supercell_max[sc][1] = std::max(supercell_max[sc][1], presented[1]);
        if (st.probes) {
            for (int half = 0; half < 2; ++half) {
                probes.aligned_weights[e][half] = static_cast<uint8_t>(presented[half]);
                probes.aligned_positions[e][half] = static_cast<int8_t>(presented[half] ? a.position : 0);
            }
        }
        if (axial) {
            const int w = std::max(presented[0], presented[1]);
            if (w > best_weight[sc]) {
                best_weight[sc] = w;
                best_cell[sc] = st.engine_cell_index[e];
                best_position[sc] = a.position;
            }
        }
    }

    // calibrations of windows closed at L - 12
    const int64_t apply_tick = k - calibration_apply;
    std::vector<Segment>& arriving = st.pending[slot(apply_tick, pending_ring)];
    if (st.probes) probes.applied.clear();
    const int64_t next_read = half0 + 2;
    // a calibration read that overlapped table access is dropped
    bool calibration_blocked = false;
    for (int64_t back = 1; back <= 4; ++back)
        calibration_blocked = calibration_blocked || st.access_ring[slot(k - back, ring)];
    if (calibration_blocked) arriving.clear();
    for (const Segment& segment : arriving) {
        const uint16_t word = st.calibration_table[segment.pattern];
        const CalibrationWord cal = decode_calibration(word);
        const int64_t event = 2 * segment.best_tick - cal.t0;
        Alignment& a = st.alignments[segment.engine];
        const bool held = a.valid && a.last >= next_read;
        const bool load = !held || segment.weight > a.weight;
        if (load) {
            a.valid = true;
            a.weight = segment.weight;
            a.position = cal.position;
            a.first = event - cal.delta_t;
            a.last = event + cal.delta_t;
        }
        if (st.probes) {
            AppliedSegment applied;
            applied.segment = segment;
            applied.segment.best_tick += base;
            applied.calibration = word;
            applied.first = event - cal.delta_t + 2 * base;
            applied.last = event + cal.delta_t + 2 * base;
            applied.loaded = load;
            probes.applied.push_back(applied);
        }
    }
    arriving.clear();

    // supercell reducers
    std::array<uint32_t, 2> occupancy{};
    for (int sc = 0; sc < supercells; ++sc)
        for (int half = 0; half < 2; ++half)
            if (st.reducers[sc].step(supercell_max[sc][half])) occupancy[half] |= 1u << sc;
    st.occupancy_ring[slot(half0 - 11, ring)] = occupancy[0];
    st.occupancy_ring[slot(half0 - 10, ring)] = occupancy[1];

    // momentum words of N = L - 20
    uint8_t* words = &st.momentum_ring[static_cast<size_t>(slot(aligned, ring)) * supercells];
    for (int sc = 0; sc < supercells; ++sc) {
        words[sc] = 0;
        if (axial && best_weight[sc] > 0)
            words[sc] = static_cast<uint8_t>((best_weight[sc] << 6) | ((best_cell[sc] & 3) << 4) |
                                             (best_position[sc] & 0xF));
    }

    // linker frames of N = L - 32
    output.tick = base + k;
    {
        const int64_t n = k - linker_latency;
        output.linker_defined = n >= -buffer_read_delay;
        const bool tick_flag = st.flag_of(n);
        output.linker_frames[0] = make_linker_frame(st.occupancy_ring[slot(2 * n, ring)], false, tick_flag);
        output.linker_frames[1] = make_linker_frame(st.occupancy_ring[slot(2 * n + 1, ring)], true, tick_flag);
    }

    // momentum frames of N = L - 24
    {
        const int64_t n = k - momentum_latency;
        output.momentum_defined = n >= -buffer_read_delay;
        const uint8_t field = static_cast<uint8_t>((st.flag_of(n) ? 0x80 : 0) |
                                                   ((input.local_tick - momentum_latency) & 0x7F));
        const uint8_t* sent = &st.momentum_ring[static_cast<size_t>(slot(n, ring)) * supercells];
        for (int lane = 0; lane < links; ++lane) {
            uint64_t hits = 0;
            if (axial)
                for (int i = 0; i < supercells_per_layer; ++i)
                    hits |= static_cast<uint64_t>(sent[lane * supercells_per_layer + i]) << (8 * i);
            LaneFrame frame = make_lane_frame(hits, field);
            if (!axial) frame.crc = static_cast<uint8_t>(~frame.crc);
            output.momentum_frames[lane] = frame;
        }
    }

    // probes
    if (st.probes) {
        const int64_t pattern_tick = k - pattern_delay;
        const uint16_t* stable = &st.pattern_ring[static_cast<size_t>(slot(pattern_tick, ring)) * engines];
        probes.pattern_tick = base + pattern_tick;
        probes.patterns.assign(stable, stable + engines);
        probes.triggers.resize(engines);
        for (int e = 0; e < engines; ++e) probes.triggers[e] = pattern_trigger(stable[e]);
        probes.weight_tick = base + window_tick;
        probes.emitted = emitted;
        for (Segment& segment : probes.emitted) segment.best_tick += base;
        probes.aligned_tick = base + aligned;
        for (int sc = 0; sc < supercells; ++sc) probes.momentum_words[sc] = words[sc];
        probes.occupancy_half_tick = {2 * base + half0 - 11, 2 * base + half0 - 10};
        probes.occupancy = occupancy;
        probes.flag_tick = base + k - 7;
        probes.tick_flag = st.flag_of(k - 7);
    }

    ++st.index;
}

}  // namespace tsf
