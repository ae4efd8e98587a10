R06 Clock arrivals matched on routed wires
==========================================

Runs: the layout flow from synthesis to GDS at ``251b069``, the project clock check at the slow and
fast corners, and ``signoff run --only timing`` on that layout, then the same on the R05 layout
for the figures before.

Cause
-----

The clock check of R05 found the mean register arrivals of ``clk`` and ``axi_aclk`` 0.127 ns apart
at the slow corner (0.110 ns in R03), against the specification's 0.1 ns. Run again at the fast
corner on the same layout, it found 0.136 ns. The clock tree stage matches the two trees on
estimated wires, with delay cells at the ``axi_aclk`` root, and stops within 0.1 ns. Routing then
adds about 0.2 ns more to the ``clk`` tree, which spans the whole block, than to the small
``axi_aclk`` tree in the bottom strip.

.. code-block:: text

   clk       registers   5439    1.686    2.002    1.834    0.316  late
   axi_aclk  registers    165    1.703    1.712    1.707    0.009  late
   mean_arrival_difference_late_ns 0.127 (clk - axi_aclk, limit 0.1) FAIL

Fix
---

A stage after routing (``flow/balance.tcl``, database ``5_1_balance.odb``) measures the gap on
wires extracted at the slow corner, with the slow views alone loaded. It predicts the effect of
each candidate cell from estimated wires with and without it, puts the cell that leaves the
smallest gap between the port and the ``axi_aclk`` root cells, and routes the two touched nets
incrementally with every other cell locked. On this layout the routed gap was 0.169 ns, and a
``sg13g2_dlygate4sd1_1`` brought it to -0.032 ns. The router finished with no violation.

Delaying ``axi_aclk`` moved one more path. The reset bounds were written against the registers'
mean arrival, like the other port budgets, while ``set_max_delay -ignore_clock_latency`` takes no
latency at the capture end. The ``axi_aresetn`` bound thus shrank by the ``axi_aclk`` latency, and
it was the worst setup path of R05 (+0.134 ns). The resets are now timed from the clock edge at
their pins, with a bound of 1 ns past each input delay, so the bound no longer follows the trees.

The first layout with the new stage read hold +0.055 ns at the fast corner in sign-off, at
``trim_acc[0][1]`` to ``trim_acc[0][3]`` in the estimator, against +0.084 ns in the flow's own
report. Sign-off takes the minimum RC at the fast corner (0.88 of the nominal capacitance), which
the flow's nominal extraction misses, so the hold repair after detailed routing now keeps 0.1 ns
instead of 0.03 ns. It found 12 endpoints under that margin and inserted 389 hold buffers, against
8 at the old margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R05 (``5c2bdc6``)
     - R06 (``251b069``)
   * - clk - axi_aclk mean arrival, slow, late / early
     - 0.127 / 0.105 ns
     - -0.027 / -0.034 ns
   * - clk - axi_aclk mean arrival, fast, late / early
     - 0.136 / 0.116 ns
     - 0.054 / 0.042 ns
   * - clk register arrivals, slow, late
     - 1.686 to 2.002 ns
     - 1.580 to 1.774 ns
   * - setup slack, slow corner with OCV (sign-off)
     - +0.134 ns (``axi_aresetn`` bound)
     - +0.582 ns (correlator product)
   * - hold slack, fast corner (sign-off)
     - +0.066 ns
     - +0.104 ns
   * - clock check
     - fail at both corners
     - pass at both corners

Sign-off timing on the R06 layout passed parasitics, electrical, slack, corners, constrained,
exceptions, clocks and sdc. Its note that the resets are timed by ``set_max_delay`` alone, with no
port budget, describes the change above. The other groups were not run here; the whole run from a
clean checkout is R07.
