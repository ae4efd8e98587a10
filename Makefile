SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk

DESIGN := glazing_ddm
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# The netlist must be built with the RTL's own default, which every sign-off check elaborates.
CORR_RX ?= $(shell sed -n 's/^ *parameter int CORR_RX = \([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)

SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS_DIR := $(SYNTH_DIR)/units_rx$(CORR_RX)
EQUIV_DIR := build/equiv

# Where the layout flow leaves the design after global placement, scan chains stitched.
PLACED_DEF ?= build/flow/3_place.def
PLACED_NETLIST ?= build/flow/3_place.v

.PHONY: rtl-lint synth cells equiv equiv-placed bench function power-sources signoff handoff early validate ci FORCE

# CONTENT STAMPS
# A stamp holds a hash of a stage's input files and settings and is rewritten only when that hash
# changes, so a stage runs again when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := design.json $(RTL_FILES) $(SDC_FILES) tools/tools.mk tools/synth.sh tools/synth.tcl \
  tools/share_ties.py tools/unit_cells.py

# RTL
rtl-lint:
	$(LINT) out=build/lint $(RTL_FILES)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH) corr_rx=$(CORR_RX))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	$(SYNTH) out=$(SYNTH_DIR) corr_rx=$(CORR_RX) $(RTL_FILES)

cells: $(UNITS_DIR)/cells_by_unit.txt

$(UNITS_DIR)/inputs.hash: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_UNITS) corr_rx=$(CORR_RX))

$(UNITS_DIR)/cells_by_unit.txt: $(UNITS_DIR)/inputs.hash
	$(SYNTH_UNITS) out=$(UNITS_DIR) corr_rx=$(CORR_RX) $(RTL_FILES)

# EQUIVALENCE
# The synthesized netlist, and the placed one with its scan chains, against the RTL.
equiv: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk,$(EQUIV))

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.hash
	rm -f $@
	$(EQUIV) name=synth netlist=$(SYNTH_NETLIST) hints=$(SYNTH_DIR)/stages corr_rx=$(CORR_RX) $(RTL_FILES)
	touch $@

equiv-placed: $(EQUIV_DIR)/placed.pass

$(EQUIV_DIR)/placed.hash: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk,$(EQUIV))

$(EQUIV_DIR)/placed.pass: $(EQUIV_DIR)/placed.hash
	rm -f $@
	$(EQUIV) name=placed netlist=$(PLACED_NETLIST) hints=$(SYNTH_DIR)/stages corr_rx=$(CORR_RX) $(RTL_FILES)
	touch $@

# SIGN-OFF
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# The testbench with its mutants and coverage, as CI runs it.
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

# The IR-drop check feeds the grid where the chip's TopMetal2 straps cross the routed TopMetal1
# straps, so the feed points follow the layout.
POWER_SOURCES := signoff/$(DESIGN)_power.toml

power-sources: $(POWER_SOURCES)

build/flow/stamps/power_sources.hash: build/flow/final.def FORCE
	$(call content_stamp,flow/power_sources.py build/flow/final.def,)

# The file is committed, so a checkout can leave it older than the layout with a newer date: it is
# written on every call and only its content counts.
$(POWER_SOURCES): build/flow/stamps/power_sources.hash FORCE
	python3 flow/power_sources.py build/flow/final.def $@

# The whole sign-off on the routed layout, then the project checks, which read its current files.
# Either verdict fails the target, but the checks run whatever sign-off said.
signoff: finish power-sources
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) || status=$$?; $(MAKE) -k checks || status=1; exit $$status

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

include flow/handoff.mk

# EARLIER RELEASES
# make release RELEASE=2.0 checks that release's commit out as a worktree under build/releases and
# runs the commit's own make signoff there, with a build folder of its own. The worktree has no
# locked files beside it, so its sign-off reads the lock check as not applicable.
RELEASE_COMMIT_1.0 := bca2787
RELEASE_COMMIT_1.1 := 13cd1d8
RELEASE_COMMIT_1.2 := a4abbce
RELEASE_COMMIT_2.0 := d76ace3
RELEASE_COMMIT_2.1 := 56784d1
RELEASE_COMMIT_3.0 := a72bcfb
RELEASE_COMMIT_3.1 := 557c488
RELEASE_GOALS ?= signoff
RELEASE_TREE = build/releases/$(RELEASE)

.PHONY: release
release:
	@test -n '$(RELEASE_COMMIT_$(RELEASE))' || { echo 'RELEASE is "$(RELEASE)": 1.0, 1.1, 1.2, 2.0, 2.1, 3.0 or 3.1'; exit 1; }
	git worktree prune
	if [ -e $(RELEASE_TREE) ]; then git -C $(RELEASE_TREE) checkout --detach $(RELEASE_COMMIT_$(RELEASE)); \
	  else mkdir -p $(dir $(RELEASE_TREE)) && git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)); fi
	git -C $(RELEASE_TREE) status --porcelain | { ! grep -q .; } || { echo '$(RELEASE_TREE) has changes'; exit 1; }
	mkdir -p $(RELEASE_TREE)/build
	$(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOALS) 2>&1 | tee build/releases/$(RELEASE).log

# CONTINUOUS INTEGRATION
# The bench with its mutants and coverage, the trim loop at every gain, the layout through global
# placement with its equivalence proof, the constraints against the placed design, and the
# floorplan targets.
ci:
	$(MAKE) function
	$(MAKE) check-loop
	$(MAKE) place
	$(MAKE) equiv-placed
	$(MAKE) early
	$(MAKE) check-floorplan

FORCE:

-include flow/flow.mk
-include checks/checks.mk
