# rules of fault injection, read after tb/tb.mk

FAULT_BUILD  := $(BUILD)/fault
FAULT_JOBS   ?= 1
FAULT_FULL_JOBS ?= 1
FAULT_CFLAGS := $(TB_CXXFLAGS) -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model
FAULT_CXX    := $(addprefix $(CURDIR)/,tb/fault/fault_main.cpp tb/top/reference.cpp $(TB_MODELS) $(TB_MODEL_SRC))
FAULT_DEPS   := tb/fault/fault_main.cpp tb/fault/fault.vlt tb/top/tb_main.cpp tb/top/reference.cpp \
                tb/top/reference.h tb/top/ports.h $(TB_MODELS) $(TB_MODEL_SRC)
FAULT_CI     := tests/cases/fault/ci.txt
FAULT_FULL   := tests/cases/fault/full.txt
FAULT_RUN    = $(1) --campaign $(2) --out $(FAULT_BUILD)/run/$(basename $(notdir $(2))) --jobs $(FAULT_JOBS) \
               > $(FAULT_BUILD)/run/$(basename $(notdir $(2))).log 2>&1; status=$$?; \
               sed -n '/^INJECTIONS/,$$p' $(FAULT_BUILD)/run/$(basename $(notdir $(2))).log; exit $$status

.PHONY: fault fault-full fault-bypass fault-standin fault-lists

# UPSET LISTS
# Every copy of the mixed lists cycles through the groups, one upset each, 150 us apart. Copies before the
# board reset of the case (9 ms) end before it.
# A counter upset stands for the rest of the run, so it comes last.
FAULT_MIX := tmr.register+secded.staging+unprotected.line_buffer+tmr.fifo_pointer+unprotected.serializer+$\
             tmr.crossing+unlisted.line_control+tmr.reset+unlisted.scene_messages+unlisted.crossing+$\
             secded.staging+tmr.counter
FAULT_MIX_AFTER := tmr.register+secded.staging+unprotected.line_buffer+tmr.fifo_pointer+$\
                   unprotected.serializer+tmr.crossing+unlisted.line_control+tmr.reset
FAULT_GEN := $(PYTHON) tb/fault/gen_faults.py --case tests/cases/tb/reset --frames 3 --start-us 6700 \
             --end-us 8500 --window-us 300 --gap-us 150 --hold-us 0.5

fault-lists:
	$(FAULT_GEN) --seed 5 --output tests/cases/fault/ci.txt \
	  --copy '$(FAULT_MIX):single:1:12' --copy secded.staging:double:1:1 --copy tmr.register:persistent:1:1 \
	  --copy 'tmr.register:single:release=*.warp_reset@8000:1' \
	  --copy 'tmr.fifo_pointer:single:release=*.mem_reset@8000:1' \
	  --copy 'unprotected.serializer:single:release=*.pix_reset@8000:1' \
	  --copy '$(FAULT_MIX_AFTER):single:1:8@9300-11800'
	$(FAULT_GEN) --seed 6 --output tests/cases/fault/full.txt \
	  --copy '$(FAULT_MIX):single:6:12' --copy secded.staging:double:6:1 \
	  --copy 'tmr.register+tmr.fifo_pointer+tmr.crossing+tmr.reset:persistent:8:1' \
	  --copy 'tmr.register+tmr.fifo_pointer+secded.staging+unprotected.serializer:single:release=*.warp_reset@8000:4' \
	  --copy 'tmr.register+tmr.fifo_pointer+secded.staging+unprotected.serializer:single:release=*.mem_reset@8000:4' \
	  --copy 'tmr.register+unprotected.line_buffer+unprotected.serializer+tmr.crossing:single:release=*.pix_reset@8000:4' \
	  --copy '$(FAULT_MIX_AFTER):single:4:8@9300-11800'

# TOP LEVEL
$(FAULT_BUILD)/obj/fault: $(TB_RTL) $(TB_PRIMS) $(FAULT_DEPS)
	@mkdir -p $(@D)
	@test -f rtl/top/hmd_top.sv || { echo "fault: rtl/top/hmd_top.sv is missing, the campaign cannot run"; exit 1; }
	$(TB_VERILATOR) --x-initial-edge --Mdir $(@D) --top-module hmd_top -CFLAGS "$(FAULT_CFLAGS)" \
	  tb/fault/fault.vlt $(TB_RTL) $(TB_PRIMS) $(FAULT_CXX) -o fault > $(@D)/build.log 2>&1 \
	  || { tail -40 $(@D)/build.log; exit 1; }

fault-case-%: $(FAULT_BUILD)/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@echo "fault: campaign $*"; $(call FAULT_RUN,$(FAULT_BUILD)/obj/fault,tests/cases/fault/$*.txt)

fault: $(addprefix fault-case-,$(basename $(notdir $(FAULT_CI))))

fault-full: FAULT_JOBS = $(FAULT_FULL_JOBS)
fault-full: $(addprefix fault-case-,$(basename $(notdir $(FAULT_FULL))))

# BYPASSED VOTER
# The horizontal counter of the output timing loses its voter. The campaign must then see the panels change.
FAULT_BYPASS_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/bypass/rtl/%,$(TB_RTL))

$(FAULT_BUILD)/bypass/obj/fault: $(TB_RTL) $(TB_PRIMS) $(FAULT_DEPS) tb/fault/make_bypass.sh
	@mkdir -p $(@D)
	@test -f rtl/top/hmd_top.sv || { echo "fault: rtl/top/hmd_top.sv is missing, the campaign cannot run"; exit 1; }
	tb/fault/make_bypass.sh rtl $(FAULT_BUILD)/bypass/rtl io/hmd_timing_gen.sv h_reg
	$(TB_VERILATOR) --x-initial-edge --Mdir $(@D) --top-module hmd_top -CFLAGS "$(FAULT_CFLAGS)" \
	  tb/fault/fault.vlt $(FAULT_BYPASS_RTL) $(FAULT_BUILD)/bypass/rtl/common/hmd_tmr_bypass.sv $(TB_PRIMS) \
	  $(FAULT_CXX) -o fault > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

fault-bypass: $(FAULT_BUILD)/bypass/obj/fault
	@mkdir -p $(FAULT_BUILD)/run
	@if $(FAULT_BUILD)/bypass/obj/fault --campaign tests/cases/fault/bypass.txt --only '*timing.h_reg.copy_a' \
	    --out $(FAULT_BUILD)/run/bypass > $(FAULT_BUILD)/run/bypass.log 2>&1; then \
	  echo "FAIL fault-bypass: the campaign passed with the voter of h_reg bypassed"; exit 1; \
	elif grep -Eq "^FAIL tmr .*(a pixel changed|panel format errors)" $(FAULT_BUILD)/run/bypass.log; then \
	  grep "^FAIL tmr" $(FAULT_BUILD)/run/bypass.log | head -3; \
	  echo "PASS fault-bypass: the campaign caught the bypassed voter"; \
	else \
	  tail -20 $(FAULT_BUILD)/run/bypass.log; \
	  echo "FAIL fault-bypass: the campaign failed, but not on the panels"; exit 1; \
	fi

# STAND-IN TOP
# The machinery on the stand-in of the top's pins, whose panels show the scene looped back. Only the
# loopback words and the host and SDRAM registers exist there, so missing classes are expected.
$(FAULT_BUILD)/standin/fault: $(TB_STANDIN_SRC) $(TB_PRIMS) $(FAULT_DEPS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --x-initial-edge --Mdir $(@D) --top-module standin_top --prefix Vhmd_top \
	  -CFLAGS "$(FAULT_CFLAGS)" tb/fault/fault.vlt $(sort $(TB_STANDIN_SRC)) $(TB_PRIMS) $(FAULT_CXX) \
	  -o fault > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

fault-standin: $(FAULT_BUILD)/standin/fault
	@mkdir -p $(FAULT_BUILD)/run
	@$(FAULT_BUILD)/standin/fault --campaign tests/cases/fault/standin.txt --out $(FAULT_BUILD)/run/standin \
	  > $(FAULT_BUILD)/run/standin.log 2>&1 || true
	@sed -n '/^INJECTIONS/,$$p' $(FAULT_BUILD)/run/standin.log
	@tb/fault/check_standin.sh $(FAULT_BUILD)/run/standin.log
