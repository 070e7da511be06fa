# rules of the I/O, host and top-level unit tests
IO_BUILD   := $(BUILD)/io
IO_COMMON  := rtl/common/hmd_pkg.sv rtl/common/hmd_sync2.sv rtl/common/hmd_sync2_tmr.sv \
              rtl/common/hmd_reset_sync.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_dpram.sv
IO_VFLAGS  := --binary --timing -Wno-fatal -Wno-lint -Wno-style
IO_PRIMS   := $(wildcard tb/primitives/*.v)

IO_LVDS_RTL    := rtl/io/hmd_scene_align.sv rtl/io/hmd_scene_rx.sv rtl/io/hmd_panel_tx.sv
IO_SCANOUT_RTL := rtl/io/hmd_word_sync.sv rtl/io/hmd_timing_gen.sv rtl/io/hmd_line_buffer.sv \
                  rtl/io/hmd_scanout.sv
IO_HOST_RTL    := rtl/host/hmd_spi_slave.sv rtl/host/hmd_bus_master.sv rtl/host/hmd_host_regs.sv \
                  rtl/host/hmd_host.sv

.PHONY: io-test io-lvds-test io-scanout-test io-host-test io-pins-test io-pins-placed io-top-smoke

io-test: io-host-test io-lvds-test io-scanout-test io-pins-test

$(IO_BUILD)/host/Vtb: $(IO_COMMON) $(IO_HOST_RTL) tb/unit/io/tb_host.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/host/obj $^ --top-module tb_host -o ../Vtb

io-host-test: $(IO_BUILD)/host/Vtb io-alert-test io-fault-test io-regmap-test
	$< | tee $(IO_BUILD)/host/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/host/run.log

# Alert store, fault monitor and the register map of doc/interface.rst, benches in tb/unit/host.
IO_ALERT_RTL := rtl/common/hmd_pkg.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_dpram.sv \
                rtl/common/hmd_secded_enc.sv rtl/host/hmd_alert_store.sv
IO_FAULT_RTL := rtl/common/hmd_pkg.sv rtl/common/hmd_tmr_reg.sv rtl/common/hmd_sync2_tmr.sv \
                rtl/common/hmd_reset_sync.sv rtl/common/hmd_fault_monitor.sv
IO_REGMAP_RTL := $(IO_COMMON) rtl/common/hmd_secded_enc.sv rtl/common/hmd_secded_dec.sv \
                 rtl/warp/hmd_warp_pkg.sv $(IO_HOST_RTL) rtl/host/hmd_alert_store.sv \
                 rtl/warp/hmd_warp_regs.sv rtl/warp/hmd_warp_mesh.sv

.PHONY: io-alert-test io-fault-test io-regmap-test

$(IO_BUILD)/alert/Vtb: $(IO_ALERT_RTL) tb/unit/host/tb_alert_store.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/alert/obj $^ --top-module tb_alert_store -o ../Vtb

io-alert-test: $(IO_BUILD)/alert/Vtb
	$< | tee $(IO_BUILD)/alert/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/alert/run.log

$(IO_BUILD)/fault/Vtb: $(IO_FAULT_RTL) tb/unit/host/tb_fault_monitor.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/fault/obj $^ --top-module tb_fault_monitor -o ../Vtb

io-fault-test: $(IO_BUILD)/fault/Vtb
	$< | tee $(IO_BUILD)/fault/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/fault/run.log

$(IO_BUILD)/regmap/Vtb: $(IO_REGMAP_RTL) tb/unit/host/tb_register_map.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/regmap/obj $^ --top-module tb_register_map -o ../Vtb

io-regmap-test: $(IO_BUILD)/regmap/Vtb
	$< | tee $(IO_BUILD)/regmap/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/regmap/run.log

$(IO_BUILD)/lvds/Vtb: $(IO_COMMON) $(IO_PRIMS) $(IO_LVDS_RTL) tb/unit/io/tb_lvds_loop.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/lvds/obj $^ --top-module tb_lvds_loop -o ../Vtb

# One run per word phase that the receiver has to find, and a blue picture with black blanking,
# whose blue bits look like DE in four of the wrong phases. An upset of two lock flag copies at
# once must be seen.
io-lvds-test: $(IO_BUILD)/lvds/Vtb
	rm -f $(IO_BUILD)/lvds/run.log
	for phase in 0 1 2 3 4 5 6; do $< +delay_bits=$$phase >> $(IO_BUILD)/lvds/run.log || exit 1; done
	for phase in 0 3; do $< +delay_bits=$$phase +blue=1 >> $(IO_BUILD)/lvds/run.log || exit 1; done
	grep "^tb_lvds_loop\|FAIL" $(IO_BUILD)/lvds/run.log
	test $$(grep -c "^1 passed, 0 failed" $(IO_BUILD)/lvds/run.log) -eq 9
	$< +upset_copies=2 > $(IO_BUILD)/lvds/two_copies.log
	! grep -q "^1 passed, 0 failed" $(IO_BUILD)/lvds/two_copies.log
	grep -q "^FAIL: lock lost while words were checked" $(IO_BUILD)/lvds/two_copies.log

$(IO_BUILD)/scanout/Vtb: $(IO_COMMON) $(IO_SCANOUT_RTL) tb/unit/io/tb_scanout.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/scanout/obj $^ --top-module tb_scanout -o ../Vtb

# Upsets of two copies or chains at once must show in the scan position seen in clk_warp.
io-scanout-test: $(IO_BUILD)/scanout/Vtb
	$< | tee $(IO_BUILD)/scanout/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/scanout/run.log
	$< +upset_copies=2 > $(IO_BUILD)/scanout/two_copies.log
	! grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/scanout/two_copies.log
	grep -q "scan_frame toggled without a frame start" $(IO_BUILD)/scanout/two_copies.log
	grep -q "not the next line made" $(IO_BUILD)/scanout/two_copies.log

# The pin check passes on the constraints and fails, with every planted fault named, on the bad copy.
io-pins-test:
	@mkdir -p $(IO_BUILD)/pins
	$(PYTHON) scripts/check_pins.py constraints/hmd_top.lpf
	! $(PYTHON) scripts/check_pins.py tests/cases/pins/bad_hmd_top.lpf > $(IO_BUILD)/pins/bad.log
	cat $(IO_BUILD)/pins/bad.log
	while IFS= read -r expected; do \
	  grep -qF "$$expected" $(IO_BUILD)/pins/bad.log || { echo "pins: not reported: $$expected"; exit 1; }; \
	done < tests/cases/pins/bad_hmd_top.expect
	@echo "pins: bad LPF rejected with every planted fault"

# Pins of a placed design: make io-pins-placed PLACED=build/pnr/seed1/routed.json
io-pins-placed:
	@mkdir -p $(IO_BUILD)/pins
	$(PYTHON) scripts/check_pins.py constraints/hmd_top.lpf --placed $(PLACED)
	$(PYTHON) -c "import json, sys; d = json.load(open('$(PLACED)')); m = next(iter(d['modules'].values())); \
	  c = [c for n, c in m['cells'].items() if n.startswith('lpanel_clk_p') and c['type'] == 'TRELLIS_IO'][0]; \
	  c['attributes']['NEXTPNR_BEL'] = c['attributes']['NEXTPNR_BEL'][:-1] + 'B'; \
	  json.dump(d, open('$(IO_BUILD)/pins/bad_placed.json', 'w'))"
	! $(PYTHON) scripts/check_pins.py constraints/hmd_top.lpf --placed $(IO_BUILD)/pins/bad_placed.json \
	  > $(IO_BUILD)/pins/bad_placed.log
	grep -q "placed: LVDS output lpanel_clk_p" $(IO_BUILD)/pins/bad_placed.log
	@echo "pins: placed design with a panel clock moved to its B pad rejected"

# Whole top with the left panel looped into the scene input and an oscillator stop; about six
# minutes, outside io-test.
IO_TOP_PKGS := rtl/common/hmd_pkg.sv $(filter-out rtl/common/hmd_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
IO_TOP_RTL := $(IO_TOP_PKGS) $(sort $(filter-out $(IO_TOP_PKGS),$(wildcard rtl/*/*.sv)))

$(IO_BUILD)/top_smoke/Vtb: $(IO_TOP_RTL) $(IO_PRIMS) tb/unit/io/tb_top_smoke.sv
	@mkdir -p $(@D)/obj
	verilator $(IO_VFLAGS) -Mdir $(IO_BUILD)/top_smoke/obj $^ --top-module tb_top_smoke -o ../Vtb

io-top-smoke: $(IO_BUILD)/top_smoke/Vtb
	$< | tee $(IO_BUILD)/top_smoke/run.log
	grep -q "^[0-9]* passed, 0 failed" $(IO_BUILD)/top_smoke/run.log
