# Glazing-DDM

Glazing-DDM is the Doppler-division MIMO range lane of a two-transmitter, four-receiver corner
radar. It takes range-FFT output one bin per cycle on a 128-bit stream, removes the transmitters'
Doppler-division codes by a four-chirp slow-time sum, sends the two transmitter bands to the
radar-cube memory, and closes a first-order loop on the chirp sequencer's two 12-bit phase trims
from the leakage it measures in the two empty bands. AXI4-Lite at half the core clock carries
configuration and status. The block is one flat level, `glazing_ddm`, in IHP SG13G2 at 137.5 MHz,
with eight 256x64 SRAMs on an L-shaped outline.

![Routed layout](doc/layout.png)

## Status

Release 2.1 is the main line: release 2.0's function, pins, pin order, budgets and power savings
on a smaller L outline, 2,654.40 x 1,327.20 um, sized so that the utilization at the floorplan is
50.04% (`doc/specification.rst`, Outline and die). The flow also lost the buffering that no check
needed: the routed block has 1,233 fewer cells and 13,105 um^2 less cell area than release 2.0's
flow gave on the same outline, with no setup margin spent (`runs/r20_release_2_1_outline_and_buffering.rst`).
Setup repair at global route now works only on ends that fail, every hold repair pads only the
ends under its margin, the scan chains keep each clock branch together within 240 um tiles, and
the repairs time the shift mode beside the functional one.

Run R21 (`runs/r21_release_2_1_signoff.rst`) ran `make signoff` from a fresh clone at `56784d1`
with `build/` empty and the locked bench and limits beside it (81 minutes, status 0): the sign-off
command ended in **SIGNOFF PASS** (30 passed, lock, goals and record included), with the power at
61.87 mW against its goal of 85.0 mW and the die at release 2.1's bounding box. All thirteen
project checks ended in PASS and `signoff/pending` is empty. `signoff run --release` on the same
build passed (SIGNOFF PASS, 30 passed), and the hand-off views were built from that build and
read back, with release 2.0's pin order. Release 2.1 is **signed off**, with nothing listed as pending.

Releases 1.0 to 2.0 stay signed off and are rebuilt from their own commits with `make release`.
Run R22 (`runs/r22_release_2_0_rebuilt.rst`) rebuilt release 2.0 that way at `d76ace3`.

## Targets and results

| Target | Limit | Release 2.1 (R21 at `56784d1`) | Release 2.0 (R19 at `d76ace3`) | Status |
|---|---|---|---|---|
| Power (workload, typical corner) | at most 85.0 mW | 61.87 mW: SRAMs 31.40, clock 6.69, flops 15.99, other cells 7.80, leakage 0.011 | 61.76 mW | met |
| Core clock, slow corner with OCV | 7.2727 ns, 0.22 ns uncertainty, 5% derates; setup at least +0.364 ns | setup slack +0.661 ns (func), +1.904 ns (shift) | +0.658 ns, +1.636 ns | met |
| Hold, every corner | 0.05 ns uncertainty; at least +0.08 ns at the fast corner | +0.114 ns (fast), +0.356 ns (slow); FFT inputs +0.132 ns | +0.111 ns, +0.351 ns; +0.125 ns | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns | clk - axi_aclk +0.061 ns (slow), +0.039 ns (fast) | +0.090 ns, +0.054 ns | met |
| Scan shift | 50 MHz, full scan | both clocks at 20 ns in mode shift; eight chains (789 or 790 clk flops in chains 0 to 6, 169 axi_aclk flops in chain 7, the spare flops included), each shifted by simulation; every clock gate open while `scan_en` is 1 | the same | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.101 ns of the mean arrival (sign-off's clocks check) | 0.120 ns | met |
| Throughput | 1024 cycles a group | 1024 (`FIGURE group_cycles`) | 1024 | met |
| Trim latency | at most 27 cycles | 25 in every run | 25 | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim (`make check-loop`) | the same | met |
| Utilization at the start | 50% (the floorplan check holds 49 to 51%) | 50.04% over the L core at the floorplan, 52.76% after routing | 48.83%, 51.73% | met |
| Outline | the L, W = 2H exactly, notch W/3 x H/2; locked ceiling 3,612,672 um^2, release 2.1's goal 3,522,920 um^2 | 2,654.40 x 1,327.20 um (3,522,919.68 um^2), notch from (1,769.60, 663.60) um; die, abstract and GDS give the L exactly; nothing within 0.90 um of the notch's edges but the FFT pins | 2,688.00 x 1,344.00 um | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 40,276 after synthesis; 48,788 in the routed layout, of which 450 spare cells and 135 tie cells are no part of the function | 40,276; 49,485 | met |
| Placed cell area | no bound; reported | 766,268 um^2 (sign-off's `cell_area_um2`); 1,233 fewer cells and 13,105 um^2 less than release 2.0's flow on the same outline | 773,234 um^2 | met |
| Spare cells | about 1% of the logic, a cluster near every register of the estimator, register file and AXI slave | 450 cells (1.12%) in 45 clusters, within 252 um of every such register (300 um allowed) | 1.12%, 254 um | met |
| Static IR drop | 3% per rail | VDD 0.076%, VSS 0.090%, fed at the TopMetal2 crossings | 0.127%, 0.079% | met |
| Grid current density | the kit's DC limits | worst 17.3% of the limit (Metal1 rail), vias at most 3.0% of 0.4 mA a cut | 16.5%, 3.9% | met |
| Manufacturability report | zero | 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4, 0 unpadded cells (of 18,483) | 0 | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | sign-off's routing check 0 (the router's own notch markers are below), antenna check clean, DRC 0 (the kit's rules and the extra ones), LVS clean | 0 | met |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20) | 86.7%, 95% | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.6% branches; all twelve runs pass on the synthesized and the routed netlist | 99.3%, 98.6% | met |
| Four-state check | no control output unknown after reset | 0 unknown, RTL and netlist | 0 | met |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gave
44,127 in release 1.2, and the specification states the corrected plan of 44,000 with the
reasons; release 2.0's clock gates take the FIFO's write selection out and give 40,276, which
release 2.1 keeps. The spare
cells and their tie cells are added in the layout for metal-only changes and are not counted
against the planned size.

## Open items and known weaknesses

`signoff/pending` is empty. These points were found by the checks, by probes or by reasoning, and
stay as they are:

- Five mutants survive, above both thresholds, and no test at the ports can see them: the reset
  values of three crossing flops (`ack_read_data` bit 26, `req_write`, and the first stage of the
  acknowledge synchronizer), which reach no port while its valid is high or change only in a cycle
  in which nothing reads them; the synchronous copy of the core reset held released, which changes
  only `axi_rdata` while `RVALID` is low, or lets a write answered with SLVERR take effect, which
  the interface allows; and the POWER_TX0 high word latched on every read, which is always 0 at
  `CORR_RX` = 1. Release 1.2's sixth survivor, an SRAM enabled with an all-zero mask, is gone with
  the masks, which are now tied high.
- The chirp-store map of release 2.0 sends 64 read bits of SRAM 3 across the input corridor,
  which is 148.16 um wide on release 2.1's die (174 um before). The layout routes with no overflow
  on real tracks, and the corridor's routed tracks are within 2% of the channel's.
- The 4,914 `rebuffer` cells of the routed layout come from global placement's two repair passes
  (slew, capacitance, fanout and setup on a half-spread placement). Without them the repairs at
  placement added more cells and area (R20), so they stay; which of them a later repair would have
  placed anyway was not traced.
- The repair at placement splits tie nets whose loads lie far apart: 1,654 of the 2,392 tie cells
  hold a single pin. This was not examined.
- The `clk` tree's mean insertion delay at the slow corner is 2.04 ns (release 2.0: 1.73 ns), and
  the SRAMs' early branch arrives at 1.05 ns against the flow's aim of 0.88 ns, so the SRAMs lead
  the flops by 0.99 ns. Every timing and clock check passes on it; the cause in the tree was not
  traced.
- The scan chains' order by clock branch lengthens the scan wires from 147 to 204 mm (total
  routed wire 3.40 m against 3.33 m in release 2.0). The power still fell against release 2.0's
  flow on the same outline (R20), though release 2.1 reads 0.11 mW above release 2.0 on its own
  die.
- The flow times both modes from the clock tree on, but without sign-off's 5% derates; its setup
  margin of 0.7 ns covers them.
- Sign-off gave release 1.2's eight SRAMs 42.40 mW, and R15's count of the workload's accesses at
  the kit's Liberty energies gives 41.70 mW of their clock energy alone. The difference was not
  traced to the figure of any pin.
- The trim loop bench needs 227,372 groups at LOOP_GAIN = 15 against a budget of 253,652, so the
  top gain keeps 10% of margin.
- The kit states its DC current limits for 11 years at 105 C and gives no derating to the 125 C
  slow corner. The grid stays below 17% of every limit.
- The router counts 132 markers between the FFT pins and the notch, which it treats as an
  obstruction that the pins touch. Sign-off's routing check and the DRC deck find nothing there.
- The router's own DRC check on the release 1.2 database (run R14) gave two more markers, which
  the router leaves out of its count: Metal1 spacing between the VSS rail under the notch and the
  Metal1 strip obstruction that closes the notch's edge to wires (0.18 um, where the technology
  LEF's spacing table asks 0.22 um beside a rail that wide over that long a run). The strip is an
  obstruction and is not drawn in the GDS, and no wire fits in the gap; the DRC deck finds nothing
  there. The router also writes 6.7 um of wire on three nets with non-default rules as taper near
  pins. Neither was looked at again on release 2.0's or release 2.1's layout.
- The manufacturability check's self-test on a cut-off DEF ends in an abort of the reader (exit
  -6) rather than its own error message. It still counts as a failure.
- The hand-off SDCs' port figures are written and read back by the same resolution code; the
  read-back also checks them against the timer's own arrivals and capture edges, which is not a
  fully independent implementation.
- Metal density was not checked. The block carries no fill, and the kit's density rules apply to
  the chip after its fill.
- The flow reads the OpenROAD-flow-scripts platform copy of the IHP views, because sign-off reads
  that copy.

## Releases

The repository keeps no tags. Each release is given by the commit that builds it, the run that
signed it off, and the hand-off.

| Release | Commit | Signed off by | Release run and hand-off | Rebuilt with | Open |
|---|---|---|---|---|---|
| 1.0 | `bca2787` | R07, `make signoff` from a clean checkout: SIGNOFF PASS | R08 at `9f32784` on the R07 layout: `signoff run --release` passed; views built and read back | `make release RELEASE=1.0` | nothing |
| 1.1 | `13cd1d8` | R11, `make signoff` from a clean checkout: SIGNOFF PASS | R11: release run passed; views built and read back at `a31f800` | `make release RELEASE=1.1` | nothing |
| 1.2 | `a4abbce` (layout inputs of `97c6263`: the 1.1 layout and the ECO of `a6ba718`) | R13 at `97c6263` and R14 at `a4abbce`: SIGNOFF PASS for release 1.1 and for the ECO layout; every project check passed | R13 and R14: release run passed; views built and read back (R14 with `make handoff`) | `make release RELEASE=1.2` (R17: SIGNOFF PASS for both layouts, lock not applicable) | nothing |
| 2.0 | `d76ace3` | R19, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed); eleven project checks passed, two OPEN on `utilization_start` | R19 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make release RELEASE=2.0` (R22: SIGNOFF PASS, lock not applicable; layout byte for byte R19's) | `utilization_start` (48.83% at the floorplan), closed in release 2.1 |
| 2.1 | `56784d1` | R21, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed); all thirteen project checks passed, `signoff/pending` empty | R21 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make signoff` on the main line | nothing |

Release 1.1 changes no RTL. It draws the die as the exact L with a 0.90 um keep-out inside the
notch's edges and the FFT pins on them, adds 450 spare cells with their tie cells, aims setup
repair at 0.7 ns, and repairs hold and slew after routing on sign-off's extraction, padding only
the ends under the margin. Release 1.2 is a metal-only change of release 1.1 on three spare
cells (`eco/README.rst`, `runs/r12_eco_release_1_2.rst`), which makes `trim_valid` two `clk` cycles
wide and sets the ID to 0x474C5A02. Release 2.0 is an all-layer revision: every mask changes, and
the function, pins, pin order, budgets and ID stay those of release 1.2 (`doc/integration.rst`).
Release 2.1 is another all-layer revision, of release 2.0 on a smaller outline: the RTL, function,
ID, pin order and budgets are release 2.0's, and the outline, the notch and every pin position
change, so the chip's floorplan changes with it.

The hand-off views are built from the routed database after a sign-off run of it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads them back (abstract and
Liberty against the netlist's ports, each SDC figure against the timer's view of the project's
constraints within 1 ps). They are built, not committed, and `doc/integration.rst` lists them.

Each earlier release is rebuilt from its own commit: `make release RELEASE=2.0` (1.0, 1.1, 1.2 or 2.0)
checks that commit out as a worktree under `build/releases/` and runs its own `make signoff` there;
`RELEASE_GOALS='signoff handoff'` adds its hand-off views. The worktree has no locked files beside
it, so the lock check reads not applicable there. Release 1.2's commit is `a4abbce`, which has the
layout inputs of `97c6263` and builds release 1.2's views with `make handoff`. `make handoff` on
the main line writes release 2.1's views; `HANDOFF_RELEASE=2.0` names that release's own commit.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `glazing_ddm.sv` is the top |
| `tb/` | self-checking top-level testbench (twelve runs) and the trim loop bench in `tb/loop/`, both locked at release 1.2 |
| `model/` | bit-exact Python reference model, scene generator, generators of the seed table and test vectors |
| `tests/cases/` | test inputs that the project writes (vectors, small DEF and GDS files for the checks' failing cases) |
| `constraints/` | SDC by mode: `glazing_ddm_func.sdc`, `glazing_ddm_shift.sdc`, and what they share |
| `flow/` | layout stages from floorplan to GDS, the clock balance after routing, and the hand-off views |
| `checks/` | the project's own checks (manufacturability, utilization, floorplan, outline, clocks, current density, scan shift, four-state) |
| `eco/` | record of release 1.2: the RTL and testbench patch, its make rules and the metal-only change on the release 1.1 database, which run at release 1.2's commit |
| `signoff/` | sign-off configuration, locked limits, `pending` |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform
copy of it (`$FLOW_HOME`), KLayout, OpenROAD, Yosys, the team tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs the block off.

| command | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/glazing_ddm.v` |
| `make cells` | cell count by unit |
| `make finish` | floorplan, power grid, placement with scan, clock tree, routing, clock balance, GDS |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run and the project checks |
| `make handoff` | the hand-off views of the routed layout in `build/handoff/`, after `make signoff` |
| `make handoff-readback-fault` | the read-back of the hand-off SDCs on a copy with one figure 2 ps off, which it must fail |
| `make release RELEASE=2.0` | release 2.0's commit checked out as a worktree in `build/releases/2.0`, and that commit's own `make signoff` run there (`RELEASE_GOALS` to run other targets; releases 1.0, 1.1, 1.2 and 2.0) |
| `make checks`, `make check-selftest` | the project checks, and each check against its failing input |
| `make power-breakdown` | sign-off's workload power by unit and kind, held to the power check's figures (`POWER_RUN` names the sign-off run) |
| `python3 flow/cell_ledger.py build/flow/reports` | the cells and area that each layout step added, by name prefix, with the slacks after it |
| `python3 flow/region_usage.py TECH_LEF DEF NAME=X0,Y0,X1,Y1` | routed track usage by layer over named regions of a DEF |
| `make power-phases` | the workload test on the RTL with a value dump, its toggles and SRAM accesses by phase of the group |
| `make ci` | what CI runs (below) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so
that every run starts empty. Stages redo when the content of their inputs changes.

## Continuous integration

`.ci/run` installs what it needs and runs `make ci`: the testbench, mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the trim loop bench,
the layout through global placement, the equivalence proof of that placed netlist against the RTL,
`signoff run --early` on the placed DEF, and the floorplan check. At `6e86ccc` it passed in 5.3
minutes from a fresh clone with an empty `HOME`, and at `56784d1`, the commit of R21's record, in
16 minutes on a machine shared with R21's own run. Later commits change only documents.
