# rules of fault injection, read after tb/tb.mk

FAULT_BUILD  := $(BUILD)/fault
FAULT_JOBS   ?= 4
FAULT_CFLAGS := $(TB_CXXFLAGS) -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model
FAULT_CXX    := $(addprefix $(CURDIR)/,tb/fault/fault_main.cpp tb/top/reference.cpp $(TB_MODELS) $(TB_MODEL_SRC))
FAULT_DEPS   := tb/fault/fault_main.cpp tb/fault/fault.vlt tb/top/public.vlt tb/top/tb_main.cpp tb/top/reference.cpp \
                tb/top/reference.h tb/top/ports.h $(TB_MODELS) $(TB_MODEL_SRC)
FAULT_SURVEY_DEPS := tb/fault/survey.py tb/fault/classes.txt
FAULT_JSON   := verilator --json-only --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD
FAULT_RUN    = $(1) --campaign $(2) --targets $(3) --out $(FAULT_BUILD)/run/$(basename $(notdir $(2))) \
               --jobs $(FAULT_JOBS) > $(FAULT_BUILD)/run/$(basename $(notdir $(2))).log 2>&1; status=$$?; \
               sed -n '/^INJECTIONS/,$$p' $(FAULT_BUILD)/run/$(basename $(notdir $(2))).log; exit $$status

.PHONY: fault fault-full fault-bypass fault-no-parity fault-standin fault-lists fault-survey

# UPSET LISTS
# The CI list puts one upset in every required place of tb/fault/classes.txt, each in its own copy,
# triggered in turn at a drawn time, a frame start, vertical blanking, the buffer latch request, a
# cache fill, or the first clock after a domain's reset. Doubles, persistent disagreements and the
# queue and tag upsets of C4 and C5 follow. The board reset of the case falls at 9 ms. The scene list
# injects the cache stores without a layer scope, for the scene-only cache before 77f476c.
FAULT_GEN := $(PYTHON) tb/fault/gen_faults.py --case tests/cases/tb/reset --frames 8 --start-us 6700 \
             --end-us 8500 --window-us 300 --gap-us 150 --hold-us 0.5 --give-up-us 4000 --classes tb/fault/classes.txt
FAULT_TRIGGERS := time,event=frame,event=blank,event=latch,event=fill,release=*.warp_reset@8000,$\
                  release=*.mem_reset@8000,release=*.pix_reset@8000
FAULT_DOUBLES := secded.mesh+secded.staging+secded.miss_request+secded.alert+secded.configuration
# C4: queue entries, half of them in the top bit of a wait number (bits 7 to 47 by 8 of the entry at
# 2933937). C5: tags flipped as eye 0 looks them up, while eye 1 queues on the same tiles.
FAULT_QUEUE := release.queue_entry+release.queue_entry/bits=7,15,23,31,39,47
FAULT_MEM_ALONE := tmr.*/domain=clk_mem+parity.*+secded.miss_request+secded.staging+unlisted.*
FAULT_WARP_ALONE := tmr.*/domain=clk_warp+parity.*+secded.mesh+unprotected.*+unlisted.*

fault-lists:
	$(FAULT_GEN) --seed 7 --output tests/cases/fault/ci.txt --cover 'single:$(FAULT_TRIGGERS)' \
	  --copy '$(FAULT_DOUBLES):double:5:1' --copy 'tmr.*:persistent:2:1' \
	  --copy '$(FAULT_QUEUE):single:event=fill:4' --copy 'parity.tag:single:event=fill:2'
	$(FAULT_GEN) --seed 8 --output tests/cases/fault/full.txt --cover 'single:$(FAULT_TRIGGERS)' \
	  --cover 'single:event=fill,time,event=latch,event=frame,event=blank' \
	  --cover 'single:time,release=*.cache_mem_reset@8000,event=fill' \
	  --copy '$(FAULT_DOUBLES):double:15:1' --copy 'tmr.*:persistent:8:1' \
	  --copy '$(FAULT_QUEUE):single:event=fill:8' --copy 'parity.tag:single:event=fill:8' \
	  --copy 'parity.*:single:8:4' --copy 'tmr.*:single:8:6' --copy 'secded.*:single:6:4' \
	  --copy 'unprotected.*:single:12:1' --copy 'unlisted.*:single:16:1' \
	  --copy 'tmr.*+secded.*+parity.*:single:4:6@9300-11800'
	$(FAULT_GEN) --seed 11 --output tests/cases/fault/scene.txt --cover 'single:$(FAULT_TRIGGERS)' \
	  --copy 'parity.cache_data+parity.tag+parity.stamp+release.queue_entry:single:event=fill:8' \
	  --copy '$(FAULT_DOUBLES):double:5:1' --copy 'tmr.*:persistent:2:1'
	$(FAULT_GEN) --seed 12 --output tests/cases/fault/no_parity.txt --copy 'parity.cache_data/bits=4,10,15:single:12:1'
	$(FAULT_GEN) --seed 9 --output tests/cases/fault/full_mem.txt --case tests/cases/tb/reset_mem \
	  --copy '$(FAULT_MEM_ALONE):single:release=*.mem_reset@1000:10'
	$(FAULT_GEN) --seed 10 --output tests/cases/fault/full_warp.txt --case tests/cases/tb/reset_warp \
	  --copy '$(FAULT_WARP_ALONE):single:release=*.warp_reset@1000:10'

# SURVEY AND BUILD
# fault_flavour NAME, RTL, TOP, SURVEY OPTIONS: the design's clocked state is surveyed, classed and
# made public, then the campaign is built on it.
define fault_flavour
$(FAULT_BUILD)/$(1)/survey.txt: $(2) $(TB_PRIMS) $(FAULT_SURVEY_DEPS)
	@mkdir -p $$(@D)/json
	$(FAULT_JSON) --top-module $(3) --Mdir $$(@D)/json $(2) $(TB_PRIMS) > $$(@D)/json/log 2>&1 \
	  || { tail -20 $$(@D)/json/log; exit 1; }
	$(PYTHON) tb/fault/survey.py --tree $$(@D)/json/V$(3).tree.json --rules tb/fault/classes.txt --top $(3) \
	  --table $$@ --vlt $$(@D)/targets.vlt $(4) > $$(@D)/survey.log || { cat $$(@D)/survey.log; exit 1; }
	@head -1 $$(@D)/survey.log

$(FAULT_BUILD)/$(1)/obj/fault: $(FAULT_BUILD)/$(1)/survey.txt $(2) $(TB_PRIMS) $(FAULT_DEPS)
	@mkdir -p $$(@D)
	$(TB_VERILATOR) --x-initial-edge --Mdir $$(@D) --top-module $(3) --prefix Vhmd_top -CFLAGS "$(FAULT_CFLAGS)" \
	  tb/top/public.vlt tb/fault/fault.vlt $(FAULT_BUILD)/$(1)/targets.vlt $(2) $(TB_PRIMS) $(FAULT_CXX) -o fault \
	  > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }
endef

$(FAULT_BUILD)/design/survey.txt $(FAULT_BUILD)/ci/survey.txt: | fault-top-present
.PHONY: fault-top-present
fault-top-present:
	@test -f rtl/top/hmd_top.sv || { echo "fault: rtl/top/hmd_top.sv is missing, the campaign cannot run"; exit 1; }

# Public state slows the model, so the CI build leaves the unlisted state private and the CI list
# does not inject it.
FAULT_PRIVATE := --listed 'unlisted.*'

$(eval $(call fault_flavour,design,$(TB_RTL),hmd_top))
$(eval $(call fault_flavour,ci,$(TB_RTL),hmd_top,$(FAULT_PRIVATE)))

fault-survey: $(FAULT_BUILD)/design/survey.txt
	@cat $(FAULT_BUILD)/design/survey.log

# A list of tests/cases/fault on the build with every variable public, or on the CI build with
# FAULT_FLAVOUR=ci.
FAULT_FLAVOUR ?= design

fault-case-%: $(FAULT_BUILD)/$(FAULT_FLAVOUR)/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@echo "fault: campaign $*"
	@$(call FAULT_RUN,$<,tests/cases/fault/$*.txt,$(FAULT_BUILD)/$(FAULT_FLAVOUR)/survey.txt)

fault: $(FAULT_BUILD)/ci/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@echo "fault: campaign ci"
	@$(call FAULT_RUN,$(FAULT_BUILD)/ci/obj/fault,tests/cases/fault/ci.txt,$(FAULT_BUILD)/ci/survey.txt)

# The full campaign adds a reset of clk_mem alone and of clk_warp alone, each its own fault-free run.
fault-full: fault-case-full fault-case-full_mem fault-case-full_warp

# BYPASSED VOTER
# The horizontal counter of the output timing loses its voter. The campaign must then see the panels change.
FAULT_BYPASS_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/bypass/rtl/%,$(TB_RTL)) \
                   $(FAULT_BUILD)/bypass/rtl/common/hmd_tmr_bypass.sv

$(FAULT_BYPASS_RTL) &: $(TB_RTL) tb/fault/make_bypass.sh
	tb/fault/make_bypass.sh rtl $(FAULT_BUILD)/bypass/rtl io/hmd_timing_gen.sv h_reg

$(eval $(call fault_flavour,bypass,$(FAULT_BYPASS_RTL),hmd_top,$(FAULT_PRIVATE)))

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

$(eval $(call fault_flavour,no_parity,$(FAULT_PARITY_RTL),hmd_top,$(FAULT_PRIVATE)))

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
