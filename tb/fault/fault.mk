# rules of fault injection, read after tb/tb.mk

FAULT_BUILD  := $(BUILD)/fault
FAULT_JOBS   ?= 4
FAULT_CFLAGS := $(filter-out -O%,$(TB_CXXFLAGS)) -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model
FAULT_CXX    := $(addprefix $(CURDIR)/,tb/fault/fault_main.cpp tb/top/reference.cpp $(TB_MODELS) $(TB_MODEL_SRC))
FAULT_DEPS   := tb/fault/fault_main.cpp tb/fault/fault.vlt tb/top/public.vlt tb/top/tb_main.cpp tb/top/reference.cpp \
                tb/top/reference.h tb/top/ports.h $(TB_MODELS) $(TB_MODEL_SRC)
FAULT_SURVEY_DEPS := tb/fault/survey.py tb/fault/classes.txt
FAULT_JSON   := verilator --json-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
# The scope table of the public targets is one constructor of about 7,000 calls, which took gcc over
# ten minutes at -O2 and runs once, so the slow files are compiled at -O0. The flags given to the
# model leave out the optimization level, because they come after OPT_SLOW and would override it.
FAULT_VERILATOR := $(subst OPT_SLOW=-O1,OPT_SLOW=-O0,$(subst -j 2 ,-j $(FAULT_JOBS) ,$(TB_VERILATOR)))
FAULT_KNOWN  := tests/cases/fault/known_misses.txt
# rd: upset targets public for reading only, the model settled after each upset (rw for a cross-check)
FAULT_ACCESS ?= rd
# Lists that aim at some of the required places only
FAULT_PARTIAL := full_reset full_mem full_warp no_parity groups held

# fault_run MODEL, LIST, SURVEY: tests/cases/fault/LIST.txt on one model, judged against the known misses
define fault_run
	@mkdir -p $(FAULT_BUILD)/run
	@echo "fault: campaign $(2)"
	@$(1) --campaign tests/cases/fault/$(2).txt --targets $(3) --out $(FAULT_BUILD)/run/$(2) --jobs $(FAULT_JOBS) \
	  > $(FAULT_BUILD)/run/$(2).log 2>&1 || true
	@sed -n '/^INJECTIONS/,/^TARGETS/p;/^COVERAGE/,$$p' $(FAULT_BUILD)/run/$(2).log
	@$(PYTHON) tb/fault/verdict.py $(FAULT_BUILD)/run/$(2).log $(2) $(FAULT_KNOWN) \
	  $(if $(filter $(2),$(FAULT_PARTIAL)),--partial)
endef

.PHONY: fault fault-full fault-bypass fault-no-parity fault-checks fault-standin fault-lists fault-survey fault-rom

# UPSET LISTS
# The CI list puts one upset in every required place of tb/fault/classes.txt, each in its own copy,
# at a drawn time, at the frame start or as a cache fill arrives, within the first configured frame
# of tests/cases/fault/early. Doubles, persistent disagreements, the queue and tag upsets of C4 and
# C5 and the failing upsets of the earlier CI list (kept.txt) follow. Every copy runs on until each
# panel has shown 6 lit lines after its upset.
FAULT_GEN := $(PYTHON) tb/fault/gen_faults.py --frames 8 --gap-us 150 --hold-us 0.5 --lines-after 6 \
             --classes tb/fault/classes.txt
FAULT_EARLY := --case tests/cases/fault/early --start-us 6590 --end-us 7000 --window-us 100 --give-up-us 500
FAULT_RESET := --case tests/cases/tb/reset --start-us 6700 --end-us 8500 --window-us 300 --give-up-us 2500
FAULT_FILL := event=fill@6600-7000
FAULT_DOUBLES := secded.mesh+secded.staging+secded.miss_request+secded.alert+secded.configuration
# C4: queue entries, half of them in the top bit of a wait number (bits 7 to 47 by 8 of the entry at
# 2933937). C5: tags flipped as eye 0 looks them up, on a word that eye 1 read within 25 us.
FAULT_QUEUE := release.queue_entry+release.queue_entry/bits=7,15,23,31,39,47
FAULT_SHARED_TAG := parity.tag/shared=25
FAULT_MEM_ALONE := tmr.*/domain=clk_mem+parity.*+secded.miss_request+secded.staging+unlisted.*
FAULT_WARP_ALONE := tmr.*/domain=clk_warp+parity.*+secded.mesh+unprotected.*+unlisted.*
# One upset in each group of the host, register and memory side state classed at 00525a6, which the
# weighted draws of the full list seldom reach.
FAULT_NEW_GROUPS := duplicated.setting+duplicated.repair+parity.host_word+parity.staged_pose+parity.line_message
FAULT_NEW_GROUPS := $(FAULT_NEW_GROUPS)+parity.tile_address+secded.host_staging+secded.alert_path+secded.staging_path
FAULT_NEW_GROUPS := $(FAULT_NEW_GROUPS)+unprotected.capture_shift+unprotected.tiler_read+unprotected.line_check
FAULT_NEW_GROUPS := $(FAULT_NEW_GROUPS)+unprotected.line_completion+unprotected.read_back+unprotected.alert_read
FAULT_NEW_GROUPS := $(FAULT_NEW_GROUPS)+unprotected.line_table+unprotected.activity

fault-lists:
	$(PYTHON) tb/fault/gen_faults.py --frames 8 --gap-us 150 --hold-us 2 --lines-after 6 $(FAULT_EARLY) --seed 17 \
	  --output tests/cases/fault/checks.txt --copy 'tmr.register/scope=TOP.hmd_top.host*:single:2:1' \
	  --copy 'tmr.register/scope=TOP.hmd_top.mem_system*:persistent:2:1' --copy 'secded.miss_request:double:2:1'
	$(PYTHON) tb/fault/make_case.py --base tests/cases/tb/base --output tests/cases/fault/early --alert-rows 2 \
	  --set frames=8 --set max_ms=12
	$(FAULT_GEN) $(FAULT_EARLY) --seed 13 --output tests/cases/fault/ci.txt \
	  --cover 'single:time,$(FAULT_FILL),event=frame@6500' \
	  --copy '$(FAULT_DOUBLES):double:5:1' --copy 'tmr.*:persistent:2:1' \
	  --copy '$(FAULT_QUEUE):single:$(FAULT_FILL):4' --copy '$(FAULT_SHARED_TAG):single:$(FAULT_FILL):3' \
	  --keep tests/cases/fault/kept.txt:2,3,4,27,35,37
	$(FAULT_GEN) $(FAULT_EARLY) --seed 14 --output tests/cases/fault/full.txt \
	  --cover 'single:time,$(FAULT_FILL),event=frame@6500' --cover 'single:$(FAULT_FILL),time' \
	  --copy 'tmr.*:single:event=latch@7000:4' --copy 'tmr.*:single:event=blank@7000:4' \
	  --copy '$(FAULT_DOUBLES):double:10:1' --copy 'tmr.*:persistent:6:1' \
	  --copy '$(FAULT_QUEUE):single:$(FAULT_FILL):8' --copy '$(FAULT_SHARED_TAG):single:$(FAULT_FILL):8' \
	  --copy 'parity.*:single:6:3' --copy 'tmr.*:single:6:3' --copy 'secded.*:single:6:3' \
	  --copy 'unprotected.*:single:10:1' --copy 'unlisted.*:single:12:1'
	$(FAULT_GEN) $(FAULT_RESET) --seed 15 --output tests/cases/fault/full_reset.txt \
	  --copy 'tmr.*+secded.*+parity.*:single:release=*.warp_reset@8000:3' \
	  --copy 'tmr.*+secded.*+parity.*:single:release=*.mem_reset@8000:3' \
	  --copy 'tmr.*+secded.*+parity.*:single:release=*.pix_reset@8000:3'
	$(FAULT_GEN) $(FAULT_EARLY) --seed 12 --output tests/cases/fault/no_parity.txt \
	  --copy 'parity.cache_data/bits=4,10,15:single:12:1'
	$(FAULT_GEN) $(FAULT_RESET) --seed 9 --output tests/cases/fault/full_mem.txt --case tests/cases/tb/reset_mem \
	  --copy '$(FAULT_MEM_ALONE):single:release=*.mem_reset@1000:10'
	$(FAULT_GEN) $(FAULT_RESET) --seed 10 --output tests/cases/fault/full_warp.txt --case tests/cases/tb/reset_warp \
	  --copy '$(FAULT_WARP_ALONE):single:release=*.warp_reset@1000:10'
	$(FAULT_GEN) $(FAULT_EARLY) --seed 16 --output tests/cases/fault/groups.txt \
	  --copy '$(FAULT_NEW_GROUPS):single:17:1'
	$(FAULT_GEN) $(FAULT_EARLY) --seed 18 --output tests/cases/fault/held.txt $(FAULT_HELD)

# Held chains of the synchronizers of each unit and of the reset synchronizers, and single upsets of
# the asynchronous FIFOs' pointers, whose reports the units wire since a504cfa.
FAULT_HELD := --copy 'tmr.reset:persistent:3:1' --copy 'tmr.crossing/scope=TOP.hmd_top.scanout*:persistent:2:1'
FAULT_HELD += --copy 'tmr.crossing/scope=TOP.hmd_top.host*:persistent:1:1'
FAULT_HELD += --copy 'tmr.crossing/scope=TOP.hmd_top.status_sync:persistent:1:1'
FAULT_HELD += --copy 'tmr.crossing/scope=TOP.hmd_top.warp*:persistent:1:1'
FAULT_HELD += --copy 'tmr.crossing/scope=TOP.hmd_top.mem_system*:persistent:2:1'
FAULT_HELD += --copy 'tmr.crossing/scope=TOP.hmd_top.cache*:persistent:2:1'
FAULT_HELD += --copy 'tmr.fifo_pointer/scope=*u_fifo*+tmr.fifo_pointer/scope=*u_messages*:single:2:1'

# SURVEY AND BUILD
# fault_flavour NAME, RTL, TOP, SURVEY OPTIONS: the design's clocked state is surveyed, classed and
# made public, then the campaign is built on it.
define fault_flavour
$(FAULT_BUILD)/$(1)/survey.txt: $(2) $(TB_PRIMS) $(FAULT_SURVEY_DEPS)
	@mkdir -p $$(@D)/json
	$(FAULT_JSON) --top-module $(3) --Mdir $$(@D)/json $(2) $(TB_PRIMS) > $$(@D)/json/log 2>&1 \
	  || { tail -20 $$(@D)/json/log; exit 1; }
	$(PYTHON) tb/fault/survey.py --tree $$(@D)/json/V$(3).tree.json --rules tb/fault/classes.txt --top $(3) \
	  --table $$@ --vlt $$(@D)/targets.new --access $(FAULT_ACCESS) $(4) > $$(@D)/survey.log || { cat $$(@D)/survey.log; exit 1; }
	@cmp -s $$(@D)/targets.new $$(@D)/targets.vlt || mv $$(@D)/targets.new $$(@D)/targets.vlt
	@head -1 $$(@D)/survey.log

# The table is read at run time, so the model is built again only when the public targets change.
$(FAULT_BUILD)/$(1)/targets.vlt: $(FAULT_BUILD)/$(1)/survey.txt
	@test -f $$@

$(FAULT_BUILD)/$(1)/obj/fault: $(FAULT_BUILD)/$(1)/targets.vlt $(2) $(TB_PRIMS) $(FAULT_DEPS)
	@mkdir -p $$(@D)
	$(FAULT_VERILATOR) --x-initial-edge --Mdir $$(@D) --top-module $(3) --prefix Vhmd_top -CFLAGS "$(FAULT_CFLAGS)" \
	  tb/top/public.vlt tb/fault/fault.vlt $(FAULT_BUILD)/$(1)/targets.vlt $(2) $(TB_PRIMS) $(FAULT_CXX) -o fault \
	  > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }
endef

$(FAULT_BUILD)/design/survey.txt $(FAULT_BUILD)/ci/survey.txt: | fault-top-present
.PHONY: fault-top-present
fault-top-present:
	@test -f rtl/top/hmd_top.sv || { echo "fault: rtl/top/hmd_top.sv is missing, the campaign cannot run"; exit 1; }

# Public state slows the model, so the CI build leaves private the unlisted state and the classed
# groups that no line of the CI list names, and the CI list does not inject them.
FAULT_PRIVATE := --listed 'unlisted.*'
FAULT_PRIVATE += $(foreach g,lookup_stage report line_decision single_crossing capture_input pose_pipeline read_back,\
                   --listed 'unprotected.$(g)')
FAULT_PRIVATE += --listed 'secded.request_path' --listed 'secded.mesh_path'

# The design's builds stop at the survey when a required place has no target or a store no class.
FAULT_REQUIRE := --require

$(eval $(call fault_flavour,design,$(TB_RTL),hmd_top,$(FAULT_REQUIRE)))
$(eval $(call fault_flavour,ci,$(TB_RTL),hmd_top,$(FAULT_PRIVATE) $(FAULT_REQUIRE)))

fault-survey: $(FAULT_BUILD)/design/survey.txt
	@cat $(FAULT_BUILD)/design/survey.log

# A list of tests/cases/fault on the build with every variable public, or on the CI build with
# FAULT_FLAVOUR=ci.
FAULT_FLAVOUR ?= design

fault-case-%: $(FAULT_BUILD)/$(FAULT_FLAVOUR)/obj/fault
	$(call fault_run,$<,$*,$(FAULT_BUILD)/$(FAULT_FLAVOUR)/survey.txt)

fault: $(FAULT_BUILD)/ci/obj/fault fault-rom fault-survey-check
	$(call fault_run,$(FAULT_BUILD)/ci/obj/fault,ci,$(FAULT_BUILD)/ci/survey.txt)

# SURVEY CHECK
# The survey of the CI build must stop when the stamp rules are taken out of the class table, so a
# store that the rules lose fails the build instead of leaving its class without a target.
.PHONY: fault-survey-check
fault-survey-check: $(FAULT_BUILD)/ci/survey.txt
	@mkdir -p $(FAULT_BUILD)/survey_check
	@grep -v "^group parity.stamp " tb/fault/classes.txt > $(FAULT_BUILD)/survey_check/classes.txt
	@if $(PYTHON) tb/fault/survey.py --tree $(FAULT_BUILD)/ci/json/Vhmd_top.tree.json \
	    --rules $(FAULT_BUILD)/survey_check/classes.txt --top hmd_top --table $(FAULT_BUILD)/survey_check/survey.txt \
	    --vlt $(FAULT_BUILD)/survey_check/targets.vlt $(FAULT_PRIVATE) $(FAULT_REQUIRE) \
	    > $(FAULT_BUILD)/survey_check/log 2>&1; then \
	  echo "FAIL fault-survey-check: the survey passed without the stamp rules"; exit 1; \
	elif grep -q "no target for parity scene stamps" $(FAULT_BUILD)/survey_check/log; then \
	  echo "PASS fault-survey-check: the survey stops without the stamp rules"; \
	else \
	  cat $(FAULT_BUILD)/survey_check/log; echo "FAIL fault-survey-check: the survey failed, but not on the stamps"; exit 1; \
	fi

# RECIPROCAL TABLE
# Every single upset of every word is corrected on read and every double one of every 17th word
# flagged. The table holds its words in an initial block, so the campaign's survey finds it as a ROM.
$(FAULT_BUILD)/rom/check: rtl/common/hmd_pkg.sv rtl/common/hmd_secded_dec.sv rtl/warp/hmd_warp_recip_rom.sv \
                          tb/fault/recip_rom_check.sv
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) --top-module recip_rom_check \
	  $^ -o check > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

fault-rom: $(FAULT_BUILD)/rom/check
	@$< | grep -E "^(PASS|FAIL)" | tee $(FAULT_BUILD)/rom/log.txt; grep -q "^PASS" $(FAULT_BUILD)/rom/log.txt

# The full campaign adds the first clocks after the board reset, a reset of clk_mem alone and of
# clk_warp alone, each its own fault-free run, one upset in each group classed at 00525a6 and the
# held synchronizer chains.
fault-full: fault-case-full fault-case-full_reset fault-case-full_mem fault-case-full_warp fault-case-groups \
            fault-case-held

# BYPASSED VOTER
# The horizontal counter of the output timing loses its voter. The campaign must then see the panels change.
FAULT_BYPASS_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/bypass/rtl/%,$(TB_RTL)) \
                   $(FAULT_BUILD)/bypass/rtl/common/hmd_tmr_bypass.sv

$(FAULT_BYPASS_RTL) &: $(TB_RTL) tb/fault/make_bypass.sh
	tb/fault/make_bypass.sh rtl $(FAULT_BUILD)/bypass/rtl io/hmd_timing_gen.sv h_reg

$(eval $(call fault_flavour,bypass,$(FAULT_BYPASS_RTL),hmd_top,$(FAULT_PRIVATE) $(FAULT_REQUIRE)))

fault-bypass: $(FAULT_BUILD)/bypass/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@if $(FAULT_BUILD)/bypass/obj/fault --campaign tests/cases/fault/bypass.txt --only '*timing.h_reg.copy_a' \
	    --targets $(FAULT_BUILD)/bypass/survey.txt --out $(FAULT_BUILD)/run/bypass \
	    > $(FAULT_BUILD)/run/bypass.log 2>&1; then \
	  echo "FAIL fault-bypass: the campaign passed with the voter of h_reg bypassed"; exit 1; \
	elif grep -Eq "^FAIL tmr .*(a pixel changed|panel format errors)" $(FAULT_BUILD)/run/bypass.log; then \
	  grep "^FAIL tmr" $(FAULT_BUILD)/run/bypass.log | head -3; \
	  echo "PASS fault-bypass: the campaign caught the bypassed voter"; \
	else \
	  tail -20 $(FAULT_BUILD)/run/bypass.log; \
	  echo "FAIL fault-bypass: the campaign failed, but not on the panels"; exit 1; \
	fi

# PARITY CHECK REMOVED
# The texel parity of the scene store's bank outputs is never judged bad. Upsets of the top bits of
# red, green and blue in scene bank words, placed as they are read, must then reach the panels.
FAULT_PARITY_FILE    := cache/hmd_tile_cache.sv
FAULT_PARITY_PATTERN := bad_now[0][n] = p2_inside[0][n] && ^rd_scene[e][n];
FAULT_PARITY_REPLACE := bad_now[0][n] = 1'b0;
FAULT_PARITY_ONLY    := *g_layer[[]0]*g_bank*.mem
FAULT_PARITY_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/no_parity/rtl/%,$(TB_RTL))

$(FAULT_PARITY_RTL) &: $(TB_RTL) tb/fault/make_copy.sh
	tb/fault/make_copy.sh rtl $(FAULT_BUILD)/no_parity/rtl $(FAULT_PARITY_FILE) '$(FAULT_PARITY_PATTERN)' \
	  "$(FAULT_PARITY_REPLACE)"

$(eval $(call fault_flavour,no_parity,$(FAULT_PARITY_RTL),hmd_top,$(FAULT_PRIVATE) $(FAULT_REQUIRE)))

fault-no-parity: $(FAULT_BUILD)/no_parity/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@if $(FAULT_BUILD)/no_parity/obj/fault --campaign tests/cases/fault/no_parity.txt \
	    --only '$(FAULT_PARITY_ONLY)' \
	    --targets $(FAULT_BUILD)/no_parity/survey.txt --out $(FAULT_BUILD)/run/no_parity --jobs $(FAULT_JOBS) \
	    > $(FAULT_BUILD)/run/no_parity.log 2>&1; then \
	  echo "FAIL fault-no-parity: the campaign passed with the texel parity check removed"; exit 1; \
	elif grep -Eq "^FAIL parity .*a pixel changed" $(FAULT_BUILD)/run/no_parity.log; then \
	  grep "^FAIL parity" $(FAULT_BUILD)/run/no_parity.log | head -3; \
	  echo "PASS fault-no-parity: the campaign caught the removed parity check"; \
	else \
	  tail -20 $(FAULT_BUILD)/run/no_parity.log; \
	  echo "FAIL fault-no-parity: the campaign failed, but not on a pixel"; exit 1; \
	fi

# CHECKS OF THE JUDGE
# Three rewritten lines, each of which one check of the judge must catch: the host's disagreements
# left out of the monitor (a TMR upset not counted), a persistent run of 64 clocks instead of 16
# (reported later than 0.5 us, on a hold of 2 us) and a miss request with a double error never
# completed (the eyes wait on it to the end of the copy).
FAULT_CHECKS_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/checks/rtl/%,$(TB_RTL))

$(FAULT_CHECKS_RTL) &: $(TB_RTL) tb/fault/make_copy.sh
	tb/fault/make_copy.sh rtl $(FAULT_BUILD)/checks/rtl1 top/hmd_top.sv \
	  '.warp_mismatch(host_mismatch || warp_mismatch ||' '.warp_mismatch(warp_mismatch ||'
	tb/fault/make_copy.sh $(FAULT_BUILD)/checks/rtl1 $(FAULT_BUILD)/checks/rtl2 common/hmd_fault_monitor.sv \
	  'parameter int RUN_LIMIT   = 16,' 'parameter int RUN_LIMIT   = 64,'
	tb/fault/make_copy.sh $(FAULT_BUILD)/checks/rtl2 $(FAULT_BUILD)/checks/rtl cache/hmd_cache_fill.sv \
	  'assign marker_go = lost && !live && !done_valid[p];' 'assign marker_go = 1'"'"'b0;'

$(eval $(call fault_flavour,checks,$(FAULT_CHECKS_RTL),hmd_top,$(FAULT_PRIVATE) $(FAULT_REQUIRE)))

fault-checks: $(FAULT_BUILD)/checks/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@$(FAULT_BUILD)/checks/obj/fault --campaign tests/cases/fault/checks.txt --targets $(FAULT_BUILD)/checks/survey.txt \
	  --out $(FAULT_BUILD)/run/checks --jobs $(FAULT_JOBS) > $(FAULT_BUILD)/run/checks.log 2>&1 || true
	@grep -E "^FAIL (tmr|secded) " $(FAULT_BUILD)/run/checks.log | cut -c1-200 || true
	@missing=""; for check in "not counted" "reported late" "unit waits"; do \
	  grep -Eq "^copy [0-9]+: .*$$check" $(FAULT_BUILD)/run/checks.log || missing="$$missing, $$check"; done; \
	if [ -n "$$missing" ]; then echo "FAIL fault-checks: no copy failed on$${missing#,}"; exit 1; fi; \
	echo "PASS fault-checks: the judge caught the uncounted upset, the late report and the waiting unit"

# STAND-IN TOP
# The machinery on the stand-in of the top's pins, whose panels show the scene looped back. Only the
# loopback words and the host and SDRAM registers exist there, so most required places are not built.
$(eval $(call fault_flavour,standin,$(sort $(TB_STANDIN_SRC)),standin_top))

fault-standin: $(FAULT_BUILD)/standin/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@$(FAULT_BUILD)/standin/obj/fault --campaign tests/cases/fault/standin.txt --out $(FAULT_BUILD)/run/standin \
	  --targets $(FAULT_BUILD)/standin/survey.txt > $(FAULT_BUILD)/run/standin.log 2>&1 || true
	@sed -n '/^INJECTIONS/,/^UNITS/p' $(FAULT_BUILD)/run/standin.log
	@tb/fault/check_standin.sh $(FAULT_BUILD)/run/standin.log
