# Unit tests of the shared cells
COMMON_RTL := $(addprefix rtl/common/,hmd_pkg.sv hmd_sync2.sv hmd_sync2_tmr.sv hmd_tmr_reg.sv hmd_async_fifo.sv hmd_secded_enc.sv hmd_secded_dec.sv)
COMMON_BUILD := $(BUILD)/unit/common
VERILATOR ?= verilator

.PHONY: common-test
common-test:
	@mkdir -p $(COMMON_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) tb/unit/common/tb_secded.sv --top-module tb_secded -GK=64 --Mdir $(COMMON_BUILD)/secded64 -o sim >/dev/null
	$(COMMON_BUILD)/secded64/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) tb/unit/common/tb_secded.sv --top-module tb_secded -GK=32 --Mdir $(COMMON_BUILD)/secded32 -o sim >/dev/null
	$(COMMON_BUILD)/secded32/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) tb/unit/common/tb_async_fifo.sv --top-module tb_async_fifo --Mdir $(COMMON_BUILD)/fifo -o sim >/dev/null
	$(COMMON_BUILD)/fifo/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) tb/unit/common/tb_tmr_reg.sv --top-module tb_tmr_reg --Mdir $(COMMON_BUILD)/tmr -o sim >/dev/null
	$(COMMON_BUILD)/tmr/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) tb/unit/common/tb_sync2_tmr.sv --top-module tb_sync2_tmr --Mdir $(COMMON_BUILD)/sync -o sim >/dev/null
	$(COMMON_BUILD)/sync/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 rtl/common/hmd_reset_sync.sv tb/unit/common/tb_reset_sync.sv --top-module tb_reset_sync --Mdir $(COMMON_BUILD)/reset_sync -o sim >/dev/null
	$(COMMON_BUILD)/reset_sync/sim
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) rtl/common/hmd_reset_sync.sv rtl/common/hmd_fault_monitor.sv tb/unit/common/tb_monitor_sync.sv --top-module tb_monitor_sync --Mdir $(COMMON_BUILD)/monitor_sync -o sim >/dev/null
	$(COMMON_BUILD)/monitor_sync/sim
	@mkdir -p $(COMMON_BUILD)/sync_bad
	sed 's/(stable_b ^ stable_c))/(stable_a ^ stable_b))/' rtl/common/hmd_sync2_tmr.sv > $(COMMON_BUILD)/sync_bad/hmd_sync2_tmr.sv
	@! cmp -s rtl/common/hmd_sync2_tmr.sv $(COMMON_BUILD)/sync_bad/hmd_sync2_tmr.sv || { echo "common-test: the bad copy of hmd_sync2_tmr.sv is unchanged"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(filter-out %/hmd_sync2_tmr.sv,$(COMMON_RTL)) $(COMMON_BUILD)/sync_bad/hmd_sync2_tmr.sv tb/unit/common/tb_sync2_tmr.sv --top-module tb_sync2_tmr --Mdir $(COMMON_BUILD)/sync_bad -o sim >/dev/null
	@if $(COMMON_BUILD)/sync_bad/sim > $(COMMON_BUILD)/sync_bad/log 2>&1; then \
	  echo "FAIL tb_sync2_tmr passed with chain c left out of the compare"; exit 1; \
	else grep -m1 "^FAIL" $(COMMON_BUILD)/sync_bad/log; echo "PASS tb_sync2_tmr fails with chain c left out of the compare"; fi
	@mkdir -p $(COMMON_BUILD)/monitor_bad
	sed 's/ || |gray_mismatch$$//' rtl/common/hmd_fault_monitor.sv > $(COMMON_BUILD)/monitor_bad/hmd_fault_monitor.sv
	@! cmp -s rtl/common/hmd_fault_monitor.sv $(COMMON_BUILD)/monitor_bad/hmd_fault_monitor.sv || { echo "common-test: the bad copy of hmd_fault_monitor.sv is unchanged"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_RTL) rtl/common/hmd_reset_sync.sv $(COMMON_BUILD)/monitor_bad/hmd_fault_monitor.sv tb/unit/common/tb_monitor_sync.sv --top-module tb_monitor_sync --Mdir $(COMMON_BUILD)/monitor_bad -o sim >/dev/null
	@if $(COMMON_BUILD)/monitor_bad/sim > $(COMMON_BUILD)/monitor_bad/log 2>&1; then \
	  echo "FAIL tb_monitor_sync passed with the gray-count chains left out of the monitor"; exit 1; \
	else grep -m1 "^FAIL" $(COMMON_BUILD)/monitor_bad/log; echo "PASS tb_monitor_sync fails with the gray-count chains left out of the monitor"; fi
	@mkdir -p $(COMMON_BUILD)/reset_bad
	sed 's/(chain_b\[2\] ^ chain_c\[2\])/(chain_a[2] ^ chain_b[2])/' rtl/common/hmd_reset_sync.sv > $(COMMON_BUILD)/reset_bad/hmd_reset_sync.sv
	@! cmp -s rtl/common/hmd_reset_sync.sv $(COMMON_BUILD)/reset_bad/hmd_reset_sync.sv || { echo "common-test: the bad copy of hmd_reset_sync.sv is unchanged"; exit 1; }
	$(VERILATOR) --binary --timing -Wno-fatal -O2 $(COMMON_BUILD)/reset_bad/hmd_reset_sync.sv tb/unit/common/tb_reset_sync.sv --top-module tb_reset_sync --Mdir $(COMMON_BUILD)/reset_bad -o sim >/dev/null
	@if $(COMMON_BUILD)/reset_bad/sim > $(COMMON_BUILD)/reset_bad/log 2>&1; then \
	  echo "FAIL tb_reset_sync passed with chain c left out of the compare"; exit 1; \
	else grep -m1 "^FAIL" $(COMMON_BUILD)/reset_bad/log; echo "PASS tb_reset_sync fails with chain c left out of the compare"; fi
