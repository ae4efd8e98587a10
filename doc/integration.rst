=================
Integration notes
=================

``glazing_ddm`` is placed once on the chip, between the range FFT and the radar-cube memory. These
notes give what the chip must provide and what it receives. Figures are release 3.2's, from R38,
the whole sign-off run of both levels from a fresh clone with their project checks and hand-off
views (``runs/``), unless a section names another release. Releases 3.0 to 3.2 run ``clk`` at
150 MHz (6.6667 ns) and ``axi_aclk`` at 75 MHz; release 2.1 and earlier run them at 137.5 MHz and
68.75 MHz.

Clocks
======

``axi_aclk`` must be ``clk`` divided by two, with its rising edges aligned with rising edges of
``clk`` at the block's pins. The block's constraints time the two as related clocks, and the
crossings between them rely on it.

Inside the block both trees are matched, so the chip aligns the edges at the pins and adds no
offset of its own. The insertion delays from the pins to the registers are:

.. list-table:: Insertion delay, ns (mean register arrival, late; min to max in brackets)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk``, 5,526 flops
     - 1.825 (1.685 to 2.069)
     - 0.795 (0.713 to 0.939)
   * - ``clk``, 8 SRAM clock pins
     - 0.807 (0.781 to 0.834)
     - 0.343 (0.313 to 0.362)
   * - ``axi_aclk``, 169 flops
     - 1.730 (1.725 to 1.736)
     - 0.725 (0.719 to 0.732)

These are the clock check's figures on the flow's extracted wires, with sign-off's capacitance for
each corner and the 5% derates. Without the derate, the mean arrivals over the flops (the mean of
the check's late and early figures) are 1.715 ns (``clk``) and 1.635 ns (``axi_aclk``) at slow and
0.743 ns and 0.682 ns at fast, so the two clocks are 0.080 ns and 0.060 ns apart (the
specification allows 0.1 ns; the clock check reads 0.095 ns and 0.071 ns late). The SRAMs are
clocked on an early branch on purpose, about 1.02 ns ahead of the flops' mean at slow on the
routed wires (0.96 ns on the tree stage's estimate). Of the ``clk`` flops, those behind the 20
clock gates hang on the gates' branches, which the tree builder balances with the rest.

Port budgets count from each clock's mean arrival over its flops, as sign-off measures it.
Sign-off's means are 1.717 ns (slow) and 0.744 ns (fast) for ``clk``, 1.636 ns and 0.683 ns for
``axi_aclk``. The Liberty views below carry these delays in their arcs, so the chip needs no
latency of its own for the block.

Resets, test and scan
=====================

* ``rst_n`` and ``axi_aresetn`` are active low and may be asserted asynchronously and
  independently. Each is released inside the block through its own synchronizer. The constraints
  hold each reset wire to 1 ns past its input delay (3.3 ns and 5.8 ns from the clock edge at the
  pin).
* The AXI readys (AWREADY, WREADY, ARREADY) are low from the moment either reset falls, so the
  AXI master completes no handshake while ``rst_n`` or ``axi_aresetn`` is low. The interface
  gives the ``axi_aclk`` edges at which they rise again after a release.
* ``test_mode`` = 1 passes both reset pins straight to the flops, and ``scan_en`` = 1 opens every
  clock gate and disables every SRAM. Both must be 0 in functional operation.
* In test both clock pins must get the same shift clock (20 ns, 50 MHz). Chain 7 holds the
  ``axi_aclk`` flops and would get half the pulses if ``axi_aclk`` stayed divided.
* There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains 0 to 6 hold 789 or 790
  ``clk`` flops each and chain 7 the 169 ``axi_aclk`` flops, the spare flops included. No chain
  crosses a clock domain, and none ends on a synchronizer's first stage or a spare flop. The scan
  chain table gives each chain's first and last flop.

Placement and power
===================

* The outline is an L, 2,654.40 x 1,327.20 um, less the upper-right notch of 884.80 x 663.60 um
  from (1,769.60, 663.60) um, which belongs to the range FFT. The DEF's die, the abstract and the
  GDS outline give this L exactly.
* Every shape of the block, on every layer, stays at least 0.90 um inside the notch's two inner
  edges, the FFT pins excepted. This is half of the widest spacing that applies across the edge
  (NWell to NWell of another net, 1.80 um), so an FFT that keeps 0.90 um on its side abuts with no
  spacing error. The rows there end at x = 1,768.32 um and below y = 661.50 um, and the cells'
  wells stop at least 0.40 um short of the keep-out.
* The FFT pins are 2.0 um long and end exactly on the edges: ``fft_data[63:0]``, ``fft_valid``
  and ``fft_first`` on Metal3 at x = 1,769.60 um, ``fft_data[127:64]``, ``fft_last`` and
  ``fft_ready`` on Metal2 at y = 663.60 um. Inside the keep-out only each pin's own wire comes
  near it.
* The block's origin must lie on a multiple of 1.68 um in y. Every fourth Metal5 track, at
  y = 1.68 m um from the block's lower edge (m an integer), is reserved across the block for the
  chip's front-end control and calibration nets, and the block draws nothing within 0.31 um of
  those lines. The abstract LEF leaves them open.
* The block draws nothing on TopMetal2. Its power pins are vertical TopMetal1 straps, 3.0 um wide,
  ``VDD`` and ``VSS`` alternating 37.8 um apart (``VDD`` at x = 23.68 + 75.6 k um). The chip's horizontal TopMetal2 straps, at
  75.6 um pitch from the block's origin with ``VSS`` half a pitch above ``VDD``, cross and feed
  them.
* The FFT pins sit on the notch's two inner edges near its inner corner, the cube pins on the left
  edge, and the AXI, trim, clock, reset and scan pins on the bottom edge. The pin order gives each
  pin's edge, layer, position and width.

The specification allows 3% of static IR drop per rail, shared between the block and the chip
above it. The block's own drop at 150 MHz, fed at the TopMetal2 crossings, is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop
     - Left to the chip's grid
   * - ``VDD``
     - 1.07 mV (0.090%)
     - 2.910% (34.9 mV)
   * - ``VSS``
     - 1.18 mV (0.099%)
     - 2.901% (34.8 mV)

Spare cells
===========

The base layers carry 450 spare cells for metal-only changes, in 45 clusters on a grid over the
logic rows, with 135 tie cells that hold their inputs. Each cluster has two scan flops
(``sg13g2_sdfrbp_1``), two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, and one
each of ``sg13g2_mux2_1`` and ``sg13g2_buf_2``. 86 spare flops hang on the ``clk`` tree and 4 on the
``axi_aclk`` tree, and every spare flop is stitched into a scan chain, so a change that uses one
changes neither a tree nor a chain. Every register of the estimator, the register file and the
AXI slave has a cluster within 245.2 um (300 um allowed). The spares drive nothing and are no
part of the function. ``glazing_ddm_spares.tsv`` lists each by name, master and position.

Sequencer
=========

* A transmitter on band k advances its phase by k x 90 degrees a chirp (code j^(kn)). Coding a band
  as (-j)^(kn) would move it to band 4 - k.
* A positive trim step reduces the transmitter's phase advance per chirp by 2 pi / 4096, modulo
  4096 steps.
* ``trim_valid`` comes 25 ``clk`` periods after the group's last bin is taken (at most 27). In
  releases 1.0 and 1.1 it is high for one ``clk`` cycle, so a sequencer that samples it on
  ``axi_aclk`` misses it in about half the streams; such a sequencer needs release 1.2, whose
  pulse is two cycles wide (the interface's sampling rule). The trims change only at the pulse's
  first edge and hold between updates.
* The sequencer must take every sample at which ``trim_valid`` is high as an update. It latches
  ``trim_tx0`` and ``trim_tx1`` at that sample, with no edge detection, and applies them from the
  group after the one in which it latched them. The loop's gain and stability are derived for
  exactly this delay.
* A sequencer on ``axi_aclk`` can find ``trim_valid`` high at two samples in a row, each with
  trims of its own. This happens when a TRIM write meets the load that the fall of
  ``STATUS.RUNNING`` applies, because the write then gets its own pulse after a single low cycle.
  Between any other two updates it samples ``trim_valid`` low at least once.

Long-range derivative (LR 1.1)
==============================

``glazing_ddm_lr`` is the lane for the long-range corner radar, whose range FFT gives 512 bins a
chirp. It is a block of its own beside ``glazing_ddm``, built from the same RTL with 512 bins, and
everything above holds for it except what is given here. Its figures are LR 1.1's, from R38 and
its project checks, unless a line names another run.

* Ports, pin names, widths, groups, edges, layers, widths of the pin shapes and the pin order are
  the base's. The hand-off's pin table differs from release 3.2's only in the positions, which
  scale with the die.
* Clocks, resets, modes, scan and the port budgets in nanoseconds are the base's: ``clk`` at
  6.6667 ns, ``axi_aclk`` at 13.3334 ns, scan shift at 20 ns on both, eight chains (790 or 791
  ``clk`` flops in chains 0 to 6, 169 ``axi_aclk`` flops in chain 7).
* A group is four chirps of 512 bins, 2,048 cycles with ``cube_ready`` high, and gives 1,024 cube
  words: TX0 bins 0 to 511, then TX1 bins 0 to 511, with ``cube_last`` on the last. The TX1 drain
  of a group runs during chirps 0 to 2 of the next. The trim latency is 25 edges in every group.
* The ID register reads 0x474C5A82 (the base: 0x474C5A02).
* P_MIN resets to 0x00000200. It is compared with the power summed over the group's bins, so a
  value written for the base must be doubled here for the same mean power per bin.

The outline is an L of 3,050.88 x 1,525.44 um less the FFT's notch of 1,016.96 x 762.72 um from
(2,033.92, 762.72) um. The keep-out inside the notch's edges (0.90 um), the FFT pins on those
edges, the reserved Metal5 tracks every 1.68 um, the absence of TopMetal2 and the power straps
(TopMetal1, 3.0 um, ``VDD`` at x = 23.68 + 75.6 k um, ``VSS`` 37.8 um beside) follow the base's
rules on this die. The FFT pins stand on Metal3 at x = 2,033.92 um and on Metal2 at
y = 762.72 um; the cube pins on the left edge and the AXI, trim, clock, reset and scan pins on the
bottom edge.

The SRAM clocks lead the flops by 1.6 ns at the tree stage (1.67 ns on the routed wires at slow),
because the 512x64 reads 1.265 ns slower than the base's SRAM. The register tree is delayed at its
root to make that room, so the insertion delay is about 0.7 ns longer than the base's:

.. list-table:: Insertion delay, ns (mean register arrival, late; min to max in brackets)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
   * - ``clk``, 5,534 flops
     - 2.521 (2.393 to 2.653)
     - 1.089 (1.026 to 1.156)
   * - ``clk``, 8 SRAM clock pins
     - 0.853 (0.800 to 0.881)
     - 0.380 (0.331 to 0.409)
   * - ``axi_aclk``, 169 flops
     - 2.436 (2.430 to 2.441)
     - 1.026 (1.019 to 1.030)

These are the clock check's figures with the 5% derates. Sign-off's means over the flops, from
which the port budgets count, are 2.373 ns (``clk``) and 2.307 ns (``axi_aclk``) at slow and
1.020 ns and 0.968 ns at fast. The Liberty views carry these delays in their arcs.
The first clock-to-output entry of ``cube_valid`` reads 3.751, 2.312 and 1.506 ns at slow,
typical and fast (release 3.2: 2.888, 1.776 and 1.146 ns).

Power and supply figures, from sign-off's power and IR checks on the workload at the typical
corner (1.2 V, 25 C), at 150 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - LR 1.1 (R38)
     - Release 3.2 (R38)
   * - workload power
     - 75.84 mW
     - 66.14 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 63.2 mA
     - 55.1 mA
   * - SRAMs
     - 43.01 mW
     - 34.25 mW
   * - clock network
     - 6.61 mW
     - 6.23 mW
   * - static drop, ``VDD``
     - 0.91 mV (0.076%)
     - 1.07 mV (0.090%)
   * - static drop, ``VSS``
     - 0.98 mV (0.082%)
     - 1.18 mV (0.099%)
   * - worst grid current density
     - 14.6% of the kit's limit
     - 13.7% of the kit's limit

The block leaves 2.924% (35.1 mV) of the 3% on ``VDD`` and 2.918% (35.0 mV) on ``VSS`` to the
chip's grid. The 450 spare cells and 135 tie cells stand in 45 clusters as in the base, and the
spare table gives each position. ``make handoff LEVEL=glazing_ddm_lr`` writes the derivative's
views, named ``glazing_ddm_lr``, into ``build/lr/handoff`` and reads them back as the base's.

Release 3.2 and LR 1.1
======================

Release 3.2 and LR 1.1 are all-layer revisions of release 3.1 and LR 1.0. Their RTL mends two
faults that both earlier products share, and both levels were laid out anew from it. For the
chip:

* The AXI master sees AWREADY, WREADY and ARREADY low from the fall of ``rst_n``, so no AXI
  handshake completes while ``rst_n`` is low. In release 3.1 and LR 1.0 they fell only at the
  third ``axi_aclk`` edge after it. They still rise no earlier than the fifth ``axi_aclk`` edge
  after the release.
* An immediate trim load waits while a ``trim_valid`` pulse is in progress, so the trims no longer
  change inside a pulse. A TRIM write that meets the load applied by the fall of
  ``STATUS.RUNNING`` gets its own two-cycle pulse after a single low cycle, and a sequencer on
  ``axi_aclk`` can then find ``trim_valid`` high at two samples in a row, each with its own trims.
  A sequencer that takes every sample with ``trim_valid`` high as an update, as the Sequencer
  section asks, needs no change. One that latches only where ``trim_valid`` rises loses the
  second update.
* The function otherwise, every cycle count, the register map, the IDs (0x474C5A02 and
  0x474C5A82), the clocks and the port budgets in nanoseconds are those of release 3.1 and LR 1.0.
* The outlines, the notches, the pin names, edges, layers, widths, positions and the pin order are
  unchanged. The routed DEF's pins and power grid equal those of release 3.1 and LR 1.0 exactly,
  so the chip's floorplan and its TopMetal2 straps stay as they are.
* Every mask changes. The netlist, the placement, the clock trees, the repairs and all routing
  are new, so a metal-only change drawn for release 3.1 or LR 1.0 does not apply. The 450 spare cells and their 135 tie cells keep their names, masters
  and clusters. In release 3.2, 433 of the 585 stand up to 12.58 um from release 3.1's places,
  and in LR 1.1, 379 stand up to 74.88 um from LR 1.0's. The spare tables give each position. The
  scan chains keep their lengths and clock domains, while their order changes.
* The timing views change with the trees. Sign-off's mean ``clk`` arrival over the flops is
  1.717 ns at slow in release 3.2 (release 3.1: 1.737 ns) and 2.373 ns in LR 1.1 (LR 1.0:
  2.353 ns). The port delays' references and arrivals move with it, and the Liberty views carry
  the new arcs.

The main figures at 150 MHz are below. Power and drop come from sign-off's power and IR checks on
the workload at the typical corner (1.2 V, 25 C), the insertion delay (mean ``clk`` flop arrival,
late, slow corner) from the clock check, and the slacks from sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (R38)
     - Release 3.1 (R30)
     - LR 1.1 (R38)
     - LR 1.0 (R35)
   * - workload power
     - 66.14 mW
     - 66.55 mW
     - 75.84 mW
     - 76.62 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 55.1 mA
     - 55.5 mA
     - 63.2 mA
     - 63.9 mA
   * - SRAMs
     - 34.25 mW
     - 34.25 mW
     - 43.01 mW
     - 43.01 mW
   * - clock network
     - 6.23 mW
     - 6.45 mW
     - 6.61 mW
     - 6.94 mW
   * - static drop, ``VDD``
     - 1.07 mV (0.090%)
     - 0.81 mV (0.067%)
     - 0.91 mV (0.076%)
     - 2.30 mV (0.191%)
   * - static drop, ``VSS``
     - 1.18 mV (0.099%)
     - 0.98 mV (0.082%)
     - 0.98 mV (0.082%)
     - 1.38 mV (0.115%)
   * - worst grid current density
     - 13.7% of the kit's limit
     - 10.8%
     - 14.6%
     - 20.2%
   * - ``clk`` insertion delay
     - 1.825 ns
     - 1.848 ns
     - 2.521 ns
     - 2.500 ns
   * - setup, slow with OCV
     - +0.416 ns
     - +0.464 ns
     - +0.443 ns
     - +0.387 ns
   * - hold, fast
     - +0.100 ns
     - +0.102 ns
     - +0.101 ns
     - +0.101 ns

Release 3.1
===========

Release 3.1 is release 3.0 with less power and cell area, laid out anew from the same netlist.
For the chip:

* The clocks (``clk`` at 6.6667 ns, ``axi_aclk`` at 13.3334 ns, scan shift at 20 ns), the
  function, every cycle count, the register map, the ID (0x474C5A02) and the port budgets in
  nanoseconds are release 3.0's.
* The outline, the notch, every pin's position, edge, layer and width and the pin order are
  release 3.0's, so the chip's floorplan does not change. The hand-off's pin table equals release
  3.0's byte for byte (R31).
* The power grid's straps keep their places, so the chip's TopMetal2 straps cross them as before.
* Every mask changes. The tie cells, the clock tree, the repairs and all routing are new, so a
  metal-only change drawn for release 3.0 does not apply to it. The 450 spare cells and their
  135 tie cells keep their names, masters and clusters; 250 of the 585 stand up to 15.35 um from
  release 3.0's places (R31), and the spare table gives each position. The scan chains keep
  their lengths and clock domains, while their order and their first and last flops change.
* The timing views change with the tree. The ``clk`` flops' mean clock arrival is 1.737 ns at
  slow by sign-off (release 3.0: 1.846 ns) and 0.741 ns at fast (0.833 ns), and the port delays' references
  move with it. The FFT inputs' ``-max`` is 5.1241, 4.4605 and 4.0776 ns at slow, typ and fast
  (release 3.0: 5.2380, 4.5640 and 4.1744 ns). The Liberty views carry the new arcs.
* The power falls by 1.83 mW at 150 MHz, and the supply current and the drop with it (below).

Power and supply figures, from sign-off's power and IR checks on the workload at the typical
corner (1.2 V, 25 C), at 150 MHz:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (R30)
     - Release 3.0 (R25)
   * - workload power
     - 66.55 mW
     - 68.39 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 55.5 mA
     - 57.0 mA
   * - SRAMs
     - 34.25 mW
     - 34.25 mW
   * - clock network
     - 6.45 mW
     - 8.04 mW
   * - static drop, ``VDD``
     - 0.81 mV (0.067%)
     - 0.88 mV (0.073%)
   * - static drop, ``VSS``
     - 0.98 mV (0.082%)
     - 1.12 mV (0.094%)
   * - worst grid current density
     - 10.8% of the kit's limit
     - 16.4% of the kit's limit

Release 3.0
===========

Release 3.0 is the 150 MHz speed grade of release 2.1. For the chip:

* ``clk`` runs at 6.6667 ns (150 MHz) and ``axi_aclk`` at twice that, 13.3334 ns (75 MHz), with
  their rising edges aligned at the block's pins as before. Scan shift stays at 20 ns on both.
* The function, every cycle count (``trim_valid`` 25 ``clk`` periods after the group's last bin,
  1024 cycles a group, ``fft_ready`` at the third edge after ``rst_n`` rises), the register map,
  the ID (0x474C5A02) and the port budgets in nanoseconds are release 2.1's. In time, the trims
  therefore come 25 x 6.6667 = 166.7 ns after the last bin instead of 181.8 ns, and the
  sequencer's sampling rule counts in cycles as before.
* The outline, the notch, every pin's position, edge, layer and width and the pin order are
  release 2.1's: the chip's floorplan does not change. The hand-off's pin table equals release
  2.1's row for row, positions included (R25).
* The power grid's straps keep their places, so the chip's TopMetal2 straps cross them as before.
* Every mask changes. The clock trees, the repairs and all routing are new (the SRAMs' clock
  branch, the clock balance and a setup repair on the routed wires changed in the flow), so a
  metal-only change drawn for release 2.1 does not apply to it. The 450 spare cells keep their
  clusters and masters, but the rows' legalization placed 404 of them and their tie cells up to
  15.18 um from release 2.1's places; the spare table gives each position. The scan chains keep
  their lengths and clock domains, while their order and their first and last flops change.
* The timing views change with the period: the SDCs carry the new clocks, and the port delays'
  references and arrivals move with the new tree (below). The ``clk`` flops' mean clock arrival
  is 1.846 ns at the slow corner by sign-off (release 2.1: 2.051 ns), and the two trees are 0.041 ns
  apart there (release 2.1: 0.143 ns by sign-off's arrivals, 0.061 ns by the clock check of the
  time, which read the flow's own extraction).
* Release 3.0 was signed off at 150 MHz only. Run at 137.5 MHz it would have more margin on every
  clock path, but no sign-off run covers that.

Power and supply figures, from sign-off's power and IR checks on the workload at the typical
corner (1.2 V, 25 C), with the workload run at each release's own clock:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (R25), 150 MHz
     - Release 2.1 (R21), 137.5 MHz
   * - workload power
     - 68.39 mW
     - 61.87 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 57.0 mA
     - 51.6 mA
   * - SRAMs
     - 34.25 mW
     - 31.40 mW
   * - clock network
     - 8.04 mW
     - 6.69 mW
   * - static drop, ``VDD``
     - 0.88 mV (0.073%)
     - 0.91 mV (0.076%)
   * - static drop, ``VSS``
     - 1.12 mV (0.094%)
     - 1.08 mV (0.090%)
   * - worst grid current density
     - 16.4% of the kit's limit
     - 17.3% of the kit's limit

Release 2.1
===========

Release 2.1 is an all-layer revision of release 2.0 on a smaller outline. For the chip:

* The function, the register map, the ID (0x474C5A02), the port budgets and the pin order are
  release 2.0's. Each pin keeps its edge, layer, width and place in its row.
* The outline shrinks from 2,688.00 x 1,344.00 um to 2,654.40 x 1,327.20 um, still W = 2H, and the
  die's area from 3,010,560 to 2,935,766.40 um^2. The FFT gets a corner of 884.80 x 663.60 um from
  (1,769.60, 663.60) um, where release 2.0 left it 896.00 x 672.00 um from (1,792.00, 672.00) um.
  The chip's floorplan must follow: the FFT's abutting edges move 22.40 um left and 8.40 um down
  relative to the block's origin, and the block's right and top edges 33.60 um and 16.80 um in.
* Every pin position changes. The rows, by the pin's centre:

  .. list-table::
     :header-rows: 1

     * - Pins
       - Edge and layer
       - Position (um)
       - Pitch (um)
     * - ``fft_data[63:0]``, ``fft_valid``, ``fft_first``
       - notch, upright edge, Metal3
       - x = 1,768.60, y = 672.84 to 836.64
       - 2.52
     * - ``fft_data[127:64]``, ``fft_last``, ``fft_ready``
       - notch, lower edge, Metal2
       - y = 662.60, x = 1,777.92 to 1,965.12
       - 2.88
     * - ``cube_ready``, ``cube_valid``, ``cube_last``, ``cube_data``
       - left, Metal3
       - x = 0.50, y = 820.68 to 1,039.08
       - 1.68
     * - AXI4-Lite
       - bottom, Metal2
       - y = 0.50, x = 110.40 to 312.00
       - 1.92
     * - ``axi_aclk``, ``clk``
       - bottom, Metal4
       - y = 0.50, x = 869.28 and 874.08
       - 4.80
     * - resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
       - bottom, Metal2
       - y = 0.50, x = 878.88 to 915.36
       - 1.92
     * - ``trim_tx0``, ``trim_tx1``, ``trim_valid``
       - bottom, Metal2
       - y = 0.50, x = 1,673.76 to 1,719.84
       - 1.92

  Against release 2.0, the AXI4-Lite pins stay where they were. The cube pins move 11.76 um
  down, the FFT pins 22.40 um left (22.08 um on the lower edge) and 8.40 um down with the notch,
  the trim pins 22.08 um left, and the clock, reset, test and scan pins 8.16 um left with the
  narrower SRAM channel. The pin order in the hand-off gives each pin's position and width.
* Every mask changes. The placement, the clock trees, the scan order and all routing are new, so
  a metal-only change drawn for release 2.0 does not apply to it. The scan chains keep their
  lengths and their clock domains, and the scan chain table gives each chain's first and last
  flop.
* The ``clk`` tree's insertion delay is 0.31 ns longer at the slow corner than in release 2.0
  (2.038 ns against 1.731 ns), and the port budgets' references move with it (above). The chip
  aligns the clock edges at the block's pins as before.
* The grid's TopMetal1 straps keep their pitch from the block's origin, so the chip's TopMetal2
  straps cross them as before.

Power and supply figures, from sign-off's power and IR checks on the workload at the typical
corner (1.2 V, 25 C):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (R21)
     - Release 2.0 (R19)
   * - workload power
     - 61.87 mW
     - 61.76 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 51.6 mA
     - 51.5 mA
   * - SRAMs
     - 31.40 mW
     - 31.40 mW
   * - clock network
     - 6.69 mW
     - 6.79 mW
   * - static drop, ``VDD``
     - 0.91 mV (0.076%)
     - 1.52 mV (0.127%)
   * - static drop, ``VSS``
     - 1.08 mV (0.090%)
     - 0.95 mV (0.079%)
   * - worst grid current density
     - 17.3% of the kit's limit
     - 16.5%

Release 2.0
===========

Release 2.0 is an all-layer revision of release 1.2 that lowers the block's power. For the chip:

* The function, the register map and the ID (0x474C5A02) are release 1.2's, the two-cycle
  ``trim_valid`` included. The ID names the register map, not the mask set.
* The pins, the pin order, the port budgets and the outline are unchanged.
* Every mask changes. The placement, the clock trees and all routing are new, and the base layers
  differ from release 1.2's, so a metal-only change drawn for release 1.2 does not apply to it.
* The clock trees carry 20 clock gates, each opened by ``scan_en``. Its insertion delay at the
  slow corner was 1.731 ns for the ``clk`` flops.
* The 450 spare cells keep release 1.1's 45 clusters and coverage rule. Most of them sit at new
  positions, and the spare table gives each.

Power and supply figures, from sign-off's power and IR checks on the workload at the typical
corner (1.2 V, 25 C):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R19)
     - Release 1.2 (R13)
   * - workload power
     - 61.76 mW
     - 96.97 mW
   * - mean current in ``VDD`` and out of ``VSS``
     - 51.5 mA
     - 80.8 mA
   * - SRAMs
     - 31.40 mW
     - 42.40 mW
   * - clock network
     - 6.79 mW
     - 12.74 mW
   * - static drop, ``VDD``
     - 1.52 mV (0.127%)
     - 1.26 mV (0.105%)
   * - static drop, ``VSS``
     - 0.95 mV (0.079%)
     - 1.32 mV (0.110%)
   * - worst grid current density
     - 16.5% of the kit's limit
     - 23.5%

The drop is the block's own, with the grid fed at the crossings of the chip's TopMetal2 straps.
The chip's grid keeps the rest of the 3% of each rail.

Release 1.2
===========

Release 1.2 is a metal-only change of release 1.1, made on its spare cells:

* ``trim_valid`` is high for exactly two ``clk`` cycles, for an update slot and for an immediate
  trim load, so exactly one rising edge of ``axi_aclk`` falls inside each pulse whatever the
  stream's phase to the divider. The trims change at the pulse's first edge and hold through both
  cycles. A sequencer on ``axi_aclk`` latches them at that one edge, 26 or 27 ``clk`` edges after
  the group's last bin.
* The ID register reads 0x474C5A02 (release 1.1: 0x474C5A01). The ID names the register map,
  not the mask set, so a later release that keeps the map keeps the ID.
* Masks: only Metal1 to Metal5 and Via1 to Via4 change, on 12 nets. The base layers (wells,
  implants, Activ, GatPoly, Cont), TopVia1, TopMetal1, the pins, the outline and the clock trees are
  those of release 1.1. The change uses three spare cells (``spare_05_flop1`` as the new flop,
  ``spare_05_mux0`` and ``spare_03_mux0``) and re-ties one NAND4 input. The spare flop keeps its
  place in scan chain 0, so the chains are unchanged.

Release 1.2's views are built at its own commit, where ``make handoff`` writes them into
``build/handoff`` from the ECO's layout and its sign-off run, with the spares that the ECO's plan
names marked in use (``make release RELEASE=1.2 RELEASE_GOALS='signoff handoff'`` runs both in a
worktree under ``build/releases``). Release 1.1's come from the same commit with
``HANDOFF_RELEASE=1.1``. Release 1.2's SDCs give the FFT inputs a ``-max`` of 5.1469, 4.5186 and
4.1568 ns at slow, typ and fast.

Streams
=======

* The FFT must mark bin 0 of chirp 0 with ``fft_first`` and bin 255 of every chirp with
  ``fft_last``. A marker mismatch costs up to two groups of trim updates.
* With ``cube_ready`` held high the block takes one bin a cycle and never stalls the FFT. A group
  leaves as 512 words, TX0 bins 0 to 255 and then TX1 bins 0 to 255, with ``cube_last`` on the last.
  If the cube memory stalls, the block stalls the FFT in chirp 3 only.
* After any reset or enable the block discards words, with ``fft_ready`` high, until a word with
  ``fft_first``.

Hand-off views
==============

``make handoff`` writes every view of the main line's release into ``build/handoff`` from the
routed layout that ``make signoff`` leaves and the parasitics that sign-off extracted on it. It reads the abstract and the
Liberty views back against the netlist's ports, and each SDC against the project's constraints.
No view sources a file outside the folder.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``glazing_ddm.gds``
     - the routed block, with no shape on TopMetal2
   * - ``glazing_ddm.v``
     - the scan-inserted, routed netlist with the eight chains stitched
   * - ``glazing_ddm_func_slow.sdc``, ``glazing_ddm_func_typ.sdc``, ``glazing_ddm_func_fast.sdc``
     - the ``func`` constraints of each corner, every port delay a plain figure
   * - ``glazing_ddm_shift_slow.sdc``, ``glazing_ddm_shift_typ.sdc``, ``glazing_ddm_shift_fast.sdc``
     - the ``shift`` constraints of each corner, alike
   * - ``glazing_ddm_common.sdc``
     - the part that both modes share (margins, derates, port drivers and loads, design rules)
   * - ``glazing_ddm_slow.spef``, ``glazing_ddm_typ.spef``, ``glazing_ddm_fast.spef``
     - sign-off's own parasitics of the signed-off layout, for its slow (maximum RC), typical and
       fast (minimum RC) corners
   * - ``glazing_ddm_slow.lib``, ``glazing_ddm_typ.lib``, ``glazing_ddm_fast.lib``
     - timing views of the block in ``func``, each written with one corner loaded, from that
       corner's SPEF and ``func`` SDC and without port drivers
   * - ``glazing_ddm.lef``
     - abstract: L outline, pins, obstructions on Metal1 to TopMetal1 with the reserved Metal5
       lines open
   * - ``glazing_ddm_pins.tsv``
     - the pin order: group, name, edge, layer, position and width, in the order FFT, cube, trims,
       AXI, clocks and resets, scan
   * - ``glazing_ddm_scan_chains.tsv``
     - chain, clock, ``scan_in`` and ``scan_out`` pins, length, first and last flop
   * - ``glazing_ddm_spares.tsv``
     - the spare cells and their tie cells for metal-only changes: name, kind, master, cluster,
       lower-left corner in um, orientation, and for a flop its clock, chain and place in the
       chain from ``scan_in``, counted from 0
   * - ``manufacturability.rpt``
     - the manufacturability report of the routed database, zero by every rule

Port delays
-----------

The project's port budgets count from the clock's arrival at one register, the one nearest the
mean arrival of its clock, which the sign-off command's helper names as the delays' reference pin.
The hand-off SDCs hold what that resolves to on the signed-off layout, against the clock edge at
the block's pin:

* an input delay is the budget plus the reference register's clock arrival, and an output delay
  is the budget less it;
* ``-max`` takes the late arrival and ``-min`` the early one, because the timer adds the late
  arrival to an input's setup path and captures an output's setup check at it, and uses the early
  one for hold.

The arrivals differ by corner, so each corner has its own SDC, and a chip flow must read each with
the views of its corner. A single SDC would be 1.02 ns off for ``clk`` at the fast corner if it
held the slow figures. The references and their arrivals (ns) in release 3.2 (R38) are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference
     - Early, late
     - ``axi_aclk`` reference
     - Early, late
   * - slow
     - ``u_leak_correlator.product_re_im[0][0][0][14]``
     - 1.6307, 1.8023
     - ``u_axi_slave.req_address[2]``
     - 1.5539, 1.7174
   * - typ
     - ``u_leak_correlator.product_im_re[0][1][0][11]``
     - 1.0439, 1.1538
     - ``u_axi_slave.req_address[3]``
     - 0.9708, 1.0730
   * - fast
     - ``u_leak_correlator.product_im_re[0][0][0][15]``
     - 0.7064, 0.7807
     - ``u_axi_reset.hold_second``
     - 0.6486, 0.7169

The FFT inputs, for example, have a budget of 3.3 ns and so a ``-max`` of 5.1023 ns at slow,
4.4538 ns at typ and 4.0807 ns at fast. The resets keep their plain delays in ``func``, since
they are timed from the clock edge at their pins. In ``shift`` they count from the reference too.

The arrivals are sign-off's, with each clock pin driven by ``sg13g2_buf_4`` as the common
constraints set it. That driver adds about 0.05 ns to every arrival at slow. With the hand-off
SDCs, every port path of the block times to the same arrival, required time and slack as with the
project's constraints, within 0.05 ps, in both modes at slow and fast.

Each SDC is written in OpenROAD from the project's constraints at its corner
(``flow/handoff_constraints.tcl``) and read back in a session of its own. The read-back fails if a
port's figure differs from the timer's by more than 1 ps, if a port delay is missing or extra, or
if a line cannot be read. ``make handoff-readback-fault`` shows it failing on a copy in which one
figure is 2 ps off.

Parasitics
----------

The SPEF files are those that sign-off extracted and timed in the signing run. Sign-off extracts
once, in OpenROAD with the kit's nominal rules (``IHP_rcx_patterns.rules``) and the technology
LEF's via resistances, and writes the result three times with the capacitance unit scaled by 1.12
(slow, maximum RC), 1 (typical) and 0.88 (fast, minimum RC). Resistance is not scaled, so the slow
and fast files differ only in their ``*C_UNIT`` line. On release 3.2's layout their wire
capacitance is 551.43 pF, 492.34 pF and 433.26 pF.

``make handoff`` copies them from sign-off's folder, ``build/signoff/glazing_ddm``, and only from a
run whose inputs include the DEF of the views. Every sign-off run empties that folder first, and
partial runs such as ``make bench`` and ``make early`` leave no extraction in it. ``make handoff``
then fails, and names the two ways on: ``make signoff`` on the layout, or
``make handoff HANDOFF_PARASITICS=own``, which extracts with the router and scales as sign-off
does. A hand-off must carry the parasitics that were signed off, so the fallback is never taken
by itself.

The router's extraction reads more capacitance. On the R07 layout it has 501.39 pF at typical,
2.2% over sign-off's 490.60 pF, and a median 4.4% more on nets over 1 fF. ``net2665`` has
196.6 fF against sign-off's 179.7 fF, and the ``clk`` root net ``clknet_0_clk`` 406.9 fF against
404.2 fF. Liberty views written on it differ from those on sign-off's files by a median of 6.5 ps
at slow, at most 29 ps on a port's arc (the setup of ``scan_in[1]``) and 93 ps on the minimum
period of ``clk``. Release 1.0's views were built on that extraction, and its SDCs sourced the
helper.
