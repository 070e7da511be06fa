# Unit tests of the returning buffer: memory-side map and ring writer
RING_RTL_DIR ?= rtl
RING_COMMON  := $(RING_RTL_DIR)/common/hmd_pkg.sv $(filter-out $(RING_RTL_DIR)/common/hmd_pkg.sv,$(wildcard $(RING_RTL_DIR)/common/*.sv))
RING_RTL     := $(addprefix $(RING_RTL_DIR)/mem/,hmd_mem_pkg.sv hmd_sdram_ctrl.sv hmd_sdram_port.sv hmd_video_capture.sv \
                  hmd_tiler.sv hmd_frame_buffers.sv hmd_layer_writer.sv hmd_mem_system.sv)
RING_BUILD   := $(BUILD)/ring
RING_VFLAGS  := --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --assert -j 2
VERILATOR    ?= verilator

.PHONY: ring-test ring-test-map ring-test-map-model ring-test-writer ring-test-writer-model

ring-test: ring-test-map ring-test-map-model ring-test-writer ring-test-writer-model

$(RING_BUILD)/map/sim: tb/unit/ring/tb_ring_map.sv tb/unit/mem/sdram_check_model.sv $(RING_COMMON) $(RING_RTL)
	@mkdir -p $(RING_BUILD)/map
	$(VERILATOR) $(RING_VFLAGS) $(RING_COMMON) $(RING_RTL) tb/unit/mem/sdram_check_model.sv tb/unit/ring/tb_ring_map.sv \
	  --top-module tb_ring_map --Mdir $(RING_BUILD)/map -o sim >$(RING_BUILD)/map/build.log 2>&1 || (tail -30 $(RING_BUILD)/map/build.log; exit 1)

ring-test-map: $(RING_BUILD)/map/sim
	$(RING_BUILD)/map/sim
	$(RING_BUILD)/map/sim +vlines=32
	$(RING_BUILD)/map/sim +vlines=16

# Each spoiled model of the map must be caught by its own check, on a run that passes unspoiled.
RING_MAP_FAULTS := 1:read 2:order 3:word 4:last 5:read 6:slot 7:time 8:ready

ring-test-map-model: $(RING_BUILD)/map/sim
	@$(RING_BUILD)/map/sim +vlines=32 +quick >$(RING_BUILD)/map/fault0.log 2>&1 || \
	  { echo "FAIL ring-test-map-model: the unspoiled run fails, so no fault can be shown"; tail -5 $(RING_BUILD)/map/fault0.log; exit 1; }
	@for case in $(RING_MAP_FAULTS); do \
	  fault=$${case%%:*}; kind=$${case##*:}; log=$(RING_BUILD)/map/fault$$fault.log; \
	  if $(RING_BUILD)/map/sim +vlines=32 +quick +model_fault=$$fault >$$log 2>&1; then \
	    echo "FAIL ring-test-map-model: model fault $$fault not caught"; exit 1; fi; \
	  grep -q "ERROR $$kind " $$log || { echo "FAIL ring-test-map-model: model fault $$fault gave no $$kind error"; tail -5 $$log; exit 1; }; \
	  echo "model fault $$fault caught by the $$kind check"; \
	done
	@echo "PASS ring-test-map-model: every spoiled map model caught"

$(RING_BUILD)/writer/sim: tb/unit/ring/tb_ring_writer.sv tb/unit/mem/sdram_check_model.sv $(RING_COMMON) $(RING_RTL)
	@mkdir -p $(RING_BUILD)/writer
	$(VERILATOR) $(RING_VFLAGS) $(RING_COMMON) $(RING_RTL) tb/unit/mem/sdram_check_model.sv tb/unit/ring/tb_ring_writer.sv \
	  --top-module tb_ring_writer --Mdir $(RING_BUILD)/writer -o sim >$(RING_BUILD)/writer/build.log 2>&1 || (tail -30 $(RING_BUILD)/writer/build.log; exit 1)

RING_CASES ?= 0 1 2 3 4

# Every case runs, and the target fails at the end if any of them failed.
ring-test-writer: $(RING_BUILD)/writer/sim
	@failed=""; \
	for run in $(foreach c,$(RING_CASES),case=$(c):vlines=32) case=2:vlines=16 case=0:vlines=48 \
	    $(foreach c,$(RING_CASES),case=$(c):vlines=32:second_loss:no_reset); do \
	  args=$$(echo $$run | sed 's/^/+/; s/:/ +/g'); log=$(RING_BUILD)/writer/$$(echo $$run | tr '=:' '-_').log; \
	  $(RING_BUILD)/writer/sim $$args >$$log 2>&1 || failed="$$failed $$run"; \
	  grep -E "ERROR|^(PASS|FAIL)|ring \(start|read back|clock stopped" $$log | cut -c1-240 | head -30; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL ring-test-writer:$$failed"; exit 1; fi
	@echo "PASS ring-test-writer"

# Each spoiled model of the writer must be caught by its own check, on a run that passes unspoiled.
RING_WRITER_FAULTS := 1:origin 2:layout 3:row0 4:publish 5:ring 6:ring_ok 7:alloc 8:readback

ring-test-writer-model: $(RING_BUILD)/writer/sim
	@$(RING_BUILD)/writer/sim +vlines=16 +no_reset >$(RING_BUILD)/writer/fault0.log 2>&1 || \
	  { echo "FAIL ring-test-writer-model: the unspoiled run fails, so no fault can be shown"; grep ERROR $(RING_BUILD)/writer/fault0.log | head -5; exit 1; }
	@for case in $(RING_WRITER_FAULTS); do \
	  fault=$${case%%:*}; kind=$${case##*:}; log=$(RING_BUILD)/writer/fault$$fault.log; \
	  if $(RING_BUILD)/writer/sim +vlines=16 +no_reset +model_fault=$$fault >$$log 2>&1; then \
	    echo "FAIL ring-test-writer-model: model fault $$fault not caught"; exit 1; fi; \
	  grep -q "ERROR $$kind " $$log || { echo "FAIL ring-test-writer-model: model fault $$fault gave no $$kind error"; tail -5 $$log; exit 1; }; \
	  echo "model fault $$fault caught by the $$kind check"; \
	done
	@echo "PASS ring-test-writer-model: every spoiled writer model caught"
