// =============================================================================
// tb_output_links.cpp : linker and momentum frames against reference CRCs
// =============================================================================

#include <cstdio>
#include <map>
#include <memory>
#include <random>
#include <string>

#include "Vtsf_output_links.h"
#include "crc.h"
#include "verilated.h"

static int failures = 0;
static void check(bool ok, const std::string& what) {
  if (!ok) {
    failures++;
    if (failures < 20) std::printf("  FAIL %s\n", what.c_str());
  }
}

struct CoreTick {
  uint32_t occupancy[2];
  bool linker_flag;
  uint8_t words[32];
  bool momentum_flag;
  bool held;
};

struct Frames {
  uint64_t linker[2];        // 40 bits each
  uint64_t lane_high[4];     // bits 79:16
  uint16_t lane_low[4];      // bits 15:0
};

struct Scenario {
  std::string name;
  bool axial;
  long ticks;
  long held_from = -1, held_to = -1;   // local ticks with the core in reset
  long jump_at = -1;                   // tick number reload
  int jump_by = 0;
  long move_at = -1;                   // local phase moved in move_phase of this tick
  int move_by = 0;
  int move_phase = 5;
};

static void run(const Scenario& s) {
  std::printf("%s\n", s.name.c_str());
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtsf_output_links>(context.get());
  std::mt19937_64 random(42);
  std::map<uint32_t, CoreTick> linker_source, momentum_source;  // by aligned tick N

  uint32_t tick = 0x00F0;
  int phase = 0;
  Frames frames{};
  long checked_linker = 0, checked_momentum = 0, flagged_empty = 0, data_frames = 0;
  int nibble = 0;
  bool collecting = false;
  uint32_t collecting_tick = 0;

  top->image_axial = s.axial;
  top->reset = 1;
  top->clock = 0;
  top->core_held = 0;
  top->eval();

  CoreTick present{};
  long local = 0;
  bool moved = false;
  long frameless = -1;   // tick without frames after a move over the load phase
  long emptied = -1;     // tick whose frames were loaded without a read
  for (long cycle = 0; cycle < s.ticks * 20; cycle++) {
    // core presents new data a few tx cycles after the tx tick starts
    if (phase == 4) {
      CoreTick c{};
      c.occupancy[0] = (uint32_t)random();
      c.occupancy[1] = (uint32_t)random();
      c.linker_flag = random() % 5 == 0;
      for (auto& w : c.words) w = (uint8_t)random();
      c.momentum_flag = random() % 5 == 0;
      c.held = local >= s.held_from && local < s.held_to;
      present = c;
      linker_source[(tick - 27) & 0xFF] = c;
      momentum_source[(tick - 21) & 0xFF] = c;
    }
    top->linker_occupancy = ((uint64_t)present.occupancy[1] << 32) | present.occupancy[0];
    top->linker_flag = present.linker_flag;
    for (int i = 0; i < 8; i++) {
      uint32_t word = 0;
      for (int b = 0; b < 4; b++) word |= (uint32_t)present.words[4 * i + b] << (8 * b);
      top->momentum_word[i] = word;
    }
    top->momentum_flag = present.momentum_flag;
    top->core_held = present.held;
    top->tick_number = tick & 0xFF;
    top->next_tick_number = (tick + 1 + (local + 1 == s.jump_at ? s.jump_by : 0)) & 0xFF;
    if (cycle == 40) top->reset = 0;

    // outputs of this cycle belong to the current tick
    top->eval();
    if (phase == 0) {
      collecting = !top->reset;
      collecting_tick = tick;
      frames = {};
      nibble = 0;
    }
    if (collecting && nibble < 20) {
      uint32_t l = top->linker_data & 0xF;
      int f = nibble / 10;
      frames.linker[f] = (frames.linker[f] << 4) | l;
      for (int lane = 0; lane < 4; lane++) {
        uint32_t m = (top->momentum_data >> (4 * lane)) & 0xF;
        if (nibble < 16) frames.lane_high[lane] = (frames.lane_high[lane] << 4) | m;
        else frames.lane_low[lane] = (uint16_t)((frames.lane_low[lane] << 4) | m);
      }
      nibble++;
    }

    // a whole tick collected: check it
    // the tick whose phase moved is cut and not checked
    if (collecting && nibble == 20 && local > 40 && local != s.move_at && local != frameless) {
      uint32_t n = (collecting_tick - 32) & 0xFF;
      bool known = linker_source.count(n) && local > 36;
      for (int f = 0; f < 2; f++) {
        uint64_t frame = frames.linker[f];
        uint32_t occupancy = (uint32_t)(frame >> 8);
        int half = (frame >> 7) & 1, flag = (frame >> 6) & 1, crc = frame & 0x3F;
        check(crc == crc6(frame >> 6, 34), "linker CRC at tick " + std::to_string(collecting_tick));
        check(half == f, "linker half bit");
        const CoreTick& c = linker_source[n];
        bool jumped = s.jump_at >= 0 && local >= s.jump_at && local < s.jump_at + 40;
        if (local == emptied) {
          check(occupancy == 0 && flag == 1, "linker frame after a move past phase 16 not empty and flagged");
          flagged_empty++;
        } else if (known && !c.held && !jumped) {
          check(occupancy == c.occupancy[f] && flag == c.linker_flag,
                "linker frame " + std::to_string(f) + " of tick " + std::to_string(collecting_tick));
          data_frames++;
        } else if (c.held && known) {
          check(occupancy == 0 && flag == 1, "held tick not sent empty and flagged");
          flagged_empty++;
        } else {
          // after a reload only a matching tag may carry data
          if (!(occupancy == 0 && flag == 1)) {
            check(occupancy == c.occupancy[f] && flag == c.linker_flag, "stale linker data after a reload");
          } else flagged_empty++;
        }
        checked_linker++;
      }

      uint32_t m = (collecting_tick - 24) & 0xFF;
      bool mknown = momentum_source.count(m) && local > 30;
      const CoreTick& c = momentum_source[m];
      bool jumped = s.jump_at >= 0 && local >= s.jump_at && local < s.jump_at + 40;
      for (int lane = 0; lane < 4; lane++) {
        uint64_t high = frames.lane_high[lane];
        uint16_t low = frames.lane_low[lane];
        uint8_t tickfield = low >> 8, crc = low & 0xFF;
        uint8_t good = crc8(high >> 8, (high << 56) | ((uint64_t)tickfield << 48), 72);
        // crc8 takes bits as high:low with the first bit at index 71
        uint64_t lo = (high << 8) | tickfield;
        uint64_t hi = high >> 56;
        good = crc8(hi, lo, 72);
        // an empty frame loaded without a read keeps the tick field of the last read
        if (local == emptied)
          check(((tickfield & 0x7F) == (m & 0x7F) || (tickfield & 0x7F) == ((m - 1) & 0x7F)) &&
                    (tickfield >> 7) && high == 0,
                "momentum frame after a move past phase 16 not empty and flagged, lane " + std::to_string(lane));
        else
          check((tickfield & 0x7F) == (m & 0x7F), "momentum tick field of lane " + std::to_string(lane));
        if (s.axial) check(crc == good, "momentum CRC lane " + std::to_string(lane));
        else {
          check(crc == (uint8_t)~good, "stereo idle CRC not inverted, lane " + std::to_string(lane));
          check(high == 0, "stereo idle frame carries words");
        }
        if (s.axial && mknown && !c.held && !jumped && local != emptied) {
          uint64_t want = 0;
          for (int k = 7; k >= 0; k--) want = (want << 8) | c.words[8 * lane + k];
          check(high == want && (tickfield >> 7) == c.momentum_flag, "momentum words lane " + std::to_string(lane));
        }
        checked_momentum++;
      }
    }

    // the frame builders keep their own phase and follow a jump
    int next = (phase + 1) % 20;
    if (local == s.move_at && phase == s.move_phase && !moved) {
      next = (phase + 1 + s.move_by + 20) % 20;
      moved = true;
      // Moves over phase 19 skip the load, and moves past phase 16 leave no
      // read with a latched tick number.
      int ahead = phase + 1 + s.move_by;
      if (s.move_by > 0 && ahead > 19) frameless = local + 1;
      else if (s.move_by > 0 && phase < 16 && ahead > 16) emptied = local + 1;
      // a move over the capture phase loses the results of this tick
      if (phase < 12 && next > 12) {
        linker_source.erase((tick - 27) & 0xFF);
        momentum_source.erase((tick - 21) & 0xFF);
      }
    }
    top->tick_jump = next != (phase + 1) % 20;
    top->tick_jump_phase = next;

    top->clock = 1;
    top->eval();
    top->clock = 0;
    top->eval();
    phase = next;
    if (phase == 0) {
      local++;
      tick = (tick + 1) & 0xFFFF;
      if (local == s.jump_at) tick = (tick + s.jump_by) & 0xFFFF;
    }
  }
  std::printf("  %ld linker and %ld momentum frames checked, %ld with data, %ld empty and flagged\n",
              checked_linker, checked_momentum, data_frames, flagged_empty);
  check(data_frames > 0, "no data frame seen");
}

// one frame checked bit by bit against a hand-built stream
static void bit_order() {
  std::printf("bit order\n");
  auto context = std::make_unique<VerilatedContext>();
  auto top = std::make_unique<Vtsf_output_links>(context.get());
  top->image_axial = 1;
  top->reset = 1;
  top->core_held = 0;
  top->linker_flag = 0;
  top->momentum_flag = 0;
  top->clock = 0;
  // supercell 31 in the first half, supercell 0 in the second
  top->linker_occupancy = ((uint64_t)0x00000001 << 32) | 0x80000000u;
  for (int i = 0; i < 8; i++) top->momentum_word[i] = 0;
  top->momentum_word[0] = 0xA5;   // supercell 0, lane 0 bits 23:16
  std::string stream[2];
  uint32_t tick = 100;
  for (long cycle = 0; cycle < 60 * 20; cycle++) {
    int phase = cycle % 20;
    top->tick_jump = 0;
    top->tick_number = tick & 0xFF;
    top->next_tick_number = (tick + 1) & 0xFF;
    if (cycle == 40) top->reset = 0;
    top->eval();
    if (cycle / 20 == 50)
      for (int b = 3; b >= 0; b--) {
        stream[0] += ((top->linker_data >> b) & 1) ? '1' : '0';
        stream[1] += ((top->momentum_data >> b) & 1) ? '1' : '0';
      }
    top->clock = 1;
    top->eval();
    top->clock = 0;
    top->eval();
    if (phase == 19) tick++;
  }
  // first frame: bit 39 (supercell 31) first, half 0, flag 0
  uint64_t body0 = ((uint64_t)0x80000000u << 2) | 0;
  uint64_t body1 = ((uint64_t)0x00000001u << 2) | 2;
  std::string want;
  for (uint64_t body : {body0, body1}) {
    uint64_t frame = (body << 6) | crc6(body, 34);
    for (int i = 39; i >= 0; i--) want += ((frame >> i) & 1) ? '1' : '0';
  }
  check(stream[0] == want, "linker stream\n    got  " + stream[0] + "\n    want " + want);
  // lane 0: supercell 0 in bits 23:16, so 0xA5 is the eighth byte on the wire
  std::string lane0 = stream[1].substr(56, 8);
  check(lane0 == "10100101", "momentum lane 0 byte 7: " + lane0);
  std::printf("  linker stream %s...\n", stream[0].substr(0, 16).c_str());
}

int main() {
  bit_order();
  run({"axial, 300 ticks", true, 300});
  run({"stereo idle frames, 200 ticks", false, 200});
  Scenario held{"core held in reset for ticks 100 to 110", true, 300};
  held.held_from = 100;
  held.held_to = 110;
  run(held);
  Scenario jump{"tick number reloaded by +5 at tick 150", true, 300};
  jump.jump_at = 150;
  jump.jump_by = 5;
  run(jump);
  Scenario forward{"local phase moved forward by 7 in tick 120", true, 300};
  forward.move_at = 120;
  forward.move_by = 7;
  run(forward);
  Scenario back{"local phase moved back by 4 in tick 120", true, 300};
  back.move_at = 120;
  back.move_by = -4;
  run(back);
  for (int target : {16, 17, 18, 19}) {
    Scenario onto{"local phase moved from 5 onto " + std::to_string(target) + " in tick 120", true, 300};
    onto.move_at = 120;
    onto.move_by = target - 6;
    run(onto);
  }
  for (int from : {17, 18}) {
    Scenario out{"local phase moved from " + std::to_string(from) + " onto 0 in tick 120", true, 300};
    out.move_at = 120;
    out.move_phase = from;
    out.move_by = 19 - from;
    run(out);
  }
  std::printf("output links: %s (%d failure%s)\n", failures ? "FAIL" : "PASS", failures, failures == 1 ? "" : "s");
  return failures ? 1 : 0;
}
