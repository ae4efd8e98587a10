# Glazing-DDM

Glazing-DDM is the Doppler-division MIMO range lane of a two-transmitter, four-receiver corner
radar. It takes range-FFT output one bin per cycle on a 128-bit stream, removes the transmitters'
Doppler-division codes by a four-chirp slow-time sum, sends the two transmitter bands to the
radar-cube memory, and closes a first-order loop on the chirp sequencer's two 12-bit phase trims
from the leakage it measures in the two empty bands. AXI4-Lite at half the core clock carries
configuration and status. The repository builds two products from the same RTL and flow, each a
flat level in IHP SG13G2 at 150 MHz on an L-shaped outline:

| Level | Product | Bins a chirp | SRAMs | Outline | Release |
|---|---|---|---|---|---|
| `glazing_ddm` | the base lane of the corner radar | 256 | eight 256x64 | 2,654.40 x 1,327.20 um | 3.2 (3.0 to 3.2 at 150 MHz; 2.1 and earlier at 137.5 MHz) |
| `glazing_ddm_lr` | the long-range derivative | 512 | eight 512x64 | 3,050.88 x 1,525.44 um | LR 1.1 |

The derivative's top holds the base's top with the parameter `BINS` = 512. It has the base's
function, streams, modes, clocks, pins by name and register map, with twice the bins, 2,048 cycles
and 1,024 cube words a group, its own ID (0x474C5A82) and a P_MIN reset of 512.

![Routed layout of glazing_ddm](doc/layout.png)

![Routed layout of glazing_ddm_lr](doc/layout_lr.png)

## Status

**Release 3.2 and LR 1.1 are signed off.** Both carry the RTL of `3e2fa74`, which mends two
faults that release 3.1 and LR 1.0 share: the AXI readys now fall as soon as `rst_n` falls, so
no handshake falls while the register file is in reset, and an immediate trim load waits for a
`trim_valid` pulse in progress, so two pulses never touch. The derivative's testbench holds a
test of each that fails on the earlier RTL (`tb/lr/README.rst`, runs `resets` and `sequencer`);
the base's testbench stays locked at release 1.2. Both levels were laid out anew from that RTL
(R37, `runs/r37_mended_rtl_layouts.rst`). On the base the new netlist left two input ports
without a buffer and came out 2,361 um^2 over the cell area goal. The place stage now gives every
input port a buffer of its own and the route stage repairs setup once more on the final wires
(`7ec788e`), which brought the base to 762,355 um^2. The derivative's layout is the same with and
without those edits.

R38 (`runs/r38_both_levels_signed_off.rst`) ran `make signoff` from a fresh clone at `8df1e24`
with `build/` empty and the locked files beside it. It gave **SIGNOFF PASS** at both levels (30
passed each, with the lock, every goal and record), every project check passed on both, and
`signoff/pending` is empty. `signoff run --release` passed at both levels, the base's on R38's
build and the derivative's on a rebuild of its layout in the same clone with the same routed DEF,
and `make handoff` built and read back the views of both, with the read-back fault caught at each.
The commits after `8df1e24` change documents, pictures and the release list only, which the
build does not read.

Release 3.1 and LR 1.0 stay signed off at their own commits and are rebuilt from them (see
Releases); they carry the two faults, so 3.2 and LR 1.1 supersede them.

**Derivative.** The derivative's level settings are in `flow/levels/glazing_ddm_lr.tcl` and its
targets in `checks/levels/glazing_ddm_lr.toml`. Its limits are locked in
`signoff/glazing_ddm_lr.limits.toml`, and its goals in `signoff/glazing_ddm_lr.toml` hold the
150 MHz grade (period at most 6.6667 ns, setup at least +0.333 ns, hold at least +0.08 ns), power
at most 85.0 mW and the frozen outline.

- The 512x64 SRAMs read 1.265 ns slower than the 256x64, so the SRAM clocks lead the flops by
  1.6 ns at the tree stage (1.67 ns routed in LR 1.1), set from what sign-off measured on the
  base rather than from the specification's hand table. The register tree is delayed at its root
  to make room for the lead (R33).
- The lead costs the write setup, and the write class was timed on the first trials before the
  outline was frozen: +0.75 to +1.03 ns, so no write register stage was added (R33).
- The outline is the base's rule on LR 1.0's netlist: H = 1,525.44 um, W = 2H, 50.08% at the
  floorplan (50.30% on LR 1.1's). The second and third SRAM columns keep release 2.1's places
  from the notch corner, so the input corridor stays about 148 um wide (R34).
- The taller SRAM rows need more of TopMetal1: the level reserves it at 0.3 at global route and
  keeps the placer's buffers on the routed wires (R33).

## Targets and results

Release 3.2's and LR 1.1's figures are from R38 (`runs/r38_both_levels_signed_off.rst`), a whole
`make signoff` of both levels from a fresh clone at `8df1e24`, with the project checks read
against it; both routed DEFs are R37's byte for byte. Release 3.1's and LR 1.0's figures stand
in R30 and R36, release 3.0's in R25 and the earlier releases' in their own records.

| Target | Limit | Release 3.2 (`glazing_ddm`) | LR 1.1 (`glazing_ddm_lr`) | Status |
|---|---|---|---|---|
| Power (workload, typical corner) | at most 85.0 mW; the base also at most 67.0 mW (`power_recovery_mw`) | 66.14 mW: SRAMs 34.25, clock tree and gates 6.23, flops 16.67, repair buffers 4.87, logic, spares and ties 4.13 | 75.84 mW: SRAMs 43.01, clock tree and gates 6.61, flops 16.84, repair buffers 5.22, logic, spares and ties 4.15 | met |
| Cell area | the base: at most 765,000 um^2 (`cell_area_um2`) | 762,355 um^2 | 774,148 um^2 (no goal) | met |
| Core clock, slow corner with OCV | 6.6667 ns, setup at least +0.333 ns (goals); 0.22 ns uncertainty, 5% derates | +0.416 ns (func), +2.604 ns (shift) | +0.443 ns (func), +2.189 ns (shift) | met |
| Hold, every corner | 0.05 ns uncertainty; at least +0.08 ns at the fast corner (goal) | +0.100 ns (fast) | +0.101 ns (fast) | met |
| AXI4-Lite clock | clk / 2, synchronous, mean arrivals within 0.1 ns (project clock check, late) | clk - axi_aclk +0.095 ns (slow), +0.071 ns (fast) | +0.085 ns (slow), +0.063 ns (fast) | met |
| `clk` insertion delay | the base: at most 1.846 ns at slow; LR: at most 2.6 ns (specification) | 1.825 ns mean over the flops (clock check on sign-off's parasitics; 1.717 ns over the port registers by sign-off); SRAMs 0.96 ns ahead at the tree stage, 1.02 ns routed | 2.521 ns (2.373 ns by sign-off); SRAMs 1.62 ns ahead at the tree stage, 1.67 ns routed | met |
| Clock network power | the base: at most 7.20 mW | 6.23 mW, 1,011 clock buffers | 6.61 mW (reported) | met |
| Scan shift | 50 MHz, full scan, eight chains | chains 0 to 6 of 789 or 790 `clk` flops, chain 7 of 169 `axi_aclk` flops, each shifted by simulation | chains of 790 or 791 and 169, each shifted by simulation | met |
| Port budgets | FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0 ns | port registers within 0.235 ns of the mean arrival (sign-off's clocks check, at most 0.5) | within 0.118 ns | met |
| Throughput | 1024 cycles a group (base), 2048 (LR) | 1024 (`FIGURE group_cycles`) | 2048 | met |
| Trim latency | at most 27 cycles | 25 in every run | 25 in every run | met |
| Trim loop | converges for every LOOP_GAIN | gains 0 to 15 within one step of the ideal trim (`make check-loop`) | the same over the doubled power range (`make check-loop LEVEL=glazing_ddm_lr`) | met |
| Utilization at the start | 50% (the floorplan check holds 49 to 51%) | 50.76% at the floorplan, 52.63% after routing | 50.30%, 52.06% | met |
| Outline | the L, W = 2H exactly, notch W/3 x H/2, H a multiple of 3.36 um; goals 3,522,920 and 4,653,935 um^2 | 2,654.40 x 1,327.20 um (3,522,919.68 um^2), notch from (1,769.60, 663.60) um | 3,050.88 x 1,525.44 um (4,653,934.39 um^2), notch from (2,033.92, 762.72) um | met |
| Size | 66,000 cells (1.5 x the planned 44,000) | 41,781 after synthesis (sign-off's count); 48,353 routed | 41,697; 49,627 routed | met |
| Wire | reported | 3.399 m routed; scan links 190.0 mm | 3.588 m routed | reported |
| Spare cells | about 1% of the logic, in clusters near the estimator, register file and AXI slave | 450 cells in 45 clusters | 450 cells in 45 clusters | met |
| Static IR drop | 3% per rail | VDD 0.09%, VSS 0.10% | VDD 0.08%, VSS 0.08% | met |
| Grid current density | the kit's DC limits | worst 13.7% (Metal1 rail), vias at most 3.8% | worst 14.6% (Metal1 rail), vias at most 3.0% | met |
| Manufacturability report | zero | 0 in every class (222 trunk nets, 18,507 cells checked for padding) | 0 in every class (248 trunk nets, 18,667 cells) | met |
| Routing, antennas, DRC, LVS | no marker, no waiver | 0, clean, DRC 0 with the kit's extra rules, LVS clean | the same | met |
| Mutants | 85% and 70% | 26 of 30, 19 of 20 | 29 of 30, 20 of 20 | met |
| Coverage, gate-level simulation | 90% lines and branches; every run on both netlists | 99.3% lines, 98.6% branches; twelve runs pass on both netlists | 99.4%, 98.9%; the same | met |
| Four-state check | no control output unknown after reset | 0 unknown, RTL and netlist | 0 unknown, RTL and netlist | met |

The planned size came from an estimate of about 32,000 cells. Synthesis at `CORR_RX` = 1 gave
44,127 in release 1.2, and the specification states the corrected plan of 44,000 with the
reasons; release 2.0's clock gates take the FIFO's write selection out and give 40,276, which
release 2.1 keeps; release 3.0's shorter period gives 41,238 from the same RTL, which release 3.1
keeps, and release 3.2's mended RTL gives 41,781. The spare cells and their tie cells are added in the layout for metal-only changes and are not counted
against the planned size.

## Open items and known weaknesses

`signoff/pending` is empty. These points were found by the checks, by probes or by reasoning, and
stay as they are:

- After the load that RUNNING falling applies, a TRIM write that met it gets a pulse of its own
  after a single low cycle, so a sequencer on `axi_aclk` can find `trim_valid` high at two
  samples in a row, each with its own trims; the interface states it. A low sample between every
  two updates would need two low cycles, which would break the three-cycle bound for a write that
  reaches the register file at the start of a pulse.
- The point at which a write reaches the register file is not seen at the ports. The derivative's
  bench takes it as one edge before an uncontended load shows, and on that reading the mended RTL
  meets the three-cycle bound with no cycle to spare.
- The tests of the two mends are in the derivative's bench only. The base's bench stays locked at
  release 1.2 and has neither, although the base runs the same RTL.
- Setup is met by 0.083 ns on the base (+0.416 ns against +0.333 ns) and by 0.110 ns on the
  derivative (+0.443 ns), both on the estimator's partial products.
- The base's two clocks are 0.095 ns apart at slow by the clock check (late), against 0.1 ns;
  release 3.1 had 0.069 ns. The balance stage found no cell that narrows the gap on this layout
  (0.086 ns on the flow's extraction). The derivative's are 0.085 ns apart.
- The base's `clk` insertion delay is 1.825 ns by the clock check, 0.021 ns under the bound of
  1.846 ns, because the tree stage delayed the register tree at its root by one cell on this
  placement.
- Hold is +0.100 ns on the base and +0.101 ns on the derivative, against +0.08 ns.
- The specification draws the correlators and the estimator at the notch corner. No unit is
  fenced, in the base or in the derivative, and the placer puts the correlators' registers in the
  upper-left region and the estimator along the spine, as in release 3.1.
- The locked testbench's estimator run checks the group before the one it has just sent and
  passes because the two agree. The locked bench stays as it is; the derivative's bench waits for
  the group it drew (design review LR-10).
- The derivative's bench keeps one survivor, the acknowledge synchronizer's second flop left
  without reset, which is overwritten at the first `axi_aclk` edge after the reset ends while the
  readys stay low until the third.
- With `CORR_RX` = 1, P(t) stays below 2^32 even at 512 bins, so bit 0 of POWER_TXt_HI is reached
  only by the model's `CORR_RX` = 2 vectors, not at the derivative's pins.
- The clock check holds the two clocks' match but not the insertion-delay bounds (1.846 ns and
  2.6 ns); they are read from its figures and sign-off's.
- The derivative's frozen outline stands as a goal in `signoff/glazing_ddm_lr.toml`, not in its
  locked limits (design review LR-5).
- A write register stage at the buffer SRAMs was prepared and checked for the derivative, and not
  applied, because the write class kept +0.75 ns at the chosen lead (R33).
- The flat synthesis of the mended RTL came out 543 cells and 7,504 um^2 larger than release
  3.1's netlist, from a different cell mix across the design, where the per-unit synthesis moved
  by -0.14% (R37). The flow edits of `7ec788e` brought the routed area under the goal; no
  synthesis setting was changed.

- Synthesis aims every path at 80% of the period. Release 3.1 tried an aim set by group (87.27% of
  the period, release 2.1's aim in nanoseconds, with 0.485 ns more for the ingress-to-estimator
  products and 0.2 ns for the correlator and the band combiner): the netlist lost 5,556 um^2, the
  routed layout only 2,315 um^2, because the setup repairs added 488 rebuffer cells after
  detailed routing, and setup at sign-off fell from +0.578 to +0.465 ns (R27 T4). With release
  3.1's flow the same netlist read +0.296 ns in the flow's final stage (C5). The aim was not kept.
- Release 3.2 meets its area goal by 2,645 um^2 and its power goal by 0.86 mW. A flow change that
  moves the tree or the repairs can use up either (release 3.1 had 679 um^2 and 0.45 mW).
- The tree's slew aim lengthens the routed tree: an aim of 0.15 ns gave 1.90 and 1.93 ns of
  insertion delay on release 3.0's placement (T8, T3) and 1.60 and 1.74 ns on release 3.1's (C1,
  C9). Release 3.1 kept 0.11 ns under the bound of 1.846 ns and release 3.2 keeps 0.021 ns; the
  clock check measures it on every layout.
- Hold is repaired to 0.10 ns, 0.02 ns over the goal, and sign-off reads +0.100 ns. On C4, which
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
- The scan chains' order by clock branch lengthens the scan wires: 210.2 mm in release 3.0,
  196.7 mm in release 3.1 and 190.0 mm in release 3.2 with tiles of 120 um, against 147 mm by place alone in release 2.0. An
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
| 3.1 | `557c488` | R30, `make signoff` from a fresh clone: SIGNOFF PASS (30 passed, ten goals); all thirteen project checks passed, `signoff/pending` empty; R31 the same on another machine, layout byte for byte R30's | R31 on its build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make release RELEASE=3.1` (R32: SIGNOFF PASS, lock not applicable; layout byte for byte R30's) | superseded by release 3.2: AXI readys high in the first two `axi_aclk` edges of a core reset, and a trim load that can change the trims inside a pulse |
| LR 1.0 | `fcc43e0` | R36, `make signoff` of both levels from a fresh clone: SIGNOFF PASS (30 passed, seven goals); every project check passed, `signoff/pending` empty | R36 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff LEVEL=glazing_ddm_lr` and read back, and the read-back fault caught | `make release RELEASE=lr1.0` (R38: SIGNOFF PASS for release 3.1 and LR 1.0, lock not applicable; both layouts byte for byte R36's) | superseded by LR 1.1: the AXI readys and trim pulses of release 3.1 |
| 3.2 | `8df1e24` | R38, `make signoff` of both levels from a fresh clone: SIGNOFF PASS (30 passed, ten goals); every project check passed, `signoff/pending` empty | R38 on the same build: `signoff run --release` passed (30 passed); views built with `make handoff` and read back, and the read-back fault caught | `make release RELEASE=3.2` | nothing |
| LR 1.1 | `8df1e24` | R38, as release 3.2: SIGNOFF PASS (30 passed, seven goals); every project check passed | R38: `signoff run --release` passed (30 passed) on a rebuild of the same layout, byte for byte; views built with `make handoff LEVEL=glazing_ddm_lr` and read back, and the read-back fault caught | `make release RELEASE=lr1.1` | nothing |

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
LR 1.0 is the first release of the long-range derivative `glazing_ddm_lr`, a product of its own
beside the base: release 3.1's RTL at 512 bins, with its own SRAMs, outline, pin positions, ID,
P_MIN reset and layout, and the base's pin names, sides, order, clocks, budgets and register map.
Release 3.2 and LR 1.1 are all-layer revisions of release 3.1 and LR 1.0 with the mended RTL:
the AXI readys fall as soon as `rst_n` falls, and an immediate trim load waits for a pulse in
progress. The function otherwise, the cycle counts, IDs, outlines, pins, pin order, clocks and
budgets stay those of release 3.1 and LR 1.0, and every mask changes with the new netlists.

The hand-off views are built from the routed database after a sign-off run of it: `make signoff`,
then `make handoff`, which writes them into `build/handoff/` and reads them back (abstract and
Liberty against the netlist's ports, each SDC figure against the timer's view of the project's
constraints within 1 ps). `make handoff LEVEL=glazing_ddm_lr` writes the derivative's views under
the name `glazing_ddm_lr` into `build/lr/handoff/`. They are built, not committed, and
`doc/integration.rst` lists them.

Each release is rebuilt from its own commit: `make release RELEASE=3.2` (1.0, 1.1, 1.2, 2.0, 2.1,
3.0, 3.1, 3.2, lr1.0 or lr1.1) checks that commit out as a worktree under `build/releases/` and
runs its own `make signoff` there, which takes both levels from LR 1.0 on;
`RELEASE_GOALS='signoff handoff'` adds its hand-off views. The worktree has no locked files beside
it, so the lock check reads not applicable there. Release 1.2's commit is `a4abbce`, which has the
layout inputs of `97c6263` and builds release 1.2's views with `make handoff`. `make handoff` on
the main line writes release 3.2's views and `make handoff LEVEL=glazing_ddm_lr` LR 1.1's; earlier
releases' come from their own commits (for example `make release RELEASE=3.1 RELEASE_GOALS='signoff
handoff'`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `glazing_ddm.sv` is the base's top and `glazing_ddm_lr.sv` the derivative's; `glz_sram_256x64.sv` and `glz_sram_512x64.sv` both define `glz_sram`, and each level's file list names one |
| `designs/` | the derivative's design description (the base's is `design.json`) |
| `tb/` | self-checking top-level testbench (twelve runs) and the trim loop bench in `tb/loop/`, both locked at release 1.2; the derivative's own testbench and loop bench in `tb/lr/` |
| `model/` | bit-exact Python reference model, scene generator, generators of the seed table and test vectors |
| `tests/cases/` | test inputs that the project writes (vectors, small DEF and GDS files for the checks' failing cases); the derivative's vectors in `tests/cases/lr/` |
| `constraints/` | SDC by mode: `glazing_ddm_func.sdc`, `glazing_ddm_shift.sdc`, and what they share; the derivative's read the base's |
| `flow/` | layout stages from floorplan to GDS, the clock balance after routing, and the hand-off views; each level's own settings in `flow/levels/` |
| `checks/` | the project's own checks (manufacturability, utilization, floorplan, outline, clocks, current density, scan shift, four-state, spares, power breakdown); each level's targets in `checks/levels/` |
| `eco/` | record of release 1.2: the RTL and testbench patch, its make rules and the metal-only change on the release 1.1 database, which run at release 1.2's commit `a4abbce` and are outside the build and CI of later commits |
| `signoff/` | sign-off configuration of each level, locked limits, `pending` |
| `tools/` | everything that names the team's synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The project needs the installed IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD-flow-scripts' platform
copy of it (`$FLOW_HOME`), KLayout, OpenROAD, Yosys, the team tools listed in
`tools/README.rst`, and the sign-off command `signoff`, which is the project's sign-off: only its
SIGNOFF PASS signs a level off.

`LEVEL=glazing_ddm` or `LEVEL=glazing_ddm_lr` selects the level of every target below; the base
builds in `build/` and the derivative in `build/lr/`. Without it, `make signoff` and `make ci` take
both levels and the other targets the base.

| command | what it does |
|---|---|
| `make synth` | synthesis to `build/synth/glazing_ddm.v` (`build/lr/synth/glazing_ddm_lr.v`) |
| `make cells` | cell count by unit |
| `make finish` | floorplan, power grid, placement with scan, clock tree, routing, clock balance, GDS |
| `make signoff` | everything from a clean checkout to GDS for both levels (their layouts side by side), then for each level in turn the whole sign-off run and the project checks; either level failing fails the target |
| `make handoff` | the hand-off views of the routed layout in `build/handoff/`, after `make signoff` |
| `make handoff-readback-fault` | the read-back of the hand-off SDCs on a copy with one figure 2 ps off, which it must fail |
| `make release RELEASE=3.2` | a release's commit checked out as a worktree in `build/releases/3.2`, and that commit's own `make signoff` run there (`RELEASE_GOALS` to run other targets; releases 1.0, 1.1, 1.2, 2.0, 2.1, 3.0, 3.1, 3.2, lr1.0 and lr1.1) |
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

`.ci/run` installs what it needs and runs `make ci`, which takes both levels side by side: the
testbench, mutants and coverage through `signoff run --only lock,design,bench,mutants,coverage`,
the trim loop bench, the layout through global placement, the equivalence proof of that placed
netlist against the RTL, `signoff run --early` on the placed DEF, and the floorplan check, each on
each level. At `8df1e24`, the build inputs of release 3.2 and LR 1.1, it passed in 4.4 minutes
from a fresh clone with an empty `HOME`, beside R38's sign-off run (`runs/r38_both_levels_signed_off.rst`),
and at `68c4b8e`, which adds only documents, pictures and the release list, in 4.2 minutes.
