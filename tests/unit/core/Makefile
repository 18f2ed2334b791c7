# =============================================================================
# Makefile : core unit tests (segment engines, tables, reducers)
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/core/unit
RTL_DIR ?= $(ROOT)/rtl/core
TABLES  := $(BUILD)/tables
JOBS    ?= 3
CONFIGS := stereo axial later

RTL := $(ROOT)/sim/ecp5/dp16kd.sv \
       $(RTL_DIR)/tsf_segment_engine.sv \
       $(RTL_DIR)/tsf_weight_tables.sv \
       $(RTL_DIR)/tsf_calibration_tables.sv \
       $(RTL_DIR)/tsf_segment_array.sv \
       $(RTL_DIR)/tsf_reducer.sv \
       $(RTL_DIR)/tsf_reducer_array.sv \
       $(RTL_DIR)/tsf_config.sv

MODEL := $(ROOT)/model/tsf_model.cpp $(ROOT)/model/tsf_model.h

PACKAGE := $(ROOT)/rtl/pkg/tsf_pkg.sv

stereo_PARAMS := -GAXIAL=0 -GEXTRA_GROUPS=0 -CFLAGS -DTB_AXIAL=0 -CFLAGS -DTB_EXTRA_GROUPS=0
axial_PARAMS  := -GAXIAL=1 -GEXTRA_GROUPS=0 -CFLAGS -DTB_AXIAL=1 -CFLAGS -DTB_EXTRA_GROUPS=0
later_PARAMS  := -GAXIAL=0 -GEXTRA_GROUPS=2 -CFLAGS -DTB_AXIAL=0 -CFLAGS -DTB_EXTRA_GROUPS=2

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --assert -Wall \
                   -Wno-PINCONNECTEMPTY -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
                   -CFLAGS -O1 -CFLAGS -I$(CURDIR) -CFLAGS -I$(ROOT)/model

.PHONY: test build planted clean

test:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.log
	@for config in $(CONFIGS); do \
	  if $(MAKE) --no-print-directory $(BUILD)/$$config/Vtb_core > $(BUILD)/$$config.build.log 2>&1; then \
	    $(BUILD)/$$config/Vtb_core $(TABLES) > $(BUILD)/$$config.log 2>&1; \
	    echo "exit $$?" >> $(BUILD)/$$config.log; \
	  else \
	    tail -20 $(BUILD)/$$config.build.log; \
	    echo "FAIL: $$config/build" > $(BUILD)/$$config.log; \
	  fi; \
	  cat $(BUILD)/$$config.log; \
	done
	@python3 test_ebr_init.py $(BUILD)/ebr > $(BUILD)/ebr.log 2>&1; echo "exit $$?" >> $(BUILD)/ebr.log; cat $(BUILD)/ebr.log
	@python3 summary.py $(BUILD) stereo.log=7 axial.log=7 later.log=7 ebr.log=7

planted:
	@python3 planted.py $(BUILD)/../planted

build: $(addprefix $(BUILD)/,$(addsuffix /Vtb_core,$(CONFIGS)))

$(TABLES)/weight.mem $(TABLES)/calibration.mem: make_tables.py
	python3 make_tables.py $(TABLES)

$(TABLES)/weight_initval.svh: $(TABLES)/weight.mem $(TABLES)/calibration.mem $(ROOT)/tools/ebr_init.py
	python3 $(ROOT)/tools/ebr_init.py --weight $(TABLES)/weight.mem \
	  --calibration $(TABLES)/calibration.mem --out $(TABLES)

$(BUILD)/%/Vtb_core: $(RTL) $(PACKAGE) $(MODEL) $(TABLES)/weight_initval.svh tb_core.sv tb_core.cpp reference.h
	verilator $(VERILATOR_FLAGS) $($*_PARAMS) -Mdir $(BUILD)/$* -I$(TABLES) \
	  $(PACKAGE) $(RTL) tb_core.sv tb_core.cpp $(ROOT)/model/tsf_model.cpp --top-module tb_core -o Vtb_core

clean:
	rm -rf $(BUILD)
