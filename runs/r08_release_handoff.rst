R08 Hand-off views and the release run
======================================

Runs, in the clone of R07 after ``git pull`` to ``9f32784``, whose layout inputs are those of
``bca2787``, so ``make finish`` rebuilt nothing and every view comes from R07's routed database:

* ``make handoff``, from an empty ``build/handoff`` (100 s);
* ``make check-scan-shift`` with the check on the project's simulator (24 s);
* ``signoff run signoff/glazing_ddm.toml --release``.

Views
-----

Every view of the integration notes was written, and none is committed. The GDS check found no
shape on TopMetal2. The abstract obstructs Metal1 to TopMetal1 over the L only, with Metal5 cut
into 800 strips that keep 0.31 um (half a chip wire and the Metal5 spacing) from every reserved
line at y = 1.68 m um. The manufacturability report of the routed database counts 0 by every rule.

The kit's extraction rules hold one nominal model, and sign-off times its slow and fast corners
with that capacitance scaled by 1.12 and 0.88. The hand-off extraction does the same with the
router's extractor, after setting the technology LEF's via resistances (20 ohm on Via1 to Via4,
4.0 and 2.2 ohm on TopVia1 and TopVia2), as sign-off does. On the R05 layout its files read 2.1%
more capacitance in all than sign-off's own, and timing views written on sign-off's files differed
by a median of 4 ps and at most 0.19 ns (the clock-to-output of ``cube_data[63]``).

Read-back
---------

``flow/handoff_readback.tcl`` links the netlist, reads the functional constraints without port
drivers, and holds the abstract, the pin order and the three timing views to the netlist's ports.
Every item matched:

.. code-block:: text

   READ netlist build/handoff/glazing_ddm.v: 416 ports, 13 buses
   READ abstract outline: 2688.000 x 1344.000 um less a notch of 896.16 x 671.16 um from (1791.840, 672.840)
   MATCH abstract: 416 of 416 ports with the netlist's direction, 13 of 13 buses with its width
   MATCH abstract: 416 of 416 pins on their group's edge (fft on the notch, cube on the left, the rest at the bottom)
   MATCH pin order build/handoff/glazing_ddm_pins.tsv: 416 of 416 rows give the abstract's edge, layer, position and width
   MATCH abstract: 801 Metal5 obstructions, 0 within 0.310 um of the 801 reserved lines (y = 1.680 m um)
   MATCH timing view slow: clock pins clk axi_aclk, ... 408 of 408 timed ports with an arc from their clock
   MATCH timing view typ: ... 408 of 408 timed ports with an arc from their clock
   MATCH timing view fast: ... 408 of 408 timed ports with an arc from their clock
   READBACK PASS

The six untimed ports are ``scan_en``, ``test_mode`` (held by case analysis in ``func``) and the
four unread address bits. Figures of the views in ns at a 0.1 ns slew on every pin and a 10 fF
load (late / early where they differ):

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - slow
     - typ
     - fast
   * - ``fft_data[0]``
     - setup / hold to ``clk``
     - 0.252 / 0.321
     - 0.028 / 0.325
     - -0.083 / 0.305
   * - ``cube_ready``
     - setup to ``clk``
     - 0.673
     - 0.324
     - 0.126
   * - ``axi_wdata[0]``
     - setup to ``axi_aclk``
     - -0.756
     - -0.471
     - -0.325
   * - ``cube_data[0]``
     - ``clk`` to output
     - 3.178 / 3.171
     - 1.999 / 1.998
     - 1.337 / 1.336
   * - ``trim_valid``
     - ``clk`` to output
     - 2.486 / 2.475
     - 1.624 / 1.617
     - 1.126 / 1.122
   * - ``axi_rdata[0]``
     - ``axi_aclk`` to output
     - 2.408 / 2.376
     - 1.494 / 1.473
     - 0.980 / 0.969

The view sessions, one corner loaded each, read a worst slack over every check of +0.488 / +0.342 ns
(late / early) at slow, +0.814 / +0.192 ns at typical and +0.875 / +0.102 ns at fast, without
port drivers.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - First flop
     - Last flop
   * - 0
     - ``clk``
     - 777
     - ``u_regfile.u_req_sync.first``
     - ``u_residual_estimator.divisor[0][0]``
   * - 1
     - ``clk``
     - 777
     - ``u_residual_estimator.divisor[0][2]``
     - ``u_leak_correlator.acc_valid``
   * - 2
     - ``clk``
     - 777
     - ``u_chirp_store.read_q[2][11]``
     - ``u_band_combiner...g_transmitter[0].right_i[5]``
   * - 3
     - ``clk``
     - 777
     - ``u_band_combiner...g_transmitter[1].right_q[6]``
     - ``u_leak_correlator.acc_im[0][0][33]``
   * - 4
     - ``clk``
     - 777
     - ``u_band_combiner.band_tx1[45]``
     - ``u_output_packer.fifo_data[6][113]``
   * - 5
     - ``clk``
     - 777
     - ``u_output_packer.fifo_data[7][119]``
     - ``u_output_packer.fifo_data[4][40]``
   * - 6
     - ``clk``
     - 777
     - ``u_output_packer.fifo_data[4][44]``
     - ``u_output_packer.buffer_read_q[0]``
   * - 7
     - ``axi_aclk``
     - 165
     - ``u_axi_slave.aw_address[7]``
     - ``u_axi_slave.aw_address[3]``

The scan shift check on the project's simulator shifted all eight chains with 0 wrong bits, as the
Verilator build of R07 had.

Release run
-----------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, grid, antenna
   PASS  macros, crossings, coverage, equiv, parasitics, electrical, slack, corners
   PASS  gatesim, mutants, exceptions, constrained, clocks, sdc, power, routing
   PASS  ir, rtl, drc, lvs, goals, record
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 19 minutes and passed with nothing open. At a release of over 10,000 cells
sign-off leaves out the kit's extra DRC rules (590 rules ran); R07 ran all 862 of them on the same
GDS with no marker. Neither run checked metal density: the block carries no fill, and the density
rules apply to the chip after its fill. The release run's figures equal R07's, and record passed on
all 17.

Not tried: the abstract in a chip floorplan or route, and TopVia2 connections onto the TopMetal1
supply pins.
