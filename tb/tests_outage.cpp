// =============================================================================
// tests_outage.cpp : reference outage and reference mode tests
// =============================================================================
// Included by tests_ports.cpp, inside its namespace, for the port helpers.

// -----------------------------------------------------------------------------
// Common pieces
// -----------------------------------------------------------------------------
// monitor window of 2.048 us, switch hold of 64 windows
constexpr double  WINDOW_TICKS      = 2.048 / (1.0 / 6.0);
constexpr int64_t SWITCH_HOLD_TICKS = 64 * 123 / 10 + 2;
// A word spans 32 ticks, so the next good one has ended within 64.
constexpr int64_t WORD_TICKS        = 64;
constexpr int64_t LINK_RELOCK_TICKS = 2400;

constexpr uint32_t SELECT_REFERENCE = 0, SELECT_LINK = 1, SELECT_OSCILLATOR = 2;

uint32_t reference_control(uint32_t mode, uint32_t preferred, uint32_t windows) {
    return (windows << 16) | ((preferred & 0xF) << 8) | (mode & 3);
}

// PLL UL input as the multiplexer of tsf_clocks sees it: select and link
struct PllInput {
    uint32_t select = 0, link = 0;
};

PllInput pll_input() {
    uint32_t value = uint32_t(tb_reference_select());
    return {value & 3, (value >> 2) & 3};
}

// Event numbers as the host sees them. Every event must name the accept it
// came from by number and by accept tick; an accept that left no event is a
// gap. Accepts in the required ranges must arrive.
struct NumberCheck {
    size_t events = 0, right = 0, wrong = 0, gaps = 0, missing_required = 0;
};

NumberCheck check_event_numbers(PortRun &r, const std::vector<Event> &events,
                                const std::vector<std::pair<int64_t, int64_t>> &required) {
    NumberCheck check;
    std::vector<int64_t> sent;
    for (int64_t tick = r.F(); tick < r.cursor; tick++)
        if (r.bench->reference().accept_of(tick)) sent.push_back(tick);
    std::set<uint32_t> seen;
    int64_t last = -1;
    for (const Event &event : events) {
        check.events++;
        uint32_t number = event.number;
        bool good = number < sent.size() && event.tick() == uint32_t(uint16_t(sent[number])) &&
                    int64_t(number) > last && (event.words[0] & 0xFFFFFF) == number;
        if (!good) {
            check.wrong++;
            if (number < sent.size())
                r.fail("event %u with accept tick %u: accept %u was sent in tick %u", number, event.tick(), number,
                       uint32_t(uint16_t(sent[number])));
            else
                r.fail("event %u with accept tick %u: only %zu accepts were sent", number, event.tick(), sent.size());
        } else {
            check.right++;
        }
        if (int64_t(number) > last) last = number;
        seen.insert(number);
    }
    for (size_t number = 0; number < sent.size(); number++) {
        if (seen.count(uint32_t(number))) continue;
        check.gaps++;
        for (const auto &[first, end] : required)
            if (sent[number] >= first && sent[number] <= end) {
                check.missing_required++;
                r.fail("no event for accept %zu of tick %lld", number, (long long)(sent[number] - r.F()));
            }
    }
    return check;
}

// The PLL model puts the tx samples on the reference edges. These runs move
// the PLL outputs by half a sample, and test word_edges covers both phases.
constexpr int32_t SAMPLE_CENTRE_PS = 2083;

std::unique_ptr<PortRun> make_centred_run(uint64_t seed, const std::function<void(BenchSettings &)> &configure = nullptr) {
    auto run = make_run(seed, configure);
    run->device->set_pll_shift(SAMPLE_CENTRE_PS);
    return run;
}

void set_daq(PortRun &r, uint32_t mode, int latency) {
    set_readout(r, true);
    expect_status(r, write_words(r, address_of(SPACE_DAQ, DAQ_MODE), {uint32_t(latency << 8) | mode}), OK,
                  "DAQ_MODE");
}

void add_traffic(PortRun &r, uint64_t seed, int64_t first, int64_t ticks) {
    tsf::GeneratorSettings generator;
    generator.config           = r.settings.config;
    generator.seed             = seed;
    generator.spacing          = 10;
    generator.lead_in          = 4;
    generator.tail             = 40;
    generator.events           = int(std::max<int64_t>(1, (ticks - 44) / 10));
    generator.tracks_per_event = 3;
    generator.background       = 0.002;
    generator.drop             = 0.05;
    r.bench->traffic().add_run(generator, first);
}

// -----------------------------------------------------------------------------
// Reference outage
// -----------------------------------------------------------------------------
// The oscillator period is off by oscillator_ppm against the master of the
// reference and the links. While the reference is away PLL UL runs from link
// 0, link 0's clock then stops and link 1 takes over, and the core is reset.
// Frames that the design flags are free, every other frame must match the
// model at 32 ticks.
bool test_outage(const char *name, double oscillator_ppm) {
    auto run = make_centred_run(oscillator_ppm > 0 ? 911 : 912, [oscillator_ppm](BenchSettings &settings) {
        settings.oscillator_ppm = oscillator_ppm;
        settings.flagged_free   = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const int64_t outage  = long_mode ? 6000 : 1200;            // 1 ms or 0.2 ms
    const uint32_t windows = long_mode ? 512 : 32;
    const int64_t back_delay = int64_t(windows * WINDOW_TICKS) + 2 * int64_t(WINDOW_TICKS);
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, windows)}),
                  OK, "REFERENCE_CONTROL");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_EVENTS), {7}), OK, "REFERENCE_EVENTS clear");

    const int64_t loss = r.start + 150, back = loss + outage;
    const int64_t stop = loss + outage / 3, core_reset = loss + 2 * outage / 3;
    const int64_t clear = back + back_delay + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = clear + tsf::linker_latency + 250;
    add_traffic(r, 913, r.start, end - r.start);

    // outage, substitute link stop and core reset
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
    bench.unconfirmed().set(loss - 6, clear, Expect::any);
    bench.stop_link_clock(0, stop, 40, LINK_RELOCK_TICKS);
    bench.pulse_core_reset(core_reset, 0.3, 2);

    // accepts before, during and well after the outage
    std::vector<int64_t> accepts = {loss - 300, loss - 140};
    for (int k = 1; k < 8; k++) accepts.push_back(loss + k * outage / 8 + 3);
    for (int64_t tick : {back + WORD_TICKS + 10, back + back_delay / 2, clear + 20})
        accepts.push_back(tick);
    for (int64_t tick : accepts) bench.reference().force_accept(tick);

    // select and status on the substitutes and back
    run_to(r, loss + 40);
    PllInput input = pll_input();
    r.check(input.select == SELECT_LINK && input.link == 0, "PLL UL on link 0 after the reference loss");
    uint32_t status = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((status & 0x1F) == 0x11, "REFERENCE_STATUS: reference missing, link 0 selected");
    run_to(r, stop + 40);
    input = pll_input();
    r.check(input.select == SELECT_LINK && input.link == 1, "PLL UL on link 1 after link 0 stopped");
    expect_word(r, address_of(SPACE_SHELL, REFERENCE_EVENTS), 7, 3, "REFERENCE_EVENTS: lost and substitute used");
    run_to(r, back + back_delay + 10);
    input = pll_input();
    r.check(input.select == SELECT_REFERENCE, "PLL UL back on the reference");
    run_to(r, end);

    // event numbers: none while the line is away, right before and after
    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), loss - 1}, {back + WORD_TICKS, end}});
    note(r, "%zu accepts forced, %zu events, %zu right, %zu wrong, %zu gaps; outage of %lld ticks, return after %u windows",
         accepts.size(), numbers.events, numbers.right, numbers.wrong, numbers.gaps, (long long)outage, windows);
    note(r, "oscillator period %+.0f ppm against the reference and links", oscillator_ppm);
    r.check(numbers.gaps >= 7, "the accepts of the outage leave gaps");
    r.check(bench.result().linker_ticks > uint64_t(end - loss - 40), "linker frames compared through the outage");
    return finish(r, name, "reference outage with a substitute stop and a core reset");
}

// Accepts every 16 ticks right after the line returns, before the next good
// broadcast word: each event must carry its own number or be missing.
bool test_outage_events() {
    auto run = make_centred_run(921, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, 8)}), OK,
                  "REFERENCE_CONTROL");

    const int64_t loss = r.start + 100, back = loss + 300;
    const int64_t clear = back + 10 * int64_t(WINDOW_TICKS) + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = clear + tsf::linker_latency + 200;
    add_traffic(r, 922, r.start, end - r.start);
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
    bench.unconfirmed().set(loss - 6, clear, Expect::any);

    std::vector<int64_t> accepts = {loss - 50, loss + 40, loss + 200};
    for (int64_t tick = back + 1; tick < back + WORD_TICKS; tick += 16) accepts.push_back(tick);
    accepts.push_back(clear + 20);
    for (int64_t tick : accepts) bench.reference().force_accept(tick);
    run_to(r, end);

    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), loss - 1}, {back + WORD_TICKS, end}});
    note(r, "%zu accepts forced, %zu of them in the %lld ticks after the return; %zu events, %zu right, %zu wrong, %zu gaps",
         accepts.size(), accepts.size() - 4, (long long)WORD_TICKS, numbers.events, numbers.right, numbers.wrong,
         numbers.gaps);
    return finish(r, "outage_events", "accepts before the first good word after a return");
}

// Second review, case S1. PLL UL relocks onto the link substitute with its
// lock low and its outputs 2% slow for 50 ticks, so the local tick falls one
// tick behind. The reload from the link arrivals waits for the end of the
// switch hold, and from 64 ticks after that every core tick must carry its
// true number. The outage outlasts the hold.
bool test_outage_slip() {
    auto run = make_centred_run(931, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    Device *device = r.device.get();
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, 8)}), OK,
                  "REFERENCE_CONTROL");

    const int64_t loss = r.start + 100, outage = long_mode ? 6000 : 1600, back = loss + outage;
    const int64_t excursion = 50, reload_limit = 64;
    const int64_t clear = back + 10 * int64_t(WINDOW_TICKS) + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = clear + tsf::linker_latency + 200;
    add_traffic(r, 932, r.start, end - r.start);
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
    bench.unconfirmed().set(loss - 6, clear, Expect::any);
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(loss - 6, clear, Expect::any);

    // the excursion starts when the select leaves the reference
    int64_t switched = -1;
    bench.on_eval = [&](Time) {
        if (switched >= 0 || pll_input().select == SELECT_REFERENCE) return;
        switched = bench.current_tick();
        tb_set_pll_unlock(1);
        // small steps, so that every PLL output stretches its periods alike
        for (int64_t k = 1; k <= excursion * 20; k++) {
            int32_t shift = SAMPLE_CENTRE_PS + int32_t(std::llround(0.001 * TICK_PS * double(k)));
            bench.at_tick(switched + 1 + k / 20, double(k % 20) / 20.0, [device, shift] { device->set_pll_shift(shift); });
        }
        bench.at_tick(switched + excursion + 1, 0.5, [] { tb_set_pll_unlock(0); });
        const int64_t reloaded = switched + SWITCH_HOLD_TICKS + reload_limit;
        bench.free_probes(switched - 2, reloaded);
        bench.skip_compare(switched - 2, reloaded + tsf::linker_latency + 8);
    };

    int64_t checked = 0, wrong = 0, first_wrong = -1;
    auto view = bench.on_step;
    bench.on_step = [&, view](int64_t tick, const Bench::TickRecord &record) {
        view(tick, record);
        if (switched < 0 || tick < switched + SWITCH_HOLD_TICKS + reload_limit || tick >= back) return;
        checked++;
        if (record.probe.local_tick != uint16_t(tick)) {
            if (wrong++ == 0) first_wrong = tick;
        }
    };
    run_to(r, loss + 20);
    if (switched < 0) r.fail("PLL UL never left the reference");
    expect_word(r, address_of(SPACE_SHELL, SHELL_STATUS), 0x8, 0, "SHELL_STATUS: PLL UL unlocked in the excursion");
    bench.on_eval = nullptr;
    run_to(r, end);

    note(r, "PLL UL left the reference in tick %lld of the run, lock held low and outputs 2%% slow for %lld ticks",
         (long long)(switched - r.F()), (long long)excursion);
    note(r, "%lld core ticks on the substitute checked from %lld ticks after the switch hold, %lld with a wrong number",
         (long long)checked, (long long)reload_limit, (long long)wrong);
    if (wrong)
        r.fail("core tick %lld of the run carries a wrong number; the tick was not reloaded from the links",
               (long long)(first_wrong - r.F()));
    r.check(checked > outage / 3, "too few substitute ticks checked");
    return finish(r, "outage_slip", "relock with a 2% excursion on the substitute");
}

// -----------------------------------------------------------------------------
// REFERENCE_CONTROL modes
// -----------------------------------------------------------------------------
// Every mode set over the host port; the select is read in REFERENCE_STATUS
// and at the PLL UL multiplexer two windows after the write was answered.
bool test_reference_modes() {
    auto run = make_centred_run(941, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    const int64_t span = 2600;
    add_traffic(r, 942, r.start, span);
    bench.unconfirmed().set(r.start, r.start + span + 100, Expect::any);
    run_to(r, r.start + 20);

    // two windows after the reply, plus the tick the reply was seen in
    const int64_t settle = 2 * int64_t(WINDOW_TICKS) + 3;
    // want_link below zero takes any link
    auto set_mode = [&](uint32_t mode, uint32_t preferred, uint32_t want_select, int want_link, const char *what) {
        expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL),
                                     {reference_control(mode, preferred, 8)}),
                      OK, what);
        run_ticks(r, settle);
        PllInput input = pll_input();
        uint32_t status = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
        uint32_t control = read_word(r, address_of(SPACE_SHELL, REFERENCE_CONTROL));
        bool link_ok = want_link < 0 || input.link == uint32_t(want_link);
        if (input.select != want_select || (want_select == SELECT_LINK && !link_ok))
            r.fail("%s: PLL UL input select %u link %u", what, input.select, input.link);
        if ((status & 3) != want_select || (want_select == SELECT_LINK && ((status >> 2) & 3) != input.link))
            r.fail("%s: REFERENCE_STATUS %08x", what, status);
        if ((control & 0xFFFF0F03) != reference_control(mode, preferred, 8))
            r.fail("%s: REFERENCE_CONTROL reads %08x", what, control);
        note(r, "%s: select %u link %u, REFERENCE_STATUS %03x", what, input.select, input.link, status & 0xFFF);
    };

    // links and oscillator with the reference live; a new mask leaves a
    // live substitute and is used at the next choice
    set_mode(2, 0x0, SELECT_LINK, 0, "mode 2, mask 0");
    set_mode(2, 0x4, SELECT_LINK, 0, "mode 2, mask link 2, live link 0 kept");
    set_mode(3, 0x0, SELECT_OSCILLATOR, 0, "mode 3");
    set_mode(2, 0xA, SELECT_LINK, 1, "mode 2 from the oscillator, mask links 1 and 3");
    set_mode(2, 0x4, SELECT_LINK, 1, "mode 2, mask link 2, live link 1 kept");
    set_mode(1, 0x0, SELECT_REFERENCE, 0, "mode 1, reference live");
    set_mode(0, 0x0, SELECT_REFERENCE, 0, "mode 0, reference live");

    // reference away: mode 1 keeps it selected with every tick flagged
    int64_t loss = r.cursor + 5, back = loss + 120;
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
    int64_t flagged = 0, open = 0;
    auto view = bench.on_step;
    bench.on_step = [&, view](int64_t tick, const Bench::TickRecord &record) {
        view(tick, record);
        if (tick < loss + 2 * int64_t(WINDOW_TICKS) + 2 || tick > back) return;
        if (record.probe.unconfirmed) flagged++;
        else open++;
    };
    set_mode(1, 0x0, SELECT_REFERENCE, 0, "mode 1, reference missing");
    uint32_t status = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check(status & 0x10, "REFERENCE_STATUS reports the reference missing in mode 1");
    run_to(r, back + 5);
    bench.on_step = view;
    note(r, "mode 1 with the reference away: %lld ticks flagged, %lld not", (long long)flagged, (long long)open);
    r.check(open == 0 && flagged > 0, "every tick flagged while the selected reference is missing");

    // reference away in mode 0 with link 2 preferred, then back
    set_mode(0, 0x4, SELECT_REFERENCE, 0, "mode 0, link 2 preferred");
    loss = r.cursor + 5;
    back = loss + 150;
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
    run_to(r, loss + 3 * int64_t(WINDOW_TICKS));
    PllInput input = pll_input();
    r.check(input.select == SELECT_LINK && input.link == 2, "mode 0 takes the preferred link 2 when the reference goes");
    note(r, "mode 0, reference away: select %u link %u", input.select, input.link);
    run_to(r, back + 12 * int64_t(WINDOW_TICKS));
    input = pll_input();
    r.check(input.select == SELECT_REFERENCE, "mode 0 returns to the reference after 8 windows");

    // mode 2 with the only preferred link stopped takes another live link
    set_mode(2, 0x2, SELECT_LINK, 1, "mode 2, mask link 1");
    int64_t stop = r.cursor + 5;
    bench.stop_link_clock(1, stop, 60, LINK_RELOCK_TICKS);
    run_to(r, stop + 3 * int64_t(WINDOW_TICKS));
    input = pll_input();
    r.check(input.select == SELECT_LINK && input.link != 1, "mode 2 leaves the stopped preferred link for a live one");
    note(r, "mode 2, preferred link 1 stopped: select %u link %u", input.select, input.link);
    set_mode(2, 0x2, SELECT_LINK, -1, "mode 2, mask link 1, link 1 stopped");
    r.check(pll_input().link != 1, "mode 2 written again keeps off the stopped link");
    run_to(r, stop + 70);
    return finish(r, "reference_modes", "REFERENCE_CONTROL modes and preferred links");
}

// -----------------------------------------------------------------------------
// Broadcast words against the sampling phase
// -----------------------------------------------------------------------------
// One good word is due every 32 ticks. The count is taken with the tx samples
// on the reference edges, as in every other bench run, and again after the
// PLL outputs have moved by half a sample.
bool test_word_edges() {
    auto run = make_run(955);
    PortRun &r = *run;
    Device *device = r.device.get();
    run_to(r, r.start);
    const int64_t span = 640;
    int first = tb_good_words();
    run_ticks(r, span);
    int on_edges = tb_good_words() - first;
    for (int64_t k = 1; k <= 100; k++) {
        int32_t shift = int32_t(SAMPLE_CENTRE_PS * k / 100);
        r.bench->at_tick(r.cursor + k, 0.5, [device, shift] { device->set_pll_shift(shift); });
    }
    r.bench->unconfirmed().set(r.cursor - 4, r.cursor + 110, Expect::any);
    run_ticks(r, 120);
    first = tb_good_words();
    run_ticks(r, span);
    int centred = tb_good_words() - first;
    note(r, "good broadcast words in %lld ticks: %d with the samples on the reference edges, %d half a sample off",
         (long long)span, on_edges, centred);
    r.check(on_edges >= span / 32 - 1, "broadcast words lost with the samples on the reference edges");
    r.check(centred >= span / 32 - 1, "broadcast words lost half a sample off the edges");
    return finish(r, "word_edges", "broadcast words at two sampling phases");
}

// -----------------------------------------------------------------------------
// Event FIFO with sparse events close together
// -----------------------------------------------------------------------------
// One-word events with readout on, each accept one tick closer to the last
// than the one before, from 80 down to 2 ticks. The EBR model stops on a port
// collision, which the silicon answers with undefined read data. The last
// accepts come faster than one-word events of about 75 words leave at 1 Gb/s
// (about 20 ticks each), so the events are assembled 400 ticks after the
// last accept, when the readout has drained.
bool test_daq_spacing() {
    auto run = make_centred_run(961);
    PortRun &r = *run;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, ONE_WORD, 24);
    add_traffic(r, 962, r.start, 3400);
    int64_t tick = r.start + 40;
    for (int64_t spacing = 80; spacing >= 2; spacing--) {
        r.bench->reference().force_accept(tick);
        tick += spacing;
    }
    run_to(r, tick + 400);
    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{r.F(), r.cursor}});
    note(r, "%zu events, %zu right, %zu wrong, %zu gaps", numbers.events, numbers.right, numbers.wrong, numbers.gaps);
    return finish(r, "daq_spacing", "one-word events from 80 down to 2 ticks apart");
}
