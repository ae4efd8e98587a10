R11 Release 1.1: sign-off at the specification's outline, with spare cells
=========================================================================

Runs, all on the same layout:

* ``signoff run --only layout,timing,size --record`` in the working build at ``13cd1d8``, which
  wrote the figures of ``runs/signoff.csv``;
* ``make signoff`` in a fresh clone at ``13cd1d8`` with ``build/`` empty: synthesis, the layout
  to GDS, the whole sign-off run and the project checks (82 minutes);
* ``signoff run --release`` in the working build, whose routed DEF is byte for byte the clean
  run's (the GDS differs only in its time stamps), in 20 minutes;
* ``make handoff`` and ``make handoff-readback-fault`` on that build at ``a31f800``.

Result
------

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench, grid, antenna
   PASS  macros, crossings, coverage, equiv, parasitics, electrical, slack, corners
   PASS  constrained, clocks, exceptions, gatesim, sdc, mutants, power, routing
   PASS  ir, rtl, lvs, drc, goals, record
   N/A   rebuilt, frozen, levels, faults
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed, with ``signoff/pending`` empty, and the record check found every figure
within its tolerance of ``runs/signoff.csv``. DRC ran the kit's rules and the extra ones and found
nothing (71 minutes). Mutants caught 26 of 30 and 18 of 20, and coverage was 99.3% of lines and
98.7% of branches.

The release run ended in ``SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the note that the kit's extra DRC rules are not run at a release of over
10,000 cells. The clean run ran them.

What changed since R07
----------------------

* The die is the L polygon from (1,792.00, 672.00) um, and nothing of the block comes within
  0.90 um of the notch's edges but the FFT pins, which end exactly on them. Rows end at
  x = 1,790.40 um and below y = 669.06 um. The router counts 132 markers where the pins touch the
  notch, which it treats as an obstruction; sign-off's routing check and DRC find nothing there.
* 450 spare cells in 45 clusters, with 135 tie cells, are placed after global placement and
  stitched into the chains. ``check_spares`` after every stage found them unused and as placed.
* Setup repair aims at 0.7 ns. With the spares in and a margin of 0, the flow's last slack fell to
  +0.495 ns on a correlator product path behind seven fanout and rebuffer cells.
* The routed hold and slew repairs read sign-off's extraction (R10), pad only the ends under the
  hold margin of 0.13 ns, and buffer any net still over the slew limit after the last route.
* Clock tree cells keep a site free on either side. Two abutting ``axi_aclk`` trunk buffers had left
  a 1.4 um Metal1 jog, which failed the manufacturability rule for trunk wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 (release 1.0)
     - R11 (release 1.1)
   * - setup slack, slow corner with OCV
     - +0.582 ns
     - +0.657 ns
   * - hold slack, fast corner
     - +0.104 ns
     - +0.039 ns
   * - setup slack, mode shift, slow corner
     - +1.410 ns
     - +1.004 ns
   * - clk - axi_aclk mean arrival, slow / fast (clock check)
     - -0.027 / 0.054 ns
     - 0.009 / 0.081 ns
   * - port registers from the mean arrival
     - 0.098 ns
     - 0.230 ns
   * - placed cells, of which spare and tie cells
     - 51,409
     - 52,539, 585
   * - cell area after routing
     - 777,401 um^2
     - 800,715 um^2
   * - utilization at the floorplan, after routing
     - 50.02%, 51.86%
     - 50.03%, 52.66%
   * - wire length
     - 3.370 m
     - 3.388 m
   * - power
     - 95.6 mW
     - 97.0 mW
   * - IR drop, VDD / VSS
     - 0.144% / 0.110%
     - 0.105% / 0.110%
   * - grid current density, worst
     - 19.1%
     - 23.5%
   * - router and DRC markers
     - 0 and 0
     - 0 and 0

Hold is lower than in release 1.0. The worst ends are the FFT input ports into
``u_ingress.word_data``: the budgets count from the register nearest the mean arrival
(``u_leak_correlator.product_re_im[0][1][0][16]``, 0.811 ns at the fast corner), and the ingress
registers' leaf arrives 0.21 ns later. The router's timer resolves the same constraint to another
register, so the routed hold repair sees these ports about 0.09 ns kinder than sign-off does. The
layout before the tree padding read +0.086 ns with the same repair; the padding moved the tree.

Project checks
--------------

All thirteen project check logs of the clean run end in PASS: utilization (50.03% at the
floorplan, 52.66% after routing), floorplan (chains of 789 or 790 ``clk`` flops and 169
``axi_aclk`` flops, the notch empty with 0.90 um kept free inside its edges), outline (every layer
of the GDS), manufacturability after the grid and after routing (0 on every rule), clocks at both
corners, current density (worst 23.5% of the limit on a Metal1 rail), scan shift through all
eight chains, the four-state check on the RTL and the netlist, and the trim loop at every gain.

Hand-off
--------

``make -j4 handoff`` took 175 s and read every view back. Each of the six hand-off SDCs matched
the project's constraints on 828 of 828 port delays within 1 ps (largest difference 0.05 ps), and
``make handoff-readback-fault`` failed as it must on a copy with one figure 2 ps off. The abstract
writer obstructs every layer of the technology on an L die; the hand-off now draws the
obstructions again on Metal1 to TopMetal1 only and names the dropped ones in its log. The spare
table lists all 450 spares unused and as placed.

Not checked
-----------

- Metal density, since the block carries no fill.
- The hand-off views were not read by a chip flow.
