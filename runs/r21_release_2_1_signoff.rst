R21 Release 2.1 signed off from a fresh clone
=============================================

Release 2.1 is release 2.0 on the 2,654.40 x 1,327.20 um outline, with the flow of R20 (setup
repair at global route only where it fails, hold repair only under the margin, the scan order by
clock branch within tiles, the shift mode timed in the repairs, a 132 um SRAM channel) and the
trunk pin access step below. This run built it from a fresh clone and signed it off.

Candidate
---------

The first candidate (C2 of R20, flow of ``a79f24e``) passed sign-off's power, slack, routing, IR,
clocks, constraint, equivalence, LVS and antenna checks, but the manufacturability check failed on
one clock trunk:

.. code-block:: text

   clock_trunk_low_shapes 3  (1.4 um of wire below Metal4 outside pin access of 1.0 um; 232 trunk nets, 232 routed)
     clknet_leaf_4_clk (clk) wire on Metal3 at (1384.405 992.360) (1385.830 992.560), reaching 1.18 um past a pin

The net feeds the packer's clock gates, which stand close together. Two other gates' trunks ran
on Metal4 at 0.4 and 0.85 um either side of the gate's clock pin, so the router landed this trunk
1.2 um away and reached the pin on Metal3. The route stage now finds every trunk net with a shape
below Metal4 more than 1.0 um from its pins and routes it again with the trunk nets that pass
within 2 um of those pins (``1d2da22``). On the candidate one round of 11 nets cleared it:

.. code-block:: text

   ROUTE trunk pin access missed on clknet_leaf_4_clk; routing 11 nets again
   ROUTE 232 trunk nets within 1.0 um of their pins below Metal4

``runs/signoff.csv`` and the IR feed points were then renewed with ``signoff run --record --only
design,bench,size,placement,routing,power,ir,slack,clocks,sdc,constrained,exceptions`` on that
layout (``56784d1``). The DEF of this run is the same file (sha256 ``51a07da49a262a6d...``).

Runs
----

In a fresh clone of ``56784d1`` with ``build/`` an empty link under ``/var/cache`` and the locked
files beside the clone:

* ``make signoff`` (81 minutes, status 0): synthesis, the layout flow to GDS, the whole sign-off
  run and the project checks.
* ``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same build.
* ``make handoff`` and ``make handoff-readback-fault`` on the same build.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 467 s
   PASS  drc          3 of 3 items passed, 4266 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=3.5229e+06 ... power_mw=61.873 period_ns=7.2727 setup_slack_ns=0.66121 hold_slack_ns=0.11429 ...
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals hold the power (61.873 mW, at most 85.0), the group cycles (1024), the trim latency (25,
at most 27), the locked outline ceiling and release 2.1's bounding box (3,522,919.68 um^2, at most
3,522,920).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R21)
     - Release 2.0 (R19)
   * - ``power_mw``
     - 61.873
     - 61.760
   * - setup, slow corner, func (ns)
     - +0.661 (recovery of a reset synchronizer)
     - +0.658
   * - setup, slow corner, shift (ns)
     - +1.904
     - +1.636
   * - hold, fast corner (ns)
     - +0.114 (``axi_wdata[10]``); FFT inputs +0.132
     - +0.111; FFT inputs +0.125
   * - utilization at the floorplan, after routing
     - 50.04%, 52.76%
     - 48.83%, 51.73%
   * - cells after routing, cell area (um^2)
     - 48,788, 766,268
     - 49,485, 773,234
   * - wire length (um)
     - 3,398,300
     - 3,325,248
   * - static drop, VDD and VSS
     - 0.076%, 0.090%
     - 0.127%, 0.079%
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.3%, 98.6%
     - 99.3%, 98.6%

Project checks
--------------

All thirteen logs end in PASS, with ``signoff/pending`` empty: the utilization at the floorplan
(50.04%) and after routing (52.76%), the floorplan check (die 2,654.40 x 1,327.20 um, notch
884.80 x 663.60 um, pins notch 132, left 131, bottom 153, chains 789 to 790 and 169), the outline
of the GDS, manufacturability after the grid and after routing (0 shapes on reserved tracks or
TopMetal2, 0 trunk wire below Metal4, 0 unpadded of 18,483 cells), the clocks at both corners
(``clk`` and ``axi_aclk`` mean arrivals 0.061 ns and 0.039 ns apart), current density (worst
17.3% of the limit), the scan shift through all eight chains, the four-state check on the RTL and
the netlist, and the trim loop bench.

Release run and hand-off
------------------------

``signoff run --release`` (17 minutes, status 0) ran every check again with the release bars on
the same build, with ``signoff/pending`` empty, and passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 960 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` (10 minutes, status 0) wrote the views into ``build/handoff`` and read them
back: the abstract with the new L and the three Liberty views against the netlist's 416 ports,
the pin order against the abstract, and each of the six SDCs against the project's constraints:

.. code-block:: text

   READ abstract outline: 2654.400 x 1327.200 um less a notch of 884.80 x 663.60 um from (1769.600, 663.600), 2935766 um2 on OVERLAP
   MATCH pin order build/handoff/glazing_ddm_pins.tsv: 416 of 416 rows give the abstract's edge, layer, position and width
   MATCH hand-off func slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.02 ps)
   MATCH hand-off shift fast: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.04 ps)
   READBACK PASS

The pin table keeps release 2.0's order, edges, layers and widths row for row: its first four
columns and the width equal those of the table that ``flow/pin_order.py`` writes from R22's DEF,
and only the positions differ (the integration notes give the moves). ``make
handoff-readback-fault`` failed its copy with one figure 2 ps off, as it must:

.. code-block:: text

   MISMATCH output fft_ready: max 1.1481 ns on clk in the hand-off, 1.1461 ns on clk in the project's constraints (2.0 ps apart)
   READBACK FAIL: 1 mismatches

Not run here: CI targets apart from what ``make signoff`` runs (CI passed separately at
``56784d1``), and the router's own DRC probe of R14.
