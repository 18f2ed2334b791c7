# =============================================================================
# Makefile : top-level Verilator testbench
# =============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/flow/settings.mk

# The 136-engine stereo build has folders of its own (stereo-136), so that it
# never shares objects with the 144-engine build.
extra_groups = $(if $(filter stereo,$(1)),$(STEREO_EXTRA_GROUPS),0)
build_name   = $(1)$(if $(filter stereo-0,$(1)-$(2)),-136)

IMAGE        ?= stereo
EXTRA_GROUPS ?= $(call extra_groups,$(IMAGE))
JOBS         ?= 4
TESTS        ?=

ifeq ($(filter $(IMAGE),stereo axial),)
$(error IMAGE must be stereo or axial)
endif
ifeq ($(filter $(IMAGE)-$(EXTRA_GROUPS),stereo-0 stereo-2 axial-0),)
$(error EXTRA_GROUPS must be 0, or 2 in the stereo image)
endif

NAME     := $(call build_name,$(IMAGE),$(EXTRA_GROUPS))
TB_BUILD ?= $(ROOT)/build/tb
BUILD    := $(TB_BUILD)/$(NAME)

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# The design list is the flow's own, so the bench builds what synthesis reads.
FILES     := $(ROOT)/flow/files.f
RTL       := $(addprefix $(ROOT)/,$(shell grep -v '^+' $(FILES)))
SIM_LIBS  := $(filter-out %_tb.sv,$(sort $(wildcard $(ROOT)/sim/ecp5/*.v $(ROOT)/sim/ecp5/*.sv)))
TABLE_DIR := $(ROOT)/build/tables
TABLES    := $(TABLE_DIR)/weight.mem $(TABLE_DIR)/calibration.mem \
             $(TABLE_DIR)/weight_initval.svh $(TABLE_DIR)/calibration_initval.svh

# One bench top for every build, with the PHY, flash and SRAM peers on the pins
BENCH     := $(ROOT)/tb/tb_top.sv $(ROOT)/sim/sram/zbt_sram.sv

COMMON       := $(addprefix $(ROOT)/tb/,frames.cpp sources.cpp sinks.cpp traffic.cpp bench.cpp runner.cpp)
PEERS        := $(addprefix $(ROOT)/tb/,device_verilated.cpp host_peer.cpp)
HARNESS      := $(COMMON) $(PEERS) $(ROOT)/tb/device_model.cpp $(ROOT)/tb/tests.cpp $(ROOT)/tb/tests_limits.cpp
PORT_HARNESS := $(COMMON) $(PEERS) $(ROOT)/tb/tests_ports.cpp $(ROOT)/tb/tests_records.cpp
HEADERS      := $(wildcard $(ROOT)/tb/*.h $(ROOT)/tb/*.svh) $(ROOT)/sim/host/host_models.h
MODEL_LIB    := $(ROOT)/build/model/libtsf_model.a

CXXFLAGS := -O2 -std=c++17 -I$(ROOT)/model -I$(ROOT)/tb -I$(ROOT)/sim/host

VERILATOR_FLAGS := --cc --exe --build --timing -O3 --build-jobs $(JOBS) \
                   --top-module tb_top -GIMAGE='"$(IMAGE)"' -GEXTRA_GROUPS=$(EXTRA_GROUPS) -DSIMULATION \
                   --timescale 1ps/1ps \
                   -I$(ROOT)/rtl/gen -I$(ROOT)/tb -I$(ROOT)/rtl/pkg -I$(TABLE_DIR) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
                   -CFLAGS "$(CXXFLAGS)" -LDFLAGS "$(MODEL_LIB)" \
                   --output-groups 32 --output-split-cfuncs 2000 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

RUN_FLAGS := --image $(IMAGE) --extra-groups $(EXTRA_GROUPS) --jobs $(JOBS) --tables $(TABLE_DIR)

.PHONY: all build test long inject selftest stand-in coverage gate ports ports-long ports-inject rates rates-ports \
        rates-r5 clean

all: test

# -----------------------------------------------------------------------------
# Tables and model
# -----------------------------------------------------------------------------
# The RTL takes the tables as EBR initial values, and the model reads the
# same .mem files at run time.
$(TABLES):
	$(MAKE) -C $(ROOT) tables

# The model library is rebuilt by its own makefile whenever its sources change.
.PHONY: $(MODEL_LIB)
$(MODEL_LIB):
	$(MAKE) -C $(ROOT)/model lib

# -----------------------------------------------------------------------------
# RTL build
# -----------------------------------------------------------------------------
BIN := $(BUILD)/obj/Vtb_top

build: $(BIN)

$(BIN): $(RTL) $(SIM_LIBS) $(BENCH) $(HARNESS) $(HEADERS) $(MODEL_LIB) $(TABLES) \
        $(wildcard $(ROOT)/rtl/gen/*) $(FILES)
	@test -f $(ROOT)/rtl/top/tsf_top.sv || \
	    { echo "tb: rtl/top/tsf_top.sv is missing"; echo "0 passed, 1 failed"; exit 1; }
	@test -n "$(SIM_LIBS)" || \
	    { echo "tb: no ECP5 primitive models in sim/ecp5"; echo "0 passed, 1 failed"; exit 1; }
	mkdir -p $(BUILD)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/obj $(SIM_LIBS) $(RTL) $(BENCH) \
	    $(HARNESS) > $(BUILD)/verilator.log 2>&1 || { tail -40 $(BUILD)/verilator.log; exit 1; }

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
test: build
	$(BIN) $(RUN_FLAGS) --known-misses $(ROOT)/tb/known_misses.txt $(TESTS)

long: build
	$(BIN) $(RUN_FLAGS) --long $(TESTS)

# One expected frame is corrupted, and the bench must report the miss.
inject: build
	@if $(BIN) $(RUN_FLAGS) --inject traffic; then \
	    echo "inject: bench missed the corrupted frame"; exit 1; \
	else echo "inject: bench reported the corrupted frame"; fi

# -----------------------------------------------------------------------------
# Port tests: host port, DAQ and SRAM at the board pins
# -----------------------------------------------------------------------------
# Same bench top as the core tests, with the port test cases linked instead
PORTS         := $(TB_BUILD)/ports/$(NAME)
PORTS_BIN     := $(PORTS)/obj/Vtb_top
# tests_ports.cpp includes the outage and reset cases, which use its helpers
PORT_PARTS    := $(addprefix $(ROOT)/tb/,tests_outage.cpp tests_resets.cpp)
PORT_INPUTS   := $(RTL) $(SIM_LIBS) $(BENCH) $(PORT_HARNESS) $(PORT_PARTS) $(HEADERS) $(MODEL_LIB) $(TABLES) \
                 $(wildcard $(ROOT)/rtl/gen/*) $(FILES)

$(PORTS_BIN): $(PORT_INPUTS)
	mkdir -p $(PORTS)/obj
	verilator $(VERILATOR_FLAGS) --Mdir $(PORTS)/obj $(SIM_LIBS) $(RTL) \
	    $(BENCH) $(PORT_HARNESS) > $(PORTS)/verilator.log 2>&1 || { tail -40 $(PORTS)/verilator.log; exit 1; }

ports: $(PORTS_BIN)
	$(PORTS_BIN) $(RUN_FLAGS) --known-misses $(ROOT)/tb/known_misses.txt $(TESTS)

ports-long: $(PORTS_BIN)
	$(PORTS_BIN) $(RUN_FLAGS) --long --known-misses $(ROOT)/tb/known_misses.txt $(TESTS)

# One bit flipped in an ID reply, a raw event word and an SRAM record word:
# each of the three tests must fail.
PORT_INJECT := port_host port_daq_raw port_sram

ports-inject: $(PORTS_BIN)
	@for test in $(PORT_INJECT); do \
	    if $(PORTS_BIN) $(RUN_FLAGS) --inject $$test > $(PORTS)/inject-$$test.log 2>&1; then \
	        echo "ports-inject: $$test missed the flipped bit"; exit 1; \
	    else echo "ports-inject: $$test reported the flipped bit"; grep -m 3 "  $$test:" $(PORTS)/inject-$$test.log; fi; \
	done

# -----------------------------------------------------------------------------
# Full-length rate runs, outside CI
# -----------------------------------------------------------------------------
# Raw readout at 10 kHz and the record until the memory is full run on the port
# bench, the reference phase sweep on the core bench. Run them side by side
# with make -j2 -k.
RATE_EVENTS  ?= 200
RECORD_TICKS ?= 0
R5_TICKS     ?= 1000000

rates: rates-ports rates-r5

rates-ports: $(PORTS_BIN)
	$(PORTS_BIN) $(RUN_FLAGS) --rates --rate-events $(RATE_EVENTS) --record-ticks $(RECORD_TICKS)

rates-r5: $(BIN)
	$(BIN) $(RUN_FLAGS) --long --r5-ticks $(R5_TICKS) r5_phase

# -----------------------------------------------------------------------------
# Line coverage
# -----------------------------------------------------------------------------
COVERAGE     := $(TB_BUILD)/coverage/$(NAME)
COVERAGE_BIN := $(COVERAGE)/obj/Vtb_top

$(COVERAGE_BIN): $(RTL) $(SIM_LIBS) $(BENCH) $(HARNESS) $(HEADERS) $(MODEL_LIB) $(TABLES) \
                 $(wildcard $(ROOT)/rtl/gen/*) $(FILES)
	mkdir -p $(COVERAGE)/obj
	verilator $(VERILATOR_FLAGS) --coverage-line -CFLAGS -DTB_COVERAGE --Mdir $(COVERAGE)/obj \
	    $(SIM_LIBS) $(RTL) $(BENCH) $(HARNESS) \
	    > $(COVERAGE)/verilator.log 2>&1 || { tail -40 $(COVERAGE)/verilator.log; exit 1; }

PORTS_COVERAGE     := $(TB_BUILD)/coverage/ports-$(NAME)
PORTS_COVERAGE_BIN := $(PORTS_COVERAGE)/obj/Vtb_top

$(PORTS_COVERAGE_BIN): $(PORT_INPUTS)
	mkdir -p $(PORTS_COVERAGE)/obj
	verilator $(VERILATOR_FLAGS) --coverage-line -CFLAGS -DTB_COVERAGE --Mdir $(PORTS_COVERAGE)/obj \
	    $(SIM_LIBS) $(RTL) $(BENCH) $(PORT_HARNESS) \
	    > $(PORTS_COVERAGE)/verilator.log 2>&1 || { tail -40 $(PORTS_COVERAGE)/verilator.log; exit 1; }

# Both images run the CI tests and the port tests, the stereo image in its
# STEREO_EXTRA_GROUPS build. The report counts RTL lines only (rtl/).
# PORT_TESTS=no leaves the port tests out.
PORT_TESTS ?= yes
COVERAGE_STEREO := $(call build_name,stereo,$(call extra_groups,stereo))
COVERAGE_IMAGES := $(COVERAGE_STEREO) axial $(if $(filter yes,$(PORT_TESTS)),ports-$(COVERAGE_STEREO) ports-axial)
COVERAGE_ARGS    = --image $(firstword $(subst -, ,$(1))) --extra-groups $(call extra_groups,$(1))

coverage:
	$(MAKE) --no-print-directory $(TB_BUILD)/coverage/$(COVERAGE_STEREO)/obj/Vtb_top IMAGE=stereo \
	    EXTRA_GROUPS=$(call extra_groups,stereo)
	$(MAKE) --no-print-directory $(TB_BUILD)/coverage/axial/obj/Vtb_top IMAGE=axial EXTRA_GROUPS=0
	$(if $(filter yes,$(PORT_TESTS)),$(MAKE) --no-print-directory \
	    $(TB_BUILD)/coverage/ports-$(COVERAGE_STEREO)/obj/Vtb_top IMAGE=stereo EXTRA_GROUPS=$(call extra_groups,stereo))
	$(if $(filter yes,$(PORT_TESTS)),$(MAKE) --no-print-directory \
	    $(TB_BUILD)/coverage/ports-axial/obj/Vtb_top IMAGE=axial EXTRA_GROUPS=0)
	rm -f $(TB_BUILD)/coverage/*/coverage-*.dat
	$(foreach build,$(COVERAGE_IMAGES),\
	    ( cd $(TB_BUILD)/coverage/$(build) && ./obj/Vtb_top $(call COVERAGE_ARGS,$(build:ports-%=%)) \
	        --jobs $(JOBS) --tables $(TABLE_DIR) --coverage-prefix coverage- $(TESTS) ) || true;)
	python3 $(ROOT)/tb/coverage_report.py --root $(ROOT) --out $(TB_BUILD)/coverage/report \
	    --target 90 $(addsuffix /coverage-*.dat,$(addprefix $(TB_BUILD)/coverage/,$(COVERAGE_IMAGES)))

# -----------------------------------------------------------------------------
# Netlist smoke run
# -----------------------------------------------------------------------------
# The flow's own synthesis scripts write a private netlist, so the smoke run
# never touches the flow's outputs in build/<image>.
GATE_SHELL := $(TB_BUILD)/gate/shell
GATE       := $(TB_BUILD)/gate/$(NAME)
GATE_BIN   := $(GATE)/obj/Vtb_top
NETLIST    := $(GATE)/tsf_top.v
GATE_LIBS  := $(SIM_LIBS) $(sort $(wildcard $(ROOT)/sim/ecp5/gate/*.sv))
SYNTH_ENV  := TMPDIR=/tmp FILES=flow/files.f TOP=$(TOP) SHELL_MODULES="$(SHELL_MODULES)" SHELL_DIR=$(GATE_SHELL) \
              SYNTH_OPTS="$(SYNTH_OPTS)" RESET_FLOOR=$(RESET_FLOOR) IMAGE=$(IMAGE) EXTRA_GROUPS=$(EXTRA_GROUPS)

.PHONY: gate-shell
gate-shell:
	$(MAKE) -C $(ROOT) --no-print-directory shell SHELL_DIR=$(GATE_SHELL)

$(GATE)/synth.json: gate-shell $(ROOT)/flow/synth.tcl
	mkdir -p $(GATE)
	cd $(ROOT) && $(SYNTH_ENV) OUTPUT=$@ yosys -c flow/synth.tcl -l $(GATE)/synth.log > /dev/null

# yosys writes every black-box parameter onto each cell, and Verilator stops
# on one that a model lacks, so those assignments are dropped.
$(NETLIST): $(GATE)/synth.json $(GATE_LIBS) $(ROOT)/tb/gate_params.py
	TMPDIR=/tmp yosys -q -p 'read_json $<; delete t:$$scopeinfo; write_verilog -noattr $(GATE)/synth.v'
	python3 $(ROOT)/tb/gate_params.py $(GATE)/synth.v $@ $(GATE_LIBS)

# TB_GATE keeps the hierarchical hook and probes out of the netlist build, and
# the peers stay on the pins.
$(GATE_BIN): $(NETLIST) $(GATE_LIBS) $(BENCH) $(HARNESS) $(HEADERS) $(MODEL_LIB)
	mkdir -p $(GATE)/obj
	verilator $(VERILATOR_FLAGS) -DTB_GATE --Mdir $(GATE)/obj \
	    $(GATE_LIBS) $(NETLIST) $(BENCH) $(HARNESS) \
	    > $(GATE)/verilator.log 2>&1 || { tail -40 $(GATE)/verilator.log; exit 1; }

gate: $(GATE_BIN)
	$(GATE_BIN) $(RUN_FLAGS) --gate traffic

# -----------------------------------------------------------------------------
# Harness checks without the design
# -----------------------------------------------------------------------------
selftest:
	mkdir -p $(TB_BUILD)/selftest
	g++ $(CXXFLAGS) -Wall -Wextra -o $(TB_BUILD)/selftest/selftest \
	    $(ROOT)/tb/selftest.cpp $(ROOT)/tb/frames.cpp $(ROOT)/tb/sources.cpp $(ROOT)/tb/sinks.cpp
	$(TB_BUILD)/selftest/selftest

# Harness against a model-backed device: must pass clean and fail on each
# planted fault (one tick late, one flipped occupancy bit).
STAND_IN       := $(TB_BUILD)/stand_in/tb_stand_in
STAND_IN_TESTS := traffic r6_slots r7_halves

stand-in: $(MODEL_LIB) $(TABLES)
	mkdir -p $(TB_BUILD)/stand_in
	g++ $(CXXFLAGS) -DTB_STAND_IN_ONLY -o $(STAND_IN) \
	    $(filter-out $(PEERS),$(HARNESS)) \
	    $(MODEL_LIB) -pthread
	$(STAND_IN) $(RUN_FLAGS) --stand-in $(STAND_IN_TESTS)
	@if $(STAND_IN) $(RUN_FLAGS) --stand-in-late 1 traffic > /dev/null; then \
	    echo "stand-in: late frames not caught"; exit 1; else echo "stand-in: late frames caught"; fi
	@if $(STAND_IN) $(RUN_FLAGS) --stand-in-corrupt traffic > /dev/null; then \
	    echo "stand-in: flipped bit not caught"; exit 1; else echo "stand-in: flipped bit caught"; fi

clean:
	rm -rf $(BUILD) $(TB_BUILD)/selftest $(TB_BUILD)/stand_in \
	       $(TB_BUILD)/coverage $(TB_BUILD)/gate $(TB_BUILD)/ports
