# WARP UNIT TESTS
WARP_BUILD := $(BUILD)/warp
WARP_COMMON := rtl/common/hmd_pkg.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_sync2.sv rtl/common/hmd_sync2_tmr.sv \
  rtl/common/hmd_secded_enc.sv rtl/common/hmd_secded_dec.sv rtl/common/hmd_dpram.sv
WARP_RTL := rtl/host/hmd_alert_store.sv rtl/warp/hmd_warp_pkg.sv rtl/warp/hmd_warp_regs.sv rtl/warp/hmd_warp_mesh.sv \
  rtl/warp/hmd_warp_recip_rom.sv rtl/warp/hmd_warp_pose.sv rtl/warp/hmd_warp_frag.sv \
  rtl/warp/hmd_warp_alert.sv rtl/warp/hmd_warp_quad.sv rtl/warp/hmd_warp_filter.sv rtl/warp/hmd_warp_blend.sv \
  rtl/warp/hmd_warp_mult.sv rtl/warp/hmd_warp_datapath.sv \
  rtl/warp/hmd_warp_frame.sv rtl/warp/hmd_warp_eye.sv rtl/warp/hmd_warp.sv
WARP_SIM := $(WARP_BUILD)/sim/Vhmd_warp
WARP_JOBS ?= 2

# name and arguments of each case
WARP_CASES := \
  basic:--frames,3,--host-reads,37 \
  stalls:--frames,2,--ready,0.9,--latency,300,--seed,7 \
  zoom:--frames,2,--zoom,2.6,--spread,0.01,--ready,1,--stall-every,0,--proj-cy,64000 \
  stale:--frames,4,--pose-stop,1 \
  invalid:--frames,2,--invalid,--alpha,200,--tint,180 \
  fixed:--frames,2,--fixed,--add,--alpha,160 \
  lost:--frames,2,--live,6 \
  dropped:--frames,2,--masked-every,97 \
  short:--lines,5,--frames,3 \
  no-ack:--frames,2,--no-ack \
  same-buffer:--frames,3,--same-buffer \
  faults:--frames,2,--faults \
  scrub-race:--frames,2,--scrub-race \
  reset:--frames,3,--reset-line,20 \
  reset-blank:--frames,3,--reset-line,69 \
  layers:--frames,2,--blend,1,--alerts,1536 \
  layers-add:--frames,2,--blend,5,--alerts,1536,--latency,200 \
  layers-masked:--frames,2,--blend,2,--alerts,1536,--masked-every,41 \
  layers-zoom:--frames,2,--blend,3,--alerts,1536,--zoom,2.3,--spread,0.01,--ready,1,--stall-every,0,--proj-cy,64000 \
  layers-invalid:--frames,2,--blend,7,--alerts,1536,--invalid \
  layers-stale:--frames,4,--blend,9,--alerts,1536,--pose-stop,1 \
  alerts-only:--frames,2,--blend,11,--alerts,1536,--layers,8 \
  alerts-empty:--frames,2,--blend,12,--layers,8 \
  full:--lines,768,--frames,1,--blend,4,--alerts,1536 \
  optics:--frames,2,--blend,6,--alerts,1536,--optics,tests/cases/optics/level \
  alert-rewrite:--frames,3,--blend,11,--alerts,1536,--layers,9,--alert-rewrite,10 \
  alerts-wide:--frames,2,--blend,11,--alerts,1536,--layers,8,--stretch,10 \
  settings-latch:--frames,3,--settings-write,20 \
  layers-stress:--frames,2,--blend,5,--alerts,1536,--ready,0.9,--latency,300,--masked-every,37,--seed,3 \
  bad-model:--frames,1,--model-alpha,255 \
  bad-alerts:--frames,1,--blend,11,--alerts,1536,--layers,8,--model-alerts \
  bad-warm:--frames,2,--warm-shift,3 \
  bad-rewrite:--frames,3,--blend,11,--alerts,1536,--layers,9,--alert-rewrite,10,--rewrite-model-only \
  bad-settings:--frames,3,--settings-write,20,--settings-at-once

# A case named bad-* runs against a wrong reference and must fail.

.PHONY: warp-test warp-sim warp-lint

warp-lint:
	verilator --lint-only -Wall -Wno-WIDTHEXPAND -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL \
	  tb/unit/warp/warp.vlt \
	  $(WARP_COMMON) $(WARP_RTL) --top-module hmd_warp

warp-sim: $(WARP_SIM)

$(WARP_SIM): $(WARP_COMMON) $(WARP_RTL) tb/unit/warp/tb_warp.cpp tb/unit/warp/warp.vlt \
    model/picture.cpp model/picture.h
	mkdir -p $(WARP_BUILD)/sim
	verilator --cc --exe --build -j $(WARP_JOBS) -O2 -Wno-fatal -Wno-WIDTHEXPAND \
	  -Wno-PINCONNECTEMPTY --Mdir $(WARP_BUILD)/sim -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" \
	  --top-module hmd_warp tb/unit/warp/warp.vlt $(WARP_COMMON) $(WARP_RTL) \
	  $(CURDIR)/tb/unit/warp/tb_warp.cpp $(CURDIR)/model/picture.cpp > $(WARP_BUILD)/sim.log 2>&1 \
	  || (tail -30 $(WARP_BUILD)/sim.log; exit 1)

warp-test: $(WARP_SIM)
	@pass=0; fail=0; \
	for c in $(WARP_CASES); do \
	  name=$${c%%:*}; args=$$(echo $${c#*:} | tr ',' ' '); \
	  $(WARP_SIM) --name $$name $$args > $(WARP_BUILD)/$$name.log 2>&1; status=$$?; \
	  case $$name in bad-*) if [ $$status -eq 1 ]; then status=0; else status=1; fi;; esac; \
	  if [ $$status -eq 0 ]; then \
	    pass=$$((pass + 1)); tail -2 $(WARP_BUILD)/$$name.log | head -1; \
	  else \
	    fail=$$((fail + 1)); echo "$$name FAILED (log $(WARP_BUILD)/$$name.log)"; \
	    grep -E "FAIL|eye|underrun|shown" $(WARP_BUILD)/$$name.log | head -8; \
	  fi; \
	done; \
	echo "warp: $$pass passed, $$fail failed"; test $$fail -eq 0

# OUT-OF-CONTEXT SYNTHESIS AND PLACEMENT AT 120 MHZ
WARP_SEED ?= 1

.PHONY: warp-synth warp-pnr

warp-synth: $(WARP_BUILD)/hmd_warp.json

$(WARP_BUILD)/hmd_warp.json: $(WARP_COMMON) $(WARP_RTL)
	mkdir -p $(WARP_BUILD)
	yosys -q -l $(WARP_BUILD)/synth.log -p "read_slang $(WARP_COMMON) $(WARP_RTL) --top hmd_warp; \
	  synth_ecp5 -nowidelut -json $@; tee -o $(WARP_BUILD)/synth_stat.txt stat"

warp-pnr: $(WARP_BUILD)/hmd_warp.json
	echo 'ctx.addClock("clk", 120)' > $(WARP_BUILD)/clock.py
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed $(WARP_SEED) \
	  --json $< --pre-pack $(WARP_BUILD)/clock.py --log $(WARP_BUILD)/pnr_$(WARP_SEED).log \
	  --report $(WARP_BUILD)/pnr_$(WARP_SEED).json --detailed-timing-report
