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

The block is **signed off**. Run R07 (`runs/r07_signoff_pass.rst`) ran `make signoff` from a clean
checkout at commit `bca2787` with `build/` empty, and the sign-off command ended in
**SIGNOFF PASS** with every check passed and `signoff/pending` empty. Every project check passed
on the same build. The release run (`signoff run --release`, R08) passed on that layout, and the
hand-off views were built from it and read back. Every figure below comes from R07 unless its row
names another run.

## Targets and results

| Target | Limit | Measured (R07, `bca2787`) | Status |
|---|---|---|---|
| Core clock, slow corner with OCV | 7.2727 ns, 0.22 ns uncertainty, 5% derates | setup slack +0.582 ns (func), +1.410 ns (shift) | met |
| Hold, every corner | 0.05 ns uncertainty | +0.104 ns (fast), +0.359 ns (slow) | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns | clk - axi_aclk -0.027 ns (slow), +0.054 ns (fast) | met |
| Scan shift | 50 MHz, full scan | both clocks at 20 ns in mode shift; eight chains (7 x 777 clk flops, 165 axi_aclk flops), each shifted by simulation | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.098 ns of the mean arrival | met |
| Throughput | 1024 cycles a group | 1024 (`FIGURE group_cycles`) | met |
| Trim latency | at most 27 cycles | 25 in every run | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim, RTL estimator (`make check-loop`) | met |
| Utilization at the start | 50% | 50.02% over the L core at the floorplan, 51.86% after routing | met |
| Frozen outline | 3,612,672 um^2 | 2,688.00 x 1,344.00 um bounding box, 3,612,672 um^2 | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 44,127 after synthesis, 51,409 placed | met |
| Static IR drop | 3% per rail | VDD 0.144%, VSS 0.110%, fed at the TopMetal2 crossings | met |
| Grid current density | the kit's DC limits | worst 19.1% of the limit (VSS Metal1 rail), vias at most 3.5% of 0.4 mA a cut | met |
| Manufacturability report | zero | 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4, 0 unpadded cells (of 19,552) | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | router 0, antenna check clean, DRC 0 (862 rules, the extra rules included), LVS clean | met |
| Mutants | 85% and 70% | 86.7% (26 of 30) and 90% (18 of 20) | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.7% branches; all runs pass on the synthesized and the routed netlist | met |
| Four-state check | no control output unknown after reset | 0 unknown of 365 samples, RTL and netlist | met |
| Power (workload) | reported | 95.6 mW, of which SRAMs 42.4 mW and clock 12.0 mW | |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gives
44,127, and the specification states the corrected plan of 44,000 with the reasons.

## Open items and known weaknesses

Nothing is open in `signoff/pending`. These points were found by the checks, by probes or by
reasoning, and stay as they are:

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
  slow corner. The grid stays below 20% of every limit (19.1% on the VSS Metal1 rail, vias 3.5%).
- The hand-off SPEF files are sign-off's own, copied from its run folder, so `make handoff` needs
  a whole sign-off run on the same layout, and every sign-off run empties that folder first.
  `make handoff HANDOFF_PARASITICS=own` takes the router's extraction instead, which reads 2.2%
  more capacitance.
- The project's constraints take their port budgets from the sign-off command's SDC helper
  (`/opt/signoff/sdc.tcl`). The hand-off SDCs hold the figures it resolves to, one SDC for each
  mode and corner. Their clock arrivals include the `sg13g2_buf_4` that the constraints put on
  each clock pin, about 0.05 ns at slow.
- The notch's inner corner is snapped to the site and row grids at (1,791.84, 672.84) um, so the
  range FFT's corner is 896.16 x 671.16 um, 0.84 um less high than half the block's height, and
  the cells' NWell at the ends of the rows reaches 0.24 um into it. The specification's frozen
  outline and the integration notes give these figures.
- Metal density was not checked. The block carries no fill, and the kit's density rules apply to
  the chip after its fill.
- The flow reads the OpenROAD-flow-scripts platform copy of the IHP views, because sign-off reads
  that copy.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, constraints, layout flow and sign-off
configuration are those of `bca2787`, which R07 signed off. The commits after it add the scan
shift check on the project's simulator, the integration notes, the run records and this README,
and change no input of the layout. `signoff run signoff/glazing_ddm.toml --release` passed at
`9f32784` on the R07 layout with nothing open (R08, `runs/r08_release_handoff.rst`). At a release
of this size sign-off leaves out the kit's extra DRC rules, which R07 ran clean on the same GDS.

The hand-off views are built from the routed database and the sign-off run on it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads the LEF and the Liberty
views back against the netlist's ports and each SDC against the project's constraints. They are
built, not committed, and `doc/integration.rst` lists them. Release 1.0 handed off one SDC a mode
that sourced the helper, and SPEF files of the router's extraction. The views now stand alone
(R09, `runs/r09_standalone_handoff.rst`):

- `glazing_ddm.gds`, the routed block with nothing on TopMetal2;
- `glazing_ddm.v`, the scan-inserted, routed netlist;
- `glazing_ddm_func_slow.sdc`, `_typ` and `_fast`, the same for `shift`, and
  `glazing_ddm_common.sdc`, with every port delay a plain figure;
- `glazing_ddm_slow.spef`, `glazing_ddm_typ.spef` and `glazing_ddm_fast.spef`, sign-off's own;
- `glazing_ddm_slow.lib`, `glazing_ddm_typ.lib` and `glazing_ddm_fast.lib`, in mode `func`;
- `glazing_ddm.lef`, the abstract with the L outline and the reserved Metal5 lines open;
- `glazing_ddm_pins.tsv` (pin order), `glazing_ddm_scan_chains.tsv` and `manufacturability.rpt`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `glazing_ddm.sv` is the top |
| `tb/` | self-checking top-level testbench (eleven runs) and the trim loop bench in `tb/loop/` |
| `model/` | bit-exact Python reference model, scene generator, generators of the seed table and test vectors |
| `tests/cases/` | test inputs that the project writes (vectors, small DEF files for the checks' failing cases) |
| `constraints/` | SDC by mode: `glazing_ddm_func.sdc`, `glazing_ddm_shift.sdc`, and what they share |
| `flow/` | layout stages from floorplan to GDS, the clock balance after routing, and the hand-off views |
| `checks/` | the project's own checks (manufacturability, utilization, floorplan, clocks, current density, scan shift, four-state) |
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
| `make handoff` | the hand-off views in `build/handoff/`, after `make signoff` on the same layout |
| `make handoff-readback-fault` | the read-back of the hand-off SDCs on a copy with one figure 2 ps off, which it must fail |
| `make eco` | release 1.2's metal-only layout in `build/eco/flow`, rewired on the spares of the routed release 1.1 database (`eco/README.rst`) |
| `make eco-signoff` | `make eco`, its equivalence proofs, the sign-off of `signoff/glazing_ddm_eco.toml` and the project checks on that layout |
| `make checks`, `make check-selftest` | the project checks, and each check against its failing input |
| `make ci` | what CI runs (below) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so
that every run starts empty. Stages redo when the content of their inputs changes.

## Continuous integration

`.ci/run` installs what it needs and runs `make ci`: the testbench, mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage`, the trim loop bench, the layout through
global placement, the equivalence proof of that placed netlist against the RTL, `signoff run
--early` on the placed DEF, and the floorplan check. At `6a75bd4` it passed in 8.1 minutes from a
fresh clone with an empty `HOME`, and at `bca2787` in 11.4 minutes.
