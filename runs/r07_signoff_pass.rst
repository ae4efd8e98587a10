R07 Whole sign-off from a clean checkout
========================================

Run: ``make signoff`` in a fresh clone at commit ``bca2787``, with ``build/`` empty: synthesis,
the layout from floorplan through the clock balance stage to GDS, the whole sign-off run in both
modes at three corners, then the project checks. The clone sat beside the locked limits, so the
lock check ran.

Result
------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, grid, antenna
   PASS  macros, crossings, coverage, equiv, parasitics, electrical, slack, corners
   PASS  constrained, clocks, exceptions, gatesim, sdc, mutants, power, routing
   PASS  ir, rtl, lvs, drc, goals, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed. The routed DEF and the final netlist are byte for byte those of the R06 build
of the same inputs, so the flow repeated exactly at its pinned thread counts, and the record
check found every figure of ``runs/signoff.csv`` within its tolerance.

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (``5c2bdc6``)
     - R07 (``bca2787``)
   * - setup slack, slow corner with OCV
     - +0.134 ns
     - +0.582 ns
   * - hold slack, fast corner
     - +0.066 ns
     - +0.104 ns
   * - setup slack, mode shift, slow corner
     - +1.442 ns
     - +1.410 ns
   * - clk - axi_aclk mean arrival, slow / fast (clock check)
     - 0.127 / 0.136 ns
     - -0.027 / 0.054 ns
   * - port registers from the mean arrival
     - 0.167 ns
     - 0.098 ns
   * - cells after synthesis
     - 44,084
     - 44,127
   * - cell area after routing
     - 782,010 um^2
     - 777,401 um^2
   * - wire length
     - 3.350 m
     - 3.370 m
   * - router and DRC markers
     - 0 and 0
     - 0 and 0
   * - IR drop VDD / VSS
     - 0.113% (worst rail)
     - 0.144% / 0.110%
   * - power, workload
     - 95.9 mW
     - 95.6 mW
   * - mutants, all / control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - record
     - fail (four figures missing)
     - pass, 17 items

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - manufacturability (after the grid and routed)
     - 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4, 0 unpadded cells
   * - utilization
     - 50.02% over the L at the floorplan, 51.86% after routing
   * - floorplan and scan targets
     - pass
   * - clocks, slow and fast
     - mean arrivals -0.027 and +0.054 ns apart, tie cells at most 8 pins, pass
   * - current density
     - worst 19.1% (VSS Metal1 rail), vias 3.5%, pass
   * - scan shift
     - all eight chains, 0 wrong bits, pass
   * - four-state, RTL and netlist
     - 365 samples of 9 control outputs, 0 unknown, pass
   * - trim loop
     - every gain from 0 to 15 converges, pass

The scan shift check in this run still built the netlist with Verilator. Its version on the
project's simulator (``81a71ce``) was run on the same netlist afterwards and gave the same result
(R08).

Worst paths
-----------

The worst setup path at the slow corner with OCV runs from ``u_leak_correlator.empty_re[0][0][0]``
to ``u_leak_correlator.product_re_im[0][0][0][18]`` (+0.582 ns), inside the correlator's product
stage: a 12 x 12 signed product of an empty-band operand and a transmitter-band operand in one
cycle. The next path, +0.583 ns, runs from the correlator's accumulator to the estimator's
``leak`` register, through the 37-bit weighted sum of the two empty bands' accumulators. Both
are limited by the logic depth of the arithmetic, not by wires.

The worst hold path at the fast corner runs from ``u_residual_estimator.divisor[0][9]`` to the
scan input (SCD) of ``u_chirp_store.read_q[3][54]`` (+0.104 ns), a neighbour in scan chain 1. Its
launch flop sits behind the estimator's clock gate on a branch that arrives at 0.77 ns, and the
capture flop on a spine leaf at 0.96 ns, so the 0.19 ns between them is closed by one hold
buffer. Hold paths like this one, between scan neighbours on different branches, are what the
0.1 ns hold repair after routing keeps.

Notes of the run
----------------

The notes that sign-off printed say what it left out. Each was read:

* rtl: 453 of 19,259 compare points between the RTL and the netlist rest on 20,000 random cycles,
  not on a proof. They are bits of the band combiner's outputs. The equivalence check (equiv)
  proved the netlist, and the project's own proof of the placed netlist runs in CI.
* mutants: 26 of 30 and 18 of 20 caught. The six survivors are listed in the README with the
  reason why no test at the ports can see them.
* lvs: the SRAM is a black box, as the kit gives it.
* power: the activity comes from a run without cell delays, so glitch power is left out.
* crossings: ``rst_n`` in mode ``shift`` is listed with a reason and not verified.
* routing: the router's own checker skips some LEF58_ENCLOSURE rules; DRC ran the kit's deck in
  full, extra rules included.
