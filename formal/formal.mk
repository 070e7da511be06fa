# rules of formal
FORMAL_OUT := $(BUILD)/formal
MUTANTS := $(shell awk '!/^\#/ && NF {print $$1}' formal/mutants.txt)

.PHONY: model model-messages model-pipeline $(addprefix model-mutant-,$(MUTANTS))

model: model-messages model-pipeline $(addprefix model-mutant-,$(MUTANTS))

model-messages:
	formal/run_model.sh formal/cache_messages.m $(FORMAL_OUT) pass stuck

# Every clock has a move, so the pipeline relies on its liveness property instead.
model-pipeline:
	formal/run_model.sh formal/cache_pipeline.m $(FORMAL_OUT) pass off

# A mutant copies its model with one constant changed and must fail.
$(addprefix model-mutant-,$(MUTANTS)): model-mutant-%:
	@set -e; \
	line=$$(awk '$$1 == "$*" {print $$2, $$3, $$4}' formal/mutants.txt); \
	set -- $$line; model=$$1; const=$$2; value=$$3; \
	mkdir -p $(FORMAL_OUT)/mutants; \
	sed -E "s/^(  $$const:) [a-z]+;/\1 $$value;/" formal/$$model.m > $(FORMAL_OUT)/mutants/$*.m; \
	grep -qE "^  $$const: $$value;" $(FORMAL_OUT)/mutants/$*.m || { echo "FAIL $*: constant $$const not found in $$model"; exit 1; }; \
	mode=stuck; [ $$model = cache_pipeline ] && mode=off; \
	formal/run_model.sh $(FORMAL_OUT)/mutants/$*.m $(FORMAL_OUT)/mutants fail $$mode
