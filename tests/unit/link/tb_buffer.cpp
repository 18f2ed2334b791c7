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

  // receiver side and edge log for the relock cases
  bool rx_stopped = false;
  std::function<void()> on_rx_rise;
  uint64_t last_reset_edge = 0;
  bool request_level = false;
  std::vector<uint64_t> request_rises;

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
      bool rx_edge = edge == next_rx;
      if (rx_edge) {
        if (!rx_stopped) {
          top.rx_clk = !top.rx_clk;
          if (top.rx_clk) {
            top.write_enable = 0;
            if (!rx_writes.empty()) {
              rx_writes.front()();
              rx_writes.erase(rx_writes.begin());
            }
            if (on_rx_rise) on_rx_rise();
          }
        }
        next_rx += RX_HALF;
      } else {
        top.clk = !top.clk;
        if (top.clk && top.reset) last_reset_edge = edge;
        if (!top.clk) {
          // after the falling edge: advance to the next cycle's inputs
          if (++cycle == 15) { cycle = 0; tick++; tick_time = edge; }
          drive_core();
        }
        next_core += CORE_HALF;
      }
      top.eval();
      if (!rx_edge && top.clk) {
        if (top.retrain_request && !request_level) request_rises.push_back(edge);
        request_level = top.retrain_request;
      }
    }
  }

  void run_ticks(int ticks) {
    for (int i = 0; i < ticks * 15; i++) core_cycle();
  }

  static uint32_t entry_word(uint8_t t, int word, uint8_t valid_mask = 7, uint8_t tag_offset = 0) {
    uint8_t tag = t + tag_offset;
    if (word == 0) return (tag << 8) | tag;
    if (word == 1) return (valid_mask << 8) | tag;
    return (0x155u * word + t) & 0x3ffff;
  }

  // write a full entry for sampled tick t: all three lanes valid with tag t
  void write_entry(uint8_t t, uint8_t valid_mask = 7, uint8_t tag_offset = 0) {
    for (int word = 0; word < 13; word++) {
      uint32_t data = entry_word(t, word, valid_mask, tag_offset);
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

// ---------------------------------------------------------------------------
// Relock against the core tick boundary
// ---------------------------------------------------------------------------
constexpr int64_t RX_PERIOD      = 2 * RX_HALF;
constexpr int64_t CORE_PERIOD    = 2 * CORE_HALF;
constexpr int64_t TICK_UNITS     = 15 * CORE_PERIOD;
constexpr int64_t BOUNDARY_EDGE  = 14 * CORE_PERIOD;            // rising edge ending cycle 14 of tick 0
constexpr int64_t FIRST_TICK     = BOUNDARY_EDGE + CORE_HALF;   // falling edge starting tick 1
constexpr int     PASS_CYCLES    = 20;
constexpr int     COUNT_CYCLE    = 15;
constexpr int     START_TO_COUNT = PASS_CYCLES + COUNT_CYCLE;

int64_t tick_start(int64_t tick) { return FIRST_TICK + (tick - 1) * TICK_UNITS; }
int64_t tick_of(int64_t time) { return time < FIRST_TICK ? 0 : (time - FIRST_TICK) / TICK_UNITS + 1; }
int     core_cycle_of(int64_t time) { return int(((time - FIRST_TICK) % TICK_UNITS) / CORE_PERIOD); }
int64_t rise_after(int64_t time) { return (time / CORE_PERIOD + 1) * CORE_PERIOD; }

// The link receiver as the buffer sees it. The request passes two flops, and
// a rising request retrains a receiver that has started since its last
// retrain. The report is held while the request is, as in the receiver, so a
// receiver whose clock stopped while it was running answers the next request
// at once. One pass of 20 rx cycles writes an entry in cycles 1 to 13 and
// moves the count in cycle 15, except the first pass after a start.
struct Receiver {
  Bench&  bench;
  bool    running = false;
  bool    fresh = true;
  bool    reportable = false;
  bool    report = false;
  bool    request_first = false;
  bool    request_second = false;
  bool    request_last = false;
  int     retrains = 0;
  int     pass_cycle = 0;
  bool    first_pass = false;
  uint8_t value = 0;
  int64_t rises = 0;
  int64_t last_rise;
  int64_t start_rise = -1;
  int64_t report_rise = -1;
  int64_t report_time = -1;
  std::vector<int64_t> count_changes;
  std::vector<int64_t> report_rises;
  std::vector<int64_t> report_falls;

  explicit Receiver(Bench& b) : bench(b), last_rise(int64_t(b.next_rx) - RX_PERIOD) {}

  // first rising edge at or after a time, with the clock running until then
  int64_t rise_at(int64_t time) const {
    int64_t next = last_rise + RX_PERIOD;
    return rises + 1 + (time > next ? (time - next + RX_PERIOD - 1) / RX_PERIOD : 0);
  }

  void stop() {
    running = false;
    reportable = false;
  }

  void rise() {
    rises++;
    last_rise = int64_t(bench.now);

    // request synchronizer and retrain
    bool request = request_second;
    bool retrain = request && !request_last && !fresh;
    request_second = request_first;
    request_first = bench.top.retrain_request;
    request_last = request;

    // lock report
    if (rises == report_rise) {
      reportable = true;
      report_time = last_rise;
    }
    bool report_next = request && (reportable || report);
    if (report_next && !report) report_rises.push_back(last_rise);
    if (!report_next && report) report_falls.push_back(last_rise);
    report = report_next;
    bench.top.lock_report = report;

    if (retrain) {
      retrains++;
      running = false;
      reportable = false;
      fresh = true;
      return;
    }

    // writer passes
    if (rises == start_rise) {
      running = true;
      fresh = false;
      first_pass = true;
      pass_cycle = 0;
      // the first pass writes the entry of the tick before the first count
      value = uint8_t(tick_of(last_rise + START_TO_COUNT * RX_PERIOD) - 3);
    } else if (running && ++pass_cycle == PASS_CYCLES) {
      pass_cycle = 0;
      first_pass = false;
      value++;
    }
    if (!running) return;
    if (pass_cycle >= 1 && pass_cycle <= 13) {
      int word = pass_cycle - 1;
      bench.top.write_enable = 1;
      bench.top.write_address = ((value & 63) << 4) | word;
      bench.top.write_data = Bench::entry_word(value, word);
    }
    if (pass_cycle == COUNT_CYCLE && !first_pass) {
      bench.top.write_count_gray = gray(value);
      count_changes.push_back(last_rise);
    }
  }
};

// The link must be taken back at the end of the first whole local tick that
// begins after the core has seen the handshake end and in which a count
// change reaches the core's count register. The first stage takes a change
// on the next rising edge, and the register holds it two edges later. The
// falling report passes two flops, and the handshake ends on the edge after.
int64_t expected_boundary(int64_t confirm_edge, const std::vector<int64_t>& changes) {
  int64_t first = BOUNDARY_EDGE + ((confirm_edge - BOUNDARY_EDGE) / TICK_UNITS + 1) * TICK_UNITS;
  for (int64_t end = first + TICK_UNITS; end < first + 40 * TICK_UNITS; end += TICK_UNITS) {
    for (int64_t change : changes) {
      int64_t seen = rise_after(change) + 3 * CORE_PERIOD;
      if (seen > end - TICK_UNITS && seen <= end) return end;
    }
  }
  return -1;
}

int64_t handshake_end(int64_t report_fall) { return rise_after(report_fall) + 2 * CORE_PERIOD; }

enum class Entry { reset, retrain, clock_stop };

struct Relock {
  bool        bring_up_ok = true;
  bool        unanswered = false;
  bool        retrain_after_report = false;
  bool        wrong_retrains = false;
  bool        wrong_losses = false;
  bool        late = false;
  bool        early = false;
  bool        masked = false;
  int         report_cycle = 0;
  int64_t     back_ticks = -1;      // boundaries from the handshake to the take-back
  std::string failure;
  std::string bring_up_failure;
};

Relock relock_case(Entry entry, int report_slot, int count_lag) {
  Bench bench;
  Receiver receiver(bench);
  bench.on_rx_rise = [&receiver] { receiver.rise(); };
  Relock result;

  // link status of each tick, taken after the decision of cycle 4
  struct Sample { int64_t boundary; bool lost; int lanes; };
  std::vector<Sample> samples;
  auto run_to = [&](int64_t tick) {
    while (int64_t(bench.tick) < tick) {
      bench.core_cycle();
      if (bench.cycle == 10) {
        int64_t boundary = int64_t(bench.tick_time) - CORE_HALF;
        samples.push_back({boundary, bool(bench.top.link_lost), int(bench.top.lane_ok)});
      }
    }
  };
  auto first_back = [&](int64_t after) -> const Sample* {
    for (const Sample& sample : samples)
      if (sample.boundary > after && !sample.lost) return &sample;
    return nullptr;
  };
  auto steady_from = [&](const Sample* back) {
    bool steady = true;
    for (const Sample& sample : samples)
      if (sample.boundary >= back->boundary) steady &= !sample.lost && sample.lanes == 7;
    return steady;
  };
  auto slot_time = [report_slot](int64_t tick) { return tick_start(tick) + report_slot * RX_PERIOD; };

  // core reset to tick 4, the receiver running from tick 2 unless it trains
  if (entry != Entry::reset) {
    receiver.start_rise = receiver.rise_at(slot_time(2)) - START_TO_COUNT;
    receiver.report_rise = receiver.start_rise;
  }
  run_to(4);
  bench.top.reset = 0;
  int64_t reset_edge = int64_t(bench.last_reset_edge);
  int64_t recovery_tick = 10;

  // bring-up and loss
  if (entry != Entry::reset) {
    run_to(12);
    int64_t expected = expected_boundary(reset_edge, receiver.count_changes);
    const Sample* back = first_back(reset_edge);
    if (!bench.request_rises.empty() || !back || back->boundary != expected || !steady_from(back)) {
      result.bring_up_ok = false;
      result.bring_up_failure = std::to_string(bench.request_rises.size()) + " requests, taken back ";
      result.bring_up_failure += back ? std::to_string((back->boundary - expected) / TICK_UNITS) +
                                        " ticks from the expected boundary" : "never";
    }

    if (entry == Entry::retrain) {
      receiver.stop();
      recovery_tick = 20;
    } else {
      bench.rx_stopped = true;
      run_to(18);
      bench.rx_stopped = false;
      recovery_tick = 26;
    }
  }
  int64_t loss_time = entry == Entry::reset ? reset_edge : tick_start(12);

  // new lock reported at the swept slot, the count moving count_lag rx cycles from it
  run_to(recovery_tick - 3);
  receiver.report_rise = receiver.rise_at(slot_time(recovery_tick));
  receiver.start_rise = receiver.report_rise + count_lag - START_TO_COUNT;
  run_to(recovery_tick + 14);

  // handshake of the new report
  int64_t report = -1, fall = -1;
  for (int64_t time : receiver.report_rises)
    if (report < 0 && receiver.report_time >= 0 && time >= receiver.report_time) report = time;
  for (int64_t time : receiver.report_falls)
    if (fall < 0 && report >= 0 && time > report) fall = time;
  result.report_cycle = report >= 0 ? core_cycle_of(report) : -1;

  int requests_after = 0;
  for (uint64_t time : bench.request_rises) requests_after += int64_t(time) > report;
  result.unanswered = report < 0 || fall < 0;
  result.retrain_after_report = report >= 0 && requests_after != 0;
  result.wrong_retrains = receiver.retrains != (entry == Entry::reset ? 0 : 1);
  result.wrong_losses = bench.top.link_loss_count != (entry == Entry::reset ? 0 : 1);

  // take-back against the expected boundary
  int64_t confirm = fall >= 0 ? handshake_end(fall) : -1;
  int64_t expected = confirm >= 0 ? expected_boundary(confirm, receiver.count_changes) : -1;
  int64_t declared = -1;
  for (const Sample& sample : samples)
    if (declared < 0 && sample.boundary > loss_time && sample.lost) declared = sample.boundary;
  const Sample* back = declared >= 0 ? first_back(declared) : nullptr;
  result.early = back && report >= 0 && back->boundary <= report;
  result.late = !back || expected < 0 || back->boundary != expected;
  result.masked = back && !steady_from(back);
  if (back && confirm >= 0)
    result.back_ticks = (back->boundary - confirm + TICK_UNITS - 1) / TICK_UNITS;

  if (result.unanswered || result.retrain_after_report || result.wrong_retrains || result.wrong_losses ||
      result.late || result.early || result.masked) {
    std::string taken = back && expected >= 0
        ? std::to_string((back->boundary - expected) / TICK_UNITS) + " ticks from the expected boundary"
        : "not within 14 ticks of the report";
    char text[200];
    std::snprintf(text, sizeof text,
                  "report in core cycle %d, count %+d rx cycles from it: %d requests after the report, "
                  "%d retrains, %d losses counted, taken back ",
                  result.report_cycle, count_lag, requests_after, receiver.retrains,
                  int(bench.top.link_loss_count));
    result.failure = text + taken;
  }
  return result;
}

// Every report slot of a tick against count lags from 5 rx cycles before the
// report to one tick after it.
void relock_sweep(Entry entry, const std::string& name) {
  int cases = 0, unanswered = 0, retrained = 0, wrong_retrains = 0, wrong_losses = 0;
  int late = 0, early = 0, masked = 0, bring_up_bad = 0;
  int64_t fewest = 1000, most = -1;
  int lag_low = 1000, lag_high = -1000;
  uint32_t cycles = 0;
  std::string first, first_bring_up;
  for (int slot = 0; slot < PASS_CYCLES; slot++) {
    for (int lag = -5; lag <= PASS_CYCLES; lag++) {
      Relock r = relock_case(entry, slot, lag);
      cases++;
      unanswered += r.unanswered;
      retrained += r.retrain_after_report;
      wrong_retrains += r.wrong_retrains;
      wrong_losses += r.wrong_losses;
      late += r.late;
      early += r.early;
      masked += r.masked;
      if (r.report_cycle >= 0) cycles |= 1u << r.report_cycle;
      if (!r.late && r.back_ticks >= 0) {
        fewest = std::min(fewest, r.back_ticks);
        most = std::max(most, r.back_ticks);
      }
      if (!r.failure.empty()) {
        lag_low = std::min(lag_low, lag);
        lag_high = std::max(lag_high, lag);
        if (first.empty()) first = r.failure;
      }
      if (!r.bring_up_ok) {
        bring_up_bad++;
        if (first_bring_up.empty())
          first_bring_up = "count slot " + std::to_string(slot) + ": " + r.bring_up_failure;
      }
    }
  }

  int bad = unanswered + retrained + wrong_retrains + wrong_losses + late + early + masked;
  int covered = __builtin_popcount(cycles);
  char detail[400];
  std::snprintf(detail, sizeof detail,
                "%d alignments, reports in %d of 15 core cycles; %d without a handshake, %d with a request "
                "after the report, %d with a wrong retrain count, %d with a wrong loss count, %d taken back "
                "off the expected boundary, %d before the report, %d masked after it; taken back %lld to "
                "%lld boundaries after the handshake",
                cases, covered, unanswered, retrained, wrong_retrains, wrong_losses, late, early, masked,
                (long long)(most < 0 ? 0 : fewest), (long long)most);
  std::string failing;
  if (!first.empty())
    failing = "; failing count lags " + std::to_string(lag_low) + " to " + std::to_string(lag_high) +
              " rx cycles; first: " + first;
  report(name, bad == 0 && covered == 15, detail + failing);

  // the bring-up of every case is a core reset beside a running receiver
  if (entry == Entry::retrain)
    report("core_reset_running_receiver_swept_over_core_tick", bring_up_bad == 0,
           std::to_string(cases) + " bring-ups over 20 count slots, " + std::to_string(bring_up_bad) +
           " with a request or taken back off the expected boundary" +
           (first_bring_up.empty() ? "" : "; first: " + first_bring_up));
}

void test_relock_sweeps() {
  relock_sweep(Entry::reset, "relock_after_reset_report_swept_over_core_tick");
  relock_sweep(Entry::retrain, "relock_after_retrain_report_swept_over_core_tick");
  relock_sweep(Entry::clock_stop, "relock_after_clock_stop_report_swept_over_core_tick");
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  test_case2_not_a_loss();
  test_stall_declares_loss_and_handshake();
  test_entry_checks();
  test_read_limit();
  test_relock_sweeps();
  std::printf("tb_buffer: %d passed, %d failed\n", passes, failures);
  return failures ? 1 : 0;
}
