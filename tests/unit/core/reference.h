// =============================================================================
// reference.h : tick-level reference of the segment engines and reducers
// =============================================================================

#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <stdexcept>
#include <string>
#include <vector>

#ifndef TB_AXIAL
#define TB_AXIAL 0
#endif
#ifndef TB_EXTRA_GROUPS
#define TB_EXTRA_GROUPS 0
#endif

namespace reference {

constexpr int CYCLES = 15;
constexpr bool AXIAL = TB_AXIAL != 0;
constexpr int G = AXIAL ? 30 : 34 + TB_EXTRA_GROUPS;
constexpr int E = 4 * G;
constexpr int SUPERCELLS = 32;

// ---------------------------------------------------------------------------
// Tables and pattern helpers
// ---------------------------------------------------------------------------
inline std::vector<int> read_table(const std::string& path, int digits) {
  std::ifstream file(path);
  if (!file) throw std::runtime_error("cannot open " + path);
  std::vector<int> words;
  std::string line;
  while (std::getline(file, line)) {
    if (static_cast<int>(line.size()) != digits) throw std::runtime_error("bad line in " + path);
    words.push_back(std::stoi(line, nullptr, 16));
  }
  if (words.size() != 65536) throw std::runtime_error("wrong line count in " + path);
  return words;
}

inline bool trigger_of(uint16_t pattern) {
  auto hit = [&](std::initializer_list<int> cells) {
    for (int cell : cells)
      if ((pattern >> (2 * cell)) & 3) return 1;
    return 0;
  };
  return hit({0, 3, 7}) + hit({1, 5}) + hit({4}) + hit({2, 6}) >= 3;
}

inline int first_group(int supercell) { return (supercell * G + 7) / 8; }

// ---------------------------------------------------------------------------
// Segment engines (Sections 6 and 7)
// ---------------------------------------------------------------------------
// The model steps once per core edge so that resets and table access can be
// placed on any cycle. Everything else happens at the tick edge, written as
// the specification's pseudo-code in absolute tick numbers.
class Engines {
 public:
  struct Output {
    int weight[2] = {0, 0};
    int position[2] = {0, 0};
  };

  std::vector<int> weight_table, calibration_table;
  std::vector<Output> output = std::vector<Output>(E);
  std::vector<int> emit = std::vector<int>(E, 0), emit_offset = std::vector<int>(E, 0);
  bool table_flag = false;
  long applied = 0, dropped = 0, emitted = 0;
  std::vector<long> applied_by_engine = std::vector<long>(E, 0);

  Engines(std::vector<int> weights, std::vector<int> words)
      : weight_table(std::move(weights)), calibration_table(std::move(words)) {}

  // One core edge: tick and cycle name the cycle that the edge ends.
  void edge(long tick, int cycle, bool reset, bool table_access, bool config_write,
            uint32_t config_address, uint32_t config_data, const std::vector<uint16_t>& pattern) {
    // Table access of tick X is table_access in cycle 1 of X. It governs the
    // edges from cycle 2 of X to cycle 1 of X + 1, which take writes and drop
    // slot reads. The decisions reach the engines through two register stages.
    const bool zero = weight_zero_[1], drop = calibration_drop_[1];
    const int history = history_;
    const bool governing = cycle == 1 ? table_access : (history & 1) != 0;
    weight_zero_[1] = weight_zero_[0];
    calibration_drop_[1] = calibration_drop_[0];
    weight_zero_[0] = (history & 3) != 0;
    calibration_drop_[0] = history != 0;
    if (reset) {
      history_ = 0;
      table_flag = false;
    } else {
      if (cycle == 1) history_ = ((history_ << 1) | table_access) & 0xF;
      if (cycle == 14) table_flag = (history & 3) != 0;
    }

    if (config_write && governing && !reset) {
      const int space = (config_address >> 16) & 0xF;
      const int entry = config_address & 0xFFFF;
      if (space == 1) weight_table[entry] = config_data & 3;
      if (space == 2) calibration_table[entry] = config_data & 0x1FF;
    }

    // The calibration word of a segment closed at S is read from the table as it
    // stands in cycle 1 of S + 8, before any write of a later tick can land.
    if (cycle == 1)
      for (auto& [apply, segments] : pending_)
        for (Segment& segment : segments)
          if (segment.word < 0) segment.word = calibration_table[segment.pattern];

    // The lookup of P(S) is taken from the table as it stands at the end of tick S + 6.
    if (cycle == 14) {
      auto& weights = lookup_[tick - 6];
      weights.resize(E);
      for (int e = 0; e < E; e++) weights[e] = weight_table[pattern[e]];
    }

    if (reset) {
      for (auto& engine : engines_) {
        engine.active = false;
        engine.trigger = false;
        engine.valid = false;
      }
      for (auto& out : output) out = Output{};
      for (auto& flag : emit) flag = 0;
      pending_.clear();
      if (cycle == 14) take_patterns(pattern, false);
    } else if (cycle == 14) {
      tick_edge(tick + 1, zero, drop);
      take_patterns(pattern, true);
    }
    lookup_.erase(tick - 12);
  }

 private:
  struct State {
    bool active = false;
    int age = 0, best_weight = 0, best_offset = 0;
    uint16_t best_pattern = 0;
    long start = 0;
    uint16_t pattern = 0;
    bool trigger = false;
    bool valid = false;
    int weight = 0, position = 0;
    long first = 0, last = 0;
  };
  struct Segment {
    int engine, weight, word;
    uint16_t pattern;
    long best_tick;
  };

  std::vector<State> engines_ = std::vector<State>(E);
  std::map<long, std::vector<int>> lookup_;
  std::map<long, std::vector<Segment>> pending_;
  bool weight_zero_[2] = {false, false}, calibration_drop_[2] = {false, false};
  int history_ = 0;

  void take_patterns(const std::vector<uint16_t>& pattern, bool live) {
    for (int e = 0; e < E; e++) {
      engines_[e].pattern = pattern[e];
      engines_[e].trigger = live && trigger_of(pattern[e]);
    }
  }

  // Edge that starts local tick L.
  void tick_edge(long L, bool zero, bool drop) {
    const long read = 2 * (L - 20);
    for (int e = 0; e < E; e++) {
      State& s = engines_[e];
      for (int half = 0; half < 2; half++) {
        const long h = read + half;
        const bool present = s.valid && s.first <= h && h <= s.last;
        output[e].weight[half] = present ? s.weight : 0;
        output[e].position[half] = present ? s.position : 0;
      }
    }

    // window step of sampled tick S = L - 8
    const long S = L - 8;
    auto found = lookup_.find(S);
    for (int e = 0; e < E; e++) {
      emit[e] = 0;
      State& s = engines_[e];
      const int weight = zero || found == lookup_.end() ? 0 : found->second[e];
      if (!s.active) {
        if (s.trigger) {
          s.active = true;
          s.age = 0;
          s.start = S;
          s.best_weight = weight;
          s.best_pattern = s.pattern;
          s.best_offset = 0;
        }
      } else {
        s.age++;
        if (weight > s.best_weight) {
          s.best_weight = weight;
          s.best_pattern = s.pattern;
          s.best_offset = s.age;
        }
      }
      if (s.active && s.age == 2) {
        s.active = false;
        if (s.best_weight > 0) {
          pending_[S + 12].push_back({e, s.best_weight, -1, s.best_pattern, s.start + s.best_offset});
          emit[e] = 1;
          emit_offset[e] = static_cast<int>(S - (s.start + s.best_offset));
          emitted++;
        }
      }
    }

    // calibration applied in local tick S + 12
    auto due = pending_.find(L);
    if (due != pending_.end()) {
      for (const Segment& segment : due->second) {
        if (drop) {
          dropped++;
          continue;
        }
        State& s = engines_[segment.engine];
        const int position = (segment.word >> 5) & 0xF;
        const int t0 = (segment.word >> 2) & 7;
        const int delta_t = segment.word & 3;
        const long event = 2 * segment.best_tick - t0;
        if (!s.valid || s.last < read + 2 || segment.weight > s.weight) {
          s.valid = true;
          s.weight = segment.weight;
          s.position = position;
          s.first = event - delta_t;
          s.last = event + delta_t;
          applied++;
          applied_by_engine[segment.engine]++;
        }
      }
      pending_.erase(due);
    }
  }
};

// ---------------------------------------------------------------------------
// Supercell reducers (Section 8)
// ---------------------------------------------------------------------------
// The steps of the even and odd half tick fall on the edges ending cycles 1
// and 2, fed by the largest weights registered one edge earlier.
class Reducers {
 public:
  uint32_t occupancy[2] = {0, 0};
  uint8_t momentum[SUPERCELLS] = {};
  long occupied_halves = 0, split_ticks = 0, momentum_words = 0;

  // weights and positions are the aligned outputs during the cycle that the edge ends
  void edge(int cycle, bool reset, const std::vector<Engines::Output>& aligned) {
    Largest now[SUPERCELLS];
    for (int j = 0; j < SUPERCELLS; j++) now[j] = largest_of(j, aligned);
    uint8_t word[SUPERCELLS];
    for (int j = 0; j < SUPERCELLS; j++) word[j] = fine_position(j, aligned);

    Largest before[SUPERCELLS];
    for (int j = 0; j < SUPERCELLS; j++) before[j] = largest_[j];
    for (int j = 0; j < SUPERCELLS; j++) largest_[j] = now[j];
    // three pipeline stages ahead of the output register
    uint8_t settled[SUPERCELLS];
    for (int j = 0; j < SUPERCELLS; j++) {
      settled[j] = word_pipe_[2][j];
      word_pipe_[2][j] = word_pipe_[1][j];
      word_pipe_[1][j] = word_pipe_[0][j];
      word_pipe_[0][j] = word[j];
    }

    // The outputs load only at the tick end, empty from a reset to the next
    // tick start, through a registered copy of the clear.
    const bool clear = clear_copy_;
    clear_copy_ = clear_;
    clear_ = reset || (clear_ && cycle != 0);
    if (cycle == 14) {
      occupancy[0] = clear ? 0 : pending_[0];
      occupancy[1] = clear ? 0 : pending_[1];
      for (int j = 0; j < SUPERCELLS; j++) momentum[j] = AXIAL && !clear ? settled[j] : 0;
    }

    if (reset) {
      for (auto& s : cells_) s = Cell{};
      even_ = 0;
      pending_[0] = pending_[1] = 0;
      return;
    }
    if (cycle == 1) {
      uint32_t odd = 0;
      for (int j = 0; j < SUPERCELLS; j++)
        if (step(cells_[j], before[j].value[0])) odd |= 1u << j;
      pending_[0] = even_;
      pending_[1] = odd;
    }
    if (cycle == 2) {
      uint32_t even = 0;
      for (int j = 0; j < SUPERCELLS; j++)
        if (step(cells_[j], before[j].value[1])) even |= 1u << j;
      even_ = even;
    }
    if (cycle == 14) {
      occupied_halves += __builtin_popcount(occupancy[0]) + __builtin_popcount(occupancy[1]);
      if (occupancy[0] != occupancy[1]) split_ticks++;
      for (int j = 0; j < SUPERCELLS; j++)
        if (momentum[j]) momentum_words++;
    }
  }

 private:
  struct Cell {
    uint16_t record = 0;
    bool active = false;
    int age = 0, held = 0;
  };
  struct Largest {
    int value[2] = {0, 0};
  };

  Cell cells_[SUPERCELLS];
  Largest largest_[SUPERCELLS];
  uint8_t word_pipe_[3][SUPERCELLS] = {};
  uint32_t even_ = 0, pending_[2] = {0, 0};
  bool clear_ = true, clear_copy_ = true;

  static int engine_of(int supercell, int member) {
    return (supercell / 8) * G + first_group(supercell % 8) + member;
  }
  static int cells_of(int supercell) {
    return first_group(supercell % 8 + 1) - first_group(supercell % 8);
  }

  static Largest largest_of(int supercell, const std::vector<Engines::Output>& aligned) {
    Largest result;
    for (int m = 0; m < cells_of(supercell); m++)
      for (int half = 0; half < 2; half++)
        result.value[half] = std::max(result.value[half], aligned[engine_of(supercell, m)].weight[half]);
    return result;
  }

  static uint8_t fine_position(int supercell, const std::vector<Engines::Output>& aligned) {
    int best_weight = 0, best_cell = 0, best_position = 0;
    for (int m = 0; m < cells_of(supercell); m++) {
      const auto& out = aligned[engine_of(supercell, m)];
      const int half = out.weight[1] > out.weight[0] ? 1 : 0;
      if (out.weight[half] > best_weight) {
        best_weight = out.weight[half];
        best_cell = m;
        best_position = out.position[half];
      }
    }
    if (best_weight == 0) return 0;
    return static_cast<uint8_t>((best_weight << 6) | (best_cell << 4) | (best_position & 0xF));
  }

  // returns occupancy(h - 11) after the step of half tick h
  static bool step(Cell& s, int v) {
    s.record = (s.record << 1) & 0xFFF;
    if (s.active) {
      s.age++;
      if (s.age == 12) s.active = false;
    }
    if (!s.active) {
      if (v > 0) {
        s.active = true;
        s.age = 0;
        s.held = v;
        s.record |= 1;
      }
    } else {
      if (v > s.held) {
        for (int i = 1; i <= s.age; i++) s.record &= ~(1u << i);
        s.age = 0;
        s.held = v;
        s.record |= 1;
      } else if (v == s.held) {
        s.record |= 1;
      }
    }
    return (s.record >> 11) & 1;
  }
};

}  // namespace reference
