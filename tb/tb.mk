# rules of tb

TB_BUILD     := $(BUILD)/tb
TB_CXXFLAGS  := -O2 -std=c++17
TB_MODELS    := tb/models/sdram_model.cpp tb/models/video.cpp tb/models/spi_master.cpp
TB_PRIMS     := $(wildcard tb/primitives/*.v)
TB_PKGS      := rtl/common/hmd_pkg.sv $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
TB_RTL       := $(TB_PKGS) $(sort $(filter-out $(TB_PKGS),$(wildcard rtl/*/*.sv)))
TB_HARNESS   := tb/top/tb_main.cpp tb/top/reference.cpp $(TB_MODELS)
TB_CI_CASES  ?= base loss reset reset_streams reset_mem reset_warp reset_pix stale_tiles separation \
                clock_limits_slow clock_limits_fast run_stop osc_stop_short osc_stop_long scene_stop
TB_MORE_CASES ?= blend
TB_KNOWN     := tests/cases/tb/known_misses.txt
TB_VERILATOR := verilator --cc --exe --build --timing -O2 --timescale 1ns/1ps --pins-inout-enables \
                -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
                -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"
TB_MODEL_SRC ?= model/picture.cpp

.PHONY: sim sim-units sim-loopback sim-top sim-more sim-full sim-full-probe sim-mutant sim-xassign sim-standin sim-refcheck

sim: sim-units sim-top

# MODEL UNIT TESTS
$(TB_BUILD)/sdram_test: tb/models/sdram_test.cpp tb/models/sdram_model.cpp tb/models/sdram_model.h
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -Wall -o $@ tb/models/sdram_test.cpp tb/models/sdram_model.cpp

$(TB_BUILD)/video_test: tb/models/video_test.cpp tb/models/video.cpp tb/models/video.h
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -Wall -o $@ tb/models/video_test.cpp tb/models/video.cpp

$(TB_BUILD)/loopback/loopback: tb/top/lvds_loopback.sv tb/top/loopback_main.cpp tb/models/video.cpp $(TB_PRIMS)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --Mdir $(@D) --top-module lvds_loopback -CFLAGS "$(TB_CXXFLAGS) -I$(CURDIR)/tb/models" \
	  tb/top/lvds_loopback.sv $(TB_PRIMS) $(CURDIR)/tb/top/loopback_main.cpp $(CURDIR)/tb/models/video.cpp \
	  -o loopback > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

TB_COMMON    := rtl/common/hmd_pkg.sv $(sort $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/common/*.sv)))
TB_CROSS_RTL := $(TB_COMMON) rtl/mem/hmd_mem_pkg.sv rtl/mem/hmd_sdram_ctrl.sv

$(TB_BUILD)/crosscheck/crosscheck: tb/top/sdram_crosscheck.sv tb/top/crosscheck_main.cpp tb/models/sdram_model.cpp \
                                   tb/models/sdram_model.h $(TB_CROSS_RTL) tb/primitives/ODDRX1F.v
	@mkdir -p $(@D)
	$(TB_VERILATOR) --Mdir $(@D) --top-module sdram_crosscheck -CFLAGS "$(TB_CXXFLAGS) -I$(CURDIR)/tb/models" \
	  $(TB_CROSS_RTL) tb/primitives/ODDRX1F.v tb/top/sdram_crosscheck.sv \
	  $(CURDIR)/tb/top/crosscheck_main.cpp $(CURDIR)/tb/models/sdram_model.cpp \
	  -o crosscheck > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

TB_SPI_RTL := $(TB_COMMON) $(sort $(wildcard rtl/host/*.sv))

$(TB_BUILD)/spicheck/spicheck: tb/top/spi_crosscheck.sv tb/top/spi_check_main.cpp tb/models/spi_master.cpp \
                               tb/models/spi_master.h $(TB_SPI_RTL)
	@mkdir -p $(@D)
	$(TB_VERILATOR) --Mdir $(@D) --top-module spi_crosscheck -CFLAGS "$(TB_CXXFLAGS) -I$(CURDIR)/tb/models" \
	  $(TB_SPI_RTL) tb/top/spi_crosscheck.sv $(CURDIR)/tb/top/spi_check_main.cpp \
	  $(CURDIR)/tb/models/spi_master.cpp $(CURDIR)/tb/models/video.cpp \
	  -o spicheck > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# LINE CHECK SELF-TEST
# Lines rendered under a known schedule are found again, and the build against the mutant model fails.
$(TB_BUILD)/refcheck/refcheck: tb/top/refcheck_main.cpp tb/top/reference.cpp tb/top/reference.h $(TB_MODEL_SRC) model/picture.h
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -Itb/top -Imodel -o $@ tb/top/refcheck_main.cpp tb/top/reference.cpp $(TB_MODEL_SRC)

$(TB_BUILD)/refcheck/refcheck-mutant: tb/top/refcheck_main.cpp tb/top/reference.cpp tb/top/reference.h \
                                      $(TB_BUILD)/mutant/picture.cpp
	@mkdir -p $(@D)
	g++ $(TB_CXXFLAGS) -Itb/top -I$(TB_BUILD)/mutant -o $@ tb/top/refcheck_main.cpp tb/top/reference.cpp \
	  $(TB_BUILD)/mutant/picture.cpp

sim-refcheck: $(TB_BUILD)/refcheck/refcheck $(TB_BUILD)/refcheck/refcheck-mutant
	$(TB_BUILD)/refcheck/refcheck --write tests/cases/tb/base $(TB_BUILD)/refcheck/lines.bin
	$(TB_BUILD)/refcheck/refcheck --check tests/cases/tb/base $(TB_BUILD)/refcheck/lines.bin
	@if $(TB_BUILD)/refcheck/refcheck-mutant --check tests/cases/tb/base $(TB_BUILD)/refcheck/lines.bin \
	    > $(TB_BUILD)/refcheck/mutant.log; then \
	  echo "FAIL the line check accepted the lines against the mutant model"; exit 1; \
	else grep "lines," $(TB_BUILD)/refcheck/mutant.log; echo "PASS the line check rejects the mutant model"; fi
	@for plant in origin frame; do \
	  if $(TB_BUILD)/refcheck/refcheck --check tests/cases/tb/base $(TB_BUILD)/refcheck/lines.bin $$plant \
	      > $(TB_BUILD)/refcheck/planted-$$plant.log; then \
	    echo "FAIL the line check accepted the lines with a ring buffer of the wrong $$plant"; exit 1; \
	  else grep "lines," $(TB_BUILD)/refcheck/planted-$$plant.log; \
	    echo "PASS the line check rejects a ring buffer of the wrong $$plant"; fi; \
	done

# The cross-check runs at the assumed 3 ns round trip, and at 1 ns where the capture must fail.
sim-units: $(TB_BUILD)/sdram_test $(TB_BUILD)/video_test $(TB_BUILD)/loopback/loopback $(TB_BUILD)/crosscheck/crosscheck \
           $(TB_BUILD)/spicheck/spicheck sim-refcheck
	$(TB_BUILD)/spicheck/spicheck
	$(TB_BUILD)/sdram_test
	$(TB_BUILD)/video_test
	$(TB_BUILD)/loopback/loopback
	$(TB_BUILD)/crosscheck/crosscheck
	@if $(TB_BUILD)/crosscheck/crosscheck +round_trip_ps=1000 > $(TB_BUILD)/crosscheck/short.log; then \
	  echo "FAIL the cross-check passed with a 1 ns round trip"; exit 1; \
	else echo "PASS the cross-check fails with a 1 ns round trip"; fi

sim-loopback: $(TB_BUILD)/loopback/loopback
	$(TB_BUILD)/loopback/loopback

# TOP LEVEL
# The design and harness are built once per flavour: plain, with --x-assign unique, and against the mutant model.
define tb_build
$(TB_BUILD)/$(1)/tb: $(TB_RTL) $(TB_PRIMS) $(TB_HARNESS) tb/top/ports.h tb/top/reference.h tb/top/probe.h tb/top/public.vlt \
                     $(2) $(4)
	@mkdir -p $$(@D)
	@test -f rtl/top/hmd_top.sv || { echo "tb: rtl/top/hmd_top.sv is missing, the top-level testbench cannot run"; exit 1; }
	$(TB_VERILATOR) $(3) --Mdir $$(@D) --top-module hmd_top \
	  -CFLAGS "$(TB_CXXFLAGS) -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model" \
	  tb/top/public.vlt $(4) $(TB_RTL) $(TB_PRIMS) $(addprefix $(CURDIR)/,$(TB_HARNESS)) $(abspath $(2)) \
	  -o tb > $$(@D)/build.log 2>&1 || { tail -40 $$(@D)/build.log; exit 1; }
endef
# An asynchronous reset held low from time zero has no edge, so --x-initial-edge applies it at start.
$(eval $(call tb_build,obj,$(TB_MODEL_SRC),--x-initial-edge))
$(eval $(call tb_build,xassign,$(TB_MODEL_SRC),--x-assign unique --x-initial unique --x-initial-edge))
$(eval $(call tb_build,mutant,$(TB_BUILD)/mutant/picture.cpp,--x-initial-edge))
# The stall probe's signals are public only here, because they slow the simulation.
$(eval $(call tb_build,probe,$(TB_MODEL_SRC),--x-initial-edge,tb/top/probe.vlt))

$(TB_BUILD)/mutant/picture.cpp: model/picture.cpp tb/top/make_mutant.sh
	tb/top/make_mutant.sh model/picture.cpp $@

sim-case-%: $(TB_BUILD)/obj/tb
	@mkdir -p $(TB_BUILD)/run/$*
	@echo "tb: case $*"; $(TB_BUILD)/obj/tb --case tests/cases/tb/$* --out $(TB_BUILD)/run/$* \
	  > $(TB_BUILD)/run/$*/log.txt 2>&1; status=$$?; tail -40 $(TB_BUILD)/run/$*/log.txt; exit $$status

# Every case runs, TB_JOBS at a time, then the target fails if any case failed, left no result,
# or failed a check beyond those listed for it as known misses (tb/top/case_verdict.sh).
TB_JOBS ?= 4

define tb_cases
	@rm -f $(addprefix $(TB_BUILD)/case-,$(addsuffix .rc,$(1)))
	@printf '%s\n' $(1) | xargs -P $(TB_JOBS) -I{} sh -c \
	  '$(MAKE) --no-print-directory sim-case-{} > $(TB_BUILD)/case-{}.log 2>&1; echo $$? > $(TB_BUILD)/case-{}.rc'
	@failed=0; for case in $(1); do \
	  tail -24 $(TB_BUILD)/case-$$case.log; \
	done; for case in $(1); do \
	  tb/top/case_verdict.sh $$case $(TB_BUILD)/run/$$case/log.txt "$$(cat $(TB_BUILD)/case-$$case.rc 2>/dev/null)" \
	    $(TB_KNOWN) || failed=1; \
	done; exit $$failed
endef

sim-top: $(TB_BUILD)/obj/tb
	$(call tb_cases,$(TB_CI_CASES))

sim-more: $(TB_BUILD)/obj/tb
	$(call tb_cases,$(TB_MORE_CASES))

sim-full: $(TB_BUILD)/obj/tb
	@mkdir -p $(TB_BUILD)/run/full
	$(TB_BUILD)/obj/tb --case tests/cases/tb/full --out $(TB_BUILD)/run/full > $(TB_BUILD)/run/full/log.txt 2>&1; \
	  status=$$?; tail -40 $(TB_BUILD)/run/full/log.txt; exit $$status

# The full case with the stall probe, which writes the clocks of every line of both eyes to probe.txt.
sim-full-probe: $(TB_BUILD)/probe/tb
	@mkdir -p $(TB_BUILD)/run/full-probe
	$(TB_BUILD)/probe/tb --case tests/cases/tb/full --out $(TB_BUILD)/run/full-probe \
	  --probe $(TB_BUILD)/run/full-probe/probe.txt > $(TB_BUILD)/run/full-probe/log.txt 2>&1; \
	  status=$$?; tail -40 $(TB_BUILD)/run/full-probe/log.txt; exit $$status

sim-xassign: $(TB_BUILD)/xassign/tb
	@mkdir -p $(TB_BUILD)/run/xassign
	$(TB_BUILD)/xassign/tb --case tests/cases/tb/base --out $(TB_BUILD)/run/xassign +verilator+rand+reset+2 \
	  > $(TB_BUILD)/run/xassign/log.txt 2>&1; status=$$?; tail -40 $(TB_BUILD)/run/xassign/log.txt; exit $$status

# STAND-IN TOP
# The harness on a stand-in of the top's pins. Its pictures are the unwarped scene and its host port is
# the design's, so only the checks of the harness machinery are required to pass here.
TB_STANDIN_SRC := rtl/common/hmd_pkg.sv rtl/mem/hmd_mem_pkg.sv $(wildcard rtl/common/*.sv rtl/host/*.sv) \
                  rtl/mem/hmd_sdram_ctrl.sv tb/top/lvds_loopback.sv tb/top/spi_crosscheck.sv \
                  tb/top/sdram_crosscheck.sv tb/top/standin_top.sv

$(TB_BUILD)/standin/tb: $(TB_STANDIN_SRC) $(TB_PRIMS) $(TB_HARNESS) tb/top/ports.h tb/top/reference.h
	@mkdir -p $(@D)
	$(TB_VERILATOR) --x-initial-edge --Mdir $(@D) --top-module standin_top --prefix Vhmd_top \
	  -CFLAGS "$(TB_CXXFLAGS) -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top -I$(CURDIR)/model" \
	  $(sort $(TB_STANDIN_SRC)) $(TB_PRIMS) $(addprefix $(CURDIR)/,$(TB_HARNESS)) $(CURDIR)/$(TB_MODEL_SRC) \
	  -o tb > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

sim-standin: $(TB_BUILD)/standin/tb
	@mkdir -p $(TB_BUILD)/run/standin
	@$(TB_BUILD)/standin/tb --case tests/cases/tb/reset --out $(TB_BUILD)/run/standin \
	  > $(TB_BUILD)/run/standin/log.txt 2>&1 || true
	@grep -E "simulated|^(PASS|FAIL)" $(TB_BUILD)/run/standin/log.txt
	@for check in "run completes" "SDRAM command timing" "panel timing and serial format" \
	  "panels within one pixel clock" "transfer at the board reset release"; do \
	  grep -q "^PASS $$check" $(TB_BUILD)/run/standin/log.txt || { echo "FAIL sim-standin: $$check"; exit 1; }; \
	done; echo "PASS sim-standin: the harness machinery checks pass on the stand-in"

# The mutant run passes only when the testbench fails on a pixel comparison.
sim-mutant: $(TB_BUILD)/mutant/tb
	@mkdir -p $(TB_BUILD)/run/mutant
	@if $(TB_BUILD)/mutant/tb --case tests/cases/tb/stale_tiles --out $(TB_BUILD)/run/mutant \
	    > $(TB_BUILD)/run/mutant/log.txt 2>&1; then \
	  echo "FAIL sim-mutant: the testbench passed against the mutant model"; exit 1; \
	elif grep -q "^FAIL pixels bit-exact against the model" $(TB_BUILD)/run/mutant/log.txt; then \
	  grep "^CHECK FAIL pixels" $(TB_BUILD)/run/mutant/log.txt | head -3; \
	  echo "PASS sim-mutant: the testbench caught the mutant model"; \
	else \
	  tail -20 $(TB_BUILD)/run/mutant/log.txt; \
	  echo "FAIL sim-mutant: the testbench failed, but not on the pixel comparison"; exit 1; \
	fi
