# out-of-context timing of the tile cache
# Out-of-context timing of the unit: clk_warp at 120 MHz and clk_mem at 160 MHz, two seeds side by side.
CACHE_SEEDS := 1 2

.PHONY: cache-ooc

cache-ooc: $(CACHE_RTL)
	@mkdir -p $(CACHE_OUT)/ooc
	TMPDIR=/tmp yosys -q -l $(CACHE_OUT)/ooc/synth.log -p "read_slang $(CACHE_RTL) --top hmd_tile_cache; \
	  synth_ecp5 -nowidelut -top hmd_tile_cache -json $(CACHE_OUT)/ooc/hmd_tile_cache.json; \
	  tee -q -o $(CACHE_OUT)/ooc/stat.txt stat"
	$(foreach s,$(CACHE_SEEDS),(nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
	  --json $(CACHE_OUT)/ooc/hmd_tile_cache.json --pre-pack tb/unit/cache/cache_clocks.py --placer static \
	  --seed $(s) --report $(CACHE_OUT)/ooc/report$(s).json --detailed-timing-report -l $(CACHE_OUT)/ooc/pnr$(s).log -q; true) &) wait
	$(PYTHON) tb/unit/cache/check_fmax.py $(foreach s,$(CACHE_SEEDS),$(CACHE_OUT)/ooc/pnr$(s).log)
