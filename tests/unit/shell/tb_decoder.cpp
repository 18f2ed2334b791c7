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
  auto level = [&](long n) -> int {
    double t = n - phase_at(n);
    if (t < 0) return 0;
    long k = (long)std::floor(t / 10.0);
    int width = tx.width(k);
    if (run.outage_start >= 0 && k >= run.outage_start && k < run.outage_start + run.outage_length)
      return 0;
    return (t - 10.0 * k) < width ? 1 : 0;
  };

  top->clock = 0;
  top->reset = 1;
  top->ref_samples = 0;
  top->eval();

  long last_start = -1;
  std::map<long, uint32_t> mark_input_cycle;  // tx cycle holding the mark's rising sample
  size_t marks_seen = 0;
  bool confirmed_once = false;

  for (long c = 0; c < cycles; c++) {
    if (c == 8) top->reset = 0;
    top->ref_samples = (level(2 * c) << 1) | level(2 * c + 1);
    top->clock = 1;
    top->eval();

    // marks generated so far, located on tx cycles
    while (marks_seen < tx.mark_cycles.size()) {
      double rise = tx.mark_cycles[marks_seen] * 10.0;
      rise += phase_at(rise + run.phase);
      long sample = (long)std::ceil(rise);
      mark_input_cycle[sample / 2] = tx.mark_ticks[marks_seen];
      marks_seen++;
    }

    if (top->accept) result.accepts.push_back({top->accept_tick, top->accept_event});
    if (top->word_good) {
      if ((int)top->tick_phase > result.latest_word_phase) result.latest_word_phase = top->tick_phase;
      if ((int)top->tick_phase < result.earliest_word_phase) result.earliest_word_phase = top->tick_phase;
    }
    if (top->command_valid) result.commands.push_back({top->command, top->argument});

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
          if (result.tick_mismatches < 4)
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
static void sweep(long total_ticks, int phases) {
  long ticks = total_ticks / phases;
  long accepts = 0, commands = 0;
  std::printf("phase sweep: %d phases over one reference period, %ld ticks each\n", phases, ticks);
  for (int p = 0; p < phases; p++) {
    Run run;
    run.phase = 10.0 * p / phases;
    run.ticks = ticks;
    run.seed = 100 + p;
    Transmitter tx(0x1230 + 97 * p, run.accept_rate, run.seed);
    Result r = simulate(run, tx);
    int before = failures;

    char label[64];
    std::snprintf(label, sizeof label, "phase %.3f samples", run.phase);
    check(r.first_confirmed_cycle >= 0 && r.first_confirmed_cycle < 20 * 80, label, "no good word within 80 ticks");
    check(r.errors_after_lock == 0, label, "decode errors after lock: " + std::to_string(r.errors_after_lock));
    check(r.tick_mismatches == 0, label, "tick number or mark mismatches: " + std::to_string(r.tick_mismatches));
    check(r.length_errors == 0, label, "ticks not 20 cycles long: " + std::to_string(r.length_errors));
    check(r.offset_changes == 0, label, "tick offset moved: " + std::to_string(r.offset_changes));
    check(r.unconfirmed_after_lock == 0, label, "unconfirmed ticks after lock: " + std::to_string(r.unconfirmed_after_lock));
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
  std::printf("  %ld decode error pulse(s), ticks kept 20 cycles\n", r.errors_after_lock);
}

int main(int argc, char** argv) {
  long total = 1000000;
  int phases = 40;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--ticks") && i + 1 < argc) total = std::atol(argv[++i]);
    if (!std::strcmp(argv[i], "--phases") && i + 1 < argc) phases = std::atoi(argv[++i]);
  }
  sweep(total, phases);
  drift(10.0, 3000);
  drift(-10.0, 3000);
  bit_error(true);
  bit_error(false);
  outage();
  std::printf("decoder: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
