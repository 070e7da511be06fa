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
