# Glazing-DDM

Glazing-DDM is the Doppler-division MIMO range lane of a two-transmitter, four-receiver corner
radar. It takes range-FFT output one bin per cycle on a 128-bit stream, removes the transmitters'
Doppler-division codes by a four-chirp slow-time sum, sends the two transmitter bands to the
radar-cube memory, and closes a first-order loop on the chirp sequencer's two 12-bit phase trims
from the leakage it measures in the two empty bands. AXI4-Lite at half the core clock carries
configuration and status. The block is one flat level, `glazing_ddm`, in IHP SG13G2 at 150 MHz
(releases 3.0 and 3.1; release 2.1 and earlier run at 137.5 MHz), with eight 256x64 SRAMs on an
L-shaped outline.

![Routed layout](doc/layout.png)

## Status

Release 3.1 is the main line: release 3.0's 150 MHz grade with the power and area that the
function and the timing don't need taken out, on release 3.0's netlist, outline, pins, clocks and
cycle counts. Two more goals in `signoff/glazing_ddm.toml` hold it: the workload's power at most
67.0 mW (figure `power_recovery_mw`, which reads `power_mw`) and the cell area at most
765,000 um^2. Every goal of release 3.0 stays.

R27 (`runs/r27_release_3_1_sources.rst`) measured where release 3.0's power and area go and tried
each source against R25 on its own. The layout flow changed at four places (`db6b444`):

- The tie nets are grouped by place after the scan chains, eight pins to a tie cell, and the
  groups at SRAM inputs are held. The placement's slew repair had given each tied SRAM input a
  tie cell of its own: 1,653 of release 3.0's 2,391 tie cells drove a single pin; now 936 tie
  cells drive none alone (11,900 um^2).
- The clock tree aims at 0.15 ns of slew at the registers and at most 0.25 ns of skew, and the
  SRAM branch starts beside the `clk` pin. Release 3.0's tree had 11 levels, because the builder
  aimed at 84 ps and delayed the free flops by up to 0.49 ns against the gated ones; it now has 8,
  with 986 buffers against 1,105, and draws 6.45 mW against 8.04 mW.
- Placer buffers whose paths keep the routed margins, away from the SRAMs, go on the routed
  wires, and the slew repair puts back what the joined nets need (1,040 out, 449 back).
- Hold is repaired to 0.10 ns, 0.02 ns over the goal, and once more on the final wires; the
  routed stages read hold as sign-off does.

The scan tiles are 120 um (scan wire 196.7 mm against 210.2 mm). An aim for synthesis set by group
of paths took 5,556 um^2 out of the netlist, but the layout's repairs took most of it back and the
setup margin fell under the goal with this flow, so synthesis aims at 80% of the period as before.

The candidate (C9 of R27) gives 66.55 mW and 764,321 um^2 against 68.39 mW and 784,167 um^2, with
setup +0.464 ns and hold +0.102 ns. Its figures are in `runs/signoff.csv` (`--record` at
`76f97d3`, and `power_recovery_mw` at `557c488`).

Run R30 (`runs/r30_release_3_1_signoff.rst`) ran `make signoff` from a fresh clone at `557c488`
with `build/` empty and the locked bench and limits beside it (74 minutes, status 0): the sign-off
command ended in **SIGNOFF PASS** (30 passed, lock, the ten goals and record included), and the
routed DEF is the candidate's byte for byte. All thirteen project checks ended in PASS and
`signoff/pending` is empty. R30's machine was replaced before its release run, so R31
(`runs/r31_release_3_1_release_and_handoff.rst`) ran the same `make signoff` from a fresh clone
of the same commit on the new machine (34 minutes, status 0), with the same DEF, SIGNOFF PASS
and the same figures. On R31's build `signoff run --release` passed (SIGNOFF PASS, 30 passed),
`make handoff` built release 3.1's views and read them back, and the read-back fault test failed
as it must. Release 3.1 is **signed off**, with nothing listed as pending. The commits after
`557c488` change documents and the layout pictures, which the build does not read.

Release 3.0 (`a72bcfb`) remains signed off and `make release RELEASE=3.0` rebuilds it: R28
(`runs/r28_release_3_0_rebuilt.rst`) gave a DEF byte for byte R25's and SIGNOFF PASS, and R31
did again with its hand-off views. Release 2.1
(`56784d1`) remains signed off at 137.5 MHz (R26), and releases 1.0 to 2.0 are rebuilt from their
own commits the same way. Nothing of releases 3.0 and 3.1 was run at 137.5 MHz.

## Targets and results

Release 3.1's figures are from R30 (`runs/r30_release_3_1_signoff.rst`), a whole `make signoff`
from a fresh clone at `557c488`, which R31 gave again on another machine; release 3.0's from R25
at `a72bcfb`.

| Target | Limit | Release 3.1 (R30 at `557c488`) | Release 3.0 (R25 at `a72bcfb`) | Status |
|---|---|---|---|---|
| Power (workload, typical corner) | 3.1: at most 67.0 mW (`power_recovery_mw`); at most 85.0 mW | 66.55 mW at 150 MHz: SRAMs 34.25, clock tree and gates 6.45, flops 16.76, repair buffers 4.91, logic, spares and ties 4.19 | 68.39 mW: SRAMs 34.25, clock tree and gates 8.04, flops 16.77, repair buffers 5.14, logic, spares and ties 4.18 | met |
| Cell area | 3.1: at most 765,000 um^2 (`cell_area_um2`) | 764,321 um^2 | 784,167 um^2 | met |
| Core clock, slow corner with OCV | 6.6667 ns, setup at least +0.333 ns (goals); 0.22 ns uncertainty, 5% derates | setup slack +0.464 ns (func), +2.070 ns (shift) | +0.578 ns, +2.191 ns | met |
| Hold, every corner | 0.05 ns uncertainty; at least +0.08 ns at the fast corner (goal) | +0.102 ns (fast) | +0.120 ns (fast) | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns | clk - axi_aclk +0.069 ns (slow), +0.050 ns (fast), late, with sign-off's capacitance (project clock check) | -0.035 ns, +0.046 ns | met |
| `clk` insertion delay | at most 1.846 ns at slow, release 3.0's figure (specification) | 1.737 ns mean over the flops (sign-off); the SRAMs 0.89 ns ahead at the tree stage, 0.98 ns on the routed wires at slow | 1.846 ns; 0.91 and 1.11 ns | met |
| Clock network power | at most 7.20 mW (the tree of R24's first trial) | 6.45 mW, 8 levels, 986 buffers | 8.04 mW, 11 levels, 1,105 buffers | met |
| Scan shift | 50 MHz, full scan | both clocks at 20 ns in mode shift; eight chains (789 or 790 clk flops in chains 0 to 6, 169 axi_aclk flops in chain 7, the spare flops included), each shifted by simulation; every clock gate open while `scan_en` is 1 | the same | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.154 ns of the mean arrival (sign-off's clocks check, at most 0.5) | 0.162 ns | met |
| Throughput | 1024 cycles a group | 1024 (`FIGURE group_cycles`) | 1024 | met |
| Trim latency | at most 27 cycles | 25 in every run | 25 | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim (`make check-loop`) | the same | met |
| Utilization at the start | 50% (the floorplan check holds 49 to 51%) | 50.50% over the L core at the floorplan, 52.69% after routing | 50.50%, 53.39% | met |
| Outline | the L, W = 2H exactly, notch W/3 x H/2; locked ceiling 3,612,672 um^2, goal 3,522,920 um^2 | release 2.1's: 2,654.40 x 1,327.20 um (3,522,919.68 um^2), notch from (1,769.60, 663.60) um; nothing within 0.90 um of the notch's edges but the FFT pins | the same | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 41,238 after synthesis (sign-off's count); 48,235 in the routed layout, of which 450 spare cells and 135 tie cells are no part of the function | 41,238; 50,417 | met |
| Tie, hold and repair cells | reported | 936 tie cells, none on a single pin; 257 hold cells (49 on scan links); 4,450 placer buffers | 2,391 (1,653 on one pin); 425 (44); 5,231 | reported |
| Wire | reported | 3.404 m routed; scan links 196.7 mm | 3.458 m; 210.2 mm | reported |
| Spare cells | about 1% of the logic, a cluster near every register of the estimator, register file and AXI slave | 450 cells in 45 clusters, as release 2.1 | the same | met |
| Static IR drop | 3% per rail | VDD 0.067%, VSS 0.082%, fed at the TopMetal2 crossings | 0.073%, 0.094% | met |
| Grid current density | the kit's DC limits | worst 10.8% (Metal1 rail) of the limit, vias at most 3.0% | 16.4%, 3.1% | met |
| Manufacturability report | zero | 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4 (211 trunk nets), 0 unpadded cells (of 18,429) | 0 | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | sign-off's routing check 0, antenna check clean, DRC 0 (the kit's rules and the extra ones), LVS clean | the same | met |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20), the RTL and draw of release 2.1 | the same | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.6% branches; all twelve runs pass on the synthesized and the routed netlist | the same | met |
| Four-state check | no control output unknown after reset | 0 unknown, RTL and netlist, at 150 MHz | 0 | met |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gave
44,127 in release 1.2, and the specification states the corrected plan of 44,000 with the
reasons; release 2.0's clock gates take the FIFO's write selection out and give 40,276, which
release 2.1 keeps; release 3.0's shorter period gives 41,238 from the same RTL, which release 3.1
keeps. The spare
cells and their tie cells are added in the layout for metal-only changes and are not counted
against the planned size.

## Open items and known weaknesses

`signoff/pending` is empty. These points were found by the checks, by probes or by reasoning, and
stay as they are:

- Synthesis aims every path at 80% of the period. Release 3.1 tried an aim set by group (87.27% of
  the period, release 2.1's aim in nanoseconds, with 0.485 ns more for the ingress-to-estimator
  products and 0.2 ns for the correlator and the band combiner): the netlist lost 5,556 um^2, the
  routed layout only 2,315 um^2, because the setup repairs added 488 rebuffer cells after
  detailed routing, and setup at sign-off fell from +0.578 to +0.465 ns (R27 T4). With release
  3.1's flow the same netlist read +0.296 ns in the flow's final stage (C5). The aim was not kept.
- Release 3.1 meets its area goal by 679 um^2 and its power goal by 0.45 mW. A flow change that
  moves the tree or the repairs can use up either.
- The tree's slew aim lengthens the routed tree: an aim of 0.15 ns gave 1.90 and 1.93 ns of
  insertion delay on release 3.0's placement (T8, T3) and 1.60 and 1.74 ns on release 3.1's (C1,
  C9). Release 3.1 keeps 0.11 ns under the bound of 1.846 ns; the clock check measures it on
  every layout.
- Hold is repaired to 0.10 ns, 0.02 ns over the goal, and sign-off reads +0.102 ns. On C4, which
  lacked the last hold repair, the flow's final reading was +0.080 ns (R27).
- 4,450 placer buffers stay in the routed layout. Of the 2,607 non-inverting ones on release 3.0,
  919 joined nets of more than eight loads, so the fanout limit needs them; the placer's inverter
  pairs (2,624 cells on release 3.0) were not examined.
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
- Release 2.1's two clock trees were 0.143 ns apart at the slow corner by sign-off's mean
  arrivals (0.068 ns at fast), above the specification's 0.1 ns; its clock check read 0.061 ns on
  the flow's own extraction, which lacked the cut resistance. This was found in R24 while tracing
  the balance stage, and release 3.0 reads 0.041 ns. Release 2.1 stays as it was signed off; its
  port registers were within 0.101 ns of their clock's mean (sign-off's clocks check allows 0.5).
- The residual estimator's shared multiplier keeps about +0.6 ns at zero skew, and the skew
  between its clock gate's branch and the free tree moved its worst end between +0.40 and
  +0.85 ns from layout to layout (R24). The routed setup repair to +0.383 ns covers it; an RTL
  change would have to keep every cycle count of the locked bench.
- The scan chains' order by clock branch lengthens the scan wires: 210.2 mm in release 3.0 and
  196.7 mm in release 3.1 with tiles of 120 um, against 147 mm by place alone in release 2.0. An
  order by place alone on release 3.1's trial tree (T5) gave 155 mm but 728 hold cells, and its
  route stopped on the flow's trunk check.
- Release 2.1 listed that the flow's repairs timed both modes without sign-off's 5% derates. That
  was wrong: a probe on R23's tree stage shows every scene's slack move with the derates (R23).
  Before routing the flow still estimates wires with the platform's layer RC for every corner;
  the setup margin of placement and the tree stage (0.657 ns) is the goal plus the tree stage's
  optimism at its 95th percentile, 0.324 ns on R24's second trial layout (0.299 ns on the
  baseline), both of this netlist; another netlist would need the table again. With release
  3.1's tree the tree stage reads 0.364 ns at its 95th percentile (C1 of R27); the margin was not
  raised, since the routed repair to 0.383 ns reads as sign-off does and sign-off keeps +0.464 ns.
- The flow's routed stages scale the extracted capacitance by 1.12 at slow and 0.88 at fast, a
  constant in `flow/config.tcl` read off sign-off's SPEF files. If sign-off changed its scale,
  `flow/slack_correlation.py` would show the difference, but no check compares the two.
- Sign-off gave release 1.2's eight SRAMs 42.40 mW, and R15's count of the workload's accesses at
  the kit's Liberty energies gives 41.70 mW of their clock energy alone. The difference was not
  traced to the figure of any pin.
- The trim loop bench needs 227,372 groups at LOOP_GAIN = 15 against a budget of 253,652, so the
  top gain keeps 10% of margin.
- The kit states its DC current limits for 11 years at 105 C and gives no derating to the 125 C
  slow corner. The grid stays below 17% of every limit at 150 MHz.
- The router counts 132 markers between the FFT pins and the notch, which it treats as an
  obstruction that the pins touch. Sign-off's routing check and the DRC deck find nothing there.
- The router's own DRC check on the release 1.2 database (run R14) gave two more markers, which
  the router leaves out of its count: Metal1 spacing between the VSS rail under the notch and the
  Metal1 strip obstruction that closes the notch's edge to wires (0.18 um, where the technology
  LEF's spacing table asks 0.22 um beside a rail that wide over that long a run). The strip is an
  obstruction and is not drawn in the GDS, and no wire fits in the gap; the DRC deck finds nothing
  there. The router also writes 6.7 um of wire on three nets with non-default rules as taper near
  pins. Neither was looked at again on the layouts of releases 2.0 to 3.0.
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
| 2.1 | `56784d1` | R21, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed); all thirteen project checks passed, `signoff/pending` empty | R21 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make release RELEASE=2.1` (R26: SIGNOFF PASS, lock not applicable; layout byte for byte R21's) | nothing |
| 3.0 | `a72bcfb` | R25, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed, eight goals); all thirteen project checks passed, `signoff/pending` empty | R25 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make release RELEASE=3.0` (R28: SIGNOFF PASS, lock not applicable; layout byte for byte R25's) | nothing |
| 3.1 | `557c488` | R30, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed, ten goals); all thirteen project checks passed, `signoff/pending` empty; R31 the same on another machine, layout byte for byte R30's | R31 on its build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make signoff` on the main line | nothing |

Release 1.1 changes no RTL. It draws the die as the exact L with a 0.90 um keep-out inside the
notch's edges and the FFT pins on them, adds 450 spare cells with their tie cells, aims setup
repair at 0.7 ns, and repairs hold and slew after routing on sign-off's extraction, padding only
the ends under the margin. Release 1.2 is a metal-only change of release 1.1 on three spare
cells (`eco/README.rst`, `runs/r12_eco_release_1_2.rst`), which makes `trim_valid` two `clk` cycles
wide and sets the ID to 0x474C5A02. Release 2.0 is an all-layer revision: every mask changes, and
the function, pins, pin order, budgets and ID stay those of release 1.2 (`doc/integration.rst`).
Release 2.1 is another all-layer revision, of release 2.0 on a smaller outline: the RTL, function,
ID, pin order and budgets are release 2.0's, and the outline, the notch and every pin position
change, so the chip's floorplan changes with it. Release 3.0 is the 150 MHz grade of release 2.1:
the RTL, function, cycle counts, ID, outline, pins, pin order and port budgets are release 2.1's,
and the clocks, the clock tree, the repairs and all routing change; every mask changes with them.
Release 3.1 is release 3.0's netlist, clocks, outline, pins and budgets with the tie cells, the
clock tree, the repairs and all routing laid out anew for less power and area; every mask changes.

The hand-off views are built from the routed database after a sign-off run of it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads them back (abstract and
Liberty against the netlist's ports, each SDC figure against the timer's view of the project's
constraints within 1 ps). They are built, not committed, and `doc/integration.rst` lists them.

Each earlier release is rebuilt from its own commit: `make release RELEASE=3.0` (1.0, 1.1, 1.2, 2.0, 2.1 or 3.0)
checks that commit out as a worktree under `build/releases/` and runs its own `make signoff` there;
`RELEASE_GOALS='signoff handoff'` adds its hand-off views. The worktree has no locked files beside
it, so the lock check reads not applicable there. Release 1.2's commit is `a4abbce`, which has the
layout inputs of `97c6263` and builds release 1.2's views with `make handoff`. `make handoff` on
the main line writes release 3.1's views, at 150 MHz; release 3.0's come from its own commit
(`make release RELEASE=3.0 RELEASE_GOALS='signoff handoff'`).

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
| `make release RELEASE=3.0` | release 3.0's commit checked out as a worktree in `build/releases/3.0`, and that commit's own `make signoff` run there (`RELEASE_GOALS` to run other targets; releases 1.0, 1.1, 1.2, 2.0, 2.1 and 3.0) |
| `make checks`, `make check-selftest` | the project checks, and each check against its failing input |
| `make power-breakdown` | sign-off's workload power by unit and kind, held to the power check's figures, with the repair and tie cells by kind and their share on toggling nets and the clock trees by branch and level (`POWER_RUN` names the sign-off run) |
| `python3 flow/layout_figures.py --def DEF --lef ...` | wire, scan-link wire, hold cells (on scan links), tie cells (single-pin), clock buffers and cell area of a routed DEF |
| `python3 flow/cell_ledger.py build/flow/reports` | the cells and area that each layout step added, by name prefix, with the slacks after it |
| `python3 flow/region_usage.py TECH_LEF DEF NAME=X0,Y0,X1,Y1` | routed track usage by layer over named regions of a DEF |
| `python3 flow/slack_classes.py build/signoff/glazing_ddm` | sign-off's setup ends under a margin (`--below`, default 0.333 ns) by class, with the worst of each |
| `python3 flow/slack_correlation.py build/flow/reports build/signoff/glazing_ddm` | each flow stage's setup slack beside sign-off's on the same ends, as the repair margins are set from it |
| `make power-phases` | the workload test on the RTL with a value dump, its toggles and SRAM accesses by phase of the group |
| `make ci` | what CI runs (below) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so
that every run starts empty. Stages redo when the content of their inputs changes.

## Continuous integration

`.ci/run` installs what it needs and runs `make ci`: the testbench, mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the trim loop bench,
the layout through global placement, the equivalence proof of that placed netlist against the RTL,
`signoff run --early` on the placed DEF, and the floorplan check. At `76f97d3` it passed in
4.9 minutes from a fresh clone with an empty `HOME`, and at `e04de53` (release 3.1's documents)
in 3.1 minutes on R31's machine; the commits after that change only this README.
