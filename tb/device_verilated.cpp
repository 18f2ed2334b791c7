// =============================================================================
// device_verilated.cpp : Verilator model of tb_top behind the device interface
// =============================================================================
#include "device_verilated.h"

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

namespace tb {

VerilatedDevice::VerilatedDevice() {
    context_ = std::make_unique<VerilatedContext>();
    context_->timeunit(-12);
    context_->timeprecision(-12);
    // RTL assertions are counted and fail the test at its end, not at once
    context_->errorLimit(1000000);
    top_ = std::make_unique<Vtb_top>(context_.get());
    top_->hook_config_write   = 0;
    top_->hook_config_address = 0;
    top_->hook_config_data    = 0;
    top_->hook_table_access   = 0;
    top_->hook_core_reset     = 0;
    top_->hook_settings_write = 0;
    top_->hook_settings_data  = 0;
    top_->hook_pll_shift      = 0;
    top_->hook_tx_reset       = 0;
}

std::string VerilatedDevice::coverage_file;

VerilatedDevice::~VerilatedDevice() {
    top_->final();
#if VM_COVERAGE
    if (!coverage_file.empty()) context_->coveragep()->write(coverage_file.c_str());
#endif
}

void VerilatedDevice::set_inputs(const InputPins &pins) {
    unsigned clocks = 0, lanes = 0;
    for (int l = 0; l < 4; l++) clocks |= unsigned(pins.link_clk[l]) << l;
    for (int k = 0; k < 12; k++) lanes |= unsigned(pins.link_lane[k]) << k;
    top_->link_clk      = clocks;
    top_->link_lane     = lanes;
    top_->ref_in        = pins.ref_in;
    top_->osc_125       = pins.osc_125;
    top_->rgmii_rxc     = pins.rgmii_rxc;
    top_->board_reset_n = pins.board_reset_n;
}

void VerilatedDevice::get_outputs(OutputPins &pins) {
    pins.linker_clk   = top_->linker_clk;
    pins.linker_lane  = top_->linker_lane;
    pins.momentum_clk = top_->momentum_clk;
    for (int k = 0; k < 4; k++) pins.momentum_lane[k] = (top_->momentum_lane >> k) & 1;
}

// Config writes are presented for one core cycle each: the next word is put
// up right after the rising edge that took the previous one.
void VerilatedDevice::eval(Time now) {
    context_->time(uint64_t(now));
    top_->eval();

    bool clock = top_->probe_core_clock;
    if (clock && !core_clock_) {
        if (write_active_ && gated_write_) {
            writes_.pop_front();
            writes_done_++;
            write_active_ = false;
        }
        if (!after_reset_.empty() && top_->probe_core_reset) {
            for (const Write &write : after_reset_) writes_.push_front(write);
            after_reset_.clear();
        }
        if (!write_active_ && !writes_.empty()) {
            top_->hook_config_address = writes_.front().address;
            top_->hook_config_data    = writes_.front().data;
            write_active_ = true;
        }
        top_->hook_config_write = write_active_;
        top_->eval();
    }
    core_clock_  = clock;
    gated_write_ = top_->probe_config_write;
}

bool VerilatedDevice::next_event(Time &when) {
    if (!top_->eventsPending()) return false;
    when = Time(top_->nextTimeSlot());
    return true;
}

bool VerilatedDevice::tick_probe(TickProbe &probe) {
    if (top_->probe_tick_count != tick_count_) {
        tick_count_ = top_->probe_tick_count;
        pending_.local_tick   = top_->probe_tick_number;
        pending_.unconfirmed  = top_->probe_tick_flag;
        pending_.table_access = top_->probe_table_access;
        pending_.start        = Time(context_->time());
        pending_.status       = top_->probe_status;
        tick_seen_ = true;
    }
    if (top_->probe_update_count != update_count_) {
        update_count_ = top_->probe_update_count;
        if (!tick_seen_) return false;
        pending_.lane_valid = top_->probe_lane_ok;
        pending_.link_lost  = top_->probe_link_lost;
        probe = pending_;
        tick_seen_ = false;
        return true;
    }
    return false;
}

// $error below the error limit leaves gotError clear, so the count is read
bool VerilatedDevice::assertions_failed() { return context_->gotError() || context_->errorCount() > 0; }

bool VerilatedDevice::core_in_reset() { return top_->probe_core_reset; }

void VerilatedDevice::config_write(unsigned space, uint32_t address, uint32_t data) {
    writes_.push_back({(uint32_t(space) << 16) | (address & 0xFFFF), data});
}

void VerilatedDevice::config_write_after_reset(unsigned space, uint32_t address, uint32_t data) {
    after_reset_.push_back({(uint32_t(space) << 16) | (address & 0xFFFF), data});
}

void VerilatedDevice::set_table_access(bool on) { top_->hook_table_access = on; }

void VerilatedDevice::set_monitor_settings(bool write, uint16_t data) {
    top_->hook_settings_write = write;
    top_->hook_settings_data  = data;
}

void VerilatedDevice::set_pll_shift(int32_t ps) { top_->hook_pll_shift = uint32_t(ps); }

void VerilatedDevice::request_tx_reset(bool on) { top_->hook_tx_reset = on; }

void VerilatedDevice::force_core_reset(bool asserted) { top_->hook_core_reset = asserted; }

}  // namespace tb
