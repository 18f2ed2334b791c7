// =============================================================================
// tb_buffer.cpp : alignment buffer reader and link loss testbench
// =============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "Vtsf_link_buffer.h"
#include "verilated.h"

namespace {

// time unit 1/7200 us: core period 80, rx period 60, tick 1200
constexpr int CORE_HALF = 40;
constexpr int RX_HALF   = 30;

int failures = 0;
int passes   = 0;

void report(const std::string& name, bool ok, const std::string& detail = "") {
  std::printf("%s %s%s%s\n", ok ? "PASS" : "FAIL", name.c_str(),
              detail.empty() ? "" : ": ", detail.c_str());
  (ok ? passes : failures)++;
}

uint8_t gray(uint8_t value) { return value ^ (value >> 1); }

struct Bench {
  Vtsf_link_buffer top;
  uint64_t now       = 0;
  uint64_t next_core = 0;
  uint64_t next_rx   = 7;
  int      cycle     = 0;        // core cycle within the tick
  uint16_t tick      = 0;        // local tick
  uint64_t tick_time = 0;        // falling edge that began cycle 0 of the tick
  std::vector<std::function<void()>> rx_writes;
  std::vector<std::pair<uint64_t, std::function<void()>>> timed;

  Bench() {
    top.clk = 0;
    top.rx_clk = 0;
    top.reset = 1;
    top.write_enable = 0;
    top.write_count_gray = 0;
    top.lock_report = 0;
    top.crc_error_gray = 0;
    top.lock_loss_gray = 0;
    drive_core();
    top.eval();
  }

  void drive_core() {
    top.tick_cycle = cycle;
    top.local_tick = tick;
  }

  // one core cycle, with the rx clock running beside it
  void core_cycle() {
    uint64_t end = next_core + 2 * CORE_HALF;
    while (true) {
      uint64_t edge = std::min(next_core, next_rx);
      if (!timed.empty() && timed.front().first < std::min(edge, end)) {
        now = timed.front().first;
        timed.front().second();
        timed.erase(timed.begin());
        top.eval();
        continue;
      }
      if (edge >= end) break;
      now = edge;
      if (edge == next_rx) {
        top.rx_clk = !top.rx_clk;
        if (top.rx_clk) {
          top.write_enable = 0;
          if (!rx_writes.empty()) {
            rx_writes.front()();
            rx_writes.erase(rx_writes.begin());
          }
        }
        next_rx += RX_HALF;
      } else {
        top.clk = !top.clk;
        if (!top.clk) {
          // after the falling edge: advance to the next cycle's inputs
          if (++cycle == 15) { cycle = 0; tick++; tick_time = edge; }
          drive_core();
        }
        next_core += CORE_HALF;
      }
      top.eval();
    }
  }

  void run_ticks(int ticks) {
    for (int i = 0; i < ticks * 15; i++) core_cycle();
  }

  // write a full entry for sampled tick t: all three lanes valid with tag t
  void write_entry(uint8_t t, uint8_t valid_mask = 7, uint8_t tag_offset = 0) {
    uint8_t tag = t + tag_offset;
    for (int word = 0; word < 13; word++) {
      uint32_t data;
      if (word == 0)      data = (tag << 8) | tag;
      else if (word == 1) data = (valid_mask << 8) | tag;
      else                data = (0x155u * word + t) & 0x3ffff;
      uint32_t address = ((t & 63) << 4) | word;
      rx_writes.push_back([this, address, data] {
        top.write_enable = 1;
        top.write_address = address;
        top.write_data = data;
      });
    }
  }

  void set_count(uint8_t value) {
    rx_writes.push_back([this, value] { top.write_count_gray = gray(value); });
  }

  // count change at a given time, off the rx edges
  void set_count_at(uint64_t time, uint8_t value) {
    auto place = std::find_if(timed.begin(), timed.end(), [time](const auto& e) { return e.first > time; });
    timed.insert(place, {time, [this, value] { top.write_count_gray = gray(value); }});
  }
};

// Entry and count for one link tick, queued at the start of a local tick so
// the synchronized count has settled before the next tick_start.
struct Scripted {
  Bench& bench;
  explicit Scripted(Bench& b) : bench(b) {}

  void tick_with(uint8_t count, bool write = true, int entry_tick = -1,
                 uint8_t valid_mask = 7, uint8_t tag_offset = 0) {
    if (write) bench.write_entry(entry_tick < 0 ? count : uint8_t(entry_tick), valid_mask, tag_offset);
    bench.set_count(count);
    for (int i = 0; i < 15; i++) bench.core_cycle();
  }
};

void test_case2_not_a_loss() {
  Bench bench;
  bench.run_ticks(2);
  bench.top.reset = 0;
  Scripted s(bench);

  // bring the link up from reset: count advancing every tick
  uint8_t count = 90;
  for (int i = 0; i < 8; i++) s.tick_with(count++);
  bool healthy = !bench.top.retrain_request;

  // sampled 100, 100, 102, 103 at successive boundaries
  int lost_ticks = 0;
  int requests = 0;
  uint8_t sequence[] = {100, 100, 102, 103, 104, 105, 106, 107};
  for (uint8_t value : sequence) {
    s.tick_with(value);
    lost_ticks += bench.top.link_lost;
    requests += bench.top.retrain_request;
  }
  report("case2_drift_100_100_102_103_not_loss", healthy && lost_ticks == 0 && requests == 0,
         "lost ticks " + std::to_string(lost_ticks) + ", requests " + std::to_string(requests));
}

void test_stall_declares_loss_and_handshake() {
  Bench bench;
  bench.run_ticks(2);
  bench.top.reset = 0;
  Scripted s(bench);
  auto link_tick = [&bench] { return uint8_t(bench.tick - 2); };
  for (int i = 0; i < 8; i++) s.tick_with(link_tick());
  uint16_t losses_before = bench.top.link_loss_count;

  // one stalled tick is tolerated, the second declares the loss
  uint8_t frozen = uint8_t(link_tick() - 1);
  s.tick_with(frozen, false);
  bool one_stall_ok = !bench.top.retrain_request;
  s.tick_with(frozen, false);
  s.tick_with(frozen, false);
  bool requested = bench.top.retrain_request;
  bool counted = bench.top.link_loss_count == uint16_t(losses_before + 1);
  report("loss_after_two_ticks_without_advance", one_stall_ok && requested && counted);

  // the count running again without a lock report keeps the link lost
  int used = 0;
  for (int i = 0; i < 6; i++) {
    s.tick_with(link_tick());
    used += bench.top.lane_ok != 0;
  }
  bool still_lost = bench.top.link_lost && bench.top.retrain_request;
  report("count_jump_alone_never_clears_loss", still_lost && used == 0);

  // lock report: request drops, report drops, then one advance clears
  bench.rx_writes.push_back([&bench] { bench.top.lock_report = 1; });
  for (int i = 0; i < 15; i++) bench.core_cycle();
  bool released = !bench.top.retrain_request;
  bench.rx_writes.push_back([&bench] { bench.top.lock_report = 0; });
  int ticks_to_clear = 0;
  while (bench.top.link_lost && ticks_to_clear < 10) {
    s.tick_with(link_tick());
    ticks_to_clear++;
  }
  bool lanes_back = bench.top.lane_ok == 7;
  report("lock_handshake_clears_loss_at_tick_boundary",
         released && !bench.top.link_lost && lanes_back && ticks_to_clear <= 4,
         "ticks to clear " + std::to_string(ticks_to_clear) +
         (released ? "" : ", request held") + (lanes_back ? "" : ", lanes masked"));
}

void test_entry_checks() {
  Bench bench;
  bench.run_ticks(2);
  bench.top.reset = 0;
  Scripted s(bench);

  // entry of sampled tick S written in local tick S + 2, read in S + 4
  auto link_tick = [&bench] { return uint8_t(bench.tick - 2); };
  for (int i = 0; i < 10; i++) s.tick_with(link_tick());

  int bad = 0;
  for (int i = 0; i < 20; i++) {
    s.tick_with(link_tick());
    if (bench.top.lane_ok != 7 || bench.top.link_lost) bad++;
  }
  report("entries_used_with_matching_tag", bad == 0, "bad ticks " + std::to_string(bad));

  // even entries carry a tag 64 ticks old, odd entries an invalid lane 1
  int wrong = 0;
  for (int j = 0; j < 12; j++) {
    int i = j;
    if (i < 8) s.tick_with(link_tick(), true, link_tick(), i % 2 ? 5 : 7, i % 2 ? 0 : 64);
    else       s.tick_with(link_tick());
    int read = j - 2;
    int expected = read >= 0 && read < 8 ? (read % 2 ? 5 : 0) : 7;
    if (bench.top.lane_ok != expected) wrong++;
  }
  report("invalid_lane_and_stale_tag_masked", wrong == 0, "wrong ticks " + std::to_string(wrong));

  // count two ticks behind the read slot, then 40 ticks ahead of it
  int used = 0;
  for (int j = 0; j < 12; j++) {
    uint8_t count = j < 6 ? uint8_t(link_tick() - 3) : uint8_t(link_tick() + 40);
    s.tick_with(count, true, link_tick());
    if (j >= 1 && bench.top.lane_ok != 0) used++;
  }
  bool not_lost = !bench.top.link_lost;
  report("slot_outside_count_window_masked", used == 0 && not_lost,
         "used " + std::to_string(used));
}

// ---------------------------------------------------------------------------
// Read limit against the mark
// ---------------------------------------------------------------------------
// Times of the specification, Sections 2.5 and 3.4, in bench units
// (1/7200 us). The mark of tick S is placed so that core tick S starts
// `offset` after mark + 6 tx cycles and 30.6 ns, 5.5 ns before the earliest
// start of Section 2.5 (mark + 8 tx cycles and 19.4 ns), so the cases are
// that much stricter. The write count of S then reaches the first stage at
// the end of the receive path of a frame that starts `arrival` after that
// mark.
constexpr int64_t TX_CYCLE         = 60;
constexpr int64_t CORE_TICK        = 1200;
constexpr int64_t MARK_TO_LOCAL    = 6 * TX_CYCLE;
constexpr int64_t CORE_AFTER_LOCAL = TX_CYCLE + 2 * 2 * CORE_HALF;   // 30.6 ns
constexpr int64_t RECEIVE_PATH     = 3120;                           // 433.3 ns
constexpr int64_t COUNT_ROUTE      = 15;                             // 2.0 ns, rounded up
constexpr int64_t OFFSET_EDGE      = 7 * TX_CYCLE - 1;               // 58.2 ns
constexpr int64_t ARRIVAL_LIMIT    = 1800;                           // 250 ns

double nanoseconds(int64_t units) { return double(units) / 7.2; }

// Lanes used over 12 ticks, with the count of every slot placed as above.
void read_limit_case(const std::string& name, int64_t offset, int64_t arrival, bool expect_used) {
  Bench bench;
  bench.run_ticks(2);
  bench.top.reset = 0;

  // count of S after the start of core tick S + 4
  int64_t count_after = arrival + RECEIVE_PATH + COUNT_ROUTE
                      - (MARK_TO_LOCAL + offset + CORE_AFTER_LOCAL) - 4 * CORE_TICK;

  int used = 0, masked = 0, lost = 0;
  for (int i = 0; i < 24; i++) {
    // entry of S = L - 2 written early in local tick L, count of S = L - 3
    // placed against the start of core tick L + 1
    uint64_t next_core_tick = bench.tick_time + 2 * CORE_HALF * 14 + CORE_HALF;
    bench.write_entry(uint8_t(bench.tick - 2));
    bench.set_count_at(uint64_t(int64_t(next_core_tick) + count_after), uint8_t(bench.tick - 3));
    for (int c = 0; c < 15; c++) bench.core_cycle();

    // the lanes of slot L - 4, read in the tick just ended
    if (i >= 12) {
      (bench.top.lane_ok == 7 ? used : masked)++;
      lost += bench.top.link_lost;
    }
  }
  bool ok = lost == 0 && (expect_used ? masked == 0 : used == 0);
  char detail[160];
  std::snprintf(detail, sizeof detail,
                "frame %.1f ns after the mark, local tick %+.1f ns from mark + 6, count %+.1f ns from "
                "the core tick start: %d used, %d masked, %d lost",
                nanoseconds(arrival), nanoseconds(offset), nanoseconds(count_after), used, masked, lost);
  report(name, ok, detail);
}

void test_read_limit() {
  read_limit_case("read_limit_250ns_local_tick_early", -OFFSET_EDGE, ARRIVAL_LIMIT, true);
  read_limit_case("read_limit_250ns_local_tick_late", OFFSET_EDGE, ARRIVAL_LIMIT, true);

  // a count that misses the read of the slot's first word never marks it complete
  int64_t past_first_read = ARRIVAL_LIMIT + 108;
  read_limit_case("read_limit_count_after_first_word_masked", -OFFSET_EDGE, past_first_read, false);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  test_case2_not_a_loss();
  test_stall_declares_loss_and_handshake();
  test_entry_checks();
  test_read_limit();
  std::printf("tb_buffer: %d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
