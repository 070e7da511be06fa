# Top-level targets. Each area keeps its rules in its own fragment.
BUILD ?= build
PYTHON ?= python3
export BUILD PYTHON

.PHONY: all test unit-test lint sim synth pnr bit full model model-test
all: test

include model/model.mk
include optics/optics.mk
include perf/perf.mk
include formal/formal.mk
include tb/tb.mk
include tb/fault/fault.mk
include flow/flow.mk
include flow/crossings.mk
include tb/unit/common/common.mk
include tb/unit/io/io.mk
include tb/unit/mem/mem.mk
include tb/unit/warp/warp.mk
include tb/unit/cache/cache.mk
include tb/unit/cache/cache_ooc.mk
include tb/unit/ring/ring.mk

unit-test: flow-selftest crossings-selftest common-test io-test mem-test warp-test cache-test ring-test

# CI: the test command of the README.
test: lint unit-test model-test perf-test sim pack mutants fault

# Planted faults of tests/cases/mutants/table.csv, each caught by its own check.
.PHONY: mutants
mutants:
	$(PYTHON) scripts/mutants.py run --build $(abspath $(BUILD))/mutants
