R20 Release 2.1: the outline sized again, and the placed buffering
====================================================================

Release 2.0's netlist put the old die at 48.83% utilization at the floorplan. The outline rule of
the specification (H the multiple of 3.36 um whose L core gives the utilization nearest 50%,
W = 2H) gives 2,654.40 x 1,327.20 um on that netlist, 50.04%. We ran release 2.0's flow unchanged
on that outline as the baseline, counted where its cells come from, and judged each change
against it, one cause at a time, in a clone of its own.

Runs, each ``make finish`` then ``signoff run --only power,slack`` into its own folder and
``make check-utilization-final``, with ``signoff/glazing_ddm_power.toml`` regenerated on each
layout:

* baseline: ``9be213e``, release 2.0's flow with the trial outline and the cell ledger
  (``flow/cell_ledger.py``), which only counts.
* E1: the baseline with ``global_placement -keep_resize_below_overflow 0``, stopped at placement.
* E2: hold repair at the ends under the margin only, at the tree and at global route.
* E3: no setup repair to the 0.7 ns margin at global route.
* E5: scan chains ordered by clock branch over the whole die.
* C1: E2, E3, E5 and the 132 um channel.
* E6 and E7: C1 with the scan order in tiles of 240 and 480 um.
* C2: E6 with the shift mode timed in the repairs, the flow of ``a79f24e``.

Where the cells come from
-------------------------

Baseline, from the cell ledger (``reports/cells/``), cells with their scan twins and spares:

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Step
     - Cells
     - Area (um^2)
     - For
   * - global placement, its two repair passes
     - 4,730 ``rebuffer`` kept
     - +21,971
     - slew, capacitance, fanout and setup on a half-spread placement
   * - port buffers
     - 408 ``input``, ``output``
     - +2,961
     - one load on each port
   * - slew repair at placement
     - 527 ``fanout``, 1,304 ``load_slew``, 1,454 tie cells
     - +26,414
     - the fanout limit of 8, slew, tie nets too long for one tie cell
   * - setup repair at placement (0.7 ns)
     - +278 ``rebuffer``, +482 ``remap``, 1,425 buffers taken out
     - -7,156
     - setup margin
   * - clock tree
     - 1,060 ``clkbuf``
     - +21,268
     - the trees
   * - hold repair after the tree (0.1 ns)
     - 416 ``hold``
     - +5,779
     - hold
   * - slew repair at global route
     - 304 ``fanout``, 109 ``load_slew``
     - +3,609
     - slew and capacitance on routed estimates
   * - setup repair at global route (0.7 ns)
     - 463 ``fanout``, 301 ``remap``, 336 cells taken out
     - +4,483
     - setup margin on an estimate 0.355 ns worse than the routed wires
   * - hold repair at global route (0.1 ns)
     - 500 ``hold``
     - +6,263
     - hold, 127 of them at ends that met the margin
   * - hold repair on extracted wires (0.13 ns)
     - 198 ``hold``
     - +1,680
     - hold at the ends under the margin

Of the 5,008 ``rebuffer`` cells placed, 2,729 lie on nets with eight loads or fewer and 2,279 on
nets with more. 1,334 sit behind flops, 2,903 behind logic and 771 behind buffers. Global
placement builds them in two repair passes (at overflows of 0.3 and 0.18) and keeps them. E1
turned that off: the repairs at placement then added 302 more cells and 4,035 um^2 more than the
baseline, so the placer's buffering answers checks that would be met anyway, and we kept it.

Of the 1,134 hold cells on the routed baseline, 823 lie on scan links, 681 ends being scan inputs.
Between flops of two different clock branches (a clock gate's or the free tree) 670 of 2,044 links
needed them; within a branch 11 of 3,643. The serpentine scan order of release 2.0 crosses from
one branch to another at a third of its links, and the tree skew between branches does the rest.

Changes and figures
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 11 16 9 8 9 9 9 8

   * - Run
     - Placed cells, area (um^2)
     - Routed cells, area (um^2)
     - Routed util.
     - Hold cells
     - Power (mW)
     - Setup func (ns)
     - Setup shift (ns)
     - Hold (ns)
   * - baseline
     - 46,976, 736,915
     - 50,021, 779,374
     - 53.22%
     - 1,134
     - 62.081
     - +0.663
     - +0.444
     - +0.124
   * - E1
     - 47,278, 740,950
     - not routed
     -
     -
     -
     -
     -
     -
   * - E2
     - 46,976, 736,915
     - 49,926, 778,468
     - 53.19%
     - 1,041
     - 62.063
     - +0.663
     - +0.406
     - +0.124
   * - E3
     - 46,976, 736,915
     - 49,566, 774,967
     - 53.07%
     - 1,136
     - 61.940
     - +0.623
     - +0.170
     - +0.121
   * - E5
     - 47,088, 737,523
     - 49,097, 771,508
     - 52.95%
     - 408
     - 62.474
     - +0.659
     - +0.379
     - +0.096
   * - C1
     - 47,063, 737,076
     - 48,791, 767,370
     - 52.80%
     - 281
     - 62.123
     - +0.660
     - +0.402
     - +0.097
   * - E6
     - 46,977, 736,958
     - 48,829, 765,929
     - 52.75%
     - 360
     - 61.781
     - +0.659
     - +0.322
     - +0.115
   * - E7
     - 47,036, 737,136
     - 49,096, 771,365
     - 52.94%
     - 546
     - 62.339
     - +0.661
     - +0.516
     - +0.088
   * - C2
     - 46,977, 736,958
     - 48,788, 766,268
     - 52.76%
     - 370
     - 61.873
     - +0.661
     - +1.904
     - +0.114

Placed figures are taken after the setup repair of the placement stage, routed ones from the
utilization check on the final DEF. Setup is the worst of setup and recovery at the slow corner
with OCV, hold the worst at the fast corner. The functional setup of every run is set by the recovery of the reset synchronizers from
``rst_n`` (+0.66 ns), which no repair changes.

* E2 and E3 took out what no check needed. The setup repair at global route chased an estimate
  0.355 ns worse than the routed wires, and the routed setup came out the same without it. Both
  are kept (``af4f0da``).
* E5 took the hold cells from 1,134 to 408, but the scan wires grew from 147 to 240 mm and the
  power by 0.39 mW. Tiles of 240 um (E6) keep 196 crossings and 204 mm of wire, and the power
  falls. Tiles of 480 um (E7) left more hold cells, not fewer. E6's order is kept (``7a72c50``).
* The channel of 132 um (C1 on) leaves the corridor 148.16 um. On the baseline the corridor's
  routed Metal2, Metal3 and Metal4 were 33.4, 28.5 and 45.6% full against the channel's 25.7,
  24.1 and 45.8% (``flow/region_usage.py``). On C1 they read 31.9, 27.8 and 42.5% against 26.6,
  24.2 and 49.8%, and the spine's Metal3 stays at 39 to 40%.
* The shift figure moved from +0.17 to +0.52 ns between layouts with no cause in the functional
  mode: in shift mode the resets reach the registers' logic from the pins through the
  synchronizers' bypass, with 5.6 ns from the pin, and the flow never timed that mode. From the
  clock tree on, the repairs now see both modes (``a79f24e``), and C2 reads +1.904 ns in shift.

No setup margin was spent. C2 against the baseline: 1,233 fewer routed cells, 13,105 um^2 less cell
area (1.7%), 764 fewer hold cells, 0.21 mW less power, the utilization after routing 52.76%
instead of 53.22%, setup unchanged in the functional mode and +1.46 ns better in shift, hold
+0.114 ns against +0.124 ns. The hold and repair cells take 4.53 mW against 4.69 mW
(``make power-breakdown``).

Not done
--------

* Only power and slack were run on each trial layout. DRC, LVS, antennas, IR and the project's
  checks ran on the candidate only (R21).
* The 1,454 tie cells that the slew repair adds at placement (10,563 um^2) were not examined. Every
  flop of the kit has a reset pin, so the registers without a reset tie it high.
* Global placement's own buffering was kept as a whole. Which of its cells a later repair would
  have placed anyway was not traced.
