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

# Each mutant of tb/unit/cache/mutants.txt takes out one rule and must fail its case.
CACHE_MUTANTS := $(shell awk '!/^\#/ && NF {print $$1}' tb/unit/cache/mutants.txt)

.PHONY: cache-mutants

cache-mutants:
	@caught=0; missed=0; \
	for m in $(CACHE_MUTANTS); do \
	  set -- $$(awk -v m=$$m '$$1 == m {print $$2, $$3, $$4}' tb/unit/cache/mutants.txt); \
	  d=$(CACHE_OUT)/mutants/$$m; rm -rf $$d; mkdir -p $$d/rtl; cp rtl/cache/*.sv $$d/rtl/; \
	  $(PYTHON) tb/unit/cache/mutate.py $$m rtl/cache/$$1 $$d/rtl/$$1 || exit 1; \
	  verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -j 1 --top-module tb_cache -GWAYS=$$2 \
	    --Mdir $$d/obj -o tb_cache $(filter-out rtl/cache/%,$(CACHE_RTL)) $$d/rtl/hmd_cache_fill.sv \
	    $$d/rtl/hmd_cache_layer.sv $$d/rtl/hmd_tile_cache.sv tb/unit/cache/tb_cache.sv > $$d/build.log 2>&1 \
	    || { echo "FAIL $$m: does not build"; exit 1; }; \
	  timeout 600 $$d/obj/tb_cache +trace=tests/cases/protocol/$$3 > $$d/run.log 2>&1; \
	  if grep -q '^PASS' $$d/run.log; then missed=$$((missed + 1)); echo "FAIL $$m: $$3 passed"; \
	  elif grep -q 'FAIL' $$d/run.log; then caught=$$((caught + 1)); echo "caught $$m: $$(grep -m1 FAIL $$d/run.log)"; \
	  else missed=$$((missed + 1)); echo "FAIL $$m: $$3 ended without a verdict"; fi; \
	done; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0

# The tile split must stay the function of the version before it was rewritten for timing.
SPLIT_REF := 1c8c162

.PHONY: cache-split-equiv

cache-split-equiv:
	@mkdir -p $(CACHE_OUT)/split
	git show $(SPLIT_REF):rtl/cache/hmd_cache_layer.sv > $(CACHE_OUT)/split/reference.sv
	TMPDIR=/tmp $(PYTHON) tb/unit/cache/split_equiv.py $(CACHE_OUT)/split/reference.sv rtl/cache/hmd_cache_layer.sv \
	  $(CACHE_OUT)/split
