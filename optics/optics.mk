# OPTICS REFERENCE AND CASES
OPTICS_BUILD := $(BUILD)/optics
OPTICS_CASES := tests/cases/optics
OPTICS_FRAMES := tests/cases/frames
OPTICS_CHECK := $(PYTHON) optics/error_check.py --frames $(OPTICS_FRAMES) \
  --model $(MODEL_BUILD)/picture_model

.PHONY: optics-cases optics-cases-check optics-error optics-error-bad

# Rewrites the committed cases and frames.
optics-cases:
	$(PYTHON) optics/generate.py --cases $(OPTICS_CASES) --frames $(OPTICS_FRAMES)

optics-cases-check:
	rm -rf $(OPTICS_BUILD)/generated
	$(PYTHON) optics/generate.py --cases $(OPTICS_BUILD)/generated/optics \
	  --frames $(OPTICS_BUILD)/generated/frames
	diff -r $(OPTICS_BUILD)/generated/optics $(OPTICS_CASES)
	diff -r $(OPTICS_BUILD)/generated/frames $(OPTICS_FRAMES)
	@echo "optics cases match their generator"

optics-error: $(MODEL_BUILD)/picture_model
	mkdir -p $(OPTICS_BUILD)
	rm -f $(OPTICS_BUILD)/model-error.md
	$(OPTICS_CHECK) --case $(OPTICS_CASES)/level --build $(OPTICS_BUILD)/level \
	  --markdown $(OPTICS_BUILD)/model-error.md --ideal
	$(OPTICS_CHECK) --case $(OPTICS_CASES)/turn --build $(OPTICS_BUILD)/turn \
	  --markdown $(OPTICS_BUILD)/model-error.md --ideal

# A node moved by 64 LSB (about 0.8 texels) must break the bound.
optics-error-bad: $(MODEL_BUILD)/picture_model
	mkdir -p $(OPTICS_BUILD)/bad
	if $(OPTICS_CHECK) --case $(OPTICS_CASES)/level --build $(OPTICS_BUILD)/bad \
	  --perturb 1,1,412,64 > $(OPTICS_BUILD)/bad/log.txt 2>&1; then \
	  echo "FAIL the error check passed a perturbed mesh"; exit 1; fi
	grep "^FAIL eye 1 green" $(OPTICS_BUILD)/bad/log.txt
	grep -q "^optics error level: [0-9]* passed, [1-9][0-9]* failed" $(OPTICS_BUILD)/bad/log.txt
	@echo "optics error check rejects the perturbed mesh"

model-test: optics-cases-check optics-error optics-error-bad
