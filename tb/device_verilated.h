// =============================================================================
// device_verilated.h : Verilator model of tb_top behind the device interface
// =============================================================================
#pragma once

#include <deque>
#include <memory>

#include "device.h"

class VerilatedContext;
class Vtb_top;

namespace tb {

class VerilatedDevice : public Device {
public:
    VerilatedDevice();
    ~VerilatedDevice() override;

    void set_inputs(const InputPins &pins) override;
    void get_outputs(OutputPins &pins) override;
    void eval(Time now) override;
    bool next_event(Time &when) override;
    bool tick_probe(TickProbe &probe) override;
    bool core_in_reset() override;
    bool assertions_failed() override;
    void config_write(unsigned space, uint32_t address, uint32_t data) override;
    bool config_idle() override { return writes_.empty() && !write_active_ && after_reset_.empty(); }
    void config_write_after_reset(unsigned space, uint32_t address, uint32_t data) override;
    void force_core_reset(bool asserted) override;
    void set_table_access(bool on) override;
    void set_monitor_settings(bool write, uint16_t data) override;
    void set_pll_shift(int32_t ps) override;
    void request_tx_reset(bool on) override;
    uint64_t writes_done() const { return writes_done_; }
    std::string name() const override { return "tsf_top"; }

    // line coverage of a --coverage-line build is written here at the end
    static std::string coverage_file;

private:
    struct Write {
        uint32_t address, data;
    };

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top>          top_;
    std::deque<Write> writes_;
    std::deque<Write> after_reset_;
    bool     write_active_ = false;
    bool     core_clock_ = false;
    bool     gated_write_ = false;  // sim port output before the next edge
    uint32_t tick_count_ = 0, update_count_ = 0;
    bool     tick_seen_ = false;
    TickProbe pending_;
    uint64_t writes_done_ = 0;
};

}  // namespace tb
