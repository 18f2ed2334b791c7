// =============================================================================
// tb_hit_path.cpp : receivers, buffers and formatter against a tick model
// =============================================================================

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vtsf_hit_path.h"
#include "verilated.h"

#define STRINGIFY2(x) #x
#define STRINGIFY(x) STRINGIFY2(x)

namespace {

// time unit 1/7200 us: core period 80, rx period 60, tick 1200
constexpr int64_t TICK      = 1200;
constexpr int     CORE_HALF = 40;
constexpr int     RX_HALF   = 30;
constexpr int     LINKS     = 4;
constexpr int     LANES     = 3;
constexpr int     HISTORY   = 65536;

int passes   = 0;
int failures = 0;

void report(const std::string& name, bool ok, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(),
              detail.empty() ? "" : ": ", detail.c_str());
  std::fflush(stdout);
  (ok ? passes : failures)++;
}

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

// CRC-8, polynomial 0x07, initial 0xFF, over bits 79..8 of the frame
uint8_t frame_crc(uint64_t hits, uint8_t tick) {
  uint8_t crc = 0xFF;
  auto feed = [&crc](int bit) {
    int feedback = ((crc >> 7) & 1) ^ bit;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  };
  for (int i = 63; i >= 0; i--) feed((hits >> i) & 1);
  for (int i = 7; i >= 0; i--) feed((tick >> i) & 1);
  return crc;
}

// ---------------------------------------------------------------------------
// Wire table, read as the C++ model reads it
// ---------------------------------------------------------------------------
struct WireTable {
  int wires = 0;
  int engines = 0;
  std::vector<int> input;                    // (3 * link + lane) * 64 + bit
  std::vector<std::array<int, 8>> cells;     // board wire of each cell

  static std::vector<std::map<std::string, int>> read_csv(const std::string& path) {
    std::ifstream file(path);
    if (!file) {
      std::printf("FAIL cannot open %s\n", path.c_str());
      std::exit(1);
    }
    std::vector<std::string> header;
    std::vector<std::map<std::string, int>> rows;
    std::string line;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      std::vector<std::string> fields;
      std::stringstream stream(line);
      std::string field;
      while (std::getline(stream, field, ',')) fields.push_back(field);
      if (header.empty()) { header = fields; continue; }
      std::map<std::string, int> row;
      for (size_t i = 0; i < header.size(); i++) row[header[i]] = std::stoi(fields.at(i));
      rows.push_back(row);
    }
    return rows;
  }

  void load(const std::string& root, const std::string& image) {
    for (auto& row : read_csv(root + "/tools/wire_table_" + image + ".csv")) {
      input.push_back((row["link"] * 3 + row["lane"]) * 64 + row["bit"]);
      wires++;
    }
    for (auto& row : read_csv(root + "/tools/pivot_groups_" + image + ".csv")) {
      std::array<int, 8> group{};
      for (int c = 0; c < 8; c++) group[c] = row["cell" + std::to_string(c)];
      cells.push_back(group);
      engines++;
    }
  }
};

// ---------------------------------------------------------------------------
// Front end, lanes and delay lines
// ---------------------------------------------------------------------------
struct Lane {
  int  offset = 0;       // bit offset of frame boundaries in the nibble stream
  int  eye_low = 0;      // open taps, first eye
  int  eye_high = 0;
  int  second_eye = 0;   // taps from here on are open one bit later
  bool dead = false;
  bool zeros = false;    // zero frames with the clock running
  int  tap = 0;
  bool move_seen = false;
  bool load_seen = false;
  std::vector<int64_t> loads;   // times the receiver loaded the delay line
  int  shift = 0;
  std::array<int, HISTORY> clean_bits{};
  std::array<int64_t, HISTORY> clean_tick{};
};

struct Moment {
  int64_t time;
  int64_t tick;
  int     cycle;
};

struct Link {
  int64_t next_edge = 0;
  bool    level = false;
  bool    stopped = false;
  int64_t cycle = 0;     // stream cycles, run on while the clock is stopped
  int64_t drift = 0;
  Lane    lanes[LANES];
  uint8_t count_seen = 0;
  std::vector<Moment> count_changes;
};

struct Bench {
  Vtsf_hit_path top;
  WireTable table;
  uint64_t seed;
  int superlayer_wires;

  int64_t  now = 0;
  int64_t  next_core = 0;
  int      cycle = 0;
  int64_t  tick = 0;
  bool     core_reset = true;
  Link     links[LINKS];

  // model
  std::vector<int> counter;
  std::vector<int> mask;
  std::vector<std::pair<int64_t, std::vector<int>>> mask_plan;  // from sampled tick
  std::vector<int> counter_seen;

  // statistics
  int pattern_errors = 0;
  int counter_errors = 0;
  int flag_errors = 0;
  int intact_errors = 0;
  int compared_ticks = 0;
  int64_t first_checked = -1;
  std::string first_error;

  // per sampled tick, from the outputs of local tick S + 6
  std::array<uint16_t, HISTORY> valid_history{};
  std::array<uint8_t, HISTORY> lost_history{};
  std::array<uint8_t, HISTORY> flag_history{};

  explicit Bench(const std::string& root, const std::string& image, uint64_t seed_value)
      : seed(seed_value) {
    table.load(root, image);
    superlayer_wires = table.wires / 4;
    counter.assign(table.wires, 0);
    counter_seen.assign(table.wires, 0);
    mask.assign(table.wires, 0);
    for (int l = 0; l < LINKS; l++) {
      Link& link = links[l];
      link.next_edge = 300 + 150 * l + int64_t(mix(seed * 7 + l) % 300);
      for (int k = 0; k < LANES; k++) {
        Lane& lane = link.lanes[k];
        uint64_t r = mix(seed * 131 + l * 3 + k);
        // one random frame alignment per link, lanes skewed by a few bits
        lane.offset = int(mix(seed * 17 + l) % 80) + int(r % 4);
        lane.eye_low = 8 + int((r >> 8) % 24);
        lane.eye_high = lane.eye_low + 50 + int((r >> 16) % 30);
        lane.second_eye = std::min(127, lane.eye_high + 12);
        lane.tap = int((r >> 24) % 128);
      }
    }
    top.clk = 0;
    top.reset = 1;
    top.rx_clk = 0;
    top.rx_reset = 0xF;
    top.config_write = 0;
    top.config_address = 0;
    top.config_data = 0;
    drive_core();
    top.eval();
  }

  // hits of one lane frame; a few wires carry fixed sequences for the counter rule
  uint64_t hits(int64_t sampled, int l, int k) const {
    uint64_t value = mix(seed ^ (uint64_t(sampled) * 977 + l * 31 + k))
                   & mix(seed + uint64_t(sampled) * 1013 + l * 7 + k);
    if (l == 0 && k == 0) {
      value |= 1ull << 5;                                   // every tick
      value &= ~(1ull << 6);
      if (sampled % 7 == 0) value |= 1ull << 6;             // every seventh
      value &= ~(1ull << 7);                                // never
    }
    int first_wire = 64 * k;
    for (int bit = 0; bit < 64; bit++)
      if (first_wire + bit >= superlayer_wires) value &= ~(1ull << bit);
    return value;
  }

  int frame_bit(int64_t stream_bit, int l, int k) const {
    int64_t sampled = stream_bit / 80;
    int position = int(stream_bit % 80);
    uint64_t h = hits(sampled, l, k);
    uint8_t t = uint8_t(sampled);
    uint8_t crc = frame_crc(h, t);
    int bit = 79 - position;
    if (bit >= 16) return (h >> (bit - 16)) & 1;
    if (bit >= 8) return (t >> (bit - 8)) & 1;
    return (crc >> bit) & 1;
  }

  void drive_core() {
    top.tick_cycle = cycle;
    top.tick_start = cycle == 0;
    top.local_tick = uint16_t(tick);
    top.reset = core_reset;
    top.config_reset = core_reset;
    top.playback_on = 0;
  }

  // nibble that lane k of link l presents for stream cycle n
  int nibble(int l, int k, int64_t n, bool& clean) {
    Lane& lane = links[l].lanes[k];
    bool open_first = lane.tap >= lane.eye_low && lane.tap <= lane.eye_high;
    bool open_second = lane.tap >= lane.second_eye;
    clean = !lane.dead && !lane.zeros && (open_first || open_second);
    lane.shift = open_second ? 1 : 0;
    int value = 0;
    for (int j = 0; j < 4; j++) {
      int64_t stream_bit = 4 * n + lane.offset + lane.shift + j;
      int bit = clean ? frame_bit(stream_bit, l, k)
                  : lane.zeros ? 0
                  : int(mix(seed ^ uint64_t(n) * 131 ^ (l * 16 + k * 4 + j)) & 1);
      value |= bit << (3 - j);
    }
    return value;
  }

  void record_clean(int l, int k, int64_t n) {
    Lane& lane = links[l].lanes[k];
    for (int j = 0; j < 4; j++) {
      int64_t sampled = (4 * n + lane.offset + lane.shift + j) / 80;
      int slot = int(sampled % HISTORY);
      if (lane.clean_tick[slot] != sampled) {
        lane.clean_tick[slot] = sampled;
        lane.clean_bits[slot] = 0;
      }
      lane.clean_bits[slot]++;
    }
  }

  bool intact(int l, int k, int64_t sampled) const {
    const Lane& lane = links[l].lanes[k];
    int slot = int(sampled % HISTORY);
    return lane.clean_tick[slot] == sampled && lane.clean_bits[slot] == 80;
  }

  void rx_edge(int l) {
    Link& link = links[l];
    link.level = !link.level;
    if (link.level) {
      // delay line controls as the receiver left them before this edge
      for (int k = 0; k < LANES; k++) {
        Lane& lane = link.lanes[k];
        int index = 3 * l + k;
        bool loadn = (top.rx_delay_loadn >> index) & 1;
        bool move = (top.rx_delay_move >> index) & 1;
        bool direction = (top.rx_delay_direction >> index) & 1;
        if (!link.stopped) {
          if (!loadn && !lane.load_seen) lane.loads.push_back(now);
          lane.load_seen = !loadn;
          if (!loadn) lane.tap = 0;
          else if (move && !lane.move_seen) lane.tap = std::clamp(lane.tap + (direction ? -1 : 1), 0, 127);
          lane.move_seen = move;
        }
      }
      link.cycle++;
      uint64_t nibbles = top.rx_nibble;
      for (int k = 0; k < LANES; k++) {
        bool clean;
        int value = nibble(l, k, link.cycle, clean);
        if (clean && !link.stopped) record_clean(l, k, link.cycle);
        int index = 3 * l + k;
        nibbles = (nibbles & ~(0xFull << (4 * index))) | (uint64_t(value) << (4 * index));
      }
      top.rx_nibble = nibbles;
    }
    if (!link.stopped) {
      if (link.level) top.rx_clk |= 1 << l;
      else top.rx_clk &= ~(1 << l);
    }
    // slow phase wander, bounded so the link stays within its latency budget
    int64_t half = RX_HALF;
    if (link.level && link.cycle % 4096 == 0) {
      int step = int(mix(seed + link.cycle * 3 + l) % 3) - 1;
      if (link.drift + step >= -60 && link.drift + step <= 60) link.drift += step;
      half += step;
    }
    link.next_edge += half;
  }

  void step() {
    int64_t edge = next_core;
    for (int l = 0; l < LINKS; l++) edge = std::min(edge, links[l].next_edge);
    now = edge;
    if (edge == next_core) {
      top.clk = !top.clk;
      next_core += CORE_HALF;
      top.eval();
      if (!top.clk) {
        if (++cycle == 15) {
          cycle = 0;
          tick++;
        }
        drive_core();
        if (cycle == 7) check_tick();
        top.eval();
      }
      return;
    }
    for (int l = 0; l < LINKS; l++)
      if (links[l].next_edge == edge) rx_edge(l);
    top.eval();
    for (int l = 0; l < LINKS; l++) {
      uint8_t count = uint8_t(top.write_count_gray >> (8 * l));
      if (count != links[l].count_seen) links[l].count_changes.push_back({now, tick, cycle});
      links[l].count_seen = count;
    }
  }

  void run_ticks(int64_t ticks) {
    int64_t end = tick + ticks;
    while (tick < end) step();
  }

  void write_mask(int word, uint32_t value) {
    // written in cycle 7 of this tick, used by the counters of sampled tick L-4 on
    top.config_write = 1;
    top.config_address = word;
    top.config_data = value;
    int64_t from = tick - 4;
    while (cycle != 8) step();
    top.config_write = 0;
    std::vector<int> next = mask_plan.empty() ? mask : mask_plan.back().second;
    for (int bit = 0; bit < 32; bit++)
      if (32 * word + bit < table.wires) next[32 * word + bit] = (value >> bit) & 1;
    mask_plan.push_back({from, next});
  }

  uint32_t counter_bits(int wire) const {
    return (top.wire_counter[(2 * wire) / 32] >> ((2 * wire) % 32)) & 3;
  }

  void fail_once(const std::string& text) {
    if (first_error.empty()) first_error = text;
  }

  // outputs of local tick L belong to sampled tick L - 6
  void check_tick() {
    int64_t sampled = tick - 6;
    if (sampled < 0 || core_reset) return;
    if (first_checked < 0) first_checked = sampled;
    uint16_t valid = top.lane_valid;
    uint8_t lost = top.link_lost;
    bool flag = top.tick_flag_hits;
    if (std::getenv("TB_DEBUG") && (valid != valid_history[(sampled + HISTORY - 1) % HISTORY]
                                     || lost != lost_history[(sampled + HISTORY - 1) % HISTORY]))
      std::printf("debug change S %lld valid %03x lost %x drift %lld %lld %lld %lld\n", (long long)sampled,
                  valid, lost, (long long)links[0].drift, (long long)links[1].drift,
                  (long long)links[2].drift, (long long)links[3].drift);
    int slot = int(sampled % HISTORY);
    valid_history[slot] = valid;
    lost_history[slot] = lost;
    flag_history[slot] = flag;

    // lane 2 of every link carries no wired bit in the axial image
    int wired = superlayer_wires > 128 ? 0xFFF : 0x6DB;
    bool expected_flag = ((valid | ~wired) & 0xFFF) != 0xFFF || lost != 0;
    if (flag != expected_flag) {
      flag_errors++;
      fail_once("flag mismatch at S=" + std::to_string(sampled));
    }
    for (int l = 0; l < LINKS; l++) {
      if (((lost >> l) & 1) && ((valid >> (3 * l)) & 7)) {
        flag_errors++;
        fail_once("lost link with valid lane at S=" + std::to_string(sampled));
      }
      for (int k = 0; k < LANES; k++) {
        if (((valid >> (3 * l + k)) & 1) && !intact(l, k, sampled)) {
          intact_errors++;
          fail_once("lane " + std::to_string(3 * l + k) + " valid without a delivered frame at S=" +
                    std::to_string(sampled));
        }
      }
    }

    // model: counters of sampled tick S with the lanes the design used
    while (!mask_plan.empty() && mask_plan.front().first <= sampled) {
      mask = mask_plan.front().second;
      mask_plan.erase(mask_plan.begin());
    }
    for (int w = 0; w < table.wires; w++) {
      int source = table.input[w];
      int lane = source / 64;
      int bit = source % 64;
      int l = lane / 3;
      int k = lane % 3;
      int hit = int((hits(sampled, l, k) >> bit) & 1) && ((valid >> lane) & 1) && !mask[w];
      int c = counter[w];
      counter[w] = (c == 1 || c == 2) ? c + 1 : hit;
    }

    // the counters shown one tick ago hold this sampled tick
    if (compared_ticks > 0) {
      for (int w = 0; w < table.wires; w++) {
        if (counter_seen[w] != counter[w]) {
          counter_errors++;
          fail_once("wire " + std::to_string(w) + " counter " + std::to_string(counter_seen[w]) +
                    " expected " + std::to_string(counter[w]) + " at S=" + std::to_string(sampled));
          break;
        }
      }
    }
    for (int e = 0; e < table.engines; e++) {
      uint16_t expected = 0;
      for (int c = 0; c < 8; c++) expected |= uint16_t(counter[table.cells[e][c]] << (2 * c));
      if (top.pattern[e] != expected) {
        pattern_errors++;
        fail_once("engine " + std::to_string(e) + " pattern at S=" + std::to_string(sampled));
        break;
      }
    }
    for (int w = 0; w < table.wires; w++) counter_seen[w] = counter_bits(w);
    compared_ticks++;
  }

  uint16_t valid_of(int64_t sampled) const { return valid_history[sampled % HISTORY]; }
  bool lost_of(int64_t sampled, int l) const { return (lost_history[sampled % HISTORY] >> l) & 1; }
  bool flag_of(int64_t sampled) const { return flag_history[sampled % HISTORY]; }
};

// ---------------------------------------------------------------------------
// Scenarios
// ---------------------------------------------------------------------------
bool wait_all_valid(Bench& bench, int64_t limit, int64_t& taken) {
  int64_t start = bench.tick;
  int run = 0;
  while (bench.tick - start < limit) {
    bench.run_ticks(1);
    if (std::getenv("TB_DEBUG") && bench.tick % 500 == 0) {
      std::printf("debug tick %lld valid %03x lost %x taps", (long long)bench.tick,
                  bench.valid_of(bench.tick - 7), bench.top.link_lost);
      for (int l = 0; l < LINKS; l++)
        for (int k = 0; k < LANES; k++) std::printf(" %d", bench.links[l].lanes[k].tap);
      std::printf("\n");
    }
    run = bench.valid_of(bench.tick - 7) == 0xFFF ? run + 1 : 0;
    if (run >= 20) {
      taken = bench.tick - start;
      return true;
    }
  }
  taken = limit;
  return false;
}

// Delay loads of every lane of link l from `from` on, the local tick in which
// its count moved again after the last of them, and the first local tick
// that reads the link again. The buffer state of local tick L shows in
// sampled tick L - 4.
struct Recovery {
  int     loads[LANES] = {};
  int     late_loads = 0;
  int64_t restart_tick = -1;
  int     restart_cycle = -1;
  int64_t back_tick = -1;

  bool single_retrain() const { return loads[0] == 1 && loads[1] == 1 && loads[2] == 1 && late_loads == 0; }
  int64_t back_after_restart() const { return back_tick < 0 ? -1 : back_tick - restart_tick; }
};

Recovery recovery(const Bench& bench, int l, int64_t from) {
  Recovery r;
  const Link& link = bench.links[l];
  int64_t last_load = from;
  for (int k = 0; k < LANES; k++)
    for (int64_t time : link.lanes[k].loads)
      if (time >= from) {
        r.loads[k]++;
        last_load = std::max(last_load, time);
      }

  int64_t restart_time = -1;
  for (const Moment& change : link.count_changes)
    if (change.time > last_load) {
      restart_time = change.time;
      r.restart_tick = change.tick;
      r.restart_cycle = change.cycle;
      break;
    }
  if (restart_time < 0) return r;
  for (int k = 0; k < LANES; k++)
    for (int64_t time : link.lanes[k].loads) r.late_loads += time > restart_time;

  for (int64_t t = r.restart_tick; t - 4 < bench.tick - 7; t++)
    if (t - 4 >= bench.first_checked && !bench.lost_of(t - 4, l)) {
      r.back_tick = t;
      break;
    }
  return r;
}

// The handshake follows the restarted count within a few core cycles, and the
// link is taken back at the end of the first whole tick after it.
bool taken_back_in_time(const Recovery& r) {
  return r.back_after_restart() >= 2 && r.back_after_restart() <= 3;
}

std::string recovery_text(const Recovery& r) {
  return "loads " + std::to_string(r.loads[0]) + " " + std::to_string(r.loads[1]) + " " +
         std::to_string(r.loads[2]) + ", " + std::to_string(r.late_loads) +
         " after the count moved again in core cycle " + std::to_string(r.restart_cycle) + ", taken back " +
         std::to_string(r.back_after_restart()) + " ticks after it";
}

void lock_and_steady(Bench& bench) {
  bench.run_ticks(3);
  bench.top.rx_reset = 0;
  bench.run_ticks(2);
  bench.core_reset = false;
  int64_t taken;
  bool locked = wait_all_valid(bench, 40000, taken);
  std::string offsets;
  for (int l = 0; l < LINKS; l++)
    for (int k = 0; k < LANES; k++) offsets += std::to_string(bench.links[l].lanes[k].offset) + " ";
  report("lock_from_random_bit_offset", locked,
         "all 12 lanes valid after " + std::to_string(taken) + " ticks, offsets " + offsets);

  int64_t first = bench.tick - 6;
  bench.run_ticks(300);
  int invalid = 0;
  for (int64_t s = first; s < bench.tick - 6; s++) invalid += bench.valid_of(s) != 0xFFF;
  report("steady_state_all_lanes_valid", invalid == 0, std::to_string(invalid) + " ticks masked");

  // one training per lane from reset, none after the new lock
  int wrong = 0;
  std::string text;
  for (int l = 0; l < LINKS; l++) {
    Recovery r = recovery(bench, l, 0);
    uint16_t losses = uint16_t(bench.top.link_loss_count >> (16 * l));
    if (!r.single_retrain() || !taken_back_in_time(r) || losses != 0) wrong++;
    text += (l ? "; link " : "link ") + std::to_string(l) + ": " + recovery_text(r) + ", " +
            std::to_string(losses) + " losses";
  }
  report("lock_from_reset_single_training", wrong == 0, text);
}

// lane 1 of link 1 delivers nothing for 400 ticks while lanes 0 and 2 run on
void dead_lane(Bench& bench) {
  Lane& lane = bench.links[1].lanes[1];
  int64_t first = bench.tick + 1;
  lane.dead = true;
  bench.run_ticks(400);
  int64_t last = bench.tick - 1;
  lane.dead = false;
  bench.run_ticks(300);

  int bad_dead = 0, bad_others = 0, lost = 0;
  for (int64_t s = first; s <= last - 6; s++) {
    uint16_t valid = bench.valid_of(s);
    if ((valid >> 4) & 1 || !bench.flag_of(s)) bad_dead++;
    if ((valid & 0x28) != 0x28) bad_others++;
    lost += bench.lost_of(s, 1);
  }
  int64_t back = -1;
  for (int64_t s = last; s < bench.tick - 7; s++)
    if (bench.valid_of(s) == 0xFFF) { back = s - last; break; }
  report("case3_dead_lane_masked_every_tick", bad_dead == 0,
         std::to_string(last - first - 5) + " ticks checked, " + std::to_string(bad_dead) + " wrong");
  report("case3_other_lanes_keep_link", bad_others == 0 && lost == 0,
         std::to_string(bad_others) + " ticks with lane 3 or 5 masked, " + std::to_string(lost) + " lost");
  report("case3_lane_relocks", back >= 0 && back < 250,
         "all lanes valid " + std::to_string(back) + " ticks after the lane returned");
}

void clock_stop(Bench& bench, int l, int ticks, const std::string& name) {
  Link& link = bench.links[l];
  int64_t stop_tick = bench.tick;
  int64_t stop_time = bench.now;
  uint16_t losses = uint16_t(bench.top.link_loss_count >> (16 * l));
  link.stopped = true;
  bench.run_ticks(ticks);
  link.stopped = false;
  int64_t taken;
  bool back = wait_all_valid(bench, 40000, taken);
  bench.run_ticks(50);

  // first sampled tick whose frame the stop cut, and the tick the link is taken back
  auto lanes_of = [&bench, l](int64_t s) { return (bench.valid_of(s) >> (3 * l)) & 7; };
  int64_t first = stop_tick - 8;
  while (first < stop_tick + 4 && lanes_of(first) == 7) first++;
  int64_t relock = first;
  while (relock < bench.tick - 7 && (bench.lost_of(relock, l) || lanes_of(relock) == 0)) relock++;
  int unflagged = 0, flicker = 0;
  bool ever_lost = false;
  for (int64_t s = first; s < relock; s++) {
    if (lanes_of(s) == 7 || (s > first && lanes_of(s) != 0) || !bench.flag_of(s)) unflagged++;
    ever_lost |= bench.lost_of(s, l);
  }
  // after the link is taken back its lanes only join, one by one as they train
  for (int64_t s = relock + 1; s < bench.tick - 7; s++)
    if ((lanes_of(s - 1) & ~lanes_of(s)) != 0 || bench.lost_of(s, l)) flicker++;
  report(name + "_masked_and_flagged_until_relock",
         first > stop_tick - 8 && first < stop_tick + 4 && unflagged == 0 && ever_lost,
         std::to_string(relock - first) + " ticks masked, " + std::to_string(unflagged) +
         " unflagged, lost " + (ever_lost ? "yes" : "no"));
  report(name + "_retrain_recovers_without_host", back && flicker == 0,
         "relocked " + std::to_string(taken) + " ticks after restart, " + std::to_string(flicker) +
         " drops after relock");

  Recovery r = recovery(bench, l, stop_time);
  losses = uint16_t(bench.top.link_loss_count >> (16 * l)) - losses;
  report(name + "_single_retrain", r.single_retrain() && taken_back_in_time(r) && losses == 1,
         recovery_text(r) + ", " + std::to_string(losses) + " losses counted");
}

// Link 3 sends zero frames for 50 ticks with its clock running, 20 times.
// Each time its frames return one rx cycle earlier than the time before, so
// the restarted count and the lock report fall once in every rx cycle of a
// core tick.
void zero_frames_sweep(Bench& bench) {
  const int l = 3;
  Link& link = bench.links[l];
  int losses = 0, retrains = 0, late_loads = 0, late = 0, unrecovered = 0;
  int64_t nearest = 1 << 30, farthest = -1, fewest = 1 << 30, most = -1;
  uint32_t cycles = 0;
  std::string first;

  for (int step = 0; step < 20; step++) {
    int64_t from = bench.now;
    uint16_t counted = uint16_t(bench.top.link_loss_count >> (16 * l));
    for (Lane& lane : link.lanes) lane.zeros = true;
    bench.run_ticks(50);
    int64_t returned = bench.tick;
    for (Lane& lane : link.lanes) {
      lane.zeros = false;
      lane.offset += 4;
    }
    int64_t taken;
    bool back = wait_all_valid(bench, 8000, taken);

    Recovery r = recovery(bench, l, from);
    counted = uint16_t(bench.top.link_loss_count >> (16 * l)) - counted;
    bool ok = back && r.single_retrain() && taken_back_in_time(r) && counted == 1;
    losses += counted;
    retrains += std::min({r.loads[0], r.loads[1], r.loads[2]});
    late_loads += r.late_loads;
    late += !taken_back_in_time(r);
    unrecovered += !back;
    if (r.restart_cycle >= 0) cycles |= 1u << r.restart_cycle;
    if (taken_back_in_time(r)) {
      nearest = std::min(nearest, r.back_after_restart());
      farthest = std::max(farthest, r.back_after_restart());
      fewest = std::min(fewest, r.back_tick - returned);
      most = std::max(most, r.back_tick - returned);
    }
    if (!ok && first.empty())
      first = "loss " + std::to_string(step) + ": " + recovery_text(r) + ", " + std::to_string(counted) +
              " losses counted" + (back ? "" : ", lanes not back");
  }

  char detail[320];
  std::snprintf(detail, sizeof detail,
                "20 losses, %d counted, %d retrains, %d loads after the count moved again, count restarted "
                "in %d of 15 core cycles, %d taken back late, %d not relocked; taken back %lld to %lld ticks "
                "after the count moved again and %lld to %lld ticks after the frames returned",
                losses, retrains, late_loads, __builtin_popcount(cycles), late, unrecovered,
                (long long)nearest, (long long)farthest, (long long)fewest, (long long)most);
  bool ok = losses == 20 && retrains == 20 && late_loads == 0 && late == 0 && unrecovered == 0 &&
            __builtin_popcount(cycles) == 15;
  report("relock_zero_frames_swept_over_core_tick", ok, detail + (first.empty() ? "" : "; first: " + first));
}

void counter_rule(Bench& bench) {
  // wire 5 is hit every tick, wire 6 every seventh tick, wire 7 never
  std::vector<int> every, seventh, never;
  for (int i = 0; i < 21; i++) {
    bench.run_ticks(1);
    every.push_back(bench.counter_bits(5));
    seventh.push_back(bench.counter_bits(6));
    never.push_back(bench.counter_bits(7));
  }
  int64_t s0 = bench.tick - 5 - 20;  // wire_counter of tick L holds sampled tick L-5
  bool ok_every = true, ok_seventh = true, ok_never = true;
  for (int i = 1; i < 21; i++) {
    int c = every[i - 1];
    ok_every &= every[i] == ((c == 1 || c == 2) ? c + 1 : 1);
  }
  for (int i = 0; i < 21; i++) {
    int64_t s = s0 + i;
    int phase = int(((s % 7) + 7) % 7);
    int expected = phase == 0 ? 1 : phase == 1 ? 2 : phase == 2 ? 3 : 0;
    ok_seventh &= seventh[i] == expected;
    ok_never &= never[i] == 0;
  }
  std::string text;
  for (int v : every) text += std::to_string(v);
  report("counter_rule_every_tick_counts_123", ok_every && every[0] != 0, text);
  text.clear();
  for (int v : seventh) text += std::to_string(v);
  report("counter_rule_single_hit_counts_1230", ok_seventh && ok_never, text);

  // masking wire 5 stops its count after the running one ends
  bench.write_mask(0, 1u << 5);
  bench.run_ticks(12);
  bool masked = true;
  for (int i = 0; i < 4; i++) {
    bench.run_ticks(1);
    masked &= bench.counter_bits(5) == 0;
  }
  bench.write_mask(0, 0);
  bench.run_ticks(12);
  report("wire_mask_clears_hits", masked && bench.counter_bits(5) != 0);
}

void model_summary(Bench& bench) {
  report("patterns_match_model", bench.pattern_errors == 0 && bench.compared_ticks > 0,
         std::to_string(bench.compared_ticks) + " ticks, " + std::to_string(bench.pattern_errors) +
         " mismatches" + (bench.first_error.empty() ? "" : ", first: " + bench.first_error));
  report("wire_counters_match_model", bench.counter_errors == 0,
         std::to_string(bench.counter_errors) + " mismatches");
  report("flag_consistent_with_lanes", bench.flag_errors == 0,
         std::to_string(bench.flag_errors) + " errors");
  report("no_stale_or_broken_entry_used", bench.intact_errors == 0,
         std::to_string(bench.intact_errors) + " valid lanes without a delivered frame");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string root = ".";
  uint64_t seed = 1;
  bool full = true;
  bool sweep = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--root" && i + 1 < argc) root = argv[++i];
    else if (arg == "--seed" && i + 1 < argc) seed = std::stoull(argv[++i]);
    else if (arg == "--short") full = false;
    else if (arg == "--relock-sweep") sweep = true;
  }
  std::string image = STRINGIFY(IMAGE_NAME);
  std::printf("tb_hit_path: image %s, seed %llu\n", image.c_str(), (unsigned long long)seed);

  // the history tables are too large for the stack
  auto owner = std::make_unique<Bench>(root, image, seed);
  Bench& bench = *owner;
  lock_and_steady(bench);
  counter_rule(bench);
  if (full) dead_lane(bench);
  clock_stop(bench, 2, 40, "clock_stop_40");
  if (full) clock_stop(bench, 2, 600, "clock_stop_600_across_wrap");
  if (sweep) zero_frames_sweep(bench);
  model_summary(bench);

  std::printf("tb_hit_path %s: %d passed, %d failed\n", image.c_str(), passes, failures);
  return failures ? 1 : 0;
}
