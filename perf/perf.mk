# rules of perf
PERF_DIR := $(BUILD)/perf
PERF_BIN := $(PERF_DIR)/perf
PERF_CASES := $(PERF_DIR)/cases
PERF_CXX ?= g++
PERF_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
PERF_SRC := perf/main.cpp perf/sim.cpp perf/sdram.cpp perf/geometry.cpp
PERF_HDR := perf/model.h perf/sim.h perf/sdram.h

# Sizes of the specification: band rows, one store per layer, tag bypass,
# and the slowest miss engine that holds (clocks a miss, a conflict miss)
PERF_SIZES := --rows 8,8,4 --copies 1,1,1 --engine 2,3 --queue 256
PERF_RUNS := level steep turn nod tilt tilt-back
PERF_OPTICS := $(patsubst %/meshes.txt,%,$(wildcard tests/cases/optics/*/meshes.txt))

.PHONY: perf perf-test

$(PERF_BIN): $(PERF_SRC) $(PERF_HDR)
	@mkdir -p $(PERF_DIR)
	$(PERF_CXX) $(PERF_CXXFLAGS) -o $@ $(PERF_SRC)

$(PERF_DIR)/perf_cases: perf/cases.cpp
	@mkdir -p $(PERF_DIR)
	$(PERF_CXX) $(PERF_CXXFLAGS) -o $@ perf/cases.cpp

$(PERF_CASES)/.done: $(PERF_DIR)/perf_cases
	$(PERF_DIR)/perf_cases $(PERF_CASES)
	touch $@

# FULL-SIZE RUNS
perf: $(PERF_BIN) $(PERF_CASES)/.done
	for c in $(PERF_RUNS); do \
	  $(PERF_BIN) --case $(PERF_CASES)/$$c --frames 3 $(PERF_SIZES) \
	    --report $(PERF_DIR)/full-$$c.txt > /dev/null || exit 1; \
	done
	for d in $(PERF_OPTICS); do \
	  $(PERF_BIN) --case $$d --frames 3 $(PERF_SIZES) \
	    --report $(PERF_DIR)/full-optics-$$(basename $$d).txt > /dev/null || exit 1; \
	  $(PERF_BIN) --case $$d --roll 30 --frames 3 $(PERF_SIZES) \
	    --report $(PERF_DIR)/full-optics-$$(basename $$d)-roll.txt > /dev/null || exit 1; \
	done
	$(PYTHON) perf/check_report.py $(foreach r,$(PERF_RUNS),pass $(PERF_DIR)/full-$(r).txt) \
	  $(foreach d,$(PERF_OPTICS),pass $(PERF_DIR)/full-optics-$(notdir $(d)).txt \
	  pass $(PERF_DIR)/full-optics-$(notdir $(d))-roll.txt)

# REGRESSION
# A short run of the turn must be clean, and the checker must reject a scene
# band of four rows and a report cut short.
PERF_SHORT := --case $(PERF_CASES)/turn --frames 1 --lines 360:391

perf-test: $(PERF_BIN) $(PERF_CASES)/.done
	$(PERF_BIN) $(PERF_SHORT) $(PERF_SIZES) --report $(PERF_DIR)/test.txt > /dev/null
	$(PERF_BIN) $(PERF_SHORT) $(PERF_SIZES) --rows 4,8,4 \
	  --report $(PERF_DIR)/test-small.txt > /dev/null
	sed '/== queue ==/,$$d' $(PERF_DIR)/test.txt > $(PERF_DIR)/test-cut.txt
	$(PYTHON) perf/check_report.py pass $(PERF_DIR)/test.txt \
	  fail $(PERF_DIR)/test-small.txt fail $(PERF_DIR)/test-cut.txt
