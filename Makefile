SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

include tools/tools.mk

# LEVELS
# LEVEL selects the design: the base, glazing_ddm, or its long-range derivative, glazing_ddm_lr.
# The base builds in build/ as it always has, the derivative in build/lr/. make signoff and make ci
# take both levels unless LEVEL is given; every other target takes the base unless it is given.
LEVELS := glazing_ddm glazing_ddm_lr
ifeq ($(origin LEVEL),undefined)
LEVEL_LIST := $(LEVELS)
LEVEL := glazing_ddm
else
LEVEL_LIST := $(LEVEL)
endif
ifneq ($(words $(LEVEL)),1)
$(error LEVEL is "$(LEVEL)": one of $(LEVELS))
endif
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is "$(LEVEL)": one of $(LEVELS))
endif

LEVEL_JSON_glazing_ddm := design.json
LEVEL_JSON_glazing_ddm_lr := designs/glazing_ddm_lr.json
LEVEL_BUILD_glazing_ddm := build
LEVEL_BUILD_glazing_ddm_lr := build/lr

DESIGN := $(LEVEL)
DESIGN_JSON := $(LEVEL_JSON_$(LEVEL))
LEVEL_BUILD := $(LEVEL_BUILD_$(LEVEL))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
design_field = $(shell python3 -c "import json; value = json.load(open('$(DESIGN_JSON)'))$(1); \
  print(' '.join(value) if isinstance(value, list) else value)")
RTL_FILES := $(call design_field,['files'])
SRAM := $(call design_field,['macros'][0])
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc
SDC_FILES := $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl

# The netlist must be built with the RTL's own default, which every sign-off check elaborates.
CORR_RX ?= $(shell sed -n 's/^ *parameter int CORR_RX = \([0-9]*\).*/\1/p' rtl/$(DESIGN).sv)

SYNTH_DIR := $(LEVEL_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
UNITS_DIR := $(SYNTH_DIR)/units_rx$(CORR_RX)
EQUIV_DIR := $(LEVEL_BUILD)/equiv
EQUIV_NAME := $(if $(filter build,$(LEVEL_BUILD)),,$(notdir $(LEVEL_BUILD))/)
SYNTH_LEVEL := top=$(DESIGN) sram=$(SRAM) sdc=$(FUNC_SDC) corr_rx=$(CORR_RX)

# Where the layout flow leaves the design after global placement, scan chains stitched.
FLOW_DIR := $(LEVEL_BUILD)/flow
PLACED_DEF ?= $(FLOW_DIR)/3_place.def
PLACED_NETLIST ?= $(FLOW_DIR)/3_place.v

.PHONY: rtl-lint synth cells equiv equiv-placed bench function power-sources signoff handoff early validate ci FORCE

# CONTENT STAMPS
# A stamp holds a hash of a stage's input files and settings and is rewritten only when that hash
# changes, so a stage runs again when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/tools.mk tools/synth.sh tools/synth.tcl \
  tools/share_ties.py tools/unit_cells.py

# RTL
rtl-lint:
	$(LINT) out=$(LEVEL_BUILD)/lint top=$(DESIGN) sram=$(SRAM) $(RTL_FILES)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.hash: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH) $(SYNTH_LEVEL))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.hash
	$(SYNTH) out=$(SYNTH_DIR) $(SYNTH_LEVEL) $(RTL_FILES)

cells: $(UNITS_DIR)/cells_by_unit.txt

$(UNITS_DIR)/inputs.hash: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_UNITS) $(SYNTH_LEVEL))

$(UNITS_DIR)/cells_by_unit.txt: $(UNITS_DIR)/inputs.hash
	$(SYNTH_UNITS) out=$(UNITS_DIR) $(SYNTH_LEVEL) $(RTL_FILES)

# EQUIVALENCE
# The synthesized netlist, and the placed one with its scan chains, against the RTL.
equiv: $(EQUIV_DIR)/synth.pass

$(EQUIV_DIR)/synth.hash: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk,$(EQUIV) $(SYNTH_LEVEL))

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.hash
	rm -f $@
	$(EQUIV) name=$(EQUIV_NAME)synth netlist=$(SYNTH_NETLIST) hints=$(SYNTH_DIR)/stages top=$(DESIGN) sram=$(SRAM) \
	  corr_rx=$(CORR_RX) $(RTL_FILES)
	touch $@

equiv-placed: $(EQUIV_DIR)/placed.pass

$(EQUIV_DIR)/placed.hash: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(PLACED_NETLIST) $(RTL_FILES) tools/equiv.sh tools/tools.mk,$(EQUIV) $(SYNTH_LEVEL))

$(EQUIV_DIR)/placed.pass: $(EQUIV_DIR)/placed.hash
	rm -f $@
	$(EQUIV) name=$(EQUIV_NAME)placed netlist=$(PLACED_NETLIST) hints=$(SYNTH_DIR)/stages top=$(DESIGN) sram=$(SRAM) \
	  corr_rx=$(CORR_RX) $(RTL_FILES)
	touch $@

# SIGN-OFF
validate:
	$(SIGNOFF) validate $(SIGNOFF_CONFIG)

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench

# The testbench with its mutants and coverage, as CI runs it.
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(LEVEL_BUILD)/signoff/function

# The IR-drop check feeds the grid where the chip's TopMetal2 straps cross the routed TopMetal1
# straps, so the feed points follow the layout.
POWER_SOURCES := signoff/$(DESIGN)_power.toml

power-sources: $(POWER_SOURCES)

$(FLOW_DIR)/stamps/power_sources.hash: $(FLOW_DIR)/final.def FORCE
	$(call content_stamp,flow/power_sources.py $(FLOW_DIR)/final.def,)

# The file is committed, so a checkout can leave it older than the layout with a newer date: it is
# written on every call and only its content counts.
$(POWER_SOURCES): $(FLOW_DIR)/stamps/power_sources.hash FORCE
	python3 flow/power_sources.py $(FLOW_DIR)/final.def $@

# The whole sign-off on the routed layout, then the project checks, which read its current files.
# The levels' layouts are built side by side and then signed off one at a time, since a whole
# sign-off run takes most of the machine. Either verdict of either level fails the target, but
# every level is signed off and checked whatever the others gave.
.PHONY: layout-level signoff-level
signoff:
	status=0; \
	$(MAKE) -k -j $(words $(LEVEL_LIST)) --output-sync=line $(addprefix layout-,$(LEVEL_LIST)) || status=1; \
	for level in $(LEVEL_LIST); do $(MAKE) signoff-level LEVEL=$$level || status=1; done; \
	exit $$status

layout-%:
	$(MAKE) layout-level LEVEL=$* 2>&1 | sed -u 's/^/[$*] /'

layout-level: finish power-sources

signoff-level:
	@grep -q '"$(POWER_SOURCES)"' $(SIGNOFF_CONFIG) || { echo '$(SIGNOFF_CONFIG) does not include $(POWER_SOURCES)'; exit 1; }
	status=0; $(SIGNOFF) run $(SIGNOFF_CONFIG) || status=$$?; $(MAKE) -k checks || status=1; \
	echo "$(DESIGN): sign-off and project checks ended with status $$status"; exit $$status

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

include flow/handoff.mk

# EARLIER RELEASES
# make release RELEASE=2.0 checks that release's commit out as a worktree under build/releases and
# runs the commit's own make signoff there, with a build folder of its own. The worktree has no
# locked files beside it, so its sign-off reads the lock check as not applicable. From LR 1.0 on a
# commit's make signoff takes both levels, so lr1.0 also rebuilds release 3.1 and 3.2 also LR 1.1.
RELEASE_COMMIT_1.0 := bca2787
RELEASE_COMMIT_1.1 := 13cd1d8
RELEASE_COMMIT_1.2 := a4abbce
RELEASE_COMMIT_2.0 := d76ace3
RELEASE_COMMIT_2.1 := 56784d1
RELEASE_COMMIT_3.0 := a72bcfb
RELEASE_COMMIT_3.1 := 557c488
RELEASE_COMMIT_3.2 := 8df1e24
RELEASE_COMMIT_lr1.0 := fcc43e0
RELEASE_COMMIT_lr1.1 := 8df1e24
RELEASE_GOALS ?= signoff
RELEASE_TREE = build/releases/$(RELEASE)

.PHONY: release
release:
	@test -n '$(RELEASE_COMMIT_$(RELEASE))' || { echo 'RELEASE is "$(RELEASE)": 1.0, 1.1, 1.2, 2.0, 2.1, 3.0, 3.1, 3.2, lr1.0 or lr1.1'; exit 1; }
	git worktree prune
	if [ -e $(RELEASE_TREE) ]; then git -C $(RELEASE_TREE) checkout --detach $(RELEASE_COMMIT_$(RELEASE)); \
	  else mkdir -p $(dir $(RELEASE_TREE)) && git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)); fi
	git -C $(RELEASE_TREE) status --porcelain | { ! grep -q .; } || { echo '$(RELEASE_TREE) has changes'; exit 1; }
	mkdir -p $(RELEASE_TREE)/build
	$(MAKE) -C $(RELEASE_TREE) $(RELEASE_GOALS) 2>&1 | tee build/releases/$(RELEASE).log

# CONTINUOUS INTEGRATION
# The bench with its mutants and coverage, the trim loop at every gain, the layout through global
# placement with its equivalence proof, the constraints against the placed design, and the
# floorplan targets, for each level. The levels run side by side, each line marked with its level.
.PHONY: ci-level
ci:
	$(MAKE) -k -j $(words $(LEVEL_LIST)) --output-sync=line $(addprefix ci-,$(LEVEL_LIST))

ci-%:
	$(MAKE) ci-level LEVEL=$* 2>&1 | sed -u 's/^/[$*] /'

# Every part runs whatever the others gave, but those that read the placed design wait for it.
ci-level:
	status=0; \
	$(MAKE) function || status=1; \
	$(MAKE) check-loop || status=1; \
	if $(MAKE) place; then \
	  $(MAKE) equiv-placed || status=1; $(MAKE) early || status=1; $(MAKE) check-floorplan || status=1; \
	else status=1; fi; \
	exit $$status

FORCE:

-include flow/flow.mk
-include checks/checks.mk
