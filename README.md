# Glazing-DDM

Glazing-DDM is the Doppler-division MIMO range lane of a two-transmitter, four-receiver corner
radar. It takes range-FFT output one bin per cycle on a 128-bit stream, removes the transmitters'
Doppler-division codes by a four-chirp slow-time sum, sends the two transmitter bands to the
radar-cube memory, and closes a first-order loop on the chirp sequencer's two 12-bit phase trims
from the leakage it measures in the two empty bands. AXI4-Lite at half the core clock carries
configuration and status. The block is one flat level, `glazing_ddm`, in IHP SG13G2 at 150 MHz
(release 3.0; release 2.1 and earlier run at 137.5 MHz), with eight 256x64 SRAMs on an L-shaped
outline.

![Routed layout](doc/layout.png)

## Status

Release 3.0 is the main line: the 150 MHz speed grade of release 2.1 (`clk` at 6.6667 ns,
`axi_aclk` at 13.3334 ns), with release 2.1's RTL, function cycle for cycle, outline, pins, pin
order and port budgets in nanoseconds. Three goals in `signoff/glazing_ddm.toml` hold the grade:
period at most 6.6667 ns, setup at least +0.333 ns (5% of the period) and hold at least +0.08 ns.

Release 2.1's flow, unchanged, already met them at 150 MHz (R23, `runs/r23_release_3_0_baseline.rst`:
setup +0.538 ns, no end under the goal), so no RTL changed. The flow changed where R24
(`runs/r24_release_3_0_closure.rst`) found it reading the layout differently from sign-off:

- The SRAM clocks have a branch of their own off the `clk` root. In release 2.1 their buffers
  had hung on the register tree's only first-level net and made every flop's clock later (2.04 ns
  against 1.73 ns in release 2.0); the specification now bounds the insertion delay at 2.0 ns and
  the SRAMs' lead at 0.8 to 1.0 ns.
- The balance and finish stages extract the routed wires as sign-off does, and every stage after
  routing reads them with sign-off's capacitance for its corner. The flow's routed slack now
  equals sign-off's within 0.002 ns on the near-critical ends.
- The setup margins come from a measured correlation: 0.657 ns at placement and the tree
  (0.7 ns before), and a new setup repair on the routed wires to 0.383 ns.

Run R25 (`runs/r25_release_3_0_signoff.rst`) ran `make signoff` from a fresh clone at `a72bcfb`
with `build/` empty and the locked bench and limits beside it (75.5 minutes, status 0): the
sign-off command ended in **SIGNOFF PASS** (30 passed, lock, the eight goals and record included),
with setup +0.578 ns, hold +0.120 ns and 68.39 mW at 150 MHz. All thirteen project checks ended in
PASS and `signoff/pending` is empty. `signoff run --release` on the same build passed (SIGNOFF PASS, 30 passed). `make handoff` built release 3.0's views from
that build and read them back, with release 2.1's pin table byte for byte, and the read-back
fault test failed as it must. Release 3.0 is **signed off**, with nothing listed as pending. The
commits after `a72bcfb` change documents, the layout pictures, `tools/README.rst` and the order in
which `flow/slack_correlation.py` prints, none of which the build reads.

Release 2.1 (`56784d1`) remains signed off at 137.5 MHz, and `make release RELEASE=2.1` rebuilds
it: R26 (`runs/r26_release_2_1_rebuilt.rst`) gave a DEF byte for byte R21's and SIGNOFF PASS.
Releases 1.0 to 2.0 stay signed off and are rebuilt from their own commits the same way.
Nothing of release 3.0 was run at 137.5 MHz: its layout is timed only at 150 MHz, and a chip that
runs it at 137.5 MHz would have more margin on every clock path but no sign-off run of its own.

## Targets and results

Release 3.0's figures are from R25 (`runs/r25_release_3_0_signoff.rst`), a whole `make signoff`
from a fresh clone at `a72bcfb`; its layout is byte for byte R24's candidate.

| Target | Limit | Release 3.0 (R25 at `a72bcfb`) | Release 2.1 (R21 at `56784d1`) | Status |
|---|---|---|---|---|
| Power (workload, typical corner) | at most 85.0 mW | 68.39 mW at 150 MHz: SRAMs 34.25, clock 8.04, flops 17.36, other cells 8.74, leakage 0.012 | 61.87 mW at 137.5 MHz | met |
| Core clock, slow corner with OCV | 3.0: 6.6667 ns, setup at least +0.333 ns (goals); 2.1: 7.2727 ns, at least +0.364 ns; 0.22 ns uncertainty, 5% derates | setup slack +0.578 ns (func, the residual estimator), +2.191 ns (shift) | +0.661 ns, +1.904 ns | met |
| Hold, every corner | 0.05 ns uncertainty; at least +0.08 ns at the fast corner (a goal in 3.0) | +0.120 ns (fast), +0.363 ns (slow); FFT inputs +0.121 ns | +0.114 ns, +0.356 ns; +0.132 ns | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns | clk - axi_aclk -0.035 ns (slow), +0.046 ns (fast), late arrivals with sign-off's capacitance (project clock check); sign-off's own means -0.041 ns and +0.038 ns | clk - axi_aclk +0.061 ns (slow), +0.039 ns (fast) by the clock check of the time; sign-off's means +0.143 ns, +0.068 ns | met (3.0) |
| `clk` insertion delay | at most 2.0 ns at slow (specification, from 3.0) | 1.846 ns mean over the flops (sign-off); SRAMs 0.9 ns ahead at the tree stage, 1.1 ns on the routed wires | 2.051 ns | met |
| Scan shift | 50 MHz, full scan | both clocks at 20 ns in mode shift; eight chains (789 or 790 clk flops in chains 0 to 6, 169 axi_aclk flops in chain 7, the spare flops included), each shifted by simulation; every clock gate open while `scan_en` is 1 | the same | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.162 ns of the mean arrival (sign-off's clocks check, at most 0.5) | 0.101 ns | met |
| Throughput | 1024 cycles a group | 1024 (`FIGURE group_cycles`) | 1024 | met |
| Trim latency | at most 27 cycles | 25 in every run | 25 | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim (`make check-loop`) | the same | met |
| Utilization at the start | 50% (the floorplan check holds 49 to 51%) | 50.50% over the L core at the floorplan, 53.39% after routing | 50.04%, 52.76% | met |
| Outline | the L, W = 2H exactly, notch W/3 x H/2; locked ceiling 3,612,672 um^2, release 2.1's goal 3,522,920 um^2 | release 2.1's: 2,654.40 x 1,327.20 um (3,522,919.68 um^2), notch from (1,769.60, 663.60) um; nothing within 0.90 um of the notch's edges but the FFT pins | the same | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 41,238 after synthesis (sign-off's count); 50,417 in the routed layout, of which 450 spare cells and 135 tie cells are no part of the function | 40,276; 48,788 | met |
| Placed cell area | no bound; reported | 784,167 um^2 (sign-off's `cell_area_um2`); synthesis at the shorter period added 13,269 um^2 | 766,268 um^2 | met |
| Spare cells | about 1% of the logic, a cluster near every register of the estimator, register file and AXI slave | 450 cells in 45 clusters, as release 2.1 | 1.12%, 252 um | met |
| Static IR drop | 3% per rail | VDD 0.073%, VSS 0.094%, fed at the TopMetal2 crossings | 0.076%, 0.090% | met |
| Grid current density | the kit's DC limits | worst 16.4% of the limit (Metal1 rail), vias at most 3.1% of 0.4 mA a cut | 17.3%, 3.0% | met |
| Manufacturability report | zero | 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4 (317 trunk nets), 0 unpadded cells (of 18,501) | 0 | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | sign-off's routing check 0 (the router's own notch markers are below), antenna check clean, DRC 0 (the kit's rules and the extra ones, 862 rules), LVS clean | 0 | met |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 95% (19 of 20), the RTL and draw of release 2.1 | 86.7%, 95% | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.6% branches; all twelve runs pass on the synthesized and the routed netlist, with the clocks at 150 MHz | 99.3%, 98.6% | met |
| Four-state check | no control output unknown after reset | 0 unknown, RTL and netlist, at 150 MHz | 0 | met |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gave
44,127 in release 1.2, and the specification states the corrected plan of 44,000 with the
reasons; release 2.0's clock gates take the FIFO's write selection out and give 40,276, which
release 2.1 keeps; release 3.0's shorter period gives 41,238 from the same RTL. The spare
cells and their tie cells are added in the layout for metal-only changes and are not counted
against the planned size.

## Open items and known weaknesses

`signoff/pending` is empty. These points were found by the checks, by probes or by reasoning, and
stay as they are:

- Release 3.0's issue asked to set the synthesis aim from the paths that need it, not from the
  period alone. Synthesis still aims every path at 80% of the period, so the shorter period
  tightened the aim by 0.485 ns and the netlist grew by 13,269 um^2 (1.0%); at release 2.1's aim in
  nanoseconds it would have grown by 3,701 um^2, and at the full period it is 32,618 um^2 smaller
  than now (R23). Synthesis' estimate names the ingress-to-estimator products as the paths that
  need the tight aim. An aim set from those paths changes the netlist, and so the whole closure,
  sign-off and release run; that did not fit after R25 in this session, and it is open. The
  utilization at the floorplan (50.50%) is inside its window either way.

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
- The 5,231 `rebuffer` cells of the routed layout come from global placement's two repair passes
  (slew, capacitance, fanout and setup on a half-spread placement). Without them the repairs at
  placement added more cells and area (R20), so they stay; which of them a later repair would have
  placed anyway was not traced.
- The repair at placement splits tie nets whose loads lie far apart: 1,653 of the 2,391 tie cells
  hold a single pin (1,654 in release 2.1). This was not examined.
- Release 2.1's `clk` tree (2.04 ns against 1.73 ns in release 2.0) was traced to the SRAM
  buffers on its first-level net (R24), and release 3.0 gives the SRAMs their own branch. On
  release 3.0's placement the tree builder then made a deeper tree than on the baseline's
  (11 levels and 1,103 buffers against 9 and 1,049), and the clock network draws 0.85 mW more
  (8.04 mW). Why the tree builder deepened the tree was not traced.
- Release 2.1's two clock trees were 0.143 ns apart at the slow corner by sign-off's mean
  arrivals (0.068 ns at fast), above the specification's 0.1 ns; its clock check read 0.061 ns on
  the flow's own extraction, which lacked the cut resistance. This was found in R24 while tracing
  the balance stage, and release 3.0 reads 0.041 ns. Release 2.1 stays as it was signed off; its
  port registers were within 0.101 ns of their clock's mean (sign-off's clocks check allows 0.5).
- The residual estimator's shared multiplier keeps about +0.6 ns at zero skew, and the skew
  between its clock gate's branch and the free tree moved its worst end between +0.40 and
  +0.85 ns from layout to layout (R24). The routed setup repair to +0.383 ns covers it; an RTL
  change would have to keep every cycle count of the locked bench.
- The scan chains' order by clock branch lengthens the scan wires from 147 to 204 mm in release
  2.1 (total routed wire 3.40 m against 3.33 m in release 2.0; 3.46 m in release 3.0). The power
  still fell against release 2.0's flow on the same outline (R20), though release 2.1 reads
  0.11 mW above release 2.0 on its own die.
- Release 2.1 listed that the flow's repairs timed both modes without sign-off's 5% derates. That
  was wrong: a probe on R23's tree stage shows every scene's slack move with the derates (R23).
  Before routing the flow still estimates wires with the platform's layer RC for every corner;
  the setup margin of placement and the tree stage (0.657 ns) is the goal plus the tree stage's
  optimism at its 95th percentile, 0.324 ns on R24's second trial layout (0.299 ns on the
  baseline), both of this netlist; another netlist would need the table again.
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
| 3.0 | `a72bcfb` | R25, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed, eight goals); all thirteen project checks passed, `signoff/pending` empty | R25 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make signoff` on the main line | nothing |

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

The hand-off views are built from the routed database after a sign-off run of it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads them back (abstract and
Liberty against the netlist's ports, each SDC figure against the timer's view of the project's
constraints within 1 ps). They are built, not committed, and `doc/integration.rst` lists them.

Each earlier release is rebuilt from its own commit: `make release RELEASE=2.1` (1.0, 1.1, 1.2, 2.0 or 2.1)
checks that commit out as a worktree under `build/releases/` and runs its own `make signoff` there;
`RELEASE_GOALS='signoff handoff'` adds its hand-off views. The worktree has no locked files beside
it, so the lock check reads not applicable there. Release 1.2's commit is `a4abbce`, which has the
layout inputs of `97c6263` and builds release 1.2's views with `make handoff`. `make handoff` on
the main line writes release 3.0's views, at 150 MHz; `HANDOFF_RELEASE=2.1` names that release's
own commit.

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
| `make release RELEASE=2.1` | release 2.1's commit checked out as a worktree in `build/releases/2.1`, and that commit's own `make signoff` run there (`RELEASE_GOALS` to run other targets; releases 1.0, 1.1, 1.2, 2.0 and 2.1) |
| `make checks`, `make check-selftest` | the project checks, and each check against its failing input |
| `make power-breakdown` | sign-off's workload power by unit and kind, held to the power check's figures (`POWER_RUN` names the sign-off run) |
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
`signoff run --early` on the placed DEF, and the floorplan check. At `4bd642b` it passed in 6.8
minutes from a fresh clone with an empty `HOME`, on a machine shared with R25's sign-off run, and
at `8d06d3f` in 6.6 minutes; the commits after that change only this README.
