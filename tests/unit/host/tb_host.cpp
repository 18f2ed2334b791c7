// =============================================================================
// tb_host.cpp : tsf_host unit tests
// =============================================================================

#include "Vtsf_host.h"
#include "verilated.h"
#include "host_models.h"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <string>

// test parameters of the build (see Makefile)
static const uint64_t QUIET = 4000;
static const uint64_t LEASE = 60000;

static const uint64_t BOARD_MAC = 0x02A1B2C3D4E5ull;
static const uint32_t BOARD_IP  = 0x0A000002;
static const uint64_t FALLBACK_MAC = 0x020000000001ull;
static const uint32_t FALLBACK_IP  = 0xC0A801C8;

static const Endpoint HOST_A = {0x001122334455ull, 0x0A000010, 40000};
static const Endpoint HOST_B = {0x00AABBCCDDEEull, 0x0A000011, 40001};
static const Endpoint BOARD  = {BOARD_MAC, BOARD_IP, 6340};

enum { QUERY = 0, OPEN, CLOSE, READ, WRITE, READ_PORT, WRITE_PORT };
enum { OK = 0, BUSY, NOT_OWNER, BAD_REQUEST, BAD_ADDRESS, IGNORED, RESOURCE_BUSY };

static int failures = 0;
#define CHECK(condition, ...) do { if (!(condition)) { failures++; \
  std::printf("  check failed at line %d: %s: ", __LINE__, #condition); std::printf(__VA_ARGS__); std::printf("\n"); } } while (0)

// =============================================================================
// PHY management port
// =============================================================================
// Takes the frame on rising MDC and answers a read with the turnaround zero
// and the data, each bit delay_cycles host cycles after the rising edge that
// ends the bit before (IEEE 802.3 Clause 22 allows 0 to 300 ns).
struct PhyModel {
  uint16_t data = 0;
  uint64_t delay_cycles = 0;
  int rise = -1;
  uint64_t frame = 0;
  bool last_mdc = false, last_oe = false;
  std::deque<std::pair<uint64_t, int>> pending;
  int line = 1;

  void update(uint64_t cycle, bool mdc, bool oe, bool out) {
    if (oe && !last_oe) { rise = 0; frame = 0; }
    if (mdc && !last_mdc && rise >= 0) {
      if (rise < 46) frame = (frame << 1) | out;
      bool read = rise >= 46 && ((frame >> 10) & 3) == 2;
      int next = rise + 1;
      if (read && next == 47) pending.push_back({cycle + delay_cycles, 0});
      if (read && next >= 48 && next <= 63) pending.push_back({cycle + delay_cycles, (data >> (63 - next)) & 1});
      if (read && next == 64) pending.push_back({cycle + delay_cycles, 1});
      rise = next == 64 ? -1 : next;
    }
    while (!pending.empty() && pending.front().first <= cycle) {
      line = pending.front().second;
      pending.pop_front();
    }
    last_mdc = mdc;
    last_oe = oe;
  }
};

// =============================================================================
// Bench
// =============================================================================
struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtsf_host> dut;
  uint64_t now = 0;
  uint64_t host_next = 0, rx_next = 1300, core_next = 2700;
  static const uint64_t HOST_HALF = 4000, RX_HALF = 4003, CORE_HALF = 5556;
  uint64_t host_cycles = 0, rx_cycles = 0, core_cycles = 0;
  uint64_t strobes = 0;                 // configuration bus accesses

  std::deque<int> rx_line;              // byte or -1 for idle
  std::vector<uint8_t> tx_bytes;
  std::deque<Received> frames;
  std::vector<Received> all_frames;
  FlashModel flash;
  PhyModel phy;
  CoreModel core;
  std::deque<std::pair<uint64_t, bool>> daq_words;
  bool daq_transfer = false;
  bool strobe_in_reset = false;
  bool daq_in_reset = false;

  explicit Bench(bool flash_good = true) {
    context = std::make_unique<VerilatedContext>();
    dut = std::make_unique<Vtsf_host>(context.get());
    flash.record(BOARD_MAC, BOARD_IP, !flash_good);
    dut->image_type = 1;
    dut->pll_ul_lock = 1;
    dut->pll_ll_lock = 1;
    dut->pll_ur_lock = 0;
    dut->reference_control = 0x02000000;
    dut->reference_status = 0;
    dut->reference_events = 0;
    dut->mdio_in = 1;
    dut->link_lost = 0;
    dut->lane_valid = 0xFFF;
    dut->host_reset = 1;
    dut->eth_rx_reset = 1;
    dut->core_reset = 1;
    dut->eval();
    run(40);
    dut->host_reset = 0;
    dut->eth_rx_reset = 0;
    dut->core_reset = 0;
  }

  void edge_host(bool rising) {
    dut->host_clock = rising;
    dut->eval();
    if (rising) {
      host_cycles++;
      if (daq_transfer && !daq_words.empty()) daq_words.pop_front();
      monitor_tx();
      flash.update(dut->qspi_cs_n_out, dut->qspi_sck_out, dut->qspi_dq_out & 1);
      dut->qspi_dq_in = flash.output << 1;
      phy.update(host_cycles, dut->mdc_out, dut->mdio_oe, dut->mdio_out);
      dut->mdio_in = dut->mdio_oe ? dut->mdio_out : phy.line;
      dut->eval();
    } else {
      dut->daq_valid = !daq_words.empty();
      if (!daq_words.empty()) dut->daq_word = daq_words.front().first;
      dut->eval();
      daq_transfer = dut->daq_valid && dut->daq_ready;
      if (daq_transfer && dut->host_reset) daq_in_reset = true;
    }
  }

  void edge_rx(bool rising) {
    dut->eth_rx_clock = rising;
    if (!rising) {
      int value = -1;
      if (!rx_line.empty()) { value = rx_line.front(); rx_line.pop_front(); }
      dut->rgmii_rx_data = value < 0 ? 0 : value;
      dut->rgmii_rx_control = value < 0 ? 0 : 3;
    } else {
      rx_cycles++;
    }
    dut->eval();
  }

  void edge_core(bool rising) {
    dut->core_clock = rising;
    dut->eval();
    if (rising) {
      core_cycles++;
      if (dut->config_write || dut->config_read) {
        strobes++;
        if (dut->core_reset) strobe_in_reset = true;
        core.pending = core.latency;
        core.pending_write = dut->config_write;
        core.pending_address = dut->config_address;
        core.pending_data = dut->config_data;
      }
    } else {
      dut->config_done = 0;
      if (core.pending > 0 && --core.pending == 0 && !dut->core_reset) {
        uint32_t data = 0;
        int status = core.access(core.pending_write, core.pending_address, core.pending_data, data);
        // CRC_START, which the core model does not map, is answered OK
        if (core.pending_write && core.pending_address == 0x30020) status = 0;
        dut->config_done = 1;
        dut->config_status = status;
        dut->config_read_data = data;
      }
      dut->eval();
    }
  }

  void step() {
    uint64_t next = std::min(host_next, std::min(rx_next, core_next));
    now = next;
    if (host_next == next) { edge_host(!dut->host_clock); host_next += HOST_HALF; }
    if (rx_next == next)   { edge_rx(!dut->eth_rx_clock); rx_next += RX_HALF; }
    if (core_next == next) { edge_core(!dut->core_clock); core_next += CORE_HALF; }
  }

  void run(uint64_t cycles) {
    uint64_t end = host_cycles + cycles;
    while (host_cycles < end) step();
  }

  void monitor_tx() {
    bool enable = dut->rgmii_tx_control & 1;
    if (enable) {
      tx_bytes.push_back(dut->rgmii_tx_data);
    } else if (!tx_bytes.empty()) {
      size_t start = 0;
      while (start < tx_bytes.size() && tx_bytes[start] == 0x55) start++;
      Received r;
      if (start == 7 && start < tx_bytes.size() && tx_bytes[start] == 0xD5) {
        std::vector<uint8_t> frame(tx_bytes.begin() + 8, tx_bytes.end());
        r = decode_frame(frame, now);
      }
      frames.push_back(r);
      all_frames.push_back(r);
      tx_bytes.clear();
    }
  }

  // frame onto the receive line after the given idle bytes
  void send(const std::vector<uint8_t>& frame, int gap = 12) {
    for (int i = 0; i < gap; i++) rx_line.push_back(-1);
    for (int i = 0; i < 7; i++) rx_line.push_back(0x55);
    rx_line.push_back(0xD5);
    for (uint8_t b : frame) rx_line.push_back(b);
  }

  void wait_line_idle() { while (!rx_line.empty()) step(); }

  bool wait_frame(uint64_t limit = 40000) {
    uint64_t end = host_cycles + limit;
    while (frames.empty() && host_cycles < end) step();
    return !frames.empty();
  }

  Received take() { Received r = frames.front(); frames.pop_front(); return r; }

  void drain(uint64_t cycles = 3000) { run(cycles); frames.clear(); }

  Reply transact(const Endpoint& from, const Request& r, uint64_t limit = 60000) {
    send(udp_frame(from, BOARD, request_bytes(r)));
    Reply reply;
    if (!wait_frame(limit)) return reply;
    Received frame = take();
    CHECK(frame.fcs_good && frame.ip_good, "reply frame malformed");
    CHECK(frame.destination_mac == from.mac && frame.destination_ip == from.ip
          && frame.destination_port == from.port, "reply to wrong address");
    return decode_reply(frame);
  }

  // a request that gets no reply
  bool silent(const Endpoint& from, const Request& r, uint64_t limit = 8000) {
    send(udp_frame(from, BOARD, request_bytes(r)));
    wait_line_idle();
    return !wait_frame(limit);
  }

  void reset_host(bool board) {
    dut->host_reset = 1;
    if (board) { dut->eth_rx_reset = 1; dut->core_reset = 1; }
    run(24);
    dut->host_reset = 0;
    dut->eth_rx_reset = 0;
    dut->core_reset = 0;
  }

  void wait_ready() { run(QUIET + 200); frames.clear(); }
};

// host-side session helper
struct Host {
  Bench& bench;
  Endpoint endpoint;
  uint32_t sequence;
  uint32_t session = 0;
  Host(Bench& b, const Endpoint& e, uint32_t first) : bench(b), endpoint(e), sequence(first) {}

  Reply request(uint8_t operation, uint32_t address = 0, uint16_t count = 0, std::vector<uint32_t> data = {}) {
    Request r{operation, operation == OPEN ? 0 : session, sequence, address, count, data};
    Reply reply = bench.transact(endpoint, r);
    if (reply.valid && reply.status != 0xFF) sequence++;
    if (operation == OPEN && reply.status == OK) session = reply.session;
    return reply;
  }
  Request make(uint8_t operation, uint32_t address = 0, uint16_t count = 0, std::vector<uint32_t> data = {}) {
    return Request{operation, operation == OPEN ? 0 : session, sequence, address, count, data};
  }
};

// counters are read inside the owner's session
static uint32_t read_word(Host& h, uint32_t address) {
  Reply r = h.request(READ, address, 1);
  CHECK(r.valid && r.status == OK && r.data.size() == 1, "read of %06x failed, status %d", address, r.status);
  return r.data.empty() ? 0xDEADBEEF : r.data[0];
}

// =============================================================================
// Tests
// =============================================================================
static void test_arp() {
  Bench b;
  b.wait_ready();
  b.send(arp_request(HOST_A, BOARD_IP));
  CHECK(b.wait_frame(), "no ARP reply");
  if (!b.frames.empty()) {
    Received r = b.take();
    CHECK(r.fcs_good, "ARP reply FCS");
    CHECK(r.type == 0x0806 && r.destination_mac == HOST_A.mac, "ARP reply header");
    CHECK(get16(r.frame, 20) == 2 && get48(r.frame, 22) == BOARD_MAC && get32(r.frame, 28) == BOARD_IP
          && get48(r.frame, 32) == HOST_A.mac && get32(r.frame, 38) == HOST_A.ip, "ARP reply fields");
    CHECK(r.frame.size() == 64, "ARP reply length %zu", r.frame.size());
  }
  b.send(arp_request(HOST_A, BOARD_IP + 1));
  b.wait_line_idle();
  CHECK(!b.wait_frame(4000), "ARP for another address answered");
}

static void test_flash_fallback() {
  Bench b(false);
  b.wait_ready();
  b.send(arp_request(HOST_A, FALLBACK_IP));
  CHECK(b.wait_frame(), "no ARP reply on the fallback address");
  if (!b.frames.empty()) {
    Received r = b.take();
    CHECK(get48(r.frame, 22) == FALLBACK_MAC && get32(r.frame, 28) == FALLBACK_IP, "fallback addresses");
  }
  Endpoint board = {FALLBACK_MAC, FALLBACK_IP, 6340};
  b.send(udp_frame(HOST_A, board, request_bytes(Request{QUERY, 0, 0, 0, 0, {}})));
  CHECK(b.wait_frame(), "no QUERY reply");
  if (!b.frames.empty()) {
    Reply q = decode_reply(b.take());
    CHECK(q.status == OK && (q.state & 4) == 0, "flash_ok set with a bad record, state %02x", q.state);
  }
}

static void test_query() {
  Bench b;
  b.wait_ready();
  Reply q = b.transact(HOST_A, Request{QUERY, 0, 77, 0, 0, {}});
  CHECK(q.valid && q.status == OK, "QUERY status %d", q.status);
  CHECK(q.data.size() == 2 && q.data[0] == 0x54530101 && q.data[1] == 0, "QUERY data");
  CHECK(q.state == 0x06, "QUERY state %02x", q.state);
  CHECK(q.sequence == 77 && q.operation == QUERY, "QUERY header copy");
}

static void test_bad_fcs() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 10);
  Reply o = a.request(OPEN);
  CHECK(o.status == OK, "OPEN");
  Request w = a.make(WRITE, 0x800010, 1, {0x1234});
  b.send(udp_frame(HOST_A, BOARD, request_bytes(w)) , 12);
  std::vector<uint8_t> bad = udp_frame(HOST_A, BOARD, request_bytes(w));
  bad[bad.size() - 1] ^= 0x80;
  b.rx_line.clear();
  b.send(bad);
  b.wait_line_idle();
  CHECK(!b.wait_frame(5000), "frame with bad FCS answered");
  CHECK(read_word(a, 0x800018) == 1, "RX_DROPPED after one bad FCS");
  Request bad_magic = a.make(WRITE, 0x800010, 1, {1});
  bad_magic.magic = 0x1111;
  Reply r = b.transact(HOST_A, bad_magic);
  CHECK(r.status == BAD_REQUEST, "wrong magic gives %d", r.status);
  Request bad_count = a.make(READ, 0x800010, 0);
  r = b.transact(HOST_A, bad_count);
  CHECK(r.status == BAD_REQUEST, "zero count gives %d", r.status);
  CHECK(read_word(a, 0x80001A) == 2, "BAD_REQUESTS");
}

static void test_open_write_read() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 100);
  Reply o = a.request(OPEN);
  CHECK(o.status == OK && o.session == 1 && (o.state & 3) == 1, "OPEN status %d session %u state %02x",
        o.status, o.session, o.state);
  Reply w = a.request(WRITE, 0x800010, 4, {0x0000A0A1, 0xA2A3A4A5, 0x0A000099, 0x0000C350});
  CHECK(w.status == OK && w.data.empty(), "shell WRITE status %d", w.status);
  Reply r = a.request(READ, 0x800010, 4);
  CHECK(r.status == OK && r.data.size() == 4 && r.data[0] == 0xA0A1 && r.data[1] == 0xA2A3A4A5
        && r.data[2] == 0x0A000099 && r.data[3] == 0xC350, "shell READ back");
  r = a.request(READ, 0x800000, 1);
  CHECK(r.status == OK && r.data.size() == 1 && r.data[0] == 0x54530101, "ID register");
  r = a.request(READ, 0x800008, 3);
  CHECK(r.data.size() == 3 && r.data[0] == (BOARD_MAC >> 32) && r.data[1] == uint32_t(BOARD_MAC)
        && r.data[2] == BOARD_IP, "address registers");
  w = a.request(WRITE, 0x000000, 3, {1, 2, 3});
  CHECK(w.status == OK, "mask WRITE status %d", w.status);
  r = a.request(READ, 0x000000, 3);
  CHECK(r.status == OK && r.data.size() == 3 && r.data[0] == 1 && r.data[1] == 2 && r.data[2] == 3, "mask READ");
  w = a.request(WRITE_PORT, 0x000005, 3, {7, 8, 9});
  CHECK(w.status == OK && b.core.memory[5] == 9 && b.core.write_count[5] == 3, "WRITE_PORT");
  w = a.request(WRITE, 0x000010, 4, {1, 2, 3, 4});
  CHECK(w.status == BAD_ADDRESS && b.core.write_count[0x11] == 1 && b.core.write_count[0x12] == 0,
        "mask WRITE past the end status %d", w.status);
  w = a.request(WRITE, 0x100000, 2, {5, 6});
  CHECK(w.status == IGNORED, "table write outside access gives %d", w.status);
  r = a.request(READ, 0x500000, 1);
  CHECK(r.status == BAD_ADDRESS && r.data.empty(), "unmapped space gives %d", r.status);
  r = a.request(READ, 0x800005, 1);
  CHECK(r.status == BAD_ADDRESS, "unlisted shell word gives %d", r.status);
  r = a.request(READ, 0x010000, 1);
  CHECK(r.status == BAD_ADDRESS, "core word above 16 bits gives %d", r.status);
  r = a.request(READ, 0x800004, 1);
  CHECK(r.data.size() == 1 && r.data[0] == 1, "SESSION register");
  Reply c = a.request(CLOSE);
  CHECK(c.status == OK && (c.state & 1) == 0, "CLOSE");
  Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}});
  CHECK(q.data.size() == 2 && q.data[1] == 0 && (q.state & 1) == 0, "free after CLOSE");
}

// OPEN and WRITE each followed by an identical datagram; the original is held
// in execute by a 256-word table write
static void test_duplicate_back_to_back() {
  for (int gap : {0, 1, 2, 3, 5, 8, 13, 21, 34, 64}) {
    Bench b;
    b.wait_ready();
    Host a(b, HOST_A, 1000);
    CHECK(a.request(OPEN).status == OK, "OPEN");
    CHECK(a.request(WRITE, 0x300001, 1, {1}).status == OK, "table access on");

    // duplicate OPEN right behind an OPEN of the same host
    a.session = 0;
    Request open = a.make(OPEN);
    std::vector<uint8_t> frame = udp_frame(HOST_A, BOARD, request_bytes(open));
    b.send(frame);
    b.send(frame, 12 + gap);
    b.wait_line_idle();
    b.run(6000);
    CHECK(b.frames.size() == 2, "gap %d: %zu replies to OPEN pair", gap, b.frames.size());
    if (b.frames.size() == 2) {
      Reply first = decode_reply(b.frames[0]), second = decode_reply(b.frames[1]);
      CHECK(first.bytes == second.bytes && first.status == OK && first.session == 2,
            "gap %d: OPEN replies differ or session %u", gap, first.session);
      a.session = first.session;
    }
    b.frames.clear();
    a.sequence++;

    std::vector<uint32_t> data(256);
    for (int i = 0; i < 256; i++) data[i] = 0x1000 * gap + i;
    Request write = a.make(WRITE, 0x100100, 256, data);
    frame = udp_frame(HOST_A, BOARD, request_bytes(write));
    b.send(frame);
    b.send(frame, 12 + gap);
    b.wait_line_idle();
    b.run(12000);
    CHECK(b.frames.size() == 2, "gap %d: %zu replies to WRITE pair", gap, b.frames.size());
    if (b.frames.size() == 2)
      CHECK(decode_reply(b.frames[0]).bytes == decode_reply(b.frames[1]).bytes
            && decode_reply(b.frames[0]).status == OK, "gap %d: WRITE replies differ", gap);
    CHECK(b.core.write_count[0x10100] == 1 && b.core.write_count[0x101FF] == 1,
          "gap %d: WRITE executed %u times", gap, b.core.write_count[0x10100]);
    b.frames.clear();
    a.sequence++;
    Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}});
    CHECK(q.data.size() == 2 && q.data[1] == 2, "gap %d: session after duplicate OPEN is %u", gap,
          q.data.size() == 2 ? q.data[1] : 0);
  }
}

// duplicate timed around the end stage of a short original; the sweep steps
// one receive byte at a time through the original's whole pipeline
static void test_duplicate_after_end() {
  int bad = 0;
  for (int gap = 0; gap < 90; gap++) {
    Bench b;
    b.wait_ready();
    Host a(b, HOST_A, 50);
    Request open = a.make(OPEN);
    std::vector<uint8_t> frame = udp_frame(HOST_A, BOARD, request_bytes(open));
    b.send(frame);
    b.send(frame, 12 + gap);
    b.wait_line_idle();
    b.run(3000);
    bool good = b.frames.size() == 2;
    if (good) {
      Reply first = decode_reply(b.frames[0]), second = decode_reply(b.frames[1]);
      good = first.bytes == second.bytes && first.session == 1;
      a.session = first.session;
    }
    b.frames.clear();
    a.sequence++;
    Request write = a.make(WRITE, 0x000002, 1, {0x55});
    frame = udp_frame(HOST_A, BOARD, request_bytes(write));
    b.send(frame);
    b.send(frame, 12 + gap);
    b.wait_line_idle();
    b.run(3000);
    good = good && b.frames.size() == 2 && b.core.write_count[2] == 1;
    b.frames.clear();
    Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}});
    good = good && q.data.size() == 2 && q.data[1] == 1;
    if (!good) bad++;
    CHECK(good, "gap %d: duplicate executed again or replies differ", gap);
  }
  (void)bad;
}

static void reset_then_retry(bool board) {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 300);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  CHECK(a.request(WRITE, 0x000001, 1, {0x77}).status == OK, "WRITE");
  Request write_again = a.make(WRITE, 0x000001, 1, {0x78});
  b.reset_host(board);
  // the same OPEN arrives in the first receive cycle after the reset: dropped
  Request open{OPEN, 0, 300, 0, 0, {}};
  b.send(udp_frame(HOST_A, BOARD, request_bytes(open)), 0);
  b.wait_line_idle();
  CHECK(!b.wait_frame(2000), "request inside the quiet time answered");
  b.run(QUIET);
  b.frames.clear();
  // a request of the session before the reset finds the board free
  Reply late = b.transact(HOST_A, write_again);
  CHECK(late.status == NOT_OWNER, "old WRITE after reset: status %d", late.status);
  Reply o = b.transact(HOST_A, open);
  CHECK(o.status == OK && o.session == 1 && (o.state & 2) == 0, "OPEN after reset: status %d session %u state %02x",
        o.status, o.session, o.state);
  a.session = o.session;
  a.sequence = 301;
  CHECK(b.core.write_count[1] == 1, "old WRITE executed again");
  CHECK(read_word(a, 0x800018) >= 1, "quiet-time drop counted");
}

static void test_reset_then_retry() { reset_then_retry(true); reset_then_retry(false); }

// the first request that reaches parse after the quiet time, with arrival
// stepped across the end of the quiet time
static void test_first_access_after_quiet() {
  int executed = 0, dropped = 0;
  for (int offset = -400; offset <= 200; offset += 40) {
    Bench b;
    b.reset_host(false);
    b.run(QUIET - 100 + offset);
    b.frames.clear();
    Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}}, 3000);
    if (q.valid) executed++; else dropped++;
  }
  CHECK(executed > 0 && dropped > 0, "quiet time edge not crossed: %d answered, %d dropped", executed, dropped);
}

static void test_lease_during_request() {
  int kept = 0, expired = 0, opened = 0;
  for (int offset = 700; offset <= 1300; offset += 6) {
    Bench b;
    b.wait_ready();
    Host a(b, HOST_A, 20);
    CHECK(a.request(OPEN).status == OK, "OPEN");
    b.run(LEASE + offset - 1200);
    b.frames.clear();
    Reply w = a.request(WRITE, 0x800012, 1, {uint32_t(offset)});
    Reply q = b.transact(HOST_B, Request{QUERY, 0, 0, 0, 0, {}});
    if (w.status == OK) kept++; else expired++;
    if (w.status == OK)
      CHECK((q.state & 1) == 1 && q.data.size() == 2 && q.data[1] == 1, "offset %d: WRITE OK but board free", offset);
    else
      CHECK(w.status == NOT_OWNER && (q.state & 1) == 0, "offset %d: WRITE %d, state %02x", offset, w.status, q.state);
    // OPEN of the owner against the expiry
    if (w.status != OK) continue;
    b.run(LEASE + offset - 1200);
    a.session = 0;
    Reply o = a.request(OPEN);
    q = b.transact(HOST_B, Request{QUERY, 0, 0, 0, 0, {}});
    CHECK(o.status == OK && (q.state & 1) == 1 && q.data.size() == 2 && q.data[1] == o.session,
          "offset %d: OPEN %d, table differs", offset, o.status);
    opened++;
  }
  CHECK(kept > 0 && expired > 0, "expiry not crossed: %d kept, %d expired", kept, expired);
}

// Host B's OPEN with its arrival stepped one cycle at a time across the lease
// expiry of host A's session. The lease can end the session at the edge at
// which the OPEN enters the parse stage. BUSY is correct only while the board
// is owned, and nothing clears ownership between that decision and the reply.
static Reply open_against_lease(int offset) {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 20);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  b.run(LEASE + offset);
  b.frames.clear();
  Reply o = b.transact(HOST_B, Request{OPEN, 0, 7, 0, 0, {}});
  if (o.status == BUSY)
    CHECK((o.state & 1) == 1, "offset %d: BUSY while the board is free, state %02x", offset, o.state);
  else
    CHECK(o.status == OK && o.session == 2 && (o.state & 1) == 1, "offset %d: OPEN %d session %u state %02x",
          offset, o.status, o.session, o.state);
  return o;
}

static void test_lease_at_arrival() {
  int low = -1200, high = 400;
  bool low_busy = open_against_lease(low).status == BUSY;
  bool high_open = open_against_lease(high).status == OK;
  CHECK(low_busy && high_open, "window does not contain the expiry");
  if (!low_busy || !high_open) return;
  while (high - low > 1) {
    int middle = (low + high) / 2;
    if (open_against_lease(middle).status == BUSY) low = middle; else high = middle;
  }
  int busy = 0, opened = 0;
  for (int offset = low - 4; offset <= high + 4; offset++) {
    if (open_against_lease(offset).status == BUSY) busy++; else opened++;
  }
  CHECK(busy > 0 && opened > 0, "expiry not crossed: %d BUSY, %d opened", busy, opened);
}

static void test_sequence_wrap() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 0xFFFFFFFE);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  CHECK(a.request(WRITE, 0x800012, 1, {1}).status == OK, "WRITE at 0xFFFFFFFF");
  Request old = a.make(WRITE, 0x800012, 1, {2});
  old.sequence = 0xFFFFFFFF;
  CHECK(a.request(WRITE, 0x800012, 1, {3}).status == OK && a.sequence == 1, "WRITE at 0");
  CHECK(b.silent(HOST_A, old), "replay of last - 1 answered");
  Request far = a.make(WRITE, 0x800012, 1, {4});
  far.sequence = 0 - 0x80000000u;
  CHECK(b.silent(HOST_A, far), "replay of last - 2^31 answered");
  CHECK(read_word(a, 0x800012) == 3, "stale request executed");
  CHECK(read_word(a, 0x800019) == 2, "STALE_REQUESTS");
}

// numbers used by requests that were not executed are skipped by the host
static void test_sequence_skip() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 40);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  CHECK(a.request(WRITE, 0x800012, 1, {1}).status == OK, "WRITE at 41");
  CHECK(a.request(READ, 0x800012, 0).status == BAD_REQUEST, "READ of zero words at 42");
  Reply next = a.request(WRITE, 0x800012, 1, {2});
  CHECK(next.status == OK && next.sequence == 43, "WRITE at 43 after BAD_REQUEST: status %d", next.status);
  Request foreign = a.make(WRITE, 0x800012, 1, {3});
  foreign.session = a.session + 7;
  CHECK(b.transact(HOST_A, foreign).status == NOT_OWNER, "WRITE of another session at 44");
  a.sequence++;
  CHECK(a.request(WRITE, 0x800012, 1, {4}).status == OK, "WRITE at 45 after NOT_OWNER");
  Request half = a.make(WRITE, 0x800012, 1, {5});
  half.sequence = 45 + 0x80000000u;
  CHECK(b.silent(HOST_A, half), "request 2^31 past the last executed answered");
  Request edge = a.make(WRITE, 0x800012, 1, {6});
  edge.sequence = 45 + 0x7FFFFFFFu;
  CHECK(b.transact(HOST_A, edge).status == OK, "request 2^31 - 1 past the last executed");
  a.sequence = edge.sequence + 1;
  CHECK(read_word(a, 0x800012) == 6, "register after the skips");
  CHECK(read_word(a, 0x800019) == 1, "STALE_REQUESTS");
}

static void test_two_hosts_same_sequence() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 5), c(b, HOST_B, 5);
  Reply o = a.request(OPEN);
  CHECK(o.status == OK && o.session == 1, "first OPEN");
  Reply p = c.request(OPEN);
  CHECK(p.status == BUSY, "second host OPEN gives %d", p.status);
  Reply w = c.request(WRITE, 0x800012, 1, {9});
  CHECK(w.status == NOT_OWNER, "second host WRITE gives %d", w.status);
  Request same = a.make(WRITE, 0x800012, 1, {10});
  same.session = 1;
  same.sequence = 6;
  Reply x = b.transact(HOST_B, same);
  CHECK(x.status == NOT_OWNER, "other host with the owner's session gives %d", x.status);
  CHECK(a.request(WRITE, 0x800012, 1, {11}).status == OK, "owner WRITE");
  CHECK(read_word(a, 0x800012) == 11, "register");
}

static void replay_across_reset(bool board) {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 40);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  Request w = a.make(WRITE, 0x800012, 1, {0xAA});
  CHECK(b.transact(HOST_A, w).status == OK, "WRITE");
  b.reset_host(board);
  b.run(200);
  CHECK(b.silent(HOST_A, w, 2000), "replay in quiet time answered");
  b.run(QUIET);
  b.frames.clear();
  Host probe(b, HOST_B, 1);
  CHECK(probe.request(OPEN).status == OK, "OPEN after quiet");
  CHECK(read_word(probe, 0x800018) == 1, "RX_DROPPED after replay");
  CHECK(read_word(probe, 0x800012) == 0, "replayed WRITE executed");
}

static void test_replay_across_reset() { replay_across_reset(true); replay_across_reset(false); }

static void test_replay_old_session() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 60);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  Request w = a.make(WRITE, 0x800012, 1, {0x11});
  CHECK(b.transact(HOST_A, w).status == OK, "WRITE");
  a.sequence++;
  CHECK(a.request(CLOSE).status == OK, "CLOSE");
  Reply o = a.request(OPEN);
  CHECK(o.status == OK && o.session == 2, "second OPEN");
  Reply r = b.transact(HOST_A, w);
  CHECK(r.status == NOT_OWNER && r.session == 1, "old WRITE gives %d", r.status);
}

static void test_orphan_session_reopen() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 70), c(b, HOST_B, 3);
  Request open = a.make(OPEN);
  CHECK(b.transact(HOST_A, open).status == OK, "OPEN");
  a.sequence++;
  a.session = 1;
  CHECK(a.request(CLOSE).status == OK, "CLOSE");
  Reply orphan = b.transact(HOST_A, open);
  CHECK(orphan.status == OK && orphan.session == 2, "delayed OPEN opens session %u status %d", orphan.session, orphan.status);
  Reply busy = c.request(OPEN);
  CHECK(busy.status == BUSY, "other host gets %d while orphan open", busy.status);
  Reply again = a.request(OPEN);
  CHECK(again.status == OK && again.session == 3, "owner reopens, status %d session %u", again.status, again.session);
  CHECK(a.request(CLOSE).status == OK, "CLOSE");
  // orphan again, then the other host waits for the lease
  Reply orphan2 = b.transact(HOST_A, open);
  CHECK(orphan2.status == OK, "second orphan");
  CHECK(c.request(OPEN).status == BUSY, "BUSY before lease");
  b.run(LEASE + 500);
  Reply late = c.request(OPEN);
  CHECK(late.status == OK, "OPEN after lease gives %d", late.status);
}

static void test_open_same_sequence() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 90);
  Reply o = a.request(OPEN);
  CHECK(o.status == OK, "OPEN");
  Reply again = b.transact(HOST_A, Request{OPEN, 0, 90, 0, 0, {}});
  CHECK(again.bytes == o.bytes, "restarted host does not get the stored reply");
  Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}});
  CHECK(q.data.size() == 2 && q.data[1] == 1, "session moved");
}

// loss: the reply is lost and the host retries; reordering: an older request
// arrives after a newer one
static void test_loss_and_reorder() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 500);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  Request w1 = a.make(WRITE, 0x000003, 1, {1});
  b.send(udp_frame(HOST_A, BOARD, request_bytes(w1)));
  CHECK(b.wait_frame(), "first WRITE");
  b.frames.clear();                                   // reply lost
  Reply retry = b.transact(HOST_A, w1);
  CHECK(retry.status == OK && b.core.write_count[3] == 1, "retry executed again");
  a.sequence++;
  Request w2 = a.make(WRITE, 0x000003, 1, {2});
  CHECK(b.transact(HOST_A, w2).status == OK, "second WRITE");
  a.sequence++;
  CHECK(b.silent(HOST_A, w1), "reordered old WRITE answered");
  CHECK(b.core.memory[3] == 2 && b.core.write_count[3] == 2, "reordered WRITE executed");
}

static void test_core_reset() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 800);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  b.dut->core_reset = 1;
  b.run(10);
  Reply w = a.request(WRITE, 0x000004, 1, {5});
  CHECK(w.status == RESOURCE_BUSY, "core write during core reset gives %d", w.status);
  // release the core reset at every phase against a running block write
  for (int delay = 0; delay < 40; delay += 3) {
    b.dut->core_reset = 1;
    std::vector<uint32_t> data(64, 0xC0DE0000u + delay);
    a.bench.send(udp_frame(HOST_A, BOARD, request_bytes(a.make(WRITE, 0x100000, 64, data))));
    b.wait_line_idle();
    b.run(delay);
    b.dut->core_reset = 0;
    CHECK(b.wait_frame(), "no reply across core reset");
    Reply r = b.frames.empty() ? Reply() : decode_reply(b.take());
    CHECK(r.status == OK || r.status == RESOURCE_BUSY || r.status == IGNORED, "status %d", r.status);
    a.sequence++;
  }
  CHECK(!b.strobe_in_reset, "configuration strobe while the core was in reset");
  Reply r = a.request(WRITE, 0x000004, 1, {6});
  CHECK(r.status == OK && b.core.memory[4] == 6, "write after core reset");
}

static void test_host_reset_mid_traffic() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 1);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  CHECK(a.request(WRITE, 0x300001, 1, {1}).status == OK, "table access");
  std::vector<uint32_t> data(256, 0x5A5A);
  b.send(udp_frame(HOST_A, BOARD, request_bytes(a.make(WRITE, 0x100000, 256, data))));
  b.wait_line_idle();
  b.run(300);
  b.reset_host(false);
  b.run(2000);
  uint64_t seen = b.core.write_count[0x100FF];
  b.run(QUIET);
  b.frames.clear();
  Reply retry = b.transact(HOST_A, a.make(WRITE, 0x100000, 256, data));
  CHECK(retry.status == NOT_OWNER, "retry after host reset gives %d", retry.status);
  Reply q = b.transact(HOST_A, Request{QUERY, 0, 0, 0, 0, {}});
  CHECK((q.state & 2) == 2 && (q.state & 1) == 0, "reset_seen after host reset, state %02x", q.state);
  CHECK(b.core.write_count[0x100FF] == seen, "writes after the reset");
  CHECK(!b.daq_in_reset, "DAQ word taken during reset");
}

// events of 5, 700 and 7 words; datagrams of at most 324 words
static void test_readout() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 1);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  const Endpoint sink = {0x0010A0B0C0D0ull, 0x0A000020, 7000};
  CHECK(a.request(WRITE, 0x800010, 4, {uint32_t(sink.mac >> 32), uint32_t(sink.mac), sink.ip, sink.port}).status == OK,
        "destination");
  std::vector<std::vector<uint64_t>> events;
  uint32_t numbers[3] = {41, 42, 44};
  int bodies[3] = {3, 698, 5};
  for (int e = 0; e < 3; e++) {
    std::vector<uint64_t> words;
    words.push_back((uint64_t(0x5) << 28) | numbers[e]);
    words.push_back((uint64_t(bodies[e]) << 16) | (1000 + e));
    for (int i = 0; i < bodies[e]; i++) words.push_back(((uint64_t(e) << 32) | (uint64_t(i) * 0x9E3779B1u)) & 0xFFFFFFFFFull);
    events.push_back(words);
    for (uint64_t w : words) b.daq_words.push_back({w, false});
  }
  b.run(200);
  CHECK(b.daq_words.size() == 5 + 700 + 7, "DAQ taken while readout disabled");
  CHECK(a.request(WRITE, 0x800002, 1, {1}).status == OK, "readout enable");
  b.run(40000);
  std::vector<Received> datagrams;
  for (auto& f : b.frames) if (f.destination_port == sink.port) datagrams.push_back(f);
  CHECK(datagrams.size() == 1 + 3 + 1, "%zu datagrams", datagrams.size());
  size_t d = 0;
  for (int e = 0; e < 3 && d < datagrams.size(); e++) {
    size_t total = events[e].size(), fragments = (total + 323) / 324, offset = 0;
    for (size_t f = 0; f < fragments && d < datagrams.size(); f++, d++) {
      const Received& r = datagrams[d];
      CHECK(r.fcs_good && r.ip_good && r.destination_mac == sink.mac && r.destination_ip == sink.ip
            && r.source_port == 6341, "event %d fragment %zu framing", e, f);
      if (r.udp.size() < 8) continue;
      CHECK(get16(r.udp, 0) == 0x5445 && r.udp[2] == f && r.udp[3] == fragments && get32(r.udp, 4) == numbers[e],
            "event %d fragment %zu header", e, f);
      size_t words = std::min<size_t>(324, total - offset);
      size_t bytes = 9 * (words / 2) + 5 * (words % 2);
      CHECK(r.udp.size() == 8 + bytes, "event %d fragment %zu length %zu", e, f, r.udp.size());
      bool match = true;
      for (size_t i = 0; i < words && 8 + 9 * (i / 2) + 4 < r.udp.size(); i += 2) {
        const uint8_t* p = &r.udp[8 + 9 * (i / 2)];
        uint64_t first = (uint64_t(p[0]) << 28) | (uint64_t(p[1]) << 20) | (p[2] << 12) | (p[3] << 4) | (p[4] >> 4);
        if (first != events[e][offset + i]) match = false;
        if (i + 1 < words) {
          uint64_t second = (uint64_t(p[4] & 15) << 32) | (uint64_t(p[5]) << 24) | (p[6] << 16) | (p[7] << 8) | p[8];
          if (second != events[e][offset + i + 1]) match = false;
        } else if (p[4] & 15) {
          match = false;
        }
      }
      CHECK(match, "event %d fragment %zu words", e, f);
      offset += words;
    }
  }
  b.frames.clear();
  CHECK(read_word(a, 0x80001B) == 5, "DATAGRAMS_SENT");
}

static void test_mdio() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 1);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  b.send(udp_frame(HOST_A, BOARD, request_bytes(a.make(WRITE, 0x80000C, 1, {0x40000000u | (1u << 25) | (2u << 20) | 0x1234}))));
  uint64_t bits = 0;
  int count = 0;
  bool last_mdc = false;
  for (int i = 0; i < 64 * 70; i++) {
    b.run(1);
    if (b.dut->mdc_out && !last_mdc && b.dut->mdio_oe) { bits = (bits << 1) | b.dut->mdio_out; count++; }
    last_mdc = b.dut->mdc_out;
  }
  CHECK(count == 64 && (bits & 0xFFFFFFFFull) == ((0x5ull << 28) | (1ull << 23) | (2ull << 18) | (2ull << 16) | 0x1234),
        "MDIO frame %d bits %016llx", count, (unsigned long long)bits);
}

// a read from a PHY that changes its output right after MDC rises and from
// one that takes 296 ns
static void test_mdio_read() {
  for (uint64_t delay : {0, 37}) {
    Bench b;
    b.wait_ready();
    Host a(b, HOST_A, 1);
    CHECK(a.request(OPEN).status == OK, "OPEN");
    b.phy.data = delay ? 0x4C72 : 0xB38D;
    b.phy.delay_cycles = delay;
    CHECK(a.request(WRITE, 0x80000C, 1, {0x80000000u | (1u << 25) | (2u << 20)}).status == OK, "MDIO start");
    b.run(64 * 70);
    uint32_t value = read_word(a, 0x80000C);
    CHECK(value == b.phy.data, "MDIO read %08x from a PHY with %llu ns delay, expected %04x", value,
          (unsigned long long)(delay * 8), b.phy.data);
  }
}

// LINK_LOSS_FLAGS in the core control space, answered by the host port
static void test_link_loss_flags() {
  const uint32_t FLAGS = 0x30002C;
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 500);
  CHECK(a.request(OPEN).status == OK, "OPEN");
  CHECK(read_word(a, FLAGS) == 0, "LINK_LOSS_FLAGS not clear after reset");

  // link 2 lost for two ticks, lane 7 without a valid entry for one tick
  b.dut->link_lost = 0x4;
  b.run(42);
  b.dut->link_lost = 0;
  b.dut->lane_valid = 0xFFF & ~(1u << 7);
  b.run(21);
  b.dut->lane_valid = 0xFFF;
  b.run(10);
  uint64_t strobes = b.strobes;
  uint32_t flags = read_word(a, FLAGS);
  CHECK(flags == 0x00800004, "LINK_LOSS_FLAGS %08x after link 2 and lane 7", flags);
  CHECK(b.strobes == strobes, "LINK_LOSS_FLAGS read reached the core bus");
  Reply r = a.request(READ, 0x300001, 1);
  CHECK(r.status == OK && b.strobes == strobes + 1, "CORE_CONTROL read did not reach the core bus");

  // writing ones clears those bits only
  Reply w = a.request(WRITE, FLAGS, 1, {0x00000004});
  CHECK(w.status == OK, "LINK_LOSS_FLAGS write status %d", w.status);
  flags = read_word(a, FLAGS);
  CHECK(flags == 0x00800000, "LINK_LOSS_FLAGS %08x after clearing bit 2", flags);

  // a level still present sets its flag again after the clear
  b.dut->link_lost = 0x1;
  b.run(42);
  w = a.request(WRITE, FLAGS, 1, {0xFFFFFFFF});
  flags = read_word(a, FLAGS);
  CHECK(flags == 0x00000001, "LINK_LOSS_FLAGS %08x with link 0 still lost", flags);
  b.dut->link_lost = 0;
  b.run(10);
  w = a.request(WRITE, FLAGS, 1, {0xFFFFFFFF});
  flags = read_word(a, FLAGS);
  CHECK(flags == 0, "LINK_LOSS_FLAGS %08x after clearing all", flags);

  // core reset: no flag is taken, and the word is refused like any core word
  b.dut->link_lost = 0x1;
  b.run(42);
  b.dut->link_lost = 0;
  b.run(10);
  b.dut->core_reset = 1;
  b.dut->link_lost = 0xF;
  b.dut->lane_valid = 0;
  b.run(100);
  r = a.request(READ, FLAGS, 1);
  CHECK(r.status == RESOURCE_BUSY && r.data.empty(), "LINK_LOSS_FLAGS read in core reset gives %d", r.status);
  w = a.request(WRITE, FLAGS, 1, {0xFFFFFFFF});
  CHECK(w.status == RESOURCE_BUSY, "LINK_LOSS_FLAGS write in core reset gives %d", w.status);
  b.dut->link_lost = 0;
  b.dut->lane_valid = 0xFFF;
  b.run(10);
  b.dut->core_reset = 0;
  b.run(10);
  flags = read_word(a, FLAGS);
  CHECK(flags == 0x00000001, "LINK_LOSS_FLAGS %08x after a core reset", flags);
}

// bridge time-outs: 2^18 core cycles, and 2^24 for CRC_START
static void test_bridge_timeout() {
  Bench b;
  b.wait_ready();
  Host a(b, HOST_A, 700);
  CHECK(a.request(OPEN).status == OK, "OPEN");

  // an answer 400,000 core cycles late is cut by the time-out
  b.core.latency = 400000;
  uint64_t start = b.core_cycles;
  Reply r = b.transact(HOST_A, a.make(READ, 0x300001, 1), 1000000);
  a.sequence++;
  uint64_t waited = b.core_cycles - start;
  CHECK(r.valid && r.status == BAD_ADDRESS, "late core answer gives %d", r.status);
  CHECK(waited > 262144 && waited < 300000, "time-out after %llu core cycles", (unsigned long long)waited);
  b.run(400000 * 3 / 4);
  b.drain();

  // the test lease has run out while idle, so the session is opened again
  a.session = 0;
  CHECK(a.request(OPEN).status == OK, "OPEN after the wait");

  // CRC_START waits for an answer 300,000 core cycles late
  b.core.latency = 300000;
  start = b.core_cycles;
  r = b.transact(HOST_A, a.make(WRITE, 0x300020, 1, {1}), 1000000);
  a.sequence++;
  waited = b.core_cycles - start;
  CHECK(r.valid && r.status == OK, "CRC_START gives %d", r.status);
  CHECK(waited > 300000, "CRC_START answered after %llu core cycles", (unsigned long long)waited);
  b.core.latency = 1;
  r = a.request(READ, 0x300001, 1);
  CHECK(r.valid && r.status == OK, "core read after CRC_START gives %d, valid %d", r.status, r.valid);
}

// =============================================================================
// Main
// =============================================================================
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  struct Test { const char* name; std::function<void()> run; };
  std::vector<Test> tests = {
    {"arp", test_arp},
    {"flash_fallback", test_flash_fallback},
    {"query", test_query},
    {"bad_fcs", test_bad_fcs},
    {"open_write_read", test_open_write_read},
    {"ctl_duplicate_back_to_back", test_duplicate_back_to_back},
    {"ctl_duplicate_after_end", test_duplicate_after_end},
    {"ctl_reset_then_retry", test_reset_then_retry},
    {"first_access_after_quiet", test_first_access_after_quiet},
    {"ctl_lease_during_request", test_lease_during_request},
    {"ctl_lease_at_arrival", test_lease_at_arrival},
    {"ctl_sequence_wrap", test_sequence_wrap},
    {"ctl_sequence_skip", test_sequence_skip},
    {"ctl_two_hosts_same_sequence", test_two_hosts_same_sequence},
    {"ctl_replay_across_reset", test_replay_across_reset},
    {"ctl_replay_old_session", test_replay_old_session},
    {"ctl_orphan_session_reopen", test_orphan_session_reopen},
    {"ctl_open_same_sequence", test_open_same_sequence},
    {"loss_and_reorder", test_loss_and_reorder},
    {"core_reset", test_core_reset},
    {"host_reset_mid_traffic", test_host_reset_mid_traffic},
    {"readout", test_readout},
    {"mdio", test_mdio},
    {"mdio_read", test_mdio_read},
    {"link_loss_flags", test_link_loss_flags},
    {"bridge_timeout", test_bridge_timeout},
  };
  const char* only = argc > 1 && argv[1][0] != '+' ? argv[1] : nullptr;
  int passed = 0, failed = 0;
  for (auto& t : tests) {
    if (only && std::strcmp(only, t.name) != 0) continue;
    int before = failures;
    t.run();
    bool ok = failures == before;
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", t.name);
    std::fflush(stdout);
    if (ok) passed++; else failed++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
