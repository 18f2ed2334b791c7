// =============================================================================
// tests_ports.cpp : host port, DAQ and SRAM tests at the board pins
// =============================================================================
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstring>
#include <functional>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.h"
#include "device_verilated.h"
#include "host_peer.h"
#include "ports.h"
#include "runner.h"
#include "svdpi.h"
#include "verilated.h"

#include "Vtb_top__Dpi.h"

using namespace tb;

namespace ports {

// --inject flips one bit in a reply, an event and a record
RunnerOptions options;
bool long_mode = false;   // --long: full-length forms

// full-length runs, selected by --rates
int64_t rate_events  = 200;   // accepts expected at 10 kHz
int64_t record_ticks = 0;     // 0 records until the memory is full

struct Event {
    uint32_t number = 0;
    std::vector<uint64_t> words;   // headers included
    uint32_t mode() const { return uint32_t(words[0] >> 24) & 0xF; }
    uint32_t flags() const { return uint32_t(words[0] >> 28) & 0xFF; }
    uint32_t tick() const { return uint32_t(words[1]) & 0xFFFF; }
    uint32_t length() const { return uint32_t(words[1] >> 16) & 0xFFFF; }
};

// -----------------------------------------------------------------------------
// Set-up
// -----------------------------------------------------------------------------
std::unique_ptr<PortRun> make_run(uint64_t seed, const std::function<void(BenchSettings &)> &configure) {
    auto run = std::make_unique<PortRun>();
    run->settings.config         = options.config();
    run->settings.seed           = seed;
    run->settings.accept_rate    = 0;
    run->settings.return_windows = 8;
    run->settings.model_probes   = true;
    if (configure) configure(run->settings);
    run->device = std::make_unique<VerilatedDevice>();
    run->bench  = std::make_unique<Bench>(*run->device, run->settings);
    run->sizes  = run->bench->traffic().sizes();
    run->layout = record_layout(run->sizes);
    run->counters.assign(size_t(run->sizes.wires), 0);
    std::string error;
    tsf::Model &model = run->bench->model();
    if (!model.load_weight_table(options.tables + "/weight.mem", &error) ||
        !model.load_calibration_table(options.tables + "/calibration.mem", &error))
        throw std::runtime_error("tables: " + error);
    svScope scope = svGetScopeFromName("TOP.tb_top");
    if (!scope) throw std::runtime_error("no DPI scope TOP.tb_top");
    svSetScope(scope);
    run->start  = run->bench->settle_tick() + 8;
    run->cursor = run->settings.first_tick;

    // The core's own view of every tick, from the probes and the traffic.
    PortRun *self = run.get();
    run->bench->on_step = [self](int64_t tick, const Bench::TickRecord &record) {
        const tsf::Sizes &sizes = self->sizes;
        int64_t sampled = tick - tsf::buffer_read_delay;
        LaneHits hits = self->bench->traffic().hits(sampled);
        LaneHits used{};
        for (int s = 0; s < 4; s++) {
            for (int wire = 0; wire < sizes.wires_per_superlayer; wire++) {
                int lane = 3 * s + wire / 64;
                bool hit = (hits[lane] >> (wire % 64)) & 1;
                hit = hit && ((record.probe.lane_valid >> lane) & 1) && !((record.probe.link_lost >> s) & 1) &&
                      !self->masks[s][wire];
                if (hit) used[lane] |= uint64_t(1) << (wire % 64);
                uint8_t &counter = self->counters[size_t(s * sizes.wires_per_superlayer + wire)];
                counter = tsf::counter_next(counter, hit);
            }
        }
        self->rows[sampled]       = self->counters;
        self->core_hits[sampled]  = used;
        self->lane_valid[sampled] = record.probe.lane_valid;
        self->link_lost[sampled]  = record.probe.link_lost;
        const tsf::Probes &probes = record.output.probes;
        self->patterns[probes.pattern_tick + (tick - record.output.tick)] = probes.patterns;
        for (const tsf::Segment &segment : probes.emitted)
            self->best.insert({segment.best_tick + (tick - record.output.tick), segment.engine});
        if (record.output.linker_defined) self->linker[tick - tsf::linker_latency] = record.output.linker_frames;
        if (record.output.momentum_defined)
            self->momentum[tick - tsf::momentum_latency] = record.output.momentum_frames;
    };
    run->bench->on_compare = [self](int64_t tick, const Bench::TickRecord &record) {
        if (record.linker.size() == 2) self->received[tick] = {record.linker[0].first, record.linker[1].first};
    };
    return run;
}

// Frames from the board go to the reply queue, the ARP list or the readout list.
void drain(PortRun &run) {
    HostPeer &peer = host_peer();
    while (!peer.frames.empty()) {
        Received frame = peer.frames.front();
        peer.frames.pop_front();
        if (!frame.fcs_good) {
            run.fail("frame from the board with a bad FCS");
            continue;
        }
        if (frame.type == 0x0806) {
            run.arp.push_back(frame);
        } else if (frame.type == 0x0800 && frame.ip_good && frame.source_port == CONTROL_PORT) {
            Reply reply = decode_reply(frame);
            reply.bytes.insert(reply.bytes.begin(), frame.frame.begin() + 30, frame.frame.begin() + 38);
            run.replies.push_back(reply);
        } else if (frame.type == 0x0800 && frame.ip_good && frame.source_port == READOUT_PORT) {
            const std::vector<uint8_t> &udp = frame.udp;
            if (udp.size() < 8 || get16(udp, 0) != 0x5445) {
                run.readout_bad++;
                continue;
            }
            Datagram datagram;
            datagram.fragment  = udp[2];
            datagram.fragments = udp[3];
            datagram.event     = get32(udp, 4);
            size_t payload = udp.size() - 8;
            size_t words   = payload / 9 * 2 + (payload % 9 == 5 ? 1 : 0);
            if (payload % 9 != 0 && payload % 9 != 5) run.readout_bad++;
            for (size_t w = 0; w < words; w++) {
                uint64_t value = 0;
                for (int bit = 0; bit < 36; bit++) {
                    size_t position = w * 36 + size_t(bit);
                    value = (value << 1) | ((udp[8 + position / 8] >> (7 - position % 8)) & 1);
                }
                datagram.words.push_back(value);
            }
            if (options.inject && run.datagrams.empty() && datagram.words.size() > 2) datagram.words[2] ^= 1;
            run.datagrams.push_back(datagram);
        } else {
            run.other_frames++;
        }
    }
}

void run_ticks(PortRun &run, int64_t ticks) {
    for (int64_t i = 0; i < ticks; i++) {
        run.bench->run_until(++run.cursor);
        drain(run);
    }
}

void run_to(PortRun &run, int64_t tick) {
    if (tick > run.cursor) run_ticks(run, tick - run.cursor);
}

// Request with the host's next sequence number; an empty reply when none came.
// The host moves to its next sequence number after every reply, executed or
// not, as the interface asks of it.
Reply exchange(PortRun &run, Request request, const Endpoint &from = HOST_A, int64_t limit = 3000,
               bool fresh = true) {
    if (fresh) request.sequence = run.sequence[from.mac] + 1;
    if (request.operation != OPEN && request.operation != QUERY && request.session == 0)
        request.session = run.session[from.mac];
    host_peer().send(udp_frame(from, BOARD, request_bytes(request)));
    for (int64_t tick = 0; tick < limit; tick++) {
        run_ticks(run, 1);
        if (!run.replies.empty()) {
            Reply reply = run.replies.front();
            run.replies.pop_front();
            if (reply.operation != request.operation || reply.sequence != request.sequence)
                run.fail("reply op %u seq %u to request op %u seq %u", reply.operation, reply.sequence,
                         request.operation, request.sequence);
            if (fresh && request.operation != QUERY) run.sequence[from.mac] = request.sequence;
            return reply;
        }
    }
    return Reply{};
}

Request make(uint8_t operation, uint32_t address = 0, uint16_t count = 0,
             std::vector<uint32_t> data = {}) {
    Request request{operation, 0, 0, address, count, std::move(data)};
    return request;
}

Reply open_session(PortRun &run, const Endpoint &from = HOST_A) {
    Reply reply = exchange(run, make(OPEN), from);
    if (reply.valid && reply.status == OK) run.session[from.mac] = reply.session;
    return reply;
}

uint32_t read_word(PortRun &run, uint32_t address, uint8_t *status = nullptr) {
    Reply reply = exchange(run, make(READ, address, 1));
    if (status) *status = reply.status;
    if (!reply.valid) {
        run.fail("no reply to READ of %06x", address);
        return 0;
    }
    if (reply.status != OK || reply.data.size() != 1) {
        if (!status) run.fail("READ of %06x: status %u, %zu words", address, reply.status, reply.data.size());
        return 0;
    }
    if (options.inject && address == address_of(SPACE_SHELL, ID)) return reply.data[0] ^ 0x100;
    return reply.data[0];
}

uint8_t write_words(PortRun &run, uint32_t address, std::vector<uint32_t> data, uint8_t operation = WRITE) {
    uint16_t count = uint16_t(data.size());
    Reply reply = exchange(run, make(operation, address, count, std::move(data)));
    if (!reply.valid) {
        run.fail("no reply to WRITE of %06x", address);
        return 0xFF;
    }
    return reply.status;
}

void expect_word(PortRun &run, uint32_t address, uint32_t mask, uint32_t want, const char *name) {
    uint32_t value = read_word(run, address);
    if ((value & mask) != (want & mask)) run.fail("%s reads %08x, expected %08x under %08x", name, value, want, mask);
}

void expect_status(PortRun &run, uint8_t status, uint8_t want, const char *what) {
    if (status != want) run.fail("%s: status %u, expected %u", what, status, want);
}

// A wire mask word written over the host port reaches the model one tick later.
void mask_wire(PortRun &run, int superlayer, int wire, bool masked) {
    int index = superlayer * run.sizes.wires_per_superlayer + wire;
    uint32_t word = 0;
    run.masks[superlayer][wire] = masked;
    for (int bit = 0; bit < 32; bit++) {
        int other = (index / 32) * 32 + bit;
        int s = other / run.sizes.wires_per_superlayer, w = other % run.sizes.wires_per_superlayer;
        if (s < 4 && run.masks[s][w]) word |= 1u << bit;
    }
    expect_status(run, write_words(run, address_of(SPACE_MASK, uint32_t(index / 32)), {word}), OK, "mask write");
    run.bench->model().set_wire_mask(superlayer, wire, masked);
    expect_word(run, address_of(SPACE_MASK, uint32_t(index / 32)), ~0u, word, "mask word read back");
}

// Readout of the collected datagrams into whole events.
std::vector<Event> assemble(PortRun &run) {
    std::vector<Event> events;
    std::map<uint32_t, std::vector<Datagram>> open;
    for (const Datagram &datagram : run.datagrams) {
        std::vector<Datagram> &parts = open[datagram.event];
        if (!parts.empty() && parts.back().fragment + 1 != datagram.fragment)
            run.fail("event %u: fragment %u after %u", datagram.event, datagram.fragment, parts.back().fragment);
        if (parts.empty() && datagram.fragment != 0) run.fail("event %u starts at fragment %u", datagram.event, datagram.fragment);
        parts.push_back(datagram);
        if (datagram.fragment + 1 == datagram.fragments) {
            Event event;
            event.number = datagram.event;
            for (const Datagram &part : parts) {
                if (part.fragments != datagram.fragments) run.fail("event %u: fragment counts differ", event.number);
                if (part.words.size() > 324) run.fail("event %u: datagram of %zu words", event.number, part.words.size());
                event.words.insert(event.words.end(), part.words.begin(), part.words.end());
            }
            open.erase(datagram.event);
            if (event.words.size() < 2) {
                run.fail("event %u: %zu words", event.number, event.words.size());
                continue;
            }
            events.push_back(event);
        }
    }
    for (const auto &[number, parts] : open) run.fail("event %u: %zu fragments, incomplete", number, parts.size());
    return events;
}

void set_readout(PortRun &run, bool enable) {
    expect_status(run, write_words(run, address_of(SPACE_SHELL, READOUT_MAC_HIGH),
                                   {uint32_t(HOST_A.mac >> 32), uint32_t(HOST_A.mac), HOST_A.ip, 50000u}),
                  OK, "readout destination");
    expect_status(run, write_words(run, address_of(SPACE_SHELL, SHELL_CONTROL), {enable ? 1u : 0u}), OK,
                  "readout enable");
}

// -----------------------------------------------------------------------------
// Raw row of one sampled tick, as laid out by the DAQ
// -----------------------------------------------------------------------------
// Each superlayer has a flag word and its whole counter words. The counter
// bits left over, then the status bits that the flag words have no room for,
// fill the extra words at the end (one word, three after the later change).
struct RowPlan {
    int core, leftover, spare, in_flags, extra, words;
};

RowPlan row_plan(const tsf::Sizes &sizes) {
    RowPlan plan;
    int bits      = 2 * sizes.wires_per_superlayer;
    plan.core     = bits / 36;
    plan.leftover = bits - 36 * plan.core;
    plan.spare    = 36 - sizes.groups_per_superlayer;
    plan.in_flags = std::min(4 * plan.spare, 32);
    plan.extra    = (4 * plan.leftover + 32 - plan.in_flags + 35) / 36;
    plan.words    = 4 * (1 + plan.core) + plan.extra;
    return plan;
}

int row_words(const tsf::Sizes &sizes) { return row_plan(sizes).words; }

std::vector<uint64_t> expected_row(PortRun &run, int64_t sampled) {
    const tsf::Sizes &sizes = run.sizes;
    const RowPlan plan = row_plan(sizes);
    const int G = sizes.groups_per_superlayer;
    std::vector<uint64_t> row(size_t(plan.words), 0);
    auto set = [&row](int bit, bool value) {
        if (value) row[size_t(bit / 36)] |= uint64_t(1) << (bit % 36);
    };
    const std::vector<uint8_t> &counters = run.rows[sampled];
    uint32_t status = (uint32_t(uint16_t(sampled)) << 16) | (uint32_t(run.link_lost[sampled]) << 12) |
                      run.lane_valid[sampled];
    const int extra = 36 * 4 * (1 + plan.core);
    for (int s = 0; s < 4; s++) {
        const int flag = 36 * (1 + plan.core) * s;
        for (int g = 0; g < G; g++) set(flag + g, run.best.count({sampled, s * G + g}) > 0);
        for (int j = 0; j < plan.spare && plan.spare * s + j < plan.in_flags; j++)
            set(flag + G + j, (status >> (plan.spare * s + j)) & 1);
        for (int wire = 0; wire < sizes.wires_per_superlayer; wire++) {
            uint8_t value = counters[size_t(s * sizes.wires_per_superlayer + wire)];
            for (int b = 0; b < 2; b++) {
                int bit = 2 * wire + b;
                if (bit < 36 * plan.core) set(flag + 36 + bit, (value >> b) & 1);
                else set(extra + plan.leftover * s + bit - 36 * plan.core, (value >> b) & 1);
            }
        }
    }
    for (int j = plan.in_flags; j < 32; j++) set(extra + 4 * plan.leftover + j - plan.in_flags, (status >> j) & 1);
    return row;
}

// Header checks common to every mode; returns the accept tick.
bool check_header(PortRun &run, const Event &event, uint32_t mode, uint32_t want_number, int64_t accept,
                  bool overrun) {
    bool ok = true;
    if (event.number != want_number) {
        run.fail("event %u: expected event number %u", event.number, want_number);
        ok = false;
    }
    if ((event.words[0] & 0xFFFFFF) != event.number) {
        run.fail("event %u: header number %llx", event.number, (unsigned long long)(event.words[0] & 0xFFFFFF));
        ok = false;
    }
    if (event.mode() != mode) {
        run.fail("event %u: mode %u, expected %u", event.number, event.mode(), mode);
        ok = false;
    }
    if (event.tick() != uint32_t(uint16_t(accept))) {
        run.fail("event %u: accept tick %u, expected %u", event.number, event.tick(), uint32_t(uint16_t(accept)));
        ok = false;
    }
    if (event.length() + 2 != event.words.size()) {
        run.fail("event %u: length field %u, %zu words", event.number, event.length(), event.words.size());
        ok = false;
    }
    if (!overrun && event.flags() != 0) {
        run.fail("event %u: flags %02x, %u body words, accept in tick %lld", event.number, event.flags(),
                 event.length(), (long long)(accept - run.F()));
        ok = false;
    }
    return ok;
}

// Sparse body of an event from the model's patterns and best ticks.
std::multiset<uint64_t> expected_sparse(PortRun &run, uint32_t mode, int64_t first) {
    std::multiset<uint64_t> words;
    std::vector<int> found(size_t(run.sizes.engines), 0);
    for (int offset = 0; offset < 32; offset++) {
        int64_t sampled = first + offset;
        const std::vector<uint16_t> &patterns = run.patterns[sampled];
        for (int engine = 0; engine < run.sizes.engines; engine++) {
            uint16_t pattern = engine < int(patterns.size()) ? patterns[size_t(engine)] : 0;
            bool take = false;
            if (mode == BEST) take = run.best.count({sampled, engine}) > 0;
            else take = pattern != 0 && found[size_t(engine)] < (mode == ONE_WORD ? 1 : 2);
            if (!take) continue;
            found[size_t(engine)]++;
            words.insert((uint64_t(offset) << 24) | (uint64_t(engine) << 16) | pattern);
        }
    }
    return words;
}

// The counters that the bench computes must form the model's patterns.
void check_counter_view(PortRun &run, int64_t sampled) {
    const std::vector<uint16_t> &patterns = run.patterns[sampled];
    const std::vector<uint8_t> &counters = run.rows[sampled];
    int G = run.sizes.groups_per_superlayer;
    for (int engine = 0; engine < run.sizes.engines && engine < int(patterns.size()); engine++) {
        int s = engine / G, g = engine % G;
        uint16_t pattern = 0;
        for (int cell = 0; cell < 8; cell++)
            pattern |= uint16_t(counters[size_t(s * run.sizes.wires_per_superlayer +
                                                tsf::group_cell_wire(run.sizes, g, cell))] << (2 * cell));
        if (pattern != patterns[size_t(engine)]) {
            run.fail("bench counters of sampled tick %lld form pattern %04x for engine %d, model %04x",
                     (long long)(sampled - run.F()), pattern, engine, patterns[size_t(engine)]);
            return;
        }
    }
}

// -----------------------------------------------------------------------------
// Reporting
// -----------------------------------------------------------------------------
bool finish(PortRun &run, const std::string &name, const std::string &extra) {
    auto begin = std::chrono::steady_clock::now();
    run.bench->run_until(run.cursor + 80);
    drain(run);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    Bench::Result &result = run.bench->result();
    // $error below the error limit leaves gotError clear, so the count is read
    uint64_t assertions = uint64_t(Verilated::threadContextp()->errorCount());
    if (run.device->assertions_failed() || assertions)
        run.fail("%llu RTL or model assertion messages, see above", (unsigned long long)assertions);
    if (tb_sram_errors() != 0) run.fail("SRAM model reported %d protocol errors", tb_sram_errors());
    if (host_peer().malformed || host_peer().error_symbols)
        run.fail("RGMII transmit: %llu malformed frames, %llu error symbols",
                 (unsigned long long)host_peer().malformed, (unsigned long long)host_peer().error_symbols);
    bool ok = result.ok() && run.failures == 0 && result.messages.empty();
    for (const std::string &message : result.messages) std::printf("  %s: %s\n", name.c_str(), message.c_str());
    for (const std::string &message : run.messages) std::printf("  %s: %s\n", name.c_str(), message.c_str());
    for (const std::string &note : run.notes) std::printf("  %s: %s\n", name.c_str(), note.c_str());
    std::printf("%-16s %s  %s; %d port check failures; %s (%.0f ticks, last %.1f s)\n", name.c_str(),
                ok ? "PASS" : "FAIL", result.summary().c_str(), run.failures, extra.c_str(),
                run.bench->simulated_ticks(), seconds);
    std::fflush(stdout);
    return ok;
}

void note(PortRun &run, const char *format, ...) {
    char text[400];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    run.notes.push_back(text);
}

// -----------------------------------------------------------------------------
// Tests
// -----------------------------------------------------------------------------
// Control protocol, shell and core registers over RGMII.
bool test_host_registers() {
    auto run = make_run(811);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    bool axial = options.image == tsf::Image::axial;

    // a request inside the quiet time is dropped without reply
    run_to(r, r.F() + 80);
    Reply early = exchange(r, make(QUERY), HOST_A, 20);
    r.check(!early.valid, "QUERY during the quiet time was answered");
    run_to(r, r.F() + 400);

    // ARP for the board's address, and for another
    host_peer().send(arp_request(HOST_A, BOARD_IP));
    host_peer().send(arp_request(HOST_A, BOARD_IP + 1));
    run_ticks(r, 30);
    r.check(r.arp.size() == 1, "expected exactly one ARP reply");
    if (!r.arp.empty()) {
        const std::vector<uint8_t> &frame = r.arp[0].frame;
        r.check(r.arp[0].destination_mac == HOST_A.mac, "ARP reply destination");
        r.check(get16(frame, 20) == 2 && get48(frame, 22) == BOARD_MAC && get32(frame, 28) == BOARD_IP &&
                    get48(frame, 32) == HOST_A.mac && get32(frame, 38) == HOST_A.ip,
                "ARP reply fields");
    }

    // QUERY without a session
    Reply query = exchange(r, make(QUERY));
    r.check(query.valid && query.status == OK && query.data.size() == 2, "QUERY reply");
    if (query.data.size() == 2) {
        r.check(query.data[0] == (0x54530100u | (axial ? 1u : 0u)), "QUERY carries the ID register");
        r.check(query.data[1] == 0, "QUERY session number while free");
    }
    r.check((query.state & 7) == 6, "QUERY state after reset: reset_seen and flash_ok, not owned");

    // a request without a session
    Reply orphan = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 1));
    r.check(orphan.valid && orphan.status == NOT_OWNER, "READ without a session gives NOT_OWNER");

    // OPEN and the shell registers
    Reply opened = open_session(r);
    r.check(opened.valid && opened.status == OK && opened.session == 1, "first OPEN gets session 1");
    r.check((opened.state & 3) == 1, "OPEN clears reset_seen and owns the board");
    expect_word(r, address_of(SPACE_SHELL, ID), ~0u, 0x54530100u | (axial ? 1u : 0u), "ID");
    uint32_t status = read_word(r, address_of(SPACE_SHELL, SHELL_STATUS));
    r.check((status & 0x1F) == 0x1D, "SHELL_STATUS: flash_ok, owned, PLL UL and LL locked, no reset_seen");
    expect_word(r, address_of(SPACE_SHELL, SESSION), ~0u, 1, "SESSION");
    expect_word(r, address_of(SPACE_SHELL, MAC_HIGH), ~0u, uint32_t(BOARD_MAC >> 32), "MAC_HIGH");
    expect_word(r, address_of(SPACE_SHELL, MAC_LOW), ~0u, uint32_t(BOARD_MAC), "MAC_LOW");
    expect_word(r, address_of(SPACE_SHELL, IP), ~0u, BOARD_IP, "IP");
    uint32_t dropped = read_word(r, address_of(SPACE_SHELL, RX_DROPPED));
    r.check(dropped >= 1, "RX_DROPPED counts the datagram of the quiet time");

    // block write and read back of the readout destination
    std::vector<uint32_t> destination = {0xFFFF0102u, 0x03040506u, 0x0A0B0C0Du, 0xABCD1234u};
    expect_status(r, write_words(r, address_of(SPACE_SHELL, READOUT_MAC_HIGH), destination), OK, "block write");
    Reply block = exchange(r, make(READ, address_of(SPACE_SHELL, READOUT_MAC_HIGH), 4));
    r.check(block.valid && block.status == OK && block.data.size() == 4, "block read of four words");
    if (block.data.size() == 4) {
        r.check(block.data[0] == 0x0102u && block.data[1] == 0x03040506u && block.data[2] == 0x0A0B0C0Du &&
                    block.data[3] == 0x1234u,
                "readout destination read back, unlisted bits zero");
    }

    // READ_PORT repeats one address, WRITE_PORT keeps the last word
    Reply port = exchange(r, make(READ_PORT, address_of(SPACE_SHELL, ID), 3));
    r.check(port.valid && port.status == OK && port.data.size() == 3 && port.data[0] == port.data[2] &&
                port.data[1] == port.data[0],
            "READ_PORT of ID three times");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, READOUT_PORT_WORD), {1111, 2222, 3333}, WRITE_PORT),
                  OK, "WRITE_PORT");
    expect_word(r, address_of(SPACE_SHELL, READOUT_PORT_WORD), 0xFFFF, 3333, "READOUT_PORT after WRITE_PORT");

    // a duplicate gets the stored reply, with the data of the first execution
    Request counter_read = make(READ, address_of(SPACE_SHELL, RX_DROPPED), 1);
    Reply first = exchange(r, counter_read);
    counter_read.sequence = r.sequence[HOST_A.mac];
    counter_read.session  = r.session[HOST_A.mac];
    Reply again = exchange(r, counter_read, HOST_A, 120, false);
    r.check(first.valid && again.valid && first.bytes == again.bytes, "duplicate READ answered with the stored reply");

    // stale sequence: dropped without reply and counted
    Request stale = make(READ, address_of(SPACE_SHELL, ID), 1);
    stale.sequence = r.sequence[HOST_A.mac] - 5;
    stale.session  = r.session[HOST_A.mac];
    Reply none = exchange(r, stale, HOST_A, 25, false);
    r.check(!none.valid, "stale request was answered");
    expect_word(r, address_of(SPACE_SHELL, STALE_REQUESTS), ~0u, 1, "STALE_REQUESTS");

    // malformed requests
    Request bad = make(READ, address_of(SPACE_SHELL, ID), 1);
    bad.magic = 0x1234;
    Reply refused = exchange(r, bad);
    // the reply copies the magic of the request, so only its status is read
    r.check(!refused.bytes.empty() && refused.status == BAD_REQUEST, "wrong magic gives BAD_REQUEST");
    Reply zero_count = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 0));
    r.check(zero_count.valid && zero_count.status == BAD_REQUEST, "READ of zero words gives BAD_REQUEST");
    Reply short_write = exchange(r, make(WRITE, address_of(SPACE_SHELL, READOUT_IP), 2, {1}));
    r.check(short_write.valid && short_write.status == BAD_REQUEST, "WRITE with missing data gives BAD_REQUEST");
    expect_word(r, address_of(SPACE_SHELL, BAD_REQUESTS), ~0u, 3, "BAD_REQUESTS");

    // the request after a BAD_REQUEST carries its sequence + 1 and executes
    uint32_t before_skip = r.sequence[HOST_A.mac];
    Reply skipped = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 0));
    r.check(skipped.valid && skipped.status == BAD_REQUEST && skipped.sequence == before_skip + 1,
            "malformed READ gives BAD_REQUEST");
    Reply after_skip = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 1));
    r.check(after_skip.valid && after_skip.status == OK && after_skip.sequence == before_skip + 2 &&
                after_skip.data.size() == 1 && after_skip.data[0] == (0x54530100u | (axial ? 1u : 0u)),
            "READ with the sequence after a BAD_REQUEST executes");
    expect_word(r, address_of(SPACE_SHELL, STALE_REQUESTS), ~0u, 1, "STALE_REQUESTS after the skipped number");
    uint8_t unmapped = 0;
    read_word(r, address_of(0x9, 0), &unmapped);
    expect_status(r, unmapped, BAD_ADDRESS, "READ of space 0x9");
    read_word(r, address_of(SPACE_SHELL, 0x030), &unmapped);
    expect_status(r, unmapped, BAD_ADDRESS, "READ of an unlisted shell word");
    Reply partial = exchange(r, make(WRITE, address_of(SPACE_SHELL, READOUT_PORT_WORD), 2, {4444, 5555}));
    r.check(partial.valid && partial.status == BAD_ADDRESS, "WRITE running past READOUT_PORT gives BAD_ADDRESS");
    expect_word(r, address_of(SPACE_SHELL, READOUT_PORT_WORD), 0xFFFF, 4444, "write up to the unmapped word");

    // counters clear by writing zero
    expect_status(r, write_words(r, address_of(SPACE_SHELL, BAD_REQUESTS), {0}), OK, "counter clear");
    expect_word(r, address_of(SPACE_SHELL, BAD_REQUESTS), ~0u, 0, "BAD_REQUESTS after clear");

    // a second host is refused while the board is owned
    Reply busy = exchange(r, make(OPEN), HOST_B);
    r.check(busy.valid && busy.status == BUSY, "OPEN of a second host gives BUSY");
    Request foreign = make(READ, address_of(SPACE_SHELL, ID), 1);
    foreign.session = 1;
    Reply not_owner = exchange(r, foreign, HOST_B);
    r.check(not_owner.valid && not_owner.status == NOT_OWNER, "request of a non-owner gives NOT_OWNER");

    // core registers once the links are in, with traffic
    run_to(r, r.start + 20);
    tsf::GeneratorSettings generator;
    generator.config           = r.settings.config;
    generator.seed             = 811;
    generator.events           = 30;
    generator.spacing          = 10;
    generator.tracks_per_event = 3;
    generator.background       = 0.002;
    bench.traffic().add_run(generator, r.cursor + 5);
    for (uint32_t link = 0; link < 4; link++)
        expect_word(r, address_of(SPACE_CONTROL, LINK_STATUS + link), 0x107, 0x7, "LINK_STATUS");
    uint32_t core_status = read_word(r, address_of(SPACE_CONTROL, CORE_STATUS));
    r.check((core_status & 0xF) == 0x1, "CORE_STATUS: tick flag clear, no table access, no record or playback");
    // the training after board reset counts no loss, and none follow
    uint32_t losses[4];
    for (uint32_t link = 0; link < 4; link++) {
        read_word(r, address_of(SPACE_CONTROL, LINK_CRC_ERRORS + link));
        read_word(r, address_of(SPACE_CONTROL, LINK_LOCK_LOSSES + link));
        losses[link] = read_word(r, address_of(SPACE_CONTROL, LINK_LOSSES + link));
    }
    note(r, "LINK_LOSSES after training %u %u %u %u", losses[0], losses[1], losses[2], losses[3]);
    for (uint32_t link = 0; link < 4; link++)
        if (losses[link] != 0) r.fail("LINK_LOSSES_%u reads %u after training, expected 0", link, losses[link]);
    expect_word(r, address_of(SPACE_CONTROL, CORE_CONTROL), ~0u, 0, "CORE_CONTROL");

    // the core's build word tells the three builds apart, the shell's ID cannot
    const uint32_t build = (axial ? 1u << 24 : 0u) | (uint32_t(options.extra_groups) << 16) |
                           (uint32_t(r.sizes.engines) << 8) | uint32_t(r.sizes.groups_per_superlayer);
    uint32_t build_read = read_word(r, address_of(SPACE_CONTROL, CORE_BUILD));
    if (build_read != build) r.fail("CORE_BUILD reads %08x, expected %08x", build_read, build);
    note(r, "CORE_BUILD reads %08x", build_read);
    expect_status(r, write_words(r, address_of(SPACE_CONTROL, CORE_BUILD), {0}), OK, "CORE_BUILD write");
    expect_word(r, address_of(SPACE_CONTROL, CORE_BUILD), ~0u, build, "CORE_BUILD after a write");
    uint8_t missing = 0;
    read_word(r, address_of(SPACE_CONTROL, 0x030), &missing);
    expect_status(r, missing, BAD_ADDRESS, "READ of an unlisted core word");
    read_word(r, address_of(SPACE_WEIGHT, 0x1234), &missing);
    expect_status(r, missing, BAD_ADDRESS, "table read, not built");
    uint32_t reference = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((reference & 3) == 0 && !(reference & 0x10) && ((reference >> 8) & 0xF) == 0xF,
            "REFERENCE_STATUS: on the reference, all link clocks live");
    read_word(r, address_of(SPACE_SHELL, REFERENCE_EVENTS));
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_EVENTS), {7}), OK, "REFERENCE_EVENTS clear");
    expect_word(r, address_of(SPACE_SHELL, REFERENCE_EVENTS), 7, 0, "REFERENCE_EVENTS after clear");
    uint32_t control = read_word(r, address_of(SPACE_SHELL, REFERENCE_CONTROL));
    note(r, "REFERENCE_CONTROL reads %08x", control);

    for (uint32_t link = 0; link < 4; link++)
        expect_word(r, address_of(SPACE_CONTROL, LINK_LOSSES + link), 0xFFFF, losses[link], "LINK_LOSSES steady");

    // CLOSE frees the board for the second host
    Reply closed = exchange(r, make(CLOSE));
    r.check(closed.valid && closed.status == OK, "CLOSE");
    Reply other = open_session(r, HOST_B);
    r.check(other.valid && other.status == OK && other.session == 2, "OPEN of the second host after CLOSE");
    Reply old = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 1), HOST_A);
    r.check(old.valid && old.status == NOT_OWNER, "request of the closed session gives NOT_OWNER");

    run_ticks(r, 300);
    return finish(r, "port_host", "control protocol and registers");
}

// Wire masks over the host port, with tracks on the masked wire after it.
bool test_masks() {
    auto run = make_run(822);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    run_to(r, r.start);

    int G = r.sizes.groups_per_superlayer, W = r.sizes.wires_per_layer;
    int group = G / 3, superlayer = 2;
    int pivot = 2 * W + group + 1;
    mask_wire(r, superlayer, pivot, true);
    mask_wire(r, 3, W + 5, true);
    mask_wire(r, 0, 4 * W - 1, true);

    // mask word past the end of the wire table
    uint8_t status = write_words(r, address_of(SPACE_MASK, uint32_t((r.sizes.wires + 31) / 32)), {1});
    expect_status(r, status, BAD_ADDRESS, "mask word past the wires");

    int64_t first = r.cursor + 20;
    for (int i = 0; i < 8; i++)
        bench.traffic().add_track({superlayer, double(group + 1) + 0.1 * (i % 4), 0.15 - 0.05 * i, double(first + 12 * i) + 0.4});
    run_to(r, first + 120);
    mask_wire(r, superlayer, pivot, false);
    first = r.cursor + 20;
    for (int i = 0; i < 4; i++)
        bench.traffic().add_track({superlayer, double(group + 1) + 0.1 * i, 0.1, double(first + 12 * i) + 0.4});
    run_to(r, first + 100);
    return finish(r, "port_masks", "three masks written, one cleared, tracks over them");
}

// Table writes through table access; the model takes the same words.
bool test_tables() {
    auto run = make_run(833);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    tsf::Model &model = bench.model();
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");

    // outside table access a write is ignored and counted
    expect_status(r, write_words(r, address_of(SPACE_WEIGHT, 0x0101), {0}), IGNORED, "weight write outside access");
    expect_status(r, write_words(r, address_of(SPACE_CALIBRATION, 0x0101), {0, 0}), IGNORED,
                  "calibration write outside access");
    // the counter counts words, three here
    expect_word(r, address_of(SPACE_CONTROL, TABLE_IGNORED), ~0u, 3, "TABLE_IGNORED");
    run_to(r, r.start);

    // tracks over engines of every weight copy, patterns from the model
    int G = r.sizes.groups_per_superlayer;
    std::vector<std::pair<int, double>> places;
    for (int engine = 3; engine < r.sizes.engines; engine += 17) places.push_back({engine, 0.12});
    auto place = [&](int64_t first) {
        int i = 0;
        for (const auto &[engine, slope] : places) {
            double position = double(engine % G + 1) + 0.15 * ((i % 3) - 1);
            bench.traffic().add_track({engine / G, position, slope * ((i % 2) ? 1 : -1), double(first + 10 * i) + 0.3});
            i++;
        }
        return first + 10 * i;
    };
    size_t best_before = r.best.size();
    int64_t end = place(r.cursor + 10);
    run_to(r, end + 40);
    std::set<uint16_t> found;
    for (const auto &[tick, engine] : r.best)
        if (tick > r.start) found.insert(r.patterns[tick][size_t(engine)]);
    size_t segments_first = r.best.size() - best_before;

    // Table access starts at the first boundary after the write executes,
    // which lies between the request and one tick after its reply. The model
    // takes access from eight ticks after the request, and the frames that the
    // uncertain edge can reach are not compared. No traffic runs near it.
    constexpr int64_t REPLY_LIMIT = 20;
    auto access_edge = [&](bool on) {
        int64_t sent = r.cursor;
        bench.register_table_access().set(sent + 8, INT64_MAX / 2, on ? Expect::high : Expect::low);
        bench.skip_compare(sent + tsf::linker_latency - 10, sent + REPLY_LIMIT + tsf::linker_latency + 8);
        expect_status(r, write_words(r, address_of(SPACE_CONTROL, CORE_CONTROL), {on ? 1u : 0u}), OK,
                      on ? "table access on" : "table access off");
        if (r.cursor - sent > REPLY_LIMIT) r.fail("CORE_CONTROL write answered after %lld ticks", (long long)(r.cursor - sent));
        return r.cursor - sent;
    };
    int64_t on_latency = access_edge(true);
    run_ticks(r, 3);
    expect_word(r, address_of(SPACE_CONTROL, CORE_STATUS), 0x2, 0x2, "CORE_STATUS table access");

    // half of the found patterns lose their weight, the others move in time
    std::vector<uint32_t> weights, calibrations;
    int index = 0;
    for (uint16_t pattern : found) {
        if (index++ % 2 == 0) {
            expect_status(r, write_words(r, address_of(SPACE_WEIGHT, pattern), {0}), OK, "weight write");
            model.set_weight(pattern, 0);
        } else {
            tsf::CalibrationWord word = tsf::decode_calibration(model.calibration(pattern));
            word.t0 = (word.t0 + 3) % 8;
            word.delta_t = 0;
            uint16_t value = tsf::encode_calibration(word);
            expect_status(r, write_words(r, address_of(SPACE_CALIBRATION, pattern), {value}), OK, "calibration write");
            model.set_calibration(pattern, value);
        }
    }
    // a block write of unchanged words reaches every copy without effect
    std::vector<uint32_t> block;
    for (uint32_t pattern = 0x8000; pattern < 0x8100; pattern++) block.push_back(model.weight(uint16_t(pattern)));
    int64_t block_sent = r.cursor;
    expect_status(r, write_words(r, address_of(SPACE_WEIGHT, 0x8000), block), OK, "weight block write");
    note(r, "256-word weight write answered after %lld ticks", (long long)(r.cursor - block_sent));
    int64_t off_latency = access_edge(false);
    expect_word(r, address_of(SPACE_CONTROL, TABLE_IGNORED), ~0u, 3, "TABLE_IGNORED unchanged inside access");
    note(r, "CORE_CONTROL writes answered after %lld and %lld ticks", (long long)on_latency, (long long)off_latency);

    // the same tracks again, against the changed tables
    run_ticks(r, 20);
    best_before = r.best.size();
    end = place(r.cursor + 10);
    run_to(r, end + 60);
    size_t segments_second = r.best.size() - best_before;
    note(r, "%zu patterns changed; segments before %zu, after %zu", found.size(), segments_first, segments_second);
    r.check(!found.empty() && segments_second < segments_first, "the changed weights removed segments");
    return finish(r, "port_tables", "weight and calibration words written in table access");
}

// Raw events read out over the readout port, rows against the bench's view.
bool test_daq_raw() {
    auto run = make_run(844);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int latency = 40;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_readout(r, true);
    expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_MODE), {uint32_t(latency << 8) | RAW}), OK, "DAQ_MODE");
    expect_word(r, address_of(SPACE_DAQ, DAQ_MODE), 0x3F03, uint32_t(latency << 8), "DAQ_MODE read back");

    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 844;
    generator.events = 120;
    generator.spacing = 10;
    generator.tracks_per_event = 4;
    generator.background = 0.003;
    generator.drop = 0.05;
    bench.traffic().add_run(generator, r.start);

    std::vector<int64_t> accepts;
    for (int i = 0; i < 4; i++) accepts.push_back(r.start + 120 + 280 * i + 7 * i);
    for (int64_t tick : accepts) bench.reference().force_accept(tick);
    run_to(r, accepts.back() + 320);

    // An event of 39-word rows takes about 290 ticks on the link, so the
    // last one can still be leaving.
    int R = row_words(r.sizes);
    size_t fragments = (size_t(32 * R + 2) + 323) / 324;
    while (r.datagrams.size() < fragments * accepts.size() && r.cursor < accepts.back() + 1000) run_ticks(r, 10);

    std::vector<Event> events = assemble(r);
    r.check(events.size() == accepts.size(), "one event per accept");
    int rows_checked = 0;
    for (size_t i = 0; i < events.size() && i < accepts.size(); i++) {
        const Event &event = events[i];
        int64_t accept = accepts[i];
        uint32_t number = uint32_t(bench.reference().accepts_before(accept));
        if (!check_header(r, event, RAW, number, accept, false)) continue;
        if (event.length() != uint32_t(32 * R)) continue;
        int64_t first = accept - latency - 31;
        for (int row = 0; row < 32; row++) {
            int64_t sampled = first + row;
            check_counter_view(r, sampled);
            std::vector<uint64_t> want = expected_row(r, sampled);
            for (int word = 0; word < R; word++) {
                uint64_t got = event.words[size_t(2 + 32 * 0 + R * row + word)];
                if (got != want[size_t(word)]) {
                    r.fail("event %u row %d (sampled tick %lld) word %d: %09llx, expected %09llx", event.number, row,
                           (long long)(sampled - r.F()), word, (unsigned long long)got,
                           (unsigned long long)want[size_t(word)]);
                    break;
                }
            }
            rows_checked++;
        }
    }
    note(r, "%zu events, %zu datagrams, %d rows compared", events.size(), r.datagrams.size(), rows_checked);
    expect_word(r, address_of(SPACE_DAQ, DAQ_EVENTS), ~0u, uint32_t(accepts.size()), "DAQ_EVENTS");
    expect_word(r, address_of(SPACE_DAQ, DAQ_OVERRUNS), ~0u, 0, "DAQ_OVERRUNS");
    expect_word(r, address_of(SPACE_SHELL, DATAGRAMS_SENT), ~0u, uint32_t(r.datagrams.size()), "DATAGRAMS_SENT");
    r.check(r.readout_bad == 0, "malformed readout datagrams");
    return finish(r, "port_daq_raw", "raw events at D = 40");
}

// Sparse modes, then a burst that overruns the event FIFO.
bool test_daq_sparse() {
    auto run = make_run(855);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int latency = 24;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_readout(r, true);

    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 855;
    generator.events = 200;
    generator.spacing = 9;
    generator.tracks_per_event = 4;
    generator.background = 0.001;
    bench.traffic().add_run(generator, r.start - 200);

    struct Planned {
        int64_t tick;
        uint32_t mode;
    };
    std::vector<Planned> planned;
    int64_t tick = r.start + 80;
    for (uint32_t mode : {BEST, ONE_WORD, TWO_WORD}) {
        run_to(r, tick - 30);
        expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_MODE), {uint32_t(latency << 8) | mode}), OK,
                      "DAQ_MODE");
        for (int i = 0; i < 3; i++) {
            planned.push_back({tick + 40 * i, mode});
            bench.reference().force_accept(tick + 40 * i);
        }
        tick += 200;
    }
    run_to(r, tick);

    std::vector<Event> events = assemble(r);
    r.check(events.size() == planned.size(), "one event per accept");
    size_t body_words = 0;
    for (size_t i = 0; i < events.size() && i < planned.size(); i++) {
        const Event &event = events[i];
        uint32_t number = uint32_t(bench.reference().accepts_before(planned[i].tick));
        if (!check_header(r, event, planned[i].mode, number, planned[i].tick, false)) continue;
        std::multiset<uint64_t> want = expected_sparse(r, planned[i].mode, planned[i].tick - latency - 31);
        std::multiset<uint64_t> got(event.words.begin() + 2, event.words.end());
        body_words += got.size();
        if (got != want) {
            std::vector<uint64_t> extra, lost;
            std::set_difference(got.begin(), got.end(), want.begin(), want.end(), std::back_inserter(extra));
            std::set_difference(want.begin(), want.end(), got.begin(), got.end(), std::back_inserter(lost));
            r.fail("event %u mode %u: %zu words, expected %zu; %zu unexpected (first %09llx), %zu missing (first %09llx)",
                   event.number, planned[i].mode, got.size(), want.size(), extra.size(),
                   (unsigned long long)(extra.empty() ? 0 : extra[0]), lost.size(),
                   (unsigned long long)(lost.empty() ? 0 : lost[0]));
        }
    }
    note(r, "%zu sparse events, %zu body words compared", events.size(), body_words);

    // readout off: raw events fill the FIFO, later accepts become header-only
    set_readout(r, false);
    expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_MODE), {uint32_t(latency << 8) | RAW}), OK, "DAQ_MODE");
    run_ticks(r, 10);
    size_t before = r.datagrams.size();
    std::vector<int64_t> burst;
    int64_t at = r.cursor + 20;
    for (int i = 0; i < 16; i++) burst.push_back(at + 14 * i);
    for (int i = 0; i < 10; i++) burst.push_back(at + 14 * 16 + i);   // queue of eight
    for (int64_t accept : burst) bench.reference().force_accept(accept);
    run_to(r, burst.back() + 60);
    r.check(r.datagrams.size() == before, "datagrams sent with readout disabled");
    uint32_t committed = read_word(r, address_of(SPACE_DAQ, DAQ_EVENTS));
    uint32_t overruns  = read_word(r, address_of(SPACE_DAQ, DAQ_OVERRUNS));
    uint32_t deadline  = read_word(r, address_of(SPACE_DAQ, DAQ_DEADLINE));
    uint32_t queue     = read_word(r, address_of(SPACE_DAQ, DAQ_QUEUE_FULL));
    uint32_t fifo      = read_word(r, address_of(SPACE_DAQ, DAQ_FIFO_FULL));
    uint32_t lost      = read_word(r, address_of(SPACE_DAQ, DAQ_LOST));
    note(r, "burst of %zu: events %u, overruns %u (deadline %u, queue %u, FIFO %u), lost %u", burst.size(),
         committed, overruns, deadline, queue, fifo, lost);
    r.check(committed + lost == planned.size() + burst.size(), "every accept is an event or counted lost");
    r.check(overruns == deadline + queue + fifo, "overrun causes add up");
    r.check(fifo > 0, "the event FIFO filled");

    // readout on: every committed event arrives, in order, header-only ones flagged
    set_readout(r, true);
    run_ticks(r, 300 * 13);
    events = assemble(r);
    size_t burst_events = 0, header_only = 0, gaps = 0;
    uint32_t last = events.size() > planned.size() ? events[planned.size() - 1].number : 0;
    for (size_t i = planned.size(); i < events.size(); i++) {
        const Event &event = events[i];
        burst_events++;
        if (event.number <= last) r.fail("event %u follows %u", event.number, last);
        else gaps += event.number - last - 1;
        last = event.number;
        if (event.length() == 0) {
            header_only++;
            if (!(event.flags() & 1)) r.fail("header-only event %u without the overrun flag", event.number);
        } else if (event.flags() != 0) {
            r.fail("complete event %u with flags %02x", event.number, event.flags());
        }
    }
    r.check(burst_events + planned.size() == committed, "every committed event read out");
    r.check(gaps == lost, "gaps in the event numbers equal DAQ_LOST");
    r.check(header_only == overruns, "header-only events equal DAQ_OVERRUNS");
    expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_EVENTS), {0}), OK, "DAQ_EVENTS clear");
    expect_word(r, address_of(SPACE_DAQ, DAQ_EVENTS), ~0u, 0, "DAQ_EVENTS after clear");
    expect_word(r, address_of(SPACE_DAQ, DAQ_MODE), 0x3F03, uint32_t(latency << 8) | RAW, "DAQ_MODE kept");
    return finish(r, "port_daq_sparse", "best, one-word and two-word events, FIFO overrun burst");
}

// -----------------------------------------------------------------------------
// SRAM
// -----------------------------------------------------------------------------
bool memory_bit(int64_t position) {
    int address = int((position / 72) % MEMORY_WORDS), offset = int(position % 72);
    int part = offset / 36;
    return (uint64_t(tb_sram_word(part, address)) >> (offset % 36)) & 1;
}

bool record_bit(uint32_t start, int64_t record, int bits, int bit) {
    return memory_bit(int64_t(start) * 72 + record * bits + bit);
}

// Memory of a run against the core's hits and the model's outputs. The tick
// offsets are those that make every record of the run match, and exactly one
// offset may do so.
void check_record(PortRun &r, uint32_t start, int64_t ticks, bool outputs, const char *name) {
    const RecordLayout &layout = r.layout;
    const int record_bits = layout.bits(outputs);
    const tsf::Sizes &sizes = r.sizes;
    std::vector<std::vector<uint64_t>> memory(static_cast<size_t>(ticks));
    for (int64_t record = 0; record < ticks; record++) {
        std::vector<uint64_t> &bits = memory[size_t(record)];
        bits.assign(size_t(record_bits / 64 + 2), 0);
        for (int bit = 0; bit < record_bits; bit++)
            if (record_bit(start, record, record_bits, bit)) bits[size_t(bit / 64)] |= uint64_t(1) << (bit % 64);
    }
    if (options.inject && ticks > 20) memory[20][1] ^= 1;
    auto bit_of = [&](int64_t record, int bit) { return (memory[size_t(record)][size_t(bit / 64)] >> (bit % 64)) & 1; };
    auto field = [&](int64_t record, int from, int bits) {
        uint64_t value = 0;
        for (int bit = 0; bit < bits; bit++) value |= bit_of(record, layout.linker + from + bit) << bit;
        return value;
    };

    // padding: above the last wire, after the momentum words, and in a
    // packed run the rest of its last word
    int64_t padding = 0;
    for (int64_t record = 0; record < ticks; record++) {
        for (int bit = sizes.wires; bit < layout.input_bits; bit++) padding += bit_of(record, bit);
        if (outputs)
            for (int bit = layout.momentum + 256; bit < record_bits; bit++) padding += bit_of(record, bit);
    }
    const int64_t end = int64_t(start) * 72 + ticks * record_bits;
    for (int64_t position = end; position < (end + 71) / 72 * 72; position++) padding += memory_bit(position);
    if (padding) r.fail("%s: %lld padding bits set", name, (long long)padding);
    auto hits_match = [&](int64_t record, int64_t sampled) {
        auto found = r.core_hits.find(sampled);
        if (found == r.core_hits.end()) return false;
        for (int s = 0; s < 4; s++)
            for (int wire = 0; wire < sizes.wires_per_superlayer; wire++) {
                bool want = (found->second[size_t(3 * s + wire / 64)] >> (wire % 64)) & 1;
                if (bit_of(record, s * sizes.wires_per_superlayer + wire) != want) return false;
            }
        return true;
    };

    int64_t first = 0, matches = 0, hit_ticks = 0;
    for (int64_t record = 0; record < ticks; record++) {
        bool any = false;
        for (int bit = 0; bit < sizes.wires && !any; bit++) any = bit_of(record, bit);
        hit_ticks += any;
    }
    for (int64_t sampled = r.start - 100; sampled < r.cursor; sampled++) {
        bool all = true;
        for (int64_t record = 0; record < ticks && all; record++) all = hits_match(record, sampled + record);
        if (all) {
            first = sampled;
            matches++;
        }
    }
    if (matches != 1) {
        r.fail("%s: the %lld records match the core's hits at %lld sampled-tick offsets", name, (long long)ticks,
               (long long)matches);
        return;
    }
    note(r, "%s: %lld records, the hits of sampled ticks %lld on (%lld with hits)", name, (long long)ticks,
         (long long)(first - r.F()), (long long)hit_ticks);
    if (!outputs) return;

    // linker occupancy of one aligned tick per record
    int64_t linker_offset = 0, linker_matches = 0, nonzero = 0;
    for (int64_t delta = -48; delta <= 0; delta++) {
        bool all = true;
        for (int64_t record = 0; record < ticks && all; record++) {
            auto found = r.linker.find(first + record + delta);
            all = found != r.linker.end() &&
                  field(record, 0, 32) == tsf::linker_frame_occupancy(found->second[0]) &&
                  field(record, 32, 32) == tsf::linker_frame_occupancy(found->second[1]);
        }
        if (all) {
            linker_offset = delta;
            linker_matches++;
        }
    }
    for (int64_t record = 0; record < ticks; record++) nonzero += field(record, 0, 64) != 0;
    if (linker_matches != 1 || nonzero == 0) {
        r.fail("%s: linker words match the model at %lld offsets (%lld records non-zero)", name,
               (long long)linker_matches, (long long)nonzero);
        return;
    }

    // momentum words: the axial model's, zero in the stereo image
    bool axial = options.image == tsf::Image::axial;
    int64_t momentum_offset = 0, momentum_matches = 0;
    for (int64_t delta = -48; delta <= 0; delta++) {
        bool all = true;
        for (int64_t record = 0; record < ticks && all; record++) {
            auto found = r.momentum.find(first + record + delta);
            if (found == r.momentum.end()) { all = false; break; }
            for (int cell = 0; cell < 32 && all; cell++) {
                uint64_t want = axial ? (found->second[size_t(cell / 8)].hits >> (8 * (cell % 8))) & 0xFF : 0;
                all = field(record, 64 + 8 * cell, 8) == want;
            }
        }
        if (all) {
            momentum_offset = delta;
            momentum_matches++;
        }
    }
    if (axial ? momentum_matches != 1 : momentum_matches == 0)
        r.fail("%s: momentum words match the model at %lld offsets", name, (long long)momentum_matches);
    note(r, "%s: linker words of aligned tick S %lld (%lld non-zero), momentum words of S %lld (%lld offsets)", name,
         (long long)linker_offset, (long long)nonzero, (long long)momentum_offset, (long long)momentum_matches);
}

bool test_sram() {
    auto run = make_run(866);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int64_t ticks = 300;
    const uint32_t start = 0x1000;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");

    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 866;
    generator.events = 34;
    generator.spacing = 9;
    generator.tracks_per_event = 4;
    generator.background = 0.004;
    generator.lead_in = 4;
    generator.tail = 4;
    bench.traffic().add_run(generator, r.start + 20);

    // record input and output
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_START), {start, uint32_t(ticks)}), OK, "SRAM_START");
    run_to(r, r.start + 10);
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {2}), OK, "record input and output");
    int64_t recording = r.cursor;
    run_ticks(r, 4);
    uint32_t core = read_word(r, address_of(SPACE_CONTROL, CORE_STATUS));
    r.check(core & 0x4, "CORE_STATUS shows record running");
    run_to(r, recording + ticks + 40);
    expect_word(r, address_of(SPACE_SRAM, SRAM_STATUS), 0x33, 0, "SRAM_STATUS after the record");
    expect_word(r, address_of(SPACE_SRAM, SRAM_TICKS), 0xFFFFF, uint32_t(ticks), "SRAM_TICKS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_WORDS), 0xFFFFF, uint32_t(r.layout.words(ticks, true)), "SRAM_WORDS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_OVERFLOWS), 0xFFFF, 0, "SRAM_OVERFLOWS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_CONTROL), 7, 2, "SRAM_CONTROL read back");
    check_record(r, start, ticks, true, "record input and output");

    // playback of the recorded input with the links quiet
    int64_t quiet_from = r.cursor;
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {3 | 4}), OK, "playback");
    int64_t playing = r.cursor;
    run_ticks(r, 4);
    core = read_word(r, address_of(SPACE_CONTROL, CORE_STATUS));
    r.check(core & 0x8, "CORE_STATUS shows playback running");
    bench.skip_compare(quiet_from, playing + ticks + 80);
    run_to(r, playing + ticks + 60);
    expect_word(r, address_of(SPACE_SRAM, SRAM_TICKS), 0xFFFFF, uint32_t(ticks), "SRAM_TICKS after playback");
    expect_word(r, address_of(SPACE_SRAM, SRAM_UNDERFLOWS), 0xFFFF, 0, "SRAM_UNDERFLOWS");

    // the played frames repeat the recorded ones at one offset
    int64_t best_shift = 0, best_count = -1, nonzero = 0;
    for (int64_t shift = playing - recording - 20; shift <= playing - recording + 20; shift++) {
        int64_t count = 0;
        for (int64_t tick = recording + 40; tick < recording + ticks - 10; tick++) {
            auto a = r.received.find(tick), b = r.received.find(tick + shift);
            if (a != r.received.end() && b != r.received.end() && a->second == b->second) count++;
        }
        if (count > best_count) {
            best_count = count;
            best_shift = shift;
        }
    }
    int64_t compared = 0, differ = 0;
    for (int64_t tick = recording + 40; tick < recording + ticks - 10; tick++) {
        auto a = r.received.find(tick), b = r.received.find(tick + best_shift);
        if (a == r.received.end() || b == r.received.end()) continue;
        compared++;
        nonzero += a->second[0].occupancy || a->second[1].occupancy;
        if (a->second != b->second) {
            if (differ++ == 0)
                r.fail("playback tick %lld: %s %s, recorded %s %s", (long long)(tick + best_shift - r.F()),
                       to_string(b->second[0]).c_str(), to_string(b->second[1]).c_str(),
                       to_string(a->second[0]).c_str(), to_string(a->second[1]).c_str());
        }
    }
    note(r, "playback repeats the recorded linker frames %lld ticks later: %lld ticks compared, %lld non-zero, %lld differ",
         (long long)best_shift, (long long)compared, (long long)nonzero, (long long)differ);
    r.check(compared > 200 && nonzero > 10, "too few played frames compared");

    // record input only at another address, with traffic again
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_START), {0x40000, 120}), OK, "SRAM_START");
    generator.seed = 867;
    generator.events = 10;
    bench.traffic().add_run(generator, r.cursor + 10);
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {1}), OK, "record input");
    run_ticks(r, 170);
    expect_word(r, address_of(SPACE_SRAM, SRAM_WORDS), 0xFFFFF, uint32_t(r.layout.words(120, false)),
                "SRAM_WORDS, input only");
    check_record(r, 0x40000, 120, false, "record input");
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {0}), OK, "SRAM off");
    run_ticks(r, 40);
    return finish(r, "port_sram", "record with outputs, playback, record of input");
}

// Host-domain, eth_rx and SRAM resets through the RESET register.
bool test_resets() {
    auto run = make_run(877);
    PortRun &r = *run;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    run_to(r, r.start);

    // eth_rx reset: the next request is taken
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {1u << 8}), OK, "eth_rx reset");
    expect_word(r, address_of(SPACE_SHELL, SESSION), ~0u, 1, "session kept over an eth_rx reset");

    // SRAM reset during a record ends the run
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_START), {0, 0}), OK, "SRAM_START");
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {1}), OK, "record");
    run_ticks(r, 20);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {1u << 6}), OK, "SRAM reset");
    run_ticks(r, 10);
    expect_word(r, address_of(SPACE_SRAM, SRAM_STATUS), 0x23, 0x20, "SRAM_STATUS after a SRAM reset");

    // host reset: answered first, then the quiet time, then a fresh session
    expect_status(r, write_words(r, address_of(SPACE_SHELL, READOUT_IP), {0x12345678}), OK, "READOUT_IP");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {1u << 7}), OK, "host reset");
    run_ticks(r, 2);
    Reply quiet = exchange(r, make(QUERY), HOST_A, 20);
    r.check(!quiet.valid, "QUERY during the quiet time after a host reset was answered");
    run_ticks(r, 250);
    Reply retry = exchange(r, make(READ, address_of(SPACE_SHELL, ID), 1));
    r.check(retry.valid && retry.status == NOT_OWNER, "request of the old session after a host reset");
    Reply query = exchange(r, make(QUERY));
    r.check(query.valid && (query.state & 3) == 2, "QUERY shows reset_seen and no owner");
    Reply opened = open_session(r);
    r.check(opened.valid && opened.status == OK && opened.session == 1, "session counter restarts at 1");
    expect_word(r, address_of(SPACE_SHELL, READOUT_IP), ~0u, 0, "READOUT_IP cleared by the host reset");
    r.check(read_word(r, address_of(SPACE_SHELL, RX_DROPPED)) >= 1, "RX_DROPPED counts the quiet-time drop");
    uint32_t reference = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((reference & 3) == 0, "reference select kept through the host reset");
    run_ticks(r, 40);
    return finish(r, "port_resets", "eth_rx, SRAM and host resets over RESET");
}

// -----------------------------------------------------------------------------
// Reference outage, reference modes and per-domain resets
// -----------------------------------------------------------------------------
#include "tests_outage.cpp"
#include "tests_resets.cpp"

// -----------------------------------------------------------------------------
// Full-length rate runs
// -----------------------------------------------------------------------------
// Raw events at 10 kHz over the readout port: one accept draw per tick with
// probability 1/600, D = 40, tracks and background over the whole run. Events
// are checked as they arrive and the per-tick views are pruned behind them,
// so the run length is not bounded by memory.
bool test_rate_readout() {
    auto run = make_run(888);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int latency = 40;
    const int64_t ticks = rate_events * 600;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_readout(r, true);
    expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_MODE), {uint32_t(latency << 8) | RAW}), OK, "DAQ_MODE");

    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = 888;
    generator.events = int(ticks / 20) + 100;
    generator.spacing = 20;
    generator.tracks_per_event = 3;
    generator.background = 0.002;
    generator.drop = 0.05;
    bench.traffic().add_run(generator, r.start - 100);

    // accepts only from the start on, so the rows of every event are traffic
    run_to(r, r.start);
    ReferenceSource &reference = bench.reference();
    uint64_t accepts_before = reference.accepts_sent();
    uint32_t datagrams_before = read_word(r, address_of(SPACE_SHELL, DATAGRAMS_SENT));
    const int64_t first = r.cursor;
    uint32_t next_number = uint32_t(reference.accepts_before(first));
    int64_t logged = first;
    size_t next_datagram = r.datagrams.size();
    std::map<uint32_t, int64_t> accept_tick;
    std::map<uint32_t, std::vector<uint64_t>> partial;
    std::map<uint32_t, int> fragments;
    std::set<uint32_t> seen;
    const int R = row_words(r.sizes);
    uint64_t complete = 0, header_only = 0, wrong = 0, words = 0, datagrams = 0;
    double link_bytes = 0;

    auto check_event = [&](uint32_t number, const std::vector<uint64_t> &body) {
        Event event;
        event.number = number;
        event.words = body;
        seen.insert(number);
        words += body.size();
        auto found = accept_tick.find(number);
        if (body.size() < 2 || found == accept_tick.end()) {
            r.fail("event %u: %zu words, accept %s", number, body.size(), found == accept_tick.end() ? "unknown" : "known");
            wrong++;
            return;
        }
        if (event.length() == 0 && (event.flags() & 1)) {
            header_only++;
            check_header(r, event, RAW, number, found->second, true);
            return;
        }
        bool ok = check_header(r, event, RAW, number, found->second, false) && event.length() == uint32_t(32 * R);
        int64_t oldest = found->second - latency - 31;
        for (int row = 0; ok && row < 32; row++) {
            std::vector<uint64_t> want = expected_row(r, oldest + row);
            for (int word = 0; ok && word < R; word++)
                if (body[size_t(2 + R * row + word)] != want[size_t(word)]) {
                    r.fail("event %u row %d word %d: %09llx, expected %09llx", number, row, word,
                           (unsigned long long)body[size_t(2 + R * row + word)], (unsigned long long)want[size_t(word)]);
                    ok = false;
                }
        }
        (ok ? complete : wrong)++;
    };

    // wire bytes of a datagram: preamble, Ethernet, IPv4, UDP and readout
    // headers (58), 4.5 bytes per word, FCS and gap (16)
    auto collect = [&]() {
        for (; logged <= r.cursor - 2; logged++)
            if (reference.accept_of(logged)) accept_tick[next_number++] = logged;
        for (; next_datagram < r.datagrams.size(); next_datagram++) {
            const Datagram &datagram = r.datagrams[next_datagram];
            datagrams++;
            link_bytes += 74 + std::ceil(4.5 * double(datagram.words.size()));
            int &seen_fragments = fragments[datagram.event];
            if (datagram.fragment != seen_fragments || datagram.words.size() > 324)
                r.fail("event %u: fragment %u of %u words after %d", datagram.event, datagram.fragment,
                       unsigned(datagram.words.size()), seen_fragments);
            seen_fragments++;
            std::vector<uint64_t> &body = partial[datagram.event];
            body.insert(body.end(), datagram.words.begin(), datagram.words.end());
            if (datagram.fragment + 1 == datagram.fragments) {
                check_event(datagram.event, body);
                partial.erase(datagram.event);
                fragments.erase(datagram.event);
            }
        }
        r.datagrams.clear();
        next_datagram = 0;
        int64_t keep = r.cursor - 3000;
        auto prune = [keep](auto &map) { map.erase(map.begin(), map.lower_bound(keep)); };
        prune(r.rows);
        prune(r.core_hits);
        prune(r.lane_valid);
        prune(r.link_lost);
        prune(r.patterns);
        prune(r.linker);
        prune(r.momentum);
        prune(r.received);
        r.best.erase(r.best.begin(), r.best.lower_bound({keep, 0}));
    };

    reference.set_accept_rate(1.0 / 600.0);
    auto begin = std::chrono::steady_clock::now();
    while (r.cursor < first + ticks) {
        run_ticks(r, std::min<int64_t>(2000, first + ticks - r.cursor));
        collect();
    }
    reference.set_accept_rate(0);
    const int64_t last = r.cursor;
    run_ticks(r, 1500);
    collect();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    uint64_t sent = reference.accepts_sent() - accepts_before;
    uint64_t missing = sent - seen.size();
    uint32_t committed = read_word(r, address_of(SPACE_DAQ, DAQ_EVENTS));
    uint32_t overruns  = read_word(r, address_of(SPACE_DAQ, DAQ_OVERRUNS));
    uint32_t lost      = read_word(r, address_of(SPACE_DAQ, DAQ_LOST));
    uint32_t datagrams_sent = read_word(r, address_of(SPACE_SHELL, DATAGRAMS_SENT)) - datagrams_before;
    double simulated = double(last - first) / 6e6;
    note(r, "%llu accepts in %lld ticks (%.2f ms): %.0f Hz", (unsigned long long)sent, (long long)(last - first),
         simulated * 1e3, double(sent) / simulated);
    note(r, "received %zu events (%llu complete and exact, %llu header-only, %llu wrong), %llu missing",
         seen.size(), (unsigned long long)complete, (unsigned long long)header_only, (unsigned long long)wrong,
         (unsigned long long)missing);
    note(r, "DAQ_EVENTS %u, DAQ_OVERRUNS %u, DAQ_LOST %u, DATAGRAMS_SENT %u, datagrams received %llu", committed,
         overruns, lost, datagrams_sent, (unsigned long long)datagrams);
    note(r, "event loss %llu of %llu; %.0f readout words, link load %.3f; %.0f ticks per second",
         (unsigned long long)(header_only + missing), (unsigned long long)sent, double(words),
         link_bytes * 8.0 / 1e9 / simulated, double(last - first + 1500) / seconds);
    r.check(sent > 0 && wrong == 0 && partial.empty(), "events received whole and exact");
    r.check(accept_tick.size() == sent, "accept log and accept count differ");
    r.check(uint64_t(committed) + lost == sent, "every accept is an event or counted lost");
    r.check(seen.size() == committed && missing == lost, "every committed event read out, gaps equal DAQ_LOST");
    r.check(header_only == overruns, "header-only events equal DAQ_OVERRUNS");
    r.check(datagrams == datagrams_sent, "every datagram sent was received");
    r.check(r.readout_bad == 0, "malformed readout datagrams");
    return finish(r, "rate_readout", "raw events at 10 kHz, D = 40");
}

// Record until the memory is full, of input and output or of input alone.
// Every wire is hit in one tick of every eight, at a phase set by its index,
// so every input bit of the record toggles twice in eight ticks. Tracks on
// top give non-zero output words and break the period, so the record has one
// alignment.
bool test_rate_record(bool outputs) {
    const char *name = outputs ? "rate_record" : "rate_record_input";
    auto run = make_run(outputs ? 899 : 898);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const RecordLayout &layout = r.layout;
    const int64_t full = layout.capacity(outputs);
    const int64_t ticks = record_ticks > 0 ? std::min(record_ticks, full) : full;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");

    const tsf::Sizes &sizes = r.sizes;
    for (int64_t tick = r.start; tick <= r.start + ticks + 200; tick++)
        for (int s = 0; s < 4; s++)
            for (int wire = 0; wire < sizes.wires_per_superlayer; wire++)
                if ((tick + wire) % 8 == 0) bench.traffic().add_hit(tick, s, wire);
    tsf::GeneratorSettings generator;
    generator.config = r.settings.config;
    generator.seed = outputs ? 899 : 898;
    generator.events = int((ticks + 200) / 12);
    generator.spacing = 12;
    generator.tracks_per_event = 4;
    generator.background = 0.0;
    bench.traffic().add_run(generator, r.start);

    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_START),
                                 {0, record_ticks > 0 ? uint32_t(ticks) : 0u}), OK, "SRAM_START");
    run_to(r, r.start + 10);
    auto begin = std::chrono::steady_clock::now();
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {outputs ? 2u : 1u}), OK,
                  outputs ? "record input and output" : "record input");
    int64_t recording = r.cursor;
    run_to(r, recording + ticks + 40);
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    uint32_t status = read_word(r, address_of(SPACE_SRAM, SRAM_STATUS));
    uint32_t recorded = read_word(r, address_of(SPACE_SRAM, SRAM_TICKS)) & 0xFFFFF;
    uint32_t words = read_word(r, address_of(SPACE_SRAM, SRAM_WORDS)) & 0xFFFFF;
    uint32_t overflows = read_word(r, address_of(SPACE_SRAM, SRAM_OVERFLOWS)) & 0xFFFF;
    note(r, "%lld ticks recorded in %.1f s (%.0f ticks per second): SRAM_STATUS %02x, SRAM_TICKS %u, SRAM_WORDS %u, "
            "SRAM_OVERFLOWS %u", (long long)ticks, seconds, double(ticks + 40) / seconds, status, recorded, words,
         overflows);
    r.check((status & 0x23) == 0, "record still running or ended by a reset");
    if (record_ticks == 0) r.check((status & 0x10) != 0, "SRAM_STATUS does not show the memory full");
    r.check(recorded == uint32_t(ticks) && words == uint32_t(layout.words(ticks, outputs)) && overflows == 0,
            "record ticks, words or overflows");
    char what[80];
    std::snprintf(what, sizeof what, "record at %d bits per tick", layout.bits(outputs));
    check_record(r, 0, ticks, outputs, what);
    return finish(r, name, outputs ? "record of input and output, every wire toggling"
                                   : "record of input alone, every wire toggling");
}

std::vector<TestEntry> rate_tests() {
    return {
        {"rate_readout",      test_rate_readout},
        {"rate_record",       [] { return test_rate_record(true); }},
        {"rate_record_input", [] { return test_rate_record(false); }},
    };
}

std::vector<TestEntry> all_tests() {
    return {
        {"port_host",        test_host_registers},
        {"port_masks",       test_masks},
        {"port_tables",      test_tables},
        {"port_daq_raw",     test_daq_raw},
        {"port_daq_sparse",  test_daq_sparse},
        {"port_sram",        test_sram},
        {"port_resets",      test_resets},
        {"port_table_crc",   test_table_crc},
        {"port_sram_file",   test_sram_file},
        {"port_record_full", test_record_full},
        {"outage_plus",      [] { return test_outage("outage_plus", 100.0); }},
        {"outage_minus",     [] { return test_outage("outage_minus", -100.0); }},
        {"outage_events",    test_outage_events},
        {"outage_slip",      test_outage_slip},
        {"outage_osc_plus",  [] { return test_outage_oscillator("outage_osc_plus", 100.0); }},
        {"outage_osc_minus", [] { return test_outage_oscillator("outage_osc_minus", -100.0); }},
        {"outage_retrain",   test_outage_retrain},
        {"outage_tx_reset",  test_outage_tx_reset},
        {"reference_modes",  test_reference_modes},
        {"word_edges",       test_word_edges},
        {"boundary_late_edges",  [] { return test_boundary_edges("boundary_late_edges", 0.99, 981, BOUNDARY_TICKS); }},
        {"boundary_early_edges", [] { return test_boundary_edges("boundary_early_edges", 0.0, 982, BOUNDARY_TICKS); }},
        {"boundary_share_edges_1", [] { return test_boundary_edges("boundary_share_edges_1", 0.01, 983, SHARE_TICKS); }},
        {"boundary_share_edges_2", [] { return test_boundary_edges("boundary_share_edges_2", 0.01, 984, SHARE_TICKS); }},
        {"boundary_share_edges_3", [] { return test_boundary_edges("boundary_share_edges_3", 0.01, 985, SHARE_TICKS); }},
        {"boundary_share_edges_4", [] { return test_boundary_edges("boundary_share_edges_4", 0.01, 986, SHARE_TICKS); }},
        {"drift_jitter_edges",   test_drift_jitter_edges},
        {"realign_word_edges",   test_realign_word_edges},
        {"daq_spacing",      test_daq_spacing},
        {"reset_core",       test_reset_core},
        {"reset_tx",         test_reset_tx},
        {"reset_rx0",        [] { return test_reset_rx(0); }},
        {"reset_rx1",        [] { return test_reset_rx(1); }},
        {"reset_rx2",        [] { return test_reset_rx(2); }},
        {"reset_rx3",        [] { return test_reset_rx(3); }},
        {"reset_sram",       test_reset_sram},
        {"reset_host",       test_reset_host},
        {"reset_eth_rx",     test_reset_eth_rx},
        {"reset_board",      test_reset_board},
        {"reset_crossing_core", test_reset_crossing_core},
        {"reset_crossing_tx",   test_reset_crossing_tx},
    };
}

// --long selects the full-length forms of every test in this binary, and
// --rates the rate runs, a list of their own that CI never reaches
bool extra_option(int argc, char **argv, int &i) {
    const std::string arg = argv[i];
    if (arg == "--long") long_mode = true;
    if (arg == "--rates") {
        return true;
    } else if (arg == "--rate-events" && i + 1 < argc) {
        rate_events = std::atoll(argv[++i]);
        return true;
    } else if (arg == "--record-ticks" && i + 1 < argc) {
        record_ticks = std::atoll(argv[++i]);
        return true;
    }
    return record_option(argc, argv, i);
}

}  // namespace ports

int main(int argc, char **argv) {
    bool rates = false;
    for (int i = 1; i < argc; i++) rates = rates || std::string(argv[i]) == "--rates";
    return run_tests(argc, argv, ports::options, rates ? ports::rate_tests() : ports::all_tests(),
                     ports::extra_option);
}
