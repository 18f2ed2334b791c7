# =============================================================================
# Makefile : event FIFO queue simulation
# =============================================================================

REPO     := $(abspath ../..)
BUILD    ?= $(REPO)/build/tests/queue
SIM      := $(BUILD)/queue_sim
PYTHON   ?= python3

CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic

.PHONY: all test full plant clean

all: $(SIM)

$(BUILD):
	mkdir -p $@

$(SIM): queue_sim.cpp | $(BUILD)
	$(CXX) $(CXXFLAGS) $< -o $@

test: $(SIM)
	$(PYTHON) queue_check.py --sim $(SIM)
	$(MAKE) --no-print-directory plant

# direct runs at the real sizes, about ten minutes on two cores, outside CI
full: $(SIM)
	$(PYTHON) queue_check.py --sim $(SIM) --full

# each planted fault must add failures to the run
plant: $(SIM)
	@$(PYTHON) queue_check.py --sim $(SIM) --scale 0.5 > $(BUILD)/plant_none.log; \
	grep '^FAIL' $(BUILD)/plant_none.log > $(BUILD)/plant_none.fail; \
	for name in overhead capacity datagram; do \
	    $(PYTHON) queue_check.py --sim $(SIM) --scale 0.5 --plant $$name > $(BUILD)/plant_$$name.log; \
	    grep '^FAIL' $(BUILD)/plant_$$name.log > $(BUILD)/plant_$$name.fail; \
	    if cmp -s $(BUILD)/plant_none.fail $(BUILD)/plant_$$name.fail; then \
	        echo "plant $$name not caught"; exit 1; \
	    fi; \
	    echo "plant $$name caught: $$(tail -n 1 $(BUILD)/plant_$$name.log)"; \
	done

clean:
	rm -rf $(BUILD)
