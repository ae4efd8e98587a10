R29 Release 3.1, first clean sign-off: record failed
=====================================================

``make signoff`` ran from a fresh clone of ``76f97d3`` with ``build/`` empty and the locked files
beside the clone (4,226 s, status 2). Every check passed but ``record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3607 s
   PASS  goals        10 of 10 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_recovery_mw
   SIGNOFF FAIL glazing_ddm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The ``--record`` run on the candidate had named the checks whose figures it wanted and left out
``goals``, which computes ``power_recovery_mw``, the figure name of release 3.1's power goal. The
file therefore lacked that figure, and the record check failed on it, as it did in the release
run on the same build (1,000 s, failed ``record`` alone). A second ``--record`` run that includes
``goals`` on the same layout added the figure (``557c488``), and R30 ran the whole sign-off again
from that commit.

All thirteen project checks passed on this build, and its routed DEF is the candidate's byte for
byte. The picture of its placed layout (``make picture``) and ``make handoff`` were made on it
before R30 finished; R30 gives the figures.
