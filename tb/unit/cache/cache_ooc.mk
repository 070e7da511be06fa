# out-of-context timing and smoke run of the tile cache
CACHE_OOC_RTL := rtl/common/hmd_pkg.sv rtl/warp/hmd_warp_pkg.sv rtl/cache/hmd_cache_pkg.sv \
                 rtl/common/hmd_tmr_reg.sv rtl/common/hmd_reset_sync.sv rtl/common/hmd_sync2_tmr.sv \
                 rtl/common/hmd_async_fifo.sv rtl/common/hmd_dpram.sv rtl/common/hmd_tdpram.sv \
                 rtl/common/hmd_secded_enc.sv rtl/common/hmd_secded_dec.sv rtl/cache/hmd_cache_tile_fifo.sv \
                 rtl/cache/hmd_cache_fill.sv rtl/cache/hmd_cache_layer.sv rtl/cache/hmd_tile_cache.sv
CACHE_OOC_OUT := $(BUILD)/cache

# Out-of-context timing of the unit: clk_warp at 120 MHz and clk_mem at 160 MHz, two seeds side by side.
CACHE_SEEDS := 1 2

.PHONY: cache-ooc cache-synth cache-smoke

cache-synth: $(CACHE_OOC_OUT)/ooc/hmd_tile_cache.json

$(CACHE_OOC_OUT)/ooc/hmd_tile_cache.json: $(CACHE_OOC_RTL)
	@mkdir -p $(CACHE_OOC_OUT)/ooc
	TMPDIR=/tmp yosys -q -l $(CACHE_OOC_OUT)/ooc/synth.log -p "read_slang $(CACHE_OOC_RTL) --top hmd_tile_cache; \
	  synth_ecp5 -nowidelut -top hmd_tile_cache -json $@.tmp; \
	  tee -q -o $(CACHE_OOC_OUT)/ooc/stat.txt stat" && mv $@.tmp $@

cache-ooc: $(CACHE_OOC_OUT)/ooc/hmd_tile_cache.json
	$(foreach s,$(CACHE_SEEDS),(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $< --pre-pack tb/unit/cache/cache_clocks.py --placer static \
	  --seed $(s) --report $(CACHE_OOC_OUT)/ooc/report$(s).json --detailed-timing-report \
	  -l $(CACHE_OOC_OUT)/ooc/pnr$(s).log -q; true) &) wait
	$(PYTHON) tb/unit/cache/check_fmax.py $(foreach s,$(CACHE_SEEDS),$(CACHE_OOC_OUT)/ooc/pnr$(s).log)

# Development smoke run: both eyes, all three layers, fills from an SDRAM stand-in.
$(CACHE_OOC_OUT)/smoke/tb_cache_smoke: $(CACHE_OOC_RTL) tb/unit/cache/tb_cache_smoke.sv
	@mkdir -p $(@D)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 3 --assert --top-module tb_cache_smoke \
	  --Mdir $(@D) -o tb_cache_smoke $(CACHE_OOC_RTL) tb/unit/cache/tb_cache_smoke.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

cache-smoke: $(CACHE_OOC_OUT)/smoke/tb_cache_smoke
	timeout 600 $< > $(CACHE_OOC_OUT)/smoke/run.log 2>&1; tail -5 $(CACHE_OOC_OUT)/smoke/run.log; \
	  grep -q '^PASS' $(CACHE_OOC_OUT)/smoke/run.log
