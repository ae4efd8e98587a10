# HAND-OFF VIEWS
# Views of the routed layout for the chip, written into HANDOFF_DIR and then read back against the
# netlist's ports and the project's constraints. The layout is only read: make handoff runs no flow
# stage and no sign-off, so build and sign off HANDOFF_FROM first (make signoff). Views follow the
# content of the layout's files, not their dates.

# RELEASE
# make handoff writes the views of the release that the main line builds, 3.1, from the routed
# database in build/flow with the parasitics of its sign-off run. Earlier releases' views come from
# their own commits (make release RELEASE=3.0 RELEASE_GOALS='signoff handoff'). make handoff
# LEVEL=glazing_ddm_lr writes the derivative's views under its own name, from build/lr/flow into
# build/lr/handoff.
ifeq ($(DESIGN),glazing_ddm)
HANDOFF_RELEASE ?= 3.1
ifneq ($(HANDOFF_RELEASE),3.1)
$(error HANDOFF_RELEASE is $(HANDOFF_RELEASE): this commit builds release 3.1; release $(HANDOFF_RELEASE)'s views come from its own commit with make release RELEASE=$(HANDOFF_RELEASE) RELEASE_GOALS='signoff handoff')
endif
endif
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
HANDOFF_FROM ?= $(FLOW_DIR)
HANDOFF_ODB ?= $(HANDOFF_FROM)/6_final.odb
HANDOFF_DEF ?= $(HANDOFF_FROM)/final.def
HANDOFF_GDS ?= $(HANDOFF_FROM)/$(DESIGN).gds
HANDOFF_NETLIST ?= $(HANDOFF_FROM)/$(DESIGN)_final.v
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_THREADS := 6
HANDOFF_TIMEOUT ?= 1800
HANDOFF_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_PYTHON ?= $(PYTHON_EXE)
HANDOFF_READER ?= openroad -no_splash -no_init

HANDOFF_VIEW := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_SDC := $(HANDOFF_VIEW)_common.sdc \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(mode)_$(corner).sdc))
HANDOFF_SDC_READBACK := $(patsubst $(HANDOFF_VIEW)_%.sdc,$(HANDOFF_DIR)/readback_%.rpt,$(filter-out %_common.sdc,$(HANDOFF_SDC)))
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_VIEW).gds $(HANDOFF_VIEW).v $(HANDOFF_VIEW).lef $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) \
  $(HANDOFF_SDC) $(HANDOFF_VIEW)_pins.tsv $(HANDOFF_VIEW)_scan_chains.tsv $(HANDOFF_VIEW)_spares.tsv \
  $(HANDOFF_DIR)/manufacturability.rpt
HANDOFF_STAMP := $(HANDOFF_DIR)/stamps/layout.hash
HANDOFF_SCRIPTS := flow/handoff.tcl flow/config.tcl

.PHONY: handoff handoff-readback handoff-readback-fault
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.rpt $(HANDOFF_SDC_READBACK)

$(HANDOFF_STAMP): FORCE
	$(call content_stamp,$(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST),)

# LAYOUT SESSIONS
# Parasitics, a timing view per corner and the abstract, each in a session of its own.
HANDOFF_SESSION = mkdir -p $(HANDOFF_DIR) && FLOW_LEVEL=$(DESIGN) FLOW_RESULTS=$(HANDOFF_FROM) FLOW_NETLIST=$(HANDOFF_NETLIST) \
  FLOW_SDC=$(HANDOFF_VIEW)_func_$(or $(2),typ).sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) \
  timeout $(HANDOFF_TIMEOUT) $(PNR) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(3) 2>&1 \
  || { tail -n 20 $(3); exit 1; }

# PARASITICS
# The views carry the parasitics that sign-off extracted and timed on this layout, taken from its
# run folder. Every sign-off run empties that folder first, and a partial run (make bench,
# make early) leaves no extraction, so the copy fails unless the folder holds a run on this DEF.
# HANDOFF_PARASITICS=own extracts with the router instead, which reads about 2% more capacitance.
HANDOFF_PARASITICS ?= signoff
HANDOFF_SIGNOFF_RUN ?= build/signoff/$(DESIGN)

# The stamp holds the choice, so that a change of it makes the files again.
$(HANDOFF_DIR)/stamps/parasitics.hash: FORCE
	$(call content_stamp,$(HANDOFF_SCRIPTS),$(HANDOFF_PARASITICS))

ifeq ($(HANDOFF_PARASITICS),own)
$(HANDOFF_SPEF) &: $(HANDOFF_STAMP) $(HANDOFF_DIR)/stamps/parasitics.hash
	$(call HANDOFF_SESSION,parasitics,,$(HANDOFF_DIR)/parasitics.log)
else ifeq ($(HANDOFF_PARASITICS),signoff)
# A file is replaced only when its content differs, so the views after it follow the content.
$(HANDOFF_SPEF) &: $(HANDOFF_STAMP) $(HANDOFF_DIR)/stamps/parasitics.hash FORCE
	timeout $(HANDOFF_TIMEOUT) python3 flow/signoff_parasitics.py --run $(HANDOFF_SIGNOFF_RUN) --def $(HANDOFF_DEF) \
	  --design $(DESIGN) $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_VIEW)_$(corner).spef)
else
$(error HANDOFF_PARASITICS is $(HANDOFF_PARASITICS): signoff or own)
endif

# CONSTRAINTS
# A hand-off SDC for each mode and corner, with every port delay a plain figure against the clock
# at the block's pin. Each is resolved in OpenROAD from the project's constraints as sign-off reads
# them, and then read back in a session of its own against the same.
HANDOFF_CONSTRAINTS_SESSION = mkdir -p $(HANDOFF_DIR) && FLOW_LEVEL=$(DESIGN) FLOW_RESULTS=$(HANDOFF_FROM) \
  FLOW_NETLIST=$(HANDOFF_NETLIST) \
  FLOW_SDC=constraints/$(DESIGN)_$(1).sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) \
  HANDOFF_CORNER=$(2) HANDOFF_STEP=$(3) HANDOFF_CONSTRAINTS=$(4) timeout $(HANDOFF_TIMEOUT) \
  $(HANDOFF_READER) -threads $(HANDOFF_THREADS) -exit flow/handoff_constraints.tcl

# The derivative's constraints read the base's, so every constraint file counts.
HANDOFF_COMMON_SDC := $(firstword $(wildcard constraints/$(DESIGN)_common.sdc) constraints/glazing_ddm_common.sdc)

define HANDOFF_CONSTRAINT_RULES
$(HANDOFF_VIEW)_$(1)_$(2).sdc: constraints/$(DESIGN)_$(1).sdc $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
  $(HANDOFF_VIEW)_$(2).spef $(HANDOFF_STAMP) flow/handoff_constraints.tcl flow/config.tcl
	$$(call HANDOFF_CONSTRAINTS_SESSION,$(1),$(2),write,) > $(HANDOFF_DIR)/constraints_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/constraints_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/readback_$(1)_$(2).rpt: $(HANDOFF_VIEW)_$(1)_$(2).sdc $(HANDOFF_VIEW)_common.sdc
	$$(call HANDOFF_CONSTRAINTS_SESSION,$(1),$(2),readback,$(HANDOFF_VIEW)_$(1)_$(2).sdc) 2>&1 | tee $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_CONSTRAINT_RULES,$(mode),$(corner)))))

$(HANDOFF_VIEW)_%.lib: $(HANDOFF_VIEW)_%.spef $(HANDOFF_VIEW)_func_%.sdc $(HANDOFF_VIEW)_common.sdc \
  $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)
	$(call HANDOFF_SESSION,liberty,$*,$(HANDOFF_DIR)/liberty_$*.log)

$(HANDOFF_VIEW).lef: $(HANDOFF_STAMP) $(HANDOFF_SCRIPTS)
	$(call HANDOFF_SESSION,abstract,,$(HANDOFF_DIR)/abstract.log)

# COPIES
# The GDS must hold nothing on TopMetal2, whose layer numbers come from the kit's layer map.
define HANDOFF_TOPMETAL2
import sys
import klayout.db as db

path, layer_map = sys.argv[1:3]
numbers = set()
for line in open(layer_map):
    fields = line.split()
    name = fields[1] if fields and fields[0] == "NAME" else (fields[0] if fields else "")
    if name.split("/")[0] == "TopMetal2":
        numbers.add(int(fields[-2]))
if not numbers:
    sys.exit(f"{layer_map} gives no layer number for TopMetal2")

layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{path}: {len(tops)} top cells, one expected")
shapes = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in numbers:
        found = tops[0].begin_shapes_rec(index)
        count = 0
        while not found.at_end():
            count += 1
            found.next()
        shapes[f"{info.layer}/{info.datatype}"] = count
total = sum(shapes.values())
print(f"{path}: top cell {tops[0].name}, {total} shapes on TopMetal2 (layers {sorted(numbers)}: {shapes or 'none drawn'})")
sys.exit(1 if total else 0)
endef
export HANDOFF_TOPMETAL2

$(HANDOFF_VIEW).gds: $(HANDOFF_STAMP)
	timeout $(HANDOFF_TIMEOUT) $(HANDOFF_PYTHON) -c "$$HANDOFF_TOPMETAL2" $(HANDOFF_GDS) $(HANDOFF_PLATFORM)/sg13g2.map
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@.part
	mv $@.part $@

$(HANDOFF_VIEW).v: $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(HANDOFF_NETLIST) $@.part
	mv $@.part $@

$(HANDOFF_VIEW)_common.sdc: $(HANDOFF_COMMON_SDC)
	mkdir -p $(@D)
	cp $< $@

# TABLES AND REPORTS
$(HANDOFF_VIEW)_pins.tsv: $(HANDOFF_STAMP) flow/pin_order.py
	mkdir -p $(@D)
	timeout $(HANDOFF_TIMEOUT) python3 flow/pin_order.py $(HANDOFF_DEF) $@.part
	mv $@.part $@

$(HANDOFF_VIEW)_scan_chains.tsv: $(HANDOFF_STAMP) flow/scan_chains.py checks/liberty.py
	mkdir -p $(@D)
	timeout $(HANDOFF_TIMEOUT) python3 flow/scan_chains.py --netlist $(HANDOFF_NETLIST) --top $(DESIGN) --output $@.part \
	  --liberty $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(HANDOFF_PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
	mv $@.part $@

# The spare cells by name, master and position, each checked to be unused and as the place stage
# left it (reports/spares.txt beside the layout), but those that HANDOFF_SPARES_USED names.
HANDOFF_SPARES_USED ?=
$(HANDOFF_VIEW)_spares.tsv: $(HANDOFF_STAMP) flow/spare_cells.py flow/scan_chains.py checks/liberty.py
	mkdir -p $(@D)
	timeout $(HANDOFF_TIMEOUT) python3 flow/spare_cells.py --def $(HANDOFF_DEF) --netlist $(HANDOFF_NETLIST) \
	  --placed $(HANDOFF_FROM)/reports/spares.txt --output $@.part $(addprefix --used ,$(HANDOFF_SPARES_USED)) \
	  --top $(DESIGN) --liberty $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --liberty $(HANDOFF_PLATFORM)/lib/$(SRAM)_typ_1p20V_25C.lib
	mv $@.part $@

# The check runs into the views' own folder, so that the project checks' logs of make signoff stay.
$(HANDOFF_DIR)/manufacturability.rpt: $(HANDOFF_STAMP) checks/manufacturability.py
	$(MAKE) --no-print-directory check-manufacturability CHECK_ROUTED_DEF=$(HANDOFF_DEF) \
	  CHECK_OUT=$(HANDOFF_DIR)/checks
	mkdir -p $(@D)
	cp $(HANDOFF_DIR)/checks/manufacturability.rpt $@.part
	mv $@.part $@

# READ-BACK
# The abstract and each timing view against the netlist's ports, the pin order and the functional
# constraints. Inputs can be pointed elsewhere, as in make handoff-readback HANDOFF_READBACK_LEF=...
HANDOFF_READBACK_LEF ?= $(HANDOFF_VIEW).lef
HANDOFF_READBACK_LIBERTY ?= $(HANDOFF_LIBERTY)
HANDOFF_READBACK = FLOW_LEVEL=$(DESIGN) FLOW_RESULTS=$(HANDOFF_FROM) FLOW_NETLIST=$(HANDOFF_VIEW).v FLOW_SDC=$(HANDOFF_VIEW)_func_typ.sdc \
  HANDOFF_NETLIST=$(HANDOFF_VIEW).v HANDOFF_LEF=$(HANDOFF_READBACK_LEF) HANDOFF_LIBERTY='$(HANDOFF_READBACK_LIBERTY)' \
  HANDOFF_PINS=$(HANDOFF_VIEW)_pins.tsv timeout $(HANDOFF_TIMEOUT) $(HANDOFF_READER) -threads $(HANDOFF_THREADS) \
  -exit flow/handoff_readback.tcl

$(HANDOFF_DIR)/readback.rpt: $(HANDOFF_VIEWS) flow/handoff_readback.tcl
	$(HANDOFF_READBACK) 2>&1 | tee $@.part
	mv $@.part $@

handoff-readback:
	$(HANDOFF_READBACK)

# The read-back of the constraints must fail on a figure that is 2 ps off. A copy of the functional
# SDC at slow has the first -max output delay of a single port raised by 2 ps.
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)_fault
HANDOFF_FAULT_SDC := $(HANDOFF_FAULT_DIR)/$(DESIGN)_func_slow.sdc

handoff-readback-fault: $(HANDOFF_VIEW)_func_slow.sdc $(HANDOFF_VIEW)_common.sdc
	rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)
	cp $(HANDOFF_VIEW)_common.sdc $(HANDOFF_FAULT_DIR)/
	awk '!done && /^set_output_delay -clock [a-z_]+ -max [-0-9.]+ \[get_ports [a-z_]+\]$$/ \
	  { $$5 = sprintf("%.4f", $$5 + 0.002); done = 1 } { print } END { exit !done }' \
	  $(HANDOFF_VIEW)_func_slow.sdc > $(HANDOFF_FAULT_SDC)
	diff $(HANDOFF_VIEW)_func_slow.sdc $(HANDOFF_FAULT_SDC) || true
	if $(call HANDOFF_CONSTRAINTS_SESSION,func,slow,readback,$(HANDOFF_FAULT_SDC)) \
	  > $(HANDOFF_FAULT_DIR)/readback_func_slow.rpt 2>&1; then \
	  echo "the read-back passed $(HANDOFF_FAULT_SDC)"; exit 1; fi
	grep -E '^(READ|MATCH|MISMATCH|READBACK)' $(HANDOFF_FAULT_DIR)/readback_func_slow.rpt
	grep -q '^MISMATCH output .* (2.0 ps apart)$$' $(HANDOFF_FAULT_DIR)/readback_func_slow.rpt
	grep -q '^READBACK FAIL: 1 mismatches$$' $(HANDOFF_FAULT_DIR)/readback_func_slow.rpt
