# =============================================================================
# Makefile : shell unit tests
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/shell/unit
RTL       ?= $(ROOT)/rtl
VERILATOR ?= verilator
JOBS      ?= 2

# The committed package names a struct field "cell", a reserved word, so the
# tests read a copy with that field renamed. The copy is identical once the
# package is fixed.
PKG_SOURCE := $(ROOT)/rtl/pkg/tsf_pkg.sv
PKG        := $(BUILD)/pkg/tsf_pkg.sv

VFLAGS := --cc --exe --build -j $(JOBS) -O2 -Wall -Wno-fatal -Wno-UNUSEDPARAM \
          -CFLAGS "-O2 -I$(CURDIR)"

DECODER_CASES := decoder_misplaced_mark decoder_word_errors decoder_missing_edge_phase0 decoder_phase0_jitter \
                 decoder_phase0_edge_runs decoder_boundary_share_99 decoder_boundary_share_97 \
                 decoder_boundary_share_low decoder_boundary_share_early decoder_boundary_share_extreme \
                 decoder_drift_jitter decoder_drift_jitter_seeds decoder_share_extreme_restart \
                 decoder_drift_jitter_realign decoder_realign_word_mark decoder_boundary_share_seeds
TESTS := decoder $(DECODER_CASES) output_links shell outage

.PHONY: test lint synth planted clean $(filter-out $(DECODER_CASES),$(TESTS))

# A case listed in known_misses.txt must fail: it is reported as a known
# miss, and the run fails once it passes.
test:
	@rm -f $(BUILD)/results; mkdir -p $(BUILD)
	@for t in $(TESTS); do \
	  known=$$(grep -c "^$$t " known_misses.txt); \
	  if $(MAKE) --no-print-directory $$t > $(BUILD)/$$t.log 2>&1; then \
	    if [ $$known -eq 0 ]; then echo "PASS $$t" | tee -a $(BUILD)/results; \
	    else echo "FAIL $$t passes but is listed in known_misses.txt" | tee -a $(BUILD)/results; fi; \
	  elif [ $$known -ne 0 ]; then \
	    echo "KNOWN MISS $$t (log in $(BUILD)/$$t.log)" | tee -a $(BUILD)/results; \
	  else \
	    echo "FAIL $$t (log in $(BUILD)/$$t.log)" | tee -a $(BUILD)/results; tail -20 $(BUILD)/$$t.log; \
	  fi; \
	done
	@passed=$$(grep -c '^PASS' $(BUILD)/results); failed=$$(grep -c '^FAIL' $(BUILD)/results); \
	  known=$$(grep -c '^KNOWN MISS' $(BUILD)/results); \
	  echo "$$passed passed, $$failed failed, $$known known misses"; test $$failed -eq 0

$(PKG): $(PKG_SOURCE)
	@mkdir -p $(dir $@)
	sed 's/logic \[1:0\] cell;/logic [1:0] cell_index;/' $< > $@

DECODER_BIN := $(BUILD)/decoder/Vtsf_accept_decoder

$(DECODER_BIN): $(PKG) $(RTL)/shell/tsf_accept_decoder.sv tb_decoder.cpp crc.h
	$(VERILATOR) $(VFLAGS) --top-module tsf_accept_decoder -Mdir $(BUILD)/decoder \
	  $(PKG) $(RTL)/shell/tsf_accept_decoder.sv tb_decoder.cpp

decoder: $(DECODER_BIN)
	$(DECODER_BIN) $(DECODER_ARGS)

# decode errors inside a word and reference edges on the sample boundary,
# each case on its own so that the list shows which rule broke
decoder_%: $(DECODER_BIN)
	$(DECODER_BIN) --only $*

output_links: $(PKG)
	$(VERILATOR) $(VFLAGS) --top-module tsf_output_links -Mdir $(BUILD)/output_links \
	  $(PKG) $(RTL)/shell/tsf_output_links.sv tb_output_links.cpp
	$(BUILD)/output_links/Vtsf_output_links

# the shell holds the host port
HOST := $(RTL)/host/tsf_host_pkg.sv $(filter-out %_pkg.sv,$(wildcard $(RTL)/host/*.sv))

SHELL_BIN := $(BUILD)/shell/Vtsf_shell

$(SHELL_BIN): $(PKG) $(HOST) $(wildcard $(RTL)/shell/*.sv) tb_shell.cpp crc.h
	$(VERILATOR) $(VFLAGS) --public-flat-rw -DSIMULATION --top-module tsf_shell -Mdir $(BUILD)/shell \
	  $(PKG) $(HOST) $(wildcard $(RTL)/shell/*.sv) tb_shell.cpp

shell: $(SHELL_BIN)
	$(SHELL_BIN)

# reference outages of review case R3
outage: $(SHELL_BIN)
	$(SHELL_BIN) --outage

# Reference outage of 1 s (6,000,000 ticks) on the shell with the link
# receivers and formatter, the model standing in for the segment pipeline, at
# +100 and -100 ppm in both images. About 20 minutes per run, outside CI.
LINKS_RTL     := $(RTL)/link/tsf_link_lane.sv $(RTL)/link/tsf_link_sync.sv $(RTL)/link/tsf_link_buffer.sv \
                 $(RTL)/link/tsf_link_rx.sv $(RTL)/link/tsf_hit_path.sv $(RTL)/core/tsf_formatter.sv \
                 $(ROOT)/sim/ecp5/dp16kd.sv
MODEL_LIB     := $(ROOT)/build/model/libtsf_model.a
OUTAGE_TICKS  ?= 6000000
LINKS_IMAGES  ?= stereo axial
LINKS_PPM     ?= +100 -100
axial_AXIAL   := 1
stereo_AXIAL  := 0

.PHONY: links-outage links-outage-inject tables-and-model

# BUILD and RTL of this makefile must not reach the top-level one
tables-and-model:
	$(MAKE) -C $(ROOT) tables BUILD=build RTL=rtl

$(BUILD)/links_%/Vtb_shell_links: $(PKG) $(HOST) $(wildcard $(RTL)/shell/*.sv) $(LINKS_RTL) tb_shell_links.sv \
                                  tb_links_outage.cpp crc.h $(wildcard $(ROOT)/model/*.cpp $(ROOT)/model/*.h) \
                                  | tables-and-model
	$(VERILATOR) --cc --exe --build -j $(JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DSIMULATION \
	  --top-module tb_shell_links -GAXIAL=$($*_AXIAL) -Mdir $(BUILD)/links_$* -I$(RTL)/gen \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR) -I$(ROOT)/model" -LDFLAGS "$(MODEL_LIB)" \
	  $(PKG) $(HOST) $(wildcard $(RTL)/shell/*.sv) $(LINKS_RTL) tb_shell_links.sv tb_links_outage.cpp \
	  > $(BUILD)/links_$*.verilator.log 2>&1 || { tail -30 $(BUILD)/links_$*.verilator.log; exit 1; }

links-outage: $(foreach image,$(LINKS_IMAGES),$(BUILD)/links_$(image)/Vtb_shell_links)
	@status=0; for image in $(LINKS_IMAGES); do for ppm in $(LINKS_PPM); do \
	  $(BUILD)/links_$$image/Vtb_shell_links --image $$image --root $(ROOT) --ppm $$ppm \
	    --outage-ticks $(OUTAGE_TICKS) > $(BUILD)/links_$$image$$ppm.log 2>&1 || status=1; \
	  grep -v "ms into the outage" $(BUILD)/links_$$image$$ppm.log; \
	done; done; exit $$status

# one expected linker frame corrupted: the run must fail on that frame
links-outage-inject: $(BUILD)/links_stereo/Vtb_shell_links
	@if $(BUILD)/links_stereo/Vtb_shell_links --image stereo --root $(ROOT) --outage-ticks 20000 --inject \
	    > $(BUILD)/links_inject.log 2>&1; then \
	  echo "links-outage-inject: corrupted frame not caught"; exit 1; \
	elif grep -q "linker frames" $(BUILD)/links_inject.log; then \
	  echo "links-outage-inject: corrupted frame caught"; grep -m 1 "linker frames" $(BUILD)/links_inject.log; \
	else echo "links-outage-inject: run failed for another reason"; tail -5 $(BUILD)/links_inject.log; exit 1; fi

# whole design, both images, with and without the simulation hook
SIM_MODELS := $(filter-out %_tb.sv,$(wildcard $(ROOT)/sim/ecp5/*.sv))
DESIGN     := $(HOST) $(wildcard $(ROOT)/rtl/link/*.sv $(ROOT)/rtl/core/*.sv $(ROOT)/rtl/daq/*.sv \
                $(ROOT)/rtl/sram/*.sv $(ROOT)/rtl/shell/*.sv $(ROOT)/rtl/top/*.sv)

lint: $(PKG)
	@status=0; for image in stereo axial; do for define in "" -DSIMULATION; do \
	  echo "lint tsf_top IMAGE=$$image $$define"; \
	  $(VERILATOR) --lint-only -Wall --timescale 1ns/1ps $$define -I$(ROOT)/rtl/gen -I$(ROOT)/build/tables \
	    top_lint.vlt $(PKG) $(SIM_MODELS) $(DESIGN) --top-module tsf_top -GIMAGE="\"$$image\"" \
	    > $(BUILD)/lint_$$image$$define.log 2>&1 || status=1; \
	  grep -E '^%(Warning|Error)' $(BUILD)/lint_$$image$$define.log | sed 's/: \.\.\..*//' | sort -u; \
	done; done; exit $$status

# yosys on the whole design, both images. DP16KD is read as a black box
# taken from the installed yosys library, because read_slang needs its
# parameters and the -lib reader drops them.
YOSYS_DATA := $(shell yosys-config --datdir 2>/dev/null)

synth: $(PKG)
	@mkdir -p $(BUILD)/synth
	@(echo '(* blackbox *)'; awk '/^module DP16KD/{p=1} p{print} p&&/^endmodule/{exit}' \
	  $(YOSYS_DATA)/lattice/cells_sim_ecp5.v) > $(BUILD)/synth/dp16kd_bb.v
	@status=0; for image in stereo axial; do \
	  echo "synth_ecp5 tsf_top IMAGE=$$image"; \
	  TMPDIR=/tmp yosys -q -l $(BUILD)/synth/$$image.log -p " \
	    read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    delete =DP16KD; \
	    read_slang --allow-use-before-declare --best-effort-hierarchy -I$(ROOT)/rtl/gen -I$(ROOT)/build/tables \
	      -G IMAGE=\"$$image\" -v $(YOSYS_DATA)/ecp5/cells_bb.v -v $(BUILD)/synth/dp16kd_bb.v \
	      $(PKG) $(DESIGN) --top tsf_top; \
	    synth_ecp5 -top tsf_top -json $(BUILD)/synth/$$image.json; \
	    tee -o $(BUILD)/synth/$$image.stat stat" > /dev/null 2>&1 || status=1; \
	  grep -E '^=== |LUT4|TRELLIS_FF|DP16KD' $(BUILD)/synth/$$image.stat || status=1; \
	done; exit $$status

planted: $(PKG)
	./planted.sh $(BUILD)/planted

clean:
	rm -rf $(BUILD)
