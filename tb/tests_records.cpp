// =============================================================================
// tests_records.cpp : table checksums and SRAM data port at the pins
// =============================================================================
#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "ports.h"
#include "svdpi.h"

#include "Vtb_top__Dpi.h"

namespace ports {

namespace {

bool long_form     = false;
bool load_backdoor = false;

// -----------------------------------------------------------------------------
// Checksum and data port words
// -----------------------------------------------------------------------------
constexpr uint32_t CRC_START = 0x020, CRC_STATUS = 0x021, WEIGHT_CRC = 0x040, CALIBRATION_CRC = 0x060;
constexpr uint32_t SRAM_ADDRESS = 0x010, SRAM_DATA = 0x011, SRAM_PLAY_END = 0x012;

constexpr uint32_t RECORD_BOTH = 2, PLAYBACK = 3, LOOP = 8;
constexpr int      CALIBRATION_COPIES = 2;
constexpr int      PORT_WORDS         = 85;      // 255 host words per request
constexpr uint32_t ADDRESS_MASK       = 0x7FFFF;
constexpr int64_t  CRC_LIMIT          = 20000;   // ticks, 4.5 times the 0.73 ms readback

Reply request(PortRun &r, uint8_t operation, uint32_t address, uint16_t count, std::vector<uint32_t> data = {},
              int64_t limit = 3000) {
    return exchange(r, make(operation, address, count, std::move(data)), HOST_A, limit, true);
}

uint32_t read_register(PortRun &r, uint32_t address) { return read_word(r, address, nullptr); }

uint8_t write_register(PortRun &r, uint32_t address, std::vector<uint32_t> data) {
    return write_words(r, address, std::move(data), WRITE);
}

// Words of a block read, empty when the read was not answered OK.
std::vector<uint32_t> read_block(PortRun &r, uint32_t address, int count, const char *what) {
    Reply reply = request(r, READ, address, uint16_t(count));
    if (!reply.valid) {
        r.fail("%s: no reply", what);
        return {};
    }
    if (reply.status != OK || int(reply.data.size()) != count) {
        r.fail("%s: status %u with %zu words, expected OK with %d", what, reply.status, reply.data.size(), count);
        return {};
    }
    return reply.data;
}

// -----------------------------------------------------------------------------
// Reference CRC-32
// -----------------------------------------------------------------------------
// IEEE 802.3 polynomial, reflected, so each message bit enters at bit 0 and
// the register shifts right.
uint32_t crc_feed(uint32_t crc, uint32_t word, int bits) {
    for (int i = 0; i < bits; i++) {
        bool carry = ((crc ^ (word >> i)) & 1) != 0;
        crc = (crc >> 1) ^ (carry ? 0xEDB88320u : 0u);
    }
    return crc;
}

uint32_t table_crc(const std::vector<uint16_t> &words, int bits) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint16_t word : words) crc = crc_feed(crc, word, bits);
    return ~crc;
}

// "123456789" fed as 8-bit words must give the check value of the standard
bool crc_check_value() {
    uint32_t crc = 0xFFFFFFFFu;
    for (char c : std::string("123456789")) crc = crc_feed(crc, uint8_t(c), 8);
    return ~crc == 0xCBF43926u;
}

// The same table through the byte-wise frame CRC, with the words packed into
// bytes least significant bit first. Whole tables fill whole bytes.
uint32_t packed_crc(const std::vector<uint16_t> &words, int bits) {
    std::vector<uint8_t> bytes((words.size() * size_t(bits) + 7) / 8, 0);
    size_t position = 0;
    for (uint16_t word : words)
        for (int i = 0; i < bits; i++, position++)
            if ((word >> i) & 1) bytes[position / 8] |= uint8_t(1u << (position % 8));
    return crc32(bytes.data(), bytes.size());
}

// -----------------------------------------------------------------------------
// Table back door
// -----------------------------------------------------------------------------
enum TableKind { WEIGHT_TABLE = 0, CALIBRATION_TABLE = 1 };

// Old word of one copy, -1 when no block RAM holds it
int table_word(PortRun &r, TableKind kind, int copy, uint16_t pattern, bool write = false, uint32_t value = 0) {
    tb_table_request(kind, copy, pattern, write ? 1 : 0, int(value));
    run_ticks(r, 1);
    return tb_table_result();
}

// CORE_CONTROL.table_access, with the model told from eight ticks after the
// request and the frames near the uncertain edge left out
void table_access(PortRun &r, bool on) {
    constexpr int64_t REPLY_LIMIT = 20;
    Bench &bench = *r.bench;
    int64_t sent = r.cursor;
    bench.register_table_access().set(sent + 8, INT64_MAX / 2, on ? Expect::high : Expect::low);
    bench.skip_compare(sent + tsf::linker_latency - 10, sent + REPLY_LIMIT + tsf::linker_latency + 8);
    expect_status(r, write_register(r, address_of(SPACE_CONTROL, CORE_CONTROL), {on ? 1u : 0u}), OK,
                  on ? "table access on" : "table access off");
    if (r.cursor - sent > REPLY_LIMIT)
        r.fail("CORE_CONTROL write answered after %lld ticks", (long long)(r.cursor - sent));
}

// -----------------------------------------------------------------------------
// 72-bit SRAM words
// -----------------------------------------------------------------------------
struct Word72 {
    uint64_t low  = 0;   // bits 63:0
    uint8_t  high = 0;   // bits 71:64

    bool bit(int index) const { return index < 64 ? (low >> index) & 1 : (high >> (index - 64)) & 1; }
    void set(int index) {
        if (index < 64) low |= uint64_t(1) << index;
        else high |= uint8_t(1u << (index - 64));
    }
    bool operator==(const Word72 &other) const { return low == other.low && high == other.high; }
    bool operator!=(const Word72 &other) const { return !(*this == other); }
    std::string text() const {
        char buffer[32];
        std::snprintf(buffer, sizeof buffer, "%02x_%016llx", high, (unsigned long long)low);
        return buffer;
    }
};

// Two 36-bit parts side by side: bits 35:0 in the first, 71:36 in the second.
Word72 memory_word(uint32_t address) {
    uint64_t first  = uint64_t(tb_sram_word(0, int(address))) & 0xFFFFFFFFFull;
    uint64_t second = uint64_t(tb_sram_word(1, int(address))) & 0xFFFFFFFFFull;
    return {first | (second << 36), uint8_t(second >> 28)};
}

void poke_memory_word(uint32_t address, const Word72 &word) {
    tb_sram_poke(0, int(address), (long long)(word.low & 0xFFFFFFFFFull));
    tb_sram_poke(1, int(address), (long long)((word.low >> 36) | (uint64_t(word.high) << 28)));
}

// Records of `bits` bits each from bit 0 of the first word, read as bit vectors
struct RecordBits {
    int bits = 0;
    std::vector<Word72> data;
    bool bit(int64_t record, int index) const {
        int64_t position = record * bits + index;
        return data[size_t(position / 72)].bit(int(position % 72));
    }
    uint64_t field(int64_t record, int from, int bits) const {
        uint64_t value = 0;
        for (int i = 0; i < bits; i++) value |= uint64_t(bit(record, from + i)) << i;
        return value;
    }
};

// Playback file of a hit map per tick: wire bits first, the rest zero.
std::vector<Word72> file_words(const std::vector<LaneHits> &ticks, const tsf::Sizes &sizes, int bits) {
    std::vector<Word72> file((ticks.size() * size_t(bits) + 71) / 72);
    for (size_t record = 0; record < ticks.size(); record++)
        for (int s = 0; s < 4; s++)
            for (int wire = 0; wire < sizes.wires_per_superlayer; wire++) {
                if (!((ticks[record][size_t(3 * s + wire / 64)] >> (wire % 64)) & 1)) continue;
                int64_t position = int64_t(record) * bits + s * sizes.wires_per_superlayer + wire;
                file[size_t(position / 72)].set(int(position % 72));
            }
    return file;
}

// -----------------------------------------------------------------------------
// SRAM data port
// -----------------------------------------------------------------------------
// Returns false at the first request that is not answered OK.
bool port_write(PortRun &r, uint32_t address, const std::vector<Word72> &words, const char *what) {
    uint8_t status = write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {address});
    if (status != OK) {
        r.fail("%s: SRAM_ADDRESS write status %u, expected OK", what, status);
        return false;
    }
    for (size_t first = 0; first < words.size(); first += PORT_WORDS) {
        std::vector<uint32_t> parts;
        for (size_t i = first; i < std::min(words.size(), first + PORT_WORDS); i++) {
            parts.push_back(uint32_t(words[i].low));
            parts.push_back(uint32_t(words[i].low >> 32));
            parts.push_back(words[i].high);
        }
        status = write_words(r, address_of(SPACE_SRAM, SRAM_DATA), parts, WRITE_PORT);
        if (status != OK) {
            r.fail("%s: WRITE_PORT of SRAM_DATA for word %zu: status %u, expected OK", what, first, status);
            return false;
        }
    }
    expect_word(r, address_of(SPACE_SRAM, SRAM_ADDRESS), ADDRESS_MASK,
                uint32_t(address + words.size()) & ADDRESS_MASK, "SRAM_ADDRESS after the write");
    return true;
}

// Words from address on; fewer when a request is not answered OK.
std::vector<Word72> port_read(PortRun &r, uint32_t address, size_t count, const char *what) {
    std::vector<Word72> words;
    uint8_t status = write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {address});
    if (status != OK) {
        r.fail("%s: SRAM_ADDRESS write status %u, expected OK", what, status);
        return words;
    }
    while (words.size() < count) {
        size_t batch = std::min(count - words.size(), size_t(PORT_WORDS));
        Reply reply = request(r, READ_PORT, address_of(SPACE_SRAM, SRAM_DATA), uint16_t(3 * batch));
        if (!reply.valid || reply.status != OK || reply.data.size() != 3 * batch) {
            r.fail("%s: READ_PORT of SRAM_DATA at word %zu: status %u with %zu words, expected OK with %zu", what,
                   words.size(), reply.valid ? reply.status : 0xFF, reply.data.size(), 3 * batch);
            return words;
        }
        for (size_t i = 0; i < batch; i++) {
            uint32_t top = reply.data[3 * i + 2];
            if (top >> 8) r.fail("%s: part 2 of word %zu reads %08x, bits 31:8 set", what, words.size(), top);
            words.push_back({uint64_t(reply.data[3 * i]) | (uint64_t(reply.data[3 * i + 1]) << 32), uint8_t(top)});
        }
    }
    return words;
}

void compare_words(PortRun &r, const std::vector<Word72> &got, const std::vector<Word72> &want, uint32_t address,
                   const char *what) {
    size_t differ = 0;
    for (size_t i = 0; i < std::min(got.size(), want.size()); i++) {
        if (got[i] == want[i]) continue;
        if (differ++ == 0)
            r.fail("%s: word %05x reads %s, expected %s", what, unsigned(address + i), got[i].text().c_str(),
                   want[i].text().c_str());
    }
    if (differ > 1) r.fail("%s: %zu of %zu words differ", what, differ, want.size());
    if (got.size() != want.size()) r.fail("%s: %zu of %zu words read", what, got.size(), want.size());
}

// -----------------------------------------------------------------------------
// Frames at the output pins
// -----------------------------------------------------------------------------
struct PinFrames {
    std::map<int64_t, std::array<std::pair<LinkerFrame, bool>, 2>> linker;   // per local tick
    std::map<int64_t, std::array<Bits128, 4>> momentum;
};

std::shared_ptr<PinFrames> capture_pins(PortRun &r) {
    auto pins = std::make_shared<PinFrames>();
    auto previous = r.bench->on_compare;
    r.bench->on_compare = [pins, previous](int64_t tick, const Bench::TickRecord &record) {
        if (previous) previous(tick, record);
        if (record.linker.size() == 2) pins->linker[tick] = {record.linker[0], record.linker[1]};
        std::array<Bits128, 4> lanes;
        for (int lane = 0; lane < 4; lane++) {
            if (record.momentum[lane].size() != 1) return;
            lanes[size_t(lane)] = record.momentum[lane][0];
        }
        pins->momentum[tick] = lanes;
    };
    return pins;
}

uint64_t momentum_hits(const Bits128 &frame) { return (frame.low >> 16) | (frame.high << 48); }

Bits128 momentum_bits(const tsf::LaneFrame &frame) {
    Bits128 bits;
    bits.high = frame.hits >> 48;
    bits.low  = (frame.hits << 16) | (uint64_t(frame.tick) << 8) | frame.crc;
    return bits;
}

// -----------------------------------------------------------------------------
// Model fed the played hits
// -----------------------------------------------------------------------------
struct Played {
    std::map<int64_t, std::array<uint64_t, 2>> linker;        // per local tick
    std::map<int64_t, std::array<tsf::LaneFrame, 4>> momentum;
};

// hits(S) gives the hits of sampled tick S, read by the model in local tick S + 4
Played play_model(const tsf::Model &prototype, const std::function<LaneHits(int64_t)> &hits, int64_t first,
                  int64_t last) {
    tsf::Model model(prototype);
    model.reset();
    model.set_probes_enabled(false);
    Played played;
    for (int64_t tick = first; tick <= last; tick++) {
        tsf::TickInput input;
        input.local_tick = uint32_t(uint16_t(tick));
        LaneHits lanes = hits(tick - tsf::buffer_read_delay);
        for (int lane = 0; lane < tsf::lanes; lane++)
            input.lanes[size_t(lane / 3)][size_t(lane % 3)] = {lanes[size_t(lane)], true};
        tsf::TickOutput output;
        model.step(input, output);
        if (output.linker_defined) played.linker[tick] = output.linker_frames;
        if (output.momentum_defined) played.momentum[tick] = output.momentum_frames;
    }
    return played;
}

// Ticks in [first, last] whose pin frames differ from the model's; the first
// difference is described.
int64_t compare_pins(const PinFrames &pins, const Played &played, int64_t first, int64_t last, std::string &text) {
    int64_t differ = 0;
    for (int64_t tick = first; tick <= last; tick++) {
        auto got_linker = pins.linker.find(tick);
        auto got_momentum = pins.momentum.find(tick);
        auto want_linker = played.linker.find(tick);
        auto want_momentum = played.momentum.find(tick);
        std::string difference;
        if (got_linker == pins.linker.end() || got_momentum == pins.momentum.end()) {
            difference = "frames missing at the pins";
        } else if (want_linker == played.linker.end() || want_momentum == played.momentum.end()) {
            difference = "no model frames";
        } else {
            for (int half = 0; half < 2 && difference.empty(); half++) {
                const auto &[frame, good] = got_linker->second[size_t(half)];
                LinkerFrame want = linker_frame_fields(Bits128{want_linker->second[size_t(half)], 0});
                if (!good || frame != want)
                    difference = "linker " + std::to_string(half) + ": pins " + to_string(frame) +
                                 (good ? "" : " (bad CRC)") + ", model " + to_string(want);
            }
            for (int lane = 0; lane < 4 && difference.empty(); lane++) {
                Bits128 want = momentum_bits(want_momentum->second[size_t(lane)]);
                const Bits128 &got = got_momentum->second[size_t(lane)];
                if (got != want)
                    difference = "momentum " + std::to_string(lane) + ": pins " +
                                 to_string(momentum_frame_fields(got)) + ", model " +
                                 to_string(momentum_frame_fields(want));
            }
        }
        if (difference.empty()) continue;
        if (differ++ == 0) text = "local tick " + std::to_string(tick) + " " + difference;
    }
    return differ;
}

// Finds the sampled tick P that takes record 0 by trying each candidate, and
// needs exactly one at which every compared tick matches. hits(k) gives the
// hits played k ticks after P (zero when nothing is played), and the ticks
// compared run from P - 8 to P + span (single) or to last.
void check_playback(PortRun &r, const PinFrames &pins, const std::function<LaneHits(int64_t)> &hits,
                    int64_t sent, int64_t span, int64_t last, int64_t period, const char *what) {
    const tsf::Model &prototype = r.bench->model();
    std::vector<int64_t> matches;
    int64_t best = 0, best_differ = -1, best_compared = 0, wraps = 0;
    std::string best_text;
    for (int64_t start = sent - 12; start <= sent + 40; start++) {
        auto played_hits = [&](int64_t sampled) { return hits(sampled - start); };
        int64_t first = start - 8, end = last > 0 ? last : start + span;
        Played played = play_model(prototype, played_hits, start - 64, end);
        std::string text;
        int64_t differ = compare_pins(pins, played, first, end, text);
        if (differ == 0) matches.push_back(start);
        if (best_differ < 0 || differ < best_differ) {
            best = start;
            best_differ = differ;
            best_text = text;
            best_compared = end - first + 1;
        }
    }
    if (period > 0) wraps = (last - best - tsf::linker_latency) / period;
    if (matches.size() != 1) {
        r.fail("%s: pin frames match the model at %zu playback starts; closest start %lld ticks after the request "
               "with %lld of %lld ticks differing, first %s",
               what, matches.size(), (long long)(best - sent), (long long)best_differ, (long long)best_compared,
               best_text.c_str());
        return;
    }
    note(r, "%s: playback starts at sampled tick %lld, %lld ticks after the request; %lld ticks compared%s", what,
         (long long)(best - r.F()), (long long)(best - sent), (long long)best_compared,
         period > 0 ? (", " + std::to_string(wraps) + " whole wraps").c_str() : "");
    if (period > 0 && wraps < 2) r.fail("%s: %lld whole wraps compared, at least two needed", what, (long long)wraps);
}

// Record words against the hits sent on the links and the frames at the
// pins. Each offset must be the only one at which every read record matches.
void check_record_bits(PortRun &r, const RecordBits &records, const std::vector<int64_t> &indices,
                       const PinFrames &pins, const char *what) {
    const tsf::Sizes &sizes = r.sizes;
    const RecordLayout &layout = r.layout;
    Traffic &traffic = r.bench->traffic();
    auto input_matches = [&](int64_t record, int64_t sampled) {
        LaneHits hits = traffic.hits(sampled);
        for (int s = 0; s < 4; s++)
            for (int wire = 0; wire < sizes.wires_per_superlayer; wire++)
                if (records.bit(record, s * sizes.wires_per_superlayer + wire) !=
                    bool((hits[size_t(3 * s + wire / 64)] >> (wire % 64)) & 1))
                    return false;
        return true;
    };

    // padding above the last wire and after the momentum words
    int64_t padding = 0;
    for (int64_t record : indices) {
        for (int bit = sizes.wires; bit < layout.input_bits; bit++) padding += records.bit(record, bit);
        for (int bit = layout.momentum + 256; bit < records.bits; bit++) padding += records.bit(record, bit);
    }
    if (padding) r.fail("%s: %lld padding bits set in the records", what, (long long)padding);

    // input
    int64_t first = 0, matches = 0;
    for (int64_t sampled = r.start - 100; sampled < r.cursor; sampled++) {
        bool all = true;
        for (int64_t record : indices) {
            all = input_matches(record, sampled + record);
            if (!all) break;
        }
        if (all) {
            first = sampled;
            matches++;
        }
    }
    if (matches != 1) {
        r.fail("%s: the %zu records match the link input at %lld offsets", what, indices.size(), (long long)matches);
        return;
    }

    // linker words against the frames of one local tick
    int64_t linker_delta = 0, linker_matches = 0, nonzero = 0;
    for (int64_t delta = -64; delta <= 64; delta++) {
        bool all = true;
        for (int64_t record : indices) {
            auto found = pins.linker.find(first + record + delta);
            all = found != pins.linker.end() && found->second[0].second && found->second[1].second &&
                  records.field(record, layout.linker, 32) == found->second[0].first.occupancy &&
                  records.field(record, layout.linker + 32, 32) == found->second[1].first.occupancy;
            if (!all) break;
        }
        if (all) {
            linker_delta = delta;
            linker_matches++;
        }
    }
    for (int64_t record : indices) nonzero += records.field(record, layout.linker, 64) != 0;
    if (linker_matches != 1 || nonzero == 0)
        r.fail("%s: linker words match the pins at %lld offsets (%lld of %zu records non-zero)", what,
               (long long)linker_matches, (long long)nonzero, indices.size());

    // momentum words; the stereo image sends idle frames, so its words are zero
    bool axial = options.image == tsf::Image::axial;
    int64_t momentum_delta = 0, momentum_matches = 0, momentum_nonzero = 0;
    for (int64_t delta = -64; delta <= 64 && axial; delta++) {
        bool all = true;
        for (int64_t record : indices) {
            auto found = pins.momentum.find(first + record + delta);
            all = found != pins.momentum.end();
            for (int cell = 0; all && cell < 32; cell++)
                all = records.field(record, layout.momentum + 8 * cell, 8) ==
                      ((momentum_hits(found->second[size_t(cell / 8)]) >> (8 * (cell % 8))) & 0xFF);
            if (!all) break;
        }
        if (all) {
            momentum_delta = delta;
            momentum_matches++;
        }
    }
    for (int64_t record : indices)
        for (int part = 0; part < 4; part++)
            momentum_nonzero += records.field(record, layout.momentum + 64 * part, 64) != 0;
    if (axial ? momentum_matches != 1 : momentum_nonzero != 0)
        r.fail("%s: momentum words match the pins at %lld offsets (%lld non-zero 64-bit groups)", what,
               (long long)momentum_matches, (long long)momentum_nonzero);
    note(r,
         "%s: %zu records, input of sampled tick %lld on, linker words of local tick S %+lld (%lld non-zero), "
         "momentum words of local tick S %+lld (%lld non-zero groups)",
         what, indices.size(), (long long)(first - r.F()), (long long)linker_delta, (long long)nonzero,
         (long long)momentum_delta, (long long)momentum_nonzero);
}

// -----------------------------------------------------------------------------
// Table checksum readback
// -----------------------------------------------------------------------------
// Returns the status; OK means every copy was read before the reply.
uint8_t crc_start(PortRun &r, const char *what) {
    int64_t sent = r.cursor;
    Reply reply = request(r, WRITE, address_of(SPACE_CONTROL, CRC_START), 1, {1}, CRC_LIMIT);
    if (!reply.valid) {
        r.fail("%s: CRC_START not answered within %lld ticks", what, (long long)CRC_LIMIT);
        return 0xFF;
    }
    note(r, "%s: CRC_START answered after %lld ticks with status %u", what, (long long)(r.cursor - sent),
         reply.status);
    return reply.status;
}

struct Checksums {
    bool valid = false;
    std::vector<uint32_t> weight, calibration;
};

Checksums read_checksums(PortRun &r, int weight_copies, const char *what) {
    Checksums sums;
    uint32_t status = read_register(r, address_of(SPACE_CONTROL, CRC_STATUS));
    int weight_count = int(status >> 8) & 0xF, calibration_count = int(status >> 12) & 0xF;
    sums.valid = status & 1;
    if (weight_count != weight_copies || calibration_count != CALIBRATION_COPIES)
        r.fail("%s: CRC_STATUS %08x gives %d weight and %d calibration copies, expected %d and %d", what, status,
               weight_count, calibration_count, weight_copies, CALIBRATION_COPIES);
    sums.weight = read_block(r, address_of(SPACE_CONTROL, WEIGHT_CRC), weight_copies, "WEIGHT_CRC");
    sums.calibration = read_block(r, address_of(SPACE_CONTROL, CALIBRATION_CRC), CALIBRATION_COPIES,
                                  "CALIBRATION_CRC");
    if (options.inject && !sums.weight.empty()) sums.weight[0] ^= 1;
    return sums;
}

void expect_checksums(PortRun &r, const Checksums &sums, const std::vector<uint32_t> &weight,
                      const std::vector<uint32_t> &calibration, const char *what) {
    if (!sums.valid) r.fail("%s: CRC_STATUS valid clear", what);
    for (size_t copy = 0; copy < sums.weight.size() && copy < weight.size(); copy++)
        if (sums.weight[copy] != weight[copy])
            r.fail("%s: WEIGHT_CRC_%zu reads %08x, expected %08x", what, copy, sums.weight[copy], weight[copy]);
    for (size_t copy = 0; copy < sums.calibration.size() && copy < calibration.size(); copy++)
        if (sums.calibration[copy] != calibration[copy])
            r.fail("%s: CALIBRATION_CRC_%zu reads %08x, expected %08x", what, copy, sums.calibration[copy],
                   calibration[copy]);
}

}  // namespace

// -----------------------------------------------------------------------------
// Options
// -----------------------------------------------------------------------------
bool record_option(int argc, char **argv, int &index) {
    (void)argc;
    std::string arg = argv[index];
    if (arg == "--long") long_form = true;
    else if (arg == "--load-backdoor") load_backdoor = true;
    else return false;
    return true;
}

// -----------------------------------------------------------------------------
// Tests
// -----------------------------------------------------------------------------
// Tables loaded in table access, every copy read back and checked, then one
// word of one weight copy and one calibration copy corrupted behind the port.
bool test_table_crc() {
    auto run = make_run(911);
    PortRun &r = *run;
    tsf::Model &model = r.bench->model();
    const int weight_copies = (r.sizes.engines + 29) / 30;   // 30 weight slots per copy
    run_to(r, r.F() + 400);
    r.check(open_session(r, HOST_A).status == OK, "OPEN");
    r.check(crc_check_value(), "reference CRC-32 misses the check value 0xCBF43926 of \"123456789\"");

    // table contents as held: initial values, then the loaded words
    std::vector<uint16_t> weights, calibrations;
    std::string error;
    if (!tsf::read_table_file(options.tables + "/weight.mem", 1, &weights, &error) ||
        !tsf::read_table_file(options.tables + "/calibration.mem", 3, &calibrations, &error)) {
        r.fail("tables: %s", error.c_str());
        return finish(r, "port_table_crc", "tables not read");
    }
    for (uint16_t &word : weights) word &= 0x3;
    for (uint16_t &word : calibrations) word &= 0x1FF;
    const uint32_t initial_weight = table_crc(weights, 2), initial_calibration = table_crc(calibrations, 9);
    if (initial_weight != packed_crc(weights, 2) || initial_calibration != packed_crc(calibrations, 9))
        r.fail("reference CRC-32 of the tables differs from the byte-wise frame CRC of the packed tables");

    // zero before the first readback
    Checksums sums = read_checksums(r, weight_copies, "after board reset");
    if (sums.valid) r.fail("CRC_STATUS valid before the first readback");
    for (uint32_t value : sums.weight) r.check(value == 0, "WEIGHT_CRC non-zero before the first readback");
    for (uint32_t value : sums.calibration) r.check(value == 0, "CALIBRATION_CRC non-zero before the first readback");

    // outside table access nothing starts
    uint32_t ignored = read_register(r, address_of(SPACE_CONTROL, TABLE_IGNORED));
    int64_t sent = r.cursor;
    expect_status(r, crc_start(r, "outside table access"), IGNORED, "CRC_START outside table access");
    if (r.cursor - sent > 200) r.fail("IGNORED reply of CRC_START after %lld ticks", (long long)(r.cursor - sent));
    expect_word(r, address_of(SPACE_CONTROL, TABLE_IGNORED), ~0u, ignored + 1, "TABLE_IGNORED after CRC_START");
    expect_word(r, address_of(SPACE_CONTROL, CRC_STATUS), 1, 0, "CRC_STATUS valid after an ignored CRC_START");
    run_to(r, r.start);

    // load in table access: single words at both ends and blocks across EBR
    // boundaries, or every word in the long form
    table_access(r, true);
    run_ticks(r, 3);
    std::mt19937 random(911);
    size_t loaded = 0;
    auto load = [&](uint32_t space, uint32_t first, size_t count, const std::function<uint16_t(uint32_t)> &value) {
        for (size_t done = 0; done < count; done += 256) {
            std::vector<uint32_t> block;
            for (size_t i = done; i < std::min(count, done + 256); i++) {
                uint32_t pattern = first + uint32_t(i);
                uint16_t word = value(pattern);
                block.push_back(word);
                if (space == SPACE_WEIGHT) {
                    weights[pattern] = word;
                    model.set_weight(uint16_t(pattern), uint8_t(word));
                } else {
                    calibrations[pattern] = word;
                    model.set_calibration(uint16_t(pattern), word);
                }
            }
            loaded += block.size();
            expect_status(r, write_words(r, address_of(space, first + uint32_t(done)), block, WRITE), OK,
                          space == SPACE_WEIGHT ? "weight load" : "calibration load");
        }
    };
    auto random_weight = [&](uint32_t) { return uint16_t(random() & 0x3); };
    auto random_calibration = [&](uint32_t) { return uint16_t(random() & 0x1FF); };
    int64_t load_from = r.cursor;
    if (long_form) {
        load(SPACE_WEIGHT, 0, 65536, random_weight);
        load(SPACE_CALIBRATION, 0, 65536, random_calibration);
    } else {
        load(SPACE_WEIGHT, 0x0000, 1, [&](uint32_t pattern) { return uint16_t(weights[pattern] ^ 1); });
        load(SPACE_WEIGHT, 0xFFFF, 1, [&](uint32_t pattern) { return uint16_t(weights[pattern] ^ 2); });
        load(SPACE_WEIGHT, 0x1F80, 256, random_weight);
        load(SPACE_CALIBRATION, 0x0000, 1, [&](uint32_t pattern) { return uint16_t(calibrations[pattern] ^ 0x101); });
        load(SPACE_CALIBRATION, 0xFFFF, 1, [&](uint32_t pattern) { return uint16_t(calibrations[pattern] ^ 0x0AA); });
        load(SPACE_CALIBRATION, 0x07C0, 128, random_calibration);
    }
    note(r, "%zu table words loaded in %lld ticks", loaded, (long long)(r.cursor - load_from));
    const uint32_t weight_crc = table_crc(weights, 2), calibration_crc = table_crc(calibrations, 9);
    r.check(weight_crc != initial_weight && calibration_crc != initial_calibration,
            "the loaded words leave a reference CRC unchanged");
    expect_word(r, address_of(SPACE_CONTROL, TABLE_IGNORED), ~0u, ignored + 1, "TABLE_IGNORED inside access");

    // every copy read back
    uint8_t status = crc_start(r, "loaded tables");
    expect_status(r, status, OK, "CRC_START in table access");
    if (status == OK) {
        sums = read_checksums(r, weight_copies, "loaded tables");
        expect_checksums(r, sums, std::vector<uint32_t>(size_t(weight_copies), weight_crc),
                         std::vector<uint32_t>(CALIBRATION_COPIES, calibration_crc), "loaded tables");
    }

    // one word of one copy changed behind the port; the back door is first
    // checked against the loaded contents of every copy
    const int weight_copy = 1, calibration_copy = 1;
    const uint16_t weight_pattern = 0x9ABC, calibration_pattern = 0x0801;
    int back_door_errors = 0;
    for (int copy = 0; copy < weight_copies; copy++)
        for (uint16_t pattern : {0x0000, 0x1F81, 0x1F9A, 0x1FFF, 0x2000, 0x2043, 0x207F, 0xFFFF}) {
            int held = table_word(r, WEIGHT_TABLE, copy, pattern);
            if (held != weights[pattern] && back_door_errors++ == 0)
                r.fail("back door reads word %04x of weight copy %d as %d, the table holds %u", pattern, copy, held,
                       weights[pattern]);
        }
    for (int copy = 0; copy < CALIBRATION_COPIES; copy++)
        for (uint16_t pattern : {0x0000, 0x07C1, 0x07DA, 0x07FF, 0x0800, 0x0823, 0x083F, 0xFFFF}) {
            int held = table_word(r, CALIBRATION_TABLE, copy, pattern);
            if (held != calibrations[pattern] && back_door_errors++ == 0)
                r.fail("back door reads word %04x of calibration copy %d as %d, the table holds %u", pattern, copy,
                       held, calibrations[pattern]);
        }
    if (back_door_errors) r.fail("%d words read through the table back door differ", back_door_errors);
    std::vector<uint16_t> bad_weights = weights, bad_calibrations = calibrations;
    bad_weights[weight_pattern] ^= 1;
    bad_calibrations[calibration_pattern] ^= 0x100;
    table_word(r, WEIGHT_TABLE, weight_copy, weight_pattern, true, bad_weights[weight_pattern]);
    table_word(r, CALIBRATION_TABLE, calibration_copy, calibration_pattern, true, bad_calibrations[calibration_pattern]);
    r.check(table_word(r, WEIGHT_TABLE, weight_copy, weight_pattern) == bad_weights[weight_pattern],
            "back door write of a weight word not seen");
    r.check(table_word(r, CALIBRATION_TABLE, calibration_copy, calibration_pattern) ==
                bad_calibrations[calibration_pattern],
            "back door write of a calibration word not seen");
    const uint32_t bad_weight_crc = table_crc(bad_weights, 2), bad_calibration_crc = table_crc(bad_calibrations, 9);
    r.check(bad_weight_crc != weight_crc && bad_calibration_crc != calibration_crc,
            "a corrupted word leaves a reference CRC unchanged");

    status = crc_start(r, "one copy of each table corrupted");
    expect_status(r, status, OK, "second CRC_START");
    if (status == OK) {
        std::vector<uint32_t> want_weight(size_t(weight_copies), weight_crc), want_calibration(2, calibration_crc);
        want_weight[weight_copy] = bad_weight_crc;
        want_calibration[calibration_copy] = bad_calibration_crc;
        sums = read_checksums(r, weight_copies, "one copy of each table corrupted");
        expect_checksums(r, sums, want_weight, want_calibration, "one copy of each table corrupted");
    }
    note(r, "reference CRCs: weight %08x (corrupted %08x), calibration %08x (corrupted %08x)", weight_crc,
         bad_weight_crc, calibration_crc, bad_calibration_crc);

    // copies repaired before the lookups resume; an ignored CRC_START then
    // leaves the last result in place
    table_word(r, WEIGHT_TABLE, weight_copy, weight_pattern, true, weights[weight_pattern]);
    table_word(r, CALIBRATION_TABLE, calibration_copy, calibration_pattern, true, calibrations[calibration_pattern]);
    table_access(r, false);
    run_ticks(r, 20);
    expect_status(r, crc_start(r, "after table access"), IGNORED, "CRC_START after table access");
    expect_word(r, address_of(SPACE_CONTROL, TABLE_IGNORED), ~0u, ignored + 2, "TABLE_IGNORED after a second CRC_START");
    if (status == OK) {
        Checksums held = read_checksums(r, weight_copies, "after an ignored CRC_START");
        if (!held.valid || held.weight != sums.weight || held.calibration != sums.calibration)
            r.fail("CRC_STATUS or CRC words changed by a CRC_START outside table access");
    }
    return finish(r, "port_table_crc", long_form ? "whole tables loaded, copies read back"
                                                 : "reduced table load, copies read back");
}

// Playback file written and read back through SRAM_DATA, then played once
// and in two loops against a model fed the file's hits.
bool test_sram_file() {
    auto run = make_run(922);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    auto pins = capture_pins(r);
    const int64_t ticks = long_form ? 400 : 96;
    const uint32_t start = 0x3000;
    const int bits = r.layout.bits(false);
    run_to(r, r.F() + 400);
    r.check(open_session(r, HOST_A).status == OK, "OPEN");

    // generated file, with two dense records after it that must never play
    Traffic source(r.settings.config);
    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 922;
    generator.events = int(ticks / 9) - 1;
    generator.spacing = 9;
    generator.tracks_per_event = 4;
    generator.background = 0.003;
    generator.lead_in = 3;
    generator.tail = 4;
    source.add_run(generator, 0);
    source.add_noise(ticks, ticks + 1, 0.5, 923);
    std::vector<LaneHits> hits;
    for (int64_t tick = 0; tick < ticks + 2; tick++) hits.push_back(source.hits(tick));
    std::vector<Word72> file = file_words(hits, r.sizes, bits);
    const size_t file_words_count = size_t(r.layout.words(ticks, false));

    // load and read back
    int64_t load_from = r.cursor;
    if (load_backdoor) {
        for (size_t i = 0; i < file.size(); i++) poke_memory_word(start + uint32_t(i), file[i]);
        note(r, "file loaded through the memory model's back door, not the data port");
    } else {
        if (port_write(r, start, file, "file load"))
            note(r, "%zu words written through SRAM_DATA in %lld ticks", file.size(), (long long)(r.cursor - load_from));
    }
    std::vector<Word72> held;
    for (size_t i = 0; i < file.size(); i++) held.push_back(memory_word(start + uint32_t(i)));
    compare_words(r, held, file, start, "memory model after the load");

    std::vector<Word72> head = port_read(r, start, 24, "read back of the first words");
    if (options.inject && !head.empty()) head[3].low ^= uint64_t(1) << 40;
    compare_words(r, head, std::vector<Word72>(file.begin(), file.begin() + 24), start, "first words read back");
    size_t tail_from = file.size() - 24;
    compare_words(r, port_read(r, start + uint32_t(tail_from), 24, "read back of the last words"),
                  std::vector<Word72>(file.begin() + long(tail_from), file.end()), start + uint32_t(tail_from),
                  "last words read back");

    // part 0 read alone, then SRAM_ADDRESS written again resets the part count
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {start + 7}), OK, "SRAM_ADDRESS");
    Reply part = request(r, READ_PORT, address_of(SPACE_SRAM, SRAM_DATA), 1);
    r.check(part.valid && part.status == OK && part.data.size() == 1 && part.data[0] == uint32_t(file[7].low),
            "part 0 of a word read alone");
    compare_words(r, port_read(r, start + 7, 2, "two words after a part counter reset"),
                  {file[7], file[8]}, start + 7, "words after a part counter reset");
    expect_word(r, address_of(SPACE_SRAM, SRAM_ADDRESS), ADDRESS_MASK, start + 9, "SRAM_ADDRESS after two words");
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_PLAY_END), {uint32_t(ticks)}), OK,
                  "SRAM_PLAY_END");
    expect_word(r, address_of(SPACE_SRAM, SRAM_PLAY_END), 0xFFFFF, uint32_t(ticks), "SRAM_PLAY_END read back");
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {start + 5}), OK, "SRAM_ADDRESS");
    run_to(r, std::max(r.cursor, r.start) + 40);

    auto file_hits = [&](int64_t record) { return record >= 0 && record < ticks ? hits[size_t(record)] : LaneHits{}; };

    // single playback of SRAM_LENGTH ticks
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_START), {start, uint32_t(ticks)}), OK,
                  "SRAM_START and SRAM_LENGTH");
    int64_t sent = r.cursor;
    bench.skip_compare(sent, sent + ticks + 120);
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_CONTROL), {PLAYBACK}), OK, "single playback");
    run_ticks(r, 4);
    r.check(read_register(r, address_of(SPACE_CONTROL, CORE_STATUS)) & 0x8, "CORE_STATUS shows playback running");
    run_to(r, sent + ticks + 90);
    expect_word(r, address_of(SPACE_SRAM, SRAM_STATUS), 0x33, 0, "SRAM_STATUS after single playback");
    expect_word(r, address_of(SPACE_SRAM, SRAM_TICKS), 0xFFFFF, uint32_t(ticks), "SRAM_TICKS after single playback");
    expect_word(r, address_of(SPACE_SRAM, SRAM_UNDERFLOWS), 0xFFFF, 0, "SRAM_UNDERFLOWS after single playback");
    check_playback(r, *pins, file_hits, sent, ticks + 4 + 44, 0, 0, "single playback");

    // loops to SRAM_PLAY_END and to SRAM_LENGTH; during the first the port
    // is refused and nothing changes
    auto play_loop = [&](uint32_t length, int64_t period, bool port_checks, const char *name) {
        expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_CONTROL), {0}), OK, "SRAM off");
        expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_LENGTH), {length}), OK, "SRAM_LENGTH");
        run_ticks(r, 40);
        int64_t begin = r.cursor;
        bench.skip_compare(begin, begin + 2 * period + 400);
        expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_CONTROL), {PLAYBACK | LOOP}), OK, name);
        if (port_checks) {
            run_ticks(r, 4);
            expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {start + 40}), RESOURCE_BUSY,
                          "SRAM_ADDRESS write during playback");
            expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_DATA), {1, 2, 3}, WRITE_PORT),
                          RESOURCE_BUSY, "SRAM_DATA write during playback");
            expect_status(r, request(r, READ_PORT, address_of(SPACE_SRAM, SRAM_DATA), 3).status, RESOURCE_BUSY,
                          "SRAM_DATA read during playback");
            expect_status(r, request(r, READ, address_of(SPACE_SRAM, SRAM_ADDRESS), 1).status, RESOURCE_BUSY,
                          "SRAM_ADDRESS read during playback");
        }
        run_to(r, begin + 2 * period + 80);
        int64_t stop = r.cursor;
        expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_CONTROL), {0}), OK, "loop stop");
        run_ticks(r, 60);
        expect_word(r, address_of(SPACE_SRAM, SRAM_UNDERFLOWS), 0xFFFF, 0, "SRAM_UNDERFLOWS after a loop");
        auto loop_hits = [&](int64_t record) { return record >= 0 ? hits[size_t(record % period)] : LaneHits{}; };
        check_playback(r, *pins, loop_hits, begin, 0, stop, period, name);
    };
    const Word72 before[2] = {memory_word(start + 5), memory_word(start + 40)};
    play_loop(0, ticks, true, "loop to SRAM_PLAY_END");
    expect_word(r, address_of(SPACE_SRAM, SRAM_ADDRESS), ADDRESS_MASK, start + 5, "SRAM_ADDRESS kept over playback");
    r.check(memory_word(start + 5) == before[0] && memory_word(start + 40) == before[1],
            "a refused SRAM_DATA write changed the memory");
    compare_words(r, port_read(r, start + 5, 1, "read after playback"), {file[5]}, start + 5,
                  "word read after playback");
    play_loop(uint32_t(ticks / 2), ticks / 2, false, "loop of SRAM_LENGTH ticks");
    note(r, "file of %lld ticks at %05x, %zu words", (long long)ticks, start, file_words_count);
    return finish(r, "port_sram_file", "file through SRAM_DATA, single and loop playback");
}

// Record of input and output at 13 words per tick with every wire toggling,
// read back through SRAM_DATA.
bool test_record_full() {
    auto run = make_run(933);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    auto pins = capture_pins(r);
    const int64_t ticks = 1000;
    const uint32_t start = 0x10000;
    const RecordLayout &layout = r.layout;
    const int bits = layout.bits(true);
    const int64_t words = layout.words(ticks, true);
    run_to(r, r.F() + 400);
    r.check(open_session(r, HOST_A).status == OK, "OPEN");

    // Blocks of eight ticks are full or quiet at random. In a full block every
    // wire is set in the odd ticks and sparse noise fills the even ones, so
    // every wire toggles, and the random order keeps the alignment unique.
    int64_t first = r.start + 20, last = r.start + ticks + 120;
    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 933;
    generator.events = int((last - first) / 9);
    generator.spacing = 9;
    generator.tracks_per_event = 4;
    generator.background = 0.002;
    bench.traffic().add_run(generator, first);
    std::mt19937 random(933);
    int full_blocks = 0;
    for (int64_t block = first; block < last; block += 8) {
        if (random() % 2) continue;
        full_blocks++;
        for (int64_t tick = block; tick < block + 8; tick++)
            bench.traffic().add_noise(tick, tick, tick % 2 ? 1.0 : 0.05, uint64_t(tick));
    }

    // record, with port accesses refused meanwhile
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_START), {start, uint32_t(ticks)}), OK,
                  "SRAM_START and SRAM_LENGTH");
    run_to(r, first);
    int64_t recording = r.cursor;
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_CONTROL), {RECORD_BOTH}), OK, "record");
    run_ticks(r, 4);
    r.check(read_register(r, address_of(SPACE_CONTROL, CORE_STATUS)) & 0x4, "CORE_STATUS shows record running");
    expect_status(r, write_register(r, address_of(SPACE_SRAM, SRAM_ADDRESS), {start}), RESOURCE_BUSY,
                  "SRAM_ADDRESS write during record");
    expect_status(r, request(r, READ_PORT, address_of(SPACE_SRAM, SRAM_DATA), 3).status, RESOURCE_BUSY,
                  "SRAM_DATA read during record");
    run_to(r, recording + ticks + 40);
    expect_word(r, address_of(SPACE_SRAM, SRAM_STATUS), 0x33, 0, "SRAM_STATUS after the record");
    expect_word(r, address_of(SPACE_SRAM, SRAM_TICKS), 0xFFFFF, uint32_t(ticks), "SRAM_TICKS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_WORDS), 0xFFFFF, uint32_t(words), "SRAM_WORDS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_OVERFLOWS), 0xFFFF, 0, "SRAM_OVERFLOWS");

    // the memory model: against the core and model, then the links and pins
    check_record(r, start, ticks, true, "memory model");
    RecordBits memory{bits, {}};
    for (uint32_t i = 0; i < uint32_t(words); i++) memory.data.push_back(memory_word(start + i));
    std::vector<int64_t> every(static_cast<size_t>(ticks));
    for (int64_t record = 0; record < ticks; record++) every[size_t(record)] = record;
    check_record_bits(r, memory, every, *pins, "memory model");

    // every wire bit toggles in the record
    int least = -1, output_bits = 0;
    for (int bit = 0; bit < r.sizes.wires; bit++) {
        int toggles = 0;
        for (int64_t record = 1; record < ticks; record++) toggles += memory.bit(record, bit) != memory.bit(record - 1, bit);
        if (least < 0 || toggles < least) least = toggles;
    }
    for (int bit = layout.linker; bit < layout.linker + OUTPUT_BITS; bit++)
        for (int64_t record = 1; record < ticks; record++)
            if (memory.bit(record, bit) != memory.bit(record - 1, bit)) {
                output_bits++;
                break;
            }
    int64_t tail = 0;
    for (int64_t position = ticks * bits; position < words * 72; position++)
        tail += memory.data[size_t(position / 72)].bit(int(position % 72));
    if (tail) r.fail("%lld bits set in the last word after the last record", (long long)tail);
    note(r, "%d of %lld blocks full; every wire toggles at least %d times; %d of %d output bits toggle; "
            "%d bits per record in %lld words", full_blocks, (long long)((last - first + 7) / 8), least, output_bits,
         OUTPUT_BITS, bits, (long long)words);
    r.check(least >= 20, "a wire toggles fewer than 20 times in the record");

    // read back through SRAM_DATA: the first, a middle and the last 50 ticks,
    // or every tick in the long form
    std::vector<std::pair<int64_t, int64_t>> windows = {{0, 50}, {ticks / 2 - 25, ticks / 2 + 25}, {ticks - 50, ticks}};
    if (long_form) windows = {{0, ticks}};
    RecordBits port{bits, std::vector<Word72>(memory.data.size())};
    std::vector<int64_t> read;
    int64_t read_from = r.cursor;
    bool complete = true;
    for (const auto &[from, to] : windows) {
        int64_t first_word = from * bits / 72, end_word = (to * bits + 71) / 72;
        uint32_t address = start + uint32_t(first_word);
        size_t count = size_t(end_word - first_word);
        std::vector<Word72> got = port_read(r, address, count, "record read back");
        if (options.inject && !got.empty()) got[0].low ^= 1;
        compare_words(r, got, std::vector<Word72>(memory.data.begin() + long(first_word),
                                                  memory.data.begin() + long(end_word)),
                      address, "record read back against the memory model");
        if (got.size() != count) {
            complete = false;
            break;
        }
        std::copy(got.begin(), got.end(), port.data.begin() + long(first_word));
        for (int64_t record = from; record < to; record++) read.push_back(record);
    }
    if (complete) {
        note(r, "%zu records read through SRAM_DATA in %lld ticks", read.size(), (long long)(r.cursor - read_from));
        check_record_bits(r, port, read, *pins, "read back");
    }
    return finish(r, "port_record_full", std::to_string(bits) + " bits per tick, every wire toggling, read through SRAM_DATA");
}

}  // namespace ports
