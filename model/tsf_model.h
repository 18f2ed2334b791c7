// =============================================================================
// tsf_model.h : bit-exact tick model of the segment finder core
// =============================================================================
//
// Model::step() is called once per local tick L. Its input holds what the core
// reads in that tick: the twelve lane entries of sampled tick S = L - 4, the
// link-lost flags and flag inputs that belong to S, and the table-access bit of
// tick L itself. Its output holds the frames that leave in tick L, the linker
// pair for aligned tick L - 32 and the momentum frames for L - 24, together
// with probes of the internal stages labelled by the tick they belong to.
//
// Probe ticks are a 64-bit count that starts at the local_tick of the first
// step after construction or reset and advances by one per step. A later jump
// of local_tick only changes the tick field of the momentum frames. Sampled
// ticks before the first step count as empty and flagged. Settings (masks,
// tables) take effect from the next step. A Model owns all of its state, so
// several can run side by side in one process.

#ifndef TSF_MODEL_H
#define TSF_MODEL_H

#include <array>
#include <cstdint>
#include <memory>
#include <string>
#include <vector>

namespace tsf {

// -----------------------------------------------------------------------------
// Board sizes and pipeline offsets
// -----------------------------------------------------------------------------
constexpr int superlayers           = 4;
constexpr int layers                = 4;
constexpr int links                 = 4;
constexpr int lanes_per_link        = 3;
constexpr int lanes                 = links * lanes_per_link;
constexpr int hit_bits              = 64;
constexpr int supercells_per_layer  = 8;
constexpr int supercells            = superlayers * supercells_per_layer;
constexpr int cells_per_group       = 8;
constexpr int table_words           = 65536;

constexpr int buffer_read_delay     = 4;
constexpr int pattern_delay         = 6;
constexpr int weight_delay          = 8;
constexpr int calibration_apply     = 12;
constexpr int aligned_read_delay    = 20;
constexpr int momentum_latency      = 24;
constexpr int linker_latency        = 32;
constexpr int occupancy_window      = 12;

enum class Image { stereo, axial };

struct Config {
    Image image       = Image::stereo;
    int   extra_groups = 0;             // 0, or 2 in the stereo image only
};

// Sizes derived from a configuration. Wire w of a superlayer is
// layer * wires_per_layer + cell, and board wire index is
// superlayer * wires_per_superlayer + w.
struct Sizes {
    int groups_per_superlayer;          // G
    int wires_per_layer;                // W = G + 2
    int wires_per_superlayer;           // 4W
    int wires;                          // 16W
    int engines;                        // 4G, engine e = superlayer * G + group
};

Sizes sizes_of(const Config& config);
bool  config_valid(const Config& config, std::string* error = nullptr);

// -----------------------------------------------------------------------------
// Pivot-group geometry
// -----------------------------------------------------------------------------
// Cell c of a group with pivot wire p = group + 1: layer, wire offset from p
// within that layer, and position offset from p in cell widths.
struct GroupCell {
    int    layer;
    int    wire_offset;
    double position_offset;
};

const std::array<GroupCell, cells_per_group>& group_cells();

int    group_cell_wire(const Sizes& sizes, int group, int cell);   // wire within the superlayer
double wire_position(int layer, int cell);                         // x in cell widths
double layer_height(int layer);                                    // y in cell widths
int    supercell_of_group(int group, int groups);                  // floor(8g / G)
int    cell_index_in_supercell(int group, int groups);
int    link_of_wire(int superlayer);                               // link l carries superlayer l
int    lane_of_wire(int wire);                                     // wire / 64
int    bit_of_wire(int wire);                                      // wire % 64

// -----------------------------------------------------------------------------
// Frames
// -----------------------------------------------------------------------------
// 80-bit lane frame of the input links and of the momentum link.
struct LaneFrame {
    uint64_t hits = 0;                  // bits 79:16
    uint8_t  tick = 0;                  // bits 15:8
    uint8_t  crc  = 0;                  // bits 7:0
};

uint8_t     lane_frame_crc(uint64_t hits, uint8_t tick);
LaneFrame   make_lane_frame(uint64_t hits, uint8_t tick);
bool        lane_frame_crc_ok(const LaneFrame& frame);
std::string lane_frame_hex(const LaneFrame& frame);                 // 20 hex digits, bit 79 first
bool        parse_lane_frame_hex(const std::string& text, LaneFrame* frame);

// 40-bit linker frame, held in bits 39:0.
uint8_t  linker_frame_crc(uint64_t bits_39_6);                     // CRC-6 over 34 bits
uint64_t make_linker_frame(uint32_t occupancy, bool half, bool flag);
bool     linker_frame_crc_ok(uint64_t frame);
uint32_t linker_frame_occupancy(uint64_t frame);
bool     linker_frame_half(uint64_t frame);
bool     linker_frame_flag(uint64_t frame);

// -----------------------------------------------------------------------------
// Algorithm primitives
// -----------------------------------------------------------------------------
uint8_t counter_next(uint8_t counter, bool hit);
int     pattern_layers_hit(uint16_t pattern);                      // layers with a non-zero cell
bool    pattern_trigger(uint16_t pattern);                         // at least three layers

struct CalibrationWord {
    int position;                       // signed, 1/16 cell, -8 to 7
    int t0;                             // half ticks, 0 to 7
    int delta_t;                        // half ticks, 0 to 3
};

CalibrationWord decode_calibration(uint16_t word);
uint16_t        encode_calibration(const CalibrationWord& word);

// Table file of 65,536 lines with `digits` hex digits each ($readmemh form,
// // comments and blank lines allowed).
bool read_table_file(const std::string& path, int digits, std::vector<uint16_t>* words,
                     std::string* error = nullptr);

// CRC-32 of IEEE 802.3 over table words in address order, each word fed least
// significant bit first, `bits` bits per word (2 weight, 9 calibration). This
// is the value of WEIGHT_CRC_c and CALIBRATION_CRC_c after a readback.
uint32_t table_crc(const std::vector<uint16_t>& words, int bits);
bool     table_file_crc(const std::string& path, int digits, int bits, uint32_t* crc,
                        std::string* error = nullptr);

// -----------------------------------------------------------------------------
// Tick input and output
// -----------------------------------------------------------------------------
// One lane entry as read from the alignment buffer. valid is set only when the
// tag matched S, the CRC was good and the lane was locked.
struct LaneEntry {
    uint64_t hits  = 0;
    bool     valid = false;
};

// Entry for a raw frame of sampled tick sampled_tick (tag and CRC check).
LaneEntry lane_entry_from_frame(const LaneFrame& frame, uint32_t sampled_tick,
                                bool lane_locked = true);

struct TickInput {
    uint32_t local_tick = 0;                                        // L, low 16 bits used
    std::array<std::array<LaneEntry, lanes_per_link>, links> lanes{}; // of S = L - 4
    std::array<bool, links> link_lost{};                            // of S
    bool tick_unconfirmed = false;                                  // of S, Section 9.3
    bool substitute_clock = false;                                  // of S, Section 9.3
    bool table_access     = false;                                  // during L
};

struct Segment {
    int      engine      = 0;
    int64_t  best_tick   = 0;           // sampled tick b
    int      weight      = 0;
    uint16_t pattern     = 0;
};

struct AppliedSegment {
    Segment         segment;
    uint16_t        calibration = 0;    // 9-bit word read for the pattern
    int64_t         first       = 0;    // aligned half ticks
    int64_t         last        = 0;
    bool            loaded      = false;
};

// Internal stages as seen in local tick L. Half ticks are numbered 2N and
// 2N + 1 for aligned tick N.
struct Probes {
    int64_t pattern_tick = 0;                   // L - 6
    std::vector<uint16_t> patterns;             // P(L - 6), per engine
    std::vector<uint8_t>  triggers;             // T(L - 6)

    int64_t weight_tick = 0;                    // L - 8
    std::vector<uint8_t>  weights;              // W(L - 8) as the engines use it
    std::vector<Segment>  emitted;              // windows closing at L - 8

    std::vector<AppliedSegment> applied;        // closed at L - 12, applied in L

    int64_t aligned_tick = 0;                   // L - 20
    std::vector<std::array<uint8_t, 2>> aligned_weights;   // per engine, halves 2N, 2N + 1
    std::vector<std::array<int8_t, 2>>  aligned_positions;
    std::array<uint8_t, supercells> momentum_words{};       // axial only, N = L - 20

    std::array<int64_t, 2>  occupancy_half_tick{};          // 2(L - 20) - 11, 2(L - 20) - 10
    std::array<uint32_t, 2> occupancy{};

    int64_t flag_tick = 0;                      // L - 7, the newest complete flag
    bool    tick_flag = false;
};

struct TickOutput {
    int64_t tick = 0;                           // model count of this step
    bool linker_defined   = false;              // aligned tick L - 32 was stepped
    std::array<uint64_t, 2> linker_frames{};    // first and second frame
    bool momentum_defined = false;              // aligned tick L - 24 was stepped
    std::array<LaneFrame, links> momentum_frames{};
    Probes probes;
};

// -----------------------------------------------------------------------------
// Model
// -----------------------------------------------------------------------------
class Model {
public:
    explicit Model(const Config& config);
    Model(const Model& other);
    Model& operator=(const Model& other);
    Model(Model&&) noexcept;
    Model& operator=(Model&&) noexcept;
    ~Model();

    const Config& config() const { return config_; }
    const Sizes&  sizes()  const { return sizes_; }

    // Clears the pipeline state and keeps masks and tables.
    void reset();

    // Wire masks, indexed by superlayer and wire within the superlayer.
    void set_wire_mask(int superlayer, int wire, bool masked);
    bool wire_mask(int superlayer, int wire) const;
    void clear_wire_masks();

    // Tables, one logical copy each.
    void     set_weight(uint16_t pattern, uint8_t weight);
    void     set_calibration(uint16_t pattern, uint16_t word);
    uint8_t  weight(uint16_t pattern) const;
    uint16_t calibration(uint16_t pattern) const;
    bool     load_weight_table(const std::string& path, std::string* error = nullptr);
    bool     load_calibration_table(const std::string& path, std::string* error = nullptr);

    // Probes cost time; a run that only needs the frames can turn them off.
    void set_probes_enabled(bool enabled);

    void       step(const TickInput& input, TickOutput& output);
    TickOutput step(const TickInput& input);

private:
    struct State;

    Config config_;
    Sizes  sizes_;
    std::unique_ptr<State> state_;
};

}  // namespace tsf

#endif
