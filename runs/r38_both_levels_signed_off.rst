R38 Both levels signed off from a fresh clone: release 3.2 and LR 1.1
=====================================================================

In a fresh clone of ``8df1e24`` with ``build/`` an empty link under ``/var/cache`` and the locked
files beside the clone, on the 15-core machine, ``make signoff`` built both levels' layouts side
by side and then signed off each level in turn with every project check: 65 minutes 46 seconds,
status 0.

Both routed DEFs are R37's byte for byte: the base's ``86067bce269cbea1...`` and the derivative's
``caf2cb0e9b11a3a3...``. ``signoff/pending`` is empty, and the clone had no change after the run
(the IR feed points written from the layouts equal the committed files).

Sign-off
--------

.. code-block:: text

   glazing_ddm
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  slack        39 of 39 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 197 s
   PASS  drc          3 of 3 items passed, 1741 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 30 passed; not applicable: frozen, rebuilt, levels, faults

   glazing_ddm_lr
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 277 s
   PASS  drc          3 of 3 items passed, 1695 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults

(The other checks of each level each read PASS.) Each level's project checks ended with status 0,
fifteen PASS lines a level.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``glazing_ddm`` (release 3.2)
     - ``glazing_ddm_lr`` (LR 1.1)
   * - setup, slow with OCV
     - +0.416 ns (estimator, ``partial_high[19]``)
     - +0.443 ns (estimator, ``partial_low[25]``)
   * - hold, fast
     - +0.100 ns
     - +0.101 ns
   * - workload power
     - 66.142 mW
     - 75.843 mW
   * - cell area
     - 762,355 um^2
     - 774,148 um^2
   * - cells after synthesis (sign-off's count)
     - 41,781
     - 41,697
   * - mutants
     - 26 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 99.27%, 98.65%
     - 99.37%, 98.87%
   * - IR drop, VDD and VSS
     - 0.09%, 0.10%
     - 0.08%, 0.08%
   * - clk - axi_aclk, clock check late, slow and fast
     - +0.095 ns, +0.071 ns
     - +0.085 ns, +0.063 ns

The mutant survivors are release 3.1's five on the base and LR 1.0's one on the derivative; the
derivative's bench here has the two new tests of ``d5aab2a``.

Release run, hand-off and CI
----------------------------

On the same build:

* ``signoff run signoff/glazing_ddm.toml --release``: SIGNOFF PASS (30 passed), 14.6 minutes
  beside the derivative's sign-off.
* ``signoff run signoff/glazing_ddm_lr.toml --release``: SIGNOFF PASS (30 passed), 16.4 minutes.
  The first try of this run, on R38's build, was cut off when the machine was shut down. It was
  run again in the same clone after ``make layout-level LEVEL=glazing_ddm_lr`` had rebuilt the
  derivative's layout from ``8df1e24`` in 3.7 minutes, with the routed DEF R38's byte for byte
  (``caf2cb0e9b11a3a3...``).
* ``make handoff`` and ``make handoff-readback-fault``: 5.0 minutes, status 0, seven READBACK PASS
  lines; the copy with one figure 2 ps off failed its read-back with one mismatch, as it must.
* ``make handoff LEVEL=glazing_ddm_lr`` and its fault target: 3.6 minutes, status 0, seven
  READBACK PASS lines, and the 2 ps fault caught in the same way.

``.ci/run`` from a fresh clone of ``8df1e24`` with an empty ``HOME``, beside this run: 4 minutes
26 seconds, status 0, both levels.

Releases 3.1 and LR 1.0
-----------------------

``make release RELEASE=lr1.0`` checked ``fcc43e0`` out under ``build/releases/lr1.0`` and ran its
own ``make signoff``. Both routed DEFs are release 3.1's and LR 1.0's byte for byte
(``60dad56f6ab261e0...``, ``b1853e34853a5f36...``). The base's part gave SIGNOFF PASS (29
passed; the lock not applicable in the worktree) and its project checks ended with status 0. The
derivative's part was cut off with the machine; it was run again on its own (``make release
RELEASE=lr1.0 RELEASE_GOALS='signoff LEVEL=glazing_ddm_lr'``, 42.5 minutes): SIGNOFF PASS
glazing_ddm_lr (29 passed, the lock not applicable) and project checks with status 0. The DEFs'
PINS sections of release 3.1 and 3.2, and of LR 1.0 and LR 1.1, are equal, so no pin moved.

Rebuild after the machine's restart
-----------------------------------

The machine was shut down before the derivative's release run and the derivative's part of
``make release RELEASE=lr1.0`` had finished, and ``build/`` went with it. In the same clone, with
``build/`` an empty link again, the runs above that were cut off were made again, and then the
whole of R38 once more, so that the integration notes' figures could be read from the files:

* ``make signoff``: 78.0 minutes beside the other runs, status 0, SIGNOFF PASS at both levels (30
  passed each) and fifteen project checks passed a level. Both routed DEFs are R38's byte for
  byte, every figure above is the same, and the clone had no change after the run.
* ``make handoff`` and ``make handoff-readback-fault`` for each level: 4.8 and 4.7 minutes,
  status 0, seven READBACK PASS lines each, and the 2 ps fault caught at each.
* The layout pictures that the flow draws are the committed ``doc/layout.png`` and
  ``doc/layout_lr.png`` byte for byte.
* The power grids (the DEFs' SPECIALNETS sections) of release 3.2 and LR 1.1 equal those of
  release 3.1 and LR 1.0, and 433 and 379 of the 585 spare and tie cells stand
  at most 12.58 um and 74.88 um from their earlier places (the rebuilt DEFs of ``fcc43e0``).

Not run here: ``make release RELEASE=3.2`` in a worktree, which would repeat this run at the same
commit.
