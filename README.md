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

The main line is release 2.0, the low-power revision: release 1.2's function at the same outline,
with the workload's power brought to 85.0 mW or less. Release 1.2's RTL and testbench changes now
stand in `rtl/`, `tb/` and `design.json` (twelve bench runs), and `eco/` is release 1.2's record.
Releases 1.0 to 1.2 are rebuilt from their own commits with `make release` (below). The figures
below are release 1.2's until release 2.0 is signed off.

Release 1.2 is **signed off**. Run R13 (`runs/r13_release_1_2_signoff.rst`) ran `make signoff`
from a clean checkout at commit `97c6263` with `build/` empty. It rebuilt release 1.1 to GDS and
the sign-off command ended in **SIGNOFF PASS** for it; it then applied release 1.2's metal-only
change to that routed database, and the sign-off command ended in **SIGNOFF PASS** for the ECO
layout as well, its frozen table (base layers, placement, ports, pins, pin order, outline, clock
tree) included. `signoff/pending` is empty, and every project check passed on both layouts. The
release run passed on the ECO layout, and the hand-off views of both releases were built from that
build and read back. Run R14 (`runs/r14_handoff_current_release.rst`) repeated the whole clean
`make signoff` at `a4abbce`, which changes only the hand-off's make rules and documents, with the
same verdicts and figures; its release run passed, and `make handoff` built release 1.2's views
and `make handoff HANDOFF_RELEASE=1.1` release 1.1's, both read back.

Release 1.1 draws the notch exactly at the specification's outline with a keep-out along its
edges, and carries spare cells for metal-only changes. Release 1.2 uses three of them to make
`trim_valid` two `clk` cycles wide, so that a sequencer on `axi_aclk` samples it at either phase,
and sets the ID to 0x474C5A02. The figures below are the release 1.1 layout's, from R11, and R13
read the same on both layouts (`runs/r13_release_1_2_signoff.rst` lists the few that differ).

## Targets and results

| Target | Limit | Measured (R11 at `13cd1d8`; R13 at `97c6263` and R14 at `a4abbce` the same) | Status |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.2727 ns, 0.22 ns uncertainty, 5% derates | setup slack +0.657 ns (func), +1.004 ns (shift) | met |
| Hold, every corner | 0.05 ns uncertainty | +0.039 ns (fast), +0.344 ns (slow) | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns | clk - axi_aclk +0.009 ns (slow), +0.081 ns (fast) | met |
| Scan shift | 50 MHz, full scan | both clocks at 20 ns in mode shift; eight chains (789 or 790 clk flops in chains 0 to 6, 169 axi_aclk flops in chain 7, the spare flops included), each shifted by simulation | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.230 ns of the mean arrival (sign-off's clocks check) | met |
| Throughput | 1024 cycles a group | 1024 (`FIGURE group_cycles`) | met |
| Trim latency | at most 27 cycles | 25 in every run | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim, RTL estimator (`make check-loop`) | met |
| Utilization at the start | 50% | 50.03% over the L core at the floorplan, 52.66% after routing | met |
| Frozen outline | 3,612,672 um^2, the L with the notch from (1,792.00, 672.00) um | 2,688.00 x 1,344.00 um bounding box; die, abstract and GDS give the L exactly; nothing within 0.90 um of the notch's edges but the FFT pins (outline check) | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 44,127 after synthesis; 52,539 placed, of which 450 spare cells and 135 tie cells are no part of the function | met |
| Spare cells | about 1% of the logic, a cluster near every register of the estimator, register file and AXI slave | 450 cells (1.02%) in 45 clusters, within 245 um of every such register (300 um allowed), unused and as placed after every stage | met |
| Static IR drop | 3% per rail | VDD 0.105%, VSS 0.110%, fed at the TopMetal2 crossings | met |
| Grid current density | the kit's DC limits | worst 23.5% of the limit (Metal1 rail), vias at most 3.9% of 0.4 mA a cut (VSS Via1 to Via3) | met |
| Manufacturability report | zero | 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4, 0 unpadded cells (of 19,592) | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | router 0, antenna check clean, DRC 0 (the kit's rules and the extra ones), LVS clean | met |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20) | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.7% branches; all runs pass on the synthesized and the routed netlist | met |
| Four-state check | no control output unknown after reset | 0 unknown, RTL and netlist | met |
| Power (workload) | reported | 97.0 mW, of which SRAMs 42.4 mW and clock 12.7 mW (by unit and kind in `runs/r15_power_breakdown.rst`) | |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gives
44,127, and the specification states the corrected plan of 44,000 with the reasons. The spare
cells and their tie cells are added in the layout for metal-only changes; they are not counted
against the planned size.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. These points were found by the checks, by probes or by reasoning, and stay as they are:

- Hold at the fast corner is +0.039 ns, against +0.104 ns in release 1.0. The worst ends are the
  FFT input ports into `u_ingress.word_data`, whose budgets count from the register nearest the
  mean clock arrival; the ingress registers hang on a leaf 0.21 ns later than that register. The
  router's timer resolves the same constraint to another register, so the routed hold repair sees
  these ports about 0.09 ns kinder than sign-off does (`runs/r10_hold_buffers.rst`). Release 1.0's
  margin came from padding 298 ends that already met the repair's margin, which the repair no
  longer does.
- Six mutants survive, above both thresholds, and no test at the ports can see them:
  - the reset values of three crossing flops (`ack_read_data` bit 26, `req_write`, and the first
    stage of the acknowledge synchronizer), which reach no port while its valid is high, or change
    only in a cycle in which nothing reads them;
  - the synchronous copy of the core reset held released, which changes only `axi_rdata` while
    `RVALID` is low, or lets a write answered with SLVERR take effect, which the interface allows;
  - an SRAM enabled with an all-zero write mask, which changes no stored word, only power;
  - the POWER_TX0 high word latched on every read, which is always 0 at `CORR_RX` = 1.
- The trim loop bench needs 227,372 groups at LOOP_GAIN = 15 against a budget of 253,652, so the
  top gain keeps 10% of margin.
- The kit states its DC current limits for 11 years at 105 C and gives no derating to the 125 C
  slow corner. The grid stays below 25% of every limit.
- The router counts 132 markers between the FFT pins and the notch, which it treats as an
  obstruction that the pins touch. Sign-off's routing check and the DRC deck find nothing there.
- The router's own DRC check on the routed database (run R14) gives two more markers, which the
  router leaves out of its count: Metal1 spacing between the VSS rail under the notch and the
  Metal1 strip obstruction that closes the notch's edge to wires. The strip stands 0.18 um above
  the rail (the minimum spacing), and the technology LEF's spacing table asks 0.22 um beside a rail
  that wide over that long a run. The strip is an obstruction and is not drawn in the GDS, and no
  wire fits in the gap; the DRC deck finds nothing there. The router also writes 6.7 um of wire on
  three nets with non-default rules as taper near pins.
- The hand-off SDCs' port figures are written and read back by the same resolution code; the
  read-back also checks them against the timer's own arrivals and capture edges, which is not a
  fully independent implementation.
- Metal density was not checked. The block carries no fill, and the kit's density rules apply to
  the chip after its fill.
- The flow reads the OpenROAD-flow-scripts platform copy of the IHP views, because sign-off reads
  that copy.

## Releases

The repository keeps no tags. Each release is given by the commit of its layout inputs, the run
that signed it off, and the hand-off.

| Release | Layout inputs | Signed off by | Release run and hand-off |
|---|---|---|---|
| 1.0 | `bca2787` | R07, `make signoff` from a clean checkout at `bca2787`: SIGNOFF PASS | R08 at `9f32784` on the R07 layout: `signoff run --release` passed; views built and read back |
| 1.1 | `13cd1d8` | R11, `make signoff` from a clean checkout at `13cd1d8`: SIGNOFF PASS | R11 on the same layout: `signoff run --release` passed at `13cd1d8`; views built and read back at `a31f800` |
| 1.2 | `97c6263` (the 1.1 layout of `13cd1d8` and the ECO of `a6ba718`) | R13, `make signoff` from a clean checkout at `97c6263`: SIGNOFF PASS for release 1.1 and for the ECO layout (31 passed, frozen and record included); every project check passed on both | R13 on the same build: `signoff run signoff/glazing_ddm_eco.toml --release` passed; views built with `make handoff-eco` and read back at `17a46d5`; R14 at `a4abbce`: release run passed again, views built with `make handoff` and read back |

Release 1.1 changes no RTL. It draws the die as the exact L with a 0.90 um keep-out inside the
notch's edges and the FFT pins on them, adds 450 spare cells with their tie cells, aims setup
repair at 0.7 ns, and repairs hold and slew after routing on sign-off's extraction, padding only
the ends under the margin. The hand-off SDCs give every port delay as a plain figure against the
clock at the block's pin, one file for each mode and corner, and the SPEF files are sign-off's own.

The hand-off views are built from the routed database after a sign-off run of it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads them back (abstract and
Liberty against the netlist's ports, each SDC figure against the timer's view of the project's
constraints within 1 ps). They are built, not committed, and `doc/integration.rst` lists them.

Release 1.2 is a metal-only change of release 1.1 (`eco/README.rst`, `runs/r12_eco_release_1_2.rst`).
At its commit the RTL and testbench change was a patch that make applied to a copy, and `make eco`
mapped the change onto three spare cells and a tie net of the routed 1.1 database and rerouted 12
nets on Metal1 to Metal5 and Via1 to Via4. R12 records how the change was made, and the ECO
layout of R13 is byte for byte R12's.

Each earlier release is rebuilt from its own commit: `make release RELEASE=1.2` (1.0, 1.1 or 1.2)
checks that commit out as a worktree under `build/releases/` and runs its own `make signoff` there;
`RELEASE_GOALS='signoff handoff'` adds its hand-off views. The worktree has no locked files beside
it, so the lock check reads not applicable there. Release 1.2's commit is `a4abbce`, which has the
layout inputs of `97c6263` and builds release 1.2's views with `make handoff`.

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
| `make release RELEASE=1.2` | release 1.2's commit checked out as a worktree in `build/releases/1.2`, and that commit's own `make signoff` run there (`RELEASE_GOALS` to run other targets; releases 1.0, 1.1 and 1.2) |
| `make checks`, `make check-selftest` | the project checks, and each check against its failing input |
| `make power-breakdown` | sign-off's workload power by unit and kind, held to the power check's figures (`POWER_RUN` names the sign-off run) |
| `make power-phases` | the workload test on the RTL with a value dump, its toggles and SRAM accesses by phase of the group |
| `make ci` | what CI runs (below) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so
that every run starts empty. Stages redo when the content of their inputs changes.

## Continuous integration

`.ci/run` installs what it needs and runs `make ci`: the testbench, mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the trim loop bench,
the layout through global placement, the equivalence proof of that placed netlist against the RTL,
`signoff run --early` on the placed DEF, and the floorplan check. At `883da25` it passed in 8.6
minutes from a fresh clone with an empty `HOME` (at `30e0f91` in 6.5 minutes, at `b5492c0` in 10.6).
