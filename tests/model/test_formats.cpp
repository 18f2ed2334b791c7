// =============================================================================
// test_formats.cpp : frame CRCs, layouts, primitives and geometry
// =============================================================================

#include "bench.h"

#include <unistd.h>

#include <cmath>
#include <filesystem>
#include <fstream>
#include <random>

using namespace bench;

namespace {

std::string hex_of(uint64_t value, int digits)
{
    static const char* symbols = "0123456789ABCDEF";
    std::string text(static_cast<size_t>(digits), '0');
    for (int i = digits - 1; i >= 0; --i, value >>= 4)
        text[static_cast<size_t>(i)] = symbols[value & 0xF];
    return text;
}

std::string upper(std::string text)
{
    for (char& symbol : text)
        if (symbol >= 'a' && symbol <= 'f')
            symbol = static_cast<char>(symbol - 'a' + 'A');
    return text;
}

const tsf::Config builds[3] = {
    {tsf::Image::stereo, 0}, {tsf::Image::axial, 0}, {tsf::Image::stereo, 2}};

}  // namespace

// -----------------------------------------------------------------------------
// Lane frame CRC-8
// -----------------------------------------------------------------------------
TSF_TEST(crc8_reference_matches_catalog)
{
    // CRC-8/SMBUS check value validates the bitwise reference itself
    std::vector<int> bits;
    for (char symbol : std::string("123456789"))
        for (int i = 7; i >= 0; --i)
            bits.push_back((symbol >> i) & 1);
    expect_equal(crc_bits(bits, 8, 0x07, 0x00), 0xF4, "CRC-8/SMBUS check");
}

TSF_TEST(crc8_known_vectors)
{
    // "123456789" is exactly hits 0x3132333435363738 and tick 0x39
    expect_equal(tsf::lane_frame_crc(0x3132333435363738ull, 0x39), 0xFB, "crc of 123456789");
    expect_equal(tsf::lane_frame_crc(0, 0), 0x0F, "crc of 72 zero bits");
    expect_equal(tsf::lane_frame_crc(0x8000000000000001ull, 0xA5), 0x5C, "crc of end bits");
    expect_equal(reference_crc8(0x3132333435363738ull, 0x39), 0xFB, "reference crc");
}

TSF_TEST(crc8_random_against_reference)
{
    std::mt19937_64 random(7);
    for (int i = 0; i < 2000; ++i) {
        const uint64_t hits = random();
        const uint8_t tick = static_cast<uint8_t>(random());
        if (!expect_equal(tsf::lane_frame_crc(hits, tick), reference_crc8(hits, tick),
                          "crc of " + hex_of(hits, 16) + " " + hex_of(tick, 2)))
            break;
    }
}

TSF_TEST(crc8_frame_fields_and_errors)
{
    const tsf::LaneFrame frame = tsf::make_lane_frame(0x0123456789ABCDEFull, 0x5A);
    expect_equal(frame.hits, 0x0123456789ABCDEFull, "hits field");
    expect_equal(frame.tick, 0x5A, "tick field");
    expect_equal(frame.crc, reference_crc8(0x0123456789ABCDEFull, 0x5A), "crc field");
    expect_true(tsf::lane_frame_crc_ok(frame), "good frame accepted");

    for (int bit = 0; bit < 80; ++bit) {
        tsf::LaneFrame bad = frame;
        if (bit >= 16)
            bad.hits ^= uint64_t{1} << (bit - 16);
        else if (bit >= 8)
            bad.tick ^= static_cast<uint8_t>(1u << (bit - 8));
        else
            bad.crc ^= static_cast<uint8_t>(1u << bit);
        expect_true(!tsf::lane_frame_crc_ok(bad), "single error at frame bit " + describe(bit));
    }

    const tsf::LaneFrame zero{};
    expect_true(!tsf::lane_frame_crc_ok(zero), "all-zero frame rejected");
}

TSF_TEST(lane_frame_hex_bit_order)
{
    const tsf::LaneFrame frame = tsf::make_lane_frame(0x8000000000000001ull, 0xA5);
    expect_true(upper(tsf::lane_frame_hex(frame)) == "8000000000000001A55C",
                "hex is bit 79 first: " + tsf::lane_frame_hex(frame));

    tsf::LaneFrame parsed;
    expect_true(tsf::parse_lane_frame_hex("0123456789abcdef5a00", &parsed), "parse lower case");
    expect_equal(parsed.hits, 0x0123456789ABCDEFull, "parsed hits");
    expect_equal(parsed.tick, 0x5A, "parsed tick");
    expect_equal(parsed.crc, 0x00, "parsed crc");
    expect_true(!tsf::parse_lane_frame_hex("0123456789abcdef5a0", &parsed), "19 digits refused");
    expect_true(!tsf::parse_lane_frame_hex("0123456789abcdef5a0g", &parsed), "bad digit refused");
}

TSF_TEST(lane_entry_helper)
{
    const tsf::LaneFrame frame = tsf::make_lane_frame(0xF0F0ull, 0x34);
    tsf::LaneEntry entry = tsf::lane_entry_from_frame(frame, 0x1234);
    expect_true(entry.valid, "good frame with matching tag is valid");
    expect_equal(entry.hits, 0xF0F0ull, "entry hits");

    expect_true(!tsf::lane_entry_from_frame(frame, 0x1235).valid, "tag mismatch");
    expect_true(!tsf::lane_entry_from_frame(frame, 0x1234, false).valid, "lane not locked");
    tsf::LaneFrame bad = frame;
    bad.crc ^= 1;
    expect_true(!tsf::lane_entry_from_frame(bad, 0x1234).valid, "bad crc");
    expect_true(tsf::lane_entry_from_frame(tsf::make_lane_frame(1, 0x00), 0x100).valid,
                "tag compares the low 8 bits");
}

// -----------------------------------------------------------------------------
// Linker frame CRC-6 and layout
// -----------------------------------------------------------------------------
TSF_TEST(crc6_known_vectors)
{
    expect_equal(reference_crc6(0), 0x38, "reference crc6 of zeros");
    const uint64_t frame = tsf::make_linker_frame(0x80000001u, true, false);
    expect_equal(frame, (uint64_t{0x80000001} << 8) | (1u << 7) | 0x04, "frame 80000001 half");
    const uint64_t ones = tsf::make_linker_frame(0xFFFFFFFFu, true, true);
    expect_equal(ones, (uint64_t{0xFFFFFFFF} << 8) | 0xC0 | 0x1D, "frame of ones");
    expect_equal(tsf::make_linker_frame(0, false, false), 0x38, "empty frame");
    expect_equal(tsf::linker_frame_crc(frame >> 6), 0x04, "crc over bits 39:6");
}

TSF_TEST(crc6_random_layout)
{
    std::mt19937_64 random(11);
    for (int i = 0; i < 2000; ++i) {
        const uint32_t occupancy = static_cast<uint32_t>(random());
        const bool half = random() & 1;
        const bool flag = random() & 1;
        const uint64_t frame = tsf::make_linker_frame(occupancy, half, flag);
        const uint64_t upper_bits = (uint64_t{occupancy} << 2) | (half ? 2u : 0u) | (flag ? 1u : 0u);
        const uint64_t expected = (upper_bits << 6) | reference_crc6(upper_bits);
        if (!expect_equal(frame, expected, "linker frame " + hex_of(occupancy, 8)))
            break;
        expect_true(tsf::linker_frame_crc_ok(frame), "frame accepted");
        expect_equal(tsf::linker_frame_occupancy(frame), occupancy, "occupancy accessor");
        expect_equal(tsf::linker_frame_half(frame), half, "half accessor");
        expect_equal(tsf::linker_frame_flag(frame), flag, "flag accessor");
        expect_true((frame >> 40) == 0, "frame within 40 bits");
    }
}

TSF_TEST(crc6_errors)
{
    const uint64_t frame = tsf::make_linker_frame(0x12345678u, false, true);
    for (int bit = 0; bit < 40; ++bit)
        expect_true(!tsf::linker_frame_crc_ok(frame ^ (uint64_t{1} << bit)),
                    "single error at linker bit " + describe(bit));
    expect_true(!tsf::linker_frame_crc_ok(0), "all-zero linker frame rejected");
}

// -----------------------------------------------------------------------------
// Table readback CRC-32
// -----------------------------------------------------------------------------
namespace {

// byte-wise CRC-32 of IEEE 802.3, written apart from the bit-serial model
uint32_t crc32_bytes(const std::vector<uint8_t>& bytes)
{
    uint32_t table[256];
    for (uint32_t index = 0; index < 256; ++index) {
        uint32_t value = index;
        for (int step = 0; step < 8; ++step)
            value = (value & 1u) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
        table[index] = value;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : bytes)
        crc = table[(crc ^ byte) & 0xFFu] ^ (crc >> 8);
    return ~crc;
}

// words of `bits` bits joined least significant bit first, then cut in bytes
std::vector<uint8_t> pack_words(const std::vector<uint16_t>& words, int bits)
{
    std::vector<uint8_t> bytes((words.size() * static_cast<size_t>(bits) + 7) / 8, 0);
    size_t position = 0;
    for (uint16_t word : words)
        for (int i = 0; i < bits; ++i, ++position)
            if ((word >> i) & 1)
                bytes[position / 8] = static_cast<uint8_t>(bytes[position / 8] | (1u << (position % 8)));
    return bytes;
}

std::vector<uint16_t> unpack_bytes(const std::string& text, int bits)
{
    std::vector<uint16_t> words(text.size() * 8 / static_cast<size_t>(bits), 0);
    for (size_t position = 0; position < words.size() * static_cast<size_t>(bits); ++position)
        if ((static_cast<uint8_t>(text[position / 8]) >> (position % 8)) & 1)
            words[position / static_cast<size_t>(bits)] |=
                static_cast<uint16_t>(1u << (position % static_cast<size_t>(bits)));
    return words;
}

std::vector<uint16_t> random_table(int bits, unsigned seed)
{
    std::mt19937 random(seed);
    std::vector<uint16_t> words(tsf::table_words);
    for (uint16_t& word : words)
        word = static_cast<uint16_t>(random() & ((1u << bits) - 1));
    return words;
}

}  // namespace

TSF_TEST(table_crc_known_vectors)
{
    // "1" is byte 0x31, bits 1,0,0,0,1,1,0,0 in the order fed
    expect_equal(tsf::table_crc({0x31}, 8), 0x83DCEFB7u, "CRC-32 of \"1\"");
    expect_equal(tsf::table_crc({1, 0, 3, 0}, 2), 0x83DCEFB7u, "\"1\" as four 2-bit words");
    expect_equal(tsf::table_crc(unpack_bytes("123456789", 9), 9), 0xCBF43926u,
                 "check value as eight 9-bit words");
    expect_equal(tsf::table_crc({}, 9), 0x00000000u, "empty message");
}

TSF_TEST(table_crc_against_bytewise)
{
    const std::vector<uint16_t> weight = random_table(2, 3);
    const std::vector<uint16_t> calibration = random_table(9, 4);
    expect_equal(tsf::table_crc(weight, 2), crc32_bytes(pack_words(weight, 2)), "weight table");
    expect_equal(tsf::table_crc(calibration, 9), crc32_bytes(pack_words(calibration, 9)), "calibration table");

    std::vector<uint16_t> changed = weight;
    changed[40000] ^= 2;
    expect_true(tsf::table_crc(changed, 2) != tsf::table_crc(weight, 2), "one weight bit changes the CRC");
}

TSF_TEST(table_crc_from_file)
{
    const std::vector<uint16_t> words = random_table(9, 5);
    const std::string path = (std::filesystem::temp_directory_path() /
                               ("tsf_table_crc_" + std::to_string(::getpid()) + ".mem")).string();
    {
        std::ofstream out(path);
        for (uint16_t word : words)
            out << hex_of(word, 3) << '\n';
    }
    uint32_t crc = 0;
    std::string error;
    expect_true(tsf::table_file_crc(path, 3, 9, &crc, &error), "read " + error);
    expect_equal(crc, tsf::table_crc(words, 9), "CRC of the file");
    std::filesystem::remove(path);
}

// -----------------------------------------------------------------------------
// Counter, trigger and calibration word
// -----------------------------------------------------------------------------
TSF_TEST(counter_rule_table)
{
    const uint8_t expected[4][2] = {{0, 1}, {2, 2}, {3, 3}, {0, 1}};
    for (int counter = 0; counter < 4; ++counter)
        for (int hit = 0; hit < 2; ++hit)
            expect_equal(tsf::counter_next(static_cast<uint8_t>(counter), hit != 0),
                         expected[counter][hit],
                         "counter " + describe(counter) + " hit " + describe(hit));
}

TSF_TEST(trigger_three_of_four_layers)
{
    for (int value = 0; value < 65536; ++value) {
        const uint16_t pattern = static_cast<uint16_t>(value);
        bool layer_hit[4] = {false, false, false, false};
        for (int cell = 0; cell < 8; ++cell)
            if ((pattern >> (2 * cell)) & 3)
                layer_hit[template_cells[cell].layer] = true;
        const int layers = layer_hit[0] + layer_hit[1] + layer_hit[2] + layer_hit[3];
        if (!expect_equal(tsf::pattern_layers_hit(pattern), layers, "layers of " + hex_of(value, 4)))
            break;
        if (!expect_equal(tsf::pattern_trigger(pattern), layers >= 3, "trigger of " + hex_of(value, 4)))
            break;
    }
}

TSF_TEST(calibration_word_split)
{
    for (int word = 0; word < 512; ++word) {
        const tsf::CalibrationWord fields = tsf::decode_calibration(static_cast<uint16_t>(word));
        const int position = ((word >> 5) & 0xF) >= 8 ? ((word >> 5) & 0xF) - 16 : (word >> 5) & 0xF;
        expect_equal(fields.position, position, "position of " + hex_of(word, 3));
        expect_equal(fields.t0, (word >> 2) & 7, "t0 of " + hex_of(word, 3));
        expect_equal(fields.delta_t, word & 3, "delta_t of " + hex_of(word, 3));
        expect_equal(tsf::encode_calibration(fields), word, "encode of " + hex_of(word, 3));
    }
}

// -----------------------------------------------------------------------------
// Sizes and geometry
// -----------------------------------------------------------------------------
TSF_TEST(build_sizes)
{
    const int expected[3][5] = {
        {34, 36, 144, 576, 136}, {30, 32, 128, 512, 120}, {36, 38, 152, 608, 144}};
    for (int build = 0; build < 3; ++build) {
        const tsf::Sizes sizes = tsf::sizes_of(builds[build]);
        const std::string name = "build " + describe(build);
        expect_equal(sizes.groups_per_superlayer, expected[build][0], name + " G");
        expect_equal(sizes.wires_per_layer, expected[build][1], name + " W");
        expect_equal(sizes.wires_per_superlayer, expected[build][2], name + " 4W");
        expect_equal(sizes.wires, expected[build][3], name + " wires");
        expect_equal(sizes.engines, expected[build][4], name + " engines");
        expect_true(tsf::config_valid(builds[build]), name + " valid");
    }
    expect_true(!tsf::config_valid({tsf::Image::axial, 2}), "axial with extra groups refused");
    expect_true(!tsf::config_valid({tsf::Image::stereo, 1}), "one extra group refused");
}

TSF_TEST(pivot_group_template)
{
    const auto& cells = tsf::group_cells();
    for (int cell = 0; cell < 8; ++cell) {
        const std::string name = "cell " + describe(cell);
        expect_equal(cells[cell].layer, template_cells[cell].layer, name + " layer");
        expect_equal(cells[cell].wire_offset, template_cells[cell].wire_offset, name + " wire");
        expect_true(cells[cell].position_offset == template_cells[cell].position_offset,
                    name + " position");
    }
}

TSF_TEST(pivot_group_wires_all_builds)
{
    for (const tsf::Config& config : builds) {
        const tsf::Sizes sizes = tsf::sizes_of(config);
        for (int group = 0; group < groups_of(config); ++group)
            for (int cell = 0; cell < 8; ++cell)
                if (!expect_equal(tsf::group_cell_wire(sizes, group, cell), wire_of(config, group, cell),
                                  "G " + describe(groups_of(config)) + " group " + describe(group) +
                                      " cell " + describe(cell)))
                    return;
    }

    // spot values from the table, stereo group 0 (p = 1) and group 33
    const tsf::Sizes stereo = tsf::sizes_of(builds[0]);
    expect_equal(tsf::group_cell_wire(stereo, 0, 0), 2, "stereo g0 cell 0");
    expect_equal(tsf::group_cell_wire(stereo, 0, 7), 0, "stereo g0 cell 7");
    expect_equal(tsf::group_cell_wire(stereo, 0, 4), 2 * 36 + 1, "stereo g0 cell 4");
    expect_equal(tsf::group_cell_wire(stereo, 33, 2), 3 * 36 + 33, "stereo g33 cell 2");
    expect_equal(tsf::group_cell_wire(stereo, 33, 0), 35, "stereo g33 cell 0");
}

TSF_TEST(wire_positions_and_layers)
{
    for (int layer = 0; layer < 4; ++layer)
        for (int cell = 0; cell < 38; ++cell)
            expect_true(tsf::wire_position(layer, cell) == cell + (layer % 2 ? 0.5 : 0.0),
                        "position of layer " + describe(layer) + " cell " + describe(cell));
    for (int layer = 1; layer < 4; ++layer)
        expect_true(std::fabs(tsf::layer_height(layer) - tsf::layer_height(layer - 1) -
                              std::sqrt(3.0) / 2) < 1e-12,
                    "layer pitch at " + describe(layer));
    expect_true(tsf::layer_height(1) > tsf::layer_height(0), "layer 0 innermost");

    // positions of the table follow from the wire and layer
    for (int cell = 0; cell < 8; ++cell) {
        const int pivot = 10;
        const TemplateCell& entry = template_cells[cell];
        expect_true(tsf::wire_position(entry.layer, pivot + entry.wire_offset) ==
                        pivot + entry.position_offset,
                    "template position of cell " + describe(cell));
    }
}

TSF_TEST(supercell_mapping_all_builds)
{
    for (const tsf::Config& config : builds) {
        const int groups = groups_of(config);
        for (int group = 0; group < groups; ++group) {
            const std::string name = "G " + describe(groups) + " group " + describe(group);
            expect_equal(tsf::supercell_of_group(group, groups), supercell_of(group, groups),
                         name + " supercell");
            expect_equal(tsf::cell_index_in_supercell(group, groups), cell_in_supercell(group, groups),
                         name + " cell index");
        }
    }
    expect_equal(tsf::supercell_of_group(4, 34), 0, "stereo group 4");
    expect_equal(tsf::supercell_of_group(5, 34), 1, "stereo group 5");
    expect_equal(tsf::cell_index_in_supercell(29, 30), 2, "axial group 29");
}

TSF_TEST(wire_to_lane_mapping)
{
    for (int wire = 0; wire < 152; ++wire) {
        expect_equal(tsf::lane_of_wire(wire), wire / 64, "lane of " + describe(wire));
        expect_equal(tsf::bit_of_wire(wire), wire % 64, "bit of " + describe(wire));
    }
    for (int superlayer = 0; superlayer < 4; ++superlayer)
        expect_equal(tsf::link_of_wire(superlayer), superlayer, "link of superlayer");
}
