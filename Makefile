# =============================================================================
# Makefile : lint, synthesis, place and route, checks
# =============================================================================

include flow/settings.mk

IMAGE        ?= stereo
EXTRA_GROUPS ?= $(call extra_groups,$(IMAGE))
UNIT         ?=
JOBS         ?= 4

PYTHON   ?= python3
FILES    := flow/files.f
BUILD    := build
IMAGES   := stereo axial
STAMP    := $(PYTHON) scripts/stamp.py

# A build name is an image, or stereo-136 for the stereo image without the
# later change. Targets over both images pass each its own EXTRA_GROUPS.
extra_groups = $(if $(filter stereo,$(1)),$(STEREO_EXTRA_GROUPS),0)
image_of     = $(firstword $(subst -, ,$(1)))
# the seed of an image-seed pair such as stereo-3
seed_of      = $(word 2,$(subst -, ,$(1)))
build_name   = $(1)$(if $(filter stereo-0,$(1)-$(2)),-136)

IMAGE_DIR  := $(BUILD)/$(call build_name,$(IMAGE),$(EXTRA_GROUPS))
SHELL_DIR  ?= $(BUILD)/shell
SHELL_NETLISTS := $(addprefix $(SHELL_DIR)/,$(addsuffix .json,$(SHELL_MODULES)))
SIM_LIBS   := $(filter-out %_tb.sv,$(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v)))

NEXTPNR      := timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --speed $(SPEED) --package $(PACKAGE)
PLACEMENT    := flow/shell_placement.txt
FLOW_SCRIPTS := flow/read_rtl.tcl flow/map_ecp5.tcl flow/synth.tcl flow/synth_unit.tcl scripts/shell_pairs.py \
                flow/settings.mk Makefile

ifeq ($(filter $(IMAGE),$(IMAGES)),)
$(error IMAGE must be one of $(IMAGES))
endif

export TMPDIR := /tmp

# Pattern targets (tb-%, board-%, pack-%, ports-%, synth-%, pnr-%, rates-%, release-%)
# stay off this list, because make skips pattern rules for phony targets.
.PHONY: all tables lint files-check shell synth pack pnr full cdc-classes ooc bit model rates four-state coverage gate efficiency \
        release test test-checks model-tests queue-test flow-tests constraints shell-placement shell-clusters clean \
        shell-hash shell-digests region-fill

all: test

# -----------------------------------------------------------------------------
# Pattern tables, generated from simulated tracks into EBR initial values
# -----------------------------------------------------------------------------
TABLES := $(BUILD)/tables/weight_initval.svh $(BUILD)/tables/calibration_initval.svh

# The model library and the tables are built once here, ahead of every step
# that links the library or reads the tables, so that parallel steps never
# compile the same object at once.
TABLE_INPUTS := $(wildcard model/*.cpp model/*.h tools/table_generator/*) model/Makefile tools/ebr_init.py

tables: | $(BUILD)/tables
	$(MAKE) -C model lib
	$(STAMP) --stamp $(BUILD)/tables/tables.stamp --inputs $(TABLE_INPUTS) \
	    --output $(BUILD)/tables/weight.mem --output $(BUILD)/tables/calibration.mem $(addprefix --output ,$(TABLES)) -- \
	    sh -c '$(MAKE) -C model tables && $(PYTHON) tools/ebr_init.py'

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------
files-check: tables
	$(PYTHON) scripts/files_check.py $(FILES) rtl

LINT_BUILDS := axial stereo stereo-136

lint: files-check
	@test -n "$(SIM_LIBS)" || { echo "lint: no ECP5 primitive models in sim/ecp5"; exit 1; }
	$(foreach build,$(LINT_BUILDS),\
	    verilator --lint-only -Wall --timescale 1ps/1ps flow/lint.vlt -f $(FILES) $(addprefix -v ,$(SIM_LIBS)) \
	        --top-module $(TOP) -GIMAGE='"$(call image_of,$(build))"' \
	        -GEXTRA_GROUPS=$(call extra_groups,$(build)) || exit 1;)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Each shell module is synthesized alone and its flip-flops get drivers of
# their own (scripts/shell_pairs.py), so that both images pack it alike.
shell: tables | $(SHELL_DIR)
	$(STAMP) --stamp $(SHELL_DIR)/synth.stamp --list $(FILES) --inputs $(FLOW_SCRIPTS) \
	    --tool yosys $(addprefix --output ,$(SHELL_NETLISTS)) -- \
	    sh -c 'for module in $(SHELL_MODULES); do \
	        FILES=$(FILES) UNIT=$$module SYNTH_OPTS="$(SYNTH_OPTS)" RESET_FLOOR=$(RESET_FLOOR) \
	        OUTPUT=$(SHELL_DIR)/$$module-mapped.json yosys -c flow/synth_unit.tcl -l $(SHELL_DIR)/$$module.log > /dev/null && \
	        $(PYTHON) scripts/shell_pairs.py $(SHELL_DIR)/$$module-mapped.json $(SHELL_DIR)/$$module.json || exit 1; \
	    done'

# The shell netlists must stay those of commit 38fa3d9 byte for byte.
SHELL_RELEASE := 38fa3d9
SHELL_DIGESTS := flow/shell_netlist.sha256

shell-hash: shell
	$(PYTHON) scripts/shell_digest.py --check $(SHELL_DIGESTS) $(SHELL_NETLISTS)

# reference digests, synthesized from an export of the release sources
shell-digests: | $(BUILD)/shell-release
	rm -rf $(BUILD)/shell-release/*
	git archive -o $(BUILD)/shell-release/source.tar $(SHELL_RELEASE)
	tar -xf $(BUILD)/shell-release/source.tar -C $(BUILD)/shell-release
	$(MAKE) -C $(BUILD)/shell-release shell BUILD=build SHELL_DIR=build/shell
	$(PYTHON) scripts/shell_digest.py --write $(SHELL_DIGESTS) --source $(SHELL_RELEASE) \
	    $(addprefix $(BUILD)/shell-release/build/shell/,$(addsuffix .json,$(SHELL_MODULES)))

synth: shell | $(IMAGE_DIR)
	FILES=$(FILES) TOP=$(TOP) SHELL_MODULES="$(SHELL_MODULES)" SHELL_DIR=$(SHELL_DIR) SYNTH_OPTS="$(SYNTH_OPTS)" \
	RESET_FLOOR=$(RESET_FLOOR) IMAGE=$(IMAGE) EXTRA_GROUPS=$(EXTRA_GROUPS) OUTPUT=$(IMAGE_DIR)/synth.json \
	$(STAMP) --stamp $(IMAGE_DIR)/synth.stamp --list $(FILES) --inputs $(FLOW_SCRIPTS) $(SHELL_NETLISTS) $(TABLES) \
	    $(addprefix --env ,TOP SHELL_MODULES SYNTH_OPTS RESET_FLOOR IMAGE EXTRA_GROUPS) \
	    --tool yosys --output $(IMAGE_DIR)/synth.json -- \
	    sh -c 'yosys -c flow/synth.tcl -l $(IMAGE_DIR)/synth.log > /dev/null'
	$(PYTHON) scripts/shell_cells.py --count $(IMAGE_DIR)/synth.json $(SHELL_PREFIXES)

# -----------------------------------------------------------------------------
# Pack, place and route
# -----------------------------------------------------------------------------
# The shell is locked to its committed BELs once flow/shell_placement.txt
# exists, the block RAMs of flow/floorplan.txt take their sites and the core
# cells the held regions of flow/core_regions.txt in every run, and
# flow/pre_route.py stops a run whose shell or regions moved. Until a
# placement exists the images are placed freely and shell_compare fails.
FLOORPLAN := flow/floorplan.txt
LOCK_ARGS := --pre-place flow/shell_lock.py
PLACE      = $(NEXTPNR) --json $(IMAGE_DIR)/synth.json --lpf $(LPF) --placer $(PLACER) --seed $(SEED) $(LOCK_ARGS)
export SHELL_PLACEMENT := $(wildcard $(PLACEMENT))
export FLOORPLAN
export REGIONS HELD_REGIONS

pack: synth
	$(STAMP) --stamp $(IMAGE_DIR)/pack.stamp --inputs $(IMAGE_DIR)/synth.json $(LPF) flow/settings.mk \
	    --tool nextpnr-ecp5 --output $(IMAGE_DIR)/pack.log --output $(IMAGE_DIR)/packed.json -- \
	    $(NEXTPNR) --json $(IMAGE_DIR)/synth.json --lpf $(LPF) --pack-only \
	        --write $(IMAGE_DIR)/packed.json -l $(IMAGE_DIR)/pack.log -q
	$(PYTHON) scripts/pnr_check.py --pack $(IMAGE_DIR)/pack.log

# The committed shell placement holds only where both images pack every shell
# cell into the same cluster, which this compares before any placement.
shell-clusters: $(addprefix pack-,$(IMAGES))
	$(PYTHON) scripts/shell_clusters.py $(addprefix --prefix ,$(SHELL_PREFIXES)) \
	    $(foreach image,$(IMAGES),$(BUILD)/$(image)/packed.json)

# A failing nextpnr run still writes its log and report, so both checks run
# and the target fails if either does. The crossing check needs the SDF of
# this run: a routed netlist read back into nextpnr 0.11.1 gives the second
# LUT of a carry pair the delays of the first.
pnr: synth
	-$(STAMP) --stamp $(IMAGE_DIR)/pnr-$(SEED).stamp \
	    --inputs $(IMAGE_DIR)/synth.json $(LPF) flow/settings.mk flow/shell_lock.py $(FLOORPLAN) $(SHELL_PLACEMENT) \
	        $(REGIONS) flow/pre_route.py scripts/core_regions.py scripts/placement_check.py \
	    $(addprefix --env ,SHELL_PLACEMENT REGIONS HELD_REGIONS) \
	    --tool nextpnr-ecp5 --output $(IMAGE_DIR)/report-$(SEED).json --output $(IMAGE_DIR)/routed-$(SEED).sdf -- \
	    $(PLACE) --pre-route flow/pre_route.py --report $(IMAGE_DIR)/report-$(SEED).json --detailed-timing-report \
	        --write $(IMAGE_DIR)/routed-$(SEED).json --sdf $(IMAGE_DIR)/routed-$(SEED).sdf \
	        --textcfg $(IMAGE_DIR)/tsf-$(SEED).config -l $(IMAGE_DIR)/pnr-$(SEED).log -q
	$(PYTHON) scripts/pnr_check.py --clocks flow/clocks.txt \
	    --report $(IMAGE_DIR)/report-$(SEED).json $(IMAGE_DIR)/pnr-$(SEED).log; timing=$$?; \
	$(PYTHON) scripts/cdc_report.py --allowed flow/cdc_allowed.txt --clocks flow/clocks.txt \
	    --image $(notdir $(IMAGE_DIR)) --routed $(IMAGE_DIR)/routed-$(SEED).json --sdf $(IMAGE_DIR)/routed-$(SEED).sdf \
	    $(IMAGE_DIR)/report-$(SEED).json > $(IMAGE_DIR)/cdc-$(SEED).txt; crossings=$$?; \
	tail -n 2 $(IMAGE_DIR)/cdc-$(SEED).txt; \
	test $$timing -eq 0 -a $$crossings -eq 0

# every image on every seed, then the shell comparison, a side-by-side table
# and the bitstreams of the committed seed
FULL_PAIRS := $(foreach image,$(IMAGES),$(foreach seed,$(SEED) $(OTHER_SEEDS),$(image)-$(seed)))
FULL_RUNS  := $(addprefix pnr-,$(FULL_PAIRS))
# the report, routed netlist and SDF of an image-seed pair
full_report = $(BUILD)/$(call image_of,$(1))/report-$(call seed_of,$(1)).json
full_routed = $(BUILD)/$(call image_of,$(1))/routed-$(call seed_of,$(1))

pnr-%:
	-$(MAKE) --no-print-directory pnr IMAGE=$(call image_of,$*) SEED=$(call seed_of,$*) \
	    EXTRA_GROUPS=$(call extra_groups,$(call image_of,$*)) \
	    > $(BUILD)/full/pnr-$*.out 2>&1; echo $$? > $(BUILD)/full/pnr-$*.rc

full: shell-hash | $(BUILD)/full
	$(MAKE) -j$(JOBS) shell-clusters
	$(MAKE) region-fill
	$(MAKE) -j$(JOBS) $(FULL_RUNS)
	$(PYTHON) scripts/pnr_check.py --table $(BUILD)/full/summary.md --committed $(SEED) \
	    $(foreach run,$(FULL_RUNS),--run $(run):$(BUILD)/full/$(run).rc)
	$(PYTHON) scripts/shell_compare.py $(addprefix --prefix ,$(SHELL_PREFIXES)) \
	    $(BUILD)/stereo/routed-$(SEED).json $(BUILD)/axial/routed-$(SEED).json
	$(PYTHON) scripts/shell_io_paths.py --names stereo axial --output $(BUILD)/full/shell-io.txt \
	    $(foreach image,$(IMAGES),$(BUILD)/$(image)/routed-$(SEED).json $(BUILD)/$(image)/report-$(SEED).json)
	for image in $(IMAGES); do \
	    ecppack --compress $(BUILD)/$$image/tsf-$(SEED).config $(BUILD)/$$image/tsf-$(SEED).bit || exit 1; \
	done

# worst routed arrival of every crossing row over the routed runs of make full
cdc-classes:
	$(PYTHON) scripts/cdc_classes.py --allowed flow/cdc_allowed.txt --clocks flow/clocks.txt \
	    $(foreach pair,$(FULL_PAIRS),--run $(pair):$(call full_report,$(pair)):$(call full_routed,$(pair)).json:$(call full_routed,$(pair)).sdf)

synth-%:
	$(MAKE) --no-print-directory synth IMAGE=$* EXTRA_GROUPS=$(call extra_groups,$*)

# fill of every core region in both packed images, before any placement
region-fill: $(addprefix pack-,$(IMAGES))
	$(PYTHON) scripts/region_fill.py --regions $(REGIONS) --placement $(PLACEMENT) --floorplan $(FLOORPLAN) \
	    --limit $(REGION_FILL) --held "$(HELD_REGIONS)" --nextpnr "nextpnr-ecp5 $(DEVICE) --package $(PACKAGE)" \
	    $(foreach image,$(IMAGES),$(image)=$(BUILD)/$(image)/packed.json)

# Shell placement from the stereo image, placed without the lock and
# without routing, on SHELL_SEED and with the block RAM floorplan. The
# committed flow/shell_placement.txt was written by this target from the
# 144-engine image of commit 6cacafd (shell of 38fa3d9) and is frozen with the
# shell netlists; the target writes build/stereo/shell_placement.txt, which
# replaces the committed file only for a new shell, and writes nothing when
# a shell clock's estimate falls short (scripts/shell_placement.py).
shell-placement: SEED := $(SHELL_SEED)
shell-placement: synth
	SHELL_PLACEMENT= $(PLACE) --no-route --write $(IMAGE_DIR)/placed-free-$(SEED).json \
	    -l $(IMAGE_DIR)/place-free-$(SEED).log -q
	$(PYTHON) scripts/shell_placement.py $(addprefix --prefix ,$(SHELL_PREFIXES)) \
	    --log $(IMAGE_DIR)/place-free-$(SEED).log $(addprefix --clock ,$(SHELL_CLOCKS)) \
	    $(IMAGE_DIR)/placed-free-$(SEED).json $(IMAGE_DIR)/shell_placement.txt

# -----------------------------------------------------------------------------
# Out of context
# -----------------------------------------------------------------------------
OOC_DIR := $(BUILD)/ooc/$(UNIT)

ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>"; exit 1; }
	mkdir -p $(OOC_DIR)
	FILES=$(FILES) UNIT=$(UNIT) SYNTH_OPTS="$(SYNTH_OPTS)" RESET_FLOOR=$(RESET_FLOOR) OUTPUT=$(OOC_DIR)/synth.json \
	    yosys -q -c flow/synth_unit.tcl -l $(OOC_DIR)/synth.log
	$(NEXTPNR) --json $(OOC_DIR)/synth.json --out-of-context --freq $(OOC_FREQ) \
	    --placer $(PLACER) --seed $(SEED) --report $(OOC_DIR)/report.json -l $(OOC_DIR)/pnr.log -q
	$(PYTHON) scripts/pnr_check.py --min-freq $(OOC_FREQ) --report $(OOC_DIR)/report.json $(OOC_DIR)/pnr.log

# -----------------------------------------------------------------------------
# Bitstream
# -----------------------------------------------------------------------------
bit: pnr
	ecppack --compress $(IMAGE_DIR)/tsf-$(SEED).config $(IMAGE_DIR)/tsf-$(SEED).bit

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C formal/murphi

# -----------------------------------------------------------------------------
# Full-length rate runs in Verilator, outside CI
# -----------------------------------------------------------------------------
RATE_EVENTS  ?= 200
RECORD_TICKS ?= 0
R5_TICKS     ?= 1000000

rates: tables
	$(MAKE) -C tb -j2 -k rates IMAGE=$(IMAGE) EXTRA_GROUPS=$(EXTRA_GROUPS) JOBS=$(JOBS) RATE_EVENTS=$(RATE_EVENTS) \
	    RECORD_TICKS=$(RECORD_TICKS) R5_TICKS=$(R5_TICKS)

# -----------------------------------------------------------------------------
# Four-state run after reset, a release check outside CI
# -----------------------------------------------------------------------------
# Both images and the planted reset fault take about ten minutes in Icarus,
# too long for the CI run.
four-state: tables
	$(MAKE) -C tests/icarus test

# -----------------------------------------------------------------------------
# Line coverage and netlist smoke runs, release checks outside CI
# -----------------------------------------------------------------------------
coverage: tables
	$(MAKE) -C tb coverage JOBS=$(JOBS)

# Both images share the smoke run's shell netlists, so they run one after the other.
gate: tables
	$(MAKE) -C tb gate IMAGE=stereo EXTRA_GROUPS=$(call extra_groups,stereo) JOBS=$(JOBS)
	$(MAKE) -C tb gate IMAGE=axial EXTRA_GROUPS=0 JOBS=$(JOBS)

# efficiency study of both images and of the later change, and the full
# event FIFO queue simulation
efficiency: tables
	$(MAKE) -C model efficiency efficiency-later
	$(MAKE) -C tests/queue full

rates-%:
	$(MAKE) --no-print-directory rates IMAGE=$* EXTRA_GROUPS=$(call extra_groups,$*)

# -----------------------------------------------------------------------------
# Release: every sign-off run from one clean checkout
# -----------------------------------------------------------------------------
# The steps run side by side after both images are synthesized, each into its
# own log, and the summary fails on any step that failed. A release starts
# from an empty build folder and a checkout without local changes.
RELEASE_DIR   := $(BUILD)/release
RELEASE_STEPS := full rates-stereo rates-axial coverage gate four-state efficiency
RELEASE_JOBS_full     := 8
RELEASE_JOBS_coverage := 3

release:
	@test -z "$$(git status --porcelain)" || { echo "release: the checkout has local changes"; exit 1; }
	@test -z "$$(ls -A $(BUILD) 2>/dev/null)" || { echo "release: $(BUILD) is not empty"; exit 1; }
	mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit
	$(MAKE) synth-stereo synth-axial
	$(MAKE) -j$(words $(RELEASE_STEPS)) $(addprefix release-,$(RELEASE_STEPS))
	for step in $(RELEASE_STEPS); do \
	    rc=missing seconds=0; read rc seconds < $(RELEASE_DIR)/$$step.rc || true; \
	    result=$$(test "$$rc" = 0 && echo pass || echo FAIL); \
	    printf '%-14s %-5s %4d min\n' $$step $$result $$((seconds / 60)); \
	done > $(RELEASE_DIR)/summary.txt
	@echo "release of $$(cat $(RELEASE_DIR)/commit)"; cat $(RELEASE_DIR)/summary.txt
	@! grep -q FAIL $(RELEASE_DIR)/summary.txt

release-%:
	-start=$$(date +%s); \
	$(MAKE) --no-print-directory $* JOBS=$(or $(RELEASE_JOBS_$*),2) > $(RELEASE_DIR)/$*.out 2>&1; \
	echo "$$? $$(($$(date +%s) - start))" > $(RELEASE_DIR)/$*.rc

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
ports-%: tables | $(BUILD)/%
	FILES=$(FILES) TOP=$(TOP) SHELL_MODULES="$(SHELL_MODULES)" IMAGE=$* EXTRA_GROUPS=$(call extra_groups,$*) \
	OUTPUT=$(BUILD)/$*/ports.json yosys -q -l $(BUILD)/$*/ports.log -c flow/ports.tcl > /dev/null

constraints: $(addprefix ports-,$(IMAGES))
	$(PYTHON) scripts/constraints_check.py --lpf $(LPF) --clocks flow/clocks.txt \
	    --settings flow/settings.mk $(foreach image,$(IMAGES),--ports $(BUILD)/$(image)/ports.json)

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------
model-tests: tables
	@test -f tests/model/Makefile || { echo "model-tests: tests/model/Makefile is missing"; exit 1; }
	$(MAKE) -C tests/model test

# tb-stereo-136 runs the short tests of the 136-engine stereo build
tb-%: tables
	@test -f tb/Makefile || { echo "tb: tb/Makefile is missing"; exit 1; }
	$(MAKE) -C tb test IMAGE=$(call image_of,$*) EXTRA_GROUPS=$(call extra_groups,$*)

# pin-level tests of the host port, DAQ, SRAM and resets
board-%: tables
	$(MAKE) -C tb ports IMAGE=$(call image_of,$*) EXTRA_GROUPS=$(call extra_groups,$*)

pack-%: shell
	$(MAKE) --no-print-directory pack IMAGE=$* EXTRA_GROUPS=$(call extra_groups,$*)

UNITS := core link shell host daq sram

unit-%: tables
	$(MAKE) -C tests/unit/$* test

queue-test: tables
	$(MAKE) -C tests/queue test

flow-tests: tables
	$(PYTHON) tests/flow/test_shell_checks.py
	$(PYTHON) tests/flow/test_pnr_table.py
	$(PYTHON) tests/flow/test_io_budget.py
	$(PYTHON) tests/flow/test_worst_paths.py
	$(PYTHON) tests/flow/test_shell_digest.py
	$(PYTHON) tests/flow/test_cdc_report.py
	$(PYTHON) tests/flow/test_region_checks.py

TEST_STEPS := lint model-tests queue-test flow-tests $(addprefix unit-,$(UNITS)) $(addprefix tb-,$(IMAGES) stereo-136) \
              $(addprefix board-,$(IMAGES)) shell-clusters constraints shell-hash

test-checks: $(TEST_STEPS)

test: test-checks
	$(PYTHON) scripts/mutation.py run --no-baseline --jobs $(JOBS)
	@echo "test: $(words $(TEST_STEPS) mutation) passed, 0 failed"

# -----------------------------------------------------------------------------
# Directories
# -----------------------------------------------------------------------------
$(BUILD)/%:
	mkdir -p $@

$(SHELL_DIR) $(BUILD)/full:
	mkdir -p $@

clean:
	rm -rf $(addprefix $(BUILD)/,$(IMAGES) stereo-136 shell shell-release full ooc mutation)

.PRECIOUS: $(BUILD)/%
