R17 Release 1.2 rebuilt from its own commit
===========================================

Release 1.2 can no longer be built from the main line, whose RTL and bench now carry its change.
``make release RELEASE=1.2`` checks release 1.2's commit out as a git worktree under
``build/releases/1.2`` and runs that commit's own ``make signoff`` there. This run did that once,
from ``2e164e0`` of the main line, while the release 2.0 runs went on beside it.

Run: ``make release RELEASE=1.2`` in ``/work/main`` at ``2e164e0``, with ``build/`` a link under
``/var/cache`` and the worktree's own ``build/`` empty. The worktree was at ``a4abbce`` with no
changes. It started at 15:35 and ended at 18:35 with status 0, sharing the machine with the
release 2.0 layout and sign-off runs.

The worktree has no locked files beside it, so each sign-off run read the lock check as not
applicable:

.. code-block:: text

   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS glazing_ddm_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Results
-------

* Release 1.1's routed DEF is byte for byte R14's (sha256 ``3ff12e75f1b71465...``), and so is the
  ECO layout of release 1.2 (``9dc23980f6e43eeb...``).
* Every sign-off figure equals R14's: power 96.965 mW, setup +0.65697 ns, hold +0.039272 ns,
  44,127 and 43,812 synthesized cells, and the constraint counts.
* The ECO's equivalence proofs, frozen table, goals and record passed. Every project check of
  both layouts ended in PASS, and the log holds no FAIL line.

Compared with R14 the two sign-off runs passed 29 and 30 checks instead of 30 and 31, the
difference being the lock check alone. The release run (``signoff run --release``) and the hand-off
views were not built in this run; ``RELEASE_GOALS='signoff handoff'`` adds the views.
