R33 Derivative: SRAM lead, write window and the first trial layouts
===================================================================

The derivative's 512x64 SRAMs read 1.265 ns slower than the base's, so the SRAM lead had to be
set before the outline was frozen, and the write paths timed at that lead to see whether the
window stays open. All trials ran the derivative's netlist of ``fd0c18d`` through the level's
flow at six threads; only the sign-off checks named below were run on them, with configurations
that point at the trial's build.

Lead
----

The lead was taken from sign-off's read of the base (+1.02 ns at a routed lead of 1.11 ns, R24
and R25), not from the specification's hand table: about 1.75 ns routed, about 1.6 ns at the tree
stage. A branch of 0.75 ns plus 1.6 ns is longer than the register tree, so the tree stage now
puts delay cells beside the ``clk`` pin ahead of every load but the SRAM branch.

.. list-table::
   :header-rows: 1

   * - Class at slow with OCV
     - Tree stage, lead 1.586 ns
     - Sign-off, routed, lead 1.68 ns
   * - SRAM read, chirp store
     - +0.411 ns
     - +0.528 ns
   * - SRAM read, packer
     - +0.668 ns
     - not read apart
   * - SRAM write, band combiner to buffer SRAMs
     - +0.953 ns
     - +0.747 ns
   * - SRAM write, chirp store control
     - +1.571 ns
     - not read apart

The hand estimate put the write class at about 0 ns. Measured, it kept +0.75 to +1.03 ns over
the trials, so the window is open and the write side keeps no extra register stage. That stage
was prepared as a patch and checked outside the repository (base netlist unchanged, derivative
bench, mutants 29 of 30, cube words equal cycle for cycle with and without backpressure, no drain
read in the cycle of the last TX1 write), and was not applied.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - T1
     - the base's route settings (TopMetal1 adjustment 0.1, placer buffers taken out after routing)
     - route stopped after four calls with 1,213 violations, most on TopMetal1 at the SRAM edges;
       1,185 placer buffers removed and 529 slew buffers put back
   * - T2
     - TopMetal1 adjustment 0.3, buffers taken out
     - 518 violations
   * - T3
     - TopMetal1 0.3, placer buffers kept
     - clean; sign-off setup +0.414 ns, hold +0.0999 ns
   * - T4
     - TopMetal1 0.1, buffers kept
     - three more route calls (1, 340 and 498 violations)

Only TopMetal1 crosses the SRAM rows upright, and the rows are 72.56 um taller, so the level
keeps the placer's buffers and reserves TopMetal1 at 0.3. T3's ``axi_aclk`` arrived 0.16 ns after
``clk`` on the routed wires; the balance stage now puts its cell ahead of the ``clk`` register
root where ``axi_aclk`` is the later one (gap then -0.029 ns). The base has ``clk`` later and does
not move.

The base's routed DEF after these changes is still release 3.1's (sha256 ``60dad56f6ab261e0...``),
checked three times over the edits.
