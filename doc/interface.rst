=========================
Glazing-DDM interface
=========================

``glazing_ddm`` is the Doppler-division range lane of the corner radar. It takes one range bin of
four receivers per ``clk`` cycle, sends the two transmitter bands of every four-chirp group to the
radar-cube memory, and updates two phase trims for the chirp sequencer once a group. Configuration
and status sit behind an AXI4-Lite slave on ``axi_aclk``. This document gives what can be seen at
the ports and in the registers. The arithmetic behind the cube words and the trims is in the
specification, and the reference model reproduces both bit for bit.

The top has one parameter, ``CORR_RX`` (1 or 2), the number of receivers that feed the leakage
correlators. It changes the estimator's values (P, L, eps and so the trims) but nothing in the
timing or the cube words. The long-range derivative ``glazing_ddm_lr`` takes 512 bins a chirp
instead of 256, and its differences are listed at the end of this document.

Ports
=====

Every output is driven from a flop. No input reaches an output through logic alone.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 150 MHz (6.6667 ns) from release 3.0; 137.5 MHz (7.2727 ns) up to release 2.1.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``axi_aclk``
     - in
     - 1
     - AXI clock, ``clk`` divided by two outside the block, rising edges aligned with ``clk``
       at the pins.
   * - ``axi_aresetn``
     - in
     - 1
     - AXI reset, active low. Asserted asynchronously, released through a synchronizer.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional operation. Also the test enable of every clock gate,
       and it disables every SRAM while high.
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation. When 1, every reset synchronizer passes its pin straight
       through, so the scan controls every reset.
   * - ``scan_in[7:0]``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 hold ``clk`` flops, chain 7 the ``axi_aclk`` flops.
   * - ``scan_out[7:0]``
     - out
     - 8
     - Scan chain outputs. Tied to 0 in the RTL and driven by the chains once they are
       stitched in layout.

FFT stream
----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``fft_data``
     - in
     - 128
     - One range bin. Receiver r in bits [32r+31:32r], I in the low 16 bits and Q in the high
       16 bits, two's complement.
   * - ``fft_valid``
     - in
     - 1
     - A word is taken at a rising edge of ``clk`` where ``fft_valid`` and ``fft_ready`` are
       both high.
   * - ``fft_first``
     - in
     - 1
     - High on bin 0 of chirp 0 of a group, and on no other word.
   * - ``fft_last``
     - in
     - 1
     - High on bin 255 of every chirp, and on no other word.
   * - ``fft_ready``
     - out
     - 1
     - Registered. Rules below.

Cube stream
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``cube_data``
     - out
     - 128
     - One word of a transmitter band, same layout as ``fft_data``. Registered.
   * - ``cube_valid``
     - out
     - 1
     - Registered. Once high, ``cube_valid`` and ``cube_data`` hold until a handshake.
   * - ``cube_last``
     - out
     - 1
     - Registered. High on the 512th word of a group only.
   * - ``cube_ready``
     - in
     - 1
     - Cube memory ready. May be low for any time. It has no combinational path to any output.

Trims
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``trim_tx0``
     - out
     - 12
     - Phase trim of transmitter 0, unsigned, modulo 4096. One step reduces the transmitter's
       phase advance per chirp by 2 pi / 4096. Registered, changes only at the edge that raises
       ``trim_valid``.
   * - ``trim_tx1``
     - out
     - 12
     - Phase trim of transmitter 1, as ``trim_tx0``.
   * - ``trim_valid``
     - out
     - 1
     - Registered pulse that starts in the cycle in which new trim values are first shown. It is
       two cycles wide in release 1.2 and one cycle wide in releases 1.0 and 1.1.

AXI4-Lite
---------

The slave has a 12-bit byte address and 32-bit data, without PROT signals. Every ready and every
valid it drives is registered.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awaddr``
     - in
     - 12
     - Write address. Bits [1:0] are ignored.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - Write address handshake.
   * - ``axi_wdata``
     - in
     - 32
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - Byte strobes. Only the selected bytes are written.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - Write data handshake.
   * - ``axi_bresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - Write response handshake.
   * - ``axi_araddr``
     - in
     - 12
     - Read address. Bits [1:0] are ignored.
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - Read address handshake.
   * - ``axi_rdata``
     - out
     - 32
     - Read data. 0 with SLVERR.
   * - ``axi_rresp``
     - out
     - 2
     - OKAY (0) or SLVERR (2).
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - Read data handshake.

Timing budgets
--------------

The budgets are the share of the period that lies outside the block. Every input is driven by an
``sg13g2_buf_4`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Ports
     - Mode
     - Input delay
     - Output delay
     - Clock
   * - ``fft_*``
     - func
     - 3.3 ns
     - 3.3 ns
     - ``clk``
   * - ``cube_*``
     - func
     - 3.6 ns
     - 3.6 ns
     - ``clk``
   * - ``trim_*``
     - func
     - none
     - 4.0 ns
     - ``clk``
   * - ``axi_*``
     - func
     - 5.8 ns
     - 5.8 ns
     - ``axi_aclk``
   * - every other port
     - func
     - 3.3 ns
     - 3.6 ns
     - ``clk``
   * - every port
     - shift
     - 6.0 ns
     - 6.0 ns
     - both clocks at 20 ns

The FFT and cube figures apply to the ready signals too, because both ends of each stream sit at
the same distance from the block.

FFT stream behaviour
====================

A group is four chirps of 256 bins, taken in bin order, chirp 0 first. ``fft_ready`` is a
register and obeys these rules in order:

#. It is low while the core reset is asserted and stays low until the third rising edge of
   ``clk`` after ``rst_n`` rises. The first word can be taken at the fourth edge.
#. It is high while the lane is not running (``STATUS.RUNNING`` = 0), while it discards words
   waiting for ``fft_first``, and while it fills chirp 3 with zeros after a disable. Words taken
   then are dropped.
#. In chirps 0 to 2 of a group it is high.
#. In chirp 3 it is high only when the previous group's transmitter-1 drain has finished and the
   output FIFO has room for every chirp-3 bin already inside the lane. With ``cube_ready`` held
   high it is never low in a running stream, so the lane takes one word per cycle and a group
   takes 1024 cycles.

The lane counts bins and chirps itself. After any reset and at every start it discards words
until it takes one with ``fft_first``, which becomes bin 0 of chirp 0. Inside a group each taken
word is checked: ``fft_first`` must be 1 exactly at bin 0 of chirp 0 and ``fft_last`` exactly at
bin 255 of every chirp. A mismatch sets ``STATUS.MARKER_ERR``. The group is then finished on the
lane's own count, so it still gives 512 cube words and an update slot, but its trims are held.
After its last bin the lane discards words until the next ``fft_first``. After a group with
correct markers the lane counts on, so the next word taken is bin 0 of chirp 0 and is checked. A
word with ``fft_first`` inside a group is a mismatch, not a restart.

Cube stream behaviour
=====================

Every group that reaches the end of its chirp 3 gives exactly 512 words, in this order:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Band
     - Content
   * - 0 to 255
     - ``TX0_BAND``
     - bins 0 to 255 of transmitter 0
   * - 256 to 511
     - ``TX1_BAND``
     - bins 0 to 255 of transmitter 1, ``cube_last`` on word 511

Each 16-bit value is the band value B divided by 4, rounded half to even and saturated to
[-32768, 32767], as the specification defines. Groups follow each other without gaps in the
numbering and are never interleaved. The words of a group dropped by a disable before its
chirp 3 never appear. ``cube_valid`` never falls without a handshake, and ``cube_data`` and
``cube_last`` are stable while ``cube_valid`` is high and ``cube_ready`` low.

Trim timing
===========

Every group that reaches the end of its chirp 3 has one update slot and one ``trim_valid``
pulse, whether its trims are updated or held. This includes groups with a marker mismatch, a
rejected configuration and groups closed with zeros by a disable.

Let edge 0 be the rising edge of ``clk`` at which the group's last bin (chirp 3, bin 255) is taken,
or at which the last zero word of a disable enters the lane. New trims are written at edge 25,
so ``trim_valid``, ``trim_tx0`` and ``trim_tx1`` change 25 clock periods (plus the clock-to-output
delay) after edge 0. In release 1.2 ``trim_valid`` stays high for exactly two cycles and falls at
edge 27. In releases 1.0 and 1.1 it falls at edge 26. A monitor that samples on rising edges of
``clk`` first sees the pulse at edge 26. The latency figure of the testbench is 25, the difference
between the edge that takes the last bin and the edge that raises ``trim_valid``. The bound is
27. The latency does not depend on ``cube_ready``.

The trims change only at an update slot and at an immediate load (below). Between these they
hold. A held transmitter keeps its trim, and the pulse still comes. The sequencer latches the
trims with ``trim_valid`` and applies them from the next group it transmits.

While ``STATUS.RUNNING`` is 0, a software trim load is applied at once. Both trims change, with
a ``trim_valid`` pulse of the same width, within 3 ``clk`` cycles of the write reaching the
register file.

Sampling on ``axi_aclk``
------------------------

The chirp sequencer samples ``trim_valid``, ``trim_tx0`` and ``trim_tx1`` on rising edges of
``axi_aclk``, which fall on every other rising edge of ``clk``. In release 1.2 exactly one of
edges 26 and 27 is an ``axi_aclk`` edge, so the sequencer finds ``trim_valid`` high at exactly one
edge for each update, at edge 27 at the latest, whatever the phase of the stream against
``axi_aclk``. It latches the trims at that edge and needs no edge detection. The paths to the
sequencer are timed by the ``trim_*`` budget on ``clk`` in the table above.

The block guarantees the following in release 1.2, and the sequencer may rely on it:

* ``trim_tx0`` and ``trim_tx1`` change only at the edge that raises ``trim_valid``. They hold
  through both cycles of the pulse and until the next pulse.
* Two pulses never touch. An immediate load waits while a pulse is in progress and is applied
  once ``trim_valid`` has been low for one cycle. This matters for the load that is pending when
  RUNNING falls, which needs no register write, so a TRIM write can arrive during its pulse or
  just after it. The write's own pulse can then follow a single low cycle, and the sequencer can
  find ``trim_valid`` high at two samples in a row, each with the trims of its own pulse.
* Otherwise a sample with ``trim_valid`` low always lies between two updates. Update slots are
  at least 1024 cycles apart, and every other immediate load needs a register write, which the
  AXI link carries at most once in 16 ``clk`` cycles.
* A TRIM write that reaches the register file during a pulse does not change the trims shown
  with it. While the lane runs it is loaded at a later slot, and while it is stopped it gives a
  pulse of its own.
* A core reset ends a pulse at once and sets both trims to 0 without a pulse.

In releases 1.0 and 1.1 the one-cycle pulse is seen on ``axi_aclk`` only when it rises at a
``clk`` edge that is not an ``axi_aclk`` edge. A sequencer on ``axi_aclk`` then misses the update
of every group whose last bin is taken between two ``axi_aclk`` edges, which for a group taken
without a gap is one whose first bin is taken at an ``axi_aclk`` edge. It also misses every trim
load written while the lane is stopped, because the path from the AXI slave through the register
file always raises that pulse on an ``axi_aclk`` edge.

Registers
=========

Registers are 32 bits wide at word-aligned offsets. Offsets not listed read 0 and ignore writes,
with an OKAY response. Bits not listed read 0 and ignore writes. Writes to read-only registers
are ignored with OKAY. Reads have no side effects, except that a read of a ``_LO`` word latches
the matching high word.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 64

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x474C5A02 (release 1.2), 0x474C5A01 (releases 1.0 and 1.1)
   * - 0x004
     - CTRL
     - RW
     - Enable and loop enable
   * - 0x008
     - CONFIG
     - RW
     - Transmitter bands and loop gain
   * - 0x00C
     - P_MIN
     - RW
     - Power threshold of the estimator
   * - 0x010
     - TRIM
     - RW
     - Trim outputs (read), trim load (write)
   * - 0x014
     - STATUS
     - RO, W1C
     - State, sticky errors and hold reasons
   * - 0x018
     - GROUP_COUNT
     - RO
     - Update slots since the core reset
   * - 0x020, 0x024
     - POWER_TX0_LO, _HI
     - RO
     - P(0) of the last update slot
   * - 0x028, 0x02C
     - POWER_TX1_LO, _HI
     - RO
     - P(1) of the last update slot
   * - 0x030, 0x034
     - LEAK_TX0_LO, _HI
     - RO
     - L_0 of the last update slot
   * - 0x038, 0x03C
     - LEAK_TX1_LO, _HI
     - RO
     - L_1 of the last update slot
   * - 0x040
     - ERROR_TX0
     - RO
     - eps_0 of the last update slot
   * - 0x044
     - ERROR_TX1
     - RO
     - eps_1 of the last update slot

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 8 12 34

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ID
     - [31:0]
     - ID
     - RO
     - 0x474C5A02
     - Block identifier. It reads 0x474C5A02 in release 1.2 and 0x474C5A01 in releases 1.0
       and 1.1.
   * - CTRL
     - [0]
     - ENABLE
     - RW
     - 0
     - Level. 1 starts the lane, 0 stops it (see Enable and disable).
   * - CTRL
     - [1]
     - LOOP_EN
     - RW
     - 0
     - Trim loop enable, taken into the group's shadow. 0 holds both trims.
   * - CONFIG
     - [1:0]
     - TX0_BAND
     - RW
     - 0
     - Band of transmitter 0, taken into the shadow.
   * - CONFIG
     - [5:4]
     - TX1_BAND
     - RW
     - 1
     - Band of transmitter 1, taken into the shadow.
   * - CONFIG
     - [11:8]
     - LOOP_GAIN
     - RW
     - 2
     - G, loop gain (pi/8) 2^-G, taken into the shadow.
   * - P_MIN
     - [31:0]
     - P_MIN
     - RW
     - 0x00000100
     - Power threshold. A transmitter is held when P(t) < max(P_MIN, 1).
   * - TRIM
     - [11:0]
     - TRIM_TX0
     - RW
     - 0
     - Read: ``trim_tx0``. Write: trim load value of transmitter 0.
   * - TRIM
     - [27:16]
     - TRIM_TX1
     - RW
     - 0
     - Read: ``trim_tx1``. Write: trim load value of transmitter 1.
   * - STATUS
     - [0]
     - RUNNING
     - RO
     - 0
     - The lane is started. Falls when a disable has completed.
   * - STATUS
     - [1]
     - ALIGNED
     - RO
     - 0
     - The lane counts bins and chirps in step with the stream, from the word with
       ``fft_first`` until it discards after a group with a mismatch, or until a disable drops
       or closes the group. Zero fill is included, and the bit stays 1 between groups with
       correct markers.
   * - STATUS
     - [2]
     - TRIM_LOAD_PENDING
     - RO
     - 0
     - A trim load is written and not yet applied.
   * - STATUS
     - [8]
     - MARKER_ERR
     - W1C
     - 0
     - Sticky. A marker mismatch was seen.
   * - STATUS
     - [9]
     - CONFIG_ERR
     - W1C
     - 0
     - Sticky. Equal transmitter bands were found at a sampling point.
   * - STATUS
     - [16]
     - HELD_TX0
     - RO
     - 0
     - Transmitter 0 was held at the last update slot, for any reason.
   * - STATUS
     - [17]
     - HELD_TX1
     - RO
     - 0
     - As HELD_TX0, for transmitter 1.
   * - STATUS
     - [20]
     - LOW_POWER_TX0
     - W1C
     - 0
     - Sticky. P(0) < max(P_MIN, 1) at an update slot.
   * - STATUS
     - [21]
     - LOW_POWER_TX1
     - W1C
     - 0
     - Sticky. As LOW_POWER_TX0, for transmitter 1.
   * - STATUS
     - [22]
     - RANGE_TX0
     - W1C
     - 0
     - Sticky. abs(L_0) >= P(0) 2^(4+s) at an update slot where P(0) was not low.
   * - STATUS
     - [23]
     - RANGE_TX1
     - W1C
     - 0
     - Sticky. As RANGE_TX0, for transmitter 1.
   * - GROUP_COUNT
     - [31:0]
     - GROUP_COUNT
     - RO
     - 0
     - Counts update slots, wraps at 2^32. Immediate loads do not count.
   * - POWER_TXt_LO
     - [31:0]
     - POWER
     - RO
     - 0
     - P(t) bits [31:0]. The read latches bits [33:32] for the _HI word.
   * - POWER_TXt_HI
     - [1:0]
     - POWER
     - RO
     - 0
     - P(t) bits [33:32] as latched by the last read of the _LO word.
   * - LEAK_TXt_LO
     - [31:0]
     - LEAK
     - RO
     - 0
     - L_t bits [31:0]. The read latches bits [36:32] for the _HI word.
   * - LEAK_TXt_HI
     - [31:0]
     - LEAK
     - RO
     - 0
     - L_t bits [36:32] as latched, sign-extended to 32 bits.
   * - ERROR_TXt
     - [31:0]
     - ERROR
     - RO
     - 0
     - eps_t in units of 2^-16, 18-bit signed, sign-extended. 0 when the transmitter was held
       for low power or range.

The snapshot registers (HELD, POWER, LEAK, ERROR and GROUP_COUNT) change together at every
update slot and at no other time. A ``_LO`` read and the following ``_HI`` read of one value
always belong to the same slot, whatever slots pass between them. A ``_HI`` read with no earlier
``_LO`` read since the core reset returns 0.

Configuration shadow
--------------------

TX0_BAND, TX1_BAND, LOOP_GAIN, P_MIN and LOOP_EN are copied into a shadow when bin 0 of chirp 3
is taken (or filled with zero by a disable). The shadow serves that group's band select, cube
words, correlators and estimator. The registers themselves read back as written. If TX0_BAND and
TX1_BAND are equal at the copy, the shadow keeps its previous values, CONFIG_ERR is set and the
group is held. After a core reset the shadow holds the reset values.

Trim load
---------

A write to TRIM with at least one strobe set sets a pending load (TRIM_LOAD_PENDING = 1). Byte
lanes that the strobes leave out take the value a read of TRIM would give at that moment. At the
next update slot both trims are loaded with the pending values and the loop's result for that
slot is dropped. A second write before the slot replaces the pending values. While RUNNING is 0
the load is applied at once. A TRIM write with every strobe 0 has no effect.

Enable and disable
------------------

* RUNNING = 0 and ENABLE = 1: the lane starts. RUNNING rises and the lane discards words until
  ``fft_first``.
* RUNNING = 1 and ENABLE = 0: a disable is latched. Its effect depends on where the lane is.

  * Discarding, or in chirps 0 to 2: the group in progress is dropped at once, with no cube
    words and no update slot. RUNNING falls when the previous group's drain has finished.
  * In chirp 3 (latched after the edge that takes bin 255 of chirp 2, up to and including the
    edge that takes bin 255 of chirp 3): the remaining bins of chirp 3 are filled with zero
    words inside the lane, one per cycle as the output credit allows, while words on ``fft_*``
    are taken and dropped. The group is held, gives its 512 cube words and its update slot, and
    RUNNING falls when its transmitter-1 drain has finished. If the last bin is taken at the
    edge that latches the disable, the group is held, with no zero word.

* ENABLE rising again while a disable is in progress does not stop the disable. When it
  completes, the lane starts again if ENABLE is then 1.

Seen from the bus, a CTRL.ENABLE write whose response arrives before one of the edges named above
acts before it, and one whose AW and W handshakes both fall after that edge acts after it. In
between, either is correct.

AXI slave behaviour
===================

* AWREADY, WREADY and ARREADY are low during either reset (see Resets). Otherwise each is high
  while its channel holds nothing captured.
* A handshake on AW, W or AR captures the payload and drops that ready. The ready rises again
  after the response of that access has been handshaken (B for writes, R for reads).
* A write is issued when both AW and W are captured, a read when AR is captured. One access at
  a time crosses into the core. The slave keeps at most one write and one read.
* The link is free again at the fourth ``axi_aclk`` edge after the edge at which the previous
  access's BVALID or RVALID rose. A read captured before then waits for it. If a write becomes
  complete before that edge, the two wait together.
* If a complete write and a read wait together, the one whose address handshake came first goes
  first. If both address handshakes fell on the same edge, the write goes first.
* Each access is carried out exactly once. BVALID and RVALID hold with their payload until the
  handshake.
* Responses are OKAY, except that an access ends with SLVERR (read data 0) if the slave's copy
  of the core reset is asserted when it is captured or while it waits for the core. The
  register file then either did nothing or carried out the whole access.

After ``axi_aresetn`` is released the readys rise no earlier than the third ``axi_aclk`` edge,
so the first handshake can fall on the fourth. After ``rst_n`` is released they rise no
earlier than the fifth ``axi_aclk`` edge, because the slave sees the core reset through a
synchronizer and two more flops. In both cases they rise by the eighth edge.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What is seen
   * - ``rst_n`` alone
     - The datapath and the register file reset: CTRL.ENABLE = 0, configuration at reset values,
       trims 0, STATUS and snapshots 0. ``cube_valid`` and ``trim_valid`` fall at once and stay
       low. Words of a group in progress are lost, and the cube stream restarts with a whole
       group. ``fft_ready`` is low as stated above, then high with the lane disabled. On the AXI
       side the readys fall as soon as ``rst_n`` falls, so no handshake falls while it is low,
       and they rise again after the release. An access captured before the fall ends with
       SLVERR if it is still waiting for the core when the slave's copy of the core reset is
       asserted, at the second ``axi_aclk`` edge after ``rst_n`` falls.
   * - ``axi_aresetn`` alone
     - The slave goes idle. Captured accesses and pending responses are dropped, and the readys
       are low. The request to the core falls at the third ``axi_aclk`` edge after
       ``axi_aresetn`` falls, so an access issued in the two ``axi_aclk`` cycles before the reset
       can still be carried out whole, without a response. The core, its configuration, the
       streams and the trims are not affected.
   * - both
     - Both of the above.

An access presented in the first cycle after either reset waits for the readys and is then
carried out normally, whatever the length of the reset pulse. A word presented in the first
cycle after ``rst_n`` waits for ``fft_ready`` and is then dropped, because the lane is disabled.

Collisions
==========

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - AW, W and AR handshakes on one edge
     - The write is carried out first, then the read. The read returns the value after the
       write.
   * - A read waits while a write waits for its W
     - The read goes first if the write is still incomplete when the link is free. A write is
       issued only once both AW and W are captured.
   * - W1C write and a hardware set of the same bit in one cycle
     - The bit stays set.
   * - W1C write of a bit set earlier
     - The bit is cleared. Bits written 0 and bits of other fields are unchanged.
   * - TRIM write against the update slot
     - A write that reaches the register file at or before edge 24 of the slot is loaded in that
       slot (the trims at edge 25 are the written values). A later write is loaded at the next
       slot. Seen from the bus, a write whose response arrives before the slot's ``trim_valid``
       pulse is taken in that slot, and one whose AW and W handshakes both fall after the pulse
       is taken in the next. In between either slot is correct, and TRIM_LOAD_PENDING shows
       which.
   * - Two TRIM writes before one slot
     - The later one is loaded.
   * - CONFIG, CTRL.LOOP_EN or P_MIN write at the sampling point
     - The shadow copies the register values present before the edge that takes bin 0 of chirp 3.
       A write acting at that edge or later applies from the next group. A write is never split
       between groups, so both bands always come from one write. Seen from the bus, a write
       whose response arrives before that edge acts before it, and one whose AW and W
       handshakes both fall after it acts after it. In between, either is correct.
   * - Equal transmitter bands at the sampling point
     - The shadow keeps its values, CONFIG_ERR is set and the group is held. Equal bands that
       are corrected before the sampling point have no effect.
   * - CTRL.ENABLE toggles during a disable
     - The disable completes. The lane then starts again if ENABLE is 1 at that moment. Only
       the level at completion counts.
   * - CTRL.ENABLE written 1 while running
     - No effect.
   * - Disable and marker mismatch in one group
     - The disable rules apply. MARKER_ERR is set.
   * - ``_LO`` read in the cycle of an update slot
     - The read returns the value before the slot and latches the matching high word, so the
       pair is consistent.
   * - ``rst_n`` during an AXI access
     - SLVERR if the access is still waiting for the core when the slave's copy of the core reset
       is set. OKAY if the core's acknowledge came first; a write then took effect, and the core
       reset may return the register to its reset value afterwards. The register is either fully
       written or unchanged.
   * - ``axi_aresetn`` during an AXI access
     - No response. The register is either fully written or unchanged.
   * - Core reset pulse shorter than an ``axi_aclk`` cycle
     - The slave still sees it. The readys fall at once and rise as after a longer pulse, and
       accesses still waiting for the core end with SLVERR.

Long-range derivative
=====================

``glazing_ddm_lr`` has ``glazing_ddm``'s ports, with the same names, widths, order, clocks, resets
and timing budgets, and the same register map. It has the parameter ``CORR_RX`` (default 1) and
takes 512 bins a chirp. Everything above holds for it with these differences.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``glazing_ddm``
     - ``glazing_ddm_lr``
   * - bins a chirp
     - 256
     - 512
   * - ``fft_last``
     - bin 255 of every chirp
     - bin 511 of every chirp
   * - cycles a group, ``cube_ready`` high
     - 1024
     - 2048
   * - cube words a group
     - 512: TX0 bins 0 to 255, then TX1 bins 0 to 255
     - 1024: TX0 bins 0 to 511, then TX1 bins 0 to 511
   * - ``cube_last``
     - word 511 of a group
     - word 1023 of a group
   * - chirp 3 (disable rules)
     - latched after the edge that takes bin 255 of chirp 2, up to and including the edge that
       takes bin 255 of chirp 3
     - latched after the edge that takes bin 511 of chirp 2, up to and including the edge that
       takes bin 511 of chirp 3
   * - least spacing of update slots
     - 1024 cycles
     - 2048 cycles
   * - ID register
     - 0x474C5A02
     - 0x474C5A82
   * - P_MIN reset
     - 0x00000100
     - 0x00000200

The transmitter-1 drain of a group runs while chirps 0 to 2 of the next group are taken, and
``fft_ready`` follows the rules above with 512 bins. Edge 0 of the trim timing is the edge that
takes bin 511 of chirp 3, and the trim latency stays 25 edges, against the bound of 27, in every
group. GROUP_COUNT counts one update slot a group, as in the base.

P(t) is the power summed over a group's bins, so it is twice the base's for the same signal. The
reset value of P_MIN doubles with it and keeps the same mean power per bin. A P_MIN value written
for ``glazing_ddm`` must be doubled for ``glazing_ddm_lr``. With ``CORR_RX`` = 2, P(t) can pass
2^32, so POWER_TXt_HI can read 1. L_t doubles with P(t), and eps keeps its range and meaning, so
a transmitter's trim moves by the same step for the same phase error.
