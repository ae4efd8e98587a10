R31 Release 3.1 signed off again on a new machine, with the release run and the hand-off
=========================================================================================

R30 signed release 3.1 off, but its machine was replaced before the release run and the hand-off
were made on its build. R31 repeats R30 on the new machine and makes them.

Runs
----

In a fresh clone of ``557c488`` (R30's commit) with ``build/`` an empty link under ``/var/cache``
and the locked files beside the clone, on a 15-core machine:

* ``make signoff``: 2,059 s, status 0. Synthesis and the layout flow to GDS took 4 minutes of it;
  DRC, with the kit's extra rules, 1,725 s.
* ``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same
  build: 470 s, status 0.
* ``make handoff`` and ``make handoff-readback-fault`` on the same build: 245 s together, status 0.
* ``make picture`` on the same build for ``doc/layout_placed.png``; ``doc/layout.png`` is this
  build's routed layout (``build/flow/layout_final.png``).
* ``make release RELEASE=3.0 RELEASE_GOALS='signoff handoff'`` in the same clone, for release
  3.0's pin and spare tables to compare with (below).

The routed DEF is byte for byte R30's and the candidate's (C9 of R27, sha256
``60dad56f6ab261e0...``), and so is the cell ledger by step that ``flow/cell_ledger.py`` prints.
R30 gives the figures beside release 3.0's.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 169 s
   PASS  power        4 of 4 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 237 s
   PASS  ir           2 of 2 items passed, 334 s
   PASS  lvs          10 of 10 items passed, 413 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_group_cycles=1024 bench_trim_latency_cycles=25 synth_cells=41238
     die_area_um2=3.5229e+06 core_area_um2=3.4353e+06 cell_area_um2=7.6432e+05
     wire_length_um=3.4035e+06 power_mw=66.554 period_ns=6.6667 setup_slack_ns=0.46392
     hold_slack_ns=0.10192 timed_endpoints=25349 exceptions=9 excepted_endpoints=1992
     max_delays_ns=25.1 power_recovery_mw=66.554
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

(The lines of the twenty other checks, each PASS, are left out; the figures line is wrapped.)

The goals check's items, two of them new in release 3.1:

.. code-block:: text

   bench_group_cycles              1024 (at most 1024)
   bench_max_trim_latency_cycles   25 (at most 27)
   die_area_um2                    3.5229e+06 (at most 3.6127e+06)
   power_mw                        66.554 (at most 85)
   die_area_um2                    3.5229e+06 (at most 3.5229e+06)
   period_ns                       6.6667 (at most 6.6667)
   setup_slack_ns                  0.46392 (at least 0.333)
   hold_slack_ns                   0.10192 (at least 0.08)
   power_recovery_mw               66.554 (at most 67)
   cell_area_um2                   7.6432e+05 (at most 7.65e+05)

Project checks
--------------

All thirteen ended in PASS, and ``signoff/pending`` is empty:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization at the floorplan
     - 50.50% (49 to 51%)
   * - utilization after routing (report)
     - 52.69%, 48,235 cells (fill, decap and taps aside), 764,321.4 um^2
   * - floorplan
     - macros, pins (notch 132, left 131, bottom 153), scan (eight chains, 5,695 scan flops),
       layers and tracks as the specification sets them
   * - manufacturability after the grid and after routing
     - 0 reserved-track shapes, 0 TopMetal2 shapes, 0 trunk wire below Metal4 (211 trunk nets), 0
       unpadded cells of 18,429
   * - outline
     - the L exactly, 2,654.40 x 1,327.20 um, notch from (1,769.60, 663.60) um, keep-out 0.90 um
   * - clocks, slow and fast
     - ``clk`` - ``axi_aclk`` +0.069 ns late and +0.039 ns early at slow, +0.050 and +0.030 ns at
       fast (limit 0.1); 936 tie cells (704 high, 232 low), 889 with 8 pins, 2 with 7, 45 with 2,
       none with one
   * - current density
     - worst 10.8% of the limit (a Metal1 rail), vias at most 3.0%
   * - scan shift
     - eight chains, 0 wrong bits
   * - four-state, RTL and netlist
     - 365 samples of 9 control outputs, 0 unknown
   * - trim loop
     - every gain 0 to 15 converges

The clock check at slow, with the 5% derate and sign-off's capacitance:

.. code-block:: text

   clk       registers   5526    1.679    1.997    1.848    0.318  late
   clk       registers   5526    1.482    1.757    1.624    0.274  early
   clk       srams          8    0.834    0.897    0.871    0.062  late
   clk       srams          8    0.741    0.796    0.774    0.055  early
   axi_aclk  registers    169    1.773    1.789    1.780    0.016  late
   axi_aclk  registers    169    1.579    1.596    1.585    0.017  early

Release run
-----------

``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release`` on the same build
(470 s, status 0):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 433 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run's DRC leaves the kit's extra rules out above 10,000 cells; the whole sign-off run
above ran them and found nothing.

Hand-off
--------

``make handoff`` built release 3.1's views from this build: the GDS (no TopMetal2 shape), the
routed netlist, the abstract, sign-off's three SPEF files, a Liberty view per corner, the
``func`` and ``shift`` SDCs of each corner, the pin, scan chain and spare tables, and the
manufacturability report. The read-back passed on every view:

.. code-block:: text

   MATCH abstract: 416 of 416 ports with the netlist's direction, 13 of 13 buses with its width
   MATCH abstract: 416 of 416 pins on their group's edge (fft on the notch, cube on the left, the rest at the bottom)
   MATCH pin order build/handoff/glazing_ddm_pins.tsv: 416 of 416 rows give the abstract's edge, layer, position and width
   MATCH timing view fast: ... 408 of 408 timed ports with an arc from their clock
   MATCH hand-off func slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   READBACK PASS

Each of the six SDC read-backs (two modes, three corners) ended in ``READBACK PASS``, with the
largest difference 0.05 ps. At slow the ``clk`` port delays count from
``u_chirp_store.delay_data[66]`` at 1.6503 / 1.8241 ns (early / late) and the ``axi_aclk`` ones
from ``u_axi_slave.axi_arready`` at 1.5988 / 1.7671 ns. ``make handoff-readback-fault`` failed
the read-back on a copy with one figure 2 ps off, as it must:

.. code-block:: text

   MISMATCH output fft_ready: max 1.4779 ns on clk in the hand-off, 1.4759 ns on clk in the project's constraints (2.0 ps apart)
   READBACK FAIL: 1 mismatches

Each Liberty view is written in a session with that corner's libraries alone, as the sign-off
command's notes require. The first entry of ``cube_valid``'s rising clock-to-output table reads
2.993 ns (slow), 1.822 ns (typ) and 1.169 ns (fast), and the sessions report a worst early slack
of +0.311, +0.179 and +0.102 ns at slow, typ and fast.

The scan chain table gives seven chains of 789 or 790 ``clk`` flops and one of 169 ``axi_aclk``
flops, as in release 3.0.

Against release 3.0
-------------------

``make release RELEASE=3.0 RELEASE_GOALS='signoff handoff'`` in the same clone (2,319 s, status 0)
rebuilt release 3.0 from ``a72bcfb`` in a worktree under ``build/releases/3.0``: its routed DEF is
R25's byte for byte (sha256 ``43fee3fcc1b12155...``), its sign-off run ended in
``SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
(the worktree has no locked files beside it) with R25's figures (68.386 mW, setup +0.57845 ns,
hold +0.12007 ns, ``cell_area_um2=7.8417e+05``), every project check passed, and
its views were built and read back (``READBACK PASS`` on each).

Release 3.1's pin table equals release 3.0's file byte for byte (``cmp``): every pin keeps its
edge, layer, position and width, in the same order. The spare tables list the same 585 spare and
tie cells with the same names, kinds, masters and clusters; 250 of them stand elsewhere in release
3.1, at most 15.35 um from release 3.0's place (18.66 um in x and y added), and 55 have another
orientation. Every spare is unused in both.
