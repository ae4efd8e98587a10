R16 First routed layout of release 2.0
======================================

Release 2.0 changes the chirp store's slot map, so that each SRAM is written in one chirp of four
instead of two, and adds 17 clock gates on the register banks that load every cycle but are
used only in chirp 3 (the power plan in the specification, from the breakdown of R15). This run
took that RTL through the unchanged layout flow and judged it with sign-off's power, IR and timing
checks, before any change of the flow.

Runs, in ``/work/main`` with ``build/`` a link under ``/var/cache``:

* ``make finish`` with the RTL of ``afd008d``, except that the packer's FIFO was still declared as
  an unpacked array. The packed declaration followed the first mutant run (below). It changes no
  logic, and the candidate layout of release 2.0 is built again from the committed RTL.
* ``signoff run --only power,ir`` (``build/signoff/p1``), ``--only slack,clocks,electrical``
  (``t1``), and ``--only size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,routing,
  antenna,corners,parasitics,sdc,constrained,exceptions`` (``f1``), each into its own folder.
* ``make power-breakdown POWER_RUN=build/signoff/p1`` and ``make -k checks`` on the layout.
* ``signoff run --only lock,design,bench,mutants,coverage`` twice on the RTL.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Release 1.2 (R14)
     - R16
   * - ``power_mw``
     - 96.97
     - 61.74
   * - SRAMs
     - 42.40
     - 31.40
   * - clock network
     - 12.74
     - 6.79
   * - flip-flops
     - 30.87
     - 15.94
   * - other cells
     - 10.95
     - 7.61
   * - leakage
     - 0.012
     - 0.012

The six chirp-store SRAMs lost about 11 mW, as the plan expected from 256 fewer writes a group
each. The flops lost half their power: the packer FIFO fell from 4.97 to 1.80 mW, the chirp-store
read registers from 2.45 to 1.14 mW, and each band register of the combiner from about 1.5 to
0.4 mW. Of the 1,030 clock tree cells, 783 hang below the 20 gates and take 2.31 mW, where R15
found 191 cells and 0.27 mW below the three gates of release 1.2. The largest bank left is the
FIFO (1,024 flops at 1.8 uW each, all behind their gates), then the ingress word register
(1.36 mW), which is a port register and stays ungated.

.. code-block:: text

   drop/VDD 0.12683 % (at most 3), 1.52 mV at clkbuf_leaf_0_clk (810.96, 431.427)
   drop/VSS 0.07925 % (at most 3), 0.951 mV at clkbuf_leaf_0_clk (810.96, 434.31)
   figures: power_mw=61.744

All savings went into one layout, so each is judged by the parts of the breakdown that it
touches (``make power-breakdown`` on R14's run for release 1.2, the R15 record, and on ``p1``):

.. list-table::
   :header-rows: 1

   * - Saving
     - What it touches
     - Release 1.2 (mW)
     - R16 (mW)
   * - chirp-store slot map
     - six chirp-store SRAMs
     - 35.22
     - 25.07
   * - read and delay gates
     - chirp-store flops
     - 5.09
     - 2.19
   * - combiner gates
     - band combiner, every kind
     - 12.15
     - 4.43
   * - FIFO entry, skid and buffer read gates
     - output packer flops
     - 7.85
     - 3.98
   * - correlator gates
     - leak correlator, every kind
     - 9.13
     - 5.27
   * - all gates together
     - clock tree cells of the whole block
     - 12.73
     - 6.73

Every saving moved its part, so all are kept. The two TX1 buffer SRAMs, which the plan left as
they were, read 6.33 mW against 7.18 mW. Their data pins take the rounded TX1 band, which now
holds outside chirp 3; the pin figures were not split out to confirm that this is the cause. The ingress, which was not changed, reads 3.03 mW against 2.78 mW.

Timing and the other checks
---------------------------

Setup is +0.658 ns at the slow corner in mode func (release 1.2: +0.657 ns), and hold +0.119 ns at
the fast corner (+0.039 ns), both on ``fft_data[63]`` into ``u_ingress.word_data[63]``. The port
registers of ``clk`` lie within 0.118 ns of the mean arrival at the slow corner and 0.076 ns at
the fast one. Every other group of ``f1`` passed, gate-level simulation of all twelve runs on both
netlists and equivalence among them. The hold gain came with the new clock tree and was not aimed
at; the FFT port budgets are treated at their cause in a later run.

Mutants: the first run found 22 of 30 (below the bar of 26). Each packer FIFO entry now has its
own gated clock, and the RTL's unpacked FIFO array became a memory with eight write clocks, which
the mutant prover cannot model (``Cannot find the model for subcircuit $mem_v2``), so no survivor
could be proved equivalent or set aside. With the FIFO declared as a packed array the second run
caught 26 of 30 and 19 of 20, with release 1.2's survivors.

Project checks: manufacturability (routed and after the power grid), the outline, the clocks,
current density, the scan shift through all eight chains, the four-state check and the final
utilization passed. The utilization at the floorplan failed:

.. code-block:: text

   utilization  FAIL  48.83 % over the L at the floorplan (1433650 um2 of cells and macros, L core 2936036 um2)
       48.83 % outside 49.0 to 51.0 %

Synthesis gives 40,286 cells where release 1.2's RTL gave 43,812. Most of the difference is the
write selection of the packer FIFO, which the entry gates replace (841 AOI22 cells and 1,143
inverters fewer). The outline
is locked, so the starting utilization falls below its plan of 50% with the smaller netlist. It is
listed in ``signoff/pending``.
