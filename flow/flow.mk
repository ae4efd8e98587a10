SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

-include tools/tools.mk

# The level comes from LEVEL, as in the top Makefile: the base builds in build/, the derivative in build/lr/.
FLOW_LEVEL := $(or $(LEVEL),glazing_ddm)
FLOW_BUILD := $(or $(LEVEL_BUILD),$(if $(filter glazing_ddm,$(FLOW_LEVEL)),build,build/lr))
RESULTS ?= $(FLOW_BUILD)/flow
NETLIST ?= $(FLOW_BUILD)/synth/$(FLOW_LEVEL).v
SDC ?= constraints/$(FLOW_LEVEL)_func.sdc
SHIFT_SDC ?= constraints/$(FLOW_LEVEL)_shift.sdc
THREADS := 6
OPENROAD ?= openroad
KLAYOUT ?= klayout
PNR_HOOKS ?= tools/pnr_hooks.tcl

STAMPS := $(RESULTS)/stamps
LOGS := $(RESULTS)/logs
COMMON := flow/config.tcl flow/extract.tcl flow/flow.mk $(wildcard flow/levels/$(FLOW_LEVEL).tcl) $(wildcard $(PNR_HOOKS))
RUN_STAGE = mkdir -p $(LOGS) && FLOW_LEVEL=$(FLOW_LEVEL) FLOW_RESULTS=$(RESULTS) FLOW_NETLIST=$(NETLIST) FLOW_SDC=$(SDC) \
  FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_HOOKS=$(PNR_HOOKS) \
  FLOW_EXTRACTOR='$(OPENROAD) -no_init -threads $(THREADS)' \
  $(PNR) -threads $(THREADS) -exit $(1) 2>&1 | tee $(LOGS)/$(2).log

.PHONY: all floorplan pdn place cts route balance finish picture clean FORCE
all: finish

floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
balance: $(RESULTS)/5_1_balance.odb
finish: $(RESULTS)/final.def $(RESULTS)/$(FLOW_LEVEL).gds $(RESULTS)/layout_final.png
picture: $(RESULTS)/layout_placed.png

# CONTENT STAMPS
# Each stamp holds the hash of a stage's inputs and is rewritten only when that hash changes.
define stamp
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOORPLAN_INPUTS := $(COMMON) flow/floorplan.tcl $(NETLIST) $(SDC)
PDN_INPUTS := $(COMMON) flow/pdn.tcl $(RESULTS)/1_floorplan.odb
PLACE_INPUTS := $(COMMON) flow/place.tcl $(RESULTS)/2_pdn.odb $(SDC)
CTS_INPUTS := $(COMMON) flow/cts.tcl $(RESULTS)/3_place.odb $(SDC) $(SHIFT_SDC)
ROUTE_INPUTS := $(COMMON) flow/route.tcl $(RESULTS)/4_cts.odb $(SDC) $(SHIFT_SDC)
BALANCE_INPUTS := $(COMMON) flow/balance.tcl $(RESULTS)/5_route.odb $(SDC)
FINISH_INPUTS := $(COMMON) flow/finish.tcl $(RESULTS)/5_1_balance.odb $(SDC)
GDS_INPUTS := flow/merge_gds.py $(wildcard flow/levels/$(FLOW_LEVEL).tcl) $(RESULTS)/final.def

$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,pdn,$(PDN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,balance,$(BALANCE_INPUTS)))
$(eval $(call stamp,finish,$(FINISH_INPUTS)))
$(eval $(call stamp,gds,$(GDS_INPUTS)))
$(eval $(call stamp,picture_placed,flow/picture.tcl $(wildcard flow/levels/$(FLOW_LEVEL).tcl) $(RESULTS)/3_place.def))
$(eval $(call stamp,picture_final,flow/picture.tcl $(wildcard flow/levels/$(FLOW_LEVEL).tcl) $(RESULTS)/final.def))

# STAGES
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call RUN_STAGE,flow/floorplan.tcl,1_floorplan)

$(RESULTS)/2_pdn.odb: $(STAMPS)/pdn.hash
	$(call RUN_STAGE,flow/pdn.tcl,2_pdn)

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v: $(STAMPS)/place.hash
	$(call RUN_STAGE,flow/place.tcl,3_place)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash
	$(call RUN_STAGE,flow/cts.tcl,4_cts)

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash
	$(call RUN_STAGE,flow/route.tcl,5_route)

$(RESULTS)/5_1_balance.odb: $(STAMPS)/balance.hash
	$(call RUN_STAGE,flow/balance.tcl,5_1_balance)

$(RESULTS)/final.def $(RESULTS)/$(FLOW_LEVEL)_final.v: $(STAMPS)/finish.hash
	$(call RUN_STAGE,flow/finish.tcl,6_finish)

# GDS AND PICTURES
$(RESULTS)/$(FLOW_LEVEL).gds: $(STAMPS)/gds.hash
	FLOW_LEVEL=$(FLOW_LEVEL) $(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(RESULTS)/final.def -rd gds=$@ 2>&1 | tee $(LOGS)/6_gds.log

$(RESULTS)/layout_placed.png: $(STAMPS)/picture_placed.hash
	FLOW_LEVEL=$(FLOW_LEVEL) FLOW_DEF=$(RESULTS)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture_placed.log

$(RESULTS)/layout_final.png: $(STAMPS)/picture_final.hash
	FLOW_LEVEL=$(FLOW_LEVEL) FLOW_DEF=$(RESULTS)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/picture.tcl 2>&1 | tee $(LOGS)/picture_final.log

clean:
	rm -rf $(STAMPS) $(LOGS) $(RESULTS)/*.odb $(RESULTS)/*.def $(RESULTS)/*.gds $(RESULTS)/*.png
