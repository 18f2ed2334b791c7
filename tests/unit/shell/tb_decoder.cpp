// =============================================================================
// tb_decoder.cpp : accept-stream decoder against a transmitter model
// =============================================================================

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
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

// record loaded in phase 17, against the tick of the mark nearest its start
struct Record {
  long cycle;
  uint32_t tick;
  uint32_t number;
  bool flagged;
};

// good word or decode error, with the mark nearest the last tick start
struct Pulse {
  long cycle;
  bool placed;
  uint32_t tick;
};

struct Result {
  std::vector<Decoded> accepts;
  std::vector<Record> records;
  std::vector<Pulse> good_words;
  std::vector<Pulse> decode_errors;
  std::vector<uint32_t> miscounted_ticks;  // local ticks on their mark whose number is another
  long jumps_after_lock = 0;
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
  std::map<long, int> widths;   // reference cycles sent with another width, 0 for no rising edge
  std::function<double(long, int)> edge_shift;  // per-edge offset in samples, in place of the jitter
  std::function<double(double)> phase_path;     // phase against the sample index, in place of phase and drift
};

static int failures = 0;
static int word_phase_min = 99, word_phase_max = -1;

static void check(bool ok, const char* what, const std::string& detail) {
  if (!ok) {
    failures++;
    std::printf("  FAIL %s: %s\n", what, detail.c_str());
  }
}

static std::vector<int> seed_range(int first, int last) {
  std::vector<int> seeds;
  for (int seed = first; seed <= last; seed++) seeds.push_back(seed);
  return seeds;
}

// edge 0 is the rise and edge 1 the fall of reference cycle k
static uint64_t edge_hash(uint64_t seed, long k, int edge) {
  uint64_t h = (uint64_t)k * 0x9E3779B97F4A7C15ull ^ (seed << 1 | (uint64_t)edge);
  h ^= h >> 31;
  h *= 0xBF58476D1CE4E5B9ull;
  h ^= h >> 29;
  return h;
}

static std::vector<uint32_t> placed_ticks(const std::vector<Pulse>& pulses) {
  std::vector<uint32_t> ticks;
  for (const Pulse& pulse : pulses)
    if (pulse.placed) ticks.push_back(pulse.tick);
  return ticks;
}

static Result simulate(const Run& run, Transmitter& tx) {
  Result result;
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtsf_accept_decoder>(context.get());

  long cycles = run.ticks * 20 + 200;
  auto phase_at = [&](double n) {
    return run.phase_path ? run.phase_path(n) : run.phase + run.drift * n / (2.0 * cycles);
  };
  double hold_begin = 10.0 * run.slip_start;
  double hold_end = hold_begin + 10.0 * run.slip_hold;
  auto jitter = [&](long k, int edge) -> double {
    if (run.edge_shift) return run.edge_shift(k, edge);
    if (run.edge_jitter == 0) return 0;
    return run.edge_jitter * ((double)(edge_hash(run.seed, k, edge) & 0xFFFFFF) / 8388608.0 - 1.0);
  };
  auto in_pulse = [&](long k, double t) -> bool {
    if (k < 0 || t < 10.0 * k + jitter(k, 0)) return false;
    int width = tx.width(k);
    auto forced = run.widths.find(k);
    if (forced != run.widths.end()) width = forced->second;
    if (width == 0) return false;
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
  uint32_t current_tick = 0;
  bool current_known = false;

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

    // The tick crossing loads the record of the next tick in phase 17. Its
    // number must be the one of the mark nearest that tick's start, or the
    // record must be flagged.
    if (top->tick_phase == 17) {
      record_pending = true;
      record_number = top->next_tick_number;
      record_flag = !top->tick_confirmed || !top->phase_locked;
    }
    if (top->tick_phase == 0) {
      int nearest = -1;
      for (int d = -3; d <= 17; d++) {
        auto it = mark_input_cycle.find(c - d);
        if (it != mark_input_cycle.end() && (nearest < 0 || std::abs(d - 7) < std::abs(nearest - 7))) {
          nearest = d;
          current_tick = it->second;
        }
      }
      current_known = nearest >= 0;
      if (record_pending && current_known) {
        result.records.push_back({c, current_tick, record_number, record_flag});
        result.records_checked++;
        if (run.slip_start >= 0 && c * 2 < hold_begin + run.phase) result.nearest_before_slip = nearest;
        if (run.slip_start >= 0 && c * 2 > hold_end + run.slip_delay + run.phase) result.nearest_after_slip = nearest;
        if (record_number != current_tick) {
          result.wrong_records++;
          result.last_wrong_cycle = c;
          if (run.slip_start >= 0 && c * 2 > hold_begin + run.phase) result.wrong_after_slip++;
          if (record_flag) {
            result.wrong_flagged++;
          } else {
            result.wrong_unflagged++;
            if (result.wrong_unflagged < 4)
              std::printf("  unflagged record at cycle %ld: number %u, true tick %u\n", c, record_number, current_tick);
          }
        }
      }
      record_pending = false;
    }

    if (top->accept) result.accepts.push_back({top->accept_tick, top->accept_event});
    if (top->word_good) result.good_words.push_back({c, current_known, current_tick});
    if (top->decode_error) result.decode_errors.push_back({c, current_known, current_tick});
    if (top->word_good) {
      if ((int)top->tick_phase > result.latest_word_phase) result.latest_word_phase = top->tick_phase;
      if ((int)top->tick_phase < result.earliest_word_phase) result.earliest_word_phase = top->tick_phase;
    }
    if (top->command_valid) result.commands.push_back({top->command, top->argument});
    if (top->word_good && run.slip_start >= 0 && result.slip_word_phase < 0 &&
        c * 2 > hold_end + run.slip_delay + run.phase)
      result.slip_word_phase = top->tick_phase;

    if (top->tick_confirmed && !confirmed_once) {
      confirmed_once = true;
      result.first_confirmed_cycle = c;
    }
    if (confirmed_once && top->decode_error) result.errors_after_lock++;
    if (confirmed_once && top->tick_jump) result.jumps_after_lock++;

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
        int slack = run.drift != 0 || run.phase_path ? 6 : 1;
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
          if (found >= 0) result.miscounted_ticks.push_back(tick);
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

static std::vector<Decoded> decoded_from(const Result& r, uint32_t first) {
  std::vector<Decoded> out;
  bool on = false;
  for (auto& a : r.accepts) {
    if (!on && ((a.tick - first) & 0xFFFF) < 0x8000) on = true;
    if (on) out.push_back(a);
  }
  return out;
}

// accepts sent from tick first on; those of the last few ticks may still be
// in flight and are left out while fewer were decoded
static std::vector<SentAccept> sent_from(const Transmitter& tx, uint32_t first, size_t decoded) {
  std::vector<SentAccept> want;
  for (auto& a : tx.accepts)
    if (((a.tick - first) & 0xFFFF) < 0x8000) want.push_back(a);
  while (!want.empty() && want.size() > decoded && ((tx.tick - want.back().tick) & 0xFFFF) < 8) want.pop_back();
  return want;
}

static bool same_accepts(const std::vector<Decoded>& got, const std::vector<SentAccept>& want) {
  bool same = got.size() == want.size();
  for (size_t i = 0; same && i < got.size(); i++)
    same = got[i].tick == want[i].tick && got[i].event == want[i].event;
  return same;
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
    auto want = sent_from(tx, r.first_checked_tick, got.size());
    bool same = same_accepts(got, want);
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
  auto want = sent_from(tx, r.first_checked_tick, got.size());
  bool same = same_accepts(got, want);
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

// ---------------------------------------------------------------------------
// Decode error inside a broadcast word
// ---------------------------------------------------------------------------
// Reference phase 2,931 ps. Reference cycle 3 of tick 31505, tick 17 of the
// word of tick 31488, is sent as a T of 6 samples. The words carry event 0
// and no command. The word running at the error must not load the tick
// number, which goes on by counting, and the ticks stay flagged until the
// word of tick 31520 confirms them.
static void misplaced_mark() {
  const uint32_t first = 31488 - 32 * 8, error_tick = 31505, next_word = 31520;
  const long symbol_cycle = 4 * (long)(error_tick - first) + 3;
  Run run;
  run.phase = 2931.0 / (1e6 / 240.0);
  run.ticks = next_word + 96 - first;
  run.accept_rate = 0;
  run.seed = 31;
  run.widths[symbol_cycle] = TICK;
  Transmitter tx(first, run.accept_rate, run.seed);
  tx.send_commands = false;
  Result r = simulate(run, tx);
  const char* label = "misplaced mark";
  std::printf("T in reference cycle 3 of tick %u, word of tick %u, phase 2931 ps\n", error_tick, error_tick & ~31u);

  long error_cycle = (long)((10.0 * symbol_cycle + run.phase) / 2);
  long word_end = 20 * (long)(next_word + 31 - first);
  long early_words = 0, next_words = 0;
  for (const Pulse& word : r.good_words) {
    if (word.cycle >= error_cycle && word.cycle < word_end) early_words++;
    if (word.cycle >= word_end && word.cycle < word_end + 20) next_words++;
  }
  long errors = 0;
  for (const Pulse& error : r.decode_errors) errors += error.cycle >= error_cycle;

  long wrong = 0, wrong_unflagged = 0, unflagged_early = 0, flagged_late = 0, after = 0;
  uint32_t first_clean = 0;
  bool clean_seen = false;
  for (auto& rec : r.records) {
    if (rec.cycle < error_cycle + 10) continue;
    after++;
    if (rec.number != rec.tick) {
      wrong++;
      if (!rec.flagged) wrong_unflagged++;
      if (wrong < 4)
        std::printf("  record at cycle %ld: number %u, true tick %u%s\n", rec.cycle, rec.number, rec.tick,
                    rec.flagged ? ", flagged" : "");
    }
    if (!rec.flagged && rec.cycle < word_end) unflagged_early++;
    if (rec.flagged && rec.cycle > word_end + 40) flagged_late++;
    if (!rec.flagged && !clean_seen) {
      clean_seen = true;
      first_clean = rec.number;
    }
  }
  check(errors >= 1, label, "no decode error reported");
  check(early_words == 0, label, "good word before the word of tick " + std::to_string(next_word) + " ended: " +
                                     std::to_string(early_words));
  check(next_words == 1, label, "word of tick " + std::to_string(next_word) + " not good");
  check(wrong == 0, label, "records with a wrong number after the error: " + std::to_string(wrong) + " (" +
                               std::to_string(wrong_unflagged) + " unflagged)");
  check(unflagged_early == 0, label, "records unflagged before the next word: " + std::to_string(unflagged_early));
  check(clean_seen && flagged_late == 0, label, "records still flagged after the next word");
  check(r.tick_mismatches == 0, label, "tick number or mark mismatches: " + std::to_string(r.tick_mismatches));
  check(r.length_errors == 0, label, "ticks not 20 cycles long: " + std::to_string(r.length_errors));
  std::printf("  %ld decode error pulse(s), %ld good word(s) before tick %u ended, %ld records checked after the"
              " error, %ld wrong, first clean tick %u\n",
              errors, early_words, next_word + 31, after, wrong, first_clean);
}

// One reference cycle of a word is sent as another symbol. The word running
// at the error must not be used, even when its bits as read pass the CRC. The
// number goes on by counting, and the ticks stay flagged until a word that
// starts after the error confirms the number.
enum class Fault { tick_mark, word_mark, no_edge, long_high };

struct WordFault {
  const char* name;
  Fault fault;
  int position;   // tick within the word
  int cycle;      // reference cycle within the tick, 0 for the mark
};

static int fault_width(Fault fault) {
  switch (fault) {
    case Fault::tick_mark: return TICK;
    case Fault::word_mark: return WORD;
    case Fault::no_edge:   return 0;
    case Fault::long_high: return 12;
  }
  return 0;
}

static std::vector<std::string> word_fault_run(const WordFault& fault, uint32_t word_tick, uint32_t events,
                                               double phase) {
  Run run;
  run.phase = phase;
  run.accept_rate = 0;
  uint32_t first = word_tick - 40;
  uint32_t error_tick = word_tick + fault.position;
  uint32_t next_word = word_tick + 32;
  run.ticks = 40 + 32 + 32 + 36;
  run.widths[4L * (error_tick - first) + fault.cycle] = fault_width(fault.fault);
  Transmitter tx(first, 0, 5);
  tx.events = events;
  tx.send_commands = false;
  Result r = simulate(run, tx);
  std::vector<uint32_t> error_ticks = placed_ticks(r.decode_errors);
  std::vector<uint32_t> good_word_ticks = placed_ticks(r.good_words);

  std::vector<std::string> problems;
  char text[200];
  auto add = [&](const char* format, auto... values) {
    std::snprintf(text, sizeof text, format, values...);
    problems.push_back(text);
  };
  bool seen = false;
  for (uint32_t tick : error_ticks) seen = seen || (tick >= error_tick && tick <= error_tick + 1);
  if (!seen) add("Section 3.1: no decode error for the symbol in tick %u", error_tick);
  for (uint32_t tick : good_word_ticks)
    if (tick >= error_tick && tick < next_word + 31)
      add("Section 3.2: good word taken in tick %u, from the word running at the decode error in tick %u", tick,
          error_tick);
  bool confirmed = false;
  for (uint32_t tick : good_word_ticks) confirmed = confirmed || (tick >= next_word + 31 && tick <= next_word + 32);
  if (!confirmed) add("Section 3.2: the word of tick %u, the first after the decode error, was not taken", next_word);
  // A mark half a tick off moves the local tick, which then takes its number
  // from the mark, so the count is checked only where the local tick stayed.
  if (r.jumps_after_lock == 0)
    for (uint32_t tick : r.miscounted_ticks)
      add("Section 3.3: local tick %u does not carry its counted number", tick);
  for (const Record& record : r.records) {
    if (record.number != record.tick && !record.flagged)
      add("Sections 3.2 and 9.3: tick %u sent unflagged with number %u", record.tick, record.number);
    else if (!record.flagged && record.tick >= error_tick + 2 && record.tick <= next_word + 31)
      add("Section 9.3: tick %u unflagged between the decode error in tick %u and the word of tick %u", record.tick,
          error_tick, next_word);
    if (record.tick == next_word + 33 && record.flagged)
      add("Section 3.2: tick %u still flagged after the word of tick %u", record.tick, next_word);
  }
  return problems;
}

// one line per rule, with its first tick and the number of ticks that broke it
static void report(const char* label, const std::vector<std::string>& problems) {
  std::vector<std::pair<std::string, int>> rules;
  std::vector<std::string> firsts;
  for (const std::string& problem : problems) {
    std::string rule = problem.substr(0, problem.find(':'));
    std::string kind = rule + problem.substr(problem.find(':'), 12);
    auto it = std::find_if(rules.begin(), rules.end(), [&](auto& r) { return r.first == kind; });
    if (it != rules.end()) {
      it->second++;
    } else {
      rules.push_back({kind, 1});
      firsts.push_back(problem);
    }
  }
  for (size_t i = 0; i < rules.size(); i++)
    check(false, label, firsts[i] + (rules[i].second > 1 ? " (and " + std::to_string(rules[i].second - 1) +
                                                                 " more ticks)" : ""));
}

static void misplaced_mark_rules() {
  // tick 31505 is tick 17 of the word of tick 31488, and the words carry event
  // 0 and no command; the reference edge lies 2,931 ps after a sample
  const WordFault fault = {"tick mark in place of a word bit", Fault::tick_mark, 17, 3};
  const double phase = 2931.0 / 4166.667;
  std::printf("decoder_misplaced_mark: T of 6 samples in reference cycle 3 of tick 31505, phase %.4f samples\n",
              phase);
  std::vector<std::string> problems = word_fault_run(fault, 31488, 0, phase);
  report("decoder_misplaced_mark", problems);
  if (problems.empty()) std::printf("  word of tick 31488 dropped, number counted, ticks flagged to the next word\n");
}

// Every fault at several places in the word, each in words of many tick
// numbers. Mostly zero words with the low byte of the tick clear pass the CRC
// when read shifted more often than others.
static void word_faults(int contents) {
  const WordFault faults[] = {
      {"T for a word bit",      Fault::tick_mark, 1, 3},
      {"T for a word bit",      Fault::tick_mark, 9, 2},
      {"T for a word bit",      Fault::tick_mark, 30, 3},
      {"T for an accept bit",   Fault::tick_mark, 5, 1},
      {"T for an accept bit",   Fault::tick_mark, 22, 1},
      {"W for a word bit",      Fault::word_mark, 12, 2},
      {"W for a word bit",      Fault::word_mark, 26, 3},
      {"W for an accept bit",   Fault::word_mark, 19, 1},
      {"W for a T",             Fault::word_mark, 3, 0},
      {"W for a T",             Fault::word_mark, 20, 0},
      {"no rising edge",        Fault::no_edge, 14, 2},
      {"no rising edge",        Fault::no_edge, 7, 1},
      {"high for 12 samples",   Fault::long_high, 24, 1},
  };
  const double phase = 2931.0 / 4166.667;
  std::printf("decoder_word_errors: %zu faults inside a word, %d word tick numbers each\n",
              sizeof faults / sizeof faults[0], contents);
  int faults_failed = 0;
  for (const WordFault& fault : faults) {
    int bad = 0;
    std::vector<std::string> first;
    uint32_t first_word = 0;
    for (int content = 0; content < contents; content++) {
      uint32_t word_tick = 256u * uint32_t(content + 1);
      std::vector<std::string> problems = word_fault_run(fault, word_tick, 0, phase);
      if (!problems.empty() && bad++ == 0) {
        first = problems;
        first_word = word_tick;
      }
    }
    char label[120];
    std::snprintf(label, sizeof label, "decoder_word_errors, %s in cycle %d of tick %d of the word", fault.name,
                  fault.cycle, fault.position);
    if (bad) {
      faults_failed++;
      std::printf("  %s: %d of %d words failed, first the word of tick %u\n", label, bad, contents, first_word);
      report(label, first);
    }
  }
  std::printf("  %d of %zu faults broke a rule in some word\n", faults_failed, sizeof faults / sizeof faults[0]);
}

// ---------------------------------------------------------------------------
// Reference edges on the sample boundary
// ---------------------------------------------------------------------------
// At phase 0 every edge is seen on either of two samples. Each edge is moved
// by far less than a sample to one side, which picks the sample.
static double edge_side(uint64_t seed, long k, int edge) {
  return (edge_hash(seed, k, edge) >> 7) & 1 ? 0.01 : -0.01;
}

// shares of rising and falling edges seen on the later sample, chosen per edge
static std::function<double(long, int)> late_shares(uint64_t seed, double rises, double falls) {
  return [=](long k, int edge) {
    uint64_t h = ((uint64_t)k * 2 + (uint64_t)edge) * 0xD6E8FEB86659FD93ull ^ (seed * 0x9E3779B97F4A7C15ull);
    h ^= h >> 32;
    h *= 0xD6E8FEB86659FD93ull;
    h ^= h >> 32;
    return (double)(h & 0xFFFFFF) / 16777216.0 < (edge == 0 ? rises : falls) ? 1e-3 : -1e-3;
  };
}

// Reference phase 0 ps, each edge seen on either sample. The rising edge of
// the accept bit of tick W + 31, the last tick of the word of tick W, is
// missing. The next word must confirm the tick, so the first clean local
// tick is W + 64 (sampled tick W + 60), and every accept from it on is exact.
static void boundary_missing_rise(double late_rises, double late_falls, int runs) {
  std::printf("edges on the sample boundary, %.0f%% of rising and %.0f%% of falling edges seen late, rising edge"
              " of the accept bit of tick W + 31 missing, %d runs\n",
              100 * late_rises, 100 * late_falls, runs);
  for (int i = 0; i < runs; i++) {
    const uint32_t word = 0x1240 + 0x100 * i, first = word - 32 * 6;
    Run run;
    run.phase = 0;
    run.ticks = 32 * 10;
    run.seed = 300 + i + (late_rises < 0.6 ? 50 : 0);
    run.edge_shift = late_shares(run.seed, late_rises, late_falls);
    run.outage_start = 4 * (long)(word + 31 - first) + 1;
    run.outage_length = 1;
    Transmitter tx(first, run.accept_rate, run.seed);
    Result r = simulate(run, tx);
    int before = failures;
    char label[64];
    std::snprintf(label, sizeof label, "boundary run %d", i);

    long break_cycle = 5 * run.outage_start;
    long errors_before = 0, errors_after = 0;
    for (const Pulse& error : r.decode_errors) {
      if (error.cycle < break_cycle && error.cycle > r.first_confirmed_cycle) errors_before++;
      if (error.cycle > break_cycle + 20) errors_after++;
    }
    long wrong = 0, unflagged_before = 0, checked_before = 0;
    uint32_t first_clean = 0;
    bool clean_seen = false;
    for (auto& rec : r.records) {
      if (rec.cycle < r.first_confirmed_cycle) continue;
      if (rec.number != rec.tick) wrong++;
      if (rec.cycle > 20 * (long)(word - 64 - first) && rec.cycle < break_cycle) {
        checked_before++;
        unflagged_before += !rec.flagged;
      }
      if (rec.cycle > break_cycle + 10 && !rec.flagged && !clean_seen) {
        clean_seen = true;
        first_clean = rec.number;
      }
    }
    check(checked_before > 80 && unflagged_before == checked_before, label, "ticks flagged before the break");
    check(errors_before == 0 && errors_after == 0, label, "decode errors away from the break: " +
                                                             std::to_string(errors_before) + " before, " +
                                                             std::to_string(errors_after) + " after");
    check(clean_seen && first_clean == word + 64, label, "first clean tick after the break " +
                                                            std::to_string(first_clean) + ", expected W + 64 = " +
                                                            std::to_string(word + 64));
    check(wrong == 0, label, "records with a wrong number: " + std::to_string(wrong));

    auto got = decoded_from(r, word + 64);
    auto want = sent_from(tx, word + 64, got.size());
    bool same = same_accepts(got, want);
    check(same, label, "accepts from W + 64 differ: decoded " + std::to_string(got.size()) + ", sent " +
                           std::to_string(want.size()));
    std::printf("  run %d, W = %u: first clean tick W + %d (sampled W + %d), %zu accepts from it%s\n", i, word,
                clean_seen ? (int)(first_clean - word) : -1, clean_seen ? (int)(first_clean - word) - 4 : -1,
                got.size(), failures != before ? "  FAILED" : "");
  }
}

// Rising edges stay on their later sample for hundreds of reference cycles
// while the falling edges are seen on either sample. The correction must
// hold for any number of cycles.
static void boundary_late_rises(double late_rises, long ticks) {
  Run run;
  run.phase = 0;
  run.ticks = ticks;
  run.seed = 77;
  run.edge_shift = late_shares(run.seed, late_rises, 0.5);
  Transmitter tx(0x3300, run.accept_rate, run.seed);
  Result r = simulate(run, tx);
  char label[64];
  std::snprintf(label, sizeof label, "boundary, %.1f%% late rises", 100 * late_rises);
  std::printf("edges on the sample boundary, %.1f%% of rising edges seen late, %ld ticks\n", 100 * late_rises, ticks);
  check(r.first_confirmed_cycle >= 0, label, "no good word");
  check(r.errors_after_lock == 0, label, "decode errors after lock: " + std::to_string(r.errors_after_lock));
  check(r.unconfirmed_after_lock == 0, label, "unconfirmed ticks after lock: " + std::to_string(r.unconfirmed_after_lock));
  check(r.wrong_unflagged == 0, label, "unflagged records with a wrong number: " + std::to_string(r.wrong_unflagged));
  auto got = decoded_from(r, r.first_checked_tick);
  auto want = sent_from(tx, r.first_checked_tick, got.size());
  bool same = same_accepts(got, want);
  check(same, label, "accepts differ: decoded " + std::to_string(got.size()) + ", sent " + std::to_string(want.size()));
  std::printf("  %zu accepts, %ld confirmed ticks, %ld decode error pulse(s) after lock\n", got.size(),
              r.confirmed_ticks, r.errors_after_lock);
}

struct AcceptCount {
  long decoded = 0;
  long sent = 0;
};

// every accept decoded is one that was sent, and none sent from `from` on is lost
static AcceptCount check_accepts(const char* label, const Transmitter& tx, const Result& r, uint32_t from,
                                 uint32_t to) {
  AcceptCount count;
  int wrong = 0, lost = 0;
  for (const Decoded& got : r.accepts) {
    bool sent = false;
    for (const SentAccept& a : tx.accepts) sent = sent || (a.tick == got.tick && a.event == got.event);
    if (!sent && wrong++ == 0)
      check(false, label, "Section 3.2: accept of tick " + std::to_string(got.tick) + " decoded with event " +
                              std::to_string(got.event) + ", which was not sent");
  }
  for (const SentAccept& a : tx.accepts) {
    if (a.tick < from || a.tick > to) continue;
    bool decoded = false;
    for (const Decoded& got : r.accepts) decoded = decoded || (a.tick == got.tick && a.event == got.event);
    count.sent++;
    count.decoded += decoded;
    if (!decoded && lost++ == 0)
      check(false, label, "Section 3.1: accept of tick " + std::to_string(a.tick) + " (event " +
                              std::to_string(a.event) + ") lost without a decode error");
  }
  if (wrong > 1) std::printf("  %d accepts decoded that were not sent\n", wrong);
  if (lost > 1) std::printf("  %d accepts lost\n", lost);
  return count;
}

// The accept bit of the last tick of a word is sent without its rising edge.
// The rising edges of the next three ticks are seen on the later sample, and
// the falling edges of their ones on the earlier sample, which reads a one
// three samples long unless the decoder still knows that the rising edges
// are late.
static void missing_edge_phase0() {
  const uint32_t word = 0x5200;
  const uint32_t first = word - 64;
  const uint32_t next_word = word + 32;
  std::printf("decoder_missing_edge_phase0: phase 0, no rising edge in reference cycle 1 of tick %u\n", word + 31);
  Run run;
  run.phase = 0;
  run.ticks = 64 + 32 + 32 + 64;
  run.seed = 31;
  Transmitter tx(first, 0.2, run.seed);
  tx.forced_accepts = {next_word, next_word + 1, next_word + 2};
  const long gap = 4L * (word + 31 - first) + 1;
  run.widths[gap] = 0;
  run.edge_shift = [&](long k, int edge) {
    if (k > gap && k <= gap + 12) return edge == 0 || tx.width(k) != ONE ? 0.01 : -0.01;
    return edge_side(run.seed, k, edge);
  };
  Result r = simulate(run, tx);
  const char* label = "decoder_missing_edge_phase0";

  bool gap_seen = false;
  for (uint32_t tick : placed_ticks(r.decode_errors)) {
    if (tick == word + 31 || tick == word + 32) gap_seen = true;
    else check(false, label, "Section 3.1: decode error in tick " + std::to_string(tick) + ", a symbol misread");
  }
  check(gap_seen, label, "Section 3.1: the missing rising edge in tick " + std::to_string(word + 31) +
                             " gave no decode error");
  bool taken = false;
  for (uint32_t tick : placed_ticks(r.good_words)) taken = taken || tick == next_word + 31 || tick == next_word + 32;
  check(taken, label, "Section 3.2: the word of tick " + std::to_string(next_word) + " was not taken");
  int flagged_after = 0;
  uint32_t first_flagged = 0;
  for (const Record& record : r.records) {
    if (record.number != record.tick && !record.flagged)
      check(false, label, "Sections 3.2 and 9.3: tick " + std::to_string(record.tick) + " sent unflagged with number " +
                              std::to_string(record.number));
    if (record.tick >= next_word + 32 && record.flagged && flagged_after++ == 0) first_flagged = record.tick;
  }
  if (flagged_after)
    check(false, label, "Section 9.3: tick " + std::to_string(first_flagged) + " flagged after the word of tick " +
                            std::to_string(next_word) + " (" + std::to_string(flagged_after) + " ticks)");
  for (uint32_t tick : r.miscounted_ticks)
    check(false, label, "Section 3.3: local tick " + std::to_string(tick) + " does not carry its counted number");
  check_accepts(label, tx, r, next_word + 32, first + run.ticks - 8);
  std::printf("  %zu records, %d flagged from tick %u on, %zu accepts decoded\n", r.records.size(), flagged_after,
              next_word + 32, r.accepts.size());
}

// Many words at phase 0 with every edge on a random side. In the second run
// the rising edges stay on one side for runs of 1 to 150 reference cycles,
// longer than any fixed hold of a late edge.
static void phase0_jitter(bool runs, long words) {
  Run run;
  run.phase = 0;
  run.ticks = 32 * words;
  run.seed = runs ? 41 : 42;
  std::vector<bool> late;
  if (runs) {
    std::mt19937_64 random(run.seed);
    bool side = false;
    while ((long)late.size() < 4 * run.ticks + 400) {
      long length = 1 + (long)(random() % 150);
      for (long i = 0; i < length; i++) late.push_back(side);
      side = !side;
    }
  }
  run.edge_shift = [&](long k, int edge) {
    if (runs && edge == 0) return late[k] ? 0.01 : -0.01;
    return edge_side(run.seed, k, edge);
  };
  Transmitter tx(0x6100, 0.2, run.seed);
  Result r = simulate(run, tx);
  const char* label = runs ? "decoder_phase0_edge_runs" : "decoder_phase0_jitter";
  std::printf("%s: phase 0, %ld words, rising edges %s\n", label, words,
              runs ? "on one side for runs of 1 to 150 cycles" : "on a random side");
  check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
  std::vector<uint32_t> error_ticks = placed_ticks(r.decode_errors);
  if (!error_ticks.empty())
    check(false, label, "Section 3.1: decode error in tick " + std::to_string(error_ticks.front()) + " (" +
                            std::to_string(error_ticks.size()) + " in all), a symbol misread");
  if (!r.miscounted_ticks.empty())
    check(false, label, "Section 3.3: local tick " + std::to_string(r.miscounted_ticks.front()) +
                            " does not carry its counted number");
  uint32_t first_flagged = 0;
  long flagged = 0;
  for (const Record& record : r.records) {
    if (record.number != record.tick && !record.flagged)
      check(false, label, "Sections 3.2 and 9.3: tick " + std::to_string(record.tick) + " sent unflagged with number " +
                              std::to_string(record.number));
    if (r.first_confirmed_cycle >= 0 && record.tick > r.first_checked_tick + 1 && record.flagged && flagged++ == 0)
      first_flagged = record.tick;
  }
  if (flagged)
    check(false, label, "Section 9.3: tick " + std::to_string(first_flagged) + " flagged after the first good word (" +
                            std::to_string(flagged) + " ticks)");
  check_accepts(label, tx, r, r.first_checked_tick + 1, tx.first_tick + run.ticks - 8);
  std::printf("  %zu records, %zu good words, %zu accepts decoded\n", r.records.size(), placed_ticks(r.good_words).size(),
              r.accepts.size());
}

struct AcceptAudit {
  long sent = 0;
  long decoded = 0;
  long before_word = 0;
  long dropped = 0;
  long lost = 0;
  long wrong = 0;
};

// tx cycle that holds the pin sample of the rising edge of reference cycle k
static long rise_cycle(const Run& run, long k) {
  double cycles = run.ticks * 20.0 + 200.0;
  double rise = 10.0 * k;
  if (run.phase_path) return (long)std::ceil(rise + run.phase_path(rise + run.phase)) / 2;
  return (long)std::ceil(rise + run.phase + run.drift * (rise + run.phase) / (2.0 * cycles)) / 2;
}

// Every accept decoded must be one that was sent, with its tick and event,
// and is decoded once. A sent accept may be missing only if no good word that
// started after the tx reset or the latest decode error came before the
// accept (specification, Section 3.2). The accept bit is taken at the next
// rising edge, and a bit that the edges do not settle is held for up to 64
// reference cycles before its decode error (Section 3.1), so an error
// reported up to 65 reference cycles and a few tx cycles after that edge
// still counts as before it.
static AcceptAudit audit_accepts(const char* label, const Run& run, const Transmitter& tx, const Result& r,
                                 long checked_ticks) {
  const long allowance = 5 * 65 + 8;
  const long word_span = 20 * 32 - 10;
  AcceptAudit audit;

  std::vector<std::pair<uint32_t, uint32_t>> seen;
  for (const Decoded& got : r.accepts) {
    bool sent = false;
    for (const SentAccept& a : tx.accepts) sent = sent || (a.tick == got.tick && a.event == got.event);
    bool repeated = std::find(seen.begin(), seen.end(), std::make_pair(got.tick, got.event)) != seen.end();
    seen.push_back({got.tick, got.event});
    if (sent && !repeated) continue;
    if (audit.wrong++ == 0)
      check(false, label, "Sections 3.2 and 12.2: accept of tick " + std::to_string(got.tick) + " decoded with event " +
                              std::to_string(got.event) + (repeated ? " a second time" : ", which was not sent"));
  }

  for (const SentAccept& a : tx.accepts) {
    long index = (long)((a.tick - tx.first_tick) & 0xFFFF);
    if (index >= checked_ticks) continue;
    audit.sent++;
    bool decoded = std::find(seen.begin(), seen.end(), std::make_pair(a.tick, a.event)) != seen.end();
    if (decoded) {
      audit.decoded++;
      continue;
    }

    long taken = rise_cycle(run, 4 * index + 2);
    long last_word = -1, last_start = -1, last_error = -1;
    for (const Pulse& word : r.good_words) {
      if (word.cycle > taken + 8) continue;
      last_word = word.cycle;
      last_start = word.cycle - word_span;
    }
    for (const Pulse& error : r.decode_errors)
      if (error.cycle <= taken + allowance) last_error = error.cycle;
    if (last_word < 0) {
      audit.before_word++;
      continue;
    }
    if (last_error >= last_start) {
      audit.dropped++;
      continue;
    }
    if (audit.lost++ == 0)
      check(false, label, "Section 3.1: accept of tick " + std::to_string(a.tick) + " (event " +
                              std::to_string(a.event) + ") lost without a decode error since the last good word");
  }
  return audit;
}

// ---------------------------------------------------------------------------
// Edges on the sample boundary, seen late in a set share
// ---------------------------------------------------------------------------
// Reference phase 0, every width exact. Each edge is seen on the later sample
// with the given share, rising and falling edges drawn independently. Any
// share is legal input, so from the first good word on no symbol may be
// misread and no tick may lose its confirmation. At the extreme shares an
// edge seen on the other sample can be rarer than a drift allows, and an
// accept bit that no edge settles may end in a decode error instead
// (specification, Section 3.1).
static void boundary_shares(const char* name, const std::vector<double>& shares, int seeds, long ticks,
                            bool errors_allowed = false) {
  std::printf("%s: phase 0, %d seeds of %ld ticks per share of late edges\n", name, seeds, ticks);
  for (double share : shares) {
    for (int i = 0; i < seeds; i++) {
      Run run;
      run.phase = 0;
      run.ticks = ticks;
      run.seed = 7000 + 100 * i + std::lround(100 * share);
      run.edge_shift = late_shares(run.seed, share, share);
      Transmitter tx(0x0A00 + 0x1000 * i, run.accept_rate, run.seed);
      Result r = simulate(run, tx);
      int before = failures;
      char label[96];
      std::snprintf(label, sizeof label, "%s, share %g, seed %lu", name, share, (unsigned long)run.seed);

      check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
      for (const Pulse& error : r.decode_errors) {
        if (errors_allowed || r.first_confirmed_cycle < 0 || error.cycle <= r.first_confirmed_cycle) continue;
        check(false, label, "Section 3.1: " + std::to_string(r.errors_after_lock) +
                                " decode error pulse(s) after lock, the first in tick " + std::to_string(error.tick));
        break;
      }
      check(r.unconfirmed_after_lock == 0, label, "Section 3.2: ticks unconfirmed after the first good word: " +
                                                      std::to_string(r.unconfirmed_after_lock));
      if (!r.miscounted_ticks.empty())
        check(false, label, "Section 3.3: local tick " + std::to_string(r.miscounted_ticks.front()) +
                                " does not carry its counted number");
      check(r.length_errors == 0, label, "Section 3.3: ticks not 20 cycles long: " + std::to_string(r.length_errors));
      long flagged = 0;
      for (const Record& record : r.records)
        flagged += r.first_confirmed_cycle >= 0 && record.tick > r.first_checked_tick + 1 && record.flagged;
      check(r.wrong_unflagged == 0, label, "Sections 3.2 and 9.3: unflagged records with a wrong number: " +
                                               std::to_string(r.wrong_unflagged));
      check(flagged == 0, label, "Section 9.3: records flagged after the first good word: " + std::to_string(flagged));
      AcceptCount accepts;
      if (errors_allowed) {
        AcceptAudit audit = audit_accepts(label, run, tx, r, run.ticks - 8);
        accepts.decoded = audit.decoded;
        accepts.sent = audit.sent;
      } else {
        accepts = check_accepts(label, tx, r, r.first_checked_tick + 1, tx.first_tick + run.ticks - 8);
      }

      std::printf("  share %g seed %lu: %ld decode error pulse(s) after lock, %ld ticks unconfirmed, %ld records"
                  " flagged, %ld wrong and unflagged, %ld of %ld accepts decoded%s\n",
                  share, (unsigned long)run.seed, r.errors_after_lock, r.unconfirmed_after_lock, flagged,
                  r.wrong_unflagged, accepts.decoded, accepts.sent, failures != before ? "  FAILED" : "");
    }
  }
}

// ---------------------------------------------------------------------------
// Drifting edges with jitter
// ---------------------------------------------------------------------------
// Each edge is moved at random as well, so that every sample boundary on the
// way is crossed with the edges seen on either side for a while.
static void drift_jitter(double samples, long ticks, double jitter) {
  Run run;
  run.phase = 2.5;
  run.ticks = ticks;
  run.drift = samples;
  run.edge_jitter = jitter;
  run.seed = samples > 0 ? 13 : 14;
  Transmitter tx(0x7400, run.accept_rate, run.seed);
  Result r = simulate(run, tx);
  int before = failures;
  char label[96];
  std::snprintf(label, sizeof label, "decoder_drift_jitter, drift %+.0f samples", samples);

  check(r.first_confirmed_cycle >= 0, label, "no good word");
  for (const Pulse& error : r.decode_errors) {
    if (r.first_confirmed_cycle < 0 || error.cycle <= r.first_confirmed_cycle) continue;
    char where[64];
    std::snprintf(where, sizeof where, "tick %u, reference phase %.3f samples", error.tick,
                  run.phase + run.drift * error.cycle / (20.0 * run.ticks + 200));
    check(false, label, "Section 3.1: " + std::to_string(r.errors_after_lock) +
                            " decode error pulse(s) after lock, the first in " + where);
    break;
  }
  check(r.tick_mismatches == 0, label, "Section 3.3: tick number or mark mismatches: " +
                                           std::to_string(r.tick_mismatches));
  check(r.length_errors == 0, label, "Section 3.3: ticks not 20 cycles long: " + std::to_string(r.length_errors));
  check(r.offset_changes >= 2, label, "mark offset moved only " + std::to_string(r.offset_changes) + " times");
  check(r.wrong_unflagged == 0, label, "Sections 3.2 and 9.3: unflagged records with a wrong number: " +
                                           std::to_string(r.wrong_unflagged));
  AcceptCount accepts = check_accepts(label, tx, r, r.first_checked_tick + 1, tx.first_tick + run.ticks - 8);

  std::printf("  drift %+.0f samples, edges within %.2f: %ld decode error pulse(s) after lock, %ld ticks not 20"
              " cycles, mark offset moved %ld times, %ld records wrong (%ld unflagged), %ld of %ld accepts decoded%s\n",
              samples, jitter, r.errors_after_lock, r.length_errors, r.offset_changes, r.wrong_records,
              r.wrong_unflagged, accepts.decoded, accepts.sent, failures != before ? "  FAILED" : "");
}

// ---------------------------------------------------------------------------
// Drifting edges with jitter, many seeds
// ---------------------------------------------------------------------------
// Where the samples cannot tell a width's two readings apart, the decoder may
// report a decode error and drop the accepts up to the next good word, so
// decode errors are counted here, not failed.
static void drift_jitter_seeds(const char* name, const std::vector<double>& drifts, const std::vector<double>& jitters,
                               const std::vector<int>& seeds, long ticks) {
  std::printf("%s: reference phase 2.5 samples, drifts over %ld ticks, seeds %d to %d\n", name, ticks, seeds.front(),
              seeds.back());
  for (double samples : drifts) {
    for (double jitter : jitters) {
      int failed_runs = 0;
      for (int seed : seeds) {
        Run run;
        run.phase = 2.5;
        run.ticks = ticks;
        run.drift = samples;
        run.edge_jitter = jitter;
        run.seed = seed;
        Transmitter tx(0x7400, run.accept_rate, run.seed);
        Result r = simulate(run, tx);
        int before = failures;
        char label[112];
        std::snprintf(label, sizeof label, "%s, drift %+.0f over %ld ticks, jitter %.2f, seed %d", name, samples, ticks,
                      jitter, seed);

        check(r.first_confirmed_cycle >= 0, label, "no good word");
        check(r.tick_mismatches == 0, label, "Section 3.3: tick number or mark mismatches: " +
                                                 std::to_string(r.tick_mismatches));
        check(r.length_errors == 0, label, "Sections 3.3 and 3.4: ticks not 20 cycles long: " +
                                               std::to_string(r.length_errors));
        check(r.wrong_unflagged == 0, label, "Sections 3.2 and 9.3: unflagged records with a wrong number: " +
                                                 std::to_string(r.wrong_unflagged));
        AcceptAudit audit = audit_accepts(label, run, tx, r, ticks - 8);
        if (failures != before) failed_runs++;

        std::printf("  drift %+3.0f over %ld ticks, jitter %.2f, seed %d: %ld decode error pulse(s) after lock, %ld of"
                    " %ld accepts decoded, %ld before the first good word, %ld dropped after decode errors, %ld lost,"
                    " %ld wrong, %ld ticks mismatched, %ld ticks not 20 cycles, %ld records wrong and unflagged%s\n",
                    samples, ticks, jitter, seed, r.errors_after_lock, audit.decoded, audit.sent, audit.before_word,
                    audit.dropped, audit.lost, audit.wrong, r.tick_mismatches, r.length_errors, r.wrong_unflagged,
                    failures != before ? "  FAILED" : "");
      }
      std::printf("  drift %+.0f samples over %ld ticks, jitter %.2f: %d of %zu runs failed\n", samples, ticks, jitter,
                  failed_runs, seeds.size());
    }
  }
}

// ---------------------------------------------------------------------------
// Realign on a W with both edges late
// ---------------------------------------------------------------------------
// Every edge sits on a sample boundary and is seen on the earlier sample.
// Four times the line delay rises by one sample at 10 ps per reference cycle,
// which takes 4,167 samples, and the next W is sent with both edges on the
// later sample, followed by accepts every 4 to 6 ticks. Once the marks are
// two tx cycles off, such a W realigns the decoder tick. At an odd phase its
// falling edge and the next rising edge then fall in one tx cycle, with one
// low sample between them. Both start phases are run, so both parities are
// met.
static void realign_word_mark(int start_phase) {
  const uint32_t first = 0x2400;
  const double ramp_samples = 4167;
  const long ramp_ticks = (long)std::ceil(ramp_samples / 40);
  Run run;
  run.phase = start_phase;
  run.seed = 51 + start_phase;

  // ramps, late Ws and forced accepts
  std::vector<double> ramp_starts;
  std::vector<long> late_marks;
  std::vector<uint32_t> forced;
  std::mt19937_64 random(run.seed);
  long tick = 160;
  for (int step = 0; step < 4; step++) {
    ramp_starts.push_back(40.0 * tick);
    long word = (tick + ramp_ticks + 31) / 32 * 32;
    late_marks.push_back(4 * word);
    for (long t = word + 4 + (long)(random() % 3); t <= word + 30; t += 4 + (long)(random() % 3))
      forced.push_back(first + (uint32_t)t);
    tick = word + 40;
  }
  run.ticks = tick + 64;
  run.phase_path = [=](double n) {
    double phase = start_phase;
    for (double begin : ramp_starts) phase += std::clamp((n - begin) / ramp_samples, 0.0, 1.0);
    return phase;
  };
  run.edge_shift = [=](long k, int) {
    return std::find(late_marks.begin(), late_marks.end(), k) != late_marks.end() ? 1e-3 : -1e-3;
  };

  Transmitter tx(first, run.accept_rate, run.seed);
  tx.forced_accepts = forced;
  Result r = simulate(run, tx);
  char label[64];
  std::snprintf(label, sizeof label, "decoder_realign_word_mark, phase %d", start_phase);
  std::printf("%s: line delay raised by one sample four times, Ws of ticks", label);
  for (long k : late_marks) std::printf(" %u", first + (uint32_t)(k / 4));
  std::printf(" with both edges late\n");

  check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
  if (r.errors_after_lock)
    check(false, label, "Section 3.1: " + std::to_string(r.errors_after_lock) + " decode error pulse(s) after lock");
  check(r.offset_changes >= 1, label, "no realign of the decoder tick");
  if (!r.miscounted_ticks.empty())
    check(false, label, "Section 3.3: local tick " + std::to_string(r.miscounted_ticks.front()) + " carries another"
                            " number (" + std::to_string(r.miscounted_ticks.size()) + " ticks)");
  long wrong = 0;
  for (const Record& record : r.records) {
    if (record.cycle <= r.first_confirmed_cycle || record.number == record.tick) continue;
    if (wrong++ == 0)
      check(false, label, "Section 3.3: record of tick " + std::to_string(record.tick) + " loaded with number " +
                              std::to_string(record.number) + (record.flagged ? ", flagged" : ", unflagged"));
  }
  check(r.length_errors == 0, label, "Section 3.3: ticks not 20 cycles long: " + std::to_string(r.length_errors));
  AcceptCount accepts = check_accepts(label, tx, r, r.first_checked_tick + 1, first + run.ticks - 8);
  std::printf("  mark offset moved %ld times, %ld decode error pulse(s) after lock, %zu ticks miscounted, %ld records"
              " wrong (%ld unflagged), %ld of %ld accepts decoded\n",
              r.offset_changes, r.errors_after_lock, r.miscounted_ticks.size(), wrong, r.wrong_unflagged,
              accepts.decoded, accepts.sent);
}

// ---------------------------------------------------------------------------
// Edges on the boundary at extreme shares, from reset and a lost line
// ---------------------------------------------------------------------------
// The grid is taken from the first rising edge after reset and after the
// line comes back. At these shares that edge is almost always on one side,
// and an edge on the other side comes once in 1,000 or 10,000.
static void share_extreme_restart(const std::vector<double>& shares, int seeds, long ticks) {
  std::printf("decoder_share_extreme_restart: phase 0, %d seeds of %ld ticks per share of late edges, line held low for"
              " 2 ticks at tick %ld\n", seeds, ticks, ticks / 2);
  for (size_t s = 0; s < shares.size(); s++) {
    double share = shares[s];
    int failed_runs = 0;
    for (int i = 0; i < seeds; i++) {
      Run run;
      run.phase = 0;
      run.ticks = ticks;
      run.seed = 9000 + 1000 * s + i;
      run.edge_shift = late_shares(run.seed, share, share);
      run.outage_start = 4 * (ticks / 2) + 2;
      run.outage_length = 8;
      Transmitter tx(0x0A00 + 0x0200 * i, run.accept_rate, run.seed);
      Result r = simulate(run, tx);
      int before = failures;
      char label[96];
      std::snprintf(label, sizeof label, "decoder_share_extreme_restart, share %g, seed %lu", share,
                    (unsigned long)run.seed);

      check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
      if (!r.miscounted_ticks.empty())
        check(false, label, "Section 3.3: local tick " + std::to_string(r.miscounted_ticks.front()) +
                                " does not carry its counted number");
      check(r.length_errors == 0, label, "Section 3.3: ticks not 20 cycles long: " + std::to_string(r.length_errors));
      check(r.wrong_unflagged == 0, label, "Sections 3.2 and 9.3: unflagged records with a wrong number: " +
                                               std::to_string(r.wrong_unflagged));
      AcceptAudit audit = audit_accepts(label, run, tx, r, ticks - 8);
      if (failures != before) failed_runs++;

      std::printf("  share %g seed %lu: %ld decode error pulse(s) after lock, %ld of %ld accepts decoded, %ld before the"
                  " first good word, %ld dropped after decode errors, %ld lost, %ld wrong, %zu ticks miscounted, %ld"
                  " records wrong and unflagged%s\n",
                  share, (unsigned long)run.seed, r.errors_after_lock, audit.decoded, audit.sent, audit.before_word,
                  audit.dropped, audit.lost, audit.wrong, r.miscounted_ticks.size(), r.wrong_unflagged,
                  failures != before ? "  FAILED" : "");
    }
    std::printf("  share %g: %d of %d runs failed\n", share, failed_runs, seeds);
  }
}

int main(int argc, char** argv) {
  long total = 1000000;
  int phases = 40;
  std::string only;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--ticks") && i + 1 < argc) total = std::atol(argv[++i]);
    if (!std::strcmp(argv[i], "--phases") && i + 1 < argc) phases = std::atoi(argv[++i]);
    if (!std::strcmp(argv[i], "--only") && i + 1 < argc) only = argv[++i];
  }
  if (!only.empty()) {
    if (only == "misplaced_mark") misplaced_mark_rules();
    else if (only == "word_errors") word_faults(160);
    else if (only == "missing_edge_phase0") missing_edge_phase0();
    else if (only == "phase0_jitter") phase0_jitter(false, 200);
    else if (only == "phase0_edge_runs") phase0_jitter(true, 200);
    else if (only == "boundary_share_extreme") boundary_shares("decoder_boundary_share_extreme", {0.999, 0.9999, 0.001}, 12, 3000, true);
    else if (only == "boundary_share_99") boundary_shares("decoder_boundary_share_99", {0.99}, 4, 3000);
    else if (only == "boundary_share_97") boundary_shares("decoder_boundary_share_97", {0.97}, 4, 3000);
    else if (only == "boundary_share_low") boundary_shares("decoder_boundary_share_low", {0.95, 0.90, 0.50}, 4, 3000);
    else if (only == "boundary_share_early") boundary_shares("decoder_boundary_share_early", {0.01, 0.03}, 4, 3000);
    else if (only == "boundary_share_seeds")
      boundary_shares("decoder_boundary_share_seeds", {0.01, 0.02, 0.03, 0.05, 0.10, 0.50, 0.90, 0.95, 0.97, 0.98, 0.99},
                      64, 3000);
    else if (only == "drift_jitter") {
      std::printf("decoder_drift_jitter: edges drift by 10 samples over 3000 ticks, each moved within 0.05\n");
      drift_jitter(10.0, 3000, 0.05);
      drift_jitter(-10.0, 3000, 0.05);
    }
    else if (only == "drift_jitter_seeds") {
      const std::vector<int> seeds = seed_range(1, 8);
      drift_jitter_seeds("decoder_drift_jitter_seeds", {10.0, 3.0, -10.0}, {0.02, 0.05, 0.2}, seeds, 3000);
      // At the rate of the phase sweep the jitter stays within the pulse-width
      // error of 0.5 ns (I/O timing, Section 3), 0.06 sample either way per edge.
      drift_jitter_seeds("decoder_drift_jitter_seeds", {10.0, -10.0}, {0.02, 0.05, 0.06}, seeds, 600);
    }
    else if (only == "drift_jitter_realign")
      drift_jitter_seeds("decoder_drift_jitter_realign", {10.0, 3.0, -3.0, -10.0}, {0.02, 0.05, 0.2},
                         seed_range(101, 164), 3000);
    else if (only == "realign_word_mark") {
      realign_word_mark(0);
      realign_word_mark(1);
    }
    else if (only == "share_extreme_restart") share_extreme_restart({0.999, 0.9999, 0.001, 0.0001}, 64, 3000);
    else std::printf("decoder: unknown case %s\n", only.c_str()), failures++;
    std::printf("decoder %s: %s (%d failure%s)\n", only.c_str(), failures ? "FAIL" : "PASS", failures,
                failures == 1 ? "" : "s");
    return failures ? 1 : 0;
  }
  sweep(total, phases);
  sweep(100000, 40, 0.5);
  drift(10.0, 3000);
  drift(-10.0, 3000);
  bit_error(true);
  bit_error(false);
  outage();
  for (int trail = 3; trail <= 5; trail++) slip(trail, 8);
  misplaced_mark();
  boundary_missing_rise(0.9, 0.5, 8);
  boundary_missing_rise(0.5, 0.5, 8);
  boundary_late_rises(0.995, 3000);
  std::printf("decoder: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
