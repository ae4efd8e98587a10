R10 Hold buffers after routing
==============================

Runs: the layout flow to GDS with the change below, ``signoff run --only
timing`` on that layout, and the project checks. The figures before are those of the R07 layout,
and the hold repair after routing was run again on its database to see where its buffers went.

Cause
-----

The hold repair on extracted wires found 12 ends under its margin of 0.1 ns and inserted 389
buffers, all ``sg13g2_buf_1`` (about 0.038 ns each at the fast corner). We timed every register
input before and after the repair and followed each new buffer to the input it drives:

.. list-table::
   :header-rows: 1

   * - Hold slack before the repair
     - Ends
     - Buffers
   * - under 0.100 ns
     - 11, and one mended by a resized port buffer
     - 19
   * - 0.100 to 0.120 ns
     - 49
     - 84
   * - 0.120 to 0.150 ns
     - 185
     - 222
   * - 0.150 to 0.167 ns
     - 64
     - 64

So 370 buffers went to 298 ends that already met the margin. The router's repair pads ends that
meet the margin narrowly unless it is told to leave them, and those ends came out at 0.136 to
0.214 ns. Its first two passes added 75 buffers and left the worst end at 0.092 ns, and it ended
at 0.119 ns.

The buffered nets are ordinary ones with one to eight loads, and no end took more than two
buffers. The delay cell named as ``hold_buffer`` in ``flow/config.tcl`` is not given to the repair.

The 12 ends under the margin are all input paths: ``fft_data`` to ``u_ingress.word_data`` (8),
``axi_awaddr`` to ``u_axi_slave.aw_address[4..6]`` (3), and ``scan_in[7]`` to the scan input of
``aw_address[7]``, the first flop of chain 7. None is a path between scan neighbours. The
input budgets hold data 0 ns after the clock at a reference register, so only the port buffer and
one or two gates (about 0.11 ns) stand against the hold time, the uncertainty and the margin. The
global-route repair had aimed them at 0.1 ns, and extraction took up to 8 ps off. On the
``axi_aclk`` tree the spread of the root delay cell between early and late (0.346 and 0.382 ns)
counts in full, since the port's reference gets no common-path credit.

Fix
---

The repair after routing now pads only the ends under the margin (``repair_hold_misses`` in the
router hooks, called from ``flow/route.tcl``). On the same database it added 11 buffers, one to
each end, and resized the ``scan_in[7]`` port buffer, with the worst end at 0.100 ns.

With fewer changed nets, the last detailed route took three slew-buffer nets far outside their
global routes. ``net12912`` (``load_slew14322``) came out at 2,065 um against 441 um before, and
sign-off read 1.012 ns of slew at ``_67615_/B`` against the limit of 1 ns. In R07, 11 of the 20
slew buffers' nets already ran 0.9 to 1.4 mm, where 0.2 to 0.4 mm serves. After the last route,
the flow now routes again each wire that leaves the box of its guides by more than 20 um:

.. code-block:: text

   ROUTE 26 stray wires routed again: 25315 um before, 8775 um after, 15 left outside their guides

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 layout
     - R10
   * - ends under 0.1 ns before the repair after routing
     - 12, worst 0.092 ns
     - 12, worst 0.092 ns
   * - buffers from the repair after routing
     - 389, and 8 cells resized
     - 11, and 1 cell resized
   * - hold cells in the layout
     - 600
     - 222
   * - worst hold after that repair (flow)
     - 0.119 ns
     - 0.100 ns
   * - hold, flow's last report
     - 0.111 ns
     - 0.093 ns
   * - setup, flow's last report
     - 0.635 ns
     - 0.635 ns
   * - setup slack, slow corner with OCV (sign-off)
     - +0.582 ns
     - +0.582 ns
   * - hold slack, fast corner (sign-off)
     - +0.104 ns (``u_chirp_store.read_q[3][54]`` scan input)
     - +0.049 ns (``u_residual_estimator.trim_acc[0][3]`` scan input)
   * - worst slew, slow corner (sign-off)
     - 0.951 ns
     - 0.946 ns
   * - cell area after routing
     - 777,401 um^2
     - 774,660 um^2
   * - wire length
     - 3.370 m
     - 3.360 m

The flow's last report is below the margin at ``aw_address[7]``, because the balance stage puts
``sg13g2_dlygate4sd1_1`` at the ``axi_aclk`` root after the repair, and its early and late spread
takes about 7 ps off the ``axi`` input paths.

Hold in sign-off fell from +0.104 to +0.049 ns, since the padding had also lifted ends that the
flow reads better than sign-off does. The worst is now ``trim_acc[0][1]`` to the scan input of
``trim_acc[0][3]``, which R06 found at +0.055 ns. The flow read 0.113 ns there before the repair.
The capture flop hangs on ``clkbuf_leaf_385_clk``, and sign-off times that buffer at 0.132 to 0.137 ns
where the flow has 0.085 ns. Sign-off's extraction gives its net 645 ohms and the flow's 106 ohms. The
worst path of R07 ends on the same leaf. The margin of 0.1 ns covers this gap on this layout. The
flow's extraction of clock nets should be compared with sign-off's before the margin is trusted on
another one.

Sign-off timing passed parasitics, electrical, slack, corners, constrained, exceptions, clocks and
sdc in 4 minutes. The flow from routing to GDS took 81 s at six threads, and the route stage as
long as before.

Extraction as sign-off reads it
-------------------------------

The gap above is in the extraction, not in the tree: the router's own extraction gives some
clock leaf nets a sixth of the via resistance that sign-off's gives them. The routed repairs now
read the wires as sign-off extracts them (``flow/extract.tcl``: the kit's nominal rules with the
technology LEF's cut resistances, run by the open extractor), before the hold repair and again
after the last route, where any net then over the slew limit less 15% is buffered and routed
again. On the release 1.1 layout (notch keep-out and spare cells in, setup repair aimed at
0.7 ns), with ``signoff run --only timing`` on each:

.. list-table::
   :header-rows: 1

   * - Routed hold repair
     - Hold before it (flow)
     - Ends, buffers
     - Sign-off hold, fast
     - Sign-off setup, slow
   * - router's extraction, margin 0.1 ns, ends under it only
     - 0.088 ns
     - 4 buffers
     - not run (the 1.0 layout read +0.049 ns)
     - not run
   * - sign-off's extraction, margin 0.1 ns
     - 0.053 ns
     - 84 buffers
     - +0.070 ns, but two nets at 1.18 and 1.13 ns of slew
     - +0.658 ns
   * - the same and the slew pass after the last route
     - 0.053 ns
     - 84 buffers
     - +0.070 ns, every timing group passes
     - +0.658 ns
   * - the same, margin 0.13 ns
     - 0.053 ns
     - 234 ends, 188 buffers
     - +0.086 ns, every timing group passes
     - +0.658 ns

The worst hold ends are now the FFT input ports into ``u_ingress.word_data``. Their budgets count
from the register nearest the mean arrival, which sign-off resolves to
``u_output_packer.fifo_data[0][11]`` at 0.784 ns at the fast corner, while the ingress registers'
leaf arrives at 0.941 ns. The router's timer resolves the same constraint to another register
(see ``tools/README.rst``), so its view of these ports stays about 0.03 ns kinder than sign-off's.
We keep the margin at 0.13 ns. The layout above signed off at +0.086 ns of hold with 188 buffers
from this repair; the padding of the clock tree cells that followed moved the tree, and the
release 1.1 layout of R11 reads +0.039 ns with 197 buffers, on the same FFT input ports. R07's +0.104 ns came from padding 298 ends that already met the margin,
and we do not restore it that way.

Not checked
-----------

- DRC, LVS, IR drop, power, gate-level simulation and equivalence were not run on this layout.
- The project's current density check failed because it read the IR drop currents of the R07
  layout, 78 of whose segments are not in this one. It needs sign-off's IR drop run first.
- The record check was left to the release 1.1 record run, which takes the new figures.

The other project checks passed: manufacturability, utilization (51.76%), floorplan, clocks at
both corners, scan shift, four-state and the trim loop. The clock check found the mean arrivals
-0.028 ns apart at the slow corner and +0.054 ns at the fast one.
