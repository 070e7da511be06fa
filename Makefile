# Top-level targets. Each area keeps its rules in its own fragment.
BUILD ?= build
PYTHON ?= python3
export BUILD PYTHON

.PHONY: all test lint sim synth pnr bit full model model-test
all: test

include model/model.mk
include optics/optics.mk
include perf/perf.mk
include formal/formal.mk
include tb/tb.mk
include flow/flow.mk
include tb/unit/common/common.mk

test: lint model-test sim synth bit
