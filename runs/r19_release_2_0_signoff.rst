R19 Release 2.0 signed off from a fresh clone
=============================================

Release 2.0 takes the workload's power from 96.97 mW to 61.76 mW with release 1.2's function,
pins, budgets and outline. This run built it from a fresh clone and signed it off.

Runs, in a fresh clone of ``d76ace3`` with ``build/`` an empty link under ``/var/cache`` and the
locked files beside the clone:

* ``make signoff`` (86.9 minutes, status 0): synthesis, the layout flow to GDS, the whole sign-off
  run and the project checks.
* ``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same build.
* ``make handoff`` and ``make handoff-readback-fault`` on the same build.

Before it, ``runs/signoff.csv`` was renewed with ``signoff run --record`` on the candidate layout
that ``make finish`` built at ``23c1a36`` (``d76ace3``). That layout's DEF and this run's are the
same file (sha256 ``a6dd91315e175042...``), so the record check compares like with like.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  drc          3 of 3 items passed, 4516 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=61.76 period_ns=7.2727 setup_slack_ns=0.65804 hold_slack_ns=0.11084 ...
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals hold the power (61.76 mW, at most 85.0), the group cycles (1024), the trim latency (25,
at most 27) and the frozen outline. The lock check compared the 19 locked files, the release 1.2
bench among them, with the project's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R19)
     - Release 1.2 (R14)
   * - ``power_mw``
     - 61.76
     - 96.97
   * - setup, slow corner, func (ns)
     - +0.658
     - +0.657
   * - hold, fast corner (ns)
     - +0.111 (SRAM ``A_DIN``); FFT inputs +0.125
     - +0.039 (FFT inputs)
   * - synthesized cells
     - 40,276
     - 44,127
   * - cell area after routing (um^2)
     - 773,234
     - 800,715
   * - wire length (um)
     - 3,325,248
     - 3,388,340
   * - mutants
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.3%, 98.6%
     - 99.3%, 98.7%

Project checks
--------------

Eleven of the thirteen logs end in PASS: manufacturability after the grid and after routing (0
shapes on reserved tracks or TopMetal2, 0 trunk wire below Metal4, 0 unpadded of 18,477 cells),
the outline, the clocks at both corners (``clk`` and ``axi_aclk`` mean arrivals 0.090 ns and
0.054 ns apart), current density (worst 16.5% of the limit), the scan shift through all eight
chains, the four-state check on the RTL and the netlist, the trim loop bench, and the utilization
after routing (51.73%). The other two end OPEN on the listed row:

.. code-block:: text

   utilization_pct 48.83
   OPEN  listed as utilization_start: 48.83% of the L core at the floorplan against the plan's 49 to 51% ...
   OPEN

Release run and hand-off
------------------------

``signoff run --release`` (19 minutes, status 0) ran every check again with the release bars on
the same build. The project row in ``signoff/pending`` names no check of the sign-off command, and
the run passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` (10 minutes, status 0) wrote the views into ``build/handoff`` and read them
back: the abstract and the three Liberty views against the netlist's 416 ports, the pin order
against the abstract, and each of the six SDCs against the project's constraints:

.. code-block:: text

   MATCH hand-off func slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   MATCH hand-off shift fast: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   READBACK PASS

The pin table is byte for byte release 1.2's (R14). ``make handoff-readback-fault`` failed its
copy with one figure 2 ps off, as it must:

.. code-block:: text

   MISMATCH output fft_ready: max 1.4751 ns on clk in the hand-off, 1.4731 ns on clk in the project's constraints (2.0 ps apart)
   READBACK FAIL: 1 mismatches

Not run here: the trim loop and CI targets apart from what ``make signoff`` runs, and the router's
own DRC probe of R14.
