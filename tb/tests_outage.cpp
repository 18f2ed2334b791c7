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

// PLL relock 2% slow for the excursion, in small steps, so that every PLL
// output stretches its periods alike
void relock_excursion(Bench &bench, Device *device, int64_t switched, int64_t excursion) {
    tb_set_pll_unlock(1);
    for (int64_t k = 1; k <= excursion * 20; k++) {
        int32_t shift = SAMPLE_CENTRE_PS + int32_t(std::llround(0.001 * TICK_PS * double(k)));
        bench.at_tick(switched + 1 + k / 20, double(k % 20) / 20.0, [device, shift] { device->set_pll_shift(shift); });
    }
    bench.at_tick(switched + excursion + 1, 0.5, [] { tb_set_pll_unlock(0); });
}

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
        relock_excursion(bench, device, switched, excursion);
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
// Reference edges on the sample boundaries
// -----------------------------------------------------------------------------
// uniform draw in [0, 1) of one edge, fixed by the seed so that every call agrees
double edge_uniform(uint64_t seed, int64_t cycle, int edge) {
    uint64_t x = seed ^ (uint64_t(cycle) * 2 + uint64_t(edge)) * 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    x ^= x >> 31;
    return double(x >> 11) * 0x1.0p-53;
}

// edge choice of one cycle
bool late_edge(uint64_t seed, int64_t cycle, int edge, double late_share) {
    return edge_uniform(seed, cycle, edge) < late_share;
}

// link 0 without wander or offset, as PLL UL source of the reference tests
std::unique_ptr<PortRun> make_link0_run(uint64_t seed) {
    return make_run(seed, [](BenchSettings &settings) {
        settings.wander_ps[0] = 0;
        settings.ppm[0]       = 0;
        settings.flagged_free = true;
    });
}

// accepts every 6 to 14 ticks from first on, forced on the reference
std::vector<int64_t> spaced_accepts(ReferenceSource &reference, uint64_t seed, int64_t first, int64_t last) {
    std::mt19937_64 random(seed);
    std::uniform_int_distribution<int64_t> spacing(6, 14);
    std::vector<int64_t> accepts;
    for (int64_t tick = first + spacing(random); tick < last; tick += spacing(random)) {
        reference.force_accept(tick);
        accepts.push_back(tick);
    }
    return accepts;
}

// PLL UL on link 0 with the reference live, DAQ in best mode
void switch_to_link0(PortRun &r, int64_t switched) {
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    set_daq(r, BEST, 0);
    run_to(r, switched);
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(2, 0x1, 8)}), OK,
                  "REFERENCE_CONTROL");
    run_ticks(r, 2 * int64_t(WINDOW_TICKS) + 3);
    PllInput input = pll_input();
    r.check(input.select == SELECT_LINK && input.link == 0, "PLL UL on link 0 with the reference live");
}

// sample grid of the link 0 clock against the nominal reference edges, ps
double link0_grid(PortRun &r) {
    Bench &bench = *r.bench;
    double grid = std::fmod(bench.link(0).frame_start(r.F()) - bench.reference().tick_edge(r.F()), SAMPLE_PS);
    if (grid > SAMPLE_PS / 2) grid -= SAMPLE_PS;
    if (grid < -SAMPLE_PS / 2) grid += SAMPLE_PS;
    return grid;
}

// tx sample instants against a grid of period SAMPLE_PS through origin,
// taken once per tick
struct InstantOffsets {
    int64_t min = INT64_MAX, max = INT64_MIN;
};

void measure_instants(Bench &bench, double origin, int64_t first, int64_t last, InstantOffsets &offsets) {
    for (int64_t tick = first; tick <= last; tick++)
        bench.at_tick(tick, 0.5, [&offsets, origin] {
            for (int falling = 0; falling < 2; falling++) {
                int64_t instant = int64_t(tb_tx_edge(falling));
                double nominal = origin + std::round((double(instant) - origin) / SAMPLE_PS) * SAMPLE_PS;
                int64_t offset = instant - int64_t(std::llround(nominal));
                offsets.min = std::min(offsets.min, offset);
                offsets.max = std::max(offsets.max, offset);
            }
        });
}

// PLL UL runs from link 0 while the reference stays live, so the tx samples
// follow link 0 and the reference keeps the phase that its own delay gives.
// Link 0 has no wander, and each sample instant lies on link 0's clock grid.
// Every edge of a high phase is put EDGE_PS before its instant, or EDGE_PS
// after it with the share late_share, the rising and falling edges drawn
// apart. A nominal width W must read W or W + 1, so every accept reaches the
// DAQ and the tick stays confirmed. The share of 1% is run on four seeds,
// because the spacing of its few late edges differs from run to run.
constexpr double  EDGE_PS            = 3.0;
constexpr int64_t BOUNDARY_TICKS     = 1600;
constexpr int64_t SHARE_TICKS        = 4000;

bool test_boundary_edges(const char *name, double late_share, uint64_t seed, int64_t ticks) {
    auto run = make_link0_run(seed);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    ReferenceSource &reference = bench.reference();
    const double reference_start = reference.tick_edge(r.F());
    const double grid = link0_grid(r);

    // schedule: switch to link 0, hold, placed edges, accepts, drain
    const int64_t switched = r.start + 20;
    const int64_t placed   = switched + SWITCH_HOLD_TICKS + 60;
    const int64_t first    = placed + 70;
    const int64_t last     = first + ticks;
    const int64_t end      = last + 150;
    const int64_t placed_cycle = 4 * (placed - r.F());
    auto place = [=](int edge) {
        return [=](int64_t cycle) {
            if (cycle < placed_cycle) return 0.0;
            return grid + (late_edge(seed, cycle, edge, late_share) ? EDGE_PS : -EDGE_PS);
        };
    };
    reference.set_phase(place(0));
    reference.set_fall_phase(place(1));

    std::vector<int64_t> accepts = spaced_accepts(reference, seed + 1, first, last);
    bench.unconfirmed().set(switched - 10, end + 100, Expect::any);
    switch_to_link0(r, switched);
    uint32_t status = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((status & 0x1F) == 0x01, "REFERENCE_STATUS: link 0 selected, reference live");
    InstantOffsets offsets;
    measure_instants(bench, reference_start + grid, placed, last, offsets);

    // the first good word after the placed edges starts the window
    run_to(r, placed);
    const int decode_start = tb_decoder_events(0);
    int words = tb_good_words();
    while (r.cursor < first - 1 && tb_good_words() == words) run_ticks(r, 1);
    const int64_t confirmed = r.cursor + 1;
    r.check(tb_good_words() > words, "no good broadcast word before the first accept");
    const int loss_start = tb_decoder_events(1);

    int64_t unconfirmed = 0, flagged = 0;
    auto view = bench.on_step;
    bench.on_step = [&, view](int64_t tick, const Bench::TickRecord &record) {
        view(tick, record);
        if (tick < confirmed || tick > last + 20) return;
        if (!((record.probe.status >> 3) & 1)) unconfirmed++;
        if (record.probe.unconfirmed) flagged++;
    };
    run_to(r, last + 20);
    const int decode_errors = tb_decoder_events(0) - decode_start;
    const int losses = tb_decoder_events(1) - loss_start;
    run_to(r, end);
    bench.on_step = view;

    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{first, last}});
    note(r, "edges %.0f ps before or %.0f ps after the sample instants, %.0f%% after; instants %+lld to %+lld ps "
            "from the nominal edges, link 0 grid %+.1f ps",
         EDGE_PS, EDGE_PS, 100 * late_share, (long long)offsets.min, (long long)offsets.max, grid);
    note(r, "%zu accepts sent, %zu events, %zu right, %zu wrong, %zu gaps; %d decode errors; from tick %lld, "
            "%lld ticks unconfirmed at the decoder, %lld flagged, %d confirmation losses",
         accepts.size(), numbers.events, numbers.right, numbers.wrong, numbers.gaps, decode_errors,
         (long long)(confirmed - r.F()), (long long)unconfirmed, (long long)flagged, losses);
    r.check(offsets.min >= 1 - int64_t(EDGE_PS) && offsets.max <= int64_t(EDGE_PS) - 1,
            "reference edges on the wrong side of their sample instants");
    r.check(numbers.events == accepts.size() && numbers.right == accepts.size() && numbers.gaps == 0,
            "accepts lost or added");
    r.check(decode_errors == 0, "decode errors");
    r.check(unconfirmed == 0 && losses == 0 && flagged == 0, "ticks not confirmed after the first good word");
    char description[80];
    std::snprintf(description, sizeof description, "reference edges on the sample boundaries, %.0f%% seen late",
                  100 * late_share);
    return finish(r, name, late_share > 0 ? description : "reference edges just before the sample instants");
}

// -----------------------------------------------------------------------------
// Reference phase drifting against the sample instants
// -----------------------------------------------------------------------------
// PLL UL runs from link 0 while the reference stays live, and the reference's
// line delay then moves as a triangle of DRIFT_SPAN_PS either side of its
// value at the start, DRIFT_STEP_PS per reference cycle. Each edge is sent a
// further 0 to EDGE_LATE_PS late, drawn on its own. An accept may be missing
// only if no good word came between a decode error and the accept, and every
// event must carry the number and tick of its own accept.
constexpr double  DRIFT_SPAN_PS  = 5000.0;
constexpr double  DRIFT_STEP_PS  = 10.0;
constexpr double  EDGE_LATE_PS   = 400.0;
constexpr int64_t DRIFT_TICKS    = 4000;

double triangle(double travel, double span) {
    double position = std::fmod(travel, 4 * span);
    if (position < span) return position;
    if (position < 3 * span) return 2 * span - position;
    return position - 4 * span;
}

bool test_drift_jitter_edges() {
    const uint64_t seed = 991;
    auto run = make_link0_run(seed);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    ReferenceSource &reference = bench.reference();

    // schedule: switch to link 0, hold, drift with accepts, drain
    const int64_t switched = r.start + 20;
    const int64_t moving   = switched + SWITCH_HOLD_TICKS + 60;
    const int64_t last     = moving + DRIFT_TICKS;
    const int64_t end      = last + 150;
    const int64_t moving_cycle = 4 * (moving - r.F());
    auto place = [=](int edge) {
        return [=](int64_t cycle) {
            if (cycle < moving_cycle) return 0.0;
            return triangle(DRIFT_STEP_PS * double(cycle - moving_cycle), DRIFT_SPAN_PS) +
                   EDGE_LATE_PS * edge_uniform(seed * 0xD1B54A32D192ED03ull, cycle, edge);
        };
    };
    reference.set_phase(place(0));
    reference.set_fall_phase(place(1));

    std::vector<int64_t> accepts = spaced_accepts(reference, seed + 1, moving, last);
    bench.unconfirmed().set(switched - 10, end + 100, Expect::any);
    switch_to_link0(r, switched);

    // decode errors and good words, timed at the pins
    run_to(r, moving - WORD_TICKS);
    std::vector<Time> error_times, word_times;
    int errors_seen = tb_decoder_events(0), words_seen = tb_good_words();
    const int decode_start = errors_seen, loss_start = tb_decoder_events(1);
    bench.on_eval = [&](Time now) {
        const int errors = tb_decoder_events(0), words = tb_good_words();
        if (errors != errors_seen) error_times.push_back(now);
        if (words != words_seen) word_times.push_back(now);
        errors_seen = errors;
        words_seen  = words;
    };
    run_to(r, moving);
    r.check(!word_times.empty() && error_times.empty(), "ticks not clean before the drift");
    run_to(r, last + 20);
    bench.on_eval = nullptr;
    const int decode_errors = tb_decoder_events(0) - decode_start;
    const int losses = tb_decoder_events(1) - loss_start;
    run_to(r, end);

    // events with the numbers of their accepts
    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {});
    std::vector<int64_t> sent;
    for (int64_t tick = r.F(); tick < r.cursor; tick++)
        if (reference.accept_of(tick)) sent.push_back(tick);
    std::set<uint32_t> right;
    for (const Event &event : events)
        if (event.number < sent.size() && event.tick() == uint32_t(uint16_t(sent[event.number])))
            right.insert(event.number);

    // The accept bit is taken at the next rising edge, and a bit that the
    // edges do not settle is held for up to 64 reference cycles before its
    // decode error (specification, Section 3.1). An error seen up to 65
    // reference cycles and four tx cycles after that edge still counts as
    // before it.
    const double allowance = 65 * REF_PS + 4 * TICK_PS / 20.0;
    size_t dropped = 0, lost = 0;
    for (size_t number = 0; number < sent.size(); number++) {
        if (sent[number] < moving || sent[number] > last || right.count(uint32_t(number))) continue;
        const double taken = reference.tick_edge(sent[number]) + 2 * REF_PS;
        // only a word started after the error restores the count
        double last_start = -1;
        Time last_error = -1;
        for (Time t : word_times)
            if (double(t) <= taken + REF_PS) last_start = double(t) - 31 * TICK_PS;
        for (Time t : error_times)
            if (double(t) <= taken + allowance) last_error = t;
        if (double(last_error) >= last_start) {
            dropped++;
        } else if (lost++ < 4) {
            r.fail("accept %zu of tick %lld lost without a decode error since the last good word", number,
                   (long long)(sent[number] - r.F()));
        }
    }

    note(r, "line delay a triangle of %.0f ps either side at %.0f ps per reference cycle from tick %lld, each edge "
            "0 to %.0f ps late",
         DRIFT_SPAN_PS, DRIFT_STEP_PS, (long long)(moving - r.F()), EDGE_LATE_PS);
    note(r, "%zu accepts sent, %zu events, %zu right, %zu wrong, %zu dropped after decode errors, %zu lost; %d decode "
            "errors, %zu good words, %d confirmation losses",
         accepts.size(), numbers.events, numbers.right, numbers.wrong, dropped, lost, decode_errors, word_times.size(),
         losses);
    if (lost > 4) r.fail("%zu accepts lost without a decode error", lost);
    return finish(r, "drift_jitter_edges", "reference phase drifting with edge jitter");
}

// -----------------------------------------------------------------------------
// Realign on a W with both edges late
// -----------------------------------------------------------------------------
// PLL UL runs from link 0 and every edge is placed EDGE_PS before its sample
// instant, as in the boundary tests. Four times the line delay then rises by
// one sample at DRIFT_STEP_PS per reference cycle, and the next W is sent
// with both edges EDGE_PS after their instants, followed by accepts every 4
// to 6 ticks. Once the marks are two tx cycles off, such a W realigns the
// decoder tick, and at one of the two sample parities its falling edge and
// the next rising edge fall in one tx cycle. From the first good word on,
// every core tick, every momentum tick field and every event must carry the
// number of its own tick, flagged or not.
constexpr int     REALIGN_STEPS       = 4;
constexpr int64_t REALIGN_WORD_TICKS  = 32;
constexpr int64_t REALIGN_ACCEPT_SPAN = 30;

bool test_realign_word_edges() {
    const uint64_t seed = 987;
    auto run = make_link0_run(seed);
    PortRun &r = *run;
    Bench &bench = *r.bench;
    ReferenceSource &reference = bench.reference();
    const double reference_start = reference.tick_edge(r.F());
    const double grid = link0_grid(r);

    // schedule: switch to link 0, hold, placed edges, four steps, drain
    const int64_t switched = r.start + 20;
    const int64_t placed   = switched + SWITCH_HOLD_TICKS + 60;
    const int64_t ramp_ticks = int64_t(std::ceil(SAMPLE_PS / DRIFT_STEP_PS / 4));
    std::vector<int64_t> ramps, marks;
    int64_t tick = placed + 70;
    for (int step = 0; step < REALIGN_STEPS; step++) {
        ramps.push_back(tick);
        int64_t word = tick + ramp_ticks;
        word += (REALIGN_WORD_TICKS - word % REALIGN_WORD_TICKS) % REALIGN_WORD_TICKS;
        marks.push_back(word);
        tick = word + REALIGN_ACCEPT_SPAN + 10;
    }
    const int64_t last = tick;
    const int64_t end  = last + 150;

    const int64_t first_tick   = r.F();
    const int64_t placed_cycle = 4 * (placed - first_tick);
    auto delay = [=](int64_t cycle) {
        double ps = 0;
        for (int64_t ramp : ramps)
            ps += std::clamp(DRIFT_STEP_PS * double(cycle - 4 * (ramp - first_tick)), 0.0, SAMPLE_PS);
        return ps;
    };
    auto late = [=](int64_t cycle) {
        for (int64_t word : marks)
            if (cycle == 4 * (word - first_tick)) return true;
        return false;
    };
    auto place = [=](int64_t cycle) {
        if (cycle < placed_cycle) return 0.0;
        return grid + delay(cycle) + (late(cycle) ? EDGE_PS : -EDGE_PS);
    };
    reference.set_phase(place);
    reference.set_fall_phase(place);

    // accepts every 4 to 6 ticks after each W
    std::mt19937_64 random(seed + 1);
    std::uniform_int_distribution<int64_t> spacing(4, 6);
    std::vector<int64_t> accepts;
    for (int64_t word : marks)
        for (int64_t at = word + spacing(random); at <= word + REALIGN_ACCEPT_SPAN; at += spacing(random)) {
            reference.force_accept(at);
            accepts.push_back(at);
        }

    bench.unconfirmed().set(switched - 10, end + 100, Expect::any);
    switch_to_link0(r, switched);
    uint32_t status = read_word(r, address_of(SPACE_SHELL, REFERENCE_STATUS));
    r.check((status & 0x1F) == 0x01, "REFERENCE_STATUS: link 0 selected, reference live");
    InstantOffsets offsets;
    measure_instants(bench, reference_start + grid, placed, last, offsets);

    // distance of each W's placed edge to the next instant, seen in its tick
    std::vector<double> mark_distances(marks.size(), -1);
    for (size_t i = 0; i < marks.size(); i++)
        bench.at_tick(marks[i], 0.5, [&reference, &mark_distances, i, word = marks[i]] {
            double placed_edge = reference.tick_edge(word) - 2 * EDGE_PS;
            double distance = std::fmod(double(tb_tx_edge(0)) - placed_edge, SAMPLE_PS);
            mark_distances[i] = distance < 0 ? distance + SAMPLE_PS : distance;
        });

    // ticks clean: the first good word after the placed edges
    run_to(r, placed);
    const int decode_start = tb_decoder_events(0), loss_start = tb_decoder_events(1);
    int words = tb_good_words();
    while (r.cursor < ramps[0] - 1 && tb_good_words() == words) run_ticks(r, 1);
    const int64_t clean = r.cursor + 1;
    r.check(tb_good_words() > words, "no good broadcast word before the first step");

    // confirmation losses, each a realign of the decoder tick
    std::vector<int64_t> loss_ticks;
    int losses_seen = tb_decoder_events(1);
    bench.on_eval = [&](Time) {
        const int losses = tb_decoder_events(1);
        if (losses != losses_seen) loss_ticks.push_back(bench.current_tick());
        losses_seen = losses;
    };

    // core tick numbers and momentum tick fields
    int64_t core_wrong = 0, core_wrong_unflagged = 0, first_core_wrong = -1;
    int64_t field_wrong = 0, field_wrong_unflagged = 0, first_field_wrong = -1, fields = 0;
    auto step_view = bench.on_step;
    bench.on_step = [&, step_view](int64_t at, const Bench::TickRecord &record) {
        step_view(at, record);
        if (at < clean || at > last + 20 || record.probe.local_tick == uint16_t(at)) return;
        if (core_wrong++ == 0) first_core_wrong = at;
        if (!record.probe.unconfirmed) core_wrong_unflagged++;
    };
    auto compare_view = bench.on_compare;
    bench.on_compare = [&, compare_view](int64_t at, const Bench::TickRecord &record) {
        compare_view(at, record);
        if (at < clean || at > last + 20) return;
        const uint8_t due = uint8_t((at - tsf::momentum_latency) & 0x7F);
        for (int lane = 0; lane < 4; lane++)
            for (size_t k = 0; k < record.momentum[lane].size(); k++) {
                if (!record.momentum_good[lane][k]) continue;
                MomentumFrame frame = momentum_frame_fields(record.momentum[lane][k]);
                fields++;
                if (frame.tick == due) continue;
                if (field_wrong++ == 0) first_field_wrong = at;
                if (!frame.flag) field_wrong_unflagged++;
            }
    };
    run_to(r, last + 20);
    bench.on_eval = nullptr;
    bench.on_step = step_view;
    bench.on_compare = compare_view;
    const int decode_errors = tb_decoder_events(0) - decode_start;
    const int losses = tb_decoder_events(1) - loss_start;
    run_to(r, end);

    std::vector<Event> events = assemble(r);
    NumberCheck numbers = check_event_numbers(r, events, {{marks.front(), last}});
    std::string mark_text, loss_text, distance_text;
    for (size_t i = 0; i < marks.size(); i++) {
        mark_text += " " + std::to_string(marks[i] - r.F());
        char text[16];
        std::snprintf(text, sizeof text, " %.1f", mark_distances[i]);
        distance_text += text;
    }
    for (int64_t at : loss_ticks) loss_text += " " + std::to_string(at - r.F());
    note(r, "line delay raised by %.0f ps %d times at %.0f ps per reference cycle; Ws with both edges %.0f ps late "
            "in ticks%s, placed edges%s ps before the next instant; instants %+lld to %+lld ps from the grid",
         SAMPLE_PS, REALIGN_STEPS, DRIFT_STEP_PS, EDGE_PS, mark_text.c_str(), distance_text.c_str(),
         (long long)offsets.min, (long long)offsets.max);
    note(r, "from tick %lld: %zu accepts sent, %zu events, %zu right, %zu wrong, %zu gaps; %d decode errors; "
            "confirmation lost in ticks%s",
         (long long)(clean - r.F()), accepts.size(), numbers.events, numbers.right, numbers.wrong, numbers.gaps,
         decode_errors, loss_text.c_str());
    note(r, "core ticks with another number: %lld (%lld unflagged)%s; momentum tick fields wrong: %lld of %lld "
            "(%lld unflagged)%s",
         (long long)core_wrong, (long long)core_wrong_unflagged,
         core_wrong ? (", the first in tick " + std::to_string(first_core_wrong - r.F())).c_str() : "",
         (long long)field_wrong, (long long)fields, (long long)field_wrong_unflagged,
         field_wrong ? (", the first in tick " + std::to_string(first_field_wrong - r.F())).c_str() : "");

    r.check(offsets.min >= 1 - int64_t(EDGE_PS) && offsets.max <= int64_t(EDGE_PS) - 1,
            "reference edges on the wrong side of their sample instants");
    for (double distance : mark_distances)
        r.check(std::abs(distance - EDGE_PS) <= 1.0, "edges not placed 3 ps before the instants at a W");
    r.check(losses >= 1, "no realign of the decoder tick");
    r.check(decode_errors == 0, "Section 3.1: decode errors");
    r.check(core_wrong == 0, "Section 3.3: core ticks with another number than their own");
    r.check(field_wrong == 0, "Section 9.2: momentum tick fields other than the low bits of L - 24");
    r.check(numbers.events == accepts.size() && numbers.right == accepts.size() && numbers.gaps == 0,
            "Section 12.2: accepts not read out once with their own tick");
    return finish(r, "realign_word_edges", "realign on a W with both edges late, after steps of the line delay");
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

// -----------------------------------------------------------------------------
// Outage limits: oscillator, retrain and tx reset
// -----------------------------------------------------------------------------
// Each core tick with its shell flag, number, link state and PLL UL input
struct CoreTick {
    int64_t  tick       = 0;      // reference tick of the core tick start
    bool     flag       = false;  // shell tick flag
    uint16_t number     = 0;
    uint16_t lane_valid = 0;
    uint8_t  link_lost  = 0;
    PllInput input;
    double   phase_ps   = 0;      // core tick start after its mark
};

// Good frames without the flag in one compared tick, and cut frames
struct FrameTick {
    int64_t tick      = 0;
    int     unflagged = 0;
    int     aliases   = 0;
    bool    cut       = false;
};

struct OutageWatch {
    std::vector<CoreTick>  ticks;
    std::vector<FrameTick> frames;
    std::vector<int64_t>   moves;       // core ticks off the one before
    std::vector<double>    steps_ps;    // and their step against the mark
    std::vector<std::pair<int64_t, int64_t>> cut_allowed;
    int64_t excused = 0;                // cut ticks left out of the compare
    int64_t aliases = 0;                // momentum windows off the frame boundary
};

// A relock of PLL UL steps the core tick start by at most half a tx cycle,
// and drift by one core cycle (11.1 ns), so a larger step is a move.
constexpr double MOVE_PS = 13000;

// Frames cut by a move of the local tick are excused only inside the windows
// of the test and next to a flagged core tick, because every move restarts
// the core tick with the flag set. The ticks from two before to twelve after
// a move are not compared at all: a window across the cut can pass the CRC,
// and the hunters of the bench need up to eight frames to find the new
// boundary.
//
// The momentum hunter of the bench takes a window as a frame when either CRC
// coding fits. After a move of the frame boundary it can lock on a window
// that is not a frame of the board: in the stereo image the inverted CRC-8
// of an idle frame also fits 12 bits late, in runs of up to 15 frames, and
// in the axial image a body of zeros fits the inverted coding 4 bits late.
// Such a window is taken as a cut, because the board never sends it: stereo
// frames carry the inverted CRC and no words, axial frames the true CRC.
void watch_outage(PortRun &r, OutageWatch &watch) {
    Bench &bench = *r.bench;
    const bool axial = r.settings.config.image == tsf::Image::axial;
    auto step_view = bench.on_step;
    bench.on_step = [&bench, &watch, step_view](int64_t tick, const Bench::TickRecord &record) {
        step_view(tick, record);
        CoreTick core;
        core.tick       = tick;
        core.flag       = record.probe.unconfirmed;
        core.number     = record.probe.local_tick;
        core.lane_valid = record.probe.lane_valid;
        core.link_lost  = record.probe.link_lost;
        core.input      = pll_input();
        core.phase_ps   = double(record.probe.start) - bench.reference().tick_edge(tick);
        if (!watch.ticks.empty()) {
            const CoreTick &last = watch.ticks.back();
            if (tick != last.tick + 1 || std::abs(core.phase_ps - last.phase_ps) > MOVE_PS) {
                watch.moves.push_back(tick);
                watch.steps_ps.push_back(core.phase_ps - last.phase_ps + double(tick - last.tick - 1) * TICK_PS);
                bool allowed = false;
                for (const auto &[first, last_allowed] : watch.cut_allowed)
                    allowed = allowed || (tick >= first && tick <= last_allowed);
                if (allowed) bench.skip_compare(tick - 2, tick + 12);
            }
        }
        watch.ticks.push_back(core);
    };

    auto compare_view = bench.on_compare;
    bench.on_compare = [&bench, &watch, compare_view, axial](int64_t tick, const Bench::TickRecord &record) {
        compare_view(tick, record);
        FrameTick frame;
        frame.tick = tick;
        frame.cut  = record.linker.size() != 2 || (!record.stepped && !record.reset_zero && !record.has_alternative);
        for (const auto &[fields, good] : record.linker) {
            if (!good) frame.cut = true;
            else if (!fields.flag) frame.unflagged++;
        }
        for (int lane = 0; lane < 4; lane++) {
            if (record.momentum[lane].size() != 1) frame.cut = true;
            for (size_t k = 0; k < record.momentum[lane].size(); k++) {
                const Bits128 &bits = record.momentum[lane][k];
                bool alias = axial ? !lane_frame_good(bits) : lane_frame_good(bits) || lane_frame_hits(bits) != 0;
                if (!record.momentum_good[lane][k] || alias) frame.cut = true;
                else if (!momentum_frame_fields(bits).flag) frame.unflagged++;
                if (record.momentum_good[lane][k] && alias) frame.aliases++;
            }
        }
        watch.frames.push_back(frame);
        if (!frame.cut) return;
        bool allowed = false;
        for (const auto &[first, last] : watch.cut_allowed) allowed = allowed || (tick >= first && tick <= last);
        bool flagged = false;
        for (auto it = watch.ticks.rbegin(); it != watch.ticks.rend() && it->tick >= tick - 4; ++it)
            flagged = flagged || (it->flag && it->tick <= tick + 2);
        if (allowed && flagged) {
            bench.skip_compare(tick, tick);
            watch.excused++;
            watch.aliases += frame.aliases;
        }
    };
}

// First core tick from `from` on with the given PLL UL input; -1 if none
int64_t first_select(const OutageWatch &watch, int64_t from, uint32_t select) {
    for (const CoreTick &core : watch.ticks)
        if (core.tick >= from && core.input.select == select) return core.tick;
    return -1;
}

// The shell flag must hold one value over [first, last].
void expect_flag(PortRun &r, const OutageWatch &watch, int64_t first, int64_t last, bool value, const char *what) {
    int64_t seen = 0, wrong = 0, first_wrong = -1;
    for (const CoreTick &core : watch.ticks) {
        if (core.tick < first || core.tick > last) continue;
        seen++;
        if (core.flag != value && wrong++ == 0) first_wrong = core.tick;
    }
    note(r, "%s: ticks %lld to %lld, %lld core ticks, %lld %s", what, (long long)(first - r.F()),
         (long long)(last - r.F()), (long long)seen, (long long)wrong, value ? "unflagged" : "flagged");
    if (seen == 0) r.fail("%s: no core tick in ticks %lld to %lld", what, (long long)(first - r.F()), (long long)(last - r.F()));
    if (wrong)
        r.fail("%s: %lld of %lld core ticks %s, first in tick %lld", what, (long long)wrong, (long long)seen,
               value ? "unflagged" : "flagged", (long long)(first_wrong - r.F()));
}

// The flag falls at most once over [first, last] and is low at its end.
// Returns the first unflagged tick of the window.
int64_t expect_one_fall(PortRun &r, const OutageWatch &watch, int64_t first, int64_t last, const char *what) {
    int64_t fall = -1, rises = 0;
    bool low = false;
    for (const CoreTick &core : watch.ticks) {
        if (core.tick < first || core.tick > last) continue;
        if (!core.flag && !low) fall = core.tick;
        if (core.flag && low) rises++;
        low = !core.flag;
    }
    if (fall < 0 || !low) r.fail("%s: flag not low by tick %lld", what, (long long)(last - r.F()));
    if (rises) r.fail("%s: flag rose %lld times after it had fallen", what, (long long)rises);
    return fall;
}

// Good frames without the flag over [first, last]
int64_t unflagged_frames(const OutageWatch &watch, int64_t first, int64_t last) {
    int64_t count = 0;
    for (const FrameTick &frame : watch.frames)
        if (frame.tick >= first && frame.tick <= last) count += frame.unflagged;
    return count;
}

// Checks of every run: an unflagged core tick carries its true number, and
// each move of the core tick comes with a flagged core tick.
void check_core_ticks(PortRun &r, const OutageWatch &watch) {
    int64_t wrong = 0, first_wrong = -1;
    for (const CoreTick &core : watch.ticks)
        if (!core.flag && core.number != uint16_t(core.tick) && wrong++ == 0) first_wrong = core.tick;
    if (wrong)
        r.fail("%lld unflagged core ticks carry a wrong number, first in tick %lld", (long long)wrong,
               (long long)(first_wrong - r.F()));
    int64_t bare = 0;
    for (int64_t move : watch.moves) {
        bool flagged = false;
        for (const CoreTick &core : watch.ticks)
            flagged = flagged || (core.flag && core.tick >= move - 1 && core.tick <= move + 2);
        if (!flagged && bare++ < 4) r.fail("core tick moved in tick %lld with no flagged tick", (long long)(move - r.F()));
    }
    std::string at;
    for (size_t k = 0; k < watch.moves.size() && k < 8; k++) {
        char step[48];
        std::snprintf(step, sizeof step, " %lld (%+.1f ns)", (long long)(watch.moves[k] - r.F()), watch.steps_ps[k] / 1000.0);
        at += step;
    }
    note(r, "%zu irregular core tick starts (tick and step against the mark:%s%s), %lld ticks with cut frames left "
         "out of the compare, %lld momentum windows off the frame boundary among them", watch.moves.size(), at.c_str(),
         watch.moves.size() > 8 ? " ..." : "", (long long)watch.excused, (long long)watch.aliases);
}

// Latency samples of the bench taken after a given point
struct LatencyMark {
    uint64_t seen = 0, wrong = 0;
};

LatencyMark latency_mark(PortRun &r) { return {r.bench->result().latency_seen, r.bench->result().latency_wrong}; }

void expect_latency_after(PortRun &r, const LatencyMark &mark, const char *when) {
    uint64_t seen  = r.bench->result().latency_seen - mark.seen;
    uint64_t wrong = r.bench->result().latency_wrong - mark.wrong;
    note(r, "latency 32 in %llu of %llu frames %s", (unsigned long long)(seen - wrong), (unsigned long long)seen, when);
    if (seen < 20) r.fail("only %llu frames measured for latency %s", (unsigned long long)seen, when);
}

// Return of the line: the monitor goes back after its delay, holds the switch
// for 64 windows, and the next good word clears the flag.
void expect_return(PortRun &r, const OutageWatch &watch, int64_t back, int64_t end, int64_t *returned) {
    int64_t to_reference = first_select(watch, back, SELECT_REFERENCE);
    *returned = to_reference;
    if (to_reference < 0) {
        r.fail("PLL UL never returned to the reference");
        return;
    }
    note(r, "PLL UL back on the reference in tick %lld, %lld ticks after the line", (long long)(to_reference - r.F()),
         (long long)(to_reference - back));
    expect_flag(r, watch, to_reference + 3, to_reference + SWITCH_HOLD_TICKS - 3, true, "switch hold on the return");
    expect_flag(r, watch, to_reference + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8, end, false, "reference after the hold");
}

void stop_reference(Bench &bench, int64_t loss, int64_t back) {
    bench.reference().stop(Time(std::llround(bench.reference().tick_edge(loss) + 0.6 * TICK_PS)),
                           Time(std::llround(bench.reference().tick_edge(back) + 0.6 * TICK_PS)));
}

// -----------------------------------------------------------------------------
// Every link lost: the oscillator substitute
// -----------------------------------------------------------------------------
// The tick is reloaded on link 0, then the links stop one after another, so
// PLL UL walks down the live links to the oscillator. Every tick on the
// oscillator is flagged. The links come back together, PLL UL takes link 0, and the
// tick is reloaded from the first arrival after the links have retrained and
// the switch hold has ended. The long form stays 1 ms on the oscillator, so
// that at 100 ppm the local tick drifts 12 tx cycles and the reload must
// move it.
bool test_outage_oscillator(const char *name, double oscillator_ppm) {
    auto run = make_centred_run(oscillator_ppm > 0 ? 1401 : 1411, [oscillator_ppm](BenchSettings &settings) {
        settings.oscillator_ppm = oscillator_ppm;
        settings.flagged_free   = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const uint32_t windows = long_mode ? 512 : 32;
    const int64_t alone = long_mode ? 6000 : 200;   // ticks with every link stopped
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, windows)}),
                  OK, "REFERENCE_CONTROL");

    const int64_t loss = r.start + 150, first_stop = loss + SWITCH_HOLD_TICKS + 150;
    const int64_t last_stop = first_stop + 60, restart = last_stop + alone;
    const int64_t back = restart + LINK_RELOCK_TICKS + 300;
    const int64_t return_ticks = int64_t(windows * WINDOW_TICKS) + 2 * int64_t(WINDOW_TICKS);
    const int64_t clear = back + return_ticks + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = clear + tsf::linker_latency + 250;
    add_traffic(r, 1402, r.start, end - r.start);
    stop_reference(bench, loss, back);

    OutageWatch watch;
    watch_outage(r, watch);
    for (int link = 0; link < 4; link++) {
        int64_t stop = first_stop + 20 * link;
        bench.stop_link_clock(link, stop, restart - stop, LINK_RELOCK_TICKS);
        // on the oscillator the tick drifts, so slot tags may match or not
        if (long_mode)
            for (int k = 0; k < 3; k++)
                bench.lane_valid(3 * link + k).set(restart + 2, restart + LINK_RELOCK_TICKS, Expect::any);
    }
    bench.unconfirmed().set(loss - 6, clear, Expect::any);
    bench.free_probes(loss - 2, back + 40);
    watch.cut_allowed = {{loss, end}};

    run_to(r, clear);
    LatencyMark mark = latency_mark(r);
    run_to(r, end);

    // select walk
    int64_t on_link = first_select(watch, loss, SELECT_LINK);
    int64_t on_oscillator = first_select(watch, loss, SELECT_OSCILLATOR);
    int64_t relinked = on_oscillator < 0 ? -1 : first_select(watch, on_oscillator, SELECT_LINK);
    std::string walk;
    uint32_t last_select = 0, last_link = 0;
    for (const CoreTick &core : watch.ticks) {
        if (core.tick < loss || (core.input.select == last_select && core.input.link == last_link)) continue;
        last_select = core.input.select;
        last_link   = core.input.link;
        char step[48];
        std::snprintf(step, sizeof step, " %s%s@%lld",
                      last_select == SELECT_LINK ? "link" : last_select == SELECT_OSCILLATOR ? "oscillator" : "reference",
                      last_select == SELECT_LINK ? std::to_string(last_link).c_str() : "",
                      (long long)(core.tick - r.F()));
        walk += step;
    }
    note(r, "PLL UL input:%s", walk.c_str());
    if (on_link < 0 || on_oscillator < 0 || relinked < 0) {
        r.fail("PLL UL did not go to a link, the oscillator and a link again");
        return finish(r, name, "every link lost in an outage");
    }
    r.check(on_oscillator > last_stop && on_oscillator <= last_stop + 3 * int64_t(WINDOW_TICKS),
            "oscillator taken within three windows of the last link stop");
    r.check(relinked > restart && relinked <= restart + 3 * int64_t(WINDOW_TICKS),
            "a link taken within three windows of the restart");
    for (const CoreTick &core : watch.ticks)
        if (core.tick == relinked + 2 && core.input.link != 0) r.fail("link %u taken after the restart, link 0 expected", core.input.link);

    // the core takes a retrained link back
    int64_t retrained = -1;
    for (const CoreTick &core : watch.ticks)
        if (core.tick > restart + 4 && core.link_lost != 0xF) {
            retrained = core.tick;
            break;
        }
    if (retrained < 0) {
        r.fail("no link retrained after the restart");
        return finish(r, name, "every link lost in an outage");
    }
    note(r, "first link back in the core %lld ticks after the restart", (long long)(retrained - restart));

    // flags: reloaded on link 0, then every tick from the first stop through
    // the oscillator and the hold after it, and one fall at the next reload
    int64_t oscillator_ticks = 0;
    for (const CoreTick &core : watch.ticks)
        if (core.input.select == SELECT_OSCILLATOR) oscillator_ticks++;
    note(r, "%lld core ticks on the oscillator at %+.0f ppm", (long long)oscillator_ticks, oscillator_ppm);
    expect_flag(r, watch, on_link + 3, on_link + SWITCH_HOLD_TICKS - 3, true, "switch hold on link 0");
    int64_t first_reload = expect_one_fall(r, watch, on_link + SWITCH_HOLD_TICKS - 3, on_link + SWITCH_HOLD_TICKS + 12,
                                           "reload on link 0 before the stops");
    note(r, "first reload in tick %lld, %lld ticks after the hold", (long long)(first_reload - r.F()),
         (long long)(first_reload - on_link - SWITCH_HOLD_TICKS));
    expect_flag(r, watch, on_link + SWITCH_HOLD_TICKS + 12, first_stop - 1, false, "link 0 before the stops");
    expect_flag(r, watch, first_stop + 3, relinked + SWITCH_HOLD_TICKS - 3, true, "substitutes, oscillator and hold");
    const int64_t reload_by = std::max(relinked + SWITCH_HOLD_TICKS, retrained) + 12;
    int64_t reloaded = expect_one_fall(r, watch, relinked + SWITCH_HOLD_TICKS - 3, reload_by, "reload after the restart");
    note(r, "reload done in tick %lld, %lld ticks after the hold", (long long)(reloaded - r.F()),
         (long long)(reloaded - relinked - SWITCH_HOLD_TICKS));
    expect_flag(r, watch, reload_by, back - 3, false, "link 0 after the reload");
    expect_flag(r, watch, back + 10, first_select(watch, back, SELECT_REFERENCE) - 1, false, "line back, still on link 0");
    int64_t returned = -1;
    expect_return(r, watch, back, end, &returned);

    int64_t checked = unflagged_frames(watch, reload_by, back);
    note(r, "%lld unflagged frames compared on link 0 after the reload", (long long)checked);
    r.check(checked > 0, "no unflagged frame compared on link 0 after the reload");
    check_core_ticks(r, watch);
    expect_latency_after(r, mark, "after the return");
    return finish(r, name, long_mode ? "every link lost, 1 ms on the oscillator" : "every link lost in an outage");
}

// -----------------------------------------------------------------------------
// Link retrain during an outage
// -----------------------------------------------------------------------------
// PLL UL leaves the reference for link 0 with its lock low and its outputs 2%
// slow for 50 ticks, so the local tick falls one tick behind. Link 0 loses
// its data and retrains while its clock runs on, and links 1 to 3 lose theirs
// before the switch hold ends and stay down until link 0 has retrained. The
// reload must then come from link 0 alone, on the offset measured before
// its retrain, and put the tick back. Links 1 to 3 retrain in turn.
bool test_outage_retrain() {
    auto run = make_centred_run(1421, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    Device *device = r.device.get();
    const uint32_t windows = long_mode ? 512 : 32;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, windows)}),
                  OK, "REFERENCE_CONTROL");

    const int64_t loss = r.start + 150, excursion = 50;
    const int64_t own_drop = loss + 40, others_drop = loss + 300, others_back = loss + 2600;
    const int64_t back = long_mode ? loss + 6000 : others_back + 300;
    const int64_t return_ticks = int64_t(windows * WINDOW_TICKS) + 2 * int64_t(WINDOW_TICKS);
    const int64_t clear = back + return_ticks + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = std::max(clear, others_back + LINK_RELOCK_TICKS + 100) + tsf::linker_latency + 250;
    add_traffic(r, 1422, r.start, end - r.start);
    stop_reference(bench, loss, back);

    OutageWatch watch;
    watch_outage(r, watch);
    bench.drop_link_data(0, own_drop, 20, LINK_RELOCK_TICKS);
    for (int link = 1; link < 4; link++) bench.drop_link_data(link, others_drop, others_back - others_drop, LINK_RELOCK_TICKS);
    // the slipped tick reads slots of the wrong tick until the reload
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(loss - 6, own_drop + 20 + LINK_RELOCK_TICKS, Expect::any);
    bench.unconfirmed().set(loss - 6, clear, Expect::any);
    bench.free_probes(loss - 2, back + 40);
    watch.cut_allowed = {{loss, end}};

    // the excursion starts when the select leaves the reference
    int64_t switched = -1;
    bench.on_eval = [&](Time) {
        if (switched >= 0 || pll_input().select == SELECT_REFERENCE) return;
        switched = bench.current_tick();
        relock_excursion(bench, device, switched, excursion);
        // frames of the ticks before the loss leave unflagged on the sliding tick
        bench.skip_compare(switched - 2, switched + excursion + tsf::linker_latency + 8);
    };
    run_to(r, loss + 20);
    if (switched < 0) r.fail("PLL UL never left the reference");
    bench.on_eval = nullptr;
    run_to(r, clear);
    LatencyMark mark = latency_mark(r);
    run_to(r, end);

    // link 0 back in the core after its retrain
    int64_t retrained = -1;
    for (const CoreTick &core : watch.ticks)
        if (core.tick > own_drop + 100 && !(core.link_lost & 1) && ((core.lane_valid & 7) != 0)) {
            retrained = core.tick;
            break;
        }
    int64_t on_link = first_select(watch, loss, SELECT_LINK);
    if (retrained < 0 || on_link < 0 || switched < 0) {
        r.fail("PLL UL not on link 0, or link 0 not back after its retrain");
        return finish(r, "outage_retrain", "link retrain during an outage");
    }
    note(r, "PLL UL on link 0 in tick %lld, slipped by the excursion; link 0 back in the core in tick %lld, "
         "%lld ticks after its data returned", (long long)(on_link - r.F()), (long long)(retrained - r.F()),
         (long long)(retrained - own_drop - 20));
    r.check(retrained < others_back, "link 0 retrained after links 1 to 3 came back");
    for (const CoreTick &core : watch.ticks)
        if (core.tick > on_link + 2 && core.tick < back && (core.input.select != SELECT_LINK || core.input.link != 0)) {
            r.fail("PLL UL left link 0 in tick %lld of the outage", (long long)(core.tick - r.F()));
            break;
        }

    // flags: every tick until link 0 arrives again, none after the reload
    expect_flag(r, watch, on_link + 3, retrained - 20, true, "hold and wait for a link arrival");
    int64_t reloaded = expect_one_fall(r, watch, retrained - 20, retrained + 12, "reload from link 0 alone");
    note(r, "reload done in tick %lld, %lld ticks from link 0 back in the core", (long long)(reloaded - r.F()),
         (long long)(reloaded - retrained));
    int64_t behind = 0, waited = 0;
    for (const CoreTick &core : watch.ticks)
        if (core.tick >= on_link + excursion + 10 && core.tick < reloaded - 5) {
            waited++;
            if (core.number == uint16_t(core.tick - 1)) behind++;
        }
    note(r, "%lld of %lld core ticks one behind between the excursion and the reload", (long long)behind,
         (long long)waited);
    r.check(waited > 0 && behind == waited, "the excursion did not leave the local tick one behind");
    expect_flag(r, watch, retrained + 12, back - 3, false, "link 0 after the reload");
    expect_flag(r, watch, back + 10, first_select(watch, back, SELECT_REFERENCE) - 1, false, "line back, still on link 0");
    int64_t returned = -1;
    expect_return(r, watch, back, end, &returned);

    // numbers on link 0 alone, every frame flagged while links 1 to 3 are down
    int64_t numbered = 0;
    for (const CoreTick &core : watch.ticks)
        if (core.tick >= retrained + 12 && core.tick < back && !core.flag && core.number == uint16_t(core.tick)) numbered++;
    note(r, "%lld core ticks with their true number on link 0 before the line returned", (long long)numbered);
    r.check(numbered > 100, "too few core ticks checked on link 0 after the reload");
    int64_t unflagged = unflagged_frames(watch, retrained + tsf::linker_latency, others_back);
    r.check(unflagged == 0, "unflagged frames while links 1 to 3 were down");
    if (long_mode) {
        int64_t checked = unflagged_frames(watch, others_back + LINK_RELOCK_TICKS, back);
        note(r, "%lld unflagged frames compared on link 0 after every link retrained", (long long)checked);
        r.check(checked > 0, "no unflagged frame compared on link 0 after the retrains");
    }
    check_core_ticks(r, watch);
    expect_latency_after(r, mark, "after the return");
    return finish(r, "outage_retrain", long_mode ? "retrains in a 1 ms outage, reload from link 0 alone"
                                                 : "link retrain during an outage, reload from link 0 alone");
}

// -----------------------------------------------------------------------------
// tx reset during an outage
// -----------------------------------------------------------------------------
// RESET request bit and tb_domain_resets() bit of the tx domain
constexpr uint32_t TX_RESET_REQUEST = 1u << 1;
constexpr int      TX_RESET_PROBE   = 6;

// The tick has been reloaded on link 0 when the tx domain is reset over the
// host port. The reset clears the offsets, so no reload follows: every tick
// and every frame stays flagged until the line has returned, PLL UL is back
// on the reference after its hold and a good word has come. The local tick
// restarts at the phase of the release and takes the marks' phase at the
// first realign after the line returns.
bool test_outage_tx_reset() {
    auto run = make_centred_run(1431, [](BenchSettings &settings) {
        settings.flagged_free = true;
    });
    PortRun &r = *run;
    Bench &bench = *r.bench;
    const uint32_t windows = long_mode ? 512 : 32;
    run_to(r, r.F() + 400);
    r.check(open_session(r).status == OK, "OPEN");
    expect_status(r, write_words(r, address_of(SPACE_SHELL, REFERENCE_CONTROL), {reference_control(0, 0, windows)}),
                  OK, "REFERENCE_CONTROL");

    const int64_t loss = r.start + 150, reset_at = loss + SWITCH_HOLD_TICKS + 200;
    const int64_t back = long_mode ? loss + 6000 : reset_at + 400;
    const int64_t return_ticks = int64_t(windows * WINDOW_TICKS) + 2 * int64_t(WINDOW_TICKS);
    const int64_t clear = back + return_ticks + SWITCH_HOLD_TICKS + 2 * WORD_TICKS + 8;
    const int64_t end = clear + tsf::linker_latency + 250;
    add_traffic(r, 1432, r.start, end - r.start);
    stop_reference(bench, loss, back);

    OutageWatch watch;
    watch_outage(r, watch);
    // the restarted tick counts from 0, so slot tags fail until the next good word
    for (int lane = 0; lane < 12; lane++) bench.lane_valid(lane).set(reset_at - 6, back + 2 * WORD_TICKS + 16, Expect::any);
    bench.unconfirmed().set(loss - 6, clear, Expect::any);
    bench.free_probes(loss - 2, back + 2 * WORD_TICKS + 16);
    watch.cut_allowed = {{reset_at - 4, back + 2 * WORD_TICKS + 16}};

    // tx reset over RESET, seen at its synchronizer
    run_to(r, reset_at);
    int64_t rose = -1, released = -1;
    bench.on_eval = [&](Time) {
        bool held = (tb_domain_resets() >> TX_RESET_PROBE) & 1;
        if (held && rose < 0) {
            // the serializers idle low while held, which cuts the frames in flight
            rose = bench.current_tick();
            bench.skip_compare(rose - 3, rose + 8);
        }
        if (!held && rose >= 0 && released < 0) released = bench.current_tick();
    };
    expect_status(r, write_words(r, address_of(SPACE_SHELL, RESET), {TX_RESET_REQUEST}), OK, "tx reset");
    run_ticks(r, 4);
    bench.on_eval = nullptr;
    if (rose < 0 || released < 0) {
        r.fail("tx reset not seen");
        return finish(r, "outage_tx_reset", "tx reset during an outage");
    }
    note(r, "tx reset released in tick %lld, %lld ticks before the line returned", (long long)(released - r.F()),
         (long long)(back - released));

    run_to(r, clear);
    LatencyMark mark = latency_mark(r);
    run_to(r, end);

    int64_t on_link = first_select(watch, loss, SELECT_LINK);
    if (on_link < 0) {
        r.fail("PLL UL never left the reference");
        return finish(r, "outage_tx_reset", "tx reset during an outage");
    }
    for (const CoreTick &core : watch.ticks)
        if (core.tick > on_link + 2 && core.tick < back && (core.input.select != SELECT_LINK || core.input.link != 0)) {
            r.fail("PLL UL left link 0 in tick %lld of the outage", (long long)(core.tick - r.F()));
            break;
        }

    // flags: reloaded before the reset, flagged from it until the return is done
    expect_flag(r, watch, on_link + 3, on_link + SWITCH_HOLD_TICKS - 3, true, "switch hold on link 0");
    int64_t reloaded = expect_one_fall(r, watch, on_link + SWITCH_HOLD_TICKS - 3, on_link + SWITCH_HOLD_TICKS + 12,
                                       "reload on link 0");
    note(r, "reload done in tick %lld, %lld ticks after the hold", (long long)(reloaded - r.F()),
         (long long)(reloaded - on_link - SWITCH_HOLD_TICKS));
    expect_flag(r, watch, on_link + SWITCH_HOLD_TICKS + 12, rose - 1, false, "link 0 after the reload");
    int64_t to_reference = first_select(watch, back, SELECT_REFERENCE);
    expect_flag(r, watch, released + 2, (to_reference < 0 ? back : to_reference) + SWITCH_HOLD_TICKS - 3, true,
                "from the tx reset through the return");
    int64_t returned = -1;
    expect_return(r, watch, back, end, &returned);

    // every frame flagged from the reset until the hold on the reference ended
    int64_t last_flagged = (to_reference < 0 ? back : to_reference) + SWITCH_HOLD_TICKS - 3;
    int64_t unflagged = unflagged_frames(watch, released + 1, last_flagged);
    note(r, "%lld good frames without the flag between the tx reset and the end of the hold", (long long)unflagged);
    r.check(unflagged == 0, "frames left unflagged after the tx reset, before the return was done");
    check_core_ticks(r, watch);
    expect_latency_after(r, mark, "after the return");
    return finish(r, "outage_tx_reset", "tx reset on link 0 during an outage");
}
