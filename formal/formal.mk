# rules of formal
FORMAL_OUT := $(BUILD)/formal
MODEL_RUNS := $(shell awk '!/^\#/ && NF {print $$1}' formal/runs.txt)

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

# Each run is its model with the constants of its line in formal/runs.txt.
# A mutant must fail; the pipeline model relies on its liveness property
# instead of the stuck-state check, because every clock has a move.
$(addprefix model-,$(MODEL_RUNS)): model-%:
	formal/run_model.sh $* $(FORMAL_OUT)
