// =============================================================================
// tb_links_outage.cpp : long reference outage on the shell and links
// =============================================================================

#include <algorithm>
#include <array>
#include <chrono>
#include <cstdarg>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtb_shell_links.h"
#include "crc.h"
#include "tsf_model.h"
#include "verilated.h"

// Time unit is 1/288 GHz, as in the shell bench: every half period is whole,
// a tick is 48,000 units and a link bit 600.
static const long UNITS_PER_US = 288000;
static const long TICK_UNITS   = 48000;
static const long BIT_UNITS    = 600;
static const int  LINKS        = 4;
static const int  LANES        = 3;
static const int  RING         = 256;

enum { HOST, ETH_RX, TX, CORE, SRAM, RX0, RX1, RX2, RX3, CLOCKS };
enum { SELECT_REFERENCE = 0, SELECT_LINK = 1, SELECT_OSCILLATOR = 2 };

static uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

struct Clock {
  long half = 0;
  long next = 0;
  bool running = true;
  bool level = false;
  double ppm = 0;
  double error = 0;

  long next_half() {
    error -= half * ppm * 1e-6;
    long step = std::lround(error);
    error -= step;
    return half + step;
  }
};

// ---------------------------------------------------------------------------
// Options
// ---------------------------------------------------------------------------
struct Options {
  std::string image = "stereo";
  std::string root = ".";
  std::string tables;
  long outage_ticks = 6000000;        // 1 s
  double oscillator_ppm = 100.0;
  // PLL UL 2% slow for 50 ticks after every switch, which slips the local
  // tick by one, as a relock within the excursion the specification assumes
  double relock_ppm = -20000.0;
  double relock_us = 50 / 6.0;
  bool inject = false;                 // one expected frame corrupted
};

// ---------------------------------------------------------------------------
// Per sampled tick, as the core side sees it
// ---------------------------------------------------------------------------
struct Sampled {
  long     number = -1;                // 16-bit tick number, -1 when unused
  bool     flag = false;               // shell flag of local tick S + 4
  uint16_t lane_valid = 0;
  uint8_t  link_lost = 0;
  bool     record_seen = false;
  std::array<uint32_t, 20> record{};   // formatter input
};

struct Frames {
  long number = -1;
  std::array<uint64_t, 2> linker{};
  std::array<tsf::LaneFrame, LINKS> momentum{};
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
struct Bench {
  Options options;
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtb_shell_links> top;
  tsf::Model model;
  tsf::Sizes sizes;
  bool axial;
  Clock clocks[CLOCKS];
  long now = 0;

  // reference
  Transmitter tx{0x2000, 0.0, 5};
  long reference_t0 = 3000;
  long loss_at = -1, back_at = -1;

  // links: frames of master tick k start at reference_t0 + 48,000 k + delay
  long link_delay[LINKS] = {62400, 76800, 52800, 72000};
  struct Lane {
    int offset = 0;            // bit skew against the link, in bits
    int eye_low = 0, eye_high = 0;
    int tap = 0;
    bool move_seen = false;
  } lanes[LINKS][LANES];
  std::vector<int> wire_link, wire_lane, wire_bit;

  // PLL UL: lock low for 20 us after a switch, the relock excursion, the
  // oscillator rate on the oscillator substitute, the master's otherwise
  int last_select = SELECT_REFERENCE;
  long unlocked_until = -1;
  long excursion_until = -1;
  long switches = 0;

  // core side
  Sampled sampled[RING];
  Frames frames[RING];
  long core_ticks = 0;
  long previous[2] = {-1, -1};         // numbers of the last two core ticks
  bool checking = false;

  // results
  long record_checked = 0, record_errors = 0;
  long healthy_masked = 0, numbers_checked = 0, number_errors = 0, behind = 0, masked_flagged = 0;
  long flagged_ticks = 0, unflagged_ticks = 0;
  long linker_checked = 0, linker_errors = 0, momentum_checked = 0, momentum_errors = 0;
  long unflagged_linker = 0, cut_ticks = 0, flagged_after_jump = 0, jumps = 0, record_flagged = 0;
  long last_jump_number = -100;
  long errors_printed = 0;
  bool last_flag = true;
  std::vector<std::pair<long, bool>> flag_changes;   // core tick time, new value

  // output frames by local phase, whole only if every phase of the tick came
  // in order
  uint32_t linker_nibbles[20] = {};
  uint32_t momentum_nibbles[LINKS][20] = {};
  int last_phase = -1;
  long collecting = -1;
  bool whole = false;

  explicit Bench(const Options& o)
      : options(o), context(new VerilatedContext), top(new Vtb_shell_links(context.get())),
        model(config_of(o)), sizes(model.sizes()), axial(o.image == "axial") {
    std::string error;
    std::string tables = o.tables.empty() ? o.root + "/build/tables" : o.tables;
    if (!model.load_weight_table(tables + "/weight.mem", &error) ||
        !model.load_calibration_table(tables + "/calibration.mem", &error)) {
      std::printf("FAIL tables: %s\n", error.c_str());
      std::exit(1);
    }
    model.set_probes_enabled(false);
    load_wires(o.root + "/tools/wire_table_" + o.image + ".csv");

    const long halves[CLOCKS] = {1152, 1152, 1200, 1600, 1125, 1200, 1200, 1200, 1200};
    const long phases[CLOCKS] = {0, 333, 0, 0, 77, 137, 611, 999, 1777};
    for (int i = 0; i < CLOCKS; i++) {
      clocks[i].half = halves[i];
      clocks[i].next = phases[i] + halves[i];
    }
    clocks[HOST].ppm = o.oscillator_ppm;
    clocks[ETH_RX].ppm = o.oscillator_ppm;
    for (int l = 0; l < LINKS; l++)
      for (int k = 0; k < LANES; k++) {
        Lane& lane = lanes[l][k];
        uint64_t r = mix(1000 + 3 * l + k);
        lane.offset = int(r % 3);
        lane.eye_low = 8 + int((r >> 8) % 24);
        lane.eye_high = lane.eye_low + 50 + int((r >> 16) % 30);
        lane.tap = int((r >> 24) % 128);
      }
    top->board_reset_n = 0;
    top->pll_ul_lock = 0;
    top->pll_ll_lock = 0;
    top->ref_samples = 0;
    clocks[TX].running = false;
    clocks[CORE].running = false;
    apply();
    top->eval();
  }

  static tsf::Config config_of(const Options& o) {
    tsf::Config config;
    config.image = o.image == "axial" ? tsf::Image::axial : tsf::Image::stereo;
    return config;
  }

  void load_wires(const std::string& path) {
    std::ifstream file(path);
    if (!file) {
      std::printf("FAIL cannot open %s\n", path.c_str());
      std::exit(1);
    }
    std::string line;
    std::vector<std::string> header;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::vector<std::string> fields;
      std::stringstream stream(line);
      std::string field;
      while (std::getline(stream, field, ',')) fields.push_back(field);
      if (header.empty()) {
        header = fields;
        continue;
      }
      auto value = [&](const char* name) {
        for (size_t i = 0; i < header.size(); i++)
          if (header[i] == name) return std::stoi(fields.at(i));
        std::printf("FAIL wire table without %s\n", name);
        std::exit(1);
      };
      wire_link.push_back(value("link"));
      wire_lane.push_back(value("lane"));
      wire_bit.push_back(value("bit"));
    }
    if ((int)wire_link.size() != sizes.wires) {
      std::printf("FAIL wire table holds %zu wires, the image %d\n", wire_link.size(), sizes.wires);
      std::exit(1);
    }
  }

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Hits of one lane for a tick number, about one wire in eight
  uint64_t hits(long number, int l, int k) const {
    uint64_t a = mix(uint64_t(number) * 131 + l * 7 + k);
    uint64_t b = mix(uint64_t(number) * 977 + l * 31 + k + 5);
    uint64_t c = mix(uint64_t(number) * 1013 + l * 11 + k + 9);
    return a & b & c;
  }

  bool reference_live(long t) const { return loss_at < 0 || t < loss_at || (back_at >= 0 && t >= back_at); }

  int reference_level(long t) {
    long d = t - reference_t0;
    if (d < 0) return 0;
    long k = d / 12000;
    long position = d - 12000 * k;
    int width = tx.width(k);
    return reference_live(t) && position < 1200L * width ? 1 : 0;
  }

  // bit of link l, lane k sent at bit position p of the link stream
  int stream_bit(int l, int k, long p) {
    if (p < 0) return 0;
    long master = p / 80;
    int bit = 79 - int(p % 80);
    uint32_t number = tx.tick_at(master);
    uint64_t h = hits(number, l, k);
    tsf::LaneFrame frame = tsf::make_lane_frame(h, uint8_t(number));
    if (bit >= 16) return (frame.hits >> (bit - 16)) & 1;
    if (bit >= 8) return (frame.tick >> (bit - 8)) & 1;
    return (frame.crc >> bit) & 1;
  }

  // The four bits that end before a rising edge of the link clock, the first
  // in bit 3. A tap outside the eye reads noise.
  void rx_rising(int l) {
    long p = (now - reference_t0 - link_delay[l]) / BIT_UNITS;
    for (int k = 0; k < LANES; k++) {
      Lane& lane = lanes[l][k];
      int index = 3 * l + k;
      bool loadn = (top->rx_delay_loadn >> index) & 1;
      bool move = (top->rx_delay_move >> index) & 1;
      bool direction = (top->rx_delay_direction >> index) & 1;
      if (!loadn) lane.tap = 0;
      else if (move && !lane.move_seen) lane.tap = std::clamp(lane.tap + (direction ? -1 : 1), 0, 127);
      lane.move_seen = move;
      bool open = lane.tap >= lane.eye_low && lane.tap <= lane.eye_high;
      int value = 0;
      for (int j = 0; j < 4; j++) {
        int bit = open ? stream_bit(l, k, p - 4 + j - lane.offset) : int(mix(uint64_t(now) * 7 + index * 4 + j) & 1);
        value |= bit << (3 - j);
      }
      top->rx_nibble = (top->rx_nibble & ~(uint64_t(0xF) << (4 * index))) | (uint64_t(value) << (4 * index));
    }
  }

  void apply() {
    top->host_clock = clocks[HOST].level;
    top->eth_rx_clock = clocks[ETH_RX].level;
    top->tx_clock = clocks[TX].level;
    top->core_clock = clocks[CORE].level;
    top->sram_clock = clocks[SRAM].level;
    top->rx_clock = (clocks[RX0].level << 0) | (clocks[RX1].level << 1) | (clocks[RX2].level << 2) |
                    (clocks[RX3].level << 3);
  }

  void follow_pll() {
    if (top->ref_select != last_select) {
      last_select = top->ref_select;
      unlocked_until = now + 20 * UNITS_PER_US;
      excursion_until = now + long(options.relock_us * UNITS_PER_US);
      switches++;
    }
    top->pll_ul_lock = now >= unlocked_until;
    double ppm = top->ref_select == SELECT_OSCILLATOR ? clocks[HOST].ppm : 0.0;
    if (now < excursion_until) ppm = options.relock_ppm;
    clocks[TX].ppm = ppm;
    clocks[CORE].ppm = ppm;
  }

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  // At the start of a core tick the shell flag belongs to S = L - 4 of its
  // own number L. The formatter update at the end of each tick registers the
  // read of that tick, so the formatter input holds the read of the core tick
  // before, and the lane status the read of the one before that.
  void on_tick_start() {
    core_ticks++;
    long number = top->local_tick;
    bool flag = top->tick_flag;
    if (flag) flagged_ticks++;
    else unflagged_ticks++;
    if (flag != last_flag) flag_changes.push_back({now, flag});
    last_flag = flag;

    // tick number against the master tick whose mark came just before; the
    // core tick starts 0.56 to 0.62 ticks after its mark in this bench
    long master = (now - reference_t0 - TICK_UNITS / 10) / TICK_UNITS;
    if (checking && !flag) {
      numbers_checked++;
      if ((long)tx.tick_at(master) != number) {
        number_errors++;
        report("core tick %ld carries number %ld, master tick %u", core_ticks, number, tx.tick_at(master));
      }
    }
    if (checking && flag && (long)tx.tick_at(master - 1) == number) behind++;

    Sampled& current = sampled[(number - 4) & (RING - 1)];
    current = Sampled();
    current.number = (number - 4) & 0xFFFF;
    current.flag = flag;

    long one = previous[0] < 0 ? -1 : (previous[0] - 4) & 0xFFFF;
    long two = previous[1] < 0 ? -1 : (previous[1] - 4) & 0xFFFF;
    previous[1] = previous[0];
    previous[0] = number;
    if (one >= 0 && sampled[one & (RING - 1)].number == one) {
      Sampled& read = sampled[one & (RING - 1)];
      for (int i = 0; i < (sizes.wires + 31) / 32; i++) read.record[i] = top->record_hits[i];
      read.record_seen = true;
    }
    if (two < 0 || sampled[two & (RING - 1)].number != two) {
      present_empty();
      return;
    }
    Sampled& six = sampled[two & (RING - 1)];
    six.lane_valid = uint16_t(top->lane_valid);
    six.link_lost = uint8_t(top->link_lost);

    // a wire is masked only in a flagged tick, and never while the tick is good
    if (checking && (six.lane_valid != 0xFFF || six.link_lost != 0)) {
      if (six.flag) {
        masked_flagged++;
      } else {
        healthy_masked++;
        report("sampled tick %ld: lane valid %03x, links lost %x, tick not flagged", six.number, six.lane_valid,
               six.link_lost);
      }
    }
    if (checking && six.record_seen) check_record(six);

    step_model(six);
  }

  // formatter input against the frames sent, with the lanes the hit path used
  void check_record(const Sampled& s) {
    record_checked++;
    int errors = 0;
    for (int w = 0; w < sizes.wires; w++) {
      int lane = 3 * wire_link[w] + wire_lane[w];
      bool used = ((s.lane_valid >> lane) & 1) && !((s.link_lost >> wire_link[w]) & 1);
      int bit = (s.record[w / 32] >> (w % 32)) & 1;
      int want = used ? int((hits(s.number, wire_link[w], wire_lane[w]) >> wire_bit[w]) & 1) : 0;
      if (bit != want) errors++;
    }
    // around a jump the formatter update of a cut tick is not where this
    // bench expects it, and such a tick is flagged
    if (errors && s.flag) {
      record_flagged++;
    } else if (errors) {
      record_errors++;
      report("sampled tick %ld: %d formatter input bits differ from the frames sent", s.number, errors);
    }
  }

  // The model steps for local tick S + 4 once the lane status of S is known,
  // two ticks later, and its results are presented to the shell at once, so
  // the shell sends the linker pair seven ticks and the momentum frames five
  // ticks after the model's own tick.
  void step_model(const Sampled& s) {
    tsf::TickInput input;
    input.local_tick = uint32_t(s.number + 4) & 0xFFFF;
    for (int l = 0; l < LINKS; l++) {
      for (int k = 0; k < LANES; k++) {
        input.lanes[l][k].hits = hits(s.number, l, k);
        input.lanes[l][k].valid = (s.lane_valid >> (3 * l + k)) & 1;
      }
      input.link_lost[l] = (s.link_lost >> l) & 1;
    }
    input.tick_unconfirmed = s.flag;
    tsf::TickOutput output;
    model.step(input, output);
    long model_tick = (s.number + 4) & 0xFFFF;

    Frames& linker = frames[(model_tick + 7) & (RING - 1)];
    linker.number = (model_tick + 7) & 0xFFFF;
    linker.linker = output.linker_defined ? output.linker_frames
                                          : std::array<uint64_t, 2>{tsf::make_linker_frame(0, false, true),
                                                                    tsf::make_linker_frame(0, true, true)};
    Frames& momentum = frames[(model_tick + 5) & (RING - 1)];
    for (int lane = 0; lane < LINKS; lane++) {
      momentum.momentum[lane] = output.momentum_defined ? output.momentum_frames[lane] : tsf::LaneFrame{0, 0x80, 0};
    }

    top->linker_occupancy = (uint64_t(tsf::linker_frame_occupancy(linker.linker[1])) << 32) |
                            tsf::linker_frame_occupancy(linker.linker[0]);
    top->linker_flag = tsf::linker_frame_flag(linker.linker[0]);
    for (int lane = 0; lane < LINKS; lane++)
      for (int j = 0; j < 8; j++) {
        int word = int((momentum.momentum[lane].hits >> (8 * j)) & 0xFF);
        for (int b = 0; b < 8; b++) set_bit(top->momentum_word, (8 * lane + j) * 8 + b, (word >> b) & 1);
      }
    top->momentum_flag = (momentum.momentum[0].tick >> 7) & 1;
  }

  void present_empty() {
    top->linker_occupancy = 0;
    top->linker_flag = 1;
    for (int i = 0; i < 8; i++) top->momentum_word[i] = 0;
    top->momentum_flag = 1;
  }

  template <typename Words>
  static void set_bit(Words& words, int index, int value) {
    if (value) words[index / 32] |= 1u << (index % 32);
    else words[index / 32] &= ~(1u << (index % 32));
  }

  // ---------------------------------------------------------------------------
  // Output frames: nibble k of a tick in local phase k, first bit in bit 3
  // ---------------------------------------------------------------------------
  void on_tx_rising() {
    int phase = top->tx_tick_phase;
    long number = top->tx_tick_number;
    if (last_phase >= 0 && phase != (last_phase + 1) % 20) {
      jumps++;
      last_jump_number = number;
    }
    if (phase == 0) {
      if (collecting >= 0 && number != ((collecting + 1) & 0xFFFF)) {
        jumps++;
        last_jump_number = number;
      }
      collecting = number;
      whole = true;
    } else if (phase != last_phase + 1 || number != collecting) {
      whole = false;
    }
    linker_nibbles[phase] = top->linker_nibble;
    for (int lane = 0; lane < LINKS; lane++) momentum_nibbles[lane][phase] = (top->momentum_nibble >> (4 * lane)) & 0xF;
    if (phase == 19) {
      if (whole) check_frames(number);
      else if (checking) cut_ticks++;
    }
    last_phase = phase;
  }

  void check_frames(long number) {
    if (!checking) return;
    const Frames& want = frames[number & (RING - 1)];
    if (want.number != number) return;
    uint64_t first = 0, second = 0;
    for (int k = 0; k < 10; k++) first = (first << 4) | linker_nibbles[k];
    for (int k = 10; k < 20; k++) second = (second << 4) | linker_nibbles[k];
    std::array<uint64_t, 2> expected = want.linker;
    if (options.inject && linker_checked == 1000) expected[1] ^= 1ull << 12;
    linker_checked++;
    // The stand-in core presents its results by tick start, which a jump of
    // the local tick moves, so a flagged frame just after a jump may carry
    // another tick's results. An unflagged frame must always match.
    bool after_jump = ((number - last_jump_number) & 0xFFFF) <= 8;
    bool flagged = tsf::linker_frame_crc_ok(first) && tsf::linker_frame_crc_ok(second) &&
                   tsf::linker_frame_flag(first) && tsf::linker_frame_flag(second);
    if (after_jump && flagged && (first != expected[0] || second != expected[1])) {
      flagged_after_jump++;
      return;
    }
    if (first != expected[0] || second != expected[1]) {
      linker_errors++;
      report("local tick %ld: linker frames %010llx %010llx, model %010llx %010llx", number,
             (unsigned long long)first, (unsigned long long)second, (unsigned long long)expected[0],
             (unsigned long long)expected[1]);
    }
    if (!tsf::linker_frame_flag(first)) unflagged_linker++;

    uint8_t field_tick = uint8_t((number - tsf::momentum_latency) & 0x7F);
    for (int lane = 0; lane < LINKS; lane++) {
      uint64_t high = 0, low = 0;
      for (int k = 0; k < 20; k++) {
        high = (high << 4) | (low >> 60);
        low = (low << 4) | momentum_nibbles[lane][k];
      }
      const tsf::LaneFrame& model_frame = want.momentum[lane];
      uint8_t field = uint8_t((model_frame.tick & 0x80) | field_tick);
      tsf::LaneFrame frame = tsf::make_lane_frame(model_frame.hits, field);
      if (!axial) frame.crc ^= 0xFF;
      uint64_t want_high = frame.hits >> 48;
      uint64_t want_low = (frame.hits << 16) | (uint64_t(frame.tick) << 8) | frame.crc;
      momentum_checked++;
      uint64_t got_hits = (high << 48) | (low >> 16);
      uint8_t crc = tsf::lane_frame_crc(got_hits, uint8_t(low >> 8)) ^ (axial ? 0 : 0xFF);
      bool good = crc == uint8_t(low);
      if (after_jump && good && ((low >> 15) & 1) && (high != want_high || low != want_low)) {
        flagged_after_jump++;
        continue;
      }
      if (high != want_high || low != want_low) {
        momentum_errors++;
        report("local tick %ld: momentum lane %d %04llx%016llx, model %04llx%016llx", number, lane,
               (unsigned long long)high, (unsigned long long)low, (unsigned long long)want_high,
               (unsigned long long)want_low);
      }
    }
  }

  void report(const char* format, ...) __attribute__((format(printf, 2, 3))) {
    if (errors_printed++ >= 20) return;
    char text[300];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("  %.3f ms: %s\n", double(now) / UNITS_PER_US / 1000.0, text);
  }

  // ---------------------------------------------------------------------------
  // Time
  // ---------------------------------------------------------------------------
  void step() {
    long t = now + 1000000;
    for (auto& c : clocks)
      if (c.running && c.next < t) t = c.next;
    now = t;
    bool tx_rise = false, core_rise = false, host_rise = false;
    for (int i = 0; i < CLOCKS; i++) {
      Clock& c = clocks[i];
      if (c.running && c.next == now) {
        c.level = !c.level;
        c.next += c.next_half();
        if (c.level && i == TX) tx_rise = true;
        if (c.level && i == CORE) core_rise = true;
        if (c.level && i == HOST) host_rise = true;
        if (c.level && i >= RX0) rx_rising(i - RX0);
      }
    }
    if (tx_rise) {
      long period = 2 * clocks[TX].half;
      top->ref_samples = (reference_level(now - period) << 1) | reference_level(now - period / 2);
    }
    apply();
    top->eval();
    if (tx_rise) on_tx_rising();
    if (core_rise && top->tick_start && !top->core_reset) {
      on_tick_start();
      top->eval();
    }
    if (host_rise) follow_pll();
  }

  void run_until(long t) {
    while (now < t) step();
  }

  void run_us(double us) { run_until(now + long(us * UNITS_PER_US)); }

  void lock_pll() {
    top->pll_ul_lock = 1;
    for (int i : {TX, CORE}) {
      clocks[i].running = true;
      clocks[i].level = false;
      clocks[i].next = now + clocks[i].half;
    }
  }
};

// ---------------------------------------------------------------------------
// Run
// ---------------------------------------------------------------------------
static bool parse(int argc, char** argv, Options& o) {
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--image" && i + 1 < argc) o.image = argv[++i];
    else if (arg == "--root" && i + 1 < argc) o.root = argv[++i];
    else if (arg == "--tables" && i + 1 < argc) o.tables = argv[++i];
    else if (arg == "--outage-ticks" && i + 1 < argc) o.outage_ticks = std::atol(argv[++i]);
    else if (arg == "--ppm" && i + 1 < argc) o.oscillator_ppm = std::atof(argv[++i]);
    else if (arg == "--relock-ppm" && i + 1 < argc) o.relock_ppm = std::atof(argv[++i]);
    else if (arg == "--relock-us" && i + 1 < argc) o.relock_us = std::atof(argv[++i]);
    else if (arg == "--inject") o.inject = true;
    else {
      std::printf("unknown option %s\n", arg.c_str());
      return false;
    }
  }
  return o.image == "stereo" || o.image == "axial";
}

int main(int argc, char** argv) {
  Options options;
  if (!parse(argc, argv, options)) {
    std::printf("FAIL options\n");
    return 1;
  }
  auto begin = std::chrono::steady_clock::now();
  Bench b(options);
  int failures = 0;
  auto check = [&failures](bool ok, const char* what) {
    if (!ok) {
      failures++;
      std::printf("  FAIL %s\n", what);
    }
  };
  std::printf("links_outage %s: reference away for %ld ticks (%.3f s), oscillator %+.0f ppm, relock %+.0f ppm "
              "for %.2f us\n", options.image.c_str(), options.outage_ticks, options.outage_ticks / 6.0e6,
              options.oscillator_ppm, options.relock_ppm, options.relock_us);

  // power-up: PLL UL locks after the first window, the links train
  b.run_us(1.0);
  b.top->board_reset_n = 1;
  b.top->pll_ll_lock = 1;
  b.run_us(4.0);
  b.lock_pll();
  b.run_us(40.0);
  long start_us = 0;
  while (b.top->lane_valid != 0xFFF || b.top->link_lost != 0 || b.top->tick_flag) {
    b.run_us(10.0);
    if ((start_us += 10) > 1000) break;
  }
  check(b.top->ref_select == SELECT_REFERENCE, "power-up: PLL UL not on the reference");
  check(b.top->lane_valid == 0xFFF && b.top->link_lost == 0, "power-up: links not trained within 1 ms");
  check(!b.top->tick_flag, "power-up: tick still flagged");
  b.run_us(100.0);
  b.checking = true;
  std::printf("  trained and checking from %.3f ms\n", double(b.now) / UNITS_PER_US / 1000.0);

  // outage
  long checked_before = b.linker_checked;
  b.loss_at = b.now;
  b.back_at = b.now + options.outage_ticks * TICK_UNITS;
  b.flag_changes.clear();
  long report_every = 600000 * TICK_UNITS, next_report = b.now + report_every;
  long left_reference = -1;
  while (b.now < b.back_at) {
    b.step();
    if (left_reference < 0 && b.top->ref_select != SELECT_REFERENCE) left_reference = b.now;
    if (b.now >= next_report) {
      double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
      std::printf("  %.1f ms into the outage, %ld core ticks, %ld frames checked, %ld errors, %.0f s\n",
                  double(b.now - b.loss_at) / UNITS_PER_US / 1000.0, b.core_ticks, b.linker_checked,
                  b.linker_errors + b.momentum_errors + b.record_errors + b.number_errors + b.healthy_masked,
                  seconds);
      std::fflush(stdout);
      next_report += report_every;
    }
  }
  std::vector<std::pair<long, bool>> outage_flags = b.flag_changes;
  int select_at_return = b.top->ref_select, link_at_return = b.top->substitute_link;

  // return after the reset value of 512 windows, the hold, and a good word
  b.flag_changes.clear();
  long returned = -1;
  while (b.now < b.back_at + long(530 * 2.048 * UNITS_PER_US)) {
    b.step();
    if (returned < 0 && b.top->ref_select == SELECT_REFERENCE) returned = b.now;
  }
  b.run_us(64 * 2.048 + 90.0);
  std::vector<std::pair<long, bool>> return_flags = b.flag_changes;

  // flags: one rise at the loss and one fall at the reload, the same on the
  // return, with the fall after the switch hold
  double hold_us = 64 * 2.048;
  std::printf("  PLL UL left the reference %.2f us after the loss; on select %d link %d when the line came back\n",
              double(left_reference - b.loss_at) / UNITS_PER_US, select_at_return, link_at_return);
  check(left_reference > 0 && left_reference - b.loss_at < long(2 * 2.048 * UNITS_PER_US) + UNITS_PER_US,
        "PLL UL did not leave the reference within two windows");
  check(select_at_return == SELECT_LINK && link_at_return == 0, "PLL UL not on link 0 through the outage");
  check(outage_flags.size() == 2 && outage_flags[0].second && !outage_flags[1].second,
        "flag not set once at the loss and cleared once by the reload");
  if (outage_flags.size() == 2) {
    double fall_us = double(outage_flags[1].first - left_reference) / UNITS_PER_US;
    std::printf("  outage: flag set %.2f us after the loss, cleared %.2f us after the switch (hold %.1f us)\n",
                double(outage_flags[0].first - b.loss_at) / UNITS_PER_US, fall_us, hold_us);
    check(fall_us > hold_us && fall_us < hold_us + 4.0, "reload not done within 4 us of the switch hold");
  }
  check(returned > 0, "PLL UL did not return to the reference");
  if (returned > 0) {
    double windows = double(returned - b.back_at) / UNITS_PER_US / 2.048;
    std::printf("  back on the reference %.1f windows after the line\n", windows);
    check(windows >= 511.9 && windows <= 515.0, "return not after 512 windows");
  }
  check(return_flags.size() == 2 && return_flags[0].second && !return_flags[1].second,
        "flag not set once at the return and cleared once by the next good word");
  if (return_flags.size() == 2 && returned > 0) {
    double fall_us = double(return_flags[1].first - returned) / UNITS_PER_US;
    std::printf("  return: flag cleared %.2f us after the switch\n", fall_us);
    check(fall_us > hold_us && fall_us < hold_us + 8.0, "flag not cleared within 8 us of the return hold");
  }

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
  std::printf("  %ld core ticks (%ld flagged), %ld switches of PLL UL\n", b.core_ticks, b.flagged_ticks, b.switches);
  std::printf("  tick numbers: %ld unflagged ticks checked against the master, %ld wrong\n", b.numbers_checked,
              b.number_errors);
  std::printf("  lanes: %ld sampled ticks with a lane masked or a link lost while flagged, %ld while not\n",
              b.masked_flagged, b.healthy_masked);
  std::printf("  %ld flagged core ticks one behind the master\n", b.behind);
  if (options.relock_us * std::fabs(options.relock_ppm) * 1e-6 >= 0.1) check(b.behind > 0, "the relock did not slip the local tick");
  std::printf("  formatter input: %ld sampled ticks against the frames sent, %ld wrong\n", b.record_checked,
              b.record_errors);
  std::printf("  frames: %ld linker pairs (%ld unflagged) and %ld momentum frames against the model, %ld and %ld wrong\n",
              b.linker_checked, b.unflagged_linker, b.momentum_checked, b.linker_errors, b.momentum_errors);
  std::printf("  %ld jumps of the local tick, %ld ticks cut by them, %ld flagged frames after them not compared, "
              "%ld flagged sampled ticks not aligned with their formatter input\n", b.jumps, b.cut_ticks,
              b.flagged_after_jump, b.record_flagged);
  check(b.number_errors == 0 && b.healthy_masked == 0 && b.record_errors == 0, "tick numbers, lanes or input");
  check(b.linker_errors == 0 && b.momentum_errors == 0, "output frames against the model");
  check(b.linker_checked - checked_before > options.outage_ticks, "too few frames checked");
  check(b.unflagged_linker > options.outage_ticks / 2, "too few unflagged frames checked");
  std::printf("  %.0f ticks per second of wall time (%.0f s)\n", double(b.core_ticks) / seconds, seconds);
  b.top->final();
  std::printf("links_outage %s %+.0f ppm: %s (%d failure%s)\n", options.image.c_str(), options.oscillator_ppm,
              failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
