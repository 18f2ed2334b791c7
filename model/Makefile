# =============================================================================
# Makefile : model library, command-line programs, tables and checks
# =============================================================================

REPO     := $(abspath ..)
BUILD    ?= $(REPO)/build/model
TABLES   ?= $(REPO)/build/tables
SETTINGS ?= $(REPO)/tools/table_generator/settings.cfg

# test and efficiency use a private copy of the tables, because other flows
# may place their own tables in $(TABLES)
CHECK_TABLES ?= $(BUILD)/tables

CXX      ?= g++
CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra -Wpedantic
CPPFLAGS += -I$(REPO)/model
LDLIBS   += -pthread

LIBRARY  := $(BUILD)/libtsf_model.a
OBJECTS  := $(BUILD)/tsf_model.o $(BUILD)/tsf_tracks.o $(BUILD)/tsf_case.o
HEADERS  := $(wildcard $(REPO)/model/*.h)
PROGRAMS := $(BUILD)/tsf_model $(BUILD)/tsf_efficiency $(BUILD)/tsf_selfcheck \
            $(BUILD)/track_generator $(BUILD)/table_generator

.PHONY: all lib tables test efficiency efficiency-later clean

all: $(LIBRARY) $(PROGRAMS)

lib: $(LIBRARY)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.o: $(REPO)/model/%.cpp $(HEADERS) | $(BUILD)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -c $< -o $@

$(LIBRARY): $(OBJECTS)
	rm -f $@
	ar rcs $@ $^

$(BUILD)/tsf_model: $(BUILD)/tsf_model_main.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@ $(LDLIBS)

$(BUILD)/tsf_efficiency: $(BUILD)/tsf_efficiency.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@ $(LDLIBS)

$(BUILD)/tsf_selfcheck: $(BUILD)/tsf_selfcheck.o $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@ $(LDLIBS)

$(BUILD)/track_generator: $(REPO)/tools/track_generator/track_generator.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) $< $(LIBRARY) -o $@ $(LDLIBS)

$(BUILD)/table_generator: $(REPO)/tools/table_generator/table_generator.cpp $(LIBRARY) $(HEADERS)
	$(CXX) $(CPPFLAGS) $(CXXFLAGS) -pthread $< $(LIBRARY) -o $@ $(LDLIBS)

# tables for synthesis, always regenerated (deterministic, about 10 s)
tables: $(BUILD)/table_generator
	mkdir -p $(TABLES)
	$(BUILD)/table_generator --settings $(SETTINGS) --output $(TABLES)

$(CHECK_TABLES)/weight.mem: $(BUILD)/table_generator $(SETTINGS)
	mkdir -p $(CHECK_TABLES)
	$(BUILD)/table_generator --settings $(SETTINGS) --output $(CHECK_TABLES)

test: all $(CHECK_TABLES)/weight.mem
	$(BUILD)/tsf_selfcheck --bin $(BUILD) --tables $(CHECK_TABLES) --work $(BUILD)/selfcheck \
	    --repo $(REPO) --settings $(SETTINGS)

# efficiency study, 200,000 tracks per row, outside CI
EFFICIENCY = $(BUILD)/tsf_efficiency --weight $(CHECK_TABLES)/weight.mem \
             --calibration $(CHECK_TABLES)/calibration.mem --tracks 200000 --seed 1
efficiency: all $(CHECK_TABLES)/weight.mem
	$(EFFICIENCY) --image stereo --target 0.98
	$(EFFICIENCY) --image stereo --drop 0.05 --target 0.95
	$(EFFICIENCY) --image axial --target 0.98
	$(EFFICIENCY) --image axial --drop 0.05 --target 0.95
	$(EFFICIENCY) --image stereo --extra-groups 2 --target 0.98
	$(EFFICIENCY) --image stereo --extra-groups 2 --drop 0.05 --target 0.95

# later change, 36 groups per stereo superlayer, 1,000,000 tracks per row.
# The tables are the same as above, because the generator trains one pivot
# group in a strip of its own and takes no board geometry.
LATER = $(BUILD)/tsf_efficiency --weight $(CHECK_TABLES)/weight.mem \
        --calibration $(CHECK_TABLES)/calibration.mem --tracks 1000000 \
        --image stereo --extra-groups 2 --by-supercell 1
efficiency-later: all $(CHECK_TABLES)/weight.mem
	sha256sum $(CHECK_TABLES)/weight.mem $(CHECK_TABLES)/calibration.mem
	$(LATER) --seed 10 --target 0.98
	$(LATER) --seed 11 --drop 0.05 --target 0.95
	$(LATER) --seed 12 --background 0.002
	$(LATER) --seed 13 --dead 0.01

clean:
	rm -rf $(BUILD)
