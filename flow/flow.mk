# Lint, synthesis, place and route, packing and the full-size runs
TOP      ?= hmd_top
RTL_PKG  := rtl/common/hmd_pkg.sv $(sort $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL_SRC  := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv) $(wildcard rtl/*/*.v)))
PRIM_SRC := $(sort $(wildcard tb/primitives/*.sv) $(wildcard tb/primitives/*.v))
LPF      := constraints/hmd_top.lpf
SYN      := $(BUILD)/synth
PNR      := $(BUILD)/pnr
SEED     ?= 1
SEEDS    ?= 1 2 3 4
NEXTPNR  := nextpnr-ecp5 --85k --package CABGA381 --speed 8
STAGE    := scripts/stage.sh

.PHONY: lint synth pack pnr bit full ooc

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --timing -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
	  $(PRIM_SRC) $(filter-out rtl/io/ecp5_io_cells.v,$(RTL_SRC)) --top-module $(TOP) \
	  > $(BUILD)/lint.log 2>&1; echo $$? > $(BUILD)/lint.rc
	$(PYTHON) scripts/check_lint.py $(BUILD)/lint.log $(BUILD)/lint.rc

synth:
	@mkdir -p $(SYN)
	printf '%s\n' $(RTL_SRC) > $(SYN)/files.f
	$(STAGE) $(SYN)/synth flow/synth.tcl flow/units.csv $(RTL_SRC) -- \
	  env TOP=$(TOP) OUT=$(SYN) FILELIST=$(SYN)/files.f TMPDIR=/tmp yosys -q -l $(SYN)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/check_tmr.py $(SYN)/$(TOP).json
	$(PYTHON) scripts/unit_table.py $(SYN)/stat.txt flow/units.csv flow/unit_budget.csv $(TOP) $(SYN)/units.rst

# CI packs the synthesized design for the device without placing it.
pack: synth
	$(NEXTPNR) --json $(SYN)/$(TOP).json --lpf $(LPF) --pack-only -l $(SYN)/pack.log -q
	$(PYTHON) scripts/check_pins.py $(LPF)

# The three copies of every triplicated flop go to three boxes beside their unit (doc/floorplan.rst).
REGIONS  ?= 1
# No router has finished the full design. Router2 with its alternate weights came lowest (about
# 7,000 overused wires), where the default weights turned back up from about 10,600.
ROUTER   ?= router2-alt

pnr: synth
	@mkdir -p $(PNR)/seed$(SEED)
	$(STAGE) $(PNR)/seed$(SEED)/pnr $(SYN)/$(TOP).json $(SYN)/units.txt $(LPF) flow/flow.mk flow/pnr.sh \
	  flow/regions.py -- flow/pnr.sh $(SYN) $(PNR)/seed$(SEED) $(SEED) $(REGIONS) $(LPF) $(TOP) $(ROUTER) \
	  || true
	$(if $(filter 1,$(REGIONS)),$(PYTHON) scripts/check_regions.py $(SYN)/$(TOP).json $(PNR)/seed$(SEED)/routed.json \
	  $(PNR)/seed$(SEED)/regions.json --timing $(PNR)/seed$(SEED)/report.json; status=$$?;) \
	$(PYTHON) scripts/check_timing.py $(PNR)/seed$(SEED)/report.json flow/clocks.csv $(PNR)/seed$(SEED)/pnr.log \
	  && exit $${status:-0}

bit: pnr
	ecppack --compress $(PNR)/seed$(SEED)/$(TOP).config $(PNR)/seed$(SEED)/$(TOP).bit

# Full-size runs: the committed seed and three others side by side.
full: synth
	$(foreach s,$(SEEDS),($(MAKE) --no-print-directory pnr SEED=$(s) > $(BUILD)/full-seed$(s).log 2>&1; echo $$? > $(BUILD)/full-seed$(s).rc) &) wait
	$(PYTHON) scripts/full_report.py $(PNR) flow/clocks.csv $(SEEDS)

# Out-of-context timing of one unit: make ooc TOP=<module> FREQ=<MHz> SEED=<n>
# Each seed has its own folder, so two seeds can run side by side.
OOC      = $(BUILD)/ooc/$(TOP)/seed$(SEED)

ooc:
	@mkdir -p $(OOC)
	printf '%s\n' $(RTL_SRC) > $(OOC)/files.f
	env TOP=$(TOP) OUT=$(OOC) FILELIST=$(OOC)/files.f TMPDIR=/tmp \
	  yosys -q -l $(OOC)/synth.log -c flow/synth.tcl
	$(NEXTPNR) --json $(OOC)/$(TOP).json --out-of-context --freq $(FREQ) --placer static --seed $(SEED) \
	  --report $(OOC)/report.json -l $(OOC)/pnr.log -q || true
	$(PYTHON) scripts/check_timing.py $(OOC)/report.json

# The flow's own checks, each shown failing on a bad input and passing on a good one.
.PHONY: flow-selftest
flow-selftest:
	@mkdir -p $(BUILD)/flow-selftest
	$(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_clean.log
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_clk_mem_fails.json flow/clocks.csv
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_hold_fails.log
	! $(PYTHON) scripts/check_timing.py $(BUILD)/flow-selftest/missing.json flow/clocks.csv
	TMPDIR=/tmp yosys -q -p "read_slang tests/cases/flow/merged_tmr.sv --top merged_tmr; synth_ecp5 -nowidelut -top merged_tmr -json $(BUILD)/flow-selftest/merged.json"
	! $(PYTHON) scripts/check_tmr.py $(BUILD)/flow-selftest/merged.json
	TMPDIR=/tmp yosys -q -p "read_slang rtl/common/hmd_tmr_reg.sv --top hmd_tmr_reg -G W=4; synth_ecp5 -nowidelut -top hmd_tmr_reg -json $(BUILD)/flow-selftest/kept.json"
	$(PYTHON) scripts/check_tmr.py $(BUILD)/flow-selftest/kept.json
	printf '%%Error: bad\n' > $(BUILD)/flow-selftest/lint.log; echo 1 > $(BUILD)/flow-selftest/lint.rc
	! $(PYTHON) scripts/check_lint.py $(BUILD)/flow-selftest/lint.log $(BUILD)/flow-selftest/lint.rc
	TMPDIR=/tmp yosys -q -p "read_slang rtl/common/hmd_reset_sync.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_sync2_tmr.sv tests/cases/regions/tmr_block.sv --top tmr_block; synth_ecp5 -nowidelut -top tmr_block -json $(BUILD)/flow-selftest/block.json"
	env HMD_UNITS=tests/cases/regions/units.txt HMD_REGIONS_OUT=$(BUILD)/flow-selftest/boxes.json \
	  $(NEXTPNR) --json $(BUILD)/flow-selftest/block.json --out-of-context --placer static --seed 1 \
	  --pre-place flow/regions.py --pre-route tests/cases/regions/displace.py \
	  --write $(BUILD)/flow-selftest/block_regions.json -l $(BUILD)/flow-selftest/block_regions.log -q \
	  > $(BUILD)/flow-selftest/block_regions.out
	grep -q "regions: [1-9][0-9]* copies moved into their boxes after placement" $(BUILD)/flow-selftest/block_regions.out
	$(PYTHON) scripts/check_regions.py $(BUILD)/flow-selftest/block.json $(BUILD)/flow-selftest/block_regions.json \
	  $(BUILD)/flow-selftest/boxes.json
	$(NEXTPNR) --json $(BUILD)/flow-selftest/block.json --out-of-context --placer static --seed 1 \
	  --pre-route tests/cases/regions/no_boxes.py \
	  --write $(BUILD)/flow-selftest/block_free.json -l $(BUILD)/flow-selftest/block_free.log -q
	! $(PYTHON) scripts/check_regions.py $(BUILD)/flow-selftest/block.json $(BUILD)/flow-selftest/block_free.json \
	  $(BUILD)/flow-selftest/boxes.json > $(BUILD)/flow-selftest/block_free.txt
	grep -q "(copy [abc]) at .* lies outside box" $(BUILD)/flow-selftest/block_free.txt
	! $(PYTHON) scripts/check_regions.py $(BUILD)/flow-selftest/block.json $(BUILD)/flow-selftest/block_regions.json \
	  tests/cases/regions/touching.json > $(BUILD)/flow-selftest/block_touching.txt
	grep -q "register count_reg.copy: boxes a and b are 0 tiles apart" $(BUILD)/flow-selftest/block_touching.txt
	! $(PYTHON) scripts/check_regions.py $(BUILD)/flow-selftest/block.json $(BUILD)/flow-selftest/block_regions.json \
	  $(BUILD)/flow-selftest/missing.json
	TMPDIR=/tmp yosys -q -p "read_slang rtl/common/hmd_reset_sync.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_sync2_tmr.sv tests/cases/regions/tmr_block.sv tests/cases/regions/tmr_crowd.sv --top tmr_crowd; synth_ecp5 -nowidelut -top tmr_crowd -json $(BUILD)/flow-selftest/crowd.json"
	env HMD_UNITS=tests/cases/regions/crowd_units.txt HMD_REGIONS_OUT=$(BUILD)/flow-selftest/crowd_boxes.json \
	  $(NEXTPNR) --json $(BUILD)/flow-selftest/crowd.json --out-of-context --placer static --seed 1 \
	  --pre-place flow/regions.py --pre-route tests/cases/regions/swap_only.py \
	  --write $(BUILD)/flow-selftest/crowd_swapped.json -l $(BUILD)/flow-selftest/crowd_swapped.log -q \
	  > $(BUILD)/flow-selftest/crowd_swapped.out
	grep -q "copies moved into their boxes after placement, .* [1-9][0-9]* by a swap with other logic" \
	  $(BUILD)/flow-selftest/crowd_swapped.out
