// =============================================================================
// tests_resets.cpp : per-domain reset tests in mid-traffic
// =============================================================================
// Included by tests_ports.cpp after tests_outage.cpp, for the port helpers.

// -----------------------------------------------------------------------------
// Reset bits and probes
// -----------------------------------------------------------------------------
constexpr uint32_t RESET_CORE = 1u << 0, RESET_TX = 1u << 1, RESET_SRAM = 1u << 6;
constexpr uint32_t RESET_HOST = 1u << 7, RESET_ETH_RX = 1u << 8;

uint32_t reset_rx(int link) { return 1u << (2 + link); }

// bits of tb_domain_resets()
enum DomainProbe : int {
    PROBE_RX0 = 0, PROBE_SRAM = 4, PROBE_CORE = 5, PROBE_TX = 6, PROBE_ETH_RX = 7, PROBE_HOST = 8, PROBE_BOARD = 9,
};

// One domain reset seen after every evaluation of the design. on_release
// runs in the evaluation in which the reset has just ended, so whatever it
// puts on a port is taken in the first cycle of the domain after the reset.
struct ResetWatch {
    int     bit = 0;
    bool    held = false;
    int     pulses = 0;
    int64_t rose_tick = -1, released_tick = -1;
    Time    rose = -1, released = -1;
    std::function<void()> on_rise, on_release;
};

void watch_reset(PortRun &r, ResetWatch &watch) {
    Bench &bench = *r.bench;
    watch.held = (tb_domain_resets() >> watch.bit) & 1;
    bench.on_eval = [&bench, &watch](Time now) {
        bool held = (tb_domain_resets() >> watch.bit) & 1;
        if (held && !watch.held) {
            watch.rose      = now;
            watch.rose_tick = bench.current_tick();
            if (watch.on_rise) watch.on_rise();
        } else if (!held && watch.held) {
            watch.released      = now;
            watch.released_tick = bench.current_tick();
            watch.pulses++;
            if (watch.on_release) watch.on_release();
        }
        watch.held = held;
    };
}

void report_watch(PortRun &r, const ResetWatch &watch, const char *domain) {
    if (watch.pulses != 1) {
        r.fail("%s reset seen %d times, expected once", domain, watch.pulses);
        return;
    }
    note(r, "%s reset held %.1f ns, released in tick %lld of the run", domain,
         double(watch.released - watch.rose) / 1000.0, (long long)(watch.released_tick - r.F()));
}

// A request sent as the next of the host's sequence without waiting.
Request next_request(PortRun &r, Request request, uint32_t ahead = 1) {
    request.sequence = r.sequence[HOST_A.mac] + ahead;
    request.session  = r.session[HOST_A.mac];
    return request;
}

void send_request(const Request &request, int gap = 12) {
    host_peer().send(udp_frame(HOST_A, BOARD, request_bytes(request)), gap);
}

// Frames, flags and latency stay exact when a reset leaves the pipeline alone.
void expect_quiet_pipeline(PortRun &r) {
    const Bench::Result &result = r.bench->result();
    note(r, "%llu linker ticks compared, %llu flagged", (unsigned long long)result.linker_ticks,
         (unsigned long long)result.flagged);
    r.check(result.flagged == 0, "a reset outside the pipeline flagged linker frames");
}

// -----------------------------------------------------------------------------
// Core
// -----------------------------------------------------------------------------
// A mask write is taken in the first core cycle after the reset, accepts fall
// in the two ticks after the reset rose, and a core register is read right
// behind the RESET request.
bool test_reset_core() {
    auto run = make_centred_run(951);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    add_traffic(r, 952, r.start, 700);
    bench.reference().force_accept(r.start + 20);
    run_to(r, r.start + 150);

    int G = r.sizes.groups_per_superlayer, W = r.sizes.wires_per_layer;
    int superlayer = 1, group = G / 2, wire = 2 * W + group + 1;
    int64_t sent = r.cursor;
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(sent - 5, sent + 25, Expect::any);
    for (int link = 0; link < 4; link++) bench.link_lost(link).set(sent - 5, sent + 25, Expect::any);
    bench.unconfirmed().set(sent - 5, sent + 25, Expect::any);
    bench.watch_core_reset(true);
    bench.reference().force_accept(sent + 120);

    ResetWatch watch;
    watch.bit = PROBE_CORE;
    watch.on_rise = [&] {
        bench.set_wire_mask(superlayer, wire, true, true);
        r.masks[superlayer][wire] = true;
        for (int64_t tick : {watch.rose_tick + 1, watch.rose_tick + 2}) bench.reference().force_accept(tick);
    };
    watch_reset(r, watch);
    send_request(next_request(r, make(WRITE, address_of(SPACE_SHELL, RESET), 1, {RESET_CORE})));
    send_request(next_request(r, make(READ, address_of(SPACE_CONTROL, CORE_CONTROL), 1), 2));
    int64_t limit = r.cursor + 40;
    while (r.replies.size() < 2 && r.cursor < limit) run_ticks(r, 1);
    bench.on_eval = nullptr;
    if (r.replies.size() < 2) {
        r.fail("%zu replies to the RESET request and the read behind it", r.replies.size());
    } else {
        Reply reset = r.replies[0], read = r.replies[1];
        r.replies.clear();
        r.check(reset.status == OK && reset.operation == WRITE, "RESET request answered OK");
        r.check(read.status == RESOURCE_BUSY || (read.status == OK && read.data.size() == 1 && read.data[0] == 0),
                "core read behind a core reset: RESOURCE_BUSY, or OK with CORE_CONTROL kept");
        note(r, "read behind the RESET request answered with status %u", read.status);
        r.sequence[HOST_A.mac] += 2;
    }
    report_watch(r, watch, "core");

    for (int i = 0; i < 6; i++)
        bench.traffic().add_track({superlayer, double(group + 1) + 0.1 * i, 0.2 - 0.08 * i,
                                   double(sent + 60 + 12 * i) + 0.3});
    run_to(r, sent + 200);
    int index = superlayer * r.sizes.wires_per_superlayer + wire;
    uint32_t bit = 1u << (index % 32);
    expect_word(r, address_of(SPACE_MASK, uint32_t(index / 32)), bit, bit, "mask written after the reset");
    run_to(r, sent + 320);
    std::vector<Event> events = assemble(r);
    // a core reset may drop the events still in the queue or copy
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), sent - 100}, {sent + 40, r.cursor}});
    note(r, "%zu events around the core reset: %zu right, %zu wrong, %zu gaps", numbers.events, numbers.right,
         numbers.wrong, numbers.gaps);
    return finish(r, "reset_core", "core reset over RESET with a mask write in its first cycle");
}

// -----------------------------------------------------------------------------
// tx
// -----------------------------------------------------------------------------
// Accepts fall in the ticks right after the release. Every frame up to the
// next good broadcast word may be flagged, and the latency is exact again
// from it.
bool test_reset_tx() {
    auto run = make_centred_run(961, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    add_traffic(r, 962, r.start, 800);
    bench.reference().force_accept(r.start + 100);
    run_to(r, r.start + 150);

    int64_t sent = r.cursor;
    int64_t free_end = sent + 25 + WORD_TICKS + 8;
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(sent - 6, free_end, Expect::any);
    for (int link = 0; link < 4; link++) bench.link_lost(link).set(sent - 6, free_end, Expect::any);
    bench.unconfirmed().set(sent - 6, free_end, Expect::any);
    bench.free_probes(sent - 2, free_end);
    bench.watch_core_reset(true);
    for (int64_t tick : {free_end + 20, free_end + 60}) bench.reference().force_accept(tick);

    ResetWatch watch;
    watch.bit = PROBE_TX;
    watch.on_rise = [&] {
        for (int64_t tick : {watch.rose_tick + 1, watch.rose_tick + 2}) bench.reference().force_accept(tick);
    };
    watch.on_release = [&] { bench.skip_compare(watch.released_tick - 5, watch.released_tick + 3); };
    watch_reset(r, watch);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {RESET_TX}), OK, "tx reset");
    run_ticks(r, 4);
    bench.on_eval = nullptr;
    report_watch(r, watch, "tx");
    if (watch.released_tick > sent + 25) r.fail("tx reset released later than the expectation windows allow");

    run_to(r, free_end + 200);
    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), sent - 1}, {free_end, r.cursor}});
    note(r, "accepts in the two ticks after the reset rose: %zu events, %zu right, %zu wrong, %zu gaps",
         numbers.events, numbers.right, numbers.wrong, numbers.gaps);
    return finish(r, "reset_tx", "tx reset over RESET with accepts from its first cycle");
}

// -----------------------------------------------------------------------------
// rx
// -----------------------------------------------------------------------------
// The link keeps sending, so its frames reach the receiver from the first
// rx cycle after the release. The link is masked and flagged until it has
// retrained, and every other link stays valid throughout.
bool test_reset_rx(int link) {
    auto run = make_centred_run(971 + uint64_t(link));
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    const int64_t relock = long_mode ? LINK_RELOCK_TICKS + 200 : 300;
    add_traffic(r, 975 + uint64_t(link), r.start, 200 + relock);
    run_to(r, r.start + 150);

    int64_t sent = r.cursor;
    int64_t free_end = sent + 25 + LINK_RELOCK_TICKS;
    for (int k = 0; k < 3; k++) bench.lane_valid(3 * link + k).set(sent - 2, free_end, Expect::any);
    bench.link_lost(link).set(sent - 2, free_end, Expect::any);
    int64_t masked = 0;
    auto view = bench.on_step;
    bench.on_step = [&, view](int64_t tick, const Bench::TickRecord &record) {
        view(tick, record);
        if (tick > sent && (((record.probe.lane_valid >> (3 * link)) & 7) != 7 || ((record.probe.link_lost >> link) & 1)))
            masked++;
    };

    ResetWatch watch;
    watch.bit = PROBE_RX0 + link;
    bool link_running = false;
    watch.on_release = [&] { link_running = bench.link(link).clock_running(bench.now()); };
    watch_reset(r, watch);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {reset_rx(link)}), OK, "rx reset");
    run_ticks(r, 4);
    bench.on_eval = nullptr;
    char domain[8];
    std::snprintf(domain, sizeof domain, "rx%d", link);
    report_watch(r, watch, domain);
    r.check(link_running, "link clock running at the release");
    uint32_t status = read_word(r, address_of(SPACE_CONTROL, LINK_STATUS + uint32_t(link)));
    note(r, "LINK_STATUS_%d after the reset reads %03x", link, status & 0x107);

    run_to(r, sent + relock);
    note(r, "link %d masked or lost in %lld ticks after the reset", link, (long long)masked);
    r.check(masked > 0, "the reset link was never masked");
    if (long_mode)
        expect_word(r, address_of(SPACE_CONTROL, LINK_STATUS + uint32_t(link)), 0x107, 0x7, "link retrained");
    bench.on_step = view;
    std::string name = "reset_rx" + std::to_string(link);
    return finish(r, name, long_mode ? "rx reset over RESET, through the retrain" : "rx reset over RESET");
}

// -----------------------------------------------------------------------------
// SRAM
// -----------------------------------------------------------------------------
// A record is cut by the reset, and a new one is written through the hook in
// the first core cycle after the release and must record every tick.
bool test_reset_sram() {
    auto run = make_centred_run(981);
    PortRun &r = *run;
    Device *device = r.device.get();
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    add_traffic(r, 982, r.start, 600);
    run_to(r, r.start + 20);
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_START), {0x1000, 0}), OK, "SRAM_START");
    expect_status(r, write_words(r, address_of(SPACE_SRAM, SRAM_CONTROL), {1}), OK, "record");
    run_ticks(r, 60);

    const uint32_t start = 0x20000;
    const int64_t ticks = 150;
    ResetWatch watch;
    watch.bit = PROBE_SRAM;
    watch.on_release = [&] {
        device->config_write(SPACE_SRAM, SRAM_START, start);
        device->config_write(SPACE_SRAM, SRAM_LENGTH, uint32_t(ticks));
        device->config_write(SPACE_SRAM, SRAM_CONTROL, 1);
    };
    watch_reset(r, watch);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {RESET_SRAM}), OK, "SRAM reset");
    run_ticks(r, 4);
    r.bench->on_eval = nullptr;
    report_watch(r, watch, "sram");

    run_ticks(r, ticks + 40);
    expect_word(r, address_of(SPACE_SRAM, SRAM_STATUS), 0x33, 0, "SRAM_STATUS after the record that followed the reset");
    expect_word(r, address_of(SPACE_SRAM, SRAM_TICKS), 0xFFFFF, uint32_t(ticks), "SRAM_TICKS");
    expect_word(r, address_of(SPACE_SRAM, SRAM_OVERFLOWS), 0xFFFF, 0, "SRAM_OVERFLOWS");
    check_record(r, start, ticks, false, "record after the SRAM reset");
    expect_quiet_pipeline(r);
    return finish(r, "reset_sram", "SRAM reset during a record, new record from its first cycle");
}

// -----------------------------------------------------------------------------
// Host
// -----------------------------------------------------------------------------
// Datagrams arrive back to back behind the RESET request, so frames reach the
// receive ring before, during and right after the reset, and the flash is
// read from the first cycle. Accepts during the reset stay in the event FIFO.
bool test_reset_host() {
    auto run = make_centred_run(991);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    add_traffic(r, 992, r.start, 700);
    run_to(r, r.start + 100);
    bench.reference().force_accept(r.cursor + 5);
    run_ticks(r, 60);

    ResetWatch watch;
    watch.bit = PROBE_HOST;
    watch.on_rise = [&] {
        for (int64_t k : {1, 2, 3, 20, 60}) bench.reference().force_accept(watch.rose_tick + k);
    };
    watch_reset(r, watch);
    const int burst = 30;
    const std::vector<uint8_t> query_frame = udp_frame(HOST_A, BOARD, request_bytes(make(QUERY)));
    const size_t frame_bytes = 12 + 8 + query_frame.size();
    size_t after_release = 0;
    watch.on_release = [&] { after_release = host_peer().bytes_waiting() / frame_bytes; };
    send_request(next_request(r, make(WRITE, address_of(SPACE_SHELL, RESET), 1, {RESET_HOST})));
    for (int i = 0; i < burst; i++) host_peer().send(query_frame);
    int answered = 0, late = 0;
    bool reset_answered = false;
    for (int64_t tick = 0; tick < 260; tick++) {
        run_ticks(r, 1);
        while (!r.replies.empty()) {
            Reply reply = r.replies.front();
            r.replies.pop_front();
            if (reply.operation == WRITE && reply.status == OK && !reset_answered) {
                reset_answered = true;
            } else if (reply.operation == QUERY) {
                // a reply that ends after the release was sent in the quiet time
                answered++;
                if (watch.pulses > 0 && r.cursor > watch.released_tick + 1) late++;
            } else {
                r.fail("unexpected reply op %u status %u", reply.operation, reply.status);
            }
        }
    }
    bench.on_eval = nullptr;
    report_watch(r, watch, "host");
    r.check(reset_answered, "RESET request answered");
    r.check(late == 0, "a QUERY was answered after the host reset");
    r.sequence[HOST_A.mac] += 1;

    // after the quiet time: drops counted, fresh session, readout off
    uint32_t dropped = 0;
    Reply query = exchange(r, make(QUERY));
    r.check(query.valid && (query.state & 7) == 6, "QUERY after the quiet time: reset_seen, flash_ok, no owner");
    Reply opened = open_session(r);
    r.check(opened.valid && opened.status == OK && opened.session == 1, "session counter restarts at 1");
    dropped = read_word(r, address_of(SPACE_SHELL, RX_DROPPED));
    note(r, "%d of %d datagrams behind the RESET request answered before the reset, %zu started after the release, "
            "RX_DROPPED %u", answered, burst, after_release, dropped);
    r.check(dropped >= after_release && answered + int(dropped) <= burst,
            "every datagram that arrived after the reset dropped and counted");
    expect_word(r, address_of(SPACE_SHELL, SHELL_STATUS), 0x1, 0x1, "flash read again after the host reset");
    expect_word(r, address_of(SPACE_SHELL, SHELL_CONTROL), 0x1, 0, "readout disabled by the host reset");
    uint32_t reference = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((reference & 3) == 0, "reference select kept through the host reset");

    // the events of the accepts during the reset come out once readout is on
    set_readout(r, true);
    run_ticks(r, 200);
    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), r.cursor}});
    note(r, "%zu events, %zu right, %zu wrong, %zu gaps", numbers.events, numbers.right, numbers.wrong, numbers.gaps);
    expect_quiet_pipeline(r);
    return finish(r, "reset_host", "host reset over RESET with datagrams and accepts across it");
}

// -----------------------------------------------------------------------------
// eth_rx
// -----------------------------------------------------------------------------
// The first reset falls inside a long datagram, which must be dropped. A
// request whose preamble starts in the first eth_rx cycle after the second
// reset must be executed.
bool test_reset_eth_rx() {
    auto run = make_centred_run(1001);
    PortRun &r = *run;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    add_traffic(r, 1002, r.start, 500);
    run_to(r, r.start + 100);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, READOUT_PORT_WORD), {1234}), OK, "READOUT_PORT");

    // reset inside a long datagram
    ResetWatch watch;
    watch.bit = PROBE_ETH_RX;
    bool in_frame = false;
    watch.on_rise = [&] { in_frame = !host_peer().line_idle(); };
    watch_reset(r, watch);
    std::vector<uint32_t> words(200, 0x11111111u);
    send_request(next_request(r, make(WRITE, address_of(SPACE_SHELL, RESET), 1, {RESET_ETH_RX})));
    send_request(next_request(r, make(WRITE_PORT, address_of(SPACE_SHELL, READOUT_PORT_WORD), 200, words), 2));
    int replies = 0;
    for (int64_t tick = 0; tick < 120; tick++) {
        run_ticks(r, 1);
        while (!r.replies.empty()) {
            Reply reply = r.replies.front();
            r.replies.pop_front();
            replies++;
            if (reply.operation != WRITE || reply.status != OK) r.fail("reply op %u status %u", reply.operation, reply.status);
        }
    }
    r.bench->on_eval = nullptr;
    report_watch(r, watch, "eth_rx");
    r.check(in_frame, "the eth_rx reset fell outside the long datagram");
    r.check(replies == 1, "only the RESET request is answered");
    r.sequence[HOST_A.mac] += 1;
    expect_word(r, address_of(SPACE_SHELL, READOUT_PORT_WORD), 0xFFFF, 1234, "datagram cut by the reset not executed");

    // request from the first cycle after the release
    ResetWatch second;
    second.bit = PROBE_ETH_RX;
    Request first_read = next_request(r, make(READ, address_of(SPACE_SHELL, ID), 1), 2);
    bool line_free = false;
    second.on_release = [&] {
        line_free = host_peer().line_idle();
        send_request(first_read, 0);
    };
    watch_reset(r, second);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {RESET_ETH_RX}), OK, "second eth_rx reset");
    int64_t limit = r.cursor + 60;
    while (r.replies.empty() && r.cursor < limit) run_ticks(r, 1);
    r.bench->on_eval = nullptr;
    report_watch(r, second, "second eth_rx");
    r.check(line_free, "receive line busy at the release");
    if (r.replies.empty()) {
        r.fail("no reply to the request sent in the first cycle after the eth_rx reset");
    } else {
        Reply reply = r.replies.front();
        r.replies.pop_front();
        bool axial = options.image == tsf::Image::axial;
        r.check(reply.operation == READ && reply.sequence == first_read.sequence && reply.status == OK &&
                    reply.data.size() == 1 && reply.data[0] == (0x54530100u | (axial ? 1u : 0u)),
                "request from the first cycle after the eth_rx reset answered with ID");
        r.sequence[HOST_A.mac] = first_read.sequence;
    }
    expect_word(r, address_of(SPACE_SHELL, SESSION), ~0u, 1, "session kept over eth_rx resets");
    run_ticks(r, 100);
    expect_quiet_pipeline(r);
    return finish(r, "reset_eth_rx", "eth_rx resets inside a datagram and before one");
}

// -----------------------------------------------------------------------------
// Board
// -----------------------------------------------------------------------------
// board_reset_n low in mid-traffic. A datagram sent at the release falls in
// the quiet time, the masks and the monitor settings return to their reset
// values, and the frames match the model again once the links have trained.
bool test_reset_board() {
    auto run = make_centred_run(1011);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    int G = r.sizes.groups_per_superlayer, W = r.sizes.wires_per_layer;
    int superlayer = 2, group = G / 3, wire = 2 * W + group + 1;
    run_to(r, r.start);
    mask_wire(r, superlayer, wire, true);
    add_traffic(r, 1012, r.cursor + 10, 3000);

    int64_t at = r.cursor + 60;
    bench.pulse_board_reset(at, 10);
    bench.at_tick(at, 0.4, [&r] { std::memset(r.masks, 0, sizeof r.masks); });
    ResetWatch watch;
    watch.bit = PROBE_BOARD;
    watch.on_release = [&] { send_request(make(QUERY), 0); };
    watch_reset(r, watch);
    run_to(r, at + 20);
    r.bench->on_eval = nullptr;
    report_watch(r, watch, "board");
    run_to(r, at + 100);
    r.check(r.replies.empty(), "datagram sent at the release of board reset answered");
    r.replies.clear();

    int64_t settled = at + 10 + r.settings.settle_ticks;
    run_to(r, settled - 400);
    r.session.clear();
    Reply query = exchange(r, make(QUERY));
    r.check(query.valid && (query.state & 3) == 2, "QUERY after board reset: reset_seen, no owner");
    Reply opened = open_session(r);
    r.check(opened.valid && opened.status == OK && opened.session == 1, "session counter restarts at 1");
    int index = superlayer * r.sizes.wires_per_superlayer + wire;
    expect_word(r, address_of(SPACE_MASK, uint32_t(index / 32)), ~0u, 0, "masks cleared by board reset");
    expect_word(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), ~0u, 512u << 16, "REFERENCE_CONTROL reset value");

    run_to(r, settled + tsf::linker_latency + 10);
    for (int i = 0; i < 6; i++)
        bench.traffic().add_track({superlayer, double(group + 1) + 0.1 * i, 0.15 - 0.05 * i,
                                   double(r.cursor + 10 + 12 * i) + 0.4});
    run_ticks(r, 160);
    note(r, "board reset for 10 ticks, %llu linker ticks compared after the links trained",
         (unsigned long long)bench.result().linker_ticks);
    return finish(r, "reset_board", "board reset in mid-traffic");
}

// -----------------------------------------------------------------------------
// Crossing windows under a reset of one side
// -----------------------------------------------------------------------------
// A reset of one side may change the data it holds for the other side only
// while that side cannot be sampling it. The resets are requested at points
// spread over the tick, so that their first edges fall in every cycle of it,
// and the bench top counts every change of held data inside a sampling window.
constexpr int CROSSING_RESETS = 30;

// Changes on an edge of the source domain in reset, and other changes, which
// a reset can also move against the far side's sampling. Kinds outside the
// masks are reported as notes.
void report_crossings(PortRun &r, uint32_t kinds_in_reset, uint32_t kinds_after) {
    static const char *const rules[4] = {
        "Clocks and Resets, Section 2.3: core results changed %.1f ns after their capture in tx phase 12 "
        "(at least 10 tx cycles)",
        "Clocks and Resets, Section 2.3: core results captured in tx phase 12 %.1f ns after they changed "
        "(at least 7 tx cycles)",
        "Clocks and Resets, Section 2.2: tick record changed %.1f ns after the core sampled it (at least 4 tx cycles)",
        "Clocks and Resets, Section 2.2: tick record sampled by the core %.1f ns after it changed "
        "(at least 4 tx cycles)",
    };
    static const char *const causes[2] = {"a change in reset", "a change after the reset"};
    for (int cause = 0; cause < 2; cause++) {
        for (int kind = 0; kind < 4; kind++) {
            int count = tb_crossing_count(kind, cause);
            if (count == 0) continue;
            char rule[200], text[400];
            std::snprintf(rule, sizeof rule, rules[kind], tb_crossing_first(kind, cause, 0) / 1000.0);
            std::snprintf(text, sizeof text, "%s, %s, first in local tick %d at tx phase %d and core cycle %d, "
                          "%d times in all", rule, causes[cause], tb_crossing_first(kind, cause, 3),
                          tb_crossing_first(kind, cause, 1), tb_crossing_first(kind, cause, 2), count);
            if (((cause ? kinds_after : kinds_in_reset) >> kind) & 1) r.fail("%s", text);
            else note(r, "not judged: %s", text);
        }
    }
}

void expect_reset_cycles(PortRun &r, int domain, uint32_t all, const char *what) {
    uint32_t hit = uint32_t(tb_reset_cycles(domain));
    note(r, "first reset edges in %s %05x of %05x", what, hit, all);
    r.check((hit & all) == all, "a cycle of the tick was never hit by the first edge of a reset");
}

// Core resets every 40 ticks, each after unflagged ticks, so that it clears
// flags and occupancy. The frames sent from 7 to 30 ticks after a reset
// carry ticks whose pipeline it cleared, and must leave empty and flagged.
// The model restart around a reset is not exact to the tick when the
// request falls late in one, so flagged frames and the core ticks next to
// each reset are free, and the cleared frames are checked here instead.
bool test_reset_crossing_core() {
    auto run = make_centred_run(1021, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int64_t spacing = 40;
    const int64_t first = r.start + 60, last = first + spacing * (CROSSING_RESETS - 1);
    add_traffic(r, 1022, r.start, last + 120 - r.start);
    Device *device = r.device.get();
    bench.watch_core_reset(true);
    std::vector<int64_t> reset_ticks;
    for (int i = 0; i < CROSSING_RESETS; i++) {
        int64_t tick = first + spacing * i;
        double fraction = (i + 0.5) / CROSSING_RESETS;
        bench.at_tick(tick, fraction, [device] { device->force_core_reset(true); });
        bench.at_tick(tick, fraction + 0.1, [device] { device->force_core_reset(false); });
        for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(tick - 5, tick + 1, Expect::any);
        for (int link = 0; link < 4; link++) bench.link_lost(link).set(tick - 5, tick + 1, Expect::any);
        bench.unconfirmed().set(tick - 5, tick + 1, Expect::any);
        bench.free_probes(tick - 1, tick + 4);
        reset_ticks.push_back(tick);
    }

    run_to(r, first - 2);
    tb_crossing_watch(1);
    run_to(r, last + 40);
    tb_crossing_watch(0);
    expect_reset_cycles(r, 0, 0x7FFF, "core cycles");
    report_crossings(r, 0xF, 0xF);

    int64_t checked = 0, wrong = 0;
    for (int64_t reset : reset_ticks) {
        for (int64_t tick = reset + 7; tick <= reset + 30; tick++) {
            auto found = r.received.find(tick);
            if (found == r.received.end()) {
                r.fail("Specification, Section 11.3: no linker frames in local tick %lld after the core reset in "
                       "tick %lld", (long long)(tick - r.F()), (long long)(reset - r.F()));
                continue;
            }
            for (const LinkerFrame &frame : found->second) {
                checked++;
                if ((frame.occupancy != 0 || !frame.flag) && wrong++ == 0)
                    r.fail("Specification, Section 11.3: linker frame of local tick %lld, cleared by the core reset "
                           "in tick %lld, left with occupancy %08x and flag %d", (long long)(tick - r.F()),
                           (long long)(reset - r.F()), frame.occupancy, frame.flag);
            }
        }
    }
    note(r, "%lld linker frames of cleared ticks checked, %lld not empty and flagged", (long long)checked,
         (long long)wrong);
    run_to(r, last + 100);
    return finish(r, "reset_crossing_core", "core resets over every core cycle of the tick");
}

// tx resets every 10 ticks. The tick number restarts at each, so every frame
// is flagged and free until a good word has come after the last one. After
// each release the local tick restarts at its own phase until it follows the
// marks, so changes after the reset are reported, not judged.
bool test_reset_crossing_tx() {
    auto run = make_centred_run(1031, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int64_t spacing = 10;
    const int64_t first = r.start + 60, last = first + spacing * (CROSSING_RESETS - 1);
    const int64_t free_end = last + 25 + WORD_TICKS + 8;
    add_traffic(r, 1032, r.start, free_end + 150 - r.start);
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(first - 6, free_end, Expect::any);
    for (int link = 0; link < 4; link++) bench.link_lost(link).set(first - 6, free_end, Expect::any);
    bench.unconfirmed().set(first - 6, free_end, Expect::any);
    bench.free_probes(first - 2, free_end);
    // the serializers idle low while held, which cuts the frames in flight
    bench.skip_compare(first - 3, last + 8);
    for (int i = 0; i < CROSSING_RESETS; i++) {
        double fraction = (i + 0.5) / CROSSING_RESETS;
        bench.at_tick(first + spacing * i, fraction, [] { tb_request_tx_reset(1); });
        bench.at_tick(first + spacing * i, fraction + 0.06, [] { tb_request_tx_reset(0); });
    }

    run_to(r, first - 2);
    tb_crossing_watch(1);
    run_to(r, last + 40);
    tb_crossing_watch(0);
    expect_reset_cycles(r, 1, 0xFFFFF, "tx phases");
    report_crossings(r, 0xF, 0x0);
    run_to(r, free_end + 100);
    return finish(r, "reset_crossing_tx", "tx resets over every tx phase of the tick");
}
