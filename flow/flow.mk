# Lint, synthesis, place and route, packing and the full-size runs
TOP      ?= hmd_top
RTL_PKG  := rtl/common/hmd_pkg.sv $(sort $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/*/*_pkg.sv)))
RTL_SRC  := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*/*.sv) $(wildcard rtl/*/*.v)))
PRIM_SRC := $(sort $(wildcard tb/primitives/*.sv) $(wildcard tb/primitives/*.v))
LPF      := constraints/hmd_top.lpf
SYN      := $(BUILD)/synth
PNR      := $(BUILD)/pnr
COMMITTED_SEED := 1
SEED     ?= $(COMMITTED_SEED)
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

# The first flop behind each of these pins must be its I/O cell flop, so that the sampling point
# does not move with placement.
SAMPLED_INPUTS := sen_data sen_hsync_n sen_vsync_n sen_de sym_data sym_hsync_n sym_vsync_n sym_de sda_dq sdb_dq

# CI packs the synthesized design for the device without placing it.
pack: synth
	$(NEXTPNR) --json $(SYN)/$(TOP).json --lpf $(LPF) --pack-only --write $(SYN)/packed.json -l $(SYN)/pack.log -q
	$(PYTHON) scripts/check_pins.py $(LPF)
	$(PYTHON) scripts/check_input_regs.py $(SYN)/packed.json $(SAMPLED_INPUTS)

# The three copies of every triplicated flop go to three boxes beside their unit (doc/floorplan.rst).
REGIONS  ?= 1
# No router has finished the full design. Router2 with its alternate weights came lowest (about
# 7,000 overused wires), where the default weights turned back up from about 10,600.
ROUTER   ?= router2-alt

# Wall-clock limit of each seed's nextpnr as timeout(1) takes it (10h, 90m); 0 sets none.
PNR_TIMEOUT ?= 0
SEED_DIR  = $(PNR)/seed$(SEED)
SEED_RESULTS := nextpnr.rc timing.txt regions.txt

# Each check of a seed writes its output and exit status into the seed folder, and
# scripts/full_report.py decides from them (folder, synthesized netlist, report timing the copies).
define seed_checks
	$(PYTHON) scripts/check_regions.py $2 $1/routed.json $1/regions.json --timing $3 > $1/regions.txt 2>&1; \
	  echo "exit status $$?" >> $1/regions.txt
	$(PYTHON) scripts/check_timing.py $1/report.json flow/clocks.csv $1/pnr.log > $1/timing.txt 2>&1; \
	  echo "exit status $$?" >> $1/timing.txt
endef

pnr: synth
	@mkdir -p $(SEED_DIR)
	rm -f $(addprefix $(SEED_DIR)/,$(SEED_RESULTS))
	$(STAGE) $(SEED_DIR)/pnr $(SYN)/$(TOP).json $(SYN)/units.txt $(LPF) flow/flow.mk flow/pnr.sh flow/regions.py -- \
	  flow/pnr.sh $(SYN) $(SEED_DIR) $(SEED) $(REGIONS) $(LPF) $(TOP) $(ROUTER) $(PNR_TIMEOUT); \
	  echo $$? > $(SEED_DIR)/nextpnr.rc
	$(call seed_checks,$(SEED_DIR),$(SYN)/$(TOP).json,$(SEED_DIR)/report.json)
	$(PYTHON) scripts/full_report.py $(PNR) $(SEED)

bit: pnr
	ecppack --compress $(PNR)/seed$(SEED)/$(TOP).config $(PNR)/seed$(SEED)/$(TOP).bit

# Full-size runs: the committed seed and three others side by side. The committed seed and at
# least one other must pass every check of make pnr.
full: synth
	@mkdir -p $(PNR)
	$(foreach s,$(SEEDS),(rm -f $(PNR)/full-seed$(s).rc $(addprefix $(PNR)/seed$(s)/,$(SEED_RESULTS)); \
	  $(MAKE) --no-print-directory pnr SEED=$(s) > $(PNR)/full-seed$(s).log 2>&1; echo $$? > $(PNR)/full-seed$(s).rc) &) wait
	$(PYTHON) scripts/full_report.py $(PNR) --committed $(COMMITTED_SEED) $(SEEDS)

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
FULL_TEST := $(BUILD)/flow-selftest/full

# fixture_seed(folder, report, log, placed block): a seed folder checked as make pnr checks one
define fixture_seed
	mkdir -p $1
	cp tests/cases/flow/$2 $1/report.json
	cp tests/cases/flow/$3 $1/pnr.log
	cp $(BUILD)/flow-selftest/$4 $1/routed.json
	cp $(BUILD)/flow-selftest/boxes.json $1/regions.json
	echo 0 > $1/nextpnr.rc
	echo 0 > $(dir $1)full-$(notdir $1).rc
	$(call seed_checks,$1,$(BUILD)/flow-selftest/block.json,$(BUILD)/flow-selftest/block_report.json)
endef

.PHONY: flow-selftest
flow-selftest:
	@mkdir -p $(BUILD)/flow-selftest
	$(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_clean.log
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_clk_mem_fails.json flow/clocks.csv
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_hold_fails.log
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_crossing_fails.log
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_crossing_fails.json flow/clocks.csv tests/cases/flow/pnr_clean.log
	! $(PYTHON) scripts/check_timing.py tests/cases/flow/report_all_pass.json flow/clocks.csv tests/cases/flow/pnr_unrouted.log
	! $(PYTHON) scripts/check_timing.py $(BUILD)/flow-selftest/missing.json flow/clocks.csv
	TMPDIR=/tmp yosys -q -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v rtl/io/ecp5_io_cells.v tests/cases/flow/input_regs.sv --top input_regs; \
	  synth_ecp5 -top input_regs -json $(BUILD)/flow-selftest/input_regs.json"
	$(NEXTPNR) --json $(BUILD)/flow-selftest/input_regs.json --lpf tests/cases/flow/input_regs.lpf --pack-only \
	  --write $(BUILD)/flow-selftest/input_regs_packed.json -l $(BUILD)/flow-selftest/input_regs.log -q
	$(PYTHON) scripts/check_input_regs.py $(BUILD)/flow-selftest/input_regs_packed.json good bidir
	! $(PYTHON) scripts/check_input_regs.py $(BUILD)/flow-selftest/input_regs_packed.json good bad bidir \
	  > $(BUILD)/flow-selftest/input_regs.txt
	grep -q "bad feeds TRELLIS_FF .* pin M, not an I/O cell input flop" $(BUILD)/flow-selftest/input_regs.txt
	! $(PYTHON) scripts/check_input_regs.py $(BUILD)/flow-selftest/input_regs_packed.json good missing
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
	  --report $(BUILD)/flow-selftest/block_report.json --detailed-timing-report \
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

	# FULL-SIZE VERDICT
	# Seed folders are made from the fixtures and the block placed above. Seed 1 of each failing
	# set differs from the clean set in one result.
	$(call fixture_seed,$(FULL_TEST)/clean/seed1,report_all_pass.json,pnr_clean.log,block_regions.json)
	$(call fixture_seed,$(FULL_TEST)/clean/seed2,report_all_pass.json,pnr_clean.log,block_regions.json)
	$(call fixture_seed,$(FULL_TEST)/clean/seed3,report_all_pass.json,pnr_clean.log,block_regions.json)
	$(call fixture_seed,$(FULL_TEST)/clean/seed4,report_all_pass.json,pnr_clean.log,block_regions.json)
	$(PYTHON) scripts/full_report.py $(FULL_TEST)/clean --committed 1 1 2 3 4 > $(FULL_TEST)/clean.txt
	grep -q "^full: PASS, the committed seed 1 and seeds 2, 3, 4 pass every check" $(FULL_TEST)/clean.txt

	rm -rf $(FULL_TEST)/hold && cp -r $(FULL_TEST)/clean $(FULL_TEST)/hold
	$(call fixture_seed,$(FULL_TEST)/hold/seed1,report_all_pass.json,pnr_hold_fails.log,block_regions.json)
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/hold --committed 1 1 2 3 4 > $(FULL_TEST)/hold.txt
	grep -q "^seed 1 (committed): FAIL: timing: hold FAIL" $(FULL_TEST)/hold.txt

	rm -rf $(FULL_TEST)/crossing && cp -r $(FULL_TEST)/clean $(FULL_TEST)/crossing
	$(call fixture_seed,$(FULL_TEST)/crossing/seed1,report_all_pass.json,pnr_crossing_fails.log,block_regions.json)
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/crossing --committed 1 1 2 3 4 > $(FULL_TEST)/crossing.txt
	grep -q "^seed 1 (committed): FAIL: timing: crossings FAIL" $(FULL_TEST)/crossing.txt

	rm -rf $(FULL_TEST)/regions && cp -r $(FULL_TEST)/clean $(FULL_TEST)/regions
	$(call fixture_seed,$(FULL_TEST)/regions/seed1,report_all_pass.json,pnr_clean.log,block_free.json)
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/regions --committed 1 1 2 3 4 > $(FULL_TEST)/regions.txt
	grep -q "^seed 1 (committed): FAIL: regions: FAIL" $(FULL_TEST)/regions.txt

	rm -rf $(FULL_TEST)/missing && cp -r $(FULL_TEST)/clean $(FULL_TEST)/missing
	rm $(FULL_TEST)/missing/seed1/timing.txt $(FULL_TEST)/missing/full-seed1.rc
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/missing --committed 1 1 2 3 4 > $(FULL_TEST)/missing.txt
	grep -q "^seed 1 (committed): FAIL: no timing result; no make result" $(FULL_TEST)/missing.txt

	rm -rf $(FULL_TEST)/stopped && cp -r $(FULL_TEST)/clean $(FULL_TEST)/stopped
	$(call fixture_seed,$(FULL_TEST)/stopped/seed1,report_all_pass.json,pnr_unrouted.log,block_regions.json)
	rm $(FULL_TEST)/stopped/seed1/report.json && echo 124 > $(FULL_TEST)/stopped/seed1/nextpnr.rc
	$(call seed_checks,$(FULL_TEST)/stopped/seed1,$(BUILD)/flow-selftest/block.json,$(BUILD)/flow-selftest/block_report.json)
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/stopped --committed 1 1 2 3 4 > $(FULL_TEST)/stopped.txt
	grep -q "^seed 1 (committed): FAIL: nextpnr stopped at its time limit, routing not finished" $(FULL_TEST)/stopped.txt
	grep -q "^| clk_mem | 131.20 (placed) | 144.01 |" $(FULL_TEST)/stopped.txt

	rm -rf $(FULL_TEST)/alone && cp -r $(FULL_TEST)/clean $(FULL_TEST)/alone
	$(call fixture_seed,$(FULL_TEST)/alone/seed2,report_crossing_fails.json,pnr_clean.log,block_regions.json)
	$(call fixture_seed,$(FULL_TEST)/alone/seed3,report_crossing_fails.json,pnr_clean.log,block_regions.json)
	$(call fixture_seed,$(FULL_TEST)/alone/seed4,report_crossing_fails.json,pnr_clean.log,block_regions.json)
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/alone --committed 1 1 2 3 4 > $(FULL_TEST)/alone.txt
	grep -q "^full: FAIL, no other seed passed" $(FULL_TEST)/alone.txt
	! $(PYTHON) scripts/full_report.py $(FULL_TEST)/clean --committed 1 1 2 3 > $(FULL_TEST)/three.txt
	grep -q "^full: FAIL, 3 seeds run, four are needed" $(FULL_TEST)/three.txt
