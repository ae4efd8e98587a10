R27 Where release 3.0's power and area go
==========================================

Release 3.1 takes out of release 3.0 what the function and the timing don't need. This record
reads R25's layout and sign-off run, names the sources, and keeps the table of the changes that
were tried against it, one at a time.

Runs
----

* ``make power-breakdown`` at ``88782c2`` on R25's build (the sign-off run's ``power/instances.tsv``
  and ``activity/activity.tcl``, and its copy of the routed DEF).
* ``flow/cell_ledger.py`` on R25's ledger files, for the cells that each layout step added.
* ``flow/layout_figures.py`` on R25's routed DEF, for the wire, the scan links, and the hold,
  tie and clock cells.

Power by unit and kind
----------------------

The workload's 68.386 mW, in mW:

.. code-block:: text

   unit                     SRAM  clock tree  clock gates   flops   logic  hold, repair  spares, ties   total
   u_chirp_store          27.347       0.705        0.007   2.394   0.000         2.532         0.000  32.985
   u_output_packer         6.905       1.173        0.035   4.348   0.766         1.196         0.000  14.422
   u_leak_correlator           -       0.847        0.015   2.714   1.554         0.504         0.000   5.634
   u_band_combiner             -       0.523        0.008   2.839   0.964         0.522         0.000   4.856
   u_ingress                   -       0.946            -   2.326   0.185         0.362         0.000   3.819
   u_residual_estimator        -       0.360        0.002   0.815   0.120         0.020         0.000   1.318
   u_regfile                   -       0.229        0.002   0.788   0.002         0.002         0.000   1.025
   u_axi_slave                 -       0.264            -   0.497   0.002         0.002         0.000   0.765
   resets                      -       0.008            -   0.052   0.000         0.000             -   0.061
   top level                   -       2.918            -       -   0.000         0.000         0.582   3.501
   total                  34.252       7.973        0.070  16.774   3.593         5.141         0.582  68.386

The SRAMs and the flops take 51.0 mW, which no layout change moves. What a layout change can
move is the clock tree (7.97 mW), the hold and repair buffers (5.14 mW) and the logic (3.59 mW).

Repair and tie cells
--------------------

.. code-block:: text

   kind                     cells    area um2  power mW toggling % cells  % area toggling mW
   rebuffer                  5231     39328.9     3.628     4455    85.2    86.6       3.628
   fanout                     675      5294.4     0.167      534    79.1    78.2       0.167
   load_slew                 1059      9202.6     0.925      240    22.7    32.5       0.925
   hold                       425      4080.6     0.153      346    81.4    83.5       0.153
   input                      202      1975.9     0.204      154    76.2    76.7       0.204
   output                     205      1487.8     0.065      193    94.1    94.1       0.065
   tie, logic                2256     16373.1     0.000        0     0.0     0.0       0.000
   tie, spare clusters        135       979.8     0.000        0     0.0     0.0       0.000
   remap                      761      7310.2     0.045      619    81.3    82.6       0.043

   loads per tie cell            1       2     3-7       8
   tie, logic                 1653       6      12     585

Every milliwatt of the repair kinds sits on nets that toggle; the cells that don't toggle only
leak. The placer's ``rebuffer`` cells carry 71% of it. The tie cells draw nothing but take
17,353 um^2. Of the 1,653 single-pin ties, 1,649 sit on SRAM inputs (the BIST pins, the bit mask
and ``A_DLY``, 206 on each SRAM): the slew repair at placement gives each tied SRAM input a tie
of its own (``RSZ-9912``, "added 1456" in R25's placement log). The flops' tied ``RESET_B`` pins
stay eight to a tie.

Clock trees by branch
---------------------

.. code-block:: text

   branch                            cells  area um2  power mW leaves sinks/leaf
   clk / register tree, free           270    6105.5     4.985    135        6.2
   clk / clock gates                    20     616.9     0.070      0          -
   clk / behind clock gates            789   14896.2     2.326    647        7.2
   clk / SRAM branch                    10     226.8     0.200      8        1.0
   clk / no sinks                       15     263.1     0.121      0          -
   axi_aclk / register tree, free       32     838.3     0.340     24        7.0

The ``clk`` tree reaches its flops at levels 9 to 11. Its free part is deepest: levels 10 and 11
(150 cells, 53 of them ``buf_8`` and 11 ``buf_16`` leaves) draw 2.69 mW for 836 flops, because the
tree builder balances them against the gated branches and spends up to 0.49 ns of skew on setup
(``CTS-0901``: latency 1.154 to 1.646 ns, 11 levels). Fifteen buffers drive nothing: the leaves
that fed the SRAMs before the SRAM branch took their clock pins, with the buffers above them.

Against T1 of R24 (9 levels, 1,049 buffers, 7.20 mW) the tree on R25's placement has 105 more
``buf_8`` and 44 fewer ``buf_4``; the clock group's internal power rises from 2.80 to 3.43 mW at
the tree stage while its switching power stays at 3.2 mW. The depth and the sizes come from the
tree builder's slew aim at the registers (83.6 ps at slow, ``LPN-0154``) and from the skew that it
spends, not from the SRAM branch.

Cells by layout step
--------------------

R25's ledger, cells added by each step with their area in um^2:

.. code-block:: text

   3_place scan_and_spares       45374 cells, 727219 um2 (5,126 rebuffer)
   3_place buffer_ports          input +202 (+1466), output +205 (+1488)
   3_place repair_design         fanout +496 (+3807), load_slew +1276 (+11986), synthesis +1455 (+10578)
   3_place repair_setup          fanout -135 (-1136), hold +8 (+127), load_slew -325 (-3587), rebuffer +127 (+171)
   4_cts tree                    clkbuf +1103 (+22058)
   4_cts repair_setup            remap +761 (+7276), synthesis -801 (-6000), rebuffer -22 (+982)
   4_cts repair_hold             hold +82 (+602)
   5_route gr_repair_design      fanout +314 (+2426), load_slew +96 (+1468)
   5_route gr_repair_hold        hold +111 (+829)
   5_route routed_repair_hold    hold +213 (+2442)
   last step                     50408 cells, 784153 um2

The ``synthesis +1455`` cells of the placement's slew repair are the SRAM inputs' tie cells, which
keep the names of the tie cells they were split from.

Scan links and hold cells
-------------------------

``flow/layout_figures.py`` counts 5,695 scan links over 210.2 mm (the Manhattan distance between
the cells at either end of each link; R20 measured 204 mm on its own layout). Of R25's 425 hold
cells, 44 sit on scan links; the rest are on functional ends, most of them on the chirp store's
SRAM write pins and at the routed repair. The scan order by clock branch in 240 um tiles already
keeps the links off the hold repair, so a shorter scan wire can only come with more hold cells
unless the skew between branches falls.

Order of the fixes
------------------

* Clock tree: 7.97 mW, and the most to gain in power. The slew aim and the skew are settings of
  the tree stage.
* Tie cells: 12,000 um^2 of area in the SRAM inputs' single-pin ties, and no power.
* Placer buffers: 3.63 mW and 39,000 um^2, but a placer buffer that the fanout limit needs comes
  back at once.
* Scan order: the scan wire toggles with the flops' outputs; judged with the hold cells that it
  costs.
* Synthesis aim: 9,568 um^2 at most in the netlist (R23), less once the layout's repairs are
  counted.

Changes, one at a time
----------------------

Each trial ran the layout flow from R25's netlist and, where it reached GDS, ``signoff run
--only slack,clocks,power`` (``electrical`` too from T6 on) with its own ``--out``, ``make
check-clocks``, ``make power-breakdown`` and ``flow/layout_figures.py``. Insertion delay is the
``clk`` flops' mean arrival at slow, the mean of the clock check's late and early figures (R25:
1.845 ns). The lead is the SRAMs' lead on the tree stage's estimate and, after the slash, on the
routed wires at slow, late.

.. code-block:: text

   run  change                                   power  clock  setup  hold   ins.   lead         cell area  hold   ties       clock  scan
                                                 mW     mW     ns     ns     ns     ns           um^2       (scan) (1 pin)    bufs   mm
   R25  release 3.0                              68.386 8.043  0.578  0.120  1.845  0.906/1.110  784,167    425/44 2391/1653  1105   210.2
   T1   ties grouped by place, SRAM ties held    67.940 7.635  0.550  0.104  1.968  0.898/1.221  772,232    324/32  936/0     1069   211.0
   T2   tree skew at most 0.2 ns                 68.013 7.590  0.662  0.124  1.885  0.897/1.134  786,444    318/28 2391/1653  1062   210.3
   T3   T2 and slew aim 0.15 ns                  66.932 6.639  0.538  0.091  1.930  0.899/1.063  778,545    334/35 2391/1653  1034   210.3
   T4   synthesis aim by group                   67.726 7.338  0.465  0.089  1.922  0.976/1.172  781,852    325/41 2390/1653  1027   212.4
   T6   T3 and scan tiles of 120 um              66.404 6.057  0.670  0.127  1.788  0.872/1.052  783,046    265/68 2391/1653  1002   194.5
   T7   T1 and placer buffers out when routed    67.762 7.675  0.382  0.117  1.978  0.898/1.227  764,534    324/32  936/0     1069   211.2
   T8   slew aim 0.15 ns alone                   66.807 6.360  0.670  0.090  1.901  0.860/1.121  785,408    400/50 2391/1653  1019   210.1
   T11  slew aim 0.12 ns alone                   66.784 6.474  0.449  0.124  1.817  0.874/1.114  777,438    354/45 2391/1653  1032   211.4
   T12  slew 0.12 ns, skew at most 0.25 ns       66.992 6.665  0.664  0.123  1.706  0.605/0.696  781,097    339/67 2391/1653  1021   210.6
   C1   T1, T6's scan, T8's tree, T7 at SRAMs    66.581 6.343  0.504  0.113  1.602  0.681/0.726  766,760    518/90  936/0     1005   194.8
   C2   C1, SRAM branch off the pin, T12's tree  66.964 6.568  0.661  0.126  1.726  0.941/1.053  774,538    510/87  936/0     1046   194.6
   C3   C2 without the 100 um span bound         66.879 6.600  0.484  0.092  1.732  0.941/1.061  770,187    509/86  936/0     1046   194.9
   C9   C3 with slew 0.15 ns, hold margin 0.10   66.554 6.451  0.464  0.102  1.736  0.892/0.977  764,321    257/49  936/0      986   196.7
        and a hold repair on the final wires

Trials that did not reach a sign-off run, or failed one:

* T5, the scan chains by place alone (no branch key) in 240 um tiles with 40 um bands, on T3's
  tree: 155.0 mm of scan wire, but 728 hold cells, 351 of them on scan links. The route stage
  stopped on its own trunk check (a trunk net of ``axi_root_delay`` left Metal4 away from its
  pins after four routes). Not evaluated further.
* T7 failed sign-off's electrical check: without their placer buffers two SRAM outputs drove up
  to 91.6 fF at slow against 64 fF. The flow's slew repair does not see that limit, so buffers at
  SRAM pins stay (C1 on).
* T9 and T10 (``-distance_between_buffers 300``, the second with non-default rules on every
  level) built 17 levels and 2.31 ns at the tree stage; both were stopped there.
* C2 bounded the joined nets' span to 100 um and took out only 54 placer buffers; C3 drops the
  bound. On C1 the slew repair put back 404 buffers for the 1,013 taken out, 4,700 um^2 net.
* C4 (C3 with the routed hold margin at 0.10 ns) ended at +0.080 ns of hold in the flow's final
  reading: the stray routes and slew buffers after the hold repair took 0.02 ns. C9 repairs hold
  once more on the final wires. The router's power recovery at the tree stage was taken back by
  the router itself (it cost slack under the margin) and was dropped.
* C5 (C4 and T4's netlist) read +0.296 ns of setup in the flow's final stage, under the goal.
* C6 (C4 with the tree stage's setup repair kept to the failing ends) read +0.058 ns of hold at
  sign-off and was dropped.
* C7 and C8 (C1's tree, 0.15 ns and the skew free, with the SRAM branch off the pin) left the
  SRAMs 0.70 ns ahead at the tree stage and were stopped; C10 (C9 at a slew of 0.12 ns) ended at
  768,438 um^2.
* A first version of T1 also took the placer buffers out at placement, where the slack through
  them exceeded the setup margin plus 0.5 ns: 1,776 of 5,126 went, and the slew repair at
  placement added back buffers for 48,900 um^2 against 49,432, since most were fanout trees.

At about 04:50 the disk filled with the trials' build folders, and the sign-off runs of C9 and
C10 stopped with ``No space left on device``. Old build folders were removed and C9's run was
made again from the start; C10's was not.

What each source gave
---------------------

* Tie cells (T1): 1,455 fewer tie cells (10,560 um^2), and 11,935 um^2 less cell area in all on
  R25's flow, the rest from the tree and repairs on the new placement; no power of their own. The SRAM
  inputs take 274 tie cells instead of 1,649; no tie cell drives a single pin.
* Clock tree: the skew bound alone (T2) saved 0.45 mW of clock power, the slew aim alone (T8)
  1.68 mW, both together 1.4 to 2.0 mW depending on the placement. Levels fell from 11 to 8 and
  the buffers from 1,105 to 986 (C9). The slew aim raised the insertion delay after routing,
  which R25's placement kept at 1.90 ns (T8); on C9's placement, with the SRAM branch no longer on
  the tree's first net, it is 1.736 ns.
* Placer buffers: 1,040 taken out on the routed wires, 449 ``load_slew`` buffers back, 4,560 um^2
  net (C9 ledger); the repair kinds draw 4.91 mW against 5.14.
* Scan order: the order keeps release 2.1's rule (a serpentine over tiles, the flops of one
  clock branch together within a tile, E6 of R20) in tiles of 120 um, where E5 grouped each
  branch over the whole die and E6 and E7 used tiles of 240 and 480 um. The smaller tiles took
  the scan wire from 210.3 to 194.5 mm (T6 against T3), and the hold cells on scan links rose
  from 35 to 68 on the same tree; the power fell by 0.53 mW with the tree that this placement
  gave. On C9 the scan wire is 196.7 mm with 49 hold cells on scan links (R25: 210.2 mm, 44).
* Synthesis aim (T4): 5,556 um^2 less in the netlist (40,951 cells, 1,359,865 um^2; 50.31% at
  the floorplan), 2,056 um^2 less at placement (749,434 um^2) and 2,315 um^2 less routed. The
  layout's repairs took back the rest: 488 rebuffer cells and 5,352 um^2 in the routed setup
  repair, whose stage read -0.423 ns after detailed routing. Sign-off read +0.465 ns of setup and
  +0.089 ns of hold against R25's +0.578 and +0.120 ns, and with C4's flow the netlist missed the
  setup goal (C5). The netlist was not kept; synthesis aims at 80% of the period as before.
