R23 Release 3.0 baseline: release 2.1 at 150 MHz
================================================

Release 3.0 is the 150 MHz grade of release 2.1. This run built release 2.1's RTL, flow and
settings unchanged with the clocks of the grade (``clk`` 6.6667 ns, ``axi_aclk`` 13.3334 ns) at
``f9626ff``, in a clone with ``build/`` empty, and timed the routed layout with sign-off in both
modes at every corner.

Commands: ``make finish`` (synthesis and the layout flow to GDS), ``make power-sources`` (the feed
points came out unchanged), ``signoff run signoff/glazing_ddm.toml --only
slack,clocks,electrical,power --out build/signoff/base_timing``, ``make check-utilization-final``,
and ``python3 flow/slack_classes.py build/signoff/base_timing`` (added at ``6d0a08d``; run on this
run's folder).

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 183 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 356 s
   figures: power_mw=67.604 period_ns=6.6667 setup_slack_ns=0.53835 hold_slack_ns=0.11109
   SIGNOFF PARTIAL glazing_ddm (not signed off): 4 passed; ...

Release 2.1's flow already meets the grade's three goals on this layout: setup +0.538 ns (goal
+0.333 ns), hold +0.111 ns (goal +0.08 ns), period 6.6667 ns. Shift mode keeps +2.115 ns of setup.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (release 2.1 at 150 MHz)
     - R21 (release 2.1 at 137.5 MHz)
   * - cells after synthesis (synthesis report)
     - 41,248, 1,365,421 um^2
     - 40,286, 1,352,152 um^2
   * - utilization at the floorplan
     - 50.50%
     - 50.04%
   * - placed cell area (end of placement)
     - 751,720 um^2
     - 736,958 um^2
   * - routed cells and cell area (flow's cell ledger)
     - 50,453, 785,044 um^2
     - 48,788, 766,268 um^2 (sign-off)
   * - utilization after routing
     - 53.42%
     - 52.76%
   * - ``clk`` insertion delay, mean over the flops, slow / fast
     - 1.823 / 0.837 ns
     - 2.038 / 0.886 ns
   * - ``axi_aclk`` insertion delay, slow / fast
     - 1.709 / 0.693 ns
     - 1.977 / 0.847 ns
   * - workload power
     - 67.60 mW (clock network 7.15 mW)
     - 61.87 mW

Synthesis aims at 80% of the SDC's period, so the new period tightened its aim by 0.485 ns with
no change to the RTL or the script. That alone added 962 cells and 13,269 um^2 (1.0%), and moved
the utilization at the floorplan from 50.04% to 50.50%, inside the 49 to 51% window; it leaves
about 14,000 um^2 of cell area to 51%. The design changes of release 3.0 that follow add no cell
to the netlist.

The ``clk`` tree came out at 1.823 ns, not at release 2.1's 2.04 ns. The SRAM buffers climbed the
register tree as in release 2.1 but did not reach its first-level net on this placement; R24
gives the cause of 2.1's longer tree.

The sign-off figures put the two trees 0.115 ns apart at slow and 0.144 ns at fast, while the
flow's balance stage had measured 0.022 ns on its own extraction (R24 traces this).

Synthesis aim
-------------

Synthesis aims every path at a share of the period (80%, ``tools/synth.tcl``). Three runs of the
same script and RTL at 150 MHz, differing only in that share (the other two in a scratch folder,
not in the build):

.. list-table::
   :header-rows: 1

   * - Aim
     - Aim in ns
     - Cells
     - Area (um^2)
     - Synthesis' worst slack (ns)
   * - 0.8 (the script's)
     - 5.333
     - 41,248
     - 1,365,421
     - +0.272
   * - 0.8727 (release 2.1's aim in ns)
     - 5.818
     - 40,408
     - 1,355,853
     - -0.199
   * - 1.0
     - 6.667
     - 38,528
     - 1,332,803
     - -0.523
   * - release 2.1 at 137.5 MHz, 0.8
     - 5.818
     - 40,286
     - 1,352,152
     - +0.673

At release 2.1's aim in nanoseconds the netlist is 3,701 um^2 larger than release 2.1's, which
is what the shorter period asks of the paths themselves; the other 9,568 um^2 of the 13,269 um^2
come from the aim's share tightening every path with the period. Synthesis' own estimate names the
paths that need the tighter aim: from the ingress's band registers into the residual estimator's
products (-0.495 ns against the 80% aim, the worst of its estimate). An aim set from those paths
(the full period elsewhere) was not built in release 3.0; the README lists it as open.

Setup ends by class
-------------------

No end is under the goal:

.. code-block:: text

   Setup ends under +0.333 ns, mode func, corner slow_1p08V_125C: 0 of 12977 ends; worst end +0.538 ns.

The worst end of each class over all 12,977 ends, and the ends under +0.8 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst slack
     - Start unit and end unit of the worst
     - Ends under +0.8 ns
   * - SRAM read
     - 512
     - +1.078 ns
     - ``u_chirp_store`` SRAM to ``u_chirp_store``
     - 0
   * - SRAM write
     - 600
     - +2.114 ns
     - ``u_band_combiner`` to ``u_output_packer`` SRAM
     - 0
   * - residual estimator
     - 1,256
     - +0.846 ns
     - ``u_residual_estimator`` to ``u_residual_estimator``
     - 0
   * - correlators
     - 2,284
     - +0.742 ns
     - ``u_leak_correlator`` to ``u_leak_correlator``
     - 5
   * - band combiner and packer
     - 4,552
     - +0.538 ns
     - ``u_chirp_store`` to ``u_band_combiner``
     - 4
   * - resets
     - 861
     - +0.661 ns
     - pin ``rst_n`` to ``u_core_reset_axi``
     - 10
   * - clock-gate enables
     - 20
     - +2.077 ns
     - ``u_residual_estimator`` to its gate
     - 0
   * - ports
     - 567
     - +0.903 ns
     - pin ``cube_ready`` to ``u_output_packer``
     - 0
   * - other ``clk``
     - 2,063
     - +1.009 ns
     - ``u_axi_slave`` to ``u_regfile``
     - 0
   * - other ``axi_aclk``
     - 262
     - +4.902 ns
     - ``u_regfile`` to ``u_axi_slave``
     - 0

Reset ends, against R21 at 137.5 MHz:

.. list-table::
   :header-rows: 1

   * - Ends
     - R23
     - R21
     - Moves with the period
   * - recovery of the synchronizers' flops from the pins (4 from ``rst_n``, 2 from ``axi_aresetn``)
     - +0.661, +0.673 ns
     - +0.661, +0.669 ns
     - no: ``set_max_delay`` 4.3 and 6.8 ns from the pins
   * - setup at the bypass gates from the pins (3 and 2 ends)
     - +0.702, +0.776 ns
     - +0.792, +0.822 ns
     - no: the same bounds
   * - recovery of 797 ``clk`` registers from ``u_core_reset``
     - +2.101 ns
     - +3.038 ns
     - yes
   * - recovery of 53 ``axi_aclk`` registers from ``u_axi_reset``
     - +10.887 ns
     - +12.242 ns
     - yes

R21's worst end, +0.661 ns, was the first kind: it stays where it was and is no longer the worst.

Derates in the flow
-------------------

Release 2.1 listed as a weakness that the flow timed both modes without sign-off's 5% derates.
A probe on this run's tree-stage database (``4_cts.odb``, estimated wires, both modes loaded as the
flow loads them) read each scene's worst setup with the derates of the constraints, then with all
four derates set to 1.0, then again at 0.95 and 1.05:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup with derates
     - Without
     - Hold with derates
     - Without
   * - ``func`` slow
     - +0.664 ns
     - +0.671 ns
     - +0.305 ns
     - +0.410 ns
   * - ``func`` fast
     - +0.865 ns
     - +0.867 ns
     - +0.101 ns
     - +0.151 ns
   * - ``shift`` slow
     - +2.322 ns
     - +2.580 ns
     - +0.322 ns
     - +0.454 ns
   * - ``shift`` fast
     - +5.579 ns
     - +5.690 ns
     - +0.101 ns
     - +0.151 ns

Every scene moves, so the flow applies the derates in both modes; the listed weakness was wrong.
What the flow did not read as sign-off does was the capacitance of each corner (R24).

Flow against sign-off
---------------------

The flow's stage reports of this run held only each stage's worst end, which from the tree stage
on was the reset recovery bounded by ``set_max_delay`` (+0.661 ns). The end-by-end reports were
added at ``6d0a08d``. The baseline was then built again at ``f9626ff`` with only those reports
added to ``report_stage`` (a clone, R23's synthesized netlist); the reports change nothing in the
database, and the DEF came out byte for byte this run's (sha256 ``5c9ed71bb7bd619a...``).
``flow/slack_correlation.py`` on its reports and this run's sign-off folder, over the 248 ends that
sign-off reads within 1 ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean, stage less sign-off
     - 95th percentile
     - Largest
     - Stage's worst end (sign-off on it)
   * - placement (ideal clocks)
     - -0.020 ns
     - +0.264 ns
     - +0.634 ns
     - +0.414 ns (+1.078 ns)
   * - tree
     - +0.063 ns
     - +0.299 ns
     - +0.689 ns
     - +0.664 ns (+0.661 ns)
   * - global route
     - -0.018 ns
     - +0.144 ns
     - +0.413 ns
     - +0.539 ns (+1.182 ns)
   * - global route, repaired
     - -0.063 ns
     - +0.055 ns
     - +0.410 ns
     - +0.659 ns (+0.661 ns)
   * - detailed route
     - +0.092 ns
     - +0.182 ns
     - +0.242 ns
     - +0.661 ns (+0.661 ns)
   * - balance and final
     - +0.087 ns
     - +0.156 ns
     - +0.204 ns
     - +0.660 ns (+0.661 ns)

After routing the flow read the ends 0.09 ns better than sign-off on the mean, since it read the
slow corner's wires with the nominal capacitance (R24). The tree stage's 95th percentile, 0.299 ns,
is below the 0.324 ns of R24's second trial, from which the margins were set before this table was
made; the margin of 0.657 ns is the larger of the two readings plus the goal.
