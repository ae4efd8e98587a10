# Project checks: make check-selftest, check-manufacturability, ...
# Each check writes its report to $(CHECK_OUT) and fails when it cannot run.

ifndef SIM
-include tools/tools.mk
endif

# The level's names and figures stand in checks/levels/LEVEL.toml; the top Makefile gives the
# level's folders, and alone this file checks the base.
CHECK_LEVEL := $(or $(LEVEL),glazing_ddm)
CHECK_BUILD := $(or $(LEVEL_BUILD),build)
CHECK_TARGETS ?= checks/levels/$(CHECK_LEVEL).toml
check_target = $(shell python3 checks/targets.py $(CHECK_TARGETS) $(1))
CHECK_SRAM := $(call check_target,sram)

CHECK_OUT ?= $(CHECK_BUILD)/checks
CHECK_FLOW ?= $(CHECK_BUILD)/flow
CHECK_THREADS := 2
CHECK_TIMEOUT ?= 1800
CHECK_OPENROAD ?= openroad
CHECK_PYTHON := timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -python -exit

# The layout is read with the LEFs it was made with, the flow platform's copy of the kit;
# the Metal5 track grid is still compared with the kit's own technology LEF, and cell functions
# come from the kit's own Liberty.
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_TECH_LEF ?= $(CHECK_PLATFORM)/lef/sg13g2_tech.lef
CHECK_CELL_LEF ?= $(CHECK_PLATFORM)/lef/sg13g2_stdcell.lef
CHECK_SRAM_LEF ?= $(CHECK_PLATFORM)/lef/$(CHECK_SRAM).lef
CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_LIB ?= $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_SRAM_LIB ?= $(CHECK_KIT)/sg13g2_sram/lib/$(CHECK_SRAM)_typ_1p20V_25C.lib
CHECK_LEFS = --tech-lef $(CHECK_TECH_LEF) --lef $(CHECK_CELL_LEF) --lef $(CHECK_SRAM_LEF)
CHECK_VIEWS = $(CHECK_LEFS) --lib $(CHECK_CELL_LIB) --lib $(CHECK_SRAM_LIB)

CHECK_FLOORPLAN_DEF ?= $(CHECK_FLOW)/1_floorplan.def
CHECK_PDN_DEF ?= $(CHECK_FLOW)/2_pdn.def
CHECK_PLACED_DEF ?= $(CHECK_FLOW)/3_place.def
CHECK_ROUTED_DEF ?= $(CHECK_FLOW)/final.def

CHECK_REPORT = set -o pipefail; mkdir -p $(CHECK_OUT); $(1) 2>&1 | tee $(CHECK_OUT)/$(2).log

.PHONY: checks check-selftest check-manufacturability check-manufacturability-pdn
.PHONY: check-utilization check-utilization-final check-floorplan

checks: check-utilization check-floorplan check-manufacturability-pdn check-manufacturability check-utilization-final

check-selftest: SIM_THREADS := $(CHECK_THREADS)
check-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	CHECK_SIM='$(SIM)' python3 checks/selftest.py --log $(CHECK_OUT)/selftest

# MANUFACTURABILITY
# The database right after the power grid, and the routed design.
check-manufacturability-pdn:
	$(call CHECK_REPORT,$(CHECK_PYTHON) checks/manufacturability.py $(CHECK_VIEWS) --def $(CHECK_PDN_DEF) \
	  --report $(CHECK_OUT)/manufacturability_pdn.rpt,manufacturability_pdn)

check-manufacturability:
	$(call CHECK_REPORT,$(CHECK_PYTHON) checks/manufacturability.py $(CHECK_VIEWS) --def $(CHECK_ROUTED_DEF) \
	  --report $(CHECK_OUT)/manufacturability.rpt,manufacturability)

# UTILIZATION
# Held to the level's range at the floorplan, on the scan-inserted netlist; reported after repair. A
# miss that signoff/pending lists under utilization_start ends OPEN, and the row must go once it passes.
CHECK_PENDING = --pending signoff/pending --key $(CHECK_PENDING_KEY)
CHECK_PENDING_KEY := $(if $(filter glazing_ddm,$(CHECK_LEVEL)),,$(CHECK_LEVEL)_)utilization_start

check-utilization:
	$(call CHECK_REPORT,$(CHECK_PYTHON) checks/utilization.py $(CHECK_VIEWS) --def $(CHECK_FLOORPLAN_DEF) \
	  --targets $(CHECK_TARGETS) $(CHECK_PENDING),utilization)

check-utilization-final:
	$(call CHECK_REPORT,$(CHECK_PYTHON) checks/utilization.py $(CHECK_VIEWS) --def $(CHECK_ROUTED_DEF) --report-only,utilization_final)

# FLOORPLAN AND SCAN TARGETS
check-floorplan:
	$(call CHECK_REPORT,$(CHECK_PYTHON) checks/floorplan.py $(CHECK_VIEWS) \
	  --def $(CHECK_PLACED_DEF) --floorplan-def $(CHECK_FLOORPLAN_DEF) --config flow/config.tcl \
	  --scripts 'flow/*.tcl flow/levels/$(CHECK_LEVEL).tcl' --targets $(CHECK_TARGETS) $(CHECK_PENDING),floorplan)

# OUTLINE
# Every shape of the routed GDS inside the L and clear of the notch's keep-out.
CHECK_ROUTED_GDS ?= $(CHECK_FLOW)/$(CHECK_LEVEL).gds
.PHONY: check-outline
checks: check-outline
check-outline:
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) checks/outline.py --gds $(CHECK_ROUTED_GDS) \
	  --map $(CHECK_PLATFORM)/sg13g2.map,outline)

# CLOCKS
# Skew and insertion delay of clk and axi_aclk, SRAM clock pins apart, and tie cell loads, one
# corner a session, on the parasitics the flow wrote with the routed layout, with sign-off's
# capacitance for the corner; otherwise the routed wires are extracted with the kit's rules.
CHECK_SPEF_SLOW ?= $(wildcard $(CHECK_FLOW)/final_slow.spef)
CHECK_SPEF_FAST ?= $(wildcard $(CHECK_FLOW)/final_fast.spef)
CHECK_CLOCKS = CHECK_TARGETS=$(CHECK_TARGETS) CHECK_SDC=constraints/$(CHECK_LEVEL)_func.sdc \
  CHECK_DEF=$(CHECK_ROUTED_DEF) CHECK_CORNER=$(1) CHECK_SPEF=$(2) CHECK_OUT=$(CHECK_OUT) \
  CHECK_TECH_LEF=$(CHECK_TECH_LEF) CHECK_CELL_LEF=$(CHECK_CELL_LEF) CHECK_SRAM_LEF=$(CHECK_SRAM_LEF) \
  timeout $(CHECK_TIMEOUT) $(CHECK_OPENROAD) -no_init -no_splash -threads $(CHECK_THREADS) -exit checks/clock_report.tcl

# One target a corner, so that a miss at one corner still leaves the other reported.
.PHONY: check-clocks check-clocks-slow check-clocks-fast
checks: check-clocks
check-clocks: check-clocks-slow check-clocks-fast
check-clocks-slow:
	$(call CHECK_REPORT,$(call CHECK_CLOCKS,slow,$(CHECK_SPEF_SLOW)),clocks_slow)
check-clocks-fast:
	$(call CHECK_REPORT,$(call CHECK_CLOCKS,fast,$(CHECK_SPEF_FAST)),clocks_fast)

# CURRENT DENSITY
# The supply currents of the last sign-off run (ir check) on the routed layout, held against the kit's limits.
CHECK_SIGNOFF_OUT ?= build/signoff/$(CHECK_LEVEL)
CHECK_CURRENTS ?= $(wildcard $(CHECK_SIGNOFF_OUT)/ir/*.current.csv)
CHECK_LIMIT_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
.PHONY: check-current-density
checks: check-current-density
check-current-density:
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) python3 checks/current_density.py --def $(CHECK_ROUTED_DEF) \
	  $(CHECK_LEFS) --limit-lef $(CHECK_LIMIT_LEF) --run $(CHECK_SIGNOFF_OUT) $(CHECK_CURRENTS),current_density)

# SCAN SHIFT
# A pattern through each chain of the final netlist, scan_en and test_mode high, both clocks at 50 MHz.
CHECK_FINAL_NETLIST ?= $(CHECK_FLOW)/$(CHECK_LEVEL)_final.v
.PHONY: check-scan-shift
checks: check-scan-shift
check-scan-shift: SIM_THREADS := $(CHECK_THREADS)
check-scan-shift:
	$(call CHECK_REPORT,python3 checks/scan_shift/scan_shift.py --sim '$(SIM)' --netlist $(CHECK_FINAL_NETLIST) \
	  --targets $(CHECK_TARGETS) --out $(CHECK_OUT)/scan_shift --timeout $(CHECK_TIMEOUT),scan_shift)

# FOUR-STATE CHECK
# No control output is X after reset, on the RTL and on the synthesized netlist.
CHECK_SYNTH_NETLIST ?= $(CHECK_BUILD)/synth/$(CHECK_LEVEL).v
CHECK_DESIGN_JSON ?= $(or $(DESIGN_JSON),design.json)
CHECK_XPROP = timeout $(CHECK_TIMEOUT) python3 checks/xprop/xprop.py --sim '$(SIM)' --timeout $(CHECK_TIMEOUT) \
  --targets $(CHECK_TARGETS) --design $(CHECK_DESIGN_JSON)
.PHONY: check-xprop
checks: check-xprop
check-xprop: SIM_THREADS := $(CHECK_THREADS)
check-xprop:
	$(call CHECK_REPORT,$(CHECK_XPROP) --rtl --out $(CHECK_OUT)/xprop_rtl,xprop_rtl)
	$(call CHECK_REPORT,$(CHECK_XPROP) --netlist $(CHECK_SYNTH_NETLIST) --out $(CHECK_OUT)/xprop_netlist,xprop_netlist)

# TRIM LOOP
# The residual estimator alone, closed around the reference model's scene, converges at every
# LOOP_GAIN. The top gain costs about as much as all the others, so it runs beside them. Each level
# has its own loop bench, since the derivative's power range is twice the base's.
CHECK_LOOP_BENCH_glazing_ddm := tb/loop/run_loop.py
CHECK_LOOP_BENCH_glazing_ddm_lr := tb/lr/loop/run_loop.py
.PHONY: check-loop
checks: check-loop
check-loop: SIM_THREADS := 1
check-loop:
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) python3 $(CHECK_LOOP_BENCH_$(CHECK_LEVEL)) --sim '$(SIM)' \
	  --jobs $(CHECK_THREADS) --out $(CHECK_BUILD)/loop --timeout $(CHECK_TIMEOUT),loop)

# SPARE CELLS
# Every spare of the routed layout unused, on its tie cells and clock, and where the place stage left it.
.PHONY: check-spares
checks: check-spares
check-spares:
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) python3 flow/spare_cells.py --def $(CHECK_ROUTED_DEF) \
	  --netlist $(CHECK_FINAL_NETLIST) --top $(CHECK_LEVEL) --placed $(CHECK_FLOW)/reports/spares.txt \
	  --liberty $(CHECK_CELL_LIB) --liberty $(CHECK_SRAM_LIB) --output $(CHECK_OUT)/spares.tsv,spares)

# POWER BREAKDOWN
# Sign-off's per-instance power of the workload by unit and kind, held to the figures of its power
# check, on the copy of the routed DEF that sign-off keeps beside its database.
POWER_RUN ?= build/signoff/$(CHECK_LEVEL)
POWER_DEF ?= $(POWER_RUN)/layout/final.def
.PHONY: power-breakdown
checks: power-breakdown
power-breakdown:
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) python3 checks/power_breakdown.py --run $(POWER_RUN) \
	  --def $(POWER_DEF) --lef $(CHECK_CELL_LEF) --lef $(CHECK_SRAM_LEF) --banks 25 --lane=$(call check_target,lane) \
	  --report $(CHECK_OUT)/power_breakdown.rpt --tsv $(CHECK_OUT)/power_breakdown.tsv \
  --detail-tsv $(CHECK_OUT)/power_breakdown_detail.tsv,power_breakdown)

# ACTIVITY BY PHASE OF THE GROUP
# One run of the bench's workload test on the RTL with a value dump, its toggles counted by unit
# and by class of clk cycle: chirps 1 to 3 with and without the TX1 drain, chirp 4, and no word.
POWER_TEST ?= workload
POWER_PHASES = $(CHECK_OUT)/power_phases
POWER_BENCH = $(shell python3 -c "import json; b = json.load(open('$(CHECK_DESIGN_JSON)'))['bench']; print(b['top'], ' '.join(b['files']))")
POWER_PERIOD = +period_ns=$(shell python3 -c "import json; print(json.load(open('$(CHECK_DESIGN_JSON)'))['clocks'][0]['period_ns'])")
.PHONY: power-phases
power-phases: SIM_THREADS := $(CHECK_THREADS)
power-phases:
	@mkdir -p $(POWER_PHASES)
	$(SIM_TRACE) dir=. top=$(firstword $(POWER_BENCH)) log=$(POWER_PHASES)/$(POWER_TEST).log timeout=$(CHECK_TIMEOUT) \
	  vcd=$(POWER_PHASES)/$(POWER_TEST).vcd $(RTL_FILES) $(wordlist 2,99,$(POWER_BENCH)) +test=$(POWER_TEST) $(POWER_PERIOD)
	$(call CHECK_REPORT,timeout $(CHECK_TIMEOUT) python3 checks/phase_activity.py --vcd $(POWER_PHASES)/$(POWER_TEST).vcd \
	  --bench-log $(POWER_PHASES)/$(POWER_TEST).log --banks 40 --report $(CHECK_OUT)/power_phases.rpt,power_phases)
