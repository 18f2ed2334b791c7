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

TESTS := decoder output_links shell outage

.PHONY: test lint synth planted clean $(TESTS)

test:
	@rm -f $(BUILD)/results; mkdir -p $(BUILD)
	@for t in $(TESTS); do \
	  if $(MAKE) --no-print-directory $$t > $(BUILD)/$$t.log 2>&1; then \
	    echo "PASS $$t" | tee -a $(BUILD)/results; \
	  else \
	    echo "FAIL $$t (log in $(BUILD)/$$t.log)" | tee -a $(BUILD)/results; tail -20 $(BUILD)/$$t.log; \
	  fi; \
	done
	@passed=$$(grep -c '^PASS' $(BUILD)/results); failed=$$(grep -c '^FAIL' $(BUILD)/results); \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

$(PKG): $(PKG_SOURCE)
	@mkdir -p $(dir $@)
	sed 's/logic \[1:0\] cell;/logic [1:0] cell_index;/' $< > $@

decoder: $(PKG)
	$(VERILATOR) $(VFLAGS) --top-module tsf_accept_decoder -Mdir $(BUILD)/decoder \
	  $(PKG) $(RTL)/shell/tsf_accept_decoder.sv tb_decoder.cpp
	$(BUILD)/decoder/Vtsf_accept_decoder $(DECODER_ARGS)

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
