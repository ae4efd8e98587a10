R18 Port budgets on the routed wires, and the setup repair margin
=================================================================

Two changes of the layout flow were judged on release 2.0's RTL, each by a flow run to GDS in a
clone of its own and ``signoff run --only slack,clocks,electrical,power,ir`` on the result.

FFT input hold at its cause
---------------------------

The port budgets count from the register nearest the mean clock arrival, which the constraints
pick when they are read. Every stage of the flow read them before its parasitics were known, so
the reference register was chosen on a tree without wires. On the release 1.1 layout that
register arrived 0.10 ns after the routed mean at the fast corner, and the routed hold repair took
the FFT input ports for 0.13 ns where sign-off read 0.039 ns, so it left them short. The flow now
reads the constraints again after each estimate or extraction that a repair or a report uses
(``read_port_budgets`` in ``flow/config.tcl``), so the repairs see the reference and the figures
that sign-off sees. No end that already meets is padded.

The flow's own reading moved the same way. At global route after repair it read hold +0.101 ns
without the change (R16) and +0.015 ns with it, and its hold repair then worked on the ends that
sign-off also finds short:

.. code-block:: text

   GLOBAL_ROUTE wns 0.658 tns 0.0 hold 0.015
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.

The same change also routes again, up to four times, while the router leaves violations other
than the known markers where the FFT pins meet the notch, and stops the flow if any remain.

Setup repair margin
-------------------

Setup repair aims at 0.7 ns (``setup_margin``). We tried 0.45 ns, which keeps 0.086 ns over the
floor of 0.364 ns, since the flow's slack at global route and sign-off's agreed within 0.01 ns.
The power did not move, so the margin stays at 0.7 ns and no setup margin is spent. The worst
setup end is the recovery of the reset synchronizer from ``rst_n``, which repair does not change,
and the rest of the design already met 0.7 ns with few changes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - port budgets read again
     - and setup margin 0.45 ns
   * - ``power_mw``
     - 61.744
     - 61.760
     - 61.850
   * - setup, slow corner (ns)
     - +0.658
     - +0.658
     - +0.656
   * - hold, fast corner (ns)
     - +0.119, ``fft_data[63]``
     - +0.111, an SRAM ``A_DIN``
     - +0.113
   * - worst FFT input hold, fast corner (ns)
     - +0.119
     - +0.125
     - not read
   * - hold buffers (``hold*`` cells, mW)
     - 721, 0.160
     - 743, 0.161
     - 802, 0.156

The hold buffers take 0.16 mW in all. The router's ``rebuffer`` cells take 3.25 mW (5,205 cells);
they were not examined further, since the power stands 23 mW under the goal.

Further flow changes were tried in a separate clone on release 1.2's RTL, with sign-off's power,
IR, timing and layout checks: clock tree leaves of ``sg13g2_buf_2`` aimed at a 0.16 ns slew, the
clock balance after routing at both corners with plain buffers, trunk wires taken off the lower
layers again, and a setup margin of 0.5 ns. Together they read 94.05 mW against 96.27 mW there,
almost all of it in the clock tree (10.21 mW against 12.18 mW). They were not brought into
release 2.0, whose candidate was already built and stands 23 mW under the goal, and they have not
been run with its clock gates. The same runs found that the flow's ``repair_timing`` with power
recovery took back every step.

Runs: clones of ``08c5dae`` with ``0a2c46a`` and ``662ba8f`` applied, the second with
``setup_margin`` at 0.45 ns. The first is the flow of the release 2.0 candidate. DRC, LVS and the
function checks were not run on these layouts.
