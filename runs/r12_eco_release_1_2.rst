R12 Release 1.2 as a metal-only change of release 1.1
=====================================================

Runs, while the ECO was written: ``make eco-signoff`` on an earlier routed release 1.1 layout
(``43592cb``, the spare cells in, before the notch keep-out, the hold repair on sign-off's
extraction and the tree padding), first with the stage of ``9d2d66d`` and again at ``9ce87cc``;
then ``make eco-timing`` against a timing-only sign-off of that layout. Most sections below come
from those runs.

Then, on the signed-off release 1.1 layout of R11 (its routed DEF byte for byte the clean run's):
``make eco eco-equiv``, ``signoff run signoff/glazing_ddm_eco.toml --record`` and
``make eco-checks`` at ``a6ba718``. The section "On the release 1.1 layout of R11" gives that run.

The change
----------

Synthesis of the patched RTL gave 43,822 cells. The planner (``eco/eco_plan.py``) compared the
routed release 1.1 netlist with it at every register, macro input and output port, and found the
next state of three registers changed and one register new:

.. code-block:: text

   changed registers: u_regfile.ack_read_data[0]$_DFFE_PP_ u_regfile.ack_read_data[1]$_DFFE_PP_ u_residual_estimator.trim_valid$_DFF_PP0_
   new register u_residual_estimator.trim_first$_DFF_PP0_: spare_05_flop1 on clk, 164.0 um from u_residual_estimator.trim_valid$_DFF_PP0_
   u_regfile.ack_read_data[0]$_DFFE_PP_: _39881_/D (sg13g2_nand4_1) tied to spare_03_high0
   u_regfile.ack_read_data[1]$_DFFE_PP_: spare_03_mux0 gives _01432_ or not _01366_, 51.7 um from _39964_
   u_residual_estimator.trim_valid$_DFF_PP0_: spare_05_mux0 gives _02311_ or scan_q_50837, 122.3 um from u_residual_estimator.trim_valid$_DFF_PP0_
   13 pin moves, 2 new nets, spares used: spare_03_mux0 spare_05_flop1 spare_05_mux0

The routed netlist has the same names at these points as the synthesized one. ``_01366_`` is the
ID decode (low when the address is 0), and ``_01432_`` is the output of NAND4 ``_39946_`` in the
sum of bit 1, so bit 1 becomes ``_01432_ | (address == 0)``. The mux does that in one cell
(``S`` on ``_01366_``, ``A1`` on ``_01432_``, ``A0`` on a tie-high net), where an inverter and a
NAND2 would take two.

.. list-table:: Spares used (positions are cell origins, distances Manhattan between origins)
   :header-rows: 1

   * - Spare
     - Cell
     - Position (um)
     - Serves
     - Distance
   * - ``spare_05_flop1``
     - ``sg13g2_sdfrbp_1`` on ``clk``
     - (1,623.36, 109.62)
     - ``trim_first``; D on ``_02311_``, the D net of ``trim_valid``; RESET_B on ``net12386``,
       the ``trim_valid`` flop's reset net
     - 164.0 um to the ``trim_valid`` flop at (1,689.12, 11.34)
   * - ``spare_05_mux0``
     - ``sg13g2_mux2_1``
     - (1,661.28, 105.84)
     - ``_02311_ | trim_first`` into the ``trim_valid`` flop's D
     - 122.3 um to the ``trim_valid`` flop
   * - ``spare_03_mux0``
     - ``sg13g2_mux2_1``
     - (1,066.56, 109.62)
     - ``_01432_ | !_01366_`` into pin A1 of ``_39964_``
     - 51.7 um to ``_39964_`` at (1,052.64, 71.82)
   * - ``spare_03_tiehi0``
     - ``sg13g2_tiehi`` (net ``spare_03_high0``)
     - (1,089.12, 109.62)
     - pin D of NAND4 ``_39881_``, and ``A0`` of ``spare_03_mux0``
     - 106.1 um to ``_39881_`` at (1,013.28, 79.38), 22.6 um to the mux

The spare flop keeps ``SCD``, ``SCE``, its clock and its place in chain order, and its ``Q`` still
drives the next flop's ``SCD``. The eight chains of the ECO netlist hold the same flops in the same
order as release 1.1 (789, 789, 789, 790, 789, 789, 790 and 169).

Nets and layers
---------------

The 13 pin moves touch 12 nets, which the stage routed again whole. ``checks/frozen_wires.py``
found every other net of the 52,457 unchanged, and nothing outside the nets section changed
(components and fill, pins, special nets, blockages):

.. code-block:: text

   net                       pins  wire before (um, vias) -> after
   _01366_                 4->4    Metal1 0.5, Metal2 8.4, Metal3 74.8, Via1 x4, Via2 x4 -> Metal1 36.0, Metal2 39.1, Metal3 92.6, Via1 x9, Via2 x4
   _01432_                 2->2    Metal2 0.8, Metal3 5.3, Via1 x2, Via2 x2 -> Metal1 0.8, Metal2 38.7, Metal3 9.6, Via1 x2, Via2 x2
   _02311_                 5->6    Metal1 3.8, Metal2 42.9, Metal3 112.2, Metal4 28.1, Metal5 200.2, ... -> Metal1 1.4, Metal2 9.7, Metal3 177.5, Metal4 111.7, Metal5 110.8, ...
   eco_net_1               0->2    none -> Metal1 13.2, Metal2 37.8, Metal3 5.3, Via1 x4, Via2 x2
   eco_net_2               0->2    none -> Metal1 0.8, Metal2 1.7, Metal3 25.0, Metal4 92.0, Via1 x2, Via2 x2, Via3 x2
   net12386                7->8    Metal1 1.9, Metal2 27.8, Metal3 47.5, ... -> Metal2 21.4, Metal3 67.6, Metal4 93.2, ...
   scan_q_50837            2->4    Metal2 26.9, Metal3 25.4, Via1 x2, Via2 x2 -> Metal1 0.2, Metal2 26.9, Metal3 48.5, Via1 x4, Via2 x6
   spare_03_high0          3->5    Metal2 2.1, Metal3 72.4, Via1 x3, Via2 x3 -> Metal1 2.9, Metal2 33.1, Metal3 73.9, Via1 x7, Via2 x6
   spare_03_low1           9->6    ...
   spare_05_high0          3->2    ...
   spare_05_low0           9->8    ...
   spare_05_low1           9->6    ...
   nets compared 52457, listed 12, other nets changed 0
   layers of the listed nets: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

The pin counts include the driver. Summed over the 12 nets:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - After
   * - Metal1
     - 12.4 um
     - 64.0 um
   * - Metal2
     - 127.8 um
     - 222.1 um
   * - Metal3
     - 519.3 um
     - 685.3 um
   * - Metal4
     - 28.1 um
     - 296.9 um
   * - Metal5
     - 200.2 um
     - 110.8 um
   * - Via1, Via2, Via3, Via4
     - 52, 44, 4, 2
     - 62, 53, 12, 2

The masks that change are Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopMetal2 and their vias,
and every base layer, stay as they are.

The self-test of the comparison (``make check-selftest``, group ``frozen_wires``) fails on a DEF
in which a net that is not listed moved to Metal3 and a cell moved, and on a cut-off DEF:

.. code-block:: text

   ERROR: section COMPONENTS differs
   ERROR: net b rerouted or reconnected, and it is not in tests/cases/frozen_wires_nets.txt
   FAIL

Equivalence
-----------

All runs hold ``scan_en`` at 0 and take the scan outputs off both sides, as ``make equiv`` does.

.. list-table::
   :header-rows: 1

   * - Routed release 1.2 netlist against
     - Verdict
     - Wall time
   * - the patched synthesized netlist (``make eco-equiv``)
     - EQUIVALENT (exit 0), 8 boxes compared at their pins
     - 6 s
   * - the patched RTL (``tools/equiv.sh`` as ``make equiv`` runs it, by hand)
     - EQUIVALENT (exit 0)
     - 49 s
   * - the routed release 1.1 netlist (``make eco-equiv``)
     - NOT-EQUIVALENT (exit 1) at exactly the planned registers, checked by ``eco/equiv_points.py``
     - 7 s
   * - the synthesized release 1.1 netlist (by hand)
     - NOT-EQUIVALENT (exit 1) at ``ack_read_data[0]`` and ``[1]``, with 78 points left uncompared
     - 6 s

.. code-block:: text

   differs: spare_05_flop1:clear
   differs: spare_05_flop1:data
   differs: u_regfile.ack_read_data[0]$_DFFE_PP_:data
   differs: u_regfile.ack_read_data[1]$_DFFE_PP_:data
   differs: u_residual_estimator.trim_valid$_DFF_PP0_:data
   5 points of 4 registers differ, exactly those listed
   PASS

The spare flop's data and clear differ because it now is ``trim_first``, with the reset net of
``trim_valid`` in place of its tie. Against the synthesized release 1.1 netlist the spare flops
have no partner, so ``trim_valid``, which now reads one, rests on an unpaired register and is not
compared. That is why ``eco-equiv`` compares with the routed netlist. Sign-off's own ``equiv``
(against the patched synthesized netlist) and ``rtl`` (against the patched RTL) passed as well.

Timing
------

``make eco-timing`` timed the endpoints that the moved cells reach, and the paths that start at
the moved flops, one corner at a time on each layout's own sign-off parasitics (release 1.1 from a
timing-only sign-off run of its layout). Setup is at the slow corner and hold at the fast corner,
both with the 5% derates, in ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup 1.1
     - Setup 1.2
     - Hold 1.1
     - Hold 1.2
   * - ``trim_valid`` flop D (old D, or the new flop, through the mux)
     - 3.624
     - 3.276
     - 0.242
     - 0.280
   * - ``trim_valid`` output port (from the flop)
     - 2.484
     - 2.482
     - 0.178
     - 0.178
   * - new flop ``spare_05_flop1`` D (``trim_first``)
     - unconstrained (tied)
     - 3.564
     - unconstrained (tied)
     - 0.245
   * - from the new flop (to ``trim_valid`` D, and its chain neighbour's SCD)
     - 6.070
     - 5.833
     - 0.211
     - 0.235
   * - ``ack_read_data[0]`` D
     - 1.993
     - 1.996
     - 0.307
     - 0.307
   * - ``ack_read_data[1]`` D
     - 1.034
     - 1.034
     - 0.295
     - 0.295

The mux costs the ``trim_valid`` flop 0.35 ns of its 3.6 ns of setup. The worst paths into
``ack_read_data[1]`` do not pass the new mux, so its figures stay. Over the whole design sign-off
read the same slack on both layouts: setup +0.396 ns (``phase[8]`` to ``partial_high[25]`` in the
estimator, which the change does not touch) and hold +0.084 ns.

Sign-off
--------

``signoff/glazing_ddm_eco.toml`` validated. The first whole run (64 minutes, most of it DRC)
passed 30 checks and failed only ``record``, because ``runs/signoff.csv`` had no
row for ``glazing_ddm_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 465 s
   PASS  drc          3 of 3 items passed, 3811 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for glazing_ddm_eco: run once with --record, and commit it
   SIGNOFF FAIL glazing_ddm_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A run with ``--record`` on the groups that give the recorded figures (bench, size, placement,
routing, power, slack, sdc, constrained, exceptions; 8 minutes) wrote the 15 rows. The second
whole run, ``make eco-signoff`` at ``9ce87cc`` (66 minutes with the equivalence checks and the
project checks), passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 477 s
   PASS  drc          3 of 3 items passed, 3747 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Bound
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - cells added at most 0
   * - nets rerouted
     - 12
     - at most 12
   * - frozen base layers, placement, ports, pins, pin order, outline, clock tree
     - 0 changes each
     - 0
   * - router markers, DRC markers
     - 0, 0
     - 0
   * - setup slack, slow corner with OCV / hold slack, fast corner
     - +0.396 / +0.084 ns
     - 0
   * - cells after synthesis (patched RTL)
     - 43,812 (sign-off's count)
     - 66,000
   * - static IR drop
     - 0.107% (1.29 mV)
     - 3%
   * - power (workload)
     - 96.7 mW
     - reported

The project checks on ``build/eco/flow`` (``make eco-checks``) all passed: manufacturability 0
shapes of every kind (19,690 padded cells), utilization after routing, the outline, the clocks
(clk - axi_aclk mean arrival -0.030 / -0.034 ns slow, +0.006 / +0.004 ns fast), current density
(worst 18.1% of the limit on a Metal1 rail, vias at most 3.7%, from this run's currents) and the
scan shift of all eight chains with 0 wrong bits.

On the release 1.1 layout of R11
--------------------------------

``make eco eco-equiv`` on the R11 layout gave the same plan with the same spares
(``spare_05_flop1``, ``spare_05_mux0``, ``spare_03_mux0`` and the tie net ``spare_03_high0``; the
new flop is 159.7 um from the ``trim_valid`` flop there), 13 pin moves on 12 nets, no router marker
beyond the 133 of the start, and ``checks/frozen_wires.py`` found none of the other 52,892 nets
changed. The ECO netlist was equivalent to the patched synthesized netlist and differed from the
routed release 1.1 netlist at exactly the planned registers.

``signoff run signoff/glazing_ddm_eco.toml --record`` (about 65 minutes, most of it DRC with the kit's
extra rules) wrote the ECO's rows of ``runs/signoff.csv`` and ended in::

   SIGNOFF PASS glazing_ddm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record check does not compare in a run that writes the figures. ``signoff run
signoff/glazing_ddm_eco.toml --release`` on the same ECO layout at ``b5492c0`` (21 minutes; at a
release of this size the kit's extra DRC rules are left out) then compared them::

   SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` with ``HANDOFF_FROM=build/eco/flow`` built release 1.2's views from the ECO layout
and its sign-off run in 161 s and read every one back (the six SDCs at 828 of 828 port delays
within 1 ps); its spare table marks ``spare_05_flop1``, ``spare_05_mux0`` and ``spare_03_mux0`` as
used.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R11)
     - Release 1.2 on it
   * - cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - nets rerouted (bound 12)
     - n/a
     - 12
   * - frozen base layers, placement, ports, pins, pin order, outline, clock tree
     - n/a
     - 0 changes each
   * - setup slack, slow corner with OCV
     - +0.657 ns
     - +0.657 ns
   * - hold slack, fast corner
     - +0.039 ns
     - +0.039 ns
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - IR drop, VDD / VSS
     - 1.26 / 1.32 mV
     - 1.26 / 1.32 mV
   * - mutants, coverage (patched RTL)
     - 26 of 30, 18 of 20; 99.3%, 98.7%
     - 26 of 30, 18 of 20; 99.3%, 98.7%

``make eco-checks`` passed every check it runs on ``build/eco/flow``: manufacturability (0 on every
rule), utilization after routing, the outline, the clocks at both corners, current density (worst
23.5% of the limit) and the scan shift of all eight chains.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis of the patched RTL
     - 19 s
   * - plan
     - 20 s
   * - ECO stage in the router (reading, timing before, moves, route, checks, extraction, outputs)
     - 15 s
   * - GDS merge, wire comparison
     - 17 s, 5 s
   * - ``make eco`` from an empty ``build/eco``
     - 1 minute 12 s
   * - ``make eco-equiv``
     - 20 s
   * - whole sign-off
     - 64 minutes, of which DRC 43
   * - ``make eco-signoff`` (equivalence, sign-off, project checks)
     - 66 minutes
   * - ``make eco-timing``
     - 3 minutes 22 s

What failed on the way
----------------------

- A first planner tried every pair of a cone net and a term with a full re-simulation and had not
  finished after 30 minutes. It now holds the loads at 0 and at 1 once for each net of the cone,
  which fixes the term, and finishes in about 20 s.
- The planner first looked for the decode among the cones as they were after the tie-off of bit 0,
  which had cut ``_01366_`` out of bit 0's cone, and found no term for bit 1. The pool of terms is
  now taken before any move.
- Tie cells read as 1 and not as all ones in the bit-parallel patterns, which hid the tie-off's
  effect until the final comparison found bits 0 and 1 still different.
- The spare cells are ``dont_touch``, so the first pin move stopped with ODB-0370. The stage frees
  the moved cells and nets and holds them again after routing.
- The release 1.1 database carries 133 router markers where ports and the rail meet the notch's
  edge, so a check for zero markers after the route failed at once. The stage now compares the
  markers after the route with those of the start, and found none added.
- Against the synthesized release 1.1 netlist, the equivalence run paired the two bits of
  ``ack_read_data`` but left ``trim_valid`` uncompared, since it rests on a spare flop that the
  synthesized netlist lacks. The routed release 1.1 netlist has the spare, and there the failing
  points are exactly the four planned registers.

A rebuilt release 1.1
---------------------

To see the stage follow a changed start, we ran the release 1.1 flow once more into another folder
with the hold margins raised from 0.1 to 0.15 ns, which gave 1,243 hold cells against 521, and
then ``make eco ECO_START=build/flow_alt ECO_DIR=build/eco_alt`` and ``make eco-equiv`` on it.
The plan came out the same (the nets at these points kept their names), the 12 nets routed with
no marker added, no other net of 53,150 changed, and both equivalence checks gave the same
results. The settings of that run were not committed.

Not checked
-----------

- The planner's random patterns are no proof. The equivalence checks are, and a plan that they
  reject stops ``make eco-equiv``.
- The spare flop that became ``trim_first`` keeps its place in its scan chain and is shifted by the
  scan check. Capture through the new logic is not tested.
- No whole ``make signoff`` from a clean checkout had run with the ECO in it when this record was
  written, so release 1.2 was not yet signed off by the project's definition. R13
  (``r13_release_1_2_signoff.rst``) ran it, and its record check compared these rows.
- Gate-level simulation of the ECO netlist ran only inside sign-off (``gatesim``, 24 items).
