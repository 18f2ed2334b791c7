# =============================================================================
# Makefile : SRAM record and playback unit tests
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/sram/unit
VERILATOR ?= verilator
JOBS      ?= 2

# The committed package names a struct field "cell", a reserved word, so the
# tests read a copy with that field renamed.
PKG_SOURCE := $(ROOT)/rtl/pkg/tsf_pkg.sv
PKG        := $(BUILD)/pkg/tsf_pkg.sv

# tsf_io and the ECP5 models give the real pin timing. The FIFOs run on
# dp16kd_pdp36.sv, which registers each output half by the register mode of
# its own port, as nextpnr times it. The shared DP16KD model applies
# REGMODE_B to both halves.
MODELS  := $(filter-out %/dp16kd.sv %_tb.sv,$(wildcard $(ROOT)/sim/ecp5/*.sv))
RTL     := $(wildcard $(ROOT)/rtl/sram/*.sv)
SOURCES := $(PKG) $(RTL) $(ROOT)/rtl/core/tsf_config.sv $(ROOT)/sim/sram/zbt_sram.sv $(CURDIR)/dp16kd_pdp36.sv \
           $(ROOT)/rtl/top/tsf_io.sv $(MODELS) $(CURDIR)/tb_sram.sv

VFLAGS := --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
          --top-module tb_sram

stereo_PARAMS := -GAXIAL=0 -GEXTRA_GROUPS=0
axial_PARAMS  := -GAXIAL=1 -GEXTRA_GROUPS=0
extra2_PARAMS := -GAXIAL=0 -GEXTRA_GROUPS=2

# the same, for shell loops
PARAMS_OF = case $(1) in stereo) echo "$(stereo_PARAMS)";; axial) echo "$(axial_PARAMS)";; \
            extra2) echo "$(extra2_PARAMS)";; esac

BUILDS := stereo axial extra2
SHORT  := basic reset_core reset_sram mode_change port busy loop length bus
FILLS  := stereo:fill_io stereo:fill_in extra2:fill_io extra2:fill_in
RUNS   := $(foreach b,$(BUILDS),$(addprefix $(b):,$(SHORT))) $(FILLS)

.PHONY: test long lint planted tick-ahead ooc clean

test: $(BUILDS:%=$(BUILD)/%/Vtb_sram) $(BUILD)/tick/Vtb_tick_ahead
	@$(MAKE) --no-print-directory run LIST="$(RUNS)"
	@$(MAKE) --no-print-directory tick-ahead

# tsf_tick_ahead against the tick schedule of tsf_tick_crossing
TICK_SOURCES := $(PKG) $(ROOT)/rtl/shell/tsf_bit_sync.sv $(ROOT)/rtl/shell/tsf_tick_crossing.sv \
                $(ROOT)/rtl/sram/tsf_tick_ahead.sv $(CURDIR)/tb_tick_ahead.sv

tick-ahead: $(BUILD)/tick/Vtb_tick_ahead
	@if timeout 300 $< > $(BUILD)/tick/run.log 2>&1 && grep -q "^PASS tick_ahead" $(BUILD)/tick/run.log; then \
	  grep "^tb_tick_ahead" $(BUILD)/tick/run.log; echo "PASS tick_ahead"; \
	else \
	  echo "FAIL tick_ahead (log in $(BUILD)/tick/run.log)"; grep -m 10 "ERROR\|FAIL\|%Error" $(BUILD)/tick/run.log; exit 1; \
	fi

$(BUILD)/tick/Vtb_tick_ahead: $(TICK_SOURCES)
	@mkdir -p $(BUILD)/tick
	$(VERILATOR) --binary --timing -j $(JOBS) -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tick_ahead \
	  -Mdir $(BUILD)/tick $(TICK_SOURCES) > $(BUILD)/tick/build.log 2>&1 || { tail -20 $(BUILD)/tick/build.log; exit 1; }

long: $(BUILD)/stereo/Vtb_sram $(BUILD)/extra2/Vtb_sram
	@$(MAKE) --no-print-directory run LIST="$(FILLS)"

run:
	@rm -f $(BUILD)/results
	@for item in $(LIST); do \
	  b=$${item%%:*}; t=$${item##*:}; log=$(BUILD)/$$b/$$t.log; \
	  if timeout 900 $(BUILD)/$$b/Vtb_sram +test=$$t > $$log 2>&1 && grep -q "^PASS $$t" $$log; then \
	    echo "PASS $$b $$t" | tee -a $(BUILD)/results; \
	  else \
	    echo "FAIL $$b $$t (log in $$log)" | tee -a $(BUILD)/results; grep -m 10 "ERROR\|FAIL\|%Error" $$log; \
	  fi; \
	done
	@passed=$$(grep -c '^PASS' $(BUILD)/results); failed=$$(grep -c '^FAIL' $(BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(PKG): $(PKG_SOURCE)
	@mkdir -p $(dir $@)
	sed 's/logic \[1:0\] cell;/logic [1:0] cell_index;/' $< > $@

$(BUILD)/%/Vtb_sram: $(SOURCES)
	@mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VFLAGS) $($*_PARAMS) -Mdir $(BUILD)/$* $(SOURCES) > $(BUILD)/$*/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/build.log; exit 1; }

lint: $(PKG)
	@for b in $(BUILDS); do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM $$($(call PARAMS_OF,$$b)) --top-module tsf_sram \
	    $(PKG) $(RTL) $(ROOT)/sim/ecp5/dp16kd.sv || exit 1; \
	done; echo "lint clean"

# Each planted fault must make the named test fail.
#   bus:     write data and drive one cycle early (pin timing checks)
#   slice:   record slices taken one cycle late (memory compare)
#   residue: packing keeps the merged word after an emit (packed builds)
#   regmode: FIFO low halves without the output register
#   restart: SRAM side never returns to the start address in a loop
#   wrap:    core side keeps the residual across the loop wrap
#   busy:    data port accesses taken during a run
#   late:    read data taken one cycle late (board delays of the SRAM model)
#   early:   read data taken one cycle early
#   turn:    write issued right after a read (bus contention)
#   return:  read issued right after a write (bus contention)
#   ahead:   tick decision from the residual before the last slice
#   bypass:  tick decision misses a length written just before the boundary
#   cycle:   tsf_tick_ahead wraps one cycle early (check of the registered
#            cycle decodes inside tsf_sram)
PLANTS := cycle:stereo:basic bus:stereo:basic slice:stereo:basic residue:extra2:basic regmode:stereo:basic \
          restart:stereo:loop wrap:extra2:loop busy:stereo:busy late:stereo:bus early:stereo:port \
          turn:stereo:bus return:stereo:bus ahead:extra2:loop bypass:stereo:length

planted: $(PKG)
	@status=0; for plant in $(PLANTS); do \
	  name=$${plant%%:*}; rest=$${plant#*:}; b=$${rest%%:*}; t=$${rest##*:}; \
	  dir=$(BUILD)/planted/$$name; mkdir -p $$dir/rtl; cp $(RTL) $$dir/rtl/; \
	  case $$name in \
	    bus)     sed -i 's/float_replica <= {8{!write_stage\[1\]}};/float_replica <= {8{!write_stage[0]}};/' $$dir/rtl/tsf_sram_zbt.sv ;; \
	    slice)   sed -i "s/    record_slice = cycle - 4'd1;/    record_slice = cycle - 4'd0;/" $$dir/rtl/tsf_sram.sv ;; \
	    residue) sed -i 's/        held              <= record_rotated;/        held              <= record_merged;/' $$dir/rtl/tsf_sram.sv ;; \
	    regmode) sed -i 's/REGMODE_A    ("OUTREG")/REGMODE_A    ("NOREG")/' $$dir/rtl/tsf_sram_fifo.sv ;; \
	    restart) sed -i 's/sram_pointer <= last_read \&\& wrap_next ?/sram_pointer <= 1'"'"'b0 \&\& wrap_next ?/' $$dir/rtl/tsf_sram.sv ;; \
	    wrap)    sed -i 's/end else if (wrap_start) begin/end else if (1'"'"'b0) begin/' $$dir/rtl/tsf_sram.sv ;; \
	    busy)    sed -i 's/assign port_busy    = state != RUN_IDLE/assign port_busy    = 1'"'"'b0/' $$dir/rtl/tsf_sram.sv ;; \
	    late)    sed -i 's/parameter int READ_LATENCY = 4/parameter int READ_LATENCY = 5/' $$dir/rtl/tsf_sram_zbt.sv ;; \
	    early)   sed -i 's/parameter int READ_LATENCY = 4,/parameter int READ_LATENCY = 3,/' $$dir/rtl/tsf_sram.sv ;; \
	    turn)    sed -i 's/assign write_ready = !last_read;/assign write_ready = 1'"'"'b1;/' $$dir/rtl/tsf_sram_zbt.sv ;; \
	    return)  sed -i 's/assign read_ready  = !last_write;/assign read_ready  = 1'"'"'b1;/' $$dir/rtl/tsf_sram_zbt.sv ;; \
	    ahead)   sed -i 's/tick_words      <= tick_active ? follow_words : stay_words;/tick_words      <= stay_words;/' $$dir/rtl/tsf_sram.sv ;; \
	    bypass)  sed -i 's/(length_write ? length_done_written : length_done_held);/length_done_held;/' $$dir/rtl/tsf_sram.sv ;; \
	    cycle)   sed -i "s/tick_cycle == 4'(CORE_CYCLES_PER_TICK - 1))/tick_cycle == 4'(CORE_CYCLES_PER_TICK - 2))/" $$dir/rtl/tsf_tick_ahead.sv ;; \
	  esac; \
	  if diff -rq $$dir/rtl $(ROOT)/rtl/sram > /dev/null; then echo "planted $$name: sed found nothing"; status=1; continue; fi; \
	  $(VERILATOR) $(VFLAGS) $$($(call PARAMS_OF,$$b)) -Mdir $$dir/obj \
	    $(PKG) $$dir/rtl/*.sv $(ROOT)/rtl/core/tsf_config.sv $(ROOT)/sim/sram/zbt_sram.sv $(CURDIR)/dp16kd_pdp36.sv \
	    $(ROOT)/rtl/top/tsf_io.sv $(MODELS) $(CURDIR)/tb_sram.sv > $$dir/build.log 2>&1 || { echo "planted $$name: build failed"; status=1; continue; }; \
	  if $$dir/obj/Vtb_sram +test=$$t > $$dir/run.log 2>&1 && grep -q "^PASS" $$dir/run.log; then \
	    echo "planted $$name: NOT caught by $$b $$t"; status=1; \
	  else \
	    echo "planted $$name: caught by $$b $$t ($$(grep -c "ERROR\|%Error" $$dir/run.log) error lines)"; \
	  fi; \
	done; exit $$status

ooc:
	$(CURDIR)/ooc.sh

clean:
	rm -rf $(BUILD)
