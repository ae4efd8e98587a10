Runs
====

One row per run that decided something. Slack is from sign-off where it ran, otherwise from the
flow's own report, at the slow corner with 5% OCV (setup) and the fast corner (hold). Overflow is
counted on real routing tracks. Area is the bounding box of the L outline and the scan-inserted
cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC markers
     - Area
   * - R01 first synthesis
     - ``7563144``
     - synthesis, both CORR_RX
     - +0.06 (synthesis estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 39,225 logic cells (CORR_RX = 1)
   * - R02 first routed layout
     - ``bb6f4f7``
     - GDS, sign-off in parts
     - +0.253
     - 0
     - +0.070
     - 0
     - 10 (NW.b1, NBL.c, NBL.d)
     - 2,654.40 x 1,327.20 um, 688,273 um^2 cells
   * - R03 clean full sign-off
     - ``70dd728``
     - GDS, whole sign-off
     - +0.129
     - 0
     - +0.073
     - 0
     - 4 (M1.b, M1.e)
     - 2,688.00 x 1,344.00 um, 724,267 um^2 cells
   * - R04 notch strip clearance
     - ``70dd728`` and the Metal1 strip raised above the rail
     - GDS, sign-off of placement, grid, routing, power
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - as R03

   * - R05 clean full sign-off after the fixes
     - ``5c2bdc6``
     - GDS, whole sign-off: 28 checks passed, record failed
     - +0.134
     - 0
     - +0.066
     - 0
     - 0
     - 2,688.00 x 1,344.00 um, 782,010 um^2 cells after routing

   * - R06 clock arrivals matched on routed wires
     - ``251b069``
     - GDS, sign-off timing, then the recorded checks
     - +0.582
     - 0
     - +0.104
     - 0
     - not run
     - 2,688.00 x 1,344.00 um, 777,401 um^2 cells after routing

   * - R07 whole sign-off from a clean checkout
     - ``bca2787``
     - GDS, whole sign-off: SIGNOFF PASS, every project check passed
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - 2,688.00 x 1,344.00 um, 777,401 um^2 cells after routing

   * - R08 hand-off views and release
     - ``9f32784`` (layout of ``bca2787``)
     - views read back; ``signoff run --release``: SIGNOFF PASS
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - as R07

   * - R09 stand-alone hand-off views
     - ``773de67`` (layout of ``bca2787``)
     - views on sign-off's SPEF, SDCs of plain figures, all read back
     - +0.582
     - 0
     - +0.104
     - 0
     - 0
     - as R07
   * - R10 hold buffers after routing
     - ``260409a``
     - GDS, sign-off timing, project checks
     - +0.582
     - 0
     - +0.049
     - 0
     - not run
     - 2,688.00 x 1,344.00 um, 774,660 um^2 cells after routing

   * - R11 release 1.1 whole sign-off from a clean checkout
     - ``13cd1d8``
     - GDS, whole sign-off: SIGNOFF PASS, every project check passed; release run passed
     - +0.657
     - 0
     - +0.039
     - 0
     - 0
     - 2,688.00 x 1,344.00 um L, 800,715 um^2 cells after routing

   * - R12 release 1.2, metal-only change on the R11 layout
     - ``a6ba718``
     - ECO layout, its sign-off with ``--record``, then its release run: SIGNOFF PASS; project checks passed
     - +0.657
     - 0
     - +0.039
     - 0
     - 0
     - as R11; 0 cells added, 12 nets rerouted

   * - R13 release 1.2 whole sign-off from a clean checkout
     - ``97c6263``
     - GDS of release 1.1 and of its ECO, both whole sign-offs: SIGNOFF PASS each; every project check passed; release run of the ECO passed
     - +0.657
     - 0
     - +0.039
     - 0
     - 0
     - as R12

   * - R14 whole sign-off again, hand-off views of both releases from ``make handoff``
     - ``a4abbce``
     - GDS of release 1.1 and of its ECO, both whole sign-offs: SIGNOFF PASS each; every project check passed; release run of the ECO passed; views of both releases built and read back
     - +0.657
     - 0
     - +0.039
     - 0
     - 0
     - as R12

   * - R15 power of the release 1.2 layout by unit, kind and phase
     - ``2d98162`` (R14's ECO layout of ``a4abbce``)
     - no layout or sign-off run; R14's power check (96.97 mW) broken down by unit and kind, the workload's RTL toggles by phase of the group
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as R12

   * - R16 first routed layout of release 2.0
     - ``afd008d`` (FIFO still unpacked)
     - GDS, sign-off in parts: power 61.74 mW, IR, timing, gate-level simulation, equivalence and the layout checks passed; utilization at the floorplan 48.83%
     - +0.658
     - 0
     - +0.119
     - 0
     - not run
     - 2,688.00 x 1,344.00 um, 40,286 synthesized cells

   * - R17 release 1.2 rebuilt with ``make release RELEASE=1.2``
     - ``2e164e0`` (worktree at ``a4abbce``)
     - GDS of release 1.1 and of its ECO, both whole sign-offs: SIGNOFF PASS each (lock not applicable); every project check passed; both DEFs byte for byte R14's
     - +0.657
     - 0
     - +0.039
     - 0
     - 0
     - as R12

   * - R18 port budgets on routed wires; setup repair margin 0.45 ns
     - ``08c5dae`` with ``0a2c46a`` and ``662ba8f``
     - GDS twice, sign-off timing, power and IR: 61.76 mW, FFT input hold +0.125 ns; the lower margin gave 61.85 mW and was not kept
     - +0.658
     - 0
     - +0.111
     - 0
     - not run
     - as R16

   * - R19 release 2.0 signed off from a fresh clone
     - ``d76ace3``
     - GDS, whole sign-off: SIGNOFF PASS (30 passed, lock included); release run passed; eleven project checks passed and two OPEN on ``utilization_start``; views built and read back
     - +0.658
     - 0
     - +0.111
     - 0
     - 0
     - 2,688.00 x 1,344.00 um, 773,234 um^2 cells after routing
   * - R20 release 2.1 baseline on the trial outline, and the buffering changes
     - ``9be213e`` (baseline), clones up to ``a79f24e`` (C2)
     - GDS; power and slack from sign-off on each layout
     - +0.661 (C2)
     - 0
     - +0.114 (C2)
     - 0
     - n/a
     - 2,654.40 x 1,327.20 um; baseline 779,374 um^2 cells after routing, C2 766,268 um^2
   * - R21 release 2.1 signed off from a fresh clone
     - ``56784d1``
     - GDS, whole sign-off: SIGNOFF PASS (30 passed, lock included); release run passed; all thirteen project checks passed; views built and read back
     - +0.661
     - 0
     - +0.114
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 766,268 um^2 cells after routing
   * - R22 release 2.0 rebuilt with ``make release RELEASE=2.0``
     - ``d76ace3`` (from ``18a8e67``)
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, lock not applicable); layout byte for byte R19's
     - +0.658
     - 0
     - +0.111
     - 0
     - 0
     - 2,688.00 x 1,344.00 um, 773,234 um^2 cells after routing
   * - R23 release 3.0 baseline: release 2.1 unchanged at 150 MHz
     - ``f9626ff``
     - GDS; sign-off slack, clocks, electrical and power: 67.60 mW; no setup end under +0.333 ns
     - +0.538
     - 0
     - +0.111
     - 0
     - n/a
     - 2,654.40 x 1,327.20 um, 785,044 um^2 cells after routing (flow's ledger)
   * - R24 release 3.0 trials T1 to T3 and the candidate C4
     - clones up to ``6d0a08d``; C4 recorded at ``0c1ded5``
     - GDS; sign-off slack, clocks and power on each layout; ``--record`` on C4
     - +0.578 (C4)
     - 0
     - +0.120 (C4)
     - 0
     - n/a
     - 2,654.40 x 1,327.20 um, C4 784,167 um^2 cells after routing
   * - R25 release 3.0 signed off from a fresh clone
     - ``a72bcfb``
     - GDS, whole sign-off: SIGNOFF PASS (30 passed, lock and eight goals included); release run passed; all thirteen project checks passed; views built and read back
     - +0.578
     - 0
     - +0.120
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 784,167 um^2 cells after routing
   * - R26 release 2.1 rebuilt with ``make release RELEASE=2.1``
     - ``56784d1`` (from ``0de1c67``)
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, lock not applicable); all thirteen project checks passed; layout byte for byte R21's
     - +0.661
     - 0
     - +0.114
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 766,268 um^2 cells after routing
   * - R27 release 3.1 sources and trials (T1 to T12, C1 to C10)
     - ``88782c2`` to ``db6b444`` (worktrees)
     - GDS and ``signoff run --only slack,clocks,power,electrical`` on each trial; candidate C9
     - C9 +0.464
     - 0
     - C9 +0.102
     - 0
     - n/a
     - 2,654.40 x 1,327.20 um, C9 764,321 um^2 cells after routing
   * - R28 release 3.0 rebuilt with ``make release RELEASE=3.0``
     - ``a72bcfb`` (from ``106ba7c``)
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, lock not applicable); all thirteen project checks passed; layout byte for byte R25's
     - +0.578
     - 0
     - +0.120
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 784,167 um^2 cells after routing
   * - R29 release 3.1, first clean sign-off from a fresh clone
     - ``76f97d3``
     - GDS, whole sign-off: SIGNOFF FAIL on record alone (``power_recovery_mw`` missing from ``signoff.csv``); all thirteen project checks passed
     - +0.464
     - 0
     - +0.102
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 764,321 um^2 cells after routing
   * - R30 release 3.1 signed off from a fresh clone
     - ``557c488``
     - GDS, whole sign-off: SIGNOFF PASS (30 passed, lock and ten goals included); all thirteen project checks passed; layout byte for byte C9's
     - +0.464
     - 0
     - +0.102
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 764,321 um^2 cells after routing
   * - R31 release 3.1 again on a new machine, release run and hand-off
     - ``557c488``
     - GDS, whole sign-off: SIGNOFF PASS (30 passed); release run passed; all thirteen project checks passed; views built and read back; layout byte for byte R30's
     - +0.464
     - 0
     - +0.102
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 764,321 um^2 cells after routing
   * - R32 release 3.1 rebuilt at its commit; the base's netlist after ``BINS``
     - ``557c488``; ``fd0c18d``
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, lock n/a in the worktree); views read back; layout byte for byte R30's. At ``fd0c18d`` the base's netlist is release 3.1's byte for byte, the locked testbench and the loop bench pass, mutants 26 of 30 and 19 of 20
     - +0.464
     - 0
     - +0.102
     - 0
     - 0
     - 2,654.40 x 1,327.20 um, 764,321 um^2 cells after routing
   * - R33 derivative: SRAM lead, write window, trials T1 to T4
     - ``fd0c18d`` (flow uncommitted, then ``92f03cd``)
     - routed trials; sign-off slack and clocks on T3. Write class open (+0.75 ns), no write stage
     - +0.414 (T3)
     - 0
     - +0.100 (T3)
     - 0 (T3)
     - 0 (T3); T1 1,213, T2 518 router violations
     - 3,050.88 x 1,525.44 um
   * - R34 derivative: own margins, first full route
     - ``92f03cd``
     - GDS; sign-off slack, clocks, electrical, routing, antenna, power, ir PASS; DRC and LVS not run
     - +0.387
     - 0
     - +0.101
     - 0
     - 0
     - 3,050.88 x 1,525.44 um, 49,251 cells
   * - R35 derivative candidate: whole sign-off with --record, checks, hand-off, CI
     - ``8970380``
     - GDS, whole sign-off: SIGNOFF PASS (29 passed, seven goals); every project check passed; views built and read back; CI passed in 4.6 minutes
     - +0.387
     - 0
     - +0.101
     - 0
     - 0
     - 3,050.88 x 1,525.44 um, 772,635 um^2 cells after routing
   * - R36 both levels from a fresh clone: release 3.1 and LR 1.0
     - ``fcc43e0``
     - GDS, whole sign-off at both levels: SIGNOFF PASS (30 passed each, lock, goals and record included); every project check passed; release runs passed; views built and read back at both levels; both DEFs byte for byte the references
     - +0.464 / +0.387
     - 0
     - +0.102 / +0.101
     - 0
     - 0
     - 2,654.40 x 1,327.20 um and 3,050.88 x 1,525.44 um
   * - R37 mended RTL: both levels laid out, candidate sign-off (base failed), port buffers and final setup repair, base signed off
     - ``3e2fa74``, ``7ec788e``
     - GDS, whole sign-off at both levels: base SIGNOFF FAIL at 3e2fa74 (port_buffers, cell_area_um2), then SIGNOFF PASS at 7ec788e (29 passed, lock included); derivative SIGNOFF PASS at 3e2fa74 (28 passed); every project check passed on both
     - +0.494, then +0.416 / +0.443
     - 0
     - +0.094, then +0.100 / +0.101
     - 0
     - 0
     - base 767,361, then 762,355 um^2 cells; derivative 774,148 um^2
   * - R38 both levels from a fresh clone: release 3.2 and LR 1.1
     - ``8df1e24``
     - GDS, whole sign-off at both levels: SIGNOFF PASS (30 passed each, lock, goals and record included); every project check passed; release runs passed; views built and read back at both levels; both DEFs byte for byte R37's
     - +0.416 / +0.443
     - 0
     - +0.100 / +0.101
     - 0
     - 0
     - 2,654.40 x 1,327.20 um and 3,050.88 x 1,525.44 um

R05 passed every check but record: routing and DRC (with the kit's extra rules) with no marker,
mutants (26 of 30, 18 of 20), timing, LVS, gate-level simulation, and IR drop at 0.11% with the
chip's TopMetal2 crossings as feed points. record failed because ``signoff.csv`` had been written
by ``signoff run --record --only bench,size,placement,routing,power,ir,slack,clocks`` on the R05
layout, without the figures of the constraint checks (timed_endpoints, exceptions,
excepted_endpoints, max_delays_ns); a second ``--record`` run of sdc, constrained and exceptions
on the same layout adds them. Of the project checks of R05, manufacturability (also after the
power grid), utilization, the floorplan check and current density passed, and the clock check
found the clk and axi_aclk mean arrivals 0.127 ns apart; the scan shift through all eight
chains and the four-state check on the RTL and the netlist passed.

Records: ``r01_first_synthesis.rst``, ``r02_first_routed_signoff.rst``,
``r03_clean_full_signoff.rst`` (which also covers R04), ``r06_clock_balance.rst``,
``r07_signoff_pass.rst``, ``r08_release_handoff.rst``, ``r09_standalone_handoff.rst``, ``r10_hold_buffers.rst``,
``r11_release_1_1.rst``,
``r12_eco_release_1_2.rst``, ``r13_release_1_2_signoff.rst``, ``r14_handoff_current_release.rst``,
``r15_power_breakdown.rst``, ``r16_release_2_0_first_layout.rst``, ``r17_release_1_2_rebuilt.rst``,
``r18_port_budgets_and_repair_margin.rst``, ``r19_release_2_0_signoff.rst``,
``r20_release_2_1_outline_and_buffering.rst``, ``r21_release_2_1_signoff.rst``,
``r22_release_2_0_rebuilt.rst``, ``r23_release_3_0_baseline.rst``, ``r24_release_3_0_closure.rst``, ``r25_release_3_0_signoff.rst``, ``r26_release_2_1_rebuilt.rst``,
``r27_release_3_1_sources.rst``, ``r28_release_3_0_rebuilt.rst``,
``r29_release_3_1_first_signoff.rst``, ``r30_release_3_1_signoff.rst``,
``r31_release_3_1_release_and_handoff.rst``,
``r32_release_3_1_rebuilt_beside_the_derivative.rst``,
``r33_derivative_lead_and_first_trials.rst``, ``r34_derivative_first_full_route.rst``,
``r35_derivative_candidate.rst``, ``r36_both_levels_signed_off.rst``,
``r37_mended_rtl_layouts.rst``, ``r38_both_levels_signed_off.rst``.

The flow's own runs on intermediate netlists, while its stages were written, have no rows or
records here; their changes are in the commit messages of ``flow/``.
