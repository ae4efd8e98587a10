R32 Release 3.1 rebuilt at its commit, and the base's netlist after the BINS parameter
=====================================================================================

The long-range derivative is built from the base's RTL and flow, so the base has to be shown
unmoved before and after the RTL takes the ``BINS`` parameter. R32 rebuilds release 3.1 at its own
commit and compares the base's netlist of the new RTL with it.

Runs
----

* ``make release RELEASE=3.1 RELEASE_GOALS='signoff handoff'`` at ``73a8217`` (the make target
  added there), which checks ``557c488`` out as a worktree under ``build/releases/3.1`` and runs
  that commit's own ``make signoff`` and ``make handoff`` with a build folder of its own. Started
  before any RTL change and run beside the first runs of the derivative: 39 minutes on the
  15-core machine, status 0, DRC with the kit's extra rules 1,594 s.
* ``signoff run signoff/glazing_ddm.toml --only lock,design,bench,mutants,coverage`` on the
  unchanged RTL (``10703ce``), to fix the base's mutant draw before the RTL change.
* On the RTL of ``fd0c18d`` (``BINS`` added): ``make synth`` into a folder of its own, the
  locked testbench (``--only design,bench``), ``--only mutants``, and ``make check-loop``.

Release 3.1 at its commit
-------------------------

The routed DEF is byte for byte R30's and R31's (sha256 ``60dad56f6ab261e0...``), and the
synthesized netlist has sha256 ``d2d3f1a14e2b641f...``.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 202 s
   PASS  power        4 of 4 items passed, 219 s
   PASS  ir           2 of 2 items passed, 326 s
   PASS  lvs          10 of 10 items passed, 408 s
   PASS  drc          3 of 3 items passed, 1594 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

(The other twenty checks each read PASS. The lock check does not apply in the worktree, which
has no locked files beside it.) The figures are R30's: setup +0.464 ns, hold +0.102 ns, 66.554 mW,
764,321 um^2 of cells. Every project check passed, and the hand-off read every view back
(seven READBACK PASS lines).

The base after the BINS parameter
---------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.1 (``557c488``)
     - ``BINS`` = 256 at ``fd0c18d``
   * - synthesized netlist, sha256
     - ``d2d3f1a14e2b641f...``
     - the same (``cmp`` silent), and ``registers.tsv`` equal
   * - locked testbench
     - 16 of 16
     - 16 of 16, group 1,024 cycles, trim latency 25
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - trim loop bench
     - PASS
     - PASS, every gain

The netlist is release 3.1's, so the base is not laid out again and release 3.1 stays the
signed-off base. Seven expressions changed in the RTL (the last-bin compares in the ingress and
the packer, the three P_MIN resets, and the ID). One new mutant entered the draw, from the
ingress's last-bin compare (stuck at 0), and the locked testbench caught it. The mutant it
replaced had also been caught. The four survivors of the draw over all modules are the same as
before the change.
