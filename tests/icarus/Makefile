# =============================================================================
# Makefile : four-state run of tsf_top in Icarus
# =============================================================================

ROOT   := $(abspath ../..)
include $(ROOT)/flow/settings.mk

extra_groups = $(if $(filter stereo,$(1)),$(STEREO_EXTRA_GROUPS),0)

IMAGE        ?= stereo
EXTRA_GROUPS ?= $(call extra_groups,$(IMAGE))
RUN_US       ?= 40

ifeq ($(filter $(IMAGE),stereo axial),)
$(error IMAGE must be stereo or axial)
endif
ifeq ($(filter $(IMAGE)-$(EXTRA_GROUPS),stereo-0 stereo-2 axial-0),)
$(error EXTRA_GROUPS must be 0, or 2 in the stereo image)
endif

BUILD  ?= $(ROOT)/build/icarus
OUT    := $(BUILD)/$(IMAGE)$(if $(filter stereo-0,$(IMAGE)-$(EXTRA_GROUPS)),-136)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Icarus 13 cannot parse the RTL (see `make direct`), so it simulates the
# Verilog that yosys writes after elaboration. The I/O primitives keep their
# models from sim/ecp5; the block RAM and PLL models there use unpacked array
# parameters, so this folder has Icarus versions of those two.
FILES    := $(ROOT)/flow/files.f
RTL      := $(addprefix $(ROOT)/,$(shell grep -v '^+' $(FILES)))
CELLS    := $(addprefix $(ROOT)/sim/ecp5/,bb.sv clkdivf.sv delayf.sv eclksyncb.sv iddrx1f.sv iddrx2f.sv \
                                          ifs1p3dx.sv oddrx1f.sv oddrx2f.sv ofs1p3dx.sv)
MODELS   := $(CELLS) $(CURDIR)/ecp5_ebr.v $(CURDIR)/ecp5_pll.v $(ROOT)/sim/sram/zbt_sram.sv
TABLES   := $(ROOT)/build/tables/weight_initval.svh $(ROOT)/build/tables/calibration_initval.svh
IVERILOG := iverilog -g2012 -Wno-timescale

.PHONY: test run planted direct clean

# -----------------------------------------------------------------------------
# Both images, and the planted reset fault that must fail
# -----------------------------------------------------------------------------
test:
	@status=0; \
	$(MAKE) --no-print-directory run IMAGE=stereo EXTRA_GROUPS=$(call extra_groups,stereo) || status=1; \
	$(MAKE) --no-print-directory run IMAGE=axial EXTRA_GROUPS=0 || status=1; \
	$(MAKE) --no-print-directory planted IMAGE=stereo EXTRA_GROUPS=$(call extra_groups,stereo) || status=1; \
	exit $$status

$(TABLES):
	$(MAKE) -C $(ROOT) tables

# -----------------------------------------------------------------------------
# Netlist and register list
# -----------------------------------------------------------------------------
$(OUT)/tsf_top.v $(OUT)/tsf_top.json &: $(RTL) $(FILES) $(TABLES) $(CURDIR)/netlist.tcl $(ROOT)/flow/read_rtl.tcl
	mkdir -p $(OUT)
	cd $(ROOT) && TMPDIR=/tmp IMAGE=$(IMAGE) EXTRA_GROUPS=$(EXTRA_GROUPS) OUTPUT=$(OUT)/tsf_top \
	    yosys -q -c tests/icarus/netlist.tcl -l $(OUT)/yosys.log > /dev/null

# yosys writes every parameter of the cell library onto each primitive, and
# Icarus rejects the ones a model does not declare.
$(OUT)/netlist.v: $(OUT)/tsf_top.v $(MODELS) $(ROOT)/tb/gate_params.py
	python3 $(ROOT)/tb/gate_params.py $< $@ $(MODELS)

$(OUT)/reset_registers.vh: $(OUT)/tsf_top.json $(CURDIR)/reset_registers.py
	python3 $(CURDIR)/reset_registers.py $< $@

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
$(OUT)/four_state.vvp: $(OUT)/netlist.v $(OUT)/reset_registers.vh $(MODELS) $(CURDIR)/tb_four_state.v
	$(IVERILOG) -DRUN_US=$(RUN_US) -I$(OUT) -s tb_four_state -o $@ \
	    $(CURDIR)/tb_four_state.v $(OUT)/netlist.v $(MODELS) > $(OUT)/iverilog.log 2>&1 \
	    || { tail -20 $(OUT)/iverilog.log; echo "FOUR-STATE FAIL ($(IMAGE)): Icarus build failed"; exit 1; }

run: $(OUT)/four_state.vvp
	cd $(OUT) && vvp -n four_state.vvp > run.log 2>&1; tail -45 $(OUT)/run.log
	@grep -q "^FOUR-STATE PASS" $(OUT)/run.log && echo "FOUR-STATE PASS ($(IMAGE))" \
	    || { echo "FOUR-STATE FAIL ($(IMAGE))"; exit 1; }

# core-domain reset undriven (forced to X): the run must fail
$(OUT)/planted.vvp: $(OUT)/netlist.v $(OUT)/reset_registers.vh $(MODELS) $(CURDIR)/tb_four_state.v
	$(IVERILOG) -DRUN_US=$(RUN_US) -DPLANT_UNDRIVEN_RESET -I$(OUT) -s tb_four_state -o $@ \
	    $(CURDIR)/tb_four_state.v $(OUT)/netlist.v $(MODELS) > $(OUT)/iverilog_planted.log 2>&1 \
	    || { tail -20 $(OUT)/iverilog_planted.log; echo "planted: Icarus build failed"; exit 1; }

planted: $(OUT)/planted.vvp
	cd $(OUT) && vvp -n planted.vvp > planted.log 2>&1; tail -8 $(OUT)/planted.log
	@planted=$$(sed -n 's/^four-state: \([0-9]*\) of.*/\1/p' $(OUT)/planted.log); \
	if grep -q "^FOUR-STATE PASS" $(OUT)/planted.log || [ -z "$$planted" ] || [ "$$planted" -eq 0 ]; then \
	    echo "planted: undriven core reset not caught"; exit 1; \
	else echo "planted: undriven core reset caught ($$planted reset registers unknown)"; fi

# The RTL straight into Icarus, kept to show what this Icarus version lacks.
direct:
	mkdir -p $(OUT)
	cd $(ROOT) && $(IVERILOG) -o $(OUT)/direct.vvp -DSIMULATION -I rtl/gen -I rtl/pkg -I build/tables \
	    -s tsf_top $(RTL) $(MODELS) > $(OUT)/direct.log 2>&1; \
	    echo "iverilog exit $$?, $$(grep -c -i 'error\|sorry' $(OUT)/direct.log) error lines in $(OUT)/direct.log"

clean:
	rm -rf $(BUILD)
