# rules of the tile cache unit testbench
CACHE_OUT    := $(BUILD)/cache
CACHE_KNOWN  := tests/cases/protocol/known_misses.txt
CACHE_CASES  := $(filter-out $(CACHE_KNOWN),$(sort $(wildcard tests/cases/protocol/*.txt)))
CACHE_NAMES  := $(basename $(notdir $(CACHE_CASES)))
CACHE_OWN    := $(sort $(wildcard rtl/cache/*.sv))
CACHE_RTL    := rtl/common/hmd_pkg.sv rtl/warp/hmd_warp_pkg.sv \
                $(filter-out rtl/common/hmd_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                $(filter %_pkg.sv,$(CACHE_OWN)) $(filter-out %_pkg.sv,$(CACHE_OWN))
CACHE_VFLAGS := --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_cache
CACHE_TB     := tb/unit/cache/tb_cache.sv

.PHONY: cache-test cache-mutants

$(CACHE_OUT)/obj/tb_cache: $(CACHE_RTL) $(CACHE_TB)
	@mkdir -p $(@D)
	verilator $(CACHE_VFLAGS) -j 2 --Mdir $(@D) -o tb_cache $(CACHE_RTL) $(CACHE_TB) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# One log a case, so the cases run side by side under make -j.
$(CACHE_OUT)/case/%.log: tests/cases/protocol/%.txt $(CACHE_OUT)/obj/tb_cache
	@mkdir -p $(@D)
	@timeout 300 $(CACHE_OUT)/obj/tb_cache +trace=$< > $@.run 2>&1; echo "exit $$?" >> $@.run; mv $@.run $@

# A case passes with a PASS line and exit 0. A case listed in known_misses.txt must fail, and is reported
# with its reason.
cache-test: $(addprefix $(CACHE_OUT)/case/,$(addsuffix .log,$(CACHE_NAMES)))
	@pass=0; fail=0; known=0; \
	for name in $(CACHE_NAMES); do \
	  log=$(CACHE_OUT)/case/$$name.log; \
	  reason=$$(awk -v c=$$name '$$1 == c {$$1 = ""; print substr($$0, 2)}' $(CACHE_KNOWN)); \
	  if grep -q '^PASS' $$log && grep -q '^exit 0$$' $$log; then \
	    if [ -n "$$reason" ]; then fail=$$((fail + 1)); echo "FAIL $$name passes but is listed as a known miss"; \
	    else pass=$$((pass + 1)); grep '^PASS' $$log; fi; \
	  elif [ -n "$$reason" ]; then known=$$((known + 1)); echo "KNOWN MISS $$name: $$reason"; \
	    grep -m2 'FAIL' $$log | sed 's/^/  /'; \
	  else fail=$$((fail + 1)); echo "FAIL $$name (see $$log)"; grep -m3 'FAIL' $$log | sed 's/^/  /'; fi; \
	done; \
	echo "$$pass passed, $$fail failed, $$known known misses"; \
	test $$fail -eq 0 && test $$pass -gt 0

# Each mutant of tb/unit/cache/mutants.txt takes out one rule and must fail the case written for it.
# Mutants are compiled without optimisation, which builds in about a third of the time.
CACHE_MUTANTS := $(shell awk '!/^\#/ && NF {print $$1}' tb/unit/cache/mutants.txt)

$(CACHE_OUT)/mutants/%/verdict: tb/unit/cache/mutants.txt tb/unit/cache/mutate.py $(CACHE_RTL) $(CACHE_TB)
	@rm -rf $(@D); mkdir -p $(@D)/rtl
	@$(PYTHON) tb/unit/cache/mutate.py $* $(@D)/rtl > $(@D)/case || { echo "broken" > $@; exit 0; }
	@verilator $(CACHE_VFLAGS) -j 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(@D)/obj \
	  -o tb_cache $(patsubst rtl/cache/%,$(@D)/rtl/%,$(CACHE_RTL)) $(CACHE_TB) > $(@D)/build.log 2>&1 \
	  || { echo "does not build" > $@; exit 0; }
	@timeout 300 $(@D)/obj/tb_cache +trace=tests/cases/protocol/$$(cat $(@D)/case) > $(@D)/run.log 2>&1; \
	if grep -q '^PASS' $(@D)/run.log; then echo "missed: $$(cat $(@D)/case) passed" > $@; \
	elif grep -q 'FAIL' $(@D)/run.log; then echo "caught: $$(grep -m1 FAIL $(@D)/run.log)" > $@; \
	else echo "missed: $$(cat $(@D)/case) ended without a verdict" > $@; fi

cache-mutants: $(addprefix $(CACHE_OUT)/mutants/,$(addsuffix /verdict,$(CACHE_MUTANTS)))
	@caught=0; missed=0; \
	for m in $(CACHE_MUTANTS); do \
	  v=$$(cat $(CACHE_OUT)/mutants/$$m/verdict); echo "$$m $$v"; \
	  case "$$v" in caught*) caught=$$((caught + 1));; *) missed=$$((missed + 1));; esac; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0 && test $$caught -gt 0
