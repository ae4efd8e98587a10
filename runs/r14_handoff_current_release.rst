R14 Whole sign-off again, and the hand-off views of both releases from the default target
========================================================================================

Runs, all in one fresh clone with ``build/`` a link to an empty folder under ``/var/cache``:

* ``make signoff`` at ``a4abbce`` (2 hours 11 minutes). ``a4abbce`` changes only the hand-off's
  make rules and the documents since R13's ``97c6263``: ``make handoff`` now writes release 1.2's
  views, and ``HANDOFF_RELEASE=1.1`` release 1.1's. The target ended with status 0.
* ``signoff run signoff/glazing_ddm_eco.toml --release --out build/signoff/eco_release`` on the ECO
  layout of that build (22 minutes, beside the hand-off).
* ``make handoff``, ``make handoff-readback-fault``, ``make handoff HANDOFF_RELEASE=1.1`` and
  ``make handoff-readback-fault HANDOFF_RELEASE=1.1``, one after the other (22 minutes).
* ``make handoff HANDOFF_PLAN=build/eco/missing.tsv`` into a scratch folder, which must stop.
* at ``6ca4f88`` (the hand-off's manufacturability check now runs into the views' folder):
  ``make handoff`` again after deleting ``build/handoff/manufacturability.rpt``.
* a probe, not part of the flow: the router's own DRC check (``drt::check_drc``) on
  ``build/flow/6_final.odb``.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2888 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ...
   changed registers: u_regfile.ack_read_data[0]$_DFFE_PP_ u_regfile.ack_read_data[1]$_DFFE_PP_ u_residual_estimator.trim_valid$_DFF_PP0_
   13 pin moves, 2 new nets, spares used: spare_03_mux0 spare_05_flop1 spare_05_mux0
   nets compared 52904, listed 12, other nets changed 0
   Verdict: EQUIVALENT (exit 0)        routed release 1.2 against the patched synthesis
   Verdict: NOT-EQUIVALENT (exit 1)    routed release 1.2 against routed release 1.1
   PASS  drc          3 of 3 items passed, 4364 s
   SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt, levels, faults

The sign-off figures of both levels are R13's to the last digit:

.. code-block:: text

   glazing_ddm:     synth_cells=44127 wire_length_um=3.3883e+06 power_mw=96.965 setup_slack_ns=0.65697 hold_slack_ns=0.039272 timed_endpoints=25693 excepted_endpoints=1990
   glazing_ddm_eco: synth_cells=43812 wire_length_um=3.3888e+06 power_mw=96.965 setup_slack_ns=0.65697 hold_slack_ns=0.039272 timed_endpoints=25697 excepted_endpoints=1992

All 13 project check logs of release 1.1 and all 7 of the ECO layout end in PASS. The release run
on the ECO layout ended in ``SIGNOFF PASS glazing_ddm_eco: 31 passed; not applicable: rebuilt,
levels, faults``. The routed DEFs hash as follows, for comparison by later runs (R13 kept no
hashes):

.. code-block:: text

   3ff12e75f1b71465cf97835889cab7d4dfa9ede92c453f6935a8038b7983cd61  build/flow/final.def
   9dc23980f6e43eeb17a1fdc99e6f999dfa88e68c157e2d775163b87394c442c4  build/eco/flow/final.def

Hand-off views
--------------

``make handoff`` wrote release 1.2's views into ``build/handoff`` from ``build/eco/flow`` and the
parasitics of ``build/signoff/eco``, and ``make handoff HANDOFF_RELEASE=1.1`` release 1.1's into
``build/handoff_1_1`` from ``build/flow`` and ``build/signoff/glazing_ddm``. Both read back clean:
the abstract and the three Liberty views against the netlist's 416 ports, the pin table's 416
rows, and each of the six SDCs at 828 of 828 port delays within 1 ps of the project's constraints
(largest difference 0.05 ps). Both fault targets failed their copy with one figure 2 ps off
(``READBACK FAIL: 1 mismatches``), as they must. Release 1.2's spare table marks
``spare_03_mux0``, ``spare_05_flop1`` and ``spare_05_mux0`` as used; release 1.1's marks none.

Between the two releases the abstract, the pin table and the scan chain table are identical. The
SDCs differ only in the comment that names the layout. The slow Liberty views differ in the
numbering of their table templates and in table values; the first differences read 0.01 ps, and
the views were not compared value by value in full.

With ``HANDOFF_PLAN`` naming a missing file, ``make handoff`` stopped at the layout stamp
(``sha256sum: build/eco/missing.tsv: No such file or directory``), so release 1.2's views are not
written without the plan that says which spares are used.

Until ``6ca4f88``, ``make handoff`` ran its manufacturability check into ``build/checks`` and so
replaced the log that ``make signoff`` had left there with one on the hand-off's layout. In this
run that log was written last on the release 1.1 DEF, as ``make signoff`` had written it. At
``6ca4f88`` the check runs into ``build/handoff/checks``, and the rerun left
``build/checks/manufacturability.log`` untouched.

Router's own DRC check (probe)
------------------------------

``drt::check_drc`` on the routed release 1.1 database (3 s) gives 134 markers. 132 are the shorts
between the FFT pins and the notch that the README lists. The other two are one Metal1 spacing
marker, given twice, between the ``VSS`` rail under the notch and the Metal1 strip obstruction
above it, over (1790.40, 669.28) to (2677.92, 669.46) um. The strip stands 0.18 um above the rail,
which is Metal1's minimum spacing; the technology LEF's spacing table asks 0.22 um beside a wire
0.30 um wide or more over a parallel run of 1 um or more. The router leaves these two out of its
count (its log says so at every detailed route). The strip is an obstruction, not a drawn shape,
and no wire fits in the 0.18 um gap. Sign-off's routing check and the DRC deck, with the extra
rules, find nothing there. The router's log also gives 6.7 um of wire on three nets with
non-default rules written as taper near pins; the nets were not identified.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis and layout to GDS
     - 3 minutes
   * - sign-off of release 1.1, its longest check DRC (2,888 s)
     - 48 minutes
   * - synthesis of the patched RTL, plan, ECO stage, GDS, equivalence
     - 1 minute
   * - sign-off of release 1.2, its longest check DRC (4,364 s)
     - 73 minutes
   * - project checks of both releases
     - 6 minutes
   * - whole ``make signoff``
     - 2 hours 11 minutes
   * - hand-off views of both releases, with both fault targets
     - 22 minutes

What was not run
----------------

- The release run of release 1.1 was not repeated; R11 ran it.
- ``make ci`` did not run in this clone; CI runs it on each landing.
