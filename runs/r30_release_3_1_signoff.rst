R30 Release 3.1 signed off from a fresh clone
=============================================

Release 3.1 is release 3.0's netlist laid out with the flow of R27's candidate C9: tie nets
grouped by place, a clock tree with a slew aim of 0.15 ns and at most 0.25 ns of skew whose SRAM
branch starts at the ``clk`` pin, placer buffers taken out on the routed wires, scan tiles of
120 um, and hold repaired to 0.10 ns and again on the final wires. This run built it from a fresh
clone and signed it off.

Runs
----

In a fresh clone of ``557c488`` with ``build/`` an empty link under ``/var/cache`` and the locked
files beside the clone:

* ``make signoff`` (4,446 s, status 0): synthesis, the layout flow to GDS, the whole sign-off run
  and the project checks.

The machine that ran R30 was replaced before the release run and the hand-off were made on its
build, and the build went with it. R31 (``runs/r31_release_3_1_release_and_handoff.rst``) ran
the same ``make signoff`` from a fresh clone of the same commit on the new machine, gave the same
routed DEF and every sign-off figure again, and made the release run, the hand-off views and the
pictures on its build.

The routed DEF is byte for byte the candidate's (C9 of R27, sha256 ``60dad56f6ab261e0...``), whose
figures ``runs/signoff.csv`` holds since ``76f97d3``, with ``power_recovery_mw`` since ``557c488``.

Sign-off
--------

The sign-off command ended in ``SIGNOFF PASS glazing_ddm: 30 passed`` (not applicable: frozen,
rebuilt, levels, faults), with the lock check, the ten goals and the eighteen recorded figures
passing. DRC, with the kit's extra rules, took 3,772 s of the run and found nothing. R30's log
went with its machine. R31 quotes the same lines from its own run, and gives R30's figures again
(66.554 mW, 764,321 um^2, setup +0.464 ns and hold +0.102 ns).

The goals, two of them new in release 3.1, as R30 and R31 read them:

.. code-block:: text

   power_mw            66.554 (at most 85)
   power_recovery_mw   66.554 (at most 67)
   cell_area_um2       7.6432e+05 (at most 7.65e+05)
   setup_slack_ns      0.46392 (at least 0.333)
   hold_slack_ns       0.10192 (at least 0.08)
   period_ns           6.6667 (at most 6.6667)
   die_area_um2        3.5229e+06 (at most 3.5229e+06)

Release 3.1 beside release 3.0
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (R30)
     - Release 3.0 (R25)
   * - cells after synthesis (synthesis report; sign-off's count)
     - 41,248, 1,365,421 um^2; 41,238 (the same netlist)
     - 41,248, 1,365,421 um^2; 41,238
   * - placed cell area (end of placement)
     - 740,918 um^2 (47,085 cells)
     - 751,490 um^2 (48,512 cells)
   * - routed cells (fill aside) and ``cell_area_um2``
     - 48,235, 764,321 um^2
     - 50,417, 784,167 um^2
   * - utilization at the floorplan / after routing
     - 50.50% / 52.69%
     - 50.50% / 53.39%
   * - ``clk`` / ``axi_aclk`` mean arrival, slow, sign-off
     - 1.737 / 1.683 ns
     - 1.846 / 1.887 ns
   * - the same, fast
     - 0.741 / 0.700 ns
     - 0.833 / 0.795 ns
   * - SRAMs' lead, tree stage / routed at slow
     - 0.89 / 0.98 ns
     - 0.91 / 1.11 ns
   * - workload power (clock network)
     - 66.55 (6.45) mW
     - 68.39 (8.04) mW
   * - wire length, scan links
     - 3.403 m, 196.7 mm
     - 3.458 m, 210.2 mm
   * - tie cells (single-pin)
     - 936 (0)
     - 2,391 (1,653)
   * - clock buffers, tree levels
     - 986, 8
     - 1,105, 11
   * - placer, slew and fanout buffers
     - 4,450 rebuffer, 1,403 load_slew, 681 fanout
     - 5,231, 1,059, 675
   * - hold cells (on scan links)
     - 257 (49)
     - 425 (44)
   * - setup func / shift, hold, slow and fast
     - +0.464 / +2.070 ns, +0.102 ns
     - +0.578 / +2.191 ns, +0.120 ns
   * - IR drop VDD / VSS
     - 0.067% / 0.082%
     - 0.073% / 0.094%
   * - worst grid current density
     - 10.8% (a Metal1 rail), vias at most 3.0%
     - 16.4%, 3.1%

The ledger by step (``flow/cell_ledger.py``):

.. code-block:: text

   3_place scan_and_spares       45374 cells, 727219 um2
   3_place tie_groups            synthesis -801 (-5813), tie_high +659 (+4783), tie_low +142 (+1031)
   3_place repair_design         fanout +498 (+3821), load_slew +1281 (+11955)
   3_place repair_setup          fanout -135 (-1134), hold +8 (+125), load_slew -315 (-3533), rebuffer +117 (+11)
   4_cts tree                    clkbuf +987 (+19674)
   4_cts repair_setup            fanout -29 (-189), load_slew -124 (-1664), rebuffer +247 (+2110), synthesis -74 (+891)
   4_cts repair_hold             hold +87 (+639)
   5_route gr_repair_design      fanout +347 (+2725), load_slew +95 (+1598)
   5_route gr_repair_hold        hold +127 (+1764)
   5_route placer_buffers        rebuffer -1040 (-8471)
   5_route routed_repair_design  load_slew +449 (+3908)
   5_route routed_repair_hold    hold +28 (+220)
   5_route final_repair_hold     hold +5 (+36)
   last step                     48227 cells, 764322 um2

Project checks
--------------

All thirteen project checks ended in PASS, with ``signoff/pending`` empty. R31 gives each check's
figures; they are R30's.

The clock check at slow, late, with the 5% derate and sign-off's capacitance:

.. code-block:: text

   clk       registers   5526    1.679    1.997    1.848    0.318  late
   clk       srams          8    0.834    0.897    0.871    0.062  late
   axi_aclk  registers    169    1.773    1.789    1.780    0.016  late
   mean_arrival_difference_late_ns 0.069 (clk - axi_aclk, limit 0.1) ok

Release run and hand-off
------------------------

Made on R31's build (``runs/r31_release_3_1_release_and_handoff.rst``): the release run passed
and the hand-off views were built and read back.
