R25 Release 3.0 signed off from a fresh clone
=============================================

Release 3.0 is release 2.1's RTL at 150 MHz with the flow of R24: the SRAM clocks on a branch of
their own off the root, the routed wires read as sign-off reads them at every stage after
routing, setup margins from the measured correlation and a setup repair on the routed wires. This
run built it from a fresh clone and signed it off.

Runs
----

In a fresh clone of ``a72bcfb`` with ``build/`` an empty link under ``/var/cache`` and the locked
files beside the clone:

* ``make signoff`` (4,530 s, 75.5 minutes, status 0): synthesis, the layout flow to GDS, the
  whole sign-off run and the project checks. DRC took 3,737 s of it.
* ``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same build.
* ``make handoff`` and ``make handoff-readback-fault`` on the same build.
* ``make picture`` for the placed layout's picture (``doc/layout_placed.png``); ``doc/layout.png``
  is this run's routed layout.

The routed DEF is byte for byte the candidate's (C4 of R24, sha256 ``43fee3fcc1b12155...``), whose
figures ``runs/signoff.csv`` holds since ``0c1ded5``.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 209 s
   PASS  clocks       16 of 16 items passed, 370 s
   PASS  mutants      2 of 2 items passed, 461 s
   PASS  power        4 of 4 items passed, 514 s
   PASS  drc          3 of 3 items passed, 3737 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=68.386 period_ns=6.6667 setup_slack_ns=0.57845 hold_slack_ns=0.12007 ...
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals:

.. code-block:: text

   goals bench_group_cycles | 1024 (at most 1024)
   goals bench_max_trim_latency_cycles | 25 (at most 27)
   goals die_area_um2 | 3.5229e+06 (at most 3.6127e+06)
   goals power_mw | 68.386 (at most 85)
   goals die_area_um2 | 3.5229e+06 (at most 3.5229e+06)
   goals period_ns | 6.6667 (at most 6.6667)
   goals setup_slack_ns | 0.57845 (at least 0.333)
   goals hold_slack_ns | 0.12007 (at least 0.08)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R25), 150 MHz
     - Release 2.1 (R21), 137.5 MHz
   * - ``power_mw`` (clock network)
     - 68.386 (8.043)
     - 61.873 (6.687)
   * - setup, slow corner, func (ns)
     - +0.578 (the residual estimator's ``out_of_range[0]``)
     - +0.661 (recovery of a reset synchronizer)
   * - setup, slow corner, shift (ns)
     - +2.191
     - +1.902
   * - hold, fast corner (ns)
     - +0.120 (``axi_araddr[7]``); FFT inputs +0.121
     - +0.114; FFT inputs +0.132
   * - ``clk`` / ``axi_aclk`` mean arrival, slow, sign-off (ns)
     - 1.846 / 1.887
     - 2.051 / 1.908
   * - ``clk`` / ``axi_aclk`` mean arrival, fast, sign-off (ns)
     - 0.833 / 0.795
     - 0.866 / 0.798
   * - port registers' largest distance from the mean (ns, at most 0.5)
     - 0.162
     - 0.101
   * - synthesized cells (sign-off's count)
     - 41,238
     - 40,276
   * - routed cells, fill aside (DEF)
     - 50,417
     - 48,788
   * - ``cell_area_um2``
     - 784,167
     - 766,268
   * - wire length (m)
     - 3.458
     - 3.398
   * - IR drop, VDD / VSS
     - 0.073% / 0.094%
     - 0.076% / 0.090%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - the same
   * - coverage, lines / branches
     - 99.265% / 98.639%
     - the same

Release 3.0 beside its baseline (R23), the figures that the grade's plan asks for:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R25)
     - Baseline (R23)
   * - cells after synthesis (synthesis report)
     - 41,248, 1,365,421 um^2 (the same netlist, byte for byte)
     - 41,248, 1,365,421 um^2
   * - placed cell area (end of placement)
     - 751,490 um^2
     - 751,720 um^2
   * - utilization at the floorplan / after routing
     - 50.50% / 53.39%
     - 50.50% / 53.42%
   * - ``clk`` / ``axi_aclk`` insertion delay, sign-off's mean, slow
     - 1.846 / 1.887 ns
     - 1.823 / 1.709 ns
   * - the same, fast
     - 0.833 / 0.795 ns
     - 0.837 / 0.693 ns
   * - workload power (clock network)
     - 68.39 (8.04) mW
     - 67.60 (7.15) mW

Project checks
--------------

All thirteen ended in PASS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization at the floorplan
     - 50.50% (49 to 51%)
   * - utilization after routing (report)
     - 53.39%
   * - floorplan
     - layers and tracks as the specification sets them
   * - manufacturability after the grid and after routing
     - 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4 (317 trunk nets), 0
       unpadded cells of 18,501
   * - outline
     - the L exactly, 2,654.40 x 1,327.20 um, notch from (1,769.60, 663.60) um
   * - clocks, slow and fast
     - ``clk`` - ``axi_aclk`` -0.035 ns late and -0.048 ns early at slow, +0.046 and +0.029 ns at
       fast (limit 0.1); at most 8 pins on a tie cell
   * - current density
     - worst 16.4% of the limit (a Metal1 rail of ``VDD``), vias at most 3.1%
   * - scan shift
     - eight chains, 0 wrong bits
   * - four-state, RTL and netlist
     - 365 samples of 9 control outputs, 0 unknown, with the clock at 6.6667 ns
   * - trim loop
     - every gain 0 to 15 converges

The clock check's figures at slow, late, with the 5% derate and sign-off's capacitance:

.. code-block:: text

   clk       registers   5526    1.824    2.140    1.961    0.316  late
   clk       srams          8    0.800    0.876    0.851    0.077  late
   axi_aclk  registers    169    1.991    2.008    1.996    0.017  late
   mean_arrival_difference_late_ns -0.035 (clk - axi_aclk, limit 0.1) ok

The SRAMs lead the flops by 1.11 ns on the routed wires at slow (late arrivals), against 0.91 ns on
the tree stage's estimate: routing adds more to the register tree than to the SRAM branch. The
packer's write setup, the path that the lead costs, keeps +1.46 ns.

Release run
-----------

``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same build
(1,118 s, status 0):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1110 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC left the kit's extra rules out, as it does above 10,000 cells; the whole
sign-off run above ran them (3,737 s) and found nothing.

Hand-off
--------

``make handoff`` built release 3.0's views from this build (573 s, status 0): the GDS, the routed
netlist, the abstract, sign-off's three SPEF files, a Liberty view per corner (each written with
one corner loaded), the ``func`` and ``shift`` SDCs of each corner with ``clk`` at 6.6667 ns and
``axi_aclk`` at 13.3334 ns, the pin, scan chain and spare tables, and the manufacturability report.
The read-back passed on every view:

.. code-block:: text

   MATCH abstract: 416 of 416 ports with the netlist's direction, 13 of 13 buses with its width
   MATCH pin order build/handoff/glazing_ddm_pins.tsv: 416 of 416 rows give the abstract's edge, layer, position and width
   MATCH timing view slow: ... 408 of 408 timed ports with an arc from the clock
   MATCH hand-off func slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.04 ps)
   READBACK PASS

Each of the six SDC read-backs (two modes, three corners) ended in ``READBACK PASS``.
``make handoff-readback-fault`` then failed the read-back on a copy with one figure 2 ps off, as
it must:

.. code-block:: text

   MISMATCH output fft_ready: max 1.3640 ns on clk in the hand-off, 1.3620 ns on clk in the project's constraints (2.0 ps apart)

The pin table equals R21's file byte for byte: every pin keeps release 2.1's edge, layer, position
and width, in the same order. The spare table keeps every cell's name, master and cluster; 404 of
the 585 spare and tie cells stand up to 15.18 um from their release 2.1 places. The references of
the port budgets are the registers nearest the new mean arrivals (integration notes, port
delays); at slow, ``clk`` counts from ``u_output_packer.fifo_data[930]`` at 1.7534 / 1.9380 ns
(early / late).
