R26 Release 2.1 rebuilt from its own commit
===========================================

The main line now builds release 3.0, whose clocks and flow differ from release 2.1's.
``make release RELEASE=2.1`` checks release 2.1's commit (``56784d1``) out as a git worktree under
``build/releases/2.1`` and runs that commit's own ``make signoff`` there. This run did that once,
beside the closure runs of release 3.0 (R23, R24, R25).

Run: ``make release RELEASE=2.1`` in ``/work/main`` at ``0de1c67``, with ``build/`` a link under
``/var/cache`` and the worktree's own ``build/`` empty. The worktree was at ``56784d1`` with no
changes. It started at 23:41 and ended at 00:51 with status 0. DRC took 60 minutes of it, on a
machine shared with the baseline, the trials and their sign-off runs.

The worktree has no locked files beside it, so the sign-off run read the lock check as not
applicable:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3620 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Results
-------

* The routed DEF is byte for byte R21's (sha256 ``51a07da49a262a6d...``).
* Every sign-off figure equals R21's: power 61.873 mW, setup +0.66121 ns, 40,276 synthesized
  cells, 766,268 um^2 of cells on the 2,654.40 x 1,327.20 um die, hold +0.11429 ns.
* All thirteen project checks ended in PASS, as in R21 (utilization 52.76% after routing, 1,654
  tie cells with a single pin, 0 wrong bits in the scan shift, 0 unknown outputs).

Compared with R21 the sign-off run passed 29 checks instead of 30, the difference being the lock
check alone. The release run (``signoff run --release``) and the hand-off views were not built in
this run; ``RELEASE_GOALS='signoff handoff'`` adds the views.
