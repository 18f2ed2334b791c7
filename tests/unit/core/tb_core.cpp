// =============================================================================
// tb_core.cpp : segment and reducer arrays against the reference
// =============================================================================

#include <verilated.h>

#include <algorithm>
#include <cstdio>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_core.h"
#include "reference.h"
#include "tsf_model.h"

using namespace reference;

namespace {

struct Drive {
  bool reset = false, table_access = false, config_write = false, config_read = false;
  uint32_t address = 0, data = 0;
  bool door_flip = false, door_calibration = false;
  int door_copy = 0, door_bit = 0;
  uint32_t door_address = 0;
};

// Host side of the configuration bus, as the host bridge drives it: one
// strobe, then address and data held until config_done.
class Host {
 public:
  using Answer = std::function<void(int status, uint32_t data, long cycles)>;
  using Action = std::function<void(Drive&)>;

  void access(bool write, uint32_t address, uint32_t data, Answer answer) {
    steps_.push_back({Step::ACCESS, write, address, data, 0, std::move(answer), nullptr});
  }
  void pause(long cycles) { steps_.push_back({Step::PAUSE, false, 0, 0, cycles, nullptr, nullptr}); }
  void align(int cycle) { steps_.push_back({Step::ALIGN, false, 0, 0, cycle, nullptr, nullptr}); }
  void act(Action action) { steps_.push_back({Step::ACT, false, 0, 0, 0, nullptr, std::move(action)}); }
  void problem(const std::string& text) {
    if (problems_.empty()) problems_ = text;
  }

  // table access through the force input for the given number of cycles
  void force(long cycles) { act([this, cycles](Drive&) { force_left_ = cycles; }); }

  void drive(const Vtb_core& top, int cycle, Drive& d) {
    if (force_left_ > 0) force_left_--;
    d.table_access = force_left_ > 0;
    d.address = address_;
    d.data = data_;
    if (waiting_) {
      waited_++;
      if (!top.config_done) return;
      waiting_ = false;
      answers_++;
      const Step step = steps_.front();
      steps_.pop_front();
      if (step.answer) step.answer(top.config_status, top.config_read_data, waited_);
    }
    while (!steps_.empty()) {
      Step& step = steps_.front();
      if (step.kind == Step::ACT) {
        step.action(d);
        steps_.pop_front();
        continue;
      }
      if (step.kind == Step::PAUSE) {
        if (step.cycles-- > 0) return;
        steps_.pop_front();
        continue;
      }
      if (step.kind == Step::ALIGN) {
        if (cycle != step.cycles) return;
        steps_.pop_front();
        continue;
      }
      address_ = d.address = step.address;
      data_ = d.data = step.data;
      d.config_write = step.write;
      d.config_read = !step.write;
      waiting_ = true;
      waited_ = 0;
      return;
    }
  }

  void note(const std::string& text) { notes_ += (notes_.empty() ? "" : ", ") + text; }
  bool done() const { return steps_.empty() && !waiting_; }
  const std::string& problems() const { return problems_; }
  std::string summary() const { return std::to_string(answers_) + " answers checked; " + notes_; }

 private:
  struct Step {
    enum Kind { ACCESS, PAUSE, ALIGN, ACT } kind;
    bool write;
    uint32_t address, data;
    long cycles;
    Answer answer;
    Action action;
  };
  std::deque<Step> steps_;
  bool waiting_ = false;
  long waited_ = 0, force_left_ = 0;
  uint32_t address_ = 0, data_ = 0;
  long answers_ = 0;
  std::string problems_, notes_;
};

struct Scenario {
  std::string name;
  long ticks;
  std::function<uint16_t(long sampled, int engine)> pattern;
  std::function<void(long tick, int cycle, Drive&)> control;
  std::function<std::string(const Engines&, const Reducers&)> expect;
  std::shared_ptr<Host> host = nullptr;
};

// ---------------------------------------------------------------------------
// Pattern pools
// ---------------------------------------------------------------------------
struct Pools {
  std::vector<uint16_t> by_weight[4];
  std::vector<uint16_t> single_half[2];

  Pools(const std::vector<int>& weight, const std::vector<int>& calibration) {
    for (int p = 1; p < 65536; p++) {
      if (!trigger_of(static_cast<uint16_t>(p))) continue;
      by_weight[weight[p]].push_back(static_cast<uint16_t>(p));
      const int t0 = (calibration[p] >> 2) & 7;
      if (weight[p] == 3 && (calibration[p] & 3) == 0) single_half[t0 & 1].push_back(static_cast<uint16_t>(p));
    }
  }
};

// Per-engine bursts of triggered patterns over three ticks, with noise.
class Traffic {
 public:
  Traffic(const Pools& pools, unsigned seed, double burst, double noise)
      : pools_(pools), random_(seed), burst_(burst), noise_(noise), left_(E, 0) {}

  uint16_t operator()(long, int engine) {
    std::uniform_real_distribution<double> uniform(0.0, 1.0);
    if (left_[engine] == 0 && uniform(random_) < burst_) left_[engine] = 3;
    if (left_[engine] > 0) {
      left_[engine]--;
      const auto& pool = pools_.by_weight[std::uniform_int_distribution<int>(0, 3)(random_)];
      return pool[std::uniform_int_distribution<size_t>(0, pool.size() - 1)(random_)];
    }
    if (uniform(random_) < noise_) return static_cast<uint16_t>(random_());
    return 0;
  }

 private:
  const Pools& pools_;
  std::mt19937 random_;
  double burst_, noise_;
  std::vector<int> left_;
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
class Bench {
 public:
  Bench(const std::vector<int>& weight, const std::vector<int>& calibration)
      : weight_(weight), calibration_(calibration) {}

  bool run(const Scenario& scenario) {
    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->errorLimit(1000000);
    auto top = std::make_unique<Vtb_core>(context.get());
    Engines engines(weight_, calibration_);
    Reducers reducers;

    long mismatches = 0;
    std::vector<uint16_t> pattern(E, 0);
    long split_even = 0, split_odd = 0;
    for (long tick = 0; tick < scenario.ticks; tick++) {
      for (int e = 0; e < E; e++) pattern[e] = tick >= 6 ? scenario.pattern(tick - 6, e) : 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) {
        Drive drive;
        if (scenario.control) scenario.control(tick, cycle, drive);
        if (scenario.host) scenario.host->drive(*top, cycle, drive);
        top->clk = 0;
        top->reset = drive.reset;
        top->board_reset = tick < 2;
        top->tick_start = cycle == 0;
        top->tick_cycle = cycle;
        top->local_tick = tick & 0xFFFF;
        top->table_access_force = drive.table_access;
        top->config_write = drive.config_write;
        top->config_read = drive.config_read;
        top->config_address = drive.address;
        top->config_data = drive.data;
        top->door_flip = drive.door_flip;
        top->door_calibration = drive.door_calibration;
        top->door_copy = drive.door_copy;
        top->door_address = drive.door_address;
        top->door_bit = drive.door_bit;
        for (int e = 0; e < E; e++) top->pattern[e] = pattern[e];
        top->eval();

        if (tick > 2) mismatches += compare(*top, engines, reducers, tick, cycle, mismatches);
        if (cycle == 0) {
          const uint32_t even = top->linker_occupancy & 0xFFFFFFFFu;
          const uint32_t odd = top->linker_occupancy >> 32;
          if (even & ~odd) split_even++;
          if (odd & ~even) split_odd++;
        }

        reducers.edge(cycle, drive.reset, engines.output);
        engines.edge(tick, cycle, drive.reset, top->table_access, drive.config_write, drive.address,
                     drive.data, pattern);
        top->clk = 1;
        top->eval();
      }
    }
    top->final();

    std::string problem;
    if (mismatches) problem = std::to_string(mismatches) + " mismatches";
    if (context->errorCount()) problem += " " + std::to_string(context->errorCount()) + " RTL assertion errors";
    if (problem.empty() && scenario.host && !scenario.host->problems().empty())
      problem = scenario.host->problems();
    if (problem.empty() && scenario.host && !scenario.host->done()) problem = "host requests left unfinished";
    if (problem.empty() && scenario.expect) problem = scenario.expect(engines, reducers);
    if (problem.empty() && AXIAL && reducers.momentum_words == 0) problem = "no momentum word";
    if (problem.empty() && scenario.name.find("half_ticks") != std::string::npos && (!split_even || !split_odd))
      problem = "no tick with a single occupied half (" + std::to_string(split_even) + " even, " +
                std::to_string(split_odd) + " odd)";
    if (scenario.host) std::printf("  %s: %s\n", scenario.name.c_str(), scenario.host->summary().c_str());
    std::printf("%s: %s (%ld applied, %ld dropped, %ld occupied half ticks, %ld split ticks, %ld momentum words)%s%s\n",
                problem.empty() ? "PASS" : "FAIL", scenario.name.c_str(), engines.applied, engines.dropped,
                reducers.occupied_halves, reducers.split_ticks, reducers.momentum_words,
                problem.empty() ? "" : ": ", problem.c_str());
    std::fflush(stdout);
    return problem.empty();
  }

 private:
  const std::vector<int>& weight_;
  const std::vector<int>& calibration_;

  static long compare(const Vtb_core& top, const Engines& engines, const Reducers& reducers, long tick, int cycle,
                      long earlier) {
    long errors = 0;
    auto report = [&](const char* what, int index, long got, long want) {
      if (earlier + errors < 12)
        std::printf("  tick %ld cycle %d: %s[%d] = %lx, expected %lx\n", tick, cycle, what, index, got, want);
      errors++;
    };
    for (int e = 0; e < E; e++)
      for (int half = 0; half < 2; half++) {
        if (top.aligned_weight[e][half] != engines.output[e].weight[half])
          report(half ? "weight_odd" : "weight_even", e, top.aligned_weight[e][half], engines.output[e].weight[half]);
        if (top.aligned_position[e][half] != engines.output[e].position[half])
          report(half ? "position_odd" : "position_even", e, top.aligned_position[e][half],
                 engines.output[e].position[half]);
      }
    if (top.table_flag != engines.table_flag) report("table_flag", 0, top.table_flag, engines.table_flag);
    for (int e = 0; e < E; e++) {
      const int flag = (top.emit[e / 32] >> (e % 32)) & 1;
      const int offset = (top.emit_offset[e / 16] >> (2 * (e % 16))) & 3;
      if (flag != engines.emit[e]) report("emit", e, flag, engines.emit[e]);
      if (flag && engines.emit[e] && offset != engines.emit_offset[e])
        report("emit_offset", e, offset, engines.emit_offset[e]);
    }
    for (int half = 0; half < 2; half++) {
      const uint32_t got = static_cast<uint32_t>(top.linker_occupancy >> (32 * half));
      if (got != reducers.occupancy[half]) report("linker_occupancy", half, got, reducers.occupancy[half]);
    }
    for (int j = 0; j < SUPERCELLS; j++)
      if (top.momentum_word[j] != reducers.momentum[j]) report("momentum_word", j, top.momentum_word[j], reducers.momentum[j]);
    return errors;
  }
};

// ---------------------------------------------------------------------------
// Scenarios
// ---------------------------------------------------------------------------
std::vector<int> slot_edge_engines() {
  std::vector<int> list;
  for (int k = 0; 30 * k < E; k++) {
    const int last = std::min(30 * k + 29, E - 1);
    for (int e : {30 * k, 30 * k + 1, last - 1, last})
      if (e < E && (list.empty() || list.back() != e)) list.push_back(e);
  }
  return list;
}

// ---------------------------------------------------------------------------
// Table readback
// ---------------------------------------------------------------------------
// Host script of the readback scenario. Every copy's CRC is compared with the
// model's CRC of the table that copy should hold.
std::shared_ptr<Host> readback_script(const std::vector<int>& weight, const std::vector<int>& calibration) {
  constexpr uint32_t CORE_STATUS = 0x30000, CORE_CONTROL = 0x30001, TABLE_IGNORED = 0x30008;
  constexpr uint32_t CRC_START = 0x30020, CRC_STATUS = 0x30021, WEIGHT_CRC = 0x30040, CALIBRATION_CRC = 0x30060;
  constexpr int OK = 0, BAD_ADDRESS = 1, IGNORED = 2;
  constexpr int COPIES = (E + 29) / 30, CALIBRATION_COPIES = 2;
  constexpr uint32_t COUNTS = (CALIBRATION_COPIES << 12) | (COPIES << 8);
  constexpr long READBACK = 65536;

  struct State {
    std::vector<std::vector<uint16_t>> weight, calibration;
    std::vector<uint32_t> baseline;
  };
  auto host = std::make_shared<Host>();
  auto state = std::make_shared<State>();
  Host* h = host.get();
  state->weight.assign(COPIES, std::vector<uint16_t>(weight.begin(), weight.end()));
  state->calibration.assign(CALIBRATION_COPIES, std::vector<uint16_t>(calibration.begin(), calibration.end()));

  auto hex = [](uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return std::string(text);
  };
  auto expect = [h, hex](const std::string& what, int status, long data, long most_cycles = 10) {
    return [h, hex, what, status, data, most_cycles](int got_status, uint32_t got_data, long cycles) {
      if (got_status != status)
        h->problem(what + ": status " + std::to_string(got_status) + ", expected " + std::to_string(status));
      else if (data >= 0 && got_data != static_cast<uint32_t>(data))
        h->problem(what + ": read " + hex(got_data) + ", expected " + hex(static_cast<uint32_t>(data)));
      else if (cycles > most_cycles)
        h->problem(what + ": answered after " + std::to_string(cycles) + " cycles");
    };
  };
  auto crc_start = [h, expect]() {
    h->access(true, CRC_START, 1, [h](int status, uint32_t, long cycles) {
      h->note("CRC_START answered after " + std::to_string(cycles) + " cycles");
      if (status != OK) h->problem("CRC_START: status " + std::to_string(status));
      if (cycles < READBACK || cycles > READBACK + 2 * CYCLES + 40)
        h->problem("CRC_START answered after " + std::to_string(cycles) + " cycles");
    });
    h->access(false, CRC_STATUS, 0, expect("CRC_STATUS after readback", OK, COUNTS | 1));
  };
  // every CRC word against the model; changed lists the copies that must
  // differ from the baseline (weight copies, then calibration copies), and
  // rebase makes this readback the new baseline
  std::vector<int> every_copy;
  for (int c = 0; c < COPIES + CALIBRATION_COPIES; c++) every_copy.push_back(c);
  auto check_crcs = [h, state, hex](const std::string& when, std::vector<int> changed, bool rebase = false) {
    for (int c = 0; c < COPIES + CALIBRATION_COPIES; c++) {
      const bool is_weight = c < COPIES;
      const int copy = is_weight ? c : c - COPIES;
      const uint32_t address = is_weight ? WEIGHT_CRC + copy : CALIBRATION_CRC + copy;
      const std::string name = when + (is_weight ? ": WEIGHT_CRC_" : ": CALIBRATION_CRC_") + std::to_string(copy);
      const bool moved = std::find(changed.begin(), changed.end(), c) != changed.end();
      h->access(false, address, 0, [h, state, hex, c, is_weight, copy, name, moved, rebase](int status, uint32_t data,
                                                                                          long) {
        const uint32_t want = is_weight ? tsf::table_crc(state->weight[copy], 2)
                                        : tsf::table_crc(state->calibration[copy], 9);
        if (status != OK) h->problem(name + ": status " + std::to_string(status));
        else if (data != want) h->problem(name + " = " + hex(data) + ", model " + hex(want));
        if (state->baseline.size() < static_cast<size_t>(COPIES + CALIBRATION_COPIES)) {
          state->baseline.push_back(data);
          return;
        }
        if ((data != state->baseline[c]) != moved) h->problem(name + (moved ? " did not change" : " changed"));
        if (rebase) state->baseline[c] = data;
      });
    }
  };
  auto flip = [h, state](bool is_calibration, int copy, uint32_t address, int bit) {
    h->act([=](Drive& d) {
      d.door_flip = true;
      d.door_calibration = is_calibration;
      d.door_copy = copy;
      d.door_address = address;
      d.door_bit = bit;
      auto& table = is_calibration ? state->calibration[copy] : state->weight[copy];
      table[address] = static_cast<uint16_t>(table[address] ^ (1u << bit));
    });
    h->pause(1);
  };
  auto write_table = [h, state, expect](bool is_calibration, uint32_t address, uint16_t value) {
    h->act([=](Drive&) {
      for (auto& table : is_calibration ? state->calibration : state->weight) table[address] = value;
    });
    h->access(true, (is_calibration ? 0x20000u : 0x10000u) | address, value,
              expect(std::string(is_calibration ? "calibration" : "weight") + " write", OK, 0));
  };

  // after reset: no readback yet, unlisted copies unmapped
  h->pause(3 * CYCLES);
  h->access(false, CRC_STATUS, 0, expect("CRC_STATUS after reset", OK, COUNTS));
  h->access(false, WEIGHT_CRC, 0, expect("WEIGHT_CRC_0 after reset", OK, 0));
  h->access(false, CALIBRATION_CRC + 1, 0, expect("CALIBRATION_CRC_1 after reset", OK, 0));
  h->access(false, WEIGHT_CRC + COPIES, 0, expect("WEIGHT_CRC past the copies", BAD_ADDRESS, 0));
  h->access(false, CALIBRATION_CRC + 2, 0, expect("CALIBRATION_CRC_2", BAD_ADDRESS, 0));

  // outside table access
  h->access(true, CRC_START, 1, expect("CRC_START outside table access", IGNORED, 0));
  h->access(false, TABLE_IGNORED, 0, expect("TABLE_IGNORED", OK, 1));

  // readback under the force input, started in mid-tick while slots run
  h->align(2);
  h->force(READBACK + 4 * CYCLES + 100);
  h->pause(1);
  crc_start();
  check_crcs("initial", {}, true);

  // table access ends during the readback (simulation force only)
  h->force(3000);
  h->pause(2 * CYCLES);
  h->access(true, CRC_START, 1, expect("CRC_START cut short", OK, 0, 3100));
  h->access(false, CRC_STATUS, 0, expect("CRC_STATUS after a cut readback", OK, COUNTS));
  h->access(false, WEIGHT_CRC, 0, expect("WEIGHT_CRC_0 after a cut readback", OK, 0));

  // full readbacks through CORE_CONTROL
  h->access(true, CORE_CONTROL, 1, expect("CORE_CONTROL set", OK, 0));
  h->pause(2 * CYCLES);
  h->access(false, CORE_STATUS, 0, [h](int status, uint32_t data, long) {
    if (status != OK || !(data & 2)) h->problem("table access not active");
  });
  const uint32_t weight_words[] = {0x0000, 0x1FFF, 0x2000, 0x8123, 0xFFFF};
  const uint32_t calibration_words[] = {0x0000, 0x07FF, 0x0800, 0x9ABC, 0xFFFF};
  for (uint32_t address : weight_words) write_table(false, address, static_cast<uint16_t>((weight[address] + 1) & 3));
  for (uint32_t address : calibration_words)
    write_table(true, address, static_cast<uint16_t>(calibration[address] ^ 0x155));
  crc_start();
  check_crcs("written", every_copy, true);

  // one flipped weight bit in the last weight copy
  flip(false, COPIES - 1, 0x4567, 1);
  crc_start();
  check_crcs("weight corrupted", {COPIES - 1});

  // weight repaired, one flipped calibration bit in copy 1
  flip(false, COPIES - 1, 0x4567, 1);
  flip(true, 1, 0xC0DE, 4);
  crc_start();
  check_crcs("calibration corrupted", {COPIES + 1});

  // a table write repairs every copy
  write_table(true, 0xC0DE, static_cast<uint16_t>(calibration[0xC0DE]));
  crc_start();
  check_crcs("repaired", {});

  h->access(true, CORE_CONTROL, 0, expect("CORE_CONTROL cleared", OK, 0));
  return host;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const std::string tables = argc > 1 ? argv[1] : "tables";
  const auto weight = read_table(tables + "/weight.mem", 1);
  const auto calibration = read_table(tables + "/calibration.mem", 3);
  const Pools pools(weight, calibration);
  Bench bench(weight, calibration);
  const std::string image = std::string(AXIAL ? "axial" : "stereo") + (TB_EXTRA_GROUPS ? "_later" : "");
  int failed = 0;

  // random traffic
  {
    auto traffic = std::make_shared<Traffic>(pools, 11, 0.06, 0.03);
    Scenario s{image + "/traffic", 500, [traffic](long S, int e) { return (*traffic)(S, e); },
               [](long tick, int, Drive& d) { d.reset = tick < 2; },
               [](const Engines& m, const Reducers& r) -> std::string {
                 return m.applied > 500 && r.occupied_halves > 500 ? "" : "too little activity";
               }};
    failed += !bench.run(s);
  }

  // dense traffic, many replacements in the alignment registers
  {
    auto traffic = std::make_shared<Traffic>(pools, 23, 0.35, 0.1);
    Scenario s{image + "/dense", 300, [traffic](long S, int e) { return (*traffic)(S, e); },
               [](long tick, int, Drive& d) { d.reset = tick < 2; }, nullptr};
    failed += !bench.run(s);
  }

  // last and first slots of every copy, windows closing in all three residues
  {
    const auto engines = slot_edge_engines();
    std::vector<bool> selected(E, false);
    for (int e : engines) selected[e] = true;
    auto random = std::make_shared<std::mt19937>(5);
    Scenario s{image + "/last_slots", 400,
               [&pools, selected, random](long S, int e) -> uint16_t {
                 if (!selected[e] || S < 20) return 0;
                 const long phase = (S + e) % 7;
                 if (phase > 2) return 0;
                 const auto& pool = pools.by_weight[1 + phase];
                 return pool[(*random)() % pool.size()];
               },
               [](long tick, int, Drive& d) { d.reset = tick < 2; },
               [engines](const Engines& m, const Reducers&) -> std::string {
                 for (int e : engines)
                   if (m.applied_by_engine[e] < 9) return "engine " + std::to_string(e) + " applied too few segments";
                 return "";
               }};
    failed += !bench.run(s);
  }

  // single-half segments: odd and even T0 give different linker maps
  {
    auto random = std::make_shared<std::mt19937>(7);
    Scenario s{image + "/half_ticks", 400,
               [&pools, random](long S, int e) -> uint16_t {
                 const int group = e % G;
                 if (S < 20 || first_group(8 * group / G) != group || (S + e) % 17 != 0) return 0;
                 const auto& pool = pools.single_half[(S / 17 + e) & 1];
                 return pool[(*random)() % pool.size()];
               },
               [](long tick, int, Drive& d) { d.reset = tick < 2; },
               [](const Engines& m, const Reducers& r) -> std::string {
                 return m.applied > 20 && r.split_ticks > 20 ? "" : "too few single-half ticks";
               }};
    failed += !bench.run(s);
  }

  // table access windows at random cycles with writes to both tables
  {
    auto traffic = std::make_shared<Traffic>(pools, 31, 0.08, 0.03);
    auto random = std::make_shared<std::mt19937>(17);
    auto windows = std::make_shared<std::vector<std::pair<long, long>>>();
    for (long start = 40; start < 560; start += 23 + (*random)() % 30) {
      const long from = start * CYCLES + (*random)() % CYCLES;
      windows->push_back({from, from + 1 + (*random)() % 40});
    }
    Scenario s{image + "/table_access", 600, [traffic](long S, int e) { return (*traffic)(S, e); },
               [&pools, random, windows](long tick, int cycle, Drive& d) {
                 d.reset = tick < 2;
                 const long now = tick * CYCLES + cycle;
                 bool access = false;
                 for (auto [from, to] : *windows) access = access || (now >= from && now < to);
                 d.table_access = access;
                 if ((*random)() % 3 == 0) {
                   const bool weight_space = (*random)() % 2;
                   const auto& pool = pools.by_weight[(*random)() % 4];
                   const uint16_t entry = (*random)() % 2 ? pool[(*random)() % pool.size()]
                                                          : static_cast<uint16_t>((*random)());
                   d.config_write = true;
                   d.address = ((weight_space ? 1u : 2u) << 16) | entry;
                   d.data = (*random)();
                 }
               },
               [](const Engines& m, const Reducers&) -> std::string {
                 return m.dropped > 0 && m.applied > 300 ? "" : "no segment dropped by table access";
               }};
    failed += !bench.run(s);
  }

  // resets in mid-traffic on assorted cycles
  {
    auto traffic = std::make_shared<Traffic>(pools, 41, 0.08, 0.03);
    const std::vector<std::pair<long, long>> resets = {
        {0, 30},  {100 * CYCLES + 3, 100 * CYCLES + 10}, {150 * CYCLES + 14, 151 * CYCLES + 3},
        {200 * CYCLES + 1, 200 * CYCLES + 2}, {230 * CYCLES + 2, 230 * CYCLES + 3},
        {260 * CYCLES + 14, 260 * CYCLES + 15}, {300 * CYCLES, 305 * CYCLES + 7},
        {340 * CYCLES + 12, 340 * CYCLES + 13}, {380 * CYCLES + 11, 380 * CYCLES + 12}};
    Scenario s{image + "/reset", 450, [traffic](long S, int e) { return (*traffic)(S, e); },
               [resets](long tick, int cycle, Drive& d) {
                 const long now = tick * CYCLES + cycle;
                 for (auto [from, to] : resets) d.reset = d.reset || (now >= from && now < to);
               },
               nullptr};
    failed += !bench.run(s);
  }

  // table readback of every copy, with corrupted words, then lookups again
  {
    auto traffic = std::make_shared<Traffic>(pools, 53, 0.06, 0.03);
    Scenario s{image + "/readback", 22600, [traffic](long S, int e) { return (*traffic)(S, e); },
               [](long tick, int, Drive& d) { d.reset = tick < 2; },
               [](const Engines& m, const Reducers&) -> std::string {
                 return m.applied > 300 ? "" : "too little activity";
               },
               readback_script(weight, calibration)};
    failed += !bench.run(s);
  }

  return failed ? 1 : 0;
}
