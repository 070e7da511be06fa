# Clock-domain crossings of the synthesized netlist against doc/clocks.rst
CROSSINGS_CASES := tests/cases/crossings
CROSSINGS_OUT   := $(BUILD)/crossings-selftest
CROSSINGS_RTL   := rtl/common/hmd_sync2.sv rtl/common/hmd_sync2_tmr.sv rtl/common/hmd_reset_sync.sv \
                   rtl/common/hmd_tmr_reg.sv rtl/common/hmd_async_fifo.sv rtl/common/hmd_dpram.sv \
                   rtl/warp/hmd_warp_mult.sv
CROSSINGS_CHECK := $(PYTHON) scripts/check_crossings.py --clocks flow/clocks.csv --doc doc/clocks.rst

.PHONY: crossings crossings-selftest

crossings: synth
	$(CROSSINGS_CHECK) --allow flow/crossings.csv $(BUILD)/synth/$(TOP).json

# Each case is synthesized alone. The clean one must pass and every other must fail for its cause.
crossings-selftest:
	@mkdir -p $(CROSSINGS_OUT)
	for name in clean unsynchronized mult_unsynchronized tmr_one_chain logic_before_sync one_chain held_without_flag \
	    live_beside_held unknown_clock; do \
	  TMPDIR=/tmp yosys -q -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(CROSSINGS_RTL) \
	    $(CROSSINGS_CASES)/clocks.sv $(CROSSINGS_CASES)/$$name.sv --top crossings_$$name; \
	    synth_ecp5 -nowidelut -top crossings_$$name -json $(CROSSINGS_OUT)/$$name.json" || exit 1; \
	done
	$(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/clean.json
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/unsynchronized.json \
	  > $(CROSSINGS_OUT)/unsynchronized.txt
	grep -q "^crossings: no synchronizer: clk_mem -> clk_warp: q\[" $(CROSSINGS_OUT)/unsynchronized.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/mult_unsynchronized.json \
	  > $(CROSSINGS_OUT)/mult_unsynchronized.txt
	grep -q "^crossings: no synchronizer: clk_mem -> clk_warp: u_mult.u_dsp.A0 " $(CROSSINGS_OUT)/mult_unsynchronized.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/tmr_one_chain.json \
	  > $(CROSSINGS_OUT)/tmr_one_chain.txt
	grep -q "^crossings: TMR value into one chain: clk_mem -> clk_warp: u_sync.meta\[" $(CROSSINGS_OUT)/tmr_one_chain.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/logic_before_sync.json \
	  > $(CROSSINGS_OUT)/logic_before_sync.txt
	grep -q "^crossings: [2-9] levels of logic before the first flop: clk_mem -> clk_warp: u_sync.meta_[abc]" \
	  $(CROSSINGS_OUT)/logic_before_sync.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/one_chain.json \
	  > $(CROSSINGS_OUT)/one_chain.txt
	grep -q "^crossings: one chain where doc/clocks.rst names no single-chain level: clk_mem -> clk_warp: u_sync.meta" \
	  $(CROSSINGS_OUT)/one_chain.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/held_without_flag.json \
	  > $(CROSSINGS_OUT)/held_without_flag.txt
	grep -q "^crossings: held data not sampled behind a synchronized flag: clk_mem -> clk_warp: held_warp\[" \
	  $(CROSSINGS_OUT)/held_without_flag.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/live_beside_held.json \
	  > $(CROSSINGS_OUT)/live_beside_held.txt
	grep -q "^crossings: 9 failures" $(CROSSINGS_OUT)/live_beside_held.txt
	grep -q "^crossings: no synchronizer: clk_mem -> clk_warp: u_state.copy_a\[2\] " $(CROSSINGS_OUT)/live_beside_held.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/unknown_clock.json \
	  > $(CROSSINGS_OUT)/unknown_clock.txt
	grep -q "^crossings: clock not traced to a source of flow/clocks.csv: spare_clk" $(CROSSINGS_OUT)/unknown_clock.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow_uncited.csv $(CROSSINGS_OUT)/clean.json \
	  > $(CROSSINGS_OUT)/allow_uncited.txt 2>&1
	grep -q "no row of kind held data with signal 'pixel color of the last line'" $(CROSSINGS_OUT)/allow_uncited.txt
	! $(CROSSINGS_CHECK) --allow $(CROSSINGS_CASES)/allow.csv $(CROSSINGS_OUT)/missing.json
