// =============================================================================
// ports.h : run, registers and host requests of the port tests
// =============================================================================
#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "bench.h"
#include "device_verilated.h"
#include "host_peer.h"
#include "runner.h"

namespace ports {

using namespace tb;

// --inject flips one bit in a reply, an event, a record or a checksum
extern RunnerOptions options;

// -----------------------------------------------------------------------------
// Register addresses
// -----------------------------------------------------------------------------
constexpr uint32_t SPACE_MASK = 0x0, SPACE_WEIGHT = 0x1, SPACE_CALIBRATION = 0x2;
constexpr uint32_t SPACE_CONTROL = 0x3, SPACE_DAQ = 0x4, SPACE_SRAM = 0x5, SPACE_SHELL = 0x8;

constexpr uint32_t address_of(uint32_t space, uint32_t word) { return (space << 20) | word; }

enum ShellWord : uint32_t {
    ID = 0x000, SHELL_STATUS = 0x001, SHELL_CONTROL = 0x002, RESET = 0x003, SESSION = 0x004,
    MAC_HIGH = 0x008, MAC_LOW = 0x009, IP = 0x00A,
    READOUT_MAC_HIGH = 0x010, READOUT_MAC_LOW = 0x011, READOUT_IP = 0x012, READOUT_PORT_WORD = 0x013,
    RX_DROPPED = 0x018, STALE_REQUESTS = 0x019, BAD_REQUESTS = 0x01A, DATAGRAMS_SENT = 0x01B,
    REFERENCE_CONTROL = 0x020, REFERENCE_STATUS = 0x021, REFERENCE_EVENTS = 0x022,
};

enum CoreWord : uint32_t {
    CORE_STATUS = 0x000, CORE_CONTROL = 0x001, CORE_BUILD = 0x002, TABLE_IGNORED = 0x008, LINK_STATUS = 0x010,
    LINK_CRC_ERRORS = 0x014, LINK_LOSSES = 0x018, LINK_LOCK_LOSSES = 0x01C,
};

enum DaqWord : uint32_t {
    DAQ_MODE = 0x0, DAQ_EVENTS, DAQ_OVERRUNS, DAQ_DEADLINE, DAQ_QUEUE_FULL, DAQ_FIFO_FULL, DAQ_LOST,
};

enum SramWord : uint32_t {
    SRAM_CONTROL = 0x000, SRAM_START = 0x001, SRAM_LENGTH = 0x002, SRAM_STATUS = 0x008,
    SRAM_WORDS = 0x009, SRAM_TICKS = 0x00A, SRAM_OVERFLOWS = 0x00B, SRAM_UNDERFLOWS = 0x00C,
};

enum DaqMode : uint32_t { RAW = 0, BEST = 1, ONE_WORD = 2, TWO_WORD = 3 };

// -----------------------------------------------------------------------------
// Record layout
// -----------------------------------------------------------------------------
// Up to 576 hits a record keeps whole words (8 input, 5 output). A wider
// input packs every record across word boundaries, with no padding.
constexpr int     MEMORY_WORDS = 524288;
constexpr int     OUTPUT_BITS  = 320;    // linker pair and momentum words

struct RecordLayout {
    bool packed     = false;
    int  input_bits = 576;              // hit field, wires and zero padding
    int  linker     = 576;              // first bit of the linker pair
    int  momentum   = 640;              // first bit of the momentum words
    int  both_bits  = 936;              // record of input and output
    int  bits(bool outputs) const { return outputs ? both_bits : input_bits; }
    // memory words of a run that starts at bit 0 of its first word
    int64_t words(int64_t ticks, bool outputs) const { return (ticks * bits(outputs) + 71) / 72; }
    // whole records in the memory from word 0
    int64_t capacity(bool outputs) const { return int64_t(MEMORY_WORDS) * 72 / bits(outputs); }
};

inline RecordLayout record_layout(const tsf::Sizes &sizes) {
    RecordLayout layout;
    layout.packed     = sizes.wires > 576;
    layout.input_bits = layout.packed ? sizes.wires : 576;
    layout.linker     = layout.input_bits;
    layout.momentum   = layout.input_bits + 64;
    layout.both_bits  = layout.packed ? layout.input_bits + OUTPUT_BITS : 13 * 72;
    return layout;
}

// -----------------------------------------------------------------------------
// Readout events
// -----------------------------------------------------------------------------
struct Datagram {
    uint8_t  fragment = 0, fragments = 0;
    uint32_t event = 0;
    std::vector<uint64_t> words;
};

// -----------------------------------------------------------------------------
// One run: bench, peer and the host's own state
// -----------------------------------------------------------------------------
struct PortRun {
    std::unique_ptr<VerilatedDevice> device;
    BenchSettings          settings;
    std::unique_ptr<Bench> bench;
    tsf::Sizes             sizes;
    RecordLayout           layout;
    int64_t                start = 0;       // first tick after the settle
    int64_t                cursor = 0;      // reference tick the run has reached
    int                    failures = 0;
    std::vector<std::string> messages, notes;

    std::map<uint64_t, uint32_t> sequence;  // per host MAC
    std::map<uint64_t, uint32_t> session;
    std::deque<Reply>      replies;
    std::vector<Received>  arp;
    std::vector<Datagram>  datagrams;
    uint64_t               readout_bad = 0, other_frames = 0;

    // core view per sampled tick, kept for the DAQ and SRAM checks
    std::vector<uint8_t>                 counters;
    std::map<int64_t, std::vector<uint8_t>> rows;
    std::map<int64_t, uint16_t>          lane_valid;
    std::map<int64_t, uint8_t>           link_lost;
    std::map<int64_t, std::vector<uint16_t>> patterns;
    std::set<std::pair<int64_t, int>>    best;        // (best tick, engine)
    std::map<int64_t, LaneHits>          core_hits;   // masked hits per sampled tick
    std::map<int64_t, std::array<uint64_t, 2>> linker;   // model frames per aligned tick
    std::map<int64_t, std::array<tsf::LaneFrame, 4>> momentum;
    std::map<int64_t, std::array<LinkerFrame, 2>> received;   // linker frames per local tick
    bool masks[4][160] = {};

    int64_t F() const { return settings.first_tick; }
    void fail(const char *format, ...) {
        char text[400];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        failures++;
        if (failures <= 40) messages.push_back(text);
    }
    void check(bool condition, const char *what) {
        if (!condition) fail("%s", what);
    }
};

// -----------------------------------------------------------------------------
// Helpers of tests_ports.cpp
// -----------------------------------------------------------------------------
// Default arguments are given with the definitions, so callers in other
// files pass every argument.
std::unique_ptr<PortRun> make_run(uint64_t seed, const std::function<void(BenchSettings &)> &configure = nullptr);
void     drain(PortRun &run);
void     run_ticks(PortRun &run, int64_t ticks);
void     run_to(PortRun &run, int64_t tick);
Reply    exchange(PortRun &run, Request request, const Endpoint &from, int64_t limit, bool fresh);
Request  make(uint8_t operation, uint32_t address, uint16_t count, std::vector<uint32_t> data);
Reply    open_session(PortRun &run, const Endpoint &from);
uint32_t read_word(PortRun &run, uint32_t address, uint8_t *status);
uint8_t  write_words(PortRun &run, uint32_t address, std::vector<uint32_t> data, uint8_t operation);
void     expect_word(PortRun &run, uint32_t address, uint32_t mask, uint32_t want, const char *name);
void     expect_status(PortRun &run, uint8_t status, uint8_t want, const char *what);
bool     finish(PortRun &run, const std::string &name, const std::string &extra);
void     note(PortRun &run, const char *format, ...);
void     check_record(PortRun &r, uint32_t start, int64_t ticks, bool outputs, const char *name);

// -----------------------------------------------------------------------------
// Tests of tests_records.cpp
// -----------------------------------------------------------------------------
bool test_table_crc();
bool test_sram_file();
bool test_record_full();

// --long loads whole tables, plays a 400-tick file and reads the whole record
// back. --load-backdoor puts the playback file straight into the memory
// model, so that playback can be checked apart from the data port.
bool record_option(int argc, char **argv, int &index);

}  // namespace ports
