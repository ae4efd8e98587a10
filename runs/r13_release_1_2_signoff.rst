R13 Release 1.2: whole sign-off of release 1.1 and its metal-only change from a clean checkout
==============================================================================================

Runs, all in one fresh clone with ``build/`` a link to an empty folder under ``/var/cache``:

* ``make signoff`` at ``97c6263`` (2 hours 20 minutes): synthesis and the release 1.1 layout to
  GDS, the whole sign-off run of ``signoff/glazing_ddm.toml`` and the project checks on it; then
  ``make eco-signoff``: the patched RTL's synthesis, the plan, the ECO stage on the routed
  release 1.1 database, both equivalence checks, the whole sign-off run of
  ``signoff/glazing_ddm_eco.toml`` and the project checks on the ECO layout. The target ended with
  status 0.
* ``signoff run signoff/glazing_ddm_eco.toml --release --out build/signoff/eco_release`` on the ECO
  layout of that build (16 minutes).
* at ``17a46d5`` (which adds only the ``handoff-eco`` targets): ``make handoff``,
  ``make handoff-readback-fault``, ``make handoff-eco`` and ``make handoff-eco-readback-fault``.

Since ``a4abbce`` there is no ``handoff-eco`` target: ``make handoff`` writes release 1.2's views,
and ``make handoff HANDOFF_RELEASE=1.1`` release 1.1's (R14).

Release 1.1
-----------

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, grid, bench, macros, crossings
   PASS  coverage, equiv, parasitics, electrical, slack, corners, constrained, exceptions
   PASS  clocks, sdc, gatesim, mutants, power, routing, ir, rtl, lvs, drc, goals, record
   N/A   rebuilt, frozen, levels, faults
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed DEF is byte for byte that of R11, and every figure of the record line is R11's:
setup +0.657 ns, hold +0.039 ns, 44,127 cells after synthesis, 96.97 mW. DRC ran the kit's rules
and the extra ones in 3,296 s and found nothing; the record check found all 17 figures within
their tolerances of ``runs/signoff.csv``. All 13 project check logs (utilization at the floorplan
and after routing, floorplan, outline, manufacturability after the grid and after routing, clocks
at both corners, current density, scan shift, the four-state check on the RTL and on the netlist,
and the trim loop) end in PASS.

Release 1.2 on it
-----------------

The plan and the layout came out as in R12:

.. code-block:: text

   changed registers: u_regfile.ack_read_data[0]$_DFFE_PP_ u_regfile.ack_read_data[1]$_DFFE_PP_ u_residual_estimator.trim_valid$_DFF_PP0_
   13 pin moves, 2 new nets, spares used: spare_03_mux0 spare_05_flop1 spare_05_mux0
   nets compared 52904, listed 12, other nets changed 0

The ECO's routed DEF is byte for byte the one that R12 signed off and released. Equivalence: the
routed release 1.2 netlist against the patched synthesized netlist EQUIVALENT (exit 0), and
against the routed release 1.1 netlist NOT-EQUIVALENT (exit 1) at exactly the five planned points
of four registers.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 390 s
   PASS  drc          3 of 3 items passed, 4194 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt, levels, faults

The other 26 checks passed as well. DRC ran the kit's rules and the extra ones. The record check
compared the ECO's figures with its rows of ``runs/signoff.csv`` (written by R12 on the same
layout), all within tolerance. The seven project check logs on ``build/eco/flow`` (manufacturability,
utilization after routing, the outline, clocks at both corners, current density, scan shift) end
in PASS.

The release run on the ECO layout ended in
``SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt, levels, faults``, with the note
that the kit's extra DRC rules are not run at a release of over 10,000 cells; the clean run above
ran them.

.. list-table:: Figures (sign-off's record line, and the project checks)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, slow corner with OCV
     - +0.657 ns
     - +0.657 ns
   * - hold slack, fast corner
     - +0.039 ns
     - +0.039 ns
   * - cells after synthesis (sign-off's count)
     - 44,127
     - 43,812 (patched RTL)
   * - timed endpoints, excepted endpoints
     - 25,693, 1,990
     - 25,697, 1,992 (the spare flop now has a data input)
   * - wire length
     - 3,388,300 um
     - 3,388,800 um
   * - power (workload)
     - 96.97 mW
     - 96.97 mW
   * - cells added, nets rerouted (bounds 0 and 12)
     - n/a
     - 0, 12
   * - clk - axi_aclk mean arrival, slow / fast (late)
     - +0.009 / +0.081 ns
     - +0.009 / +0.081 ns
   * - current density, worst
     - 23.5% (VDD Metal1 rail); vias 3.9% (VSS Via1 to Via3)
     - the same
   * - manufacturability, every rule
     - 0
     - 0

The project's clock and current density checks read the same figures on both layouts, since the
change moves no cell and touches no clock or supply net.

Hand-off views
--------------

``make handoff`` built release 1.1's views in ``build/handoff`` (10 minutes, beside the release
run) and ``make handoff-eco`` release 1.2's in ``build/eco/handoff`` (7 minutes). Both read back
clean: the abstract and the three Liberty views against the netlist's ports, and each of the six
SDCs at 828 of 828 port delays within 1 ps of the project's constraints (largest difference
0.05 ps). Each ``-readback-fault`` target failed the copy with one figure 2 ps off, as it must.
Release 1.2's spare table marks ``spare_03_mux0``, ``spare_05_flop1`` and ``spare_05_mux0`` as
used.

The sign-off command's notes were corrected after its version 1.2: a block's timing view must be
written with one corner loaded, or the fast view takes the slow clock-to-output. The hand-off
already writes each Liberty view in a session of its own with that corner's libraries alone. In
release 1.2's views the first entry of ``cube_valid``'s rising clock-to-output table reads
3.122 ns (slow), 1.967 ns (typ) and 1.317 ns (fast), and the sessions report a worst early slack
of +0.054, +0.184 and +0.344 ns at fast, typ and slow.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis and layout to GDS
     - 6 minutes
   * - sign-off of release 1.1, its longest check DRC (3,296 s)
     - 55 minutes
   * - project checks of release 1.1
     - 4 minutes
   * - synthesis of the patched RTL, plan, ECO stage, GDS, equivalence
     - 2 minutes
   * - sign-off of release 1.2, its longest check DRC (4,194 s)
     - 70 minutes
   * - project checks of release 1.2
     - 3 minutes
   * - whole ``make signoff``
     - 2 hours 20 minutes
   * - release run of release 1.2
     - 16 minutes

What was not run
----------------

- The release run of release 1.1 was not repeated; R11 ran it on the same DEF.
- ``make ci`` did not run in this clone; CI runs it on each landing.
