// =============================================================================
// tb_daq.cpp : tsf_daq unit testbench against a row-level reference
// =============================================================================

#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <map>
#include <memory>
#include <set>
#include <string>
#include <vector>

#include "Vtsf_daq.h"
#include "verilated.h"

// -----------------------------------------------------------------------------
// Build sizes
// -----------------------------------------------------------------------------
static const int GROUPS   = TB_AXIAL ? 30 : 34 + TB_EXTRA_GROUPS;
static const int WIDTH    = GROUPS + 2;
static const int ENGINES  = 4 * GROUPS;
static const int WIRES    = 16 * WIDTH;
static const int SL_BITS  = 8 * WIDTH;
static const int CORE     = SL_BITS / 36;
static const int LEFTOVER = SL_BITS - 36 * CORE;
static const int SPARE    = 36 - GROUPS;
static const int IN_FLAGS = 4 * SPARE < 32 ? 4 * SPARE : 32;
static const int EXTRA    = (4 * LEFTOVER + 32 - IN_FLAGS + 35) / 36;
static const int BLOCK    = CORE + 1;
static const int ROW      = 4 * BLOCK + EXTRA;

typedef unsigned __int128 u128;
typedef uint64_t word_t;

static int passed = 0, failed = 0;

static void result(const std::string& name, bool ok, const std::string& detail) {
  printf("%s: %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(), detail.empty() ? "" : " ", detail.c_str());
  (ok ? passed : failed)++;
}

// -----------------------------------------------------------------------------
// Stimulus: counters, status and best flags per sampled tick
// -----------------------------------------------------------------------------
static uint64_t mix(uint64_t x) {
  x += 0x9E3779B97F4A7C15ull;
  x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
  x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
  return x ^ (x >> 31);
}

struct Stimulus {
  uint64_t seed = 1;
  int occupancy_percent = 10;  // share of non-zero counters
  std::map<uint32_t, std::vector<uint8_t>> flags;  // sampled tick -> engine flags

  int counter(uint32_t sample, int wire) const {
    uint64_t h = mix(seed * 1000003ull + sample * 4099ull + wire);
    if (int(h % 100) >= occupancy_percent) return 0;
    return int((h >> 8) % 3) + 1;
  }
  uint32_t status(uint32_t sample) const {
    uint64_t h = mix(seed + sample * 7919ull + 17);
    return (uint32_t(sample & 0xFFFF) << 16) | uint32_t(h & 0xFFFF);
  }
  bool flag(uint32_t sample, int engine) const {
    auto it = flags.find(sample & 0xFFFF);
    return it != flags.end() && it->second[engine];
  }
};

// -----------------------------------------------------------------------------
// Reference event content
// -----------------------------------------------------------------------------
static int cell_wire(int group, int member) {
  int p = group + 1;
  static const int layer[8]  = {0, 1, 3, 0, 2, 1, 3, 0};
  static const int offset[8] = {1, 0, -1, 0, 0, -1, 0, -1};
  return layer[member] * WIDTH + p + offset[member];
}

static std::vector<word_t> reference_row(const Stimulus& stim, uint32_t sample) {
  std::vector<int> bits(36 * ROW, 0);
  uint32_t st = stim.status(sample);
  for (int s = 0; s < 4; s++) {
    int flag_base = 36 * BLOCK * s;
    for (int g = 0; g < GROUPS; g++) bits[flag_base + g] = stim.flag(sample, GROUPS * s + g);
    for (int b = 0; b < SPARE; b++)
      if (SPARE * s + b < IN_FLAGS) bits[flag_base + GROUPS + b] = (st >> (SPARE * s + b)) & 1;
    for (int b = 0; b < 36 * CORE; b++) {
      int wire = b / 2;
      bits[flag_base + 36 + b] = (stim.counter(sample, 4 * WIDTH * s + wire) >> (b & 1)) & 1;
    }
  }
  int extra_base = 36 * 4 * BLOCK;
  for (int s = 0; s < 4; s++)
    for (int b = 0; b < LEFTOVER; b++) {
      int local = 36 * CORE + b;
      bits[extra_base + LEFTOVER * s + b] = (stim.counter(sample, 4 * WIDTH * s + local / 2) >> (local & 1)) & 1;
    }
  for (int b = IN_FLAGS; b < 32; b++) bits[extra_base + 4 * LEFTOVER + b - IN_FLAGS] = (st >> b) & 1;
  std::vector<word_t> row(ROW, 0);
  for (int w = 0; w < ROW; w++)
    for (int b = 0; b < 36; b++) row[w] |= word_t(bits[36 * w + b]) << b;
  return row;
}

static uint16_t pattern(const Stimulus& stim, uint32_t sample, int engine) {
  int s = engine / GROUPS, g = engine % GROUPS;
  uint16_t p = 0;
  for (int m = 0; m < 8; m++) p |= uint16_t(stim.counter(sample, 4 * WIDTH * s + cell_wire(g, m))) << (2 * m);
  return p;
}

static std::vector<word_t> reference_body(const Stimulus& stim, uint32_t accept_tick, int latency, int mode) {
  std::vector<word_t> body;
  uint32_t first = (accept_tick - latency - 31) & 0xFFFF;
  std::vector<int> found(ENGINES, 0);
  for (int k = 0; k < 32; k++) {
    uint32_t sample = (first + k) & 0xFFFF;
    if (mode == 0) {
      auto row = reference_row(stim, sample);
      body.insert(body.end(), row.begin(), row.end());
      continue;
    }
    for (int e = 0; e < ENGINES; e++) {
      uint16_t p = pattern(stim, sample, e);
      bool take = mode == 1 ? stim.flag(sample, e) : (p != 0 && found[e] < (mode == 2 ? 1 : 2));
      if (!take) continue;
      found[e]++;
      body.push_back((word_t(k) << 24) | (word_t(e) << 16) | p);
    }
  }
  return body;
}

// -----------------------------------------------------------------------------
// Harness
// -----------------------------------------------------------------------------
struct Accept {
  uint32_t tick;
  uint32_t number;
  int latency;
  int mode;
};

struct Event {
  std::vector<word_t> words;
  int length = 0;
};

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtsf_daq> dut;
  Stimulus stim;
  uint64_t time_ps = 0, next_core = 0, next_host = 0;
  uint32_t local_tick = 200;
  int tick_cycle = 14;
  int emit_percent = 0;
  int ready_percent = 100;
  bool core_reset_hold = false;
  uint32_t event_number = 0;
  std::map<uint32_t, Accept> accepts;
  std::vector<Event> events;
  Event current;
  bool in_event = false;
  int protocol_errors = 0;
  std::string protocol_note;
  uint64_t host_cycle = 0;
  std::vector<uint32_t> pending_emit_engine;  // unused placeholder

  // emits scheduled per local tick: engine -> offset
  std::map<uint32_t, std::vector<std::pair<int, int>>> emits;

  Bench() {
    context.reset(new VerilatedContext);
    dut.reset(new Vtsf_daq(context.get()));
    dut->clock = 0;
    dut->host_clock = 0;
    dut->reset = 1;
    dut->board_reset = 1;
    dut->host_reset = 1;
    dut->host_board_reset = 1;
    dut->read_ready = 0;
    dut->eval();
  }

  void set_wide_bit(uint32_t* data, int bit, int value) {
    if (value) data[bit / 32] |= 1u << (bit % 32);
    else data[bit / 32] &= ~(1u << (bit % 32));
  }

  // core inputs for the cycle that starts now
  void drive_core() {
    dut->tick_cycle = tick_cycle;
    dut->tick_start = tick_cycle == 0;
    dut->local_tick = local_tick & 0xFFFF;
    if (tick_cycle == 0) {
      uint32_t sample = local_tick - 6;
      for (int w = 0; w < WIRES; w++) {
        int c = stim.counter(sample, w);
        set_wide_bit(dut->wire_counter.data(), 2 * w, c & 1);
        set_wide_bit(dut->wire_counter.data(), 2 * w + 1, (c >> 1) & 1);
      }
      uint32_t st = stim.status(sample);
      dut->lane_valid = st & 0xFFF;
      dut->link_lost = (st >> 12) & 0xF;
      for (int e = 0; e < ENGINES; e++) {
        set_wide_bit(dut->emit.data(), e, 0);
        set_wide_bit(dut->emit_offset.data(), 2 * e, 0);
        set_wide_bit(dut->emit_offset.data(), 2 * e + 1, 0);
      }
      // best ticks b = L - 8 - offset, at most one emit per engine per tick
      for (int e = 0; e < ENGINES; e++) {
        uint64_t h = mix(stim.seed * 31 + local_tick * 131ull + e);
        if (int(h % 100) < emit_percent) {
          int offset = int((h >> 8) % 3);
          uint32_t best = (local_tick - 8 - offset) & 0xFFFF;
          set_wide_bit(dut->emit.data(), e, 1);
          set_wide_bit(dut->emit_offset.data(), 2 * e, offset & 1);
          set_wide_bit(dut->emit_offset.data(), 2 * e + 1, offset >> 1);
          auto& v = stim.flags[best];
          if (v.empty()) v.assign(ENGINES, 0);
          v[e] = 1;
        }
      }
    }
  }

  void host_edge() {
    // sample outputs before the edge
    bool valid = dut->read_valid, ready = dut->read_ready;
    if (valid && ready) {
      word_t w = word_t(dut->read_data);
      if (!in_event) {
        current = Event();
        current.length = dut->read_length;
        in_event = true;
      } else if (current.length != int(dut->read_length)) {
        protocol_errors++;
        protocol_note = "length changed within an event";
      }
      current.words.push_back(w);
      if (dut->read_last) {
        if (int(current.words.size()) != current.length) {
          protocol_errors++;
          protocol_note = "last word at " + std::to_string(current.words.size()) + " of " + std::to_string(current.length);
        }
        events.push_back(current);
        in_event = false;
      }
    }
    if (dut->host_reset && valid) {
      protocol_errors++;
      protocol_note = "valid while host reset";
    }
    dut->host_clock = 1;
    dut->eval();
    host_cycle++;
    uint64_t h = mix(host_cycle * 977 + 5);
    dut->read_ready = int(h % 100) < ready_percent;
    dut->host_clock = 0;
    dut->eval();
  }

  void core_edge() {
    dut->clock = 1;
    dut->eval();
    dut->accept = 0;
    dut->config_write = 0;
    tick_cycle++;
    if (tick_cycle == 15) {
      tick_cycle = 0;
      local_tick++;
    }
    drive_core();
    dut->clock = 0;
    dut->eval();
  }

  // advance to the next edge of either clock
  void step() {
    if (next_core <= next_host) {
      time_ps = next_core;
      core_edge();
      next_core += 11111;
    } else {
      time_ps = next_host;
      host_edge();
      next_host += 8000;
    }
  }

  void core_cycles(int n) {
    for (int i = 0; i < n;) {
      bool core = next_core <= next_host;
      step();
      if (core) i++;
    }
  }

  void ticks(int n) { core_cycles(15 * n); }

  void to_cycle(int cycle) {
    while (tick_cycle != cycle) core_cycles(1);
  }

  void write_config(uint32_t address, uint32_t data) {
    dut->config_write = 1;
    dut->config_address = address;
    dut->config_data = data;
    core_cycles(1);
  }

  void set_mode(int mode, int latency) { write_config(0x40000, uint32_t(mode) | (uint32_t(latency) << 8)); }

  // accept decoded in the current local tick, or stamped older by delay ticks
  void accept(int mode, int latency, int delay = 0) {
    uint32_t tick = (local_tick - uint32_t(delay)) & 0xFFFF;
    dut->accept = 1;
    dut->accept_tick = tick;
    dut->event_number = event_number & 0xFFFFFF;
    accepts[event_number] = Accept{tick, event_number, latency, mode};
    event_number++;
    core_cycles(1);
  }

  void start() {
    drive_core();
    core_cycles(4);
    dut->board_reset = 0;
    dut->host_board_reset = 0;
    dut->reset = 0;
    dut->host_reset = 0;
    ticks(140);  // fill the buffer
  }

  void drain(int max_ticks = 4000) {
    for (int t = 0; t < max_ticks; t++) {
      ticks(1);
      if (t > 40 && !dut->read_valid && !in_event && idle_for(40)) break;
    }
  }

  int quiet = 0;
  bool idle_for(int n) {
    if (dut->read_valid || in_event) quiet = 0;
    else quiet++;
    return quiet >= n;
  }
};

// -----------------------------------------------------------------------------
// Checks
// -----------------------------------------------------------------------------
struct Summary {
  int complete = 0, overrun = 0, wrong = 0, unknown = 0, duplicate = 0;
  std::map<int, int> flags;
  std::string first_error;
};

static Summary check_events(Bench& b, const std::vector<Event>& events) {
  Summary s;
  std::set<uint32_t> seen;
  for (auto& ev : events) {
    if (ev.words.size() < 2) {
      s.wrong++;
      if (s.first_error.empty()) s.first_error = "event shorter than its header";
      continue;
    }
    uint32_t number = ev.words[0] & 0xFFFFFF;
    int mode = (ev.words[0] >> 24) & 0xF;
    int flags = (ev.words[0] >> 28) & 0xFF;
    uint32_t tick = ev.words[1] & 0xFFFF;
    int length = (ev.words[1] >> 16) & 0xFFFF;
    if (seen.count(number)) s.duplicate++;
    seen.insert(number);
    s.flags[flags]++;
    auto it = b.accepts.find(number);
    if (it == b.accepts.end()) {
      s.unknown++;
      continue;
    }
    const Accept& a = it->second;
    bool ok = tick == a.tick && mode == a.mode && length + 2 == int(ev.words.size()) && ev.length == int(ev.words.size());
    if (flags & 1) {
      ok = ok && length == 0;
      s.overrun++;
    } else {
      auto body = reference_body(b.stim, a.tick, a.latency, a.mode);
      ok = ok && body.size() + 2 == ev.words.size();
      size_t bad = 0;
      for (size_t i = 0; ok && i < body.size(); i++)
        if (body[i] != ev.words[2 + i]) {
          ok = false;
          bad = i;
        }
      if (!ok && s.first_error.empty()) {
        char text[200];
        snprintf(text, sizeof text, "event %u mode %d length %d/%zu first bad word %zu", number, mode, length,
                 body.size(), bad);
        s.first_error = text;
      }
      if (ok) s.complete++;
    }
    if (!ok) {
      s.wrong++;
      if (s.first_error.empty()) s.first_error = "header of event " + std::to_string(number);
    }
  }
  return s;
}

static std::string describe(const Summary& s) {
  char text[300];
  snprintf(text, sizeof text, "(complete %d, overrun %d, wrong %d, unknown %d, duplicate %d)%s%s", s.complete,
           s.overrun, s.wrong, s.unknown, s.duplicate, s.first_error.empty() ? "" : " ", s.first_error.c_str());
  return text;
}

// -----------------------------------------------------------------------------
// Tests
// -----------------------------------------------------------------------------
static void test_mode(int mode, const char* name) {
  Bench b;
  b.stim.seed = 11 + mode;
  b.emit_percent = 3;
  b.stim.occupancy_percent = mode == 0 ? 30 : 4;
  b.start();
  b.set_mode(mode, 40);
  b.ticks(20);
  for (int i = 0; i < 6; i++) {
    b.to_cycle((i * 4) % 15);
    b.accept(mode, 40);
    b.ticks(150);
  }
  b.drain();
  Summary s = check_events(b, b.events);
  bool ok = s.complete == 6 && s.wrong == 0 && s.overrun == 0 && b.protocol_errors == 0;
  result(name, ok, describe(s) + (b.protocol_errors ? " " + b.protocol_note : ""));
}

static void test_close_pair() {
  // largest latency, accepts ten ticks apart, with output back-pressure
  Bench b;
  b.stim.seed = 21;
  b.stim.occupancy_percent = 50;
  b.emit_percent = 5;
  b.ready_percent = 60;
  b.start();
  b.set_mode(0, 63);
  b.ticks(10);
  b.to_cycle(7);
  b.accept(0, 63);
  b.ticks(10);
  b.core_cycles(14);
  b.accept(0, 63);
  b.drain();
  Summary s = check_events(b, b.events);
  result("close_pair_d63", s.complete == 2 && s.wrong == 0 && b.protocol_errors == 0,
         describe(s) + (b.protocol_errors ? " " + b.protocol_note : ""));
}

static void test_burst() {
  // accepts in eight consecutive ticks at D = 63: the later ones miss the deadline
  Bench b;
  b.stim.seed = 31;
  b.start();
  b.set_mode(0, 63);
  b.ticks(5);
  for (int i = 0; i < 8; i++) {
    b.to_cycle(3);
    b.accept(0, 63);
  }
  b.drain();
  Summary s = check_events(b, b.events);
  int deadline = s.flags[0x03];
  bool numbers = int(b.events.size()) == 8;
  for (size_t i = 0; numbers && i < b.events.size(); i++) numbers = (b.events[i].words[0] & 0xFFFFFF) == i;
  bool counters = b.dut->deadline_misses == uint32_t(deadline) && b.dut->overruns == uint32_t(s.overrun)
               && b.dut->events_written == 8;
  result("burst_deadline", s.wrong == 0 && s.complete >= 2 && deadline >= 1 && s.overrun == deadline && numbers &&
         counters, describe(s) + " deadline " + std::to_string(deadline));
}

static void test_queue_full() {
  // D = 0 allows 91 ticks of waiting, so sixteen accepts in a row fill the queue
  Bench b;
  b.stim.seed = 41;
  b.start();
  b.set_mode(0, 0);
  b.ticks(5);
  for (int i = 0; i < 18; i++) {
    b.to_cycle(2);
    b.accept(0, 0);
  }
  b.drain();
  Summary s = check_events(b, b.events);
  int queue = 0;
  for (auto& f : s.flags) if (f.first & 0x04) queue += f.second;
  bool ok = s.wrong == 0 && queue >= 1 && b.dut->queue_overflows == uint32_t(queue)
         && int(b.events.size()) + int(b.dut->events_lost) == 18;
  result("queue_full", ok, describe(s) + " queue " + std::to_string(queue) + " lost " +
         std::to_string(b.dut->events_lost));
}

static void test_fifo_full() {
  Bench b;
  b.stim.seed = 51;
  b.ready_percent = 0;
  b.start();
  b.set_mode(0, 30);
  b.ticks(5);
  for (int i = 0; i < 16; i++) {
    b.to_cycle(6);
    b.accept(0, 30);
    b.ticks(30);
  }
  b.ready_percent = 100;
  b.drain();
  Summary s = check_events(b, b.events);
  int fifo = 0;
  for (auto& f : s.flags) if (f.first & 0x08) fifo += f.second;
  int capacity = 14336 / (32 * ROW + 2);
  bool ok = s.wrong == 0 && fifo >= 1 && s.complete == capacity && s.complete + s.overrun == 16
         && b.dut->fifo_overflows == uint32_t(fifo);
  result("fifo_full", ok, describe(s) + " fifo " + std::to_string(fifo) + " capacity " + std::to_string(capacity));
}

static void test_core_reset() {
  Bench b;
  b.stim.seed = 61;
  b.stim.occupancy_percent = 20;
  b.start();
  b.set_mode(0, 20);
  b.ticks(5);
  b.to_cycle(3);
  b.accept(0, 20);  // completes before the reset
  b.ticks(40);
  b.to_cycle(3);
  b.accept(0, 20);  // copy cut by the reset
  b.ticks(5);
  b.to_cycle(6);
  b.dut->reset = 1;
  b.core_cycles(6);  // cycles 6 to 11, no row write missed
  b.dut->reset = 0;
  b.accept(0, 20);  // first cycle after the reset
  b.ticks(30);
  b.to_cycle(1);
  b.accept(0, 20);
  b.drain();
  Summary s = check_events(b, b.events);
  std::set<uint32_t> numbers;
  for (auto& e : b.events) numbers.insert(e.words[0] & 0xFFFFFF);
  bool ok = s.wrong == 0 && s.complete == 3 && numbers.count(0) && !numbers.count(1) && numbers.count(2) &&
            numbers.count(3) && b.protocol_errors == 0;
  result("core_reset", ok, describe(s));
}

static void test_host_reset() {
  Bench b;
  b.stim.seed = 71;
  b.stim.occupancy_percent = 20;
  b.ready_percent = 50;
  b.start();
  b.set_mode(0, 20);
  b.ticks(5);
  for (int i = 0; i < 3; i++) {
    b.to_cycle(4);
    b.accept(0, 20);
    b.ticks(20);
  }
  // reset the host side in the middle of the first event's stream
  while (!(b.in_event && b.current.words.size() > 300)) b.core_cycles(1);
  b.dut->host_reset = 1;
  b.dut->eval();
  for (int i = 0; i < 5; i++) {
    while (b.next_host < b.next_core) b.step();
    b.step();
  }
  while (b.next_core < b.next_host) b.step();
  b.in_event = false;
  b.ready_percent = 100;
  b.dut->read_ready = 1;
  b.dut->host_reset = 0;
  b.dut->eval();
  b.drain();
  Summary s = check_events(b, b.events);
  std::set<uint32_t> numbers;
  for (auto& e : b.events) numbers.insert(e.words[0] & 0xFFFFFF);
  bool ok = s.wrong == 0 && s.complete == 2 && !numbers.count(0) && numbers.count(1) && numbers.count(2) &&
            b.protocol_errors == 0;
  result("host_reset", ok, describe(s) + (b.protocol_errors ? " " + b.protocol_note : ""));
}

static void test_raw_copy_time() {
  // seven words per cycle over the whole tick: body and header in ceil(words / 7)
  // cycles, plus at most one tick for queue, pipeline, header and commit
  Bench b;
  b.stim.seed = 81;
  b.stim.occupancy_percent = 30;
  b.start();
  b.set_mode(0, 40);
  b.ticks(5);
  int words = 32 * ROW + 2;
  int limit = (words + 6) / 7 + 15;
  int worst = 0;
  bool counted = true;
  for (int i = 0; i < 3; i++) {
    b.to_cycle((5 * i + 2) % 15);
    uint32_t before = b.dut->events_written;
    b.accept(0, 40);
    int cycles = 1;
    while (b.dut->events_written == before && cycles < 1000) {
      b.core_cycles(1);
      cycles++;
    }
    counted = counted && b.dut->events_written == before + 1;
    if (cycles > worst) worst = cycles;
    b.ticks(60);
  }
  b.drain();
  Summary s = check_events(b, b.events);
  char text[120];
  snprintf(text, sizeof text, " worst %d cycles (%.1f ticks), limit %d", worst, worst / 15.0, limit);
  result("raw_copy_time", counted && worst <= limit && s.complete == 3 && s.wrong == 0, describe(s) + text);
}

// Every counter non-zero gives the largest one- and two-word bodies, all in
// the first rows. Accepts stamped at the deadline are decided three cycles
// after they arrive, so those of cycles 0 to 11 start in the deadline tick and
// must be complete, the last in its final cycle. Later ones are refused.
static void test_sparse_deadline(int mode, const char* name) {
  const int deadline = (mode == 2) ? 91 : 87;
  const int latency = 63;
  Bench b;
  b.stim.seed = 91 + mode;
  b.stim.occupancy_percent = 100;
  b.emit_percent = mode == 1 ? 2 : 0;
  b.start();
  b.set_mode(mode, latency);
  b.ticks(5);
  for (int cycle = 0; cycle < 15; cycle++) {
    b.to_cycle(cycle);
    b.accept(mode, latency, deadline - latency);
    b.ticks(60);
  }
  b.to_cycle(0);
  b.accept(mode, latency, deadline - latency + 1);
  b.drain();
  Summary s = check_events(b, b.events);
  bool order = b.events.size() == 16;
  for (size_t i = 0; order && i < b.events.size(); i++) {
    int flags = int((b.events[i].words[0] >> 28) & 0xFF);
    order = (b.events[i].words[0] & 0xFFFFFF) == i && flags == ((i >= 12) ? 0x03 : 0x00);
  }
  bool ok = s.wrong == 0 && s.complete == 12 && s.overrun == 4 && order && b.dut->deadline_misses == 4;
  size_t largest = 0;
  for (auto& e : b.events) largest = std::max(largest, e.words.size() - 2);
  char text[100];
  snprintf(text, sizeof text, " deadline %d ticks after A - D, largest body %zu words", deadline, largest);
  result(name, ok, describe(s) + text);
}

// Best flags far past the bound of the specification: the copy loses a row
// and must leave as a header-only event with the deadline and row-lost flags.
static void test_sparse_row_lost() {
  const int latency = 63;
  Bench b;
  b.stim.seed = 97;
  b.stim.occupancy_percent = 100;
  b.emit_percent = 60;
  b.start();
  b.set_mode(1, latency);
  b.ticks(5);
  b.to_cycle(0);
  b.accept(1, latency, 87 - latency);
  b.ticks(120);
  b.set_mode(3, latency);
  b.to_cycle(0);
  b.accept(3, latency);
  b.drain();
  Summary s = check_events(b, b.events);
  bool ok = s.wrong == 0 && s.complete == 1 && s.overrun == 1 && s.flags[0x13] == 1 && b.events.size() == 2 &&
            b.dut->deadline_misses == 1 && b.dut->overruns == 1;
  char text[40];
  snprintf(text, sizeof text, " first event flags %02x", b.events.empty() ? 0u : unsigned((b.events[0].words[0] >> 28) & 0xFF));
  result("sparse_row_lost", ok, describe(s) + text);
}

// Poisson accepts at 10 kHz (mean 600 ticks apart) in the sparse modes
static void test_sparse_rate() {
  const int latency = 40, count = 60;
  Bench b;
  b.stim.seed = 111;
  b.stim.occupancy_percent = 4;
  b.emit_percent = 3;
  b.start();
  uint64_t state = 7;
  for (int i = 0; i < count; i++) {
    int mode = 1 + i % 3;
    b.set_mode(mode, latency);
    b.accept(mode, latency);
    state = mix(state);
    double uniform = (double(state >> 11) + 0.5) / 9007199254740992.0;
    b.core_cycles(int(-std::log(uniform) * 600.0 * 15.0));
  }
  b.drain();
  Summary s = check_events(b, b.events);
  bool ok = s.complete == count && s.wrong == 0 && s.overrun == 0 && int(b.dut->events_written) == count &&
            b.protocol_errors == 0;
  result("sparse_rate", ok, describe(s) + " accepts " + std::to_string(count));
}

// Accept to commit of sparse events, typical and fully occupied rows
static void test_sparse_copy_time() {
  std::string text;
  bool ok = true;
  for (int occupancy : {4, 100})
    for (int mode : {2, 3}) {
      Bench b;
      b.stim.seed = 101 + mode;
      b.stim.occupancy_percent = occupancy;
      b.start();
      b.set_mode(mode, 40);
      b.ticks(5);
      int worst = 0;
      for (int i = 0; i < 3; i++) {
        b.to_cycle((5 * i + 2) % 15);
        uint32_t before = b.dut->events_written;
        b.accept(mode, 40);
        int cycles = 1;
        while (b.dut->events_written == before && cycles < 3000) {
          b.core_cycles(1);
          cycles++;
        }
        ok = ok && b.dut->events_written == before + 1;
        if (cycles > worst) worst = cycles;
        b.ticks(60);
      }
      b.drain();
      Summary s = check_events(b, b.events);
      ok = ok && s.complete == 3 && s.wrong == 0;
      char part[80];
      snprintf(part, sizeof part, " %s %d%%: %d cycles (%.1f ticks)", mode == 2 ? "one" : "two", occupancy, worst,
               worst / 15.0);
      text += part;
    }
  result("sparse_copy_time", ok, text);
}

static void test_counter_clear() {
  Bench b;
  b.start();
  b.set_mode(0, 20);
  b.to_cycle(3);
  b.accept(0, 20);
  b.drain();
  uint32_t before = b.dut->events_written;
  b.write_config(0x40001, 0);
  b.core_cycles(2);
  result("counter_clear", before == 1 && b.dut->events_written == 0 && b.dut->mode == 0 && b.dut->accept_latency == 20,
         "events " + std::to_string(before) + " -> " + std::to_string(b.dut->events_written));
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  printf("build: axial %d extra_groups %d row %d words\n", TB_AXIAL, TB_EXTRA_GROUPS, ROW);
  test_mode(0, "raw");
  test_mode(1, "best");
  test_mode(2, "one_word");
  test_mode(3, "two_word");
  test_close_pair();
  test_burst();
  test_queue_full();
  test_fifo_full();
  test_core_reset();
  test_host_reset();
  test_counter_clear();
  test_raw_copy_time();
  test_sparse_deadline(2, "sparse_deadline_one");
  test_sparse_deadline(3, "sparse_deadline_two");
  test_sparse_deadline(1, "sparse_deadline_best");
  test_sparse_copy_time();
  test_sparse_row_lost();
  test_sparse_rate();
  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
