# =============================================================================
# Makefile : host port unit tests
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/host/unit
VERILATOR ?= verilator
JOBS      ?= 2

HOST_RTL ?= $(ROOT)/rtl/host
SOURCES  := $(ROOT)/rtl/shell/tsf_bit_sync.sv $(HOST_RTL)/tsf_host_pkg.sv \
            $(filter-out %_pkg.sv,$(wildcard $(HOST_RTL)/*.sv))

# quiet time and lease shortened so that every case runs in microseconds,
# LINK_LOSS_FLAGS mapped
VFLAGS := --cc --exe --build -j $(JOBS) -O2 -Wall -Wno-fatal -Wno-UNUSEDPARAM \
          -GQUIET_CYCLES=4000 -GLEASE_CYCLES=60000 -GLINK_FLAGS=1 \
          -CFLAGS "-O2 -I$(CURDIR) -I$(ROOT)/sim/host"

.PHONY: test build lint planted planted-forward planted-owned planted-link planted-timeout ooc clean

test: build
	@$(BUILD)/Vtsf_host

build:
	@mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tsf_host -Mdir $(BUILD) $(SOURCES) tb_host.cpp > $(BUILD)/build.log 2>&1 \
	  || (tail -30 $(BUILD)/build.log; exit 1)

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module tsf_host $(SOURCES)

clean:
	rm -rf $(BUILD)

# out-of-context synthesis and placement, every clock at 125 x 4/3 MHz
OOC       := $(ROOT)/build/host/ooc
OOC_MHZ   ?= 166.67
SEED      ?= 1

ooc:
	@mkdir -p $(OOC)
	cd $(ROOT) && TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "\
	  read_slang $(SOURCES) --top tsf_host; \
	  synth_ecp5 -top tsf_host -json $(OOC)/tsf_host.json; \
	  tee -o $(OOC)/stat.txt stat"
	nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context \
	  --json $(OOC)/tsf_host.json --freq $(OOC_MHZ) --seed $(SEED) \
	  --report $(OOC)/report.json --log $(OOC)/nextpnr.log -q
	@grep -E "Max frequency|LUT4|TRELLIS_FF|DP16KD|TRELLIS_DPR" $(OOC)/nextpnr.log | tail -12

# Four faults, each planted alone in a copy of the sources, and the case that
# must then fail. The first removes the forwarding of the end-stage write into
# the match register, the second takes the owned bit from that register, the
# third clears every LINK_LOSS_FLAGS bit on any write, the fourth gives
# CRC_START the short bridge time-out.
PLANTED := $(ROOT)/build/host/planted

planted: planted-forward planted-owned planted-link planted-timeout

planted-forward:
	@rm -rf $(PLANTED)/forward; mkdir -p $(PLANTED)/forward/rtl
	cp $(ROOT)/rtl/host/*.sv $(PLANTED)/forward/rtl/
	sed -i 's/assign end_executes = end_valid_q \&\& /assign end_executes = 1'"'"'b0 \&\& /' \
	  $(PLANTED)/forward/rtl/tsf_host_control.sv
	@! cmp -s $(ROOT)/rtl/host/tsf_host_control.sv $(PLANTED)/forward/rtl/tsf_host_control.sv
	$(MAKE) --no-print-directory build HOST_RTL=$(PLANTED)/forward/rtl BUILD=$(PLANTED)/forward/unit
	@if $(PLANTED)/forward/unit/Vtsf_host ctl_duplicate_back_to_back > $(PLANTED)/forward/run.log; then \
	  echo "planted forwarding fault not caught"; exit 1; \
	else \
	  grep -c "check failed" $(PLANTED)/forward/run.log | sed 's/^/forwarding fault caught, failed checks: /'; \
	fi

planted-owned:
	@rm -rf $(PLANTED)/owned; mkdir -p $(PLANTED)/owned/rtl
	cp $(ROOT)/rtl/host/*.sv $(PLANTED)/owned/rtl/
	sed -i -e 's/^\(  logic        end_executes;\)$$/\1\n  logic        owned_view_q;/' \
	  -e 's/^\(    forward_q      <= end_executes;\)$$/\1\n    owned_view_q   <= end_executes ? end_q.operation != OP_CLOSE : owned_q;/' \
	  -e 's/assign from_owner = owned_q /assign from_owner = owned_view_q /' \
	  -e 's/issue_class = (owned_q \&\& /issue_class = (owned_view_q \&\& /' \
	  $(PLANTED)/owned/rtl/tsf_host_control.sv
	@test $$(diff $(ROOT)/rtl/host/tsf_host_control.sv $(PLANTED)/owned/rtl/tsf_host_control.sv | grep -c '^>') -eq 4
	$(MAKE) --no-print-directory build HOST_RTL=$(PLANTED)/owned/rtl BUILD=$(PLANTED)/owned/unit
	@if $(PLANTED)/owned/unit/Vtsf_host ctl_lease_at_arrival > $(PLANTED)/owned/run.log; then \
	  echo "planted owned fault not caught"; exit 1; \
	else \
	  grep -c "check failed" $(PLANTED)/owned/run.log | sed 's/^/owned fault caught, failed checks: /'; \
	fi

planted-link:
	@rm -rf $(PLANTED)/link; mkdir -p $(PLANTED)/link/rtl
	cp $(ROOT)/rtl/host/*.sv $(PLANTED)/link/rtl/
	sed -i 's/local_write_q \&\& local_link_q ? write_value : /local_write_q \&\& local_link_q ? 32'"'"'hFFFFFFFF : /' \
	  $(PLANTED)/link/rtl/tsf_host_control.sv
	@! cmp -s $(ROOT)/rtl/host/tsf_host_control.sv $(PLANTED)/link/rtl/tsf_host_control.sv
	$(MAKE) --no-print-directory build HOST_RTL=$(PLANTED)/link/rtl BUILD=$(PLANTED)/link/unit
	@if $(PLANTED)/link/unit/Vtsf_host link_loss_flags > $(PLANTED)/link/run.log; then \
	  echo "planted flag clear fault not caught"; exit 1; \
	else \
	  grep -c "check failed" $(PLANTED)/link/run.log | sed 's/^/flag clear fault caught, failed checks: /'; \
	fi

planted-timeout:
	@rm -rf $(PLANTED)/timeout; mkdir -p $(PLANTED)/timeout/rtl
	cp $(ROOT)/rtl/host/*.sv $(PLANTED)/timeout/rtl/
	sed -i 's/long_q         <= write_q \&\& address_q == CRC_START_ADDRESS;/long_q         <= 1'"'"'b0;/' \
	  $(PLANTED)/timeout/rtl/tsf_host_bridge.sv
	@! cmp -s $(ROOT)/rtl/host/tsf_host_bridge.sv $(PLANTED)/timeout/rtl/tsf_host_bridge.sv
	$(MAKE) --no-print-directory build HOST_RTL=$(PLANTED)/timeout/rtl BUILD=$(PLANTED)/timeout/unit
	@if $(PLANTED)/timeout/unit/Vtsf_host bridge_timeout > $(PLANTED)/timeout/run.log; then \
	  echo "planted time-out fault not caught"; exit 1; \
	else \
	  grep -c "check failed" $(PLANTED)/timeout/run.log | sed 's/^/time-out fault caught, failed checks: /'; \
	fi
