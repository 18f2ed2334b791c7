// =============================================================================
// tb_shell.cpp : reference monitor, domain resets and tick crossing
// =============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <memory>
#include <string>
#include <vector>

#include "Vtsf_shell.h"
#include "Vtsf_shell___024root.h"
#include "crc.h"
#include "verilated.h"

// Time unit is 1/288 GHz, so that every clock's half period is whole.
static const long UNITS_PER_US = 288000;

struct Clock {
  const char* name;
  long half;
  long next;
  bool running = true;
  bool level = false;
  double ppm = 0;      // frequency offset, taken as a fraction of a unit per half period
  double error = 0;

  long next_half() {
    error -= half * ppm * 1e-6;
    long step = std::lround(error);
    error -= step;
    return half + step;
  }
};

enum { HOST, ETH_RX, TX, CORE, SRAM, RX0, RX1, RX2, RX3, CLOCKS };

enum { SELECT_REFERENCE = 0, SELECT_LINK = 1, SELECT_OSCILLATOR = 2 };

static int failures = 0;
static void check(bool ok, const std::string& what) {
  if (!ok) {
    failures++;
    std::printf("  FAIL %s\n", what.c_str());
  }
}

struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtsf_shell> top;
  Vtsf_shell___024root* root;
  Clock clocks[CLOCKS];
  long now = 0;
  Transmitter tx{0x2000, 0.1, 5};
  bool reference_on = true;
  long reference_t0 = 3000;
  long tx_posedges = 0;

  // core-side observation
  long core_cycles_since_start = -1;
  long tick_length_errors = 0;
  long tick_number_errors = 0;
  long last_local_tick = -1;
  long ticks = 0;
  bool checking_ticks = false;
  bool verbose = true;
  long crossing_errors = 0;
  long tx_tick_start_time = -1;
  long offset_min = 1L << 40, offset_max = -1;
  bool expect_flag = false;
  long unflagged_ticks = 0;

  // host-side observation
  long select_changes = 0;

  // outage run: PLL UL drops its lock for a while after every input switch
  // and runs from the oscillator's rate while on the oscillator. During the
  // relock tx and core may run off their rate, which slips the local tick.
  bool emulate_pll = false;
  int last_select = SELECT_REFERENCE;
  long unlocked_until = -1;
  long relocks = 0;
  double relock_ppm = 0;
  double relock_us = 0;
  long excursion_until = -1;

  // link receivers: the newest completed write tick of each link, a fixed
  // delay after the master tick, updated on the link's own clock
  long link_delay[4] = {60000, 67200, 74400, 81600};
  long next_arrival[4] = {0, 0, 0, 0};
  uint32_t link_count[4] = {0, 0, 0, 0};

  // outage run: local tick numbers against the marks on the line, and the
  // tick flag of every core tick
  bool check_marks = false;
  long mark_errors = 0;
  long marks_checked = 0;
  std::vector<long> off_tick_time = std::vector<long>(65536, -1);  // tx ticks off their mark, by number
  long unflagged_off = 0;
  long unflagged_irregular = 0;
  bool last_flag = true;
  long last_age = 0;
  struct TickFlag {
    long time;
    bool flag;
  };
  std::vector<TickFlag> tick_flags;
  bool record_flags = false;

  Bench() : context(new VerilatedContext), top(new Vtsf_shell(context.get())) {
    root = top->rootp;
    const long halves[CLOCKS] = {1152, 1152, 1200, 1600, 1125, 1200, 1200, 1200, 1200};
    const long phases[CLOCKS] = {0, 333, 0, 0, 77, 137, 611, 999, 1777};
    const char* names[CLOCKS] = {"host", "eth_rx", "tx", "core", "sram", "rx0", "rx1", "rx2", "rx3"};
    for (int i = 0; i < CLOCKS; i++) clocks[i] = {names[i], halves[i], phases[i] + halves[i]};
    top->board_reset_n = 0;
    top->pll_ul_lock = 0;
    top->pll_ll_lock = 0;
    top->linker_occupancy = {};
    top->linker_flag = 0;
    top->momentum_flag = 0;
    top->image_axial = 1;
    top->ref_samples = 0;
    clocks[TX].running = false;
    clocks[CORE].running = false;
    apply();
    top->eval();
  }

  // the transmitter keeps counting ticks while the line is off
  int reference_level(long t) {
    long d = t - reference_t0;
    if (d < 0) return 0;
    long k = d / 12000;
    long position = d - 12000 * k;
    int width = tx.width(k);
    return reference_on && position < 1200L * width ? 1 : 0;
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

  void on_core_posedge() {
    if (root->tsf_shell__DOT__core_reset) {
      core_cycles_since_start = -1;
      last_local_tick = -1;
      return;
    }
    if (top->tick_start) {
      bool irregular = false;
      if (core_cycles_since_start >= 0 && core_cycles_since_start != 15 && checking_ticks) {
        tick_length_errors++;
        irregular = !last_flag;
        if (verbose) std::printf("  tick of %ld core cycles at %.3f us\n", core_cycles_since_start, (double)now / UNITS_PER_US);
      }
      if (last_local_tick >= 0 && ((last_local_tick + 1) & 0xFFFF) != top->local_tick && checking_ticks) {
        tick_number_errors++;
        if (verbose) std::printf("  local tick %u after %ld at %.3f us\n", top->local_tick, last_local_tick, (double)now / UNITS_PER_US);
      }
      // a slipped or cut tick must leave flagged
      if (!top->tick_flag && check_marks) {
        long off = off_tick_time[top->local_tick];
        if (off >= 0 && now - off < 2 * 48000) {
          if (unflagged_off++ < 4)
            std::printf("  tick %u left unflagged off its mark at %.3f us\n", top->local_tick, (double)now / UNITS_PER_US);
        }
      }
      if (irregular && check_marks && unflagged_irregular++ < 4)
        std::printf("  cut tick before %u left unflagged at %.3f us\n", top->local_tick, (double)now / UNITS_PER_US);
      last_flag = top->tick_flag;
      last_local_tick = top->local_tick;
      core_cycles_since_start = 0;
      ticks++;
      if (checking_ticks && top->local_tick != root->tsf_shell__DOT__tx_tick_number) {
        crossing_errors++;
        if (verbose) std::printf("  core tick %u during tx tick %u\n", top->local_tick, root->tsf_shell__DOT__tx_tick_number);
      }
      if (tx_tick_start_time >= 0 && checking_ticks) {
        long offset = now - tx_tick_start_time;
        if (offset < offset_min) offset_min = offset;
        if (offset > offset_max) offset_max = offset;
      }
      if (expect_flag && !top->tick_flag) unflagged_ticks++;
      if (record_flags) tick_flags.push_back({now, (bool)top->tick_flag});
    }
    if (core_cycles_since_start >= 0) core_cycles_since_start++;
  }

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
        if (c.level && i >= RX0) link_arrival(i - RX0);
      }
    }
    if (tx_rise) {
      if (root->tsf_shell__DOT__tx_tick_phase == 0) {
        tx_tick_start_time = now;
        if (check_marks) check_mark();
      }
      long period = 2 * clocks[TX].half;
      top->ref_samples = (reference_level(now - period) << 1) | reference_level(now - period / 2);
    }
    apply();
    top->eval();
    if (core_rise) on_core_posedge();
    if (host_rise && emulate_pll) follow_pll();
  }

  void follow_pll() {
    if (top->ref_select != last_select) {
      last_select = top->ref_select;
      unlocked_until = now + 20 * UNITS_PER_US;
      excursion_until = now + (long)(relock_us * UNITS_PER_US);
      relocks++;
    }
    top->pll_ul_lock = now >= unlocked_until;
    double ppm = top->ref_select == SELECT_OSCILLATOR ? clocks[HOST].ppm : 0.0;
    if (now < excursion_until) ppm = relock_ppm;
    clocks[TX].ppm = ppm;
    clocks[CORE].ppm = ppm;
  }

  // Frames of master tick k reach link l at reference_t0 + 48000 k + delay,
  // and the receiver reports the tick on its next clock edge. A receiver
  // whose clock stopped reports the newest tick when it runs again.
  void link_arrival(int l) {
    long first = reference_t0 + link_delay[l];
    if (now < first) return;
    long k = (now - first) / 48000;
    if (next_arrival[l] > k) return;
    next_arrival[l] = k + 1;
    link_count[l] = (tx.tick_at(k)) & 0xFF;
    uint32_t gray = link_count[l] ^ (link_count[l] >> 1);
    top->link_count_gray = (top->link_count_gray & ~(0xFFu << (8 * l))) | (gray << (8 * l));
  }

  // The local tick starts about 7.5 tx cycles after its mark in this bench.
  // A move of the reference phase can leave it five cycles either side of
  // that, and a reload on a substitute two more, so each tick is taken to
  // its nearest mark and may lie nine cycles from the centre.
  void check_mark() {
    long tx_period = 2 * clocks[TX].half;
    long centre = 15 * tx_period / 2;
    long from_first = now - reference_t0 - centre;
    if (from_first < 0 || tx.mark_cycles.empty()) return;
    size_t k = (size_t)((from_first + 24000) / 48000);
    tx.width(4 * (long)k);
    long age = now - (reference_t0 + 12000 * tx.mark_cycles[k]);
    last_age = age;
    marks_checked++;
    uint16_t number = root->tsf_shell__DOT__tx_tick_number;
    off_tick_time[number] = -1;
    if (std::labs(age - centre) > 9 * tx_period || tx.mark_ticks[k] != number) {
      off_tick_time[number] = now;
      if (mark_errors++ < 4 && verbose)
        std::printf("  tx tick %u starts %.1f ns after the mark of tick %u\n", number, age * 1000.0 / UNITS_PER_US,
                    tx.mark_ticks[k]);
    }
  }

  void run_until(long t) {
    while (now < t) step();
  }

  void run_us(double us) { run_until(now + (long)(us * UNITS_PER_US)); }

  // run while checking the select on every host edge
  bool hold_select(double us, int select, int link, const char* what) {
    long end = now + (long)(us * UNITS_PER_US);
    bool ok = true;
    while (now < end) {
      step();
      if (top->ref_select != select || (select == SELECT_LINK && top->substitute_link != link)) ok = false;
    }
    check(ok, std::string(what) + ": select moved");
    return ok;
  }

  // time until the select reaches a value, or -1
  double wait_select(double limit_us, int select, int link) {
    long start = now, end = now + (long)(limit_us * UNITS_PER_US);
    while (now < end) {
      step();
      if (top->ref_select == select && (select != SELECT_LINK || top->substitute_link == link))
        return (double)(now - start) / UNITS_PER_US;
    }
    return -1;
  }

  void host_cycles(int n) {
    for (int i = 0; i < n; i++) {
      do step(); while (!(clocks[HOST].level && clocks[HOST].next - clocks[HOST].half == now));
    }
  }

  void request_reset(int domain) {
    root->tsf_shell__DOT__sim_port__DOT__reset_pulse = 1 << domain;
    host_cycles(1);
    root->tsf_shell__DOT__sim_port__DOT__reset_pulse = 0;
  }

  void write_control(int mode, int mask) {
    root->tsf_shell__DOT__sim_port__DOT__control_data_request = (mask << 8) | mode;
    root->tsf_shell__DOT__sim_port__DOT__control_write_request = 1;
    host_cycles(1);
    root->tsf_shell__DOT__sim_port__DOT__control_write_request = 0;
  }

  void write_return_delay(int windows) {
    root->tsf_shell__DOT__sim_port__DOT__settings_data_request = windows;
    root->tsf_shell__DOT__sim_port__DOT__settings_write_request = 1;
    host_cycles(1);
    root->tsf_shell__DOT__sim_port__DOT__settings_write_request = 0;
  }

  // PLL UL drives tx and core, which stop while it is unlocked
  void lock_pll(bool locked) {
    top->pll_ul_lock = locked;
    for (int i : {TX, CORE}) {
      clocks[i].running = locked;
      clocks[i].level = false;
      clocks[i].next = now + clocks[i].half;
    }
  }

  void stop_link(int l) { clocks[RX0 + l].running = false; }
  void start_link(int l) {
    clocks[RX0 + l].running = true;
    clocks[RX0 + l].next = now + clocks[RX0 + l].half;
  }
};

static const char* select_name(int s) {
  return s == SELECT_REFERENCE ? "reference" : s == SELECT_LINK ? "link" : "oscillator";
}

static const double window_us = 2.048;

// Review cases R3 and S1: the reference is removed while every link is live,
// so PLL UL runs from link 0 with the tick rate of the master, whatever the
// oscillator does. Each relock runs tx and core off their rate for a while,
// which slips the local tick, and the reload from the link arrivals must put
// it back on its marks before any tick leaves unflagged. The outage of 1 s
// is run as 12 ms, which already takes the 16-bit tick number and every edge
// counter through a wrap.
struct Outage {
  double length_us;
  double ppm;            // oscillator
  double relock_ppm;     // tx and core during a relock
  double relock_us;
  bool moved;            // the slip is beyond the reload tolerance
  bool core_reset;       // core reset on the substitute after the reload
};

static void outage(Bench& b, const Outage& o) {
  const long tick_units = 48000;
  double slip_cycles = -o.relock_ppm * 1e-6 * o.relock_us * 120.0;
  std::printf("reference outage of %.0f us, oscillator %+.0f ppm, relock %+.0f ppm for %.2f us (slip %+.1f tx cycles)\n",
              o.length_us, o.ppm, o.relock_ppm, o.relock_us, -slip_cycles);
  b.clocks[HOST].ppm = o.ppm;
  b.relock_ppm = o.relock_ppm;
  b.relock_us = o.relock_us;
  b.check_marks = true;
  b.run_us(50.0);
  check(b.root->tsf_shell__DOT__arrivals__DOT__offset_valid_q == 0xF, "outage: link offsets not measured");
  b.tick_flags.clear();
  b.mark_errors = 0;
  b.marks_checked = 0;
  b.tick_length_errors = 0;
  b.tick_number_errors = 0;
  b.unflagged_off = 0;
  b.unflagged_irregular = 0;
  b.checking_ticks = true;
  b.check_marks = true;
  b.record_flags = true;
  long relocks = b.relocks;
  long reloads = 0;
  uint8_t last_reload = b.root->tsf_shell__DOT__tx_link_reload;

  // loss, then the reload once the switch hold of 64 windows has run out
  long age_before = b.last_age;
  long lost_at = b.now;
  b.reference_on = false;
  double t = b.wait_select(4 * window_us, SELECT_LINK, 0);
  check(t > 0 && t <= 2 * window_us + 0.1, "outage: link 0 not selected within two windows");
  long switched_at = b.now;
  long link_hold_end = switched_at + (long)(64 * window_us * UNITS_PER_US);
  long reload_done_at = -1;
  while (b.now < link_hold_end + 30 * UNITS_PER_US) {
    b.step();
    if (b.root->tsf_shell__DOT__tx_link_reload && !last_reload) reloads++;
    last_reload = b.root->tsf_shell__DOT__tx_link_reload;
    if (reload_done_at < 0 && b.root->tsf_shell__DOT__reload_done) reload_done_at = b.now;
  }
  double reload_us = (double)(reload_done_at - link_hold_end) / UNITS_PER_US;
  std::printf("  reload done %.2f us after the switch hold, %ld move%s, %ld local ticks off their marks before\n",
              reload_us, reloads, reloads == 1 ? "" : "s", b.mark_errors);
  check(reload_done_at > link_hold_end && reload_us < 2.0, "outage: reload not done within 2 us of the switch hold");
  check(o.moved ? reloads >= 1 : reloads == 0, "outage: wrong number of moves");
  // a slip beyond the tolerance of the mark check must be seen there first
  if (std::fabs(slip_cycles) > 10)
    check(b.mark_errors > 0, "outage: the relock did not slip the local tick");

  // on the link after the reload, through a core reset
  b.mark_errors = 0;
  b.marks_checked = 0;
  long core_reset_at = -1;
  if (o.core_reset) {
    core_reset_at = b.now;
    b.request_reset(3);
  }
  b.hold_select(o.length_us - (double)(b.now - lost_at) / UNITS_PER_US, SELECT_LINK, 0, "outage");
  double moved_by = (double)(b.last_age - age_before) / (2 * b.clocks[TX].half);
  std::printf("  on the link: %ld local ticks checked against the marks, %ld off, %+.2f tx cycles from the start "
              "before the loss\n", b.marks_checked, b.mark_errors, moved_by);
  check(b.marks_checked > 1000 && b.mark_errors == 0, "outage: local tick off its marks after the reload");
  check(std::fabs(moved_by) <= 3.0, "outage: reload left the local tick more than 3 tx cycles from its place");

  // return after the reset value of 512 windows
  long line_back_at = b.now;
  long length_errors_before = b.tick_length_errors;
  long number_errors_before = b.tick_number_errors;
  b.reference_on = true;
  double r = b.wait_select(600 * window_us, SELECT_REFERENCE, 0);
  std::printf("  back on the reference %.1f windows after the line returned\n", r / window_us);
  check(r >= 511.9 * window_us && r <= 515 * window_us, "outage: return not after 512 windows");
  check(b.mark_errors == 0, "outage: local tick off its marks before the return");
  long returned_at = b.now;
  b.hold_select(64 * window_us + 40.0, SELECT_REFERENCE, 0, "after the return");
  long hold_end = returned_at + (long)(64 * window_us * UNITS_PER_US);

  // flags: set from the loss to the reload, clear on the link (but for the
  // core reset, and for a follow of the first marks when the line comes back
  // while the local tick lies more than 5 tx cycles from them), set again
  // from the return to the next good word
  long unflagged_early = 0, flagged_on_link = 0, unflagged_return = 0, flagged = 0, last_flagged = -1;
  for (const auto& tick : b.tick_flags) {
    bool excused = core_reset_at >= 0 && tick.time > core_reset_at && tick.time < core_reset_at + 10 * tick_units;
    excused |= tick.time > line_back_at && tick.time < line_back_at + 10 * tick_units;
    if (tick.time > lost_at + 3 * tick_units && tick.time < link_hold_end && !tick.flag) unflagged_early++;
    if (tick.time > reload_done_at + 2 * tick_units && tick.time < returned_at && tick.flag && !excused)
      flagged_on_link++;
    if (tick.time > returned_at + 3 * tick_units && tick.time < hold_end && !tick.flag) unflagged_return++;
    if (tick.flag) {
      flagged++;
      last_flagged = tick.time;
    }
  }
  double clear_us = (double)(last_flagged - hold_end) / UNITS_PER_US;
  std::printf("  %ld of %zu ticks flagged, %ld flagged on the link after the reload, flag clear %.2f us after the "
              "switch hold, %ld relocks\n", flagged, b.tick_flags.size(), flagged_on_link, clear_us,
              b.relocks - relocks);
  check(unflagged_early == 0, "outage: " + std::to_string(unflagged_early) + " ticks not flagged before the reload");
  check(flagged_on_link == 0, "outage: " + std::to_string(flagged_on_link) + " ticks flagged on the link after the reload");
  check(unflagged_return == 0, "outage: " + std::to_string(unflagged_return) + " ticks not flagged after the return");
  check(last_flagged > hold_end - tick_units && clear_us < 32 * 0.1667 + 2.0, "outage: flag not cleared by the next good word");

  // every tick that slipped or was cut left flagged
  std::printf("  unflagged ticks off their mark %ld, unflagged cut ticks %ld; tick length errors %ld, number errors %ld\n",
              b.unflagged_off, b.unflagged_irregular, b.tick_length_errors, b.tick_number_errors);
  check(b.unflagged_off == 0 && b.unflagged_irregular == 0, "outage: a slipped or cut tick left unflagged");
  if (!o.moved)
    check(length_errors_before == 0 && number_errors_before == 0, "outage: core ticks irregular without a move");

  // back on the marks after the next good word
  b.mark_errors = 0;
  b.marks_checked = 0;
  b.run_us(40.0);
  check(b.marks_checked > 100 && b.mark_errors == 0, "outage: local tick off its marks after the return");
  b.check_marks = false;
  b.record_flags = false;
  b.relock_ppm = 0;
  b.relock_us = 0;
}

static uint32_t reference_status(Bench& b) { return b.root->tsf_shell__DOT__reference_status; }

// A mode or mask write takes effect at the next window end, so the select
// must move within two windows of the write.
static void expect_switch(Bench& b, int select, int link, const char* what) {
  double t = b.wait_select(4 * window_us, select, link);
  std::printf("  %s: %s %d after %.2f us\n", what, select_name(select), link, t);
  check(t > 0 && t <= 2 * window_us + 0.1, std::string(what) + ": select not moved within two windows");
}

static void modes(Bench& b) {
  std::printf("links 0, 1 and 3 restart\n");
  b.start_link(0);
  b.start_link(1);
  b.start_link(3);
  b.run_us(8 * window_us);
  check(((reference_status(b) >> 8) & 0xF) == 0xF, "restart: not every link clock live");
  check(b.root->tsf_shell__DOT__arrivals__DOT__offset_valid_q == 0xF, "restart: link offsets not measured");
  b.check_marks = true;
  b.mark_errors = 0;
  b.unflagged_off = 0;
  b.unflagged_irregular = 0;

  // automatic mode, the preferred link first, any live link otherwise
  std::printf("automatic, preferred mask 0x8, reference stops\n");
  b.write_control(0, 0x08);
  check((b.root->tsf_shell__DOT__reference_control & 0xFFFF) == 0x0800, "REFERENCE_CONTROL does not read back 0x0800");
  b.reference_on = false;
  expect_switch(b, SELECT_LINK, 3, "reference lost");
  b.reference_on = true;
  check(b.wait_select(30 * window_us, SELECT_REFERENCE, 0) > 0, "mask 0x8: no return to the reference");

  std::printf("automatic, preferred mask 0xC, link 3 stopped, reference stops\n");
  b.write_control(0, 0x0C);
  b.stop_link(3);
  b.run_us(3 * window_us);
  b.reference_on = false;
  expect_switch(b, SELECT_LINK, 2, "reference lost");
  std::printf("link 2 stops, no preferred link left\n");
  b.stop_link(2);
  expect_switch(b, SELECT_LINK, 0, "link 2 lost");
  b.reference_on = true;
  check(b.wait_select(30 * window_us, SELECT_REFERENCE, 0) > 0, "mask 0xC: no return to the reference");
  b.start_link(2);
  b.start_link(3);
  b.run_us(8 * window_us);

  // mode 2: a link substitute while the reference is live, flagged until the
  // switch hold is over and the arrivals confirm the local tick
  std::printf("mode 2, preferred mask 0x2, reference live\n");
  b.record_flags = true;
  b.tick_flags.clear();
  b.write_control(2, 0x02);
  expect_switch(b, SELECT_LINK, 1, "mode 2");
  long switched_at = b.now;
  b.hold_select(64 * window_us + 30.0, SELECT_LINK, 1, "mode 2");
  long hold_end = switched_at + (long)(64 * window_us * UNITS_PER_US);
  long unflagged_in_hold = 0, flagged_after = 0, after = 0;
  for (const auto& tick : b.tick_flags) {
    if (tick.time > switched_at + 3 * 48000 && tick.time < hold_end && !tick.flag) unflagged_in_hold++;
    if (tick.time > hold_end + 5 * UNITS_PER_US) {
      after++;
      flagged_after += tick.flag;
    }
  }
  std::printf("  %ld ticks unflagged in the switch hold, %ld of %ld flagged after it\n", unflagged_in_hold,
              flagged_after, after);
  check(unflagged_in_hold == 0, "mode 2: ticks unflagged before the reload");
  check(after > 100 && flagged_after == 0, "mode 2: ticks still flagged after the reload");
  check((reference_status(b) & 0x1F) == 0x05, "mode 2: REFERENCE_STATUS not link 1 with the reference present");

  std::printf("mode 2, link 1 stops\n");
  b.stop_link(1);
  expect_switch(b, SELECT_LINK, 0, "mode 2, preferred link lost");
  b.start_link(1);

  // mode 3: the oscillator, flagged throughout
  std::printf("mode 3\n");
  b.write_control(3, 0);
  expect_switch(b, SELECT_OSCILLATOR, 0, "mode 3");
  b.unflagged_ticks = 0;
  b.expect_flag = true;
  b.hold_select(10 * window_us, SELECT_OSCILLATOR, 0, "mode 3");
  b.expect_flag = false;
  check(b.unflagged_ticks == 0, "mode 3: ticks unflagged on the oscillator");

  // mode 1: the reference whatever its state, flagged while it is missing
  std::printf("mode 1, then the reference stops\n");
  b.write_control(1, 0);
  expect_switch(b, SELECT_REFERENCE, 0, "mode 1");
  b.run_us(3 * window_us);
  b.reference_on = false;
  b.run_us(3 * window_us);
  b.unflagged_ticks = 0;
  b.expect_flag = true;
  b.hold_select(10 * window_us, SELECT_REFERENCE, 0, "mode 1, reference missing");
  b.expect_flag = false;
  std::printf("  REFERENCE_STATUS %03x, %ld ticks unflagged\n", reference_status(b), b.unflagged_ticks);
  check(reference_status(b) & 0x10, "mode 1: reference not reported missing");
  check(b.unflagged_ticks == 0, "mode 1: ticks unflagged while the reference is missing");

  // the switch hold from the oscillator runs 64 windows from the mode 1 write
  std::printf("reference returns, automatic mode\n");
  b.reference_on = true;
  b.write_control(0, 0);
  b.hold_select(60 * window_us, SELECT_REFERENCE, 0, "automatic after mode 1");
  check(!(reference_status(b) & 0x10), "reference still reported missing");
  check(!b.top->tick_flag, "ticks still flagged on the reference");

  std::printf("  unflagged ticks off their mark %ld, unflagged cut ticks %ld\n", b.unflagged_off, b.unflagged_irregular);
  check(b.unflagged_off == 0 && b.unflagged_irregular == 0, "modes: a slipped or cut tick left unflagged");
  b.check_marks = false;
  b.record_flags = false;

  // leave link 2 as the only live link, as before
  b.stop_link(0);
  b.stop_link(1);
  b.stop_link(3);
  b.run_us(3 * window_us);
}

int main(int argc, char** argv) {
  bool outages = argc > 1 && !std::strcmp(argv[1], "--outage");
  Bench b;

  // power-up, PLL UL locking 4 us after board reset, after the first window
  b.run_us(1.0);
  b.top->board_reset_n = 1;
  b.top->pll_ll_lock = 1;
  bool stayed = b.hold_select(4.0, SELECT_REFERENCE, 0, "power-up before lock");
  b.lock_pll(true);
  stayed &= b.hold_select(20.0, SELECT_REFERENCE, 0, "power-up after lock");
  std::printf("power-up: select %s%s, resets core %d tx %d rx %x\n", select_name(b.top->ref_select),
              stayed ? "" : " (moved)", b.root->tsf_shell__DOT__core_reset, b.root->tsf_shell__DOT__tx_reset,
              b.top->rx_reset);
  check(b.top->ref_select == SELECT_REFERENCE, "power-up: not on the reference");
  check(!b.root->tsf_shell__DOT__substitute_flag, "power-up: substitute flag still set after lock");
  check(!b.root->tsf_shell__DOT__core_reset && !b.root->tsf_shell__DOT__tx_reset, "power-up: core or tx still in reset");
  check(b.top->rx_reset == 0, "power-up: a receive domain still in reset");

  if (outages) {
    b.emulate_pll = true;
    b.run_us(40.0);
    // a 2% slow relock for 50 ticks slips exactly one tick
    outage(b, {1000.0, +100.0, -20000.0, 50 / 6.0, true, true});
    outage(b, {1000.0, -100.0, +20000.0, 20.0, true, false});
    outage(b, {12000.0, +100.0, +500.0, 20.0, false, false});
    outage(b, {12000.0, -100.0, -20000.0, 20.0, true, false});
    // the largest assumed excursion, 2% for 100 us, slips 12 ticks, and a
    // slip of 3.6 tx cycles lies just beyond the reload tolerance
    outage(b, {1000.0, +100.0, -20000.0, 100.0, true, false});
    outage(b, {1000.0, -100.0, +1500.0, 20.0, true, false});
    b.top->final();
    std::printf("outage: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
    return failures ? 1 : 0;
  }

  b.write_return_delay(20);
  b.run_us(40.0);
  b.checking_ticks = true;

  // tx reset alone must not look like a reference loss
  std::printf("tx reset alone on the reference\n");
  b.checking_ticks = false;
  b.request_reset(2);
  check(b.hold_select(3 * window_us, SELECT_REFERENCE, 0, "tx reset"), "tx reset: select held");
  b.checking_ticks = false;
  b.run_us(20.0);
  b.checking_ticks = true;

  // reference loss
  std::printf("reference stops\n");
  b.reference_on = false;
  b.expect_flag = true;
  double t = b.wait_select(4 * window_us, SELECT_LINK, 0);
  std::printf("  on link 0 after %.2f us\n", t);
  check(t > 0 && t <= 2 * window_us + 0.1, "reference loss: link 0 not selected within two windows");

  // R9: host-domain reset alone while on the substitute
  std::printf("host-domain reset alone on the substitute\n");
  b.run_us(10.0);
  long host_resets_seen = 0, other_resets = 0;
  b.request_reset(0);
  for (int i = 0; i < 200; i++) {
    b.host_cycles(1);
    host_resets_seen += b.root->tsf_shell__DOT__host_reset;
    other_resets += b.root->tsf_shell__DOT__core_reset + b.root->tsf_shell__DOT__tx_reset + (b.top->rx_reset != 0);
    if (b.top->ref_select != SELECT_LINK || b.top->substitute_link != 0) other_resets += 1000;
  }
  std::printf("  host reset held %ld host cycles\n", host_resets_seen);
  check(host_resets_seen >= 16, "host reset did not assert");
  check(other_resets == 0, "host reset moved the select or reset another domain");
  b.hold_select(20.0, SELECT_LINK, 0, "after host reset");

  // review case 4: the substitute link's clock stops
  std::printf("link 0 clock stops while it is the substitute\n");
  b.stop_link(0);
  t = b.wait_select(4 * window_us, SELECT_LINK, 1);
  std::printf("  on link 1 after %.2f us\n", t);
  check(t > 0 && t <= 2 * window_us + 0.1, "case 4: link 1 not selected within two windows");
  b.run_us(3 * window_us);
  check(b.top->rx_reset & 1, "case 4: receive domain 0 not held in reset");

  std::printf("link 1 stops\n");
  b.stop_link(1);
  t = b.wait_select(4 * window_us, SELECT_LINK, 2);
  std::printf("  on link 2 after %.2f us\n", t);
  check(t > 0, "link 2 not selected");

  std::printf("links 2 and 3 stop\n");
  b.stop_link(2);
  b.stop_link(3);
  t = b.wait_select(4 * window_us, SELECT_OSCILLATOR, 0);
  std::printf("  on the oscillator after %.2f us\n", t);
  check(t > 0 && t <= 2 * window_us + 0.1, "oscillator not selected");
  b.hold_select(10 * window_us, SELECT_OSCILLATOR, 0, "no live link");

  std::printf("link 2 restarts\n");
  b.start_link(2);
  t = b.wait_select(4 * window_us, SELECT_LINK, 2);
  std::printf("  on link 2 after %.2f us\n", t);
  check(t > 0, "restarted link 2 not selected");

  // return to the reference after the programmed 20 windows
  std::printf("reference returns\n");
  b.reference_on = true;
  t = b.wait_select(40 * window_us, SELECT_REFERENCE, 0);
  std::printf("  on the reference after %.2f us (%.1f windows)\n", t, t / window_us);
  check(t >= 20 * window_us && t <= 23 * window_us, "reference not taken back after 20 to 23 windows");
  b.expect_flag = false;
  std::printf("  ticks unflagged while the reference was away: %ld\n", b.unflagged_ticks);
  check(b.unflagged_ticks == 0, "ticks not flagged while PLL UL ran from a substitute");

  // core reset alone keeps the tick numbering
  std::printf("core reset alone\n");
  b.run_us(200.0);
  long ticks_before = b.ticks;
  b.tick_length_errors = 0;
  b.tick_number_errors = 0;
  b.checking_ticks = true;
  b.request_reset(3);
  b.run_us(20.0);
  check(b.top->ref_select == SELECT_REFERENCE, "core reset moved the select");
  std::printf("  ticks seen %ld, tick length errors %ld, tick number errors %ld\n", b.ticks - ticks_before,
              b.tick_length_errors, b.tick_number_errors);
  check(b.tick_length_errors == 0, "core ticks not 15 cycles long");
  check(b.tick_number_errors == 0, "local tick numbers not consecutive");
  std::printf("  core tick starts %.2f to %.2f ns after the tx tick, %ld crossing errors\n",
              b.offset_min * 1000.0 / UNITS_PER_US, b.offset_max * 1000.0 / UNITS_PER_US, b.crossing_errors);
  check(b.crossing_errors == 0, "core local tick differs from the tx tick");
  check(!b.top->tick_flag, "tick still flagged on the reference after a good word");

  // REFERENCE_CONTROL: the preferred mask in automatic mode, then every mode
  modes(b);

  // board reset clears the select
  std::printf("board reset on the oscillator\n");
  b.reference_on = false;
  b.stop_link(2);
  b.wait_select(4 * window_us, SELECT_OSCILLATOR, 0);
  b.top->board_reset_n = 0;
  b.run_us(0.5);
  check(b.top->ref_select == SELECT_REFERENCE, "board reset did not clear the select");
  std::printf("  select after board reset: %s\n", select_name(b.top->ref_select));

  // power-up without a reference: PLL UL never locks, so the monitor judges
  // the reference only after its lock wait and then takes the live link 1
  std::printf("power-up without a reference\n");
  b.lock_pll(false);
  b.start_link(1);
  b.run_us(1.0);
  b.top->board_reset_n = 1;
  const double lock_wait_us = 8192 * window_us;
  b.hold_select(lock_wait_us - window_us, SELECT_REFERENCE, 0, "lock wait");
  t = b.wait_select(3 * window_us, SELECT_LINK, 1);
  std::printf("  on link 1 after %.1f us more (lock wait %.1f us)\n", t, lock_wait_us);
  check(t > 0, "no substitute after the lock wait");

  b.top->final();
  std::printf("shell: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
