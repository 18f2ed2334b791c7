// =============================================================================
// tb_decoder.cpp : accept-stream decoder against a transmitter model
// =============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <string>

#include "Vtsf_accept_decoder.h"
#include "crc.h"
#include "verilated.h"

struct Decoded {
  uint32_t tick;
  uint32_t event;
};

struct Result {
  std::vector<Decoded> accepts;
  std::vector<std::pair<uint8_t, uint8_t>> commands;
  long errors_after_lock = 0;
  long tick_mismatches = 0;
  long length_errors = 0;
  long offset_changes = 0;
  int offset = -1;
  long first_confirmed_cycle = -1;
  long confirmed_ticks = 0;
  long unconfirmed_after_lock = 0;
  uint32_t first_checked_tick = 0;
  bool checking = false;
  int earliest_word_phase = 99;
  int latest_word_phase = -1;
  long records_checked = 0;
  long wrong_records = 0;
  long wrong_unflagged = 0;
  long wrong_flagged = 0;
  long last_wrong_cycle = -1;
  long wrong_after_slip = 0;
  int nearest_before_slip = -99;
  int nearest_after_slip = 99;
  int slip_word_phase = -1;
};

struct Run {
  double phase;                 // reference rising edge, in samples after sample 0
  long ticks;
  double accept_rate = 0.2;
  uint64_t seed = 1;
  long flip_tick = -1;
  long outage_start = -1;       // reference cycles held low
  long outage_length = 0;
  double drift = 0;             // samples the edges move over the whole run
  long slip_start = -1;         // reference cycle where the line is held low
  long slip_hold = 0;           // reference cycles held low
  double slip_delay = 0;        // samples the line runs late after the hold
  double edge_jitter = 0;       // each edge moved at random within this many samples
};

static int failures = 0;
static int word_phase_min = 99, word_phase_max = -1;

static void check(bool ok, const char* what, const std::string& detail) {
  if (!ok) {
    failures++;
    std::printf("  FAIL %s: %s\n", what, detail.c_str());
  }
}

static Result simulate(const Run& run, Transmitter& tx) {
  Result result;
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtsf_accept_decoder>(context.get());

  long cycles = run.ticks * 20 + 200;
  auto phase_at = [&](double n) { return run.phase + run.drift * n / (2.0 * cycles); };
  double hold_begin = 10.0 * run.slip_start;
  double hold_end = hold_begin + 10.0 * run.slip_hold;
  // edge 0 is the rise and edge 1 the fall of reference cycle k
  auto jitter = [&](long k, int edge) -> double {
    if (run.edge_jitter == 0) return 0;
    uint64_t h = (uint64_t)k * 0x9E3779B97F4A7C15ull ^ (run.seed << 1 | (uint64_t)edge);
    h ^= h >> 31;
    h *= 0xBF58476D1CE4E5B9ull;
    h ^= h >> 29;
    return run.edge_jitter * ((double)(h & 0xFFFFFF) / 8388608.0 - 1.0);
  };
  auto in_pulse = [&](long k, double t) -> bool {
    if (k < 0 || t < 10.0 * k + jitter(k, 0)) return false;
    int width = tx.width(k);
    if (run.outage_start >= 0 && k >= run.outage_start && k < run.outage_start + run.outage_length)
      return false;
    return t < 10.0 * k + width + jitter(k, 1);
  };
  auto level = [&](long n) -> int {
    double t = n - phase_at(n);
    if (run.slip_start >= 0 && t >= hold_begin) {
      if (t < hold_end) return 0;
      t -= run.slip_delay;
    }
    long k = (long)std::floor(t / 10.0);
    return in_pulse(k, t) || in_pulse(k + 1, t) ? 1 : 0;
  };

  top->clock = 0;
  top->reset = 1;
  top->ref_samples = 0;
  top->link_reload = 0;
  top->eval();

  long last_start = -1;
  std::map<long, uint32_t> mark_input_cycle;  // tx cycle holding the mark's rising sample
  size_t marks_seen = 0;
  bool confirmed_once = false;
  bool record_pending = false;
  uint32_t record_number = 0;
  bool record_flag = false;

  for (long c = 0; c < cycles; c++) {
    if (c == 8) top->reset = 0;
    top->ref_samples = (level(2 * c) << 1) | level(2 * c + 1);
    top->clock = 1;
    top->eval();

    // marks generated so far, located on tx cycles, late after a slip
    while (marks_seen < tx.mark_cycles.size()) {
      auto place = [&](double rise) {
        long sample = (long)std::ceil(rise + phase_at(rise + run.phase));
        mark_input_cycle[sample / 2] = tx.mark_ticks[marks_seen];
      };
      double sent = tx.mark_cycles[marks_seen] * 10.0;
      if (run.slip_start < 0 || sent < hold_begin) place(sent);
      if (run.slip_start >= 0 && sent + run.slip_delay >= hold_end) place(sent + run.slip_delay);
      marks_seen++;
    }

    if (top->accept) result.accepts.push_back({top->accept_tick, top->accept_event});
    if (top->word_good) {
      if ((int)top->tick_phase > result.latest_word_phase) result.latest_word_phase = top->tick_phase;
      if ((int)top->tick_phase < result.earliest_word_phase) result.earliest_word_phase = top->tick_phase;
    }
    if (top->command_valid) result.commands.push_back({top->command, top->argument});
    if (top->word_good && run.slip_start >= 0 && result.slip_word_phase < 0 &&
        c * 2 > hold_end + run.slip_delay + run.phase)
      result.slip_word_phase = top->tick_phase;

    // The tick crossing loads the record of the next tick in phase 17. Its
    // number must be the one of the mark nearest that tick's start, or the
    // record must be flagged.
    if (top->tick_phase == 17) {
      record_pending = true;
      record_number = top->next_tick_number;
      record_flag = !top->tick_confirmed || !top->phase_locked;
    }
    if (top->tick_phase == 0 && record_pending) {
      record_pending = false;
      int nearest = -1;
      uint32_t true_tick = 0;
      for (int d = -3; d <= 17; d++) {
        auto it = mark_input_cycle.find(c - d);
        if (it != mark_input_cycle.end() && (nearest < 0 || std::abs(d - 7) < std::abs(nearest - 7))) {
          nearest = d;
          true_tick = it->second;
        }
      }
      if (nearest >= 0) {
        result.records_checked++;
        if (run.slip_start >= 0 && c * 2 < hold_begin + run.phase) result.nearest_before_slip = nearest;
        if (run.slip_start >= 0 && c * 2 > hold_end + run.slip_delay + run.phase) result.nearest_after_slip = nearest;
        if (record_number != true_tick) {
          result.wrong_records++;
          result.last_wrong_cycle = c;
          if (run.slip_start >= 0 && c * 2 > hold_begin + run.phase) result.wrong_after_slip++;
          if (record_flag) {
            result.wrong_flagged++;
          } else {
            result.wrong_unflagged++;
            if (result.wrong_unflagged < 4)
              std::printf("  unflagged record at cycle %ld: number %u, true tick %u\n", c, record_number, true_tick);
          }
        }
      }
    }

    if (top->tick_confirmed && !confirmed_once) {
      confirmed_once = true;
      result.first_confirmed_cycle = c;
    }
    if (confirmed_once && top->decode_error) result.errors_after_lock++;

    if (top->tick_phase == 0) {
      if (confirmed_once && !result.checking) {
        result.checking = true;
        result.first_checked_tick = (top->tick_number + 1) & 0xFFFF;
      }
      if (confirmed_once) {
        if (last_start >= 0 && c - last_start != 20) result.length_errors++;
        // mark must sit six to eight cycles before the tick start, or within
        // one reference period of that while the edges drift
        int found = -1;
        uint32_t tick = 0;
        int slack = run.drift != 0 ? 6 : 1;
        for (int d = 6 - slack; d <= 8 + slack; d++) {
          auto it = mark_input_cycle.find(c - d);
          if (it != mark_input_cycle.end()) {
            found = d;
            tick = it->second;
          }
        }
        bool in_outage = false;
        if (run.outage_start >= 0) {
          long k = (long)((c * 2 - run.phase) / 10.0);
          in_outage = k >= run.outage_start - 8 && k < run.outage_start + run.outage_length + 300;
        }
        if (found < 0 || tick != top->tick_number) {
          result.tick_mismatches++;
          if (result.tick_mismatches < 4 && run.slip_start < 0)
            std::printf("  tick start at cycle %ld: decoder %u, mark %s %u\n", c, top->tick_number,
                        found < 0 ? "missing" : "tick", tick);
        } else {
          if (result.offset >= 0 && found != result.offset) result.offset_changes++;
          result.offset = found;
        }
        if (top->tick_confirmed) result.confirmed_ticks++;
        else if (!in_outage) result.unconfirmed_after_lock++;
      }
      last_start = c;
    }

    top->clock = 0;
    top->eval();
    if (mark_input_cycle.size() > 64) mark_input_cycle.erase(mark_input_cycle.begin());
  }
  top->final();
  return result;
}

// expected accepts from the first checked tick on
static std::vector<SentAccept> sent_from(const Transmitter& tx, uint32_t first, long last_cycle_tick) {
  std::vector<SentAccept> out;
  bool on = false;
  for (auto& a : tx.accepts) {
    if (a.tick == first) on = true;
    if ((long)out.size() > last_cycle_tick) break;
    if (on || ((a.tick - first) & 0xFFFF) < 0x8000) {
      on = true;
      out.push_back(a);
    }
  }
  return out;
}

static std::vector<Decoded> decoded_from(const Result& r, uint32_t first) {
  std::vector<Decoded> out;
  bool on = false;
  for (auto& a : r.accepts) {
    if (!on && ((a.tick - first) & 0xFFFF) < 0x8000) on = true;
    if (on) out.push_back(a);
  }
  return out;
}

// ---------------------------------------------------------------------------
// Phase sweep
// ---------------------------------------------------------------------------
// With jitter every edge moves at random, so that the edges near a sample
// boundary land on either side of it.
static void sweep(long total_ticks, int phases, double jitter = 0) {
  long ticks = total_ticks / phases;
  long accepts = 0, commands = 0;
  if (jitter == 0)
    std::printf("phase sweep: %d phases over one reference period, %ld ticks each\n", phases, ticks);
  else
    std::printf("phase sweep with edge jitter: %d phases, edges moved by up to %.2f samples, %ld ticks each\n",
                phases, jitter, ticks);
  for (int p = 0; p < phases; p++) {
    Run run;
    run.phase = 10.0 * p / phases;
    run.ticks = ticks;
    run.seed = 100 + p;
    run.edge_jitter = jitter;
    Transmitter tx(0x1230 + 97 * p, run.accept_rate, run.seed);
    Result r = simulate(run, tx);
    int before = failures;

    char label[64];
    std::snprintf(label, sizeof label, "phase %.3f samples%s", run.phase, jitter != 0 ? " with jitter" : "");
    check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
    check(r.errors_after_lock == 0, label, "decode errors after lock: " + std::to_string(r.errors_after_lock));
    check(r.tick_mismatches == 0, label, "tick number or mark mismatches: " + std::to_string(r.tick_mismatches));
    check(r.length_errors == 0, label, "ticks not 20 cycles long: " + std::to_string(r.length_errors));
    check(r.offset_changes == 0, label, "tick offset moved: " + std::to_string(r.offset_changes));
    check(r.unconfirmed_after_lock == 0, label, "unconfirmed ticks after lock: " + std::to_string(r.unconfirmed_after_lock));
    check(r.wrong_unflagged == 0, label, "unflagged records with a wrong number: " + std::to_string(r.wrong_unflagged));
    // a reload must be pending before the shell reads the next tick number at phase 17
    check(r.latest_word_phase >= 0 && r.latest_word_phase <= 16, label,
          "good word at tick phase " + std::to_string(r.latest_word_phase));
    word_phase_min = std::min(word_phase_min, r.earliest_word_phase);
    word_phase_max = std::max(word_phase_max, r.latest_word_phase);

    auto got = decoded_from(r, r.first_checked_tick);
    std::vector<SentAccept> want;
    for (auto& a : tx.accepts)
      if (((a.tick - r.first_checked_tick) & 0xFFFF) < 0x8000) want.push_back(a);
    // accepts of the last few ticks may still be in flight
    while (!want.empty() && want.size() > got.size() && ((tx.tick - want.back().tick) & 0xFFFF) < 8) want.pop_back();
    bool same = got.size() == want.size();
    for (size_t i = 0; same && i < got.size(); i++)
      same = got[i].tick == want[i].tick && got[i].event == want[i].event;
    if (!same) {
      for (size_t i = 0; i < std::max(got.size(), want.size()); i++) {
        bool a = i < got.size(), b = i < want.size();
        if (!a || !b || got[i].tick != want[i].tick || got[i].event != want[i].event) {
          std::printf("  first difference at %zu: decoded %u/%u, sent %u/%u (first checked %u, last sent %u)\n", i,
                      a ? got[i].tick : 0, a ? got[i].event : 0, b ? want[i].tick : 0, b ? want[i].event : 0,
                      r.first_checked_tick, tx.tick);
          break;
        }
      }
    }
    check(same, label, "accepts differ: decoded " + std::to_string(got.size()) + ", sent " +
                           std::to_string(want.size()));
    accepts += got.size();

    // decoded commands are the sent ones, in order, less a few at either end
    bool commands_ok = false;
    for (size_t offset = 0; offset <= 3 && !commands_ok; offset++) {
      if (r.commands.size() + offset > tx.commands.size()) break;
      bool same_commands = tx.commands.size() - r.commands.size() - offset <= 2;
      for (size_t i = 0; same_commands && i < r.commands.size(); i++)
        same_commands = r.commands[i] == tx.commands[i + offset];
      commands_ok = same_commands;
    }
    check(commands_ok, label, "commands differ");
    commands += r.commands.size();

    if (failures != before || p % 8 == 0)
      std::printf("  phase %6.3f: offset %d cycles, %zu accepts, %zu commands%s\n", run.phase, r.offset,
                  got.size(), r.commands.size(), failures != before ? "  FAILED" : "");
  }
  std::printf("  %ld accepts and %ld commands decoded in the sweep\n", accepts, commands);
  std::printf("  good words seen at tick phases %d to %d\n", word_phase_min, word_phase_max);
}

// ---------------------------------------------------------------------------
// Edges drifting by one reference period within a run
// ---------------------------------------------------------------------------
// The decoder realigns to the marks twice on the way, and the local tick must
// keep its 20 cycles, consecutive numbers and the accepts.
static void drift(double samples, long ticks) {
  Run run;
  run.phase = 2.5;
  run.ticks = ticks;
  run.drift = samples;
  run.seed = samples > 0 ? 11 : 12;
  Transmitter tx(0x7000, run.accept_rate, run.seed);
  Result r = simulate(run, tx);
  char label[64];
  std::snprintf(label, sizeof label, "drift %+.0f samples", samples);
  std::printf("edges drift by %+.0f samples over %ld ticks\n", samples, ticks);
  check(r.first_confirmed_cycle >= 0, label, "no good word");
  check(r.errors_after_lock == 0, label, "decode errors after lock: " + std::to_string(r.errors_after_lock));
  check(r.tick_mismatches == 0, label, "tick number or mark mismatches: " + std::to_string(r.tick_mismatches));
  check(r.length_errors == 0, label, "ticks not 20 cycles long: " + std::to_string(r.length_errors));
  check(r.offset_changes >= 2, label, "mark offset moved only " + std::to_string(r.offset_changes) + " times");
  check(r.wrong_unflagged == 0, label, "unflagged records with a wrong number: " + std::to_string(r.wrong_unflagged));

  auto got = decoded_from(r, r.first_checked_tick);
  std::vector<SentAccept> want;
  for (auto& a : tx.accepts)
    if (((a.tick - r.first_checked_tick) & 0xFFFF) < 0x8000) want.push_back(a);
  while (!want.empty() && want.size() > got.size() && ((tx.tick - want.back().tick) & 0xFFFF) < 8) want.pop_back();
  bool same = got.size() == want.size();
  for (size_t i = 0; same && i < got.size(); i++)
    same = got[i].tick == want[i].tick && got[i].event == want[i].event;
  check(same, label, "accepts differ: decoded " + std::to_string(got.size()) + ", sent " + std::to_string(want.size()));
  std::printf("  %zu accepts, mark offset moved %ld times, %ld confirmed ticks\n", got.size(), r.offset_changes,
              r.confirmed_ticks);
}

// ---------------------------------------------------------------------------
// One accept-bit error
// ---------------------------------------------------------------------------
static void bit_error(bool make_extra) {
  Run run;
  run.phase = 3.3;
  run.ticks = 2000;
  run.seed = make_extra ? 7 : 8;
  run.accept_rate = 0.15;
  Transmitter tx(0x4000, run.accept_rate, run.seed);
  // pick a tick after lock whose accept bit has the wanted value
  std::mt19937_64 probe(run.seed);
  Transmitter copy(0x4000, run.accept_rate, run.seed);
  for (int i = 0; i < 1000; i++) copy.next_tick(4 * i);
  long flip = -1;
  for (uint32_t t = 0x4000 + 300 + 5; t < 0x4000 + 900; t++) {
    bool has = false;
    for (auto& a : copy.accepts) has |= a.tick == t;
    if (has != make_extra && t % 32 > 4 && t % 32 < 28) {
      flip = t;
      break;
    }
  }
  tx.flip_tick = flip;
  Result r = simulate(run, tx);
  const char* label = make_extra ? "extra accept bit" : "lost accept bit";
  std::printf("%s at tick %ld\n", label, flip);

  auto got = decoded_from(r, r.first_checked_tick);
  int repeats = 0, gaps = 0, other = 0;
  for (size_t i = 1; i < got.size(); i++) {
    long d = ((long)got[i].event - (long)got[i - 1].event);
    if (d == 0) repeats++;
    else if (d == 2) gaps++;
    else if (d != 1) other++;
  }
  check(r.errors_after_lock == 0, label, "accept-bit error raised a decode error");
  check(make_extra ? (repeats == 1 && gaps == 0) : (gaps == 1 && repeats == 0), label,
        "repeats " + std::to_string(repeats) + ", gaps " + std::to_string(gaps));
  check(other == 0, label, "other jumps: " + std::to_string(other));

  // numbers are right again from the second word after the error
  uint32_t settled = ((flip / 32) + 2) * 32 + 1;
  bool tail_ok = true;
  size_t compared = 0;
  for (auto& g : got) {
    if (((g.tick - settled) & 0xFFFF) >= 0x8000) continue;
    bool found = false;
    for (auto& a : tx.accepts) found |= a.tick == g.tick && a.event == g.event;
    tail_ok &= found;
    compared++;
  }
  check(tail_ok && compared > 10, label, "event numbers wrong after the next word");
  std::printf("  %d repeat(s), %d gap(s), %zu accepts checked after tick %u\n", repeats, gaps, compared, settled);
}

// ---------------------------------------------------------------------------
// Reference outage
// ---------------------------------------------------------------------------
static void outage() {
  Run run;
  run.phase = 6.75;
  run.ticks = 1500;
  run.seed = 9;
  run.outage_start = 4 * 500 + 2;
  run.outage_length = 4 * 40;
  Transmitter tx(0x0100, run.accept_rate, run.seed);
  Result r = simulate(run, tx);
  const char* label = "reference outage";
  std::printf("reference outage of 40 ticks\n");
  check(r.errors_after_lock >= 1, label, "no decode error reported");
  check(r.tick_mismatches == 0, label, "tick count did not run on: " + std::to_string(r.tick_mismatches));
  check(r.length_errors == 0, label, "tick length changed");
  check(r.unconfirmed_after_lock == 0, label, "ticks unconfirmed outside the outage and the next word");
  check(r.wrong_unflagged == 0, label, "unflagged records with a wrong number: " + std::to_string(r.wrong_unflagged));
  std::printf("  %ld decode error pulse(s), ticks kept 20 cycles\n", r.errors_after_lock);
}

// ---------------------------------------------------------------------------
// Short slip of the line
// ---------------------------------------------------------------------------
// The line is held low for two reference cycles and then runs one tick and a
// few tx cycles late, too short an outage for the reference monitor. The
// decoder realigns and trails the local tick, and counts one tick too high
// until the next good word. Every record with a wrong number must be flagged.
static void slip(int trail_cycles, int phases) {
  std::printf("slip of one tick and %d tx cycles, %d reference phases\n", trail_cycles, phases);
  int word_in_phase_17 = 0;
  for (int p = 0; p < phases; p++) {
    Run run;
    run.phase = 10.0 * (p + 0.5) / phases;
    run.ticks = 400;
    run.seed = 20 + 10 * trail_cycles + p;
    run.slip_start = 4 * 200 + 1;
    run.slip_hold = 2;
    run.slip_delay = 40.0 + 2.0 * trail_cycles;
    Transmitter tx(0x2345, run.accept_rate, run.seed);
    Result r = simulate(run, tx);
    int before = failures;

    char label[64];
    std::snprintf(label, sizeof label, "slip %d, phase %.3f samples", trail_cycles, run.phase);
    check(r.first_confirmed_cycle >= 0, label, "no good word before the slip");
    check(r.errors_after_lock >= 1, label, "no decode error at the hold");
    int trail = r.nearest_before_slip - r.nearest_after_slip;
    check(trail == trail_cycles, label, "decoder trails the local tick by " + std::to_string(trail) + " cycles");
    check(r.wrong_after_slip >= 1, label, "no record with a slipped number");
    check(r.last_wrong_cycle < 20 * (run.ticks - 100), label, "numbers still wrong 100 ticks before the end");
    check(r.wrong_unflagged == 0, label, "unflagged records with a wrong number: " + std::to_string(r.wrong_unflagged));
    if (r.slip_word_phase == 17) word_in_phase_17++;

    std::printf("  phase %6.3f: %ld records, %ld wrong (%ld flagged, %ld after the slip), word after the slip"
                " at local phase %d%s\n",
                run.phase, r.records_checked, r.wrong_records, r.wrong_flagged, r.wrong_after_slip, r.slip_word_phase,
                failures != before ? "  FAILED" : "");
  }
  // The hazard needs the word to show in local phase 17, which a trail of 3
  // or 4 cycles gives at some reference phases and a trail of 5 at none.
  if (trail_cycles <= 4) {
    char label[16];
    std::snprintf(label, sizeof label, "slip %d", trail_cycles);
    check(word_in_phase_17 >= 1, label, "no run put the good word in local phase 17");
  }
}

int main(int argc, char** argv) {
  long total = 1000000;
  int phases = 40;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--ticks") && i + 1 < argc) total = std::atol(argv[++i]);
    if (!std::strcmp(argv[i], "--phases") && i + 1 < argc) phases = std::atoi(argv[++i]);
  }
  sweep(total, phases);
  sweep(100000, 40, 0.5);
  drift(10.0, 3000);
  drift(-10.0, 3000);
  bit_error(true);
  bit_error(false);
  outage();
  for (int trail = 3; trail <= 5; trail++) slip(trail, 8);
  std::printf("decoder: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
