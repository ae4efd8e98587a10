R24 Release 3.0: clock tree, the flow's timing against sign-off, and the candidate
===============================================================================

R23 showed that release 2.1's flow meets the 150 MHz goals unchanged. The issue's fixes were
still taken at their causes: the SRAM clock branch that had lengthened release 2.1's tree, and
the flow's reading of the routed wires, which differed from sign-off's. Each trial ran in a clone
of its own with R23's synthesized netlist (the RTL is unchanged, so synthesis gives the same
file), from the stage that the change touched, and was timed with ``signoff run --only
slack,clocks,power`` with its own ``--out``.

Release 2.1's longer clock tree
-------------------------------

On release 2.1's signed-off database (R21) and release 2.0's (R19), the ``clk`` tree's first
level:

.. list-table::
   :header-rows: 1

   * - Net ``clknet_1_0__f_clk``
     - Release 2.1 (R21)
     - Release 2.0 (R19)
   * - driver
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_16``
   * - loads
     - 7: three tree buffers and four SRAM clock buffers (SRAMs 3 and 5 of the chirp store, both
       packer SRAMs)
     - 5: three tree buffers and two SRAM clock buffers
   * - routed load, slew, delay at slow (sign-off)
     - 535.8 fF, 0.432 ns, 0.428 ns
     - 427.3 fF, 0.169 ns, 0.235 ns

It is the tree's only first-level net, so every flop's clock passes it. The tree builder sized its
buffer for three loads. The flow's SRAM branch then hung each SRAM's clock buffer on the first
trunk net above its old leaf with room under the fanout limit, and climbed while the SRAM was
later than its aim; in release 2.1 four of the eight climbed to this net, with their buffers 0.6 to 1.5 mm
away from its driver. The stage's delay rose by 0.19 ns and its slew slowed the next level too,
which gives most of the 0.31 ns by which release 2.1's insertion delay (2.04 ns) exceeded release
2.0's (1.73 ns). At the tree stage, on estimated wires, the two trees differed by 0.08 ns only,
so the flow's own report did not show it. On R23's placement the climb stopped one level lower
and the tree came out at 1.82 ns.

The fix (``8bd6fd4``): the SRAMs get a branch of their own off the root buffer's output, one buffer
for each SRAM row at the middle of the row's clock pins and one at each SRAM's pin. No wire of the
branch loads a net of the register tree. Each row buffer takes the size (``buf_16``, ``buf_8`` or
``buf_4``) that lands its SRAMs nearest the aim. The first try placed the SRAM buffers at their
pins without legalizing them before the tree cells were moved off the Metal4 straps; one came to
rest over a ``VDD`` strap, and the route stage's trunk pin access step failed after three rounds
(``clknet_sram_u_chirp_store`` reached its pin over 1.34 um of Metal3). The buffers are now
legalized first.

The row buffers land the SRAMs 0.90 ns ahead of the flops on the tree stage's estimate (0.774 ns
against a mean of 1.680 ns). The aim moved from 0.8 to 0.9 ns with a window of 0.8 to 1.0 ns: the
write hold sets the lower end, the read gains from more, and the packer's write setup, the only
path that the lead costs, keeps more than 0.5 ns (specification, timing margins at the SRAMs).

The flow's reading against sign-off's
-------------------------------------

Two differences were found by setting the flow's reading beside sign-off's on the same layout:

* The balance stage and the finish stage extracted the routed wires in the router's own session,
  without the technology LEF's cut resistance. On T1 the balance stage read the trees 0.002 ns
  apart, where sign-off read ``clk`` 0.116 ns later than ``axi_aclk``. On R23's layout, reading
  its final database with the flow's own SPEF and with sign-off's slow SPEF gave mean arrivals of
  1.766 and 1.744 ns against 1.915 and 1.794 ns (with the 5% late derate). Both stages now use the
  route stage's extraction session (``extract_routed`` in ``flow/config.tcl``).
* Sign-off times its slow corner with the extracted capacitance 1.12 times the nominal and its
  fast corner with 0.88 times (the ``*C_UNIT`` of its SPEF files); the flow read one nominal
  file for every scene. On T2's layout the estimator's worst end read +0.544 ns in the flow and
  +0.402 ns in sign-off. Read with the scaled copies (one for each corner, each scene its own),
  the same database gave +0.402 ns, and every scene's worst setup and hold within 2 ps of
  sign-off's. The flow now writes and reads the scaled copies at every extraction.

Correlation
-----------

``flow/slack_correlation.py`` sets each stage's setup slack at the slow corner in ``func`` beside
sign-off's, over the ends that sign-off reads within 1 ns. On T2 (nominal capacitance, the margins
of release 2.1):

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean, stage less sign-off
     - 95th percentile
     - Largest
   * - placement (ideal clocks)
     - +0.178 ns
     - +0.522 ns
     - +0.807 ns
   * - tree
     - +0.083 ns
     - +0.324 ns
     - +0.458 ns
   * - global route
     - -0.007 ns
     - +0.251 ns
     - +0.727 ns
   * - global route, repaired
     - -0.029 ns
     - +0.238 ns
     - +0.727 ns
   * - detailed route
     - +0.130 ns
     - +0.224 ns
     - +0.369 ns
   * - final
     - +0.127 ns
     - +0.218 ns
     - +0.276 ns

On T3 and the candidate (capacitance scaled by corner, the new margins), 341 ends:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mean, stage less sign-off
     - 95th percentile
     - Largest
   * - placement (ideal clocks)
     - +0.056 ns
     - +0.390 ns
     - +0.607 ns
   * - tree
     - +0.026 ns
     - +0.271 ns
     - +0.662 ns
   * - global route
     - -0.030 ns
     - +0.167 ns
     - +0.532 ns
   * - global route, repaired
     - -0.034 ns
     - +0.280 ns
     - +0.504 ns
   * - detailed route
     - +0.004 ns
     - +0.011 ns
     - +0.293 ns
   * - balance and final
     - +0.000 ns
     - +0.002 ns
     - +0.002 ns

After routing the flow now reads what sign-off reads. The margins were set from T2 (``6d0a08d``),
the first layout with the end-by-end reports; R23's baseline, built again with the reports, read
0.299 ns at the tree stage's 95th percentile, so T2's figure is the larger of the two:
placement and the tree stage repair to the goal of 0.333 ns plus the tree stage's 95th percentile,
0.324 ns, so 0.657 ns (0.7 ns before); the routed stage repairs setup to the goal plus 0.05 ns,
0.383 ns, on the scaled extraction, where it repaired only slew and hold before. The global route
stage still repairs only ends that fail: its estimate reads some ends up to 0.9 ns worse than
sign-off (T2's worst end: -0.163 ns against +0.636 ns).

Trials
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 baseline
     - T1: SRAM branch
     - T2: T1 and extraction in balance and finish
     - T3 and C4: T2, capacitance by corner, margins
   * - setup, func, slow
     - +0.538 ns
     - +0.402 ns
     - +0.402 ns
     - +0.578 ns
   * - setup, shift, slow
     - +2.115 ns
     - +2.032 ns
     - +2.032 ns
     - +2.191 ns
   * - hold, fast
     - +0.111 ns
     - +0.126 ns
     - +0.126 ns
     - +0.120 ns
   * - ``clk`` / ``axi_aclk`` mean arrival, slow
     - 1.823 / 1.709 ns
     - 1.831 / 1.715 ns
     - 1.831 / 1.812 ns
     - 1.846 / 1.887 ns
   * - ``clk`` / ``axi_aclk`` mean arrival, fast
     - 0.837 / 0.693 ns
     - 0.846 / 0.695 ns
     - 0.846 / 0.736 ns
     - 0.833 / 0.795 ns
   * - SRAM write hold, fast
     - +0.111 ns
     - +0.269 ns
     - +0.269 ns
     - +0.326 ns
   * - power (clock network)
     - 67.60 (7.15) mW
     - 67.56 (7.20) mW
     - 67.56 (7.20) mW
     - 68.39 (8.04) mW
   * - routed cells, cell area (flow's ledger)
     - 50,453, 785,044 um^2
     - 50,400, 778,898 um^2
     - as T1, and one balance cell
     - 50,408, 784,153 um^2

T1 kept R23's placement and rebuilt the tree: the SRAM branch cost 0.04 mW and moved the
insertion delay by 0.008 ns, since R23's climb had not reached the first level. Its worst setup
end fell to +0.402 ns in the residual estimator, from the phase register on the free tree to the
partial products behind the estimator's clock gate, whose branch arrived 0.24 ns before the
launching flop's; R23 read +0.927 ns on the same end. T2 added an ``sg13g2_buf_2`` ahead of the
``axi_aclk`` root, and the trees' gap at slow fell from 0.116 to 0.019 ns. In T3 the balance stage
read a gap of 0.250 ns on the scaled extraction and added an ``sg13g2_dlygate4sd2_1``, which left
-0.041 ns at slow and +0.038 ns at fast.

T3's placement differs from T1's (margin 0.657 ns), and the tree builder made a deeper tree on it:
11 levels and 1,103 buffers against 9 and 1,049. Its clock network draws 0.85 mW more. This was
not traced further; it stands as a weakness in the README.

The candidate C4 is T3 with the SRAM aim at 0.9 ns; the row buffers' sizes did not change, and its
DEF is T3's byte for byte (sha256 ``43fee3fcc1b12155...``).
