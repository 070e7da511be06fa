# rules of the tile cache unit testbench
CACHE_OUT   := $(BUILD)/cache
CACHE_CASES := $(sort $(wildcard tests/cases/protocol/*.txt))
CACHE_RTL   := rtl/common/hmd_pkg.sv rtl/warp/hmd_warp_pkg.sv rtl/common/hmd_tmr_reg.sv \
               rtl/common/hmd_reset_sync.sv rtl/common/hmd_sync2_tmr.sv rtl/common/hmd_async_fifo.sv \
               rtl/common/hmd_dpram.sv rtl/common/hmd_secded_enc.sv rtl/common/hmd_secded_dec.sv \
               rtl/cache/hmd_cache_fill.sv rtl/cache/hmd_cache_layer.sv rtl/cache/hmd_tile_cache.sv
CACHE_WAYS  := 4 2

.PHONY: cache-test

$(CACHE_OUT)/ways%/tb_cache: $(CACHE_RTL) tb/unit/cache/tb_cache.sv
	@mkdir -p $(@D)
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_cache \
	  -GWAYS=$* --Mdir $(@D) -o tb_cache $(CACHE_RTL) tb/unit/cache/tb_cache.sv > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Each case runs on the build with the WAYS it names, 4 when it names none.
cache-test: $(foreach w,$(CACHE_WAYS),$(CACHE_OUT)/ways$(w)/tb_cache)
	@pass=0; fail=0; \
	for c in $(CACHE_CASES); do \
	  w=$$(awk '$$1 == "param" && $$2 == "WAYS" {print $$3}' $$c); w=$${w:-4}; \
	  name=$$(basename $$c .txt); \
	  if timeout 600 $(CACHE_OUT)/ways$$w/tb_cache +trace=$$c > $(CACHE_OUT)/$$name.log 2>&1 \
	     && grep -q '^PASS' $(CACHE_OUT)/$$name.log; then \
	    pass=$$((pass + 1)); grep '^PASS' $(CACHE_OUT)/$$name.log; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$name (see $(CACHE_OUT)/$$name.log)"; grep -m3 'FAIL' $(CACHE_OUT)/$$name.log; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0 && test $$pass -gt 0
