// =============================================================================
// crc.h : reference CRCs and accept-stream transmitter for shell tests
// =============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <random>
#include <vector>

// bits[n-1] is sent first
inline uint8_t crc8(uint64_t high, uint64_t low, int bits) {
  uint8_t crc = 0xFF;
  for (int i = bits - 1; i >= 0; i--) {
    int bit = i >= 64 ? (high >> (i - 64)) & 1 : (low >> i) & 1;
    int feedback = ((crc >> 7) & 1) ^ bit;
    crc = (uint8_t)(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

inline uint8_t crc6(uint64_t value, int bits) {
  uint8_t crc = 0x3F;
  for (int i = bits - 1; i >= 0; i--) {
    int feedback = ((crc >> 5) & 1) ^ ((value >> i) & 1);
    crc = (uint8_t)((crc << 1) & 0x3F);
    if (feedback) crc ^= 0x03;
  }
  return crc;
}

// ---------------------------------------------------------------------------
// Accept-stream transmitter
// ---------------------------------------------------------------------------
enum Symbol { ZERO = 2, ONE = 4, TICK = 6, WORD = 8 };

struct SentAccept {
  uint32_t tick;
  uint32_t event;
};

struct Transmitter {
  uint32_t first_tick;
  uint32_t tick;
  uint32_t events = 0;
  uint64_t word = 0;
  double accept_rate;
  std::mt19937_64 random;
  std::vector<SentAccept> accepts;
  std::vector<std::pair<uint8_t, uint8_t>> commands;  // command, argument
  std::deque<int> widths;
  long cycle_index = 0;          // reference cycle of widths.front()
  std::vector<long> mark_cycles; // reference cycle of each tick's mark
  std::vector<uint32_t> mark_ticks;
  long flip_tick = -1;           // tick whose accept bit is inverted on the line
  bool send_commands = true;
  std::vector<uint32_t> forced_accepts;  // ticks that always carry an accept

  Transmitter(uint32_t first, double rate, uint64_t seed)
      : first_tick(first & 0xFFFF), tick(first & 0xFFFF), accept_rate(rate), random(seed) {}

  // number of the k-th tick sent
  uint32_t tick_at(long k) const { return (uint32_t)((first_tick + k) & 0xFFFF); }

  void make_word() {
    uint64_t command = 0, argument = 0;
    if (random() % 4 == 0 && send_commands) {
      command = 1 + random() % 255;
      argument = random() % 256;
      commands.push_back({(uint8_t)command, (uint8_t)argument});
    }
    uint64_t body = ((uint64_t)(tick & 0xFFFF) << 40) | ((uint64_t)(events & 0xFFFFFF) << 16) |
                    (command << 8) | argument;
    word = (body << 8) | crc8(0, body, 56);
  }

  void next_tick(long reference_cycle) {
    int position = tick % 32;
    if (position == 0) make_word();
    bool accept = std::uniform_real_distribution<double>(0, 1)(random) < accept_rate;
    for (uint32_t forced : forced_accepts) accept = accept || forced == tick;
    if (accept) accepts.push_back({tick, events & 0xFFFFFF});
    bool line_accept = accept;
    if ((long)tick == flip_tick) line_accept = !accept;
    if (accept) events++;
    mark_cycles.push_back(reference_cycle);
    mark_ticks.push_back(tick);
    widths.push_back(position == 0 ? WORD : TICK);
    widths.push_back(line_accept ? ONE : ZERO);
    int shift = 62 - 2 * position;
    widths.push_back((word >> (shift + 1)) & 1 ? ONE : ZERO);
    widths.push_back((word >> shift) & 1 ? ONE : ZERO);
    tick = (tick + 1) & 0xFFFF;
  }

  // width of reference cycle k, generated in order
  int width(long k) {
    while (cycle_index + (long)widths.size() <= k) next_tick(cycle_index + widths.size());
    while (cycle_index < k - 64) {
      widths.pop_front();
      cycle_index++;
    }
    return widths[k - cycle_index];
  }
};
