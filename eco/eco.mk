# Release 1.2, function side: a patched copy of the RTL and testbench, the bench on the simulator
# and the sign-off function groups on the copy. The release 1.1 sources stay as they are.

include tools/bench.mk

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/release_1_2.patch
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_INPUTS := $(shell find rtl tb tests/cases -type f -not -path '*/__pycache__/*') design.json \
  $(ECO_PATCH) eco/design_json.py

ECO_TESTS := $(shell python3 -c "import json; print(' '.join(a.removeprefix('+test=') for a in json.load(open('design.json'))['bench']['plusargs']))") sequencer
ECO_PERIOD := +period_ns=$(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
ECO_BENCH_FILES := $(ECO_SRC)/tb/glz_tb.sv
ECO_TIMEOUT := 900

.PHONY: eco-src eco-bench eco-bench-frozen-rtl eco-function eco-ci

# PATCHED COPY
# The patch must apply exactly, so a hunk that needs an offset or fuzz stops the build too.
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cd $(ECO_SRC) && patch -p1 -F0 --batch --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH) > patch.log \
	  || { cat patch.log; exit 1; }
	@if grep -Ei 'offset|fuzz' $(ECO_SRC)/patch.log; then echo "$(ECO_PATCH) does not apply exactly"; exit 1; fi
	python3 eco/design_json.py --src $(ECO_SRC) --out $@ +test=sequencer

# BENCH ON THE PATCHED COPY
# Every run of the patched design.json, each on its own, so that make -j runs them side by side.
eco-bench: $(addprefix eco-run-,$(ECO_TESTS))

eco-run-%: $(ECO_SRC)/design.json
	status=0; $(SIM_BENCH) dir=$(ECO_SRC) top=glz_tb log=$(ECO_DIR)/bench/$*.log timeout=$(ECO_TIMEOUT) \
	  $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(ECO_BENCH_FILES) +test=$* $(ECO_PERIOD) || status=$$?; \
	python3 eco/bench_verdict.py $(ECO_DIR)/bench/$*.log --status $$status

# PATCHED BENCH ON THE RELEASE 1.1 RTL
# Passes only when the sequencer test fails for the reason the change removes. The error limit is
# raised so that the run goes to its end. Pointing ECO_FROZEN_RTL_DIR at the patched RTL must make
# it fail.
ECO_FROZEN_RTL_DIR ?= rtl

eco-bench-frozen-rtl: $(ECO_SRC)/design.json
	status=0; $(SIM_BENCH) dir=$(ECO_SRC) top=glz_tb log=$(ECO_DIR)/frozen_rtl/sequencer.log timeout=$(ECO_TIMEOUT) \
	  $(patsubst rtl/%,$(ECO_FROZEN_RTL_DIR)/%,$(RTL_FILES)) $(ECO_BENCH_FILES) +test=sequencer +max_errors=1000 \
	  $(ECO_PERIOD) || status=$$?; \
	python3 eco/bench_verdict.py $(ECO_DIR)/frozen_rtl/sequencer.log --status $$status --expect sequencer-fail

# SIGN-OFF FUNCTION GROUPS ON THE COPY
eco-function: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/eco_function

eco-ci:
	$(MAKE) eco-bench-frozen-rtl
	$(MAKE) eco-function

include eco/eco_layout.mk
