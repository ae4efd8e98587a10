R36 Both levels signed off from a fresh clone: release 3.1 and LR 1.0
=====================================================================

In a fresh clone of ``fcc43e0`` with ``build/`` an empty link under ``/var/cache`` and the locked
files beside the clone, on the 15-core machine, ``make signoff`` built both levels' layouts side
by side and then signed off each level in turn with every project check: 64 minutes 43 seconds,
status 0.

Both routed DEFs are the references byte for byte: the base's is release 3.1's
(``60dad56f6ab261e0...``, R30, R31, R32) and the derivative's is the candidate's
(``b1853e34853a5f36...``, R34, R35). The base's synthesized netlist is release 3.1's
(``d2d3f1a14e2b641f...``). ``signoff/pending`` is empty, and the clone had no change after the run
(the IR feed points written from the layouts equal the committed files).

Sign-off
--------

.. code-block:: text

   glazing_ddm
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 72 s
   PASS  drc          3 of 3 items passed, 1681 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   glazing_ddm_lr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 96 s
   PASS  clocks       16 of 16 items passed, 194 s
   PASS  power        4 of 4 items passed, 254 s
   PASS  mutants      2 of 2 items passed, 260 s
   PASS  ir           2 of 2 items passed, 387 s
   PASS  lvs          10 of 10 items passed, 492 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults

(The other checks of each level each read PASS.) Each level's project checks ended with status 0,
fifteen PASS lines a level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``glazing_ddm`` (release 3.1)
     - ``glazing_ddm_lr`` (LR 1.0)
   * - setup, slow with OCV
     - +0.464 ns
     - +0.387 ns
   * - hold, fast
     - +0.102 ns
     - +0.101 ns
   * - workload power
     - 66.554 mW
     - 76.624 mW
   * - cell area
     - 764,321 um^2
     - 772,635 um^2
   * - die (bounding box)
     - 3,522,919.68 um^2
     - 4,653,934.39 um^2
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.3% / 98.6%
     - 99.4% / 98.9%

Release runs and hand-off
-------------------------

On the same build, one after the other:

* ``signoff run signoff/glazing_ddm.toml --release --out build/signoff/release``: 8 minutes,
  status 0, ``SIGNOFF PASS glazing_ddm: 30 passed``.
* ``signoff run signoff/glazing_ddm_lr.toml --release --out build/signoff/release_lr``: 8 minutes
  26 seconds, status 0, ``SIGNOFF PASS glazing_ddm_lr: 30 passed``.
* ``make handoff`` and ``make handoff-readback-fault``: seven READBACK PASS lines; the copy with
  one figure 2 ps off failed with one mismatch. The base's pin table, abstract, slow Liberty view,
  netlist and slow functional SDC are byte for byte those that R32 built at release 3.1's commit.
* ``make handoff LEVEL=glazing_ddm_lr`` and ``make handoff-readback-fault LEVEL=glazing_ddm_lr``:
  seven READBACK PASS lines and the fault caught. The pin table is R35's byte for byte, and its
  groups, names, edges, layers, widths and order equal the base's.

Release 3.1 stays the signed-off base, and LR 1.0 is signed off at ``fcc43e0``.
