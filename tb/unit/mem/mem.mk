# Unit tests and out-of-context build of the memory side
MEM_COMMON := rtl/common/hmd_pkg.sv $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/common/*.sv))
MEM_RTL    := $(addprefix rtl/mem/,hmd_mem_pkg.sv hmd_sdram_ctrl.sv hmd_sdram_port.sv hmd_video_capture.sv \
                hmd_tiler.sv hmd_frame_buffers.sv hmd_layer_writer.sv hmd_mem_system.sv)
MEM_BUILD  := $(BUILD)/mem
MEM_VFLAGS := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --assert
VERILATOR ?= verilator

.PHONY: mem-test mem-test-port mem-test-model mem-test-system

mem-test: mem-test-port mem-test-model mem-test-system

mem-test-port:
	@mkdir -p $(MEM_BUILD)/port
	$(VERILATOR) $(MEM_VFLAGS) $(MEM_COMMON) $(MEM_RTL) tb/unit/mem/sdram_check_model.sv tb/unit/mem/tb_sdram_port.sv \
	  --top-module tb_sdram_port --Mdir $(MEM_BUILD)/port -o sim >$(MEM_BUILD)/port/build.log 2>&1 || (tail -30 $(MEM_BUILD)/port/build.log; exit 1)
	$(MEM_BUILD)/port/sim
	@failed=""; \
	for cut in $$(seq 0 27); do \
	  $(MEM_BUILD)/port/sim +cut=$$cut > $(MEM_BUILD)/port/cut$$cut.log 2>&1 || failed="$$failed $$cut"; \
	  grep -h -E "^cut|ERROR|violation" $(MEM_BUILD)/port/cut$$cut.log | head -4; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL mem-test-port: start cut at clocks$$failed after PRECHARGE ALL"; exit 1; fi
	@echo "PASS mem-test-port: every start cut from PRECHARGE ALL to the end of the first start"

# The model must flag a controller that is one clock short of its tRCD.
mem-test-model:
	@mkdir -p $(MEM_BUILD)/model
	$(VERILATOR) $(MEM_VFLAGS) $(MEM_COMMON) $(MEM_RTL) tb/unit/mem/sdram_check_model.sv tb/unit/mem/tb_sdram_port.sv \
	  --top-module tb_sdram_port -GMODEL_TRCD_NS=30.0 --Mdir $(MEM_BUILD)/model -o sim >$(MEM_BUILD)/model/build.log 2>&1 || (tail -30 $(MEM_BUILD)/model/build.log; exit 1)
	@if $(MEM_BUILD)/model/sim >$(MEM_BUILD)/model/run.log 2>&1; then echo "FAIL mem-test-model: short tRCD not flagged"; exit 1; fi
	@grep -q "violation.*tRCD" $(MEM_BUILD)/model/run.log || (echo "FAIL mem-test-model: no tRCD violation reported"; tail $(MEM_BUILD)/model/run.log; exit 1)
	@echo "PASS mem-test-model: short tRCD flagged"

mem-test-system:
	@mkdir -p $(MEM_BUILD)/system
	$(VERILATOR) $(MEM_VFLAGS) $(MEM_COMMON) $(MEM_RTL) tb/unit/mem/sdram_check_model.sv tb/unit/mem/tb_mem_system.sv \
	  --top-module tb_mem_system --Mdir $(MEM_BUILD)/system -o sim >$(MEM_BUILD)/system/build.log 2>&1 || (tail -30 $(MEM_BUILD)/system/build.log; exit 1)
	$(MEM_BUILD)/system/sim
	$(MEM_BUILD)/system/sim +vlines=1 +quick
	$(MEM_BUILD)/system/sim +vlines=5 +quick
	@for layer in 0 1 2; do \
	  if $(MEM_BUILD)/system/sim +vlines=1 +quick +corrupt_expect=$$layer >$(MEM_BUILD)/system/corrupt$$layer.log 2>&1; then \
	    echo "FAIL mem-test-system: spoiled expectation of layer $$layer not caught"; exit 1; fi; \
	  grep -q "ERROR part" $(MEM_BUILD)/system/corrupt$$layer.log || { echo "FAIL mem-test-system: no fill error for layer $$layer"; exit 1; }; \
	  grep -q "ERROR map" $(MEM_BUILD)/system/corrupt$$layer.log || { echo "FAIL mem-test-system: no map error for layer $$layer"; exit 1; }; \
	done
	@echo "PASS mem-test-system: spoiled expectation caught in the fills and the map of every layer"

# Out-of-context synthesis, placement and timing of hmd_mem_system at a third above each clock, outside CI
MEM_OOC  := $(MEM_BUILD)/ooc
MEM_SEED ?= 1

.PHONY: mem-ooc

mem-ooc:
	@mkdir -p $(MEM_OOC)
	printf '%s\n' $(MEM_COMMON) $(MEM_RTL) > $(MEM_OOC)/files.f
	env TOP=hmd_mem_system OUT=$(MEM_OOC) FILELIST=$(MEM_OOC)/files.f TMPDIR=/tmp \
	  yosys -q -l $(MEM_OOC)/synth.log -c flow/synth.tcl
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(MEM_OOC)/hmd_mem_system.json --out-of-context \
	  --pre-pack tb/unit/mem/mem_clocks.py --placer static --seed $(MEM_SEED) \
	  --report $(MEM_OOC)/report-seed$(MEM_SEED).json -l $(MEM_OOC)/pnr-seed$(MEM_SEED).log -q || true
	$(PYTHON) scripts/check_timing.py $(MEM_OOC)/report-seed$(MEM_SEED).json tb/unit/mem/mem_clocks.csv
