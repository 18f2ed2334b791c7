// =============================================================================
// device.h : pin and probe access to the design under test
// =============================================================================
#pragma once

#include <cstdint>
#include <string>

#include "sources.h"

namespace tb {

// What the core used in one local tick, captured at its tick start
struct TickProbe {
    uint16_t local_tick   = 0;
    uint16_t lane_valid   = 0;   // entries of sampled tick L - 4
    uint8_t  link_lost    = 0;
    bool     unconfirmed  = false;
    bool     substitute   = false;
    bool     table_access = false;
    Time     start        = 0;   // when the core tick began
    uint32_t status       = 0;   // shell and receiver state, bit 3 decoder confirmation
};

class Device {
public:
    virtual ~Device() = default;

    virtual void set_inputs(const InputPins &pins) = 0;
    virtual void get_outputs(OutputPins &pins) = 0;
    virtual void eval(Time now) = 0;
    virtual bool next_event(Time &when) = 0;

    // true once per core tick, with the record of that tick
    virtual bool tick_probe(TickProbe &probe) = 0;
    virtual bool core_in_reset() = 0;
    virtual bool assertions_failed() { return false; }

    // simulation-only configuration hook, core domain
    virtual void config_write(unsigned space, uint32_t address, uint32_t data) = 0;
    virtual bool config_idle() = 0;
    // held from the next core reset on, so it is taken in the first cycle after
    virtual void config_write_after_reset(unsigned space, uint32_t address, uint32_t data) = 0;
    virtual void force_core_reset(bool asserted) = 0;
    virtual void set_table_access(bool on) = 0;
    // reference monitor settings word, host domain, held while asserted
    virtual void set_monitor_settings(bool write, uint16_t data) { (void)write; (void)data; }
    // phase of the PLL UL outputs against the reference, ps
    virtual void set_pll_shift(int32_t ps) { (void)ps; }
    // tx reset request, host domain, held while asserted
    virtual void request_tx_reset(bool on) { (void)on; }

    virtual std::string name() const = 0;
};

}  // namespace tb
