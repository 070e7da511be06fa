# BIT-EXACT PICTURE MODEL
MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
MODEL_LIBRARY := model/picture.cpp model/picture.h

.PHONY: model-bin model-unit model-mutants model-golden model-golden-update

model-bin: $(MODEL_BUILD)/picture_model

$(MODEL_BUILD)/picture_model: model/main.cpp $(MODEL_LIBRARY)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ model/main.cpp model/picture.cpp

$(MODEL_BUILD)/test_picture: model/test_picture.cpp $(MODEL_LIBRARY)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -o $@ model/test_picture.cpp model/picture.cpp

model-unit: $(MODEL_BUILD)/test_picture
	mkdir -p $(MODEL_BUILD)/scratch
	$(MODEL_BUILD)/test_picture $(MODEL_BUILD)/scratch

# Every broken copy listed in model/mutants.tsv must fail the unit tests.
model-mutants:
	$(PYTHON) model/mutate.py --build $(MODEL_BUILD)/mutants --cxx "$(MODEL_CXX)" \
	  --flags "$(MODEL_CXXFLAGS)"

model-test: model-unit model-mutants

# GOLDEN RENDER
MODEL_GOLDEN := tests/cases/model/layers16
MODEL_GOLDEN_RUN := --case tests/cases/optics/layers --frames tests/cases/frames --lines 16

model-golden: $(MODEL_BUILD)/picture_model
	mkdir -p $(MODEL_BUILD)/golden
	$(MODEL_BUILD)/picture_model $(MODEL_GOLDEN_RUN) --out $(MODEL_BUILD)/golden
	cmp $(MODEL_BUILD)/golden/left.ppm $(MODEL_GOLDEN)/left.ppm
	cmp $(MODEL_BUILD)/golden/right.ppm $(MODEL_GOLDEN)/right.ppm
	@echo "model golden render matches"

model-golden-update: $(MODEL_BUILD)/picture_model
	$(MODEL_BUILD)/picture_model $(MODEL_GOLDEN_RUN) --out $(MODEL_GOLDEN)

model-test: model-golden
