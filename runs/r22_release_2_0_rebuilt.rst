R22 Release 2.0 rebuilt from its own commit
===========================================

The main line now builds release 2.1, whose outline and flow differ from release 2.0's.
``make release RELEASE=2.0`` checks release 2.0's commit (``d76ace3``) out as a git worktree under
``build/releases/2.0`` and runs that commit's own ``make signoff`` there. This run did that once,
beside the closure runs of release 2.1 (R20, R21).

Run: ``make release RELEASE=2.0`` in ``/work/main`` at ``18a8e67``, with ``build/`` a link under
``/var/cache`` and the worktree's own ``build/`` empty. The worktree was at ``d76ace3`` with no
changes. It started at 19:41 and ended at 21:16 with status 0. DRC took 81 minutes of it, on a
machine shared with the trial layouts and their sign-off runs.

The worktree has no locked files beside it, so the sign-off run read the lock check as not
applicable:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4845 s
   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Results
-------

* The routed DEF is byte for byte R19's (sha256 ``a6dd91315e175042...``).
* Every sign-off figure equals R19's: power 61.76 mW, setup +0.65804 ns, hold +0.11084 ns,
  40,276 synthesized cells, 773,234 um^2 of cells on the 2,688.00 x 1,344.00 um die.
* Eleven project checks ended in PASS and the two utilization checks in OPEN on the row
  ``utilization_start`` of that commit's ``signoff/pending`` (48.83% at the floorplan), as in R19.

Compared with R19 the sign-off run passed 29 checks instead of 30, the difference being the lock
check alone. The release run (``signoff run --release``) and the hand-off views were not built in
this run; ``RELEASE_GOALS='signoff handoff'`` adds the views.
