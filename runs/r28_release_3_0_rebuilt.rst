R28 Release 3.0 rebuilt from its own commit
===========================================

The main line now builds release 3.1, whose layout flow differs from release 3.0's.
``make release RELEASE=3.0`` checks release 3.0's commit (``a72bcfb``) out as a git worktree under
``build/releases/3.0`` and runs that commit's own ``make signoff`` there. This run did that once,
beside the first trials of release 3.1 (R27).

Run: ``make release RELEASE=3.0`` in ``/work/main`` at ``106ba7c``, with ``build/`` a link under
``/var/cache`` and the worktree's own ``build/`` empty. The worktree was at ``a72bcfb`` with no
changes. It started at 03:03 and ended at 04:47 with status 0. DRC took 96 minutes of it, on a
machine shared with up to five trial flows and their sign-off runs.

The worktree has no locked files beside it, so the sign-off run read the lock check as not
applicable:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 5766 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Results
-------

* The routed DEF is byte for byte R25's (sha256 ``43fee3fcc1b12155...``).
* Every sign-off figure equals R25's: power 68.386 mW, setup +0.57845 ns, hold +0.12007 ns,
  41,238 synthesized cells, 784,167 um^2 of cells on the 2,654.40 x 1,327.20 um die.
* All thirteen project checks ended in PASS, as in R25.

Compared with R25 the sign-off run passed 29 checks instead of 30, the difference being the lock
check alone. The release run (``signoff run --release``) and the hand-off views were not built in
this run; ``RELEASE_GOALS='signoff handoff'`` adds the views.
