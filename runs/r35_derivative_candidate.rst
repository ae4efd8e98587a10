R35 Derivative: the candidate's whole sign-off, record and hand-off
===================================================================

The candidate is the layout that ``make layout-level LEVEL=glazing_ddm_lr`` builds at
``8970380`` (outline frozen, goals complete). Synthesis and the flow to GDS took 4 minutes 12
seconds at six threads, and the routed DEF is R34's byte for byte (sha256
``b1853e34853a5f36...``). The IR feed points that ``flow/power_sources.py`` writes from it equal
the committed ones.

Runs
----

* ``signoff run signoff/glazing_ddm_lr.toml --record``: 32 minutes, status 0, DRC with the kit's
  extra rules 1,907 s. It wrote the derivative's fifteen figures into ``runs/signoff.csv``
  (committed in ``fcc43e0``) and left the base's rows as they were.
* ``make -k checks LEVEL=glazing_ddm_lr``: every project check PASS, 1 minute 44 seconds.
* ``make handoff LEVEL=glazing_ddm_lr`` and ``make handoff-readback-fault LEVEL=glazing_ddm_lr``:
  3 minutes 54 seconds together, status 0. Seven READBACK PASS lines; the copy with one figure
  2 ps off failed its read-back with one mismatch, as it must.
* ``.ci/run`` from a fresh clone of ``8970380`` with an empty ``HOME``, beside the sign-off run:
  4 minutes 37 seconds, status 0, both levels.

Sign-off
--------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 123 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 241 s
   PASS  gatesim      24 of 24 items passed, 274 s
   PASS  power        4 of 4 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 318 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  lvs          10 of 10 items passed, 544 s
   PASS  drc          3 of 3 items passed, 1907 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_group_cycles=2048 bench_trim_latency_cycles=25 synth_cells=41145
     die_area_um2=4.6539e+06 core_area_um2=4.5481e+06 cell_area_um2=7.7264e+05
     wire_length_um=3.6366e+06 power_mw=76.624 period_ns=6.6667 setup_slack_ns=0.3866
     hold_slack_ns=0.10134 timed_endpoints=25405 exceptions=9 excepted_endpoints=2008
     max_delays_ns=25.1
   SIGNOFF PASS glazing_ddm_lr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(The other nineteen checks each read PASS; the figures line is wrapped.) The seven goals are the
two locked bench figures (2,048 cycles against 2,048, 25 against 27), the period, setup (+0.387
against +0.333 ns), hold (+0.101 against +0.08 ns), power (76.62 against 85.0 mW) and the
outline (4,653,934 against 4,653,935 um^2).

Project checks
--------------

.. code-block:: text

   utilization       50.08% at the floorplan (49 to 51), 52.02% after routing
   floorplan         die 3,050.88 x 1,525.44 um, chains 7 x 790/791 and 169, layers and tracks ok
   clocks (slow)     clk - axi_aclk -0.012 ns late, -0.041 ns early (limit 0.1); ties at most 8 pins
   clocks (fast)     +0.056 ns late, +0.030 ns early
   scan shift        chains 0 to 7 shifted, 0 wrong bits
   four-state        0 unknown of 9 control outputs, RTL and netlist
   manufacturability 0 reserved-track shapes, 0 TopMetal2, 0 trunk wire below Metal4, 0 unpadded
   current density   worst 20.2% (Metal1 rail), vias 5.6%
   spares            450 spare and 135 tie cells in 45 clusters, unused, where the place stage left them
   outline, loop, power breakdown: PASS

The hand-off's pin table has the base's 416 pins with the same groups, names, edges, layers,
widths and order as release 3.1's (``cut`` of those columns compared equal); only the positions
differ. The first clock-to-output entry of ``cube_valid`` in the Liberty views reads 3.671, 2.288
and 1.509 ns at slow, typical and fast, each view written in a session with one corner loaded.

``doc/layout_lr.png`` is this build's ``build/lr/flow/layout_final.png``, drawn by
``flow/picture.tcl`` from the routed DEF.
