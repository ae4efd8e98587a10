# Release 1.2, layout side: the patched RTL synthesized, its changes mapped onto the spare cells of
# the routed release 1.1 database, and that database rewired on the metal and via layers alone.

ECO_START ?= build/flow
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_PLAN := $(ECO_DIR)/plan.tsv
ECO_CHANGED := $(ECO_DIR)/changed.txt
ECO_SIGNOFF_OUT := build/signoff/eco
ECO_HOOKS ?= tools/eco_hooks.tcl

.PHONY: eco eco-synth eco-plan eco-equiv eco-signoff eco-checks

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_DIR)/inputs.hash: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(SDC_FILES) tools/tools.mk tools/synth.sh tools/synth.tcl tools/share_ties.py,$(SYNTH) corr_rx=$(CORR_RX))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.hash
	$(SYNTH) out=$(ECO_SYNTH_DIR) corr_rx=$(CORR_RX) $(ECO_RTL_FILES)

# PLAN
# The registers whose next state differs between the routed netlist and the patched one, and the
# pin moves onto the nearest spares that give the new functions.
eco-plan: $(ECO_PLAN)

ECO_PLAN_INPUTS = eco/eco_plan.py flow/scan_chains.py checks/liberty.py $(ECO_START)/glazing_ddm_final.v \
  $(ECO_START)/final.def $(ECO_START)/reports/spares.txt $(ECO_NETLIST)

$(ECO_STAMPS)/plan.hash: $(ECO_START)/final.def $(ECO_START)/glazing_ddm_final.v $(ECO_NETLIST) FORCE
	$(call content_stamp,$(ECO_PLAN_INPUTS),)

$(ECO_PLAN) $(ECO_CHANGED): $(ECO_STAMPS)/plan.hash
	python3 eco/eco_plan.py --netlist $(ECO_START)/glazing_ddm_final.v --def $(ECO_START)/final.def \
	  --spares $(ECO_START)/reports/spares.txt --target $(ECO_NETLIST) --plan $(ECO_PLAN) \
	  --report $(ECO_DIR)/plan.txt --changed $(ECO_CHANGED)

# LAYOUT
# The router reads the routed release 1.1 database, moves the planned pins, routes the touched nets
# again and writes the database, DEF, netlist and parasitics of release 1.2.
eco: $(ECO_FLOW)/glazing_ddm.gds $(ECO_FLOW)/reports/frozen_wires.rpt

ECO_STAGE_INPUTS = eco/eco.tcl flow/config.tcl $(wildcard $(ECO_HOOKS) $(PNR_HOOKS)) $(SDC) $(ECO_PLAN) \
  $(ECO_START)/6_final.odb $(ECO_START)/final.spef $(ECO_START)/reports/spares.txt

$(ECO_STAMPS)/layout.hash: $(ECO_PLAN) FORCE
	$(call content_stamp,$(ECO_STAGE_INPUTS),$(PNR) -threads $(THREADS))

$(ECO_FLOW)/final.def $(ECO_FLOW)/glazing_ddm_final.v $(ECO_FLOW)/final.spef &: $(ECO_STAMPS)/layout.hash
	mkdir -p $(ECO_FLOW)/logs
	ECO_START=$(ECO_START)/6_final.odb ECO_PLAN=$(ECO_PLAN) FLOW_RESULTS=$(ECO_FLOW) \
	  FLOW_NETLIST=$(ECO_START)/glazing_ddm_final.v FLOW_SDC=$(SDC) FLOW_HOOKS=$(ECO_HOOKS) \
	  $(PNR) -threads $(THREADS) -exit eco/eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_eco.log

$(ECO_FLOW)/glazing_ddm.gds: $(ECO_FLOW)/final.def flow/merge_gds.py
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$< -rd gds=$@ 2>&1 | tee $(ECO_FLOW)/logs/6_gds.log

# Every net but the touched ones keeps its wires, and nothing outside the nets changes.
$(ECO_FLOW)/reports/frozen_wires.rpt: $(ECO_FLOW)/final.def checks/frozen_wires.py
	python3 checks/frozen_wires.py --start $(ECO_START)/final.def --changed $< \
	  --nets $(ECO_FLOW)/reports/eco_nets.txt --report $@.new
	mv $@.new $@

# EQUIVALENCE
# The routed release 1.2 netlist against the patched synthesized one must pass, and against the
# routed release 1.1 netlist must fail at the planned registers alone (a spare flop that takes a
# new register counts as changed).
eco-equiv: $(ECO_DIR)/equiv/patched.pass $(ECO_DIR)/equiv/release11.pass

$(ECO_DIR)/equiv/patched.hash: $(ECO_FLOW)/glazing_ddm_final.v $(ECO_NETLIST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) tools/equiv.sh tools/tools.mk,$(EQUIV))

$(ECO_DIR)/equiv/patched.pass: $(ECO_DIR)/equiv/patched.hash
	rm -f $@
	$(EQUIV) name=eco_patched netlist=$(ECO_FLOW)/glazing_ddm_final.v golden=$(ECO_NETLIST)
	touch $@

$(ECO_DIR)/equiv/release11.hash: $(ECO_FLOW)/glazing_ddm_final.v $(ECO_START)/glazing_ddm_final.v $(ECO_CHANGED) FORCE
	$(call content_stamp,$(filter-out FORCE,$^) eco/equiv_points.py tools/equiv.sh tools/tools.mk,$(EQUIV))

$(ECO_DIR)/equiv/release11.pass: $(ECO_DIR)/equiv/release11.hash
	rm -f $@
	status=0; $(EQUIV) name=eco_release11 netlist=$(ECO_FLOW)/glazing_ddm_final.v \
	  golden=$(ECO_START)/glazing_ddm_final.v report=$(ECO_DIR)/equiv/release11.json || status=$$?; \
	if [ $$status -ne 1 ]; then echo "the check against release 1.1 ended with $$status, not with a difference"; exit 1; fi
	python3 eco/equiv_points.py $(ECO_DIR)/equiv/release11.json --expect $(ECO_CHANGED)
	touch $@

# SIGN-OFF AND CHECKS
# Sign-off of the ECO layout, then the project checks on it, which read that run's current files.
# Either verdict fails the target, but the checks run whatever sign-off said.
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

eco-signoff: eco eco-equiv
	status=0; $(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) || status=$$?; \
	  $(MAKE) -k eco-checks || status=1; exit $$status

ECO_CHECKS := check-manufacturability check-utilization-final check-outline check-clocks check-current-density \
  check-scan-shift

eco-checks:
	$(MAKE) -k $(ECO_CHECKS) CHECK_FLOW=$(ECO_FLOW) CHECK_OUT=$(ECO_DIR)/checks CHECK_SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)

# AFFECTED PATHS
# Setup and hold at the endpoints that the moved cells reach, and from the moved flops, on the
# release 1.1 layout and on the ECO, each on its own sign-off run's parasitics, one corner at a time.
ECO_START_SIGNOFF ?= build/signoff/$(DESIGN)
ECO_TIMING = TIMING_DEF=$(1)/final.def TIMING_SPEF=$(2)/parasitics/$(3).spef TIMING_CORNER=$(firstword $(subst _, ,$(3))) \
  TIMING_ENDPOINTS=$(ECO_FLOW)/reports/eco_endpoints.txt TIMING_OUT=$(ECO_DIR)/timing/$(4)_$(3).tsv \
  timeout 1800 $(OPENROAD) -no_init -threads 4 -exit eco/affected_timing.tcl

.PHONY: eco-timing
eco-timing: $(ECO_FLOW)/final.def
	mkdir -p $(ECO_DIR)/timing
	$(call ECO_TIMING,$(ECO_START),$(ECO_START_SIGNOFF),slow_1p08V_125C,start)
	$(call ECO_TIMING,$(ECO_START),$(ECO_START_SIGNOFF),fast_1p32V_m40C,start)
	$(call ECO_TIMING,$(ECO_FLOW),$(ECO_SIGNOFF_OUT),slow_1p08V_125C,eco)
	$(call ECO_TIMING,$(ECO_FLOW),$(ECO_SIGNOFF_OUT),fast_1p32V_m40C,eco)
	cd $(ECO_DIR)/timing && paste start_slow_1p08V_125C.tsv eco_slow_1p08V_125C.tsv start_fast_1p32V_m40C.tsv \
	  eco_fast_1p32V_m40C.tsv | cut -f1,2,5,9,12 | sed '1s/.*/endpoint setup_slow_start setup_slow_eco hold_fast_start hold_fast_eco/' \
	  | column -t | tee affected.txt

# HAND-OFF VIEWS OF RELEASE 1.2
# make handoff writes them from this stage's layout and its sign-off run (flow/handoff.mk).
