R34 Derivative: margins from its own correlation and the first full route
=========================================================================

The repairs' margins come from the derivative's own correlation of the tree stage against
sign-off. The tree stage's optimism at the 95th percentile of the ends within 1 ns was 0.246 ns
on T3 and 0.273 ns on T5, and the level takes the larger, 0.273 ns (0.209 ns on the final
layout). With it the flow ran from floorplan to GDS in about 4.5 minutes at six threads, and a
second run gave the same DEF byte for byte (sha256 ``b1853e34853a5f36...``).

Sign-off checks run on it: slack, clocks, electrical, routing, antenna, power and ir, each PASS.
DRC, LVS, the bench, equivalence and gate-level simulation were not run on this build.

.. code-block:: text

   figures: wire_length_um=3.6366e+06 period_ns=6.6667 setup_slack_ns=0.3866 hold_slack_ns=0.10134
   power_mw=76.624 macro_power_mw=43.009 clock_power_mw=6.940 ir_drop_pct=0.191

.. list-table::
   :header-rows: 1

   * - Setup class at slow (ns)
     - estimator
     - correlators
     - corridor (receivers 2 and 3)
     - reset
     - ports
     - other ``clk``
     - clock-gate enables
   * - worst slack
     - +0.387
     - +0.401
     - +0.601
     - +0.595
     - +0.679
     - +0.814
     - +2.116

Hold at fast: SRAM write +0.358 ns, SRAM read +1.422 ns, ports +0.101 ns, every other class at
least +0.102 ns. Mean clock arrival at slow: ``clk`` 2.353 ns, ``axi_aclk`` 2.379 ns; at fast
1.033 and 0.989 ns. Global route left 56 gcell edges over their adjusted capacity, each with free
tracks, and the detailed router ended with no violation. Utilization is 50.08% at the floorplan
and 52.02% after routing, with 49,251 cells besides fill and 3.64 m of wire. The eight chains
hold 7 x 790 or 791 ``clk`` flops and 169 ``axi_aclk`` flops, and 450 spare cells stand in 45
clusters (1.09% of the logic). Worst current density 20.2% of the kit's limit, on a Metal1 rail.

The project's utilization, floorplan, manufacturability, clock, spare and outline checks passed
on this build. The clock check read the two clocks 0.056 ns apart at fast; sign-off's typical
figures put them 0.036 ns apart.
