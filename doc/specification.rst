===========================
Glazing-DDM specification
===========================

Glazing-DDM is the range lane of a two-transmitter, four-receiver corner radar. It takes the range
FFT's output one bin per cycle, removes the Doppler-division codes of the two transmitters, sends
the two transmitter bands to the radar-cube memory, and closes a first-order loop on the phase
trims of the chirp sequencer. The block is one flat level, ``glazing_ddm``, in IHP SG13G2 at
150 MHz (release 3.0; releases up to 2.1 run at 137.5 MHz), with eight
``RM_IHPSG13_1P_256x64_c2_bm_bist`` SRAMs and about 32,000 standard cells.

The transmitters share four Doppler bands. A transmitter on band k advances its phase by k x 90
degrees from one chirp to the next, so a four-point sum over the chirps of a group separates the
bands. Two bands carry the transmitters and the other two stay empty. A phase-step error of a
transmitter leaks a little of its signal into the empty bands, and the lane measures that leakage
against the transmitter band to correct the sequencer's phase steps.

The ports, the register map and what can be seen at them are given in the interface document.
The reference model (``model/glz_model.py``) follows this specification bit for bit.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 24 56 10 10

   * - Unit
     - Job
     - Clock
     - Cells (est.)
   * - ``glz_ingress``
     - FFT input register, bin, chirp and group counters, marker checks, credits, enable states
     - clk
     - 900
   * - ``glz_chirp_store``
     - six SRAM wrappers, write masks, read registers at the SRAM pins
     - clk
     - 1,500
   * - ``glz_band_combiner``
     - two radix-2 stages per receiver, four receivers, band select
     - clk
     - 6,500
   * - ``glz_output_packer``
     - rounding, TX0 FIFO, buffer SRAMs, ``cube_*`` output registers
     - clk
     - 4,500
   * - ``glz_leak_correlator``
     - operand rounding, four complex and two power accumulators per correlated receiver
     - clk
     - 10,000 per receiver
   * - ``glz_residual_estimator``
     - cancelling weights, normalisation, seed table, shared multiplier, trim loop
     - clk
     - 3,000
   * - ``glz_regfile``
     - configuration, shadow, status, snapshots, trim load
     - clk
     - 1,200
   * - ``glz_axi_slave``
     - AXI4-Lite protocol, one access at a time
     - axi_aclk
     - 500
   * - wrappers
     - ``glz_sram``, ``glz_clock_gate``, ``glz_reset_sync``, ``glz_bit_sync``
     -
     - 150

The parameter ``CORR_RX`` (1 or 2) sets how many receivers, starting at receiver 0, feed the
correlators. With one the block is about 28,000 cells and with two about 38,000. The first
synthesis counts the cells and ``CORR_RX`` is set to the value nearest 32,000. It does not change
the throughput, the latency or the cube words.

A second parameter, ``BINS`` (256 or 512), is the number of bins a chirp. The base is built with
256, its default, and the long-range derivative with 512 (see Long-range derivative).

Planned size
------------

The plan estimated about 32,000 standard cells. The first synthesis set ``CORR_RX`` = 1 (39,225
logic cells against 53,472 for two receivers) and the flat netlist of the frozen RTL has 44,084
cells at RTL freeze and 44,127 with the present constraints, buffers and tie cells included. The planned size is therefore 44,000 cells, and the size
limit allows 1.5 times that. No logic was added or removed to reach a count. The spare cells of release 1.1
(see Spare cells) are not counted in it.

.. list-table:: Logic cells by unit at ``CORR_RX`` = 1, first synthesis, without buffers and tie cells
   :header-rows: 1

   * - Unit
     - Estimate
     - Synthesis
   * - ``glz_leak_correlator``
     - 10,000
     - 15,215
   * - ``glz_residual_estimator``
     - 3,000
     - 8,601
   * - ``glz_band_combiner``
     - 6,500
     - 6,301
   * - ``glz_output_packer``
     - 4,500
     - 6,235
   * - ``glz_regfile``
     - 1,200
     - 1,030
   * - ``glz_chirp_store``
     - 1,500
     - 687
   * - ``glz_ingress``
     - 900
     - 615
   * - ``glz_axi_slave``
     - 500
     - 510
   * - reset synchronizers and top
     -
     - 31
   * - total
     - 28,000
     - 39,225

Two units account for the excess. The estimator evaluates ten products for both transmitters,
holds the band weight table and keeps 18 fraction bits in its trim accumulators, and came out at
nearly three times its estimate. The correlator's 34-bit accumulators are split into two adders
with a registered carry to close at 7.27 ns, which costs about half again over the estimate. The
flat netlist also counts about 1,900 buffers and is mapped without the unit boundaries, so its
count is not the sum of the table.

Edge table
----------

Edge 0 is the rising edge of ``clk`` at which a word's handshake is taken (``fft_valid`` and
``fft_ready`` both high). Cycle k is the clock period that ends with edge k+1. For the last bin of
a group the pipeline runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Registered at this edge
   * - 0
     - accepted word in the input register of ``glz_ingress``, bin and chirp counters
   * - 1
     - SRAMs clocked with address = bin (read in chirp 3, write in chirps 0 to 2), input word
       delayed one stage
   * - 2
     - SRAM read data registered at the pins (chirp 3), with the matching chirp-3 word
   * - 3
     - combiner stage 1
   * - 4
     - combiner stage 2 and band select, ``band_valid`` high in cycle 4
   * - 5
     - correlator operand rounding
   * - 6, 7
     - correlator products (two stages)
   * - 8
     - accumulators final, ``acc_valid`` high in cycle 8 for the group's last bin
   * - 9 to 11
     - estimator weights, leading-zero count, normalisation, seed table
   * - 12 to 22
     - ten products on the shared multiplier, issued in cycles 11 to 20, last result in cycle 22
   * - 24
     - loop update of the trim accumulators (the update slot)
   * - 25
     - ``trim_tx0``, ``trim_tx1`` and ``trim_valid`` registered
   * - 26
     - ``trim_valid`` registered high again (release 1.2)

``trim_valid`` is therefore high in cycles 25 and 26 in release 1.2, and in cycle 25 alone in
releases 1.0 and 1.1. Between units the timing is fixed as follows: the combiner's ``band_valid``
with ``band_last`` in cycle 4 gives the correlator's ``acc_valid`` in cycle 8, and the estimator's
``acc_valid`` in cycle c raises ``trim_valid`` in cycle c+17. None of the combiner, correlator and
estimator can stall.

Group timing and flow control
=============================

A group is four chirps of 256 bins. Chirps 0 to 2 are written into the chirp store at address =
bin. During chirp 3 the store is read at the incoming bin, and the combiner forms the four bands of
every bin and receiver. Band select follows the combiner, so only the two transmitter bands travel
on to the packer.

The packer sends the TX0 band through a small FIFO to ``cube_*`` in bin order. The TX1 band is
written to the two buffer SRAMs at address = bin (TX1 bits [63:0] into buffer SRAM 0, bits
[127:64] into buffer SRAM 1) and drained after the group's 256th TX0 word has left. A group's
output is 512 words, TX0 bins 0 to 255 and then TX1 bins 0 to 255, with ``cube_last`` on the last
TX1 word only.

The drain of group g runs during chirps 0 to 2 of group g+1. The lane takes no word of chirp 3
of g+1 until that drain has finished.

Backpressure reaches ``fft_ready`` only through credits. In chirp 3, ``fft_ready`` is high only
while the TX0 FIFO has room for every chirp-3 bin already in flight. The FIFO depth is the number
of words that can be in flight between the input register and the FIFO, plus two. With
``cube_ready`` high the lane takes one word every cycle, 1024 cycles a group, and sends 512 words a
group. The trim latency is fixed whatever the cube side does.

``fft_ready`` is a register. It is 0 during the core reset and until the third rising edge of
``clk`` after ``rst_n`` rises, so the first word can be taken at the fourth edge. It is then high while the lane is not running, while it discards, and while it fills zeros after a
disable. In chirps 0 to 2 it is high. In chirp 3 it is high only when the previous group's drain
is done and the credit allows.

Chirp store
===========

Six SRAMs hold chirps 0 to 2. Each bin needs twelve 32-bit slots, one per receiver r (0 to 3) and
chirp n (0 to 2). Receivers 0 and 1 sit in SRAMs 0 to 2 and receivers 2 and 3 in SRAMs 3 to 5.
Within a pair the map is chirp-major: SRAM 3p + n holds chirp n of receivers 2p (bits [31:0]) and
2p + 1 (bits [63:32]).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM
     - Bits [31:0]
     - Bits [63:32]
   * - 0
     - receiver 0, chirp 0
     - receiver 1, chirp 0
   * - 1
     - receiver 0, chirp 1
     - receiver 1, chirp 1
   * - 2
     - receiver 0, chirp 2
     - receiver 1, chirp 2
   * - 3
     - receiver 2, chirp 0
     - receiver 3, chirp 0
   * - 4
     - receiver 2, chirp 1
     - receiver 3, chirp 1
   * - 5
     - receiver 2, chirp 2
     - receiver 3, chirp 2

SRAM 3p + n has ``A_DIN`` wired to bits [64p+63:64p] of the input word, with no multiplexer. It is
enabled only for a word taken in chirp n, which it writes whole with an all-ones mask, and for a
word taken in chirp 3, which reads it at address = bin. So each SRAM makes 256 writes and 256 reads
a group. The read data goes straight into registers at the SRAM pins, which load only at the edge
after a chirp-3 read.

Releases 1.0 to 1.2 used a receiver-major map (slot 3r + n in SRAM (3r + n) div 2), in which every
SRAM held halves of two chirps and was written in both. That cost 512 writes a group for each SRAM
(see the power plan below).

Band combiner
=============

Let x_n = I + jQ be receiver r's value in chirp n (16-bit signed). The combiner forms

   B_k = sum over n = 0..3 of x_n (-j)^(kn), for k = 0..3,

exactly. Multiplying by -j maps a + jb to b - ja, so every term is a sign change or a swap of I
and Q. The result needs 19-bit signed I and Q, because four values of -32768 negated give
+131072. The combiner is built as two radix-2 stages per receiver.

A transmitter on band k advances its phase by k x 90 degrees a chirp (code j^(kn)), and B_k
removes exactly that code.

At the combiner output the band select takes B[TX0_BAND] and B[TX1_BAND] of every receiver from
the configuration shadow. For the correlated receivers it also takes the two empty bands ea < eb,
the two band numbers that are neither transmitter band.

Rounding rules
==============

rhe(v, s) is v / 2^s rounded to the nearest integer, ties to even, in exact integer arithmetic.
Every rounding in the datapath is one of these.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Value
     - Rule
     - Range
   * - cube word (both transmitter bands)
     - sat16(rhe(B, 2))
     - [-32768, 32767]
   * - correlator operand, transmitter band T
     - sat12(rhe(B, 6))
     - [-2047, 2047], symmetric
   * - correlator operand, empty band E
     - sat12(rhe(B, 2))
     - [-2047, 2047], symmetric

sat16 clamps to [-32768, 32767]. sat12 clamps to [-2047, +2047], so that rounding can never give
+2048. Empty-band operands are four bits finer than transmitter-band operands because the leakage
is small. The estimator removes the factor 16 in its normalisation. The estimator's own floors and
roundings are given with its arithmetic below.

Output order
============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cube word
     - Content
   * - 0 to 255
     - TX0 band of bins 0 to 255, sat16(rhe(B[TX0_BAND], 2)) per receiver
   * - 256 to 511
     - TX1 band of bins 0 to 255, sat16(rhe(B[TX1_BAND], 2)) per receiver, ``cube_last`` on 511

Receiver r is in bits [32r+31:32r] with I in the low 16 bits, as on ``fft_data``.

Correlator
==========

``glz_leak_correlator #(CORR_RX)`` rounds its operands at edge 5 and accumulates over the 256 bins
of chirp 3 and the correlated receivers 0 to ``CORR_RX``-1. For every transmitter band t (0, 1)
and empty band e (ea, eb):

* C(e, t) = sum of E_e conj(T_t), that is Re += EI TI + EQ TQ and Im += EQ TI - EI TQ, 34-bit
  signed for each part.
* P(t) = sum of TI^2 + TQ^2, 34-bit unsigned.

The accumulators are cleared by the group's first chirp-3 bin, whose products replace rather than
add. The widths have margin: with two receivers every sum stays below 512 x 2 x 2047^2 <
2^32.

The interface carries the combiner values as packed vectors, receiver r at [38r+37:38r] with I in
the low 19 bits. The inputs are ``clk``, ``rst_n``, ``scan_en``, ``band_valid``, ``band_first``,
``band_last``, ``band_hold``, ``band_tx0``, ``band_tx1``, ``band_ea`` and ``band_eb``. The outputs
are ``acc_valid``, ``acc_hold``, ``p_tx0`` and ``p_tx1`` (34 bits), and the signed 34-bit
``c_a_tx0_re``, ``c_a_tx0_im``, ``c_b_tx0_re``, ``c_b_tx0_im``, ``c_a_tx1_re``, ``c_a_tx1_im``,
``c_b_tx1_re`` and ``c_b_tx1_im`` (a = ea, b = eb). ``band_hold`` travels with ``band_last`` and
comes out as ``acc_hold`` with ``acc_valid``. The accumulator bank sits behind its own clock gate.

Residual estimator
==================

The estimator turns the accumulators of a group into a phase error per transmitter, eps_t, and
updates the trims. All arithmetic is on integers and is given here exactly.

Why the empty bands carry the error
-----------------------------------

A transmitter on band k with a per-chirp phase-step error d gives a_k exp(jn(k pi/2 + d)) in
chirp n. Band e sees

   B_e = a sum over n of j^((k-e)n) exp(jnd), which is about j d a S(k-e),

with S(m) = w + 2w^2 + 3w^3 and w = j^m (the term without d sums to zero for e different from
k). S(1) = -2-2j, S(2) = -2 and S(3) = -2+2j. The transmitter's own band is B_k, about 4a. With
E = B_e / 4 and T = B_k / 64 the correlation of transmitter t, whose band is k_t, becomes

   C(e, t), about (j / 64) (d_t S(k_t - e) sum abs(a_t)^2 + d_o S(k_o - e) sum a_o conj(a_t)),

where o is the other transmitter. The second term does not average out over targets, so a single
empty band would carry the other transmitter's error into eps_t.

Cancelling weights
------------------

The estimator therefore combines both empty bands with weights w_a and w_b, each p + jq with p and
q in {-1, 0, 1}, and a shift s in {0, 1}, chosen so that

* w_a S(k_o - ea) + w_b S(k_o - eb) = 0, which removes the other transmitter exactly (to first
  order), and
* Re(w_a S(k_t - ea) + w_b S(k_t - eb)) = -2 x 2^s.

Then, with P(t) = sum abs(T_t)^2 = sum abs(a_t)^2 / 256,

   L_t = Im(w_a C(ea, t) + w_b C(eb, t)) = pa Im C(ea,t) + qa Re C(ea,t) + pb Im C(eb,t) + qb Re C(eb,t),

which is about -8 x 2^s d_t P(t). So L_t / (16 x 2^s x P(t)) = -d_t / 2. L_t is exact in 37-bit
signed arithmetic.

The table is found by searching every w_a, w_b and s. Where the transmitter bands are one or three
apart there is one solution. Where they are two apart there are two, and we take the one with
w_b = 1. The reference model repeats the search and checks it against this table.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 32 32

   * - (TX0_BAND, TX1_BAND)
     - ea
     - eb
     - t = 0: (w_a, w_b, s)
     - t = 1: (w_a, w_b, s)
   * - (0, 1)
     - 2
     - 3
     - (-1, 1-j, 0)
     - (1+j, -1, 0)
   * - (0, 2)
     - 1
     - 3
     - (j, 1, 1)
     - (-j, 1, 1)
   * - (0, 3)
     - 1
     - 2
     - (1+j, -1, 0)
     - (-1, 1-j, 0)
   * - (1, 0)
     - 2
     - 3
     - (1+j, -1, 0)
     - (-1, 1-j, 0)
   * - (1, 2)
     - 0
     - 3
     - (1-j, -1, 0)
     - (-1, 1+j, 0)
   * - (1, 3)
     - 0
     - 2
     - (-j, 1, 1)
     - (j, 1, 1)
   * - (2, 0)
     - 1
     - 3
     - (-j, 1, 1)
     - (j, 1, 1)
   * - (2, 1)
     - 0
     - 3
     - (-1, 1+j, 0)
     - (1-j, -1, 0)
   * - (2, 3)
     - 0
     - 1
     - (-1, 1-j, 0)
     - (1+j, -1, 0)
   * - (3, 0)
     - 1
     - 2
     - (-1, 1-j, 0)
     - (1+j, -1, 0)
   * - (3, 1)
     - 0
     - 2
     - (j, 1, 1)
     - (-j, 1, 1)
   * - (3, 2)
     - 0
     - 1
     - (1+j, -1, 0)
     - (-1, 1-j, 0)

The terms neglected above grow with d (about 1.6 d relative to the wanted term), a few percent
at one degree. The loop drives d towards zero, so they do not move the point it settles at.

Hold conditions
---------------

A transmitter's trim is held (not updated) when any of these is true. Each reason has a status
bit as listed in the interface document.

* The shadow's LOOP_EN is 0.
* The group carries ``band_hold``: it had a marker mismatch, it was closed with zeros by a disable,
  or the configuration at its sampling point was rejected.
* Low power: P(t) < max(P_MIN, 1).
* Range: P(t) is not low and abs(L_t) >= P(t) x 2^(4+s). This covers every abs(eps) >= 1, such as an
  interferer in an empty band.

Low power and range are evaluated at every update slot, whatever the other reasons. When neither
applies, eps_t lies within (-1, 1) and is computed as below. When either applies, eps_t is
reported as 0. A zero transmitter band gives P(t) = 0 and is held as low power even with
P_MIN = 0.

Normalisation and seed
----------------------

The reciprocal of P(t) follows Kwon and Draper, "Floating-Point Division and Square Root
Implementation using a Taylor-Series Expansion Algorithm with Reduced Look-up Tables", equation (1)
and the seed table of Section III.A, in fixed point.

* lz = number of leading zeros of P(t) in 34 bits. Pn = (P(t) << lz) mod 2^34, so bit 33 is 1.
* Y = Pn[33:17], 17 bits, the value Y / 2^16 in [1, 2).
* idx = Pn[32:26], the seven bits after the leading one.
* X0 = 128 + SEED[idx], the value X0 / 2^8, close to 1 / (Y / 2^16).
* Ln = L_t x 2^(lz - 21 - s), by a left shift or an arithmetic right shift (floor). Ln fits in
  18 signed bits.

The seed table has 128 entries of 7 bits:

   SEED[i] = floor(65536 / (257 + 2i) + 0.5) - 128, clamped to 0..127.

This is 256 / X, where X = 1 + (i + 0.5) / 128 is the midpoint of the interval that idx selects.
No entry needs the clamp (SEED[0] = 127, SEED[127] = 0). The RTL holds the table as a constant case
table. ``model/gen_seed_table.py`` prints it in that form, and its output equals the model's table.

Products
--------

One multiplier with a signed 18-bit operand A, an unsigned 18-bit operand B, a signed 36-bit
product and two pipeline stages serves both transmitters, five products each. Here >>> is an
arithmetic right shift (floor) and >> a logical one.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Product
     - Operands
     - Result
   * - A
     - Y x X0
     - u1.24. e = 2^24 - A, signed. abs(e) < 2^17 (the largest over every Y is 93,696)
   * - E2
     - abs(e) x abs(e)
     - ope = 2^17 + (e >>> 7), u1.17, the value 1 + e. ope2 = 2^17 + (E2 >> 31), u1.17, the value
       1 + e^2
   * - B
     - Ln x X0
     - q0 = B >>> 8, s1.16
   * - C
     - q0 x ope
     - q1 = C >>> 17, s1.16
   * - D
     - q1 x ope2
     - eps = D >>> 17, s1.16, signed 18 bits

So eps = L X0 (1 + e)(1 + e^2), the series 1 + e + e^2 + e^3 of equation (1) in two factors.
Any issue order that meets the latency is allowed. One order that does is A0, A1, B0, E2_0, B1,
E2_1, C0, C1, D0 and D1 in cycles 11 to 20, where the digit is the transmitter.

Over every reachable input, Ln lies in [-2^17, 2^17 - 1], q0 and q1 fit in 18 signed bits, and
eps lies in [-65539, 65535]. eps differs from 2^16 L_t / (2^(4+s) P(t)) by at most 5 units of
2^-16. The values at the negative end can pass -2^16 by a few units because every shift floors.
The reference model checks these bounds over all 2^16 values of Y.

Trim loop
---------

Each trim is kept in a 30-bit accumulator acc_t with 12 integer and 18 fraction bits, modulo
2^30. With G = LOOP_GAIN (0 to 15) from the shadow:

* delta = (eps << 11) >>> G (arithmetic, floor), so delta = eps x 2^(9-G) in units of 2^-18 LSB.
* acc_t is replaced by (acc_t - delta) mod 2^30.
* trim_t = ((acc_t + 2^17) >> 18) mod 4096, rounded half up.

A held transmitter keeps acc_t. Without the fraction bits a step below half an LSB would round to
zero and stop the loop short of its point at high G.

Loop sense and gain
-------------------

A positive trim step reduces the transmitter's phase advance per chirp by 2 pi / 4096. The
sequencer latches the trims with ``trim_valid`` and applies them from the group after the one in
which it latched them. The pulse of group g comes during group g+1, so trims measured in group g
act on group g+2.

Let u_g be the error of group g in trim steps, u_g = (d - 2 pi tau_g / 4096) x 4096 / (2 pi), with
tau_g the trim applied in group g. The estimator gives eps = -u_g pi / 4096, so the trim moves by
u_g (pi/8) 2^-G. The loop gain is K = (pi/8) 2^-G, at most 0.39, and with tau_(g+2) = T_g the loop
has the characteristic z^2 - z + K = 0. Its roots lie inside the unit circle for every G: at G = 0
they are complex with magnitude sqrt(K) = 0.63, and for G >= 1 they are real and the larger is
about 1 - K. The loop converges without growing overshoot, and at high G it needs about
ln(u_0) / K groups to come within one step of its point. The step of one slot is at most
2^9 abs(eps) x 2^-16, so 512 LSB, and 512.02 LSB at the negative end of eps.

The model's self-check closes the loop through the whole bit-exact datapath, with a sequencer
that applies the trims as above, two targets, 2 LSB of noise and ``CORR_RX`` = 1. From a 1 degree
error on one transmitter (11.4 steps) both trims stay within one step of their points after the
number of groups below, for either transmitter in error.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 10 18 18 18

   * - G
     - TX0 in error
     - TX1 in error
     - ln(11.38) / K
     - G
     - TX0 in error
     - TX1 in error
     - ln(11.38) / K
   * - 0
     - 5
     - 5
     - 6
     - 8
     - 1,629
     - 1,608
     - 1,585
   * - 1
     - 8
     - 8
     - 12
     - 9
     - 3,269
     - 3,212
     - 3,171
   * - 2
     - 22
     - 20
     - 25
     - 10
     - 6,505
     - 6,459
     - 6,341
   * - 3
     - 46
     - 46
     - 50
     - 11
     - 13,023
     - 12,842
     - 12,683
   * - 4
     - 94
     - 94
     - 99
     - 12
     - 26,037
     - 25,713
     - 25,365
   * - 5
     - 200
     - 199
     - 198
     - 13
     - 51,386
     - 50,947
     - 50,730
   * - 6
     - 403
     - 397
     - 396
     - 14
     - 102,038
     - 100,614
     - 101,461
   * - 7
     - 805
     - 794
     - 793
     - 15
     - 197,900
     - 195,486
     - 202,922

At G = 15 that is about 1.5 s of radar time (7.45 us a group).

The RTL estimator shows the same behaviour on its own. The trim loop bench (``make check-loop``)
closes ``glz_residual_estimator`` around the model's boresight scene without noise, at 24 cycles
a group, and runs every G from 0 to 15 until both trims stay within one step of their points.
It needs from 4 groups at G = 0 to 227,372 at G = 15, 5% over ln(11.38) / K up to G = 11 and 12%
over at G = 15. Its budget is 1.25 ln(11.38) / K + 20 groups, so G = 15 keeps 10% of it.

Update slot and trim loads
--------------------------

Every group that reaches the end of its chirp 3 has one update slot at edge 24 and one
``trim_valid`` pulse from edge 25, held or not. This includes groups with a marker mismatch,
groups closed with zeros by a disable and groups with a rejected configuration.

The pulse is two ``clk`` cycles wide in release 1.2, for an update slot and an immediate load
alike, so that exactly one rising edge of ``axi_aclk`` (``clk`` / 2) falls inside it and the
chirp sequencer, which samples on ``axi_aclk``, latches every update once, by edge 27. In
releases 1.0 and 1.1 it is one cycle wide, and a sequencer on ``axi_aclk`` misses every pulse
that rises on an ``axi_aclk`` edge. The trims are written only at the edge that raises the pulse,
and two pulses never merge, as the interface document states.

The change is small enough for a metal-only ECO. The flop ``trim_first`` takes the one-cycle term
of release 1.1, ``phase[15] | load_now``, and ``trim_valid`` takes that term ORed with
``trim_first``. The changed cone is the D input of the ``trim_valid`` flop alone, and the new flop
loads the net that drives it today. One spare scan flop, on ``clk`` with the core reset, and one
MUX2 with its select and its 1 input both on ``trim_first`` (or a NOR2 and an INV) make it.

A software TRIM write with at least one strobe set sets a pending load. At the next update slot
both accumulators are loaded with acc_t = TRIM_TXt x 2^18, replacing the loop's result in that
slot. A write that reaches the register file in the slot's cycle or before is taken in that slot.
While STATUS.RUNNING is 0 a pending load is applied at once, with a ``trim_valid`` pulse, and a
load still pending when RUNNING falls is applied then, without a write. ``load_now`` waits while
``trim_first`` or ``trim_valid`` is high, because that load can meet a write. A write that
arrives during a pulse stays pending and is loaded once ``trim_valid`` has been low for one
cycle, with its own pulse. Either way the trims change within three cycles of the write reaching
the register file. An immediate load is not an update slot: it changes neither the snapshots nor
GROUP_COUNT.

At each update slot the estimator gives the register file, per transmitter, the held flag, the
low-power and range flags, P(t) (34 bits), L_t (37 bits) and eps_t (18 bits).

Ingress, markers and enable
===========================

Ingress states
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - stopped
     - RUNNING = 0. Words are taken and dropped.
   * - discard
     - RUNNING = 1, waiting for ``fft_first``. Words are taken and dropped. The word with
       ``fft_first`` becomes bin 0 of chirp 0 and the lane goes to aligned.
   * - aligned
     - Counting bins and chirps, in a group or between groups. Every taken word is written or
       combined.
   * - flushing
     - A disable arrived in chirp 3. The rest of chirp 3 is filled with zero words while taken
       words are dropped.
   * - stopping
     - A disable has dropped or closed the group. Words are taken and dropped until the last
       drain has finished, then RUNNING falls.

After any reset and at every start the lane discards words until ``fft_first``.

Marker rules
------------

Every word taken in the aligned state is checked. ``fft_first`` must be 1 exactly at bin 0 of
chirp 0, and ``fft_last`` exactly at bin 255 of every chirp. On a mismatch:

* STATUS.MARKER_ERR is set (sticky),
* the group is marked held (``band_hold``),
* the group is finished on the lane's own count, so the word is used at its counted position, the
  group gives 512 cube words and has its update slot,
* after the group's last bin the lane discards words until the next ``fft_first``.

A counted group that drops two chirps would otherwise see chirps 2, 3, 0 and 1 as 0 to 3. C(e, t)
is then multiplied by j^(2(e-k)), which is -1 for the default bands, and the loop would turn to
positive feedback. Holding the group and realigning avoids that.

Enable and disable
------------------

CTRL.ENABLE is a level.

* When RUNNING = 0 and ENABLE = 1 the lane starts: RUNNING = 1, and it discards until
  ``fft_first``.
* When RUNNING = 1 and ENABLE = 0 a disable request is latched.

  * In the discard state or in chirps 0 to 2, the current group is dropped at once. It gives no
    cube words and no update slot, and words are dropped from the next cycle. RUNNING falls when
    the previous group's drain has finished.
  * In chirp 3 (latched after the edge that takes bin 255 of chirp 2, up to and including the
    edge that takes bin 255 of chirp 3), the remaining bins of chirp 3 are filled inside the
    lane with zero words (x_3 = 0, combined with the stored chirps 0 to 2), one per cycle as the
    credit allows, while incoming words are dropped. The group is held, finishes with 512 words
    and its update slot, and RUNNING falls when its TX1 drain is complete. If the last bin is
    taken at the edge that latches the disable, the group is held, with no zero word.

* A re-enable while a disable is in progress waits until the disable completes. The lane then
  starts again if ENABLE is still 1.

A disable therefore completes even when the FFT stream has stopped.

Configuration shadow
--------------------

The shadow holds TX0_BAND, TX1_BAND, LOOP_GAIN, P_MIN and LOOP_EN. It is loaded when bin 0 of
chirp 3 is taken, or filled with zero by a disable, from the register values present before that
edge. It then serves that group's band select, cube words, correlators and estimator, which are all
still busy with the previous group when chirp 0 of the next one starts. If TX0_BAND equals
TX1_BAND at that point the shadow keeps its previous values, STATUS.CONFIG_ERR is set and the
group is held. After the core reset the shadow holds the registers' reset values.

Register file and AXI link
==========================

The registers and the slave's behaviour at its ports are given in the interface document. The
slave passes one access at a time into the ``clk`` domain with a four-phase handshake:

* The slave raises ``req`` with ``we``, ``addr[11:2]``, ``wdata`` and ``wstrb`` held stable until
  it sees ``ack``, then drops ``req``.
* The register file acts once, on the rising edge of its synchronized ``req``, raises ``ack`` with
  ``rdata`` stable and holds it until ``req`` falls.
* The register file's history flop of ``req`` resets to 1, so a request still high when the core
  leaves reset is not acted on again.

Neither side can miss the other's level or repeat an access, W1C writes included. If the slave's
copy of the core reset is asserted when an access is captured or while it waits for ``ack``, the
access ends with SLVERR and ``req`` is dropped. The register file then did nothing or carried out
the whole access.

The snapshot registers sit behind their own clock gate and load at the update slot.

The ID register reads 0x474C5A02 in release 1.2 and 0x474C5A01 in releases 1.0 and 1.1, so that
software can tell the revisions apart. Only bits [1:0] of the ID entry of the read multiplexer
differ, which changes the D inputs of ``ack_read_data[1:0]`` when the address is 0.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 6.6667 ns (150 MHz); 7.2727 ns (137.5 MHz) up to release 2.1
     - everything except the AXI slave
   * - ``axi_aclk``
     - ``axi_aclk``
     - 13.3334 ns (75 MHz); 14.5454 ns (68.75 MHz) up to release 2.1
     - ``glz_axi_slave`` and its synchronizers

``axi_aclk`` is ``clk`` divided by two outside the block, with rising edges aligned at the pins.
The constraints create both clocks on their ports and time them together as related clocks.
Release 3.0 is the 150 MHz speed grade of release 2.1: the same function cycle for cycle, the
same outline, pins and port budgets in nanoseconds, and the margins of the timing plan below.

Resets
------

Each domain has its reset, active low and asserted asynchronously, through a ``glz_reset_sync``
(ports ``clk``, ``rst_n_in``, ``test_mode``, ``reset_n``, ``sync_reset_n``).

* ``reset_n`` comes from two flops with asynchronous clear, the first with D tied high, so it is
  asserted asynchronously and released synchronously. It is the asynchronous reset of the domain's
  ordinary flops.
* ``sync_reset_n`` is ``reset_n`` passed through two more flops without reset, so both of its
  edges are synchronous. It is used only as a synchronous clear of the flops that launch a
  crossing (on the AXI side request, address, write data, strobes and write flag, on the core side
  acknowledge and read data) and as the status input that says the other domain's reset is
  active. The crossing flops have no asynchronous reset at all, so they change only on clock
  edges, which static timing covers.
* In ``test_mode`` both outputs equal the ``rst_n_in`` pin through a bypass multiplexer, so the
  scan controls every reset.

There are three instances: the core reset on ``clk`` from ``rst_n``, the AXI reset on
``axi_aclk`` from ``axi_aresetn``, and the core reset on ``axi_aclk`` from ``rst_n`` for the
slave. The third holds even a short core pulse until the slave has seen it. Its ``reset_n``
clears the slave's AWREADY, WREADY and ARREADY asynchronously, as the AXI reset does, so no
handshake falls while ``rst_n`` is low. Its ``sync_reset_n`` falls at the second ``axi_aclk``
edge after ``rst_n`` and ends the accesses still waiting for the core with SLVERR.

``glz_bit_sync`` (ports ``clk``, ``reset_n``, ``d``, ``q``) is two flops with asynchronous reset
to 0. It carries the request into ``clk`` and the acknowledge into ``axi_aclk``.

* ``rst_n`` alone resets the datapath and the register file (ENABLE = 0, trims 0). ``fft_ready``
  is low as given under Group timing and flow control, and ``cube_valid`` and ``trim_valid`` are
  low.
* ``axi_aresetn`` alone makes the slave idle and drops its response. ``req`` falls at the third
  ``axi_aclk`` edge after ``axi_aresetn`` falls, because the synchronous reset passes two flops
  without reset, so an access issued in the two ``axi_aclk`` cycles before the reset can still be
  carried out whole, without a response. The core and its configuration are unaffected.

Modes
-----

Sign-off has two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis, and the
reset crossing entries name ``func`` only. In ``shift`` both clocks run at 20 ns (50 MHz),
``scan_en`` and ``test_mode`` are 1 by case analysis, and the reset bypass has its own crossing
entry with its reason.

Scan
----

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold ``clk``
flops and chain 7 the ``axi_aclk`` flops, so no chain crosses a domain. The chains are stitched by
location after the first global placement: a serpentine over tiles of 120 um, and within each tile
the flops of one clock branch (a clock gate's or the free tree) together, so that few links cross
the skew between branches. Release 2.1 and 3.0 used tiles of 240 um; the smaller tiles take the
scan wire from 210 to 197 mm, and the links toggle with the flops' outputs in the workload. None ends on the first stage of a synchronizer. The spare flops are
stitched in with the others.
``scan_out`` is tied to 0 in the RTL. The SRAM enables are forced off while ``scan_en`` is 1.

Clock gates
-----------

``glz_clock_gate`` (ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``) wraps
``sg13g2_slgcp_1`` (GCLK, GATE, CLK, SCE). ``test_enable`` is tied to ``scan_en``, so every gate
is open in mode shift. Every enable comes from registers through at most a small decode.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Gate
     - Registers
     - Enable
   * - ``u_chirp_store.u_delay_gate``
     - chirp-3 word delay (128)
     - word taken in chirp 3
   * - ``u_chirp_store.u_read_gate``
     - SRAM read registers and chirp-3 word (512)
     - ``delay_valid``
   * - ``u_band_combiner.u_stage_gate``
     - first radix-2 stage
     - ``store_valid``
   * - ``u_band_combiner.u_band_gate``
     - band select outputs
     - ``stage_valid``
   * - ``u_output_packer.g_entry[k].u_entry_gate``
     - FIFO entry k (128 each, 8 gates)
     - FIFO write at entry k
   * - ``u_output_packer.u_buffer_read_gate``
     - TX1 buffer read register (128)
     - ``drain_pins_q``
   * - ``u_output_packer.u_skid_gate``
     - skid register (129)
     - ``pop``
   * - ``u_leak_correlator.u_operand_gate``
     - rounded operands
     - ``band_valid``
   * - ``u_leak_correlator.u_product_gate``
     - products and squares
     - ``valid_round``
   * - ``u_leak_correlator.u_term_gate``
     - summed terms
     - ``valid_product``
   * - ``u_leak_correlator.u_accumulate_gate``
     - accumulator bank
     - ``valid_term``
   * - ``u_residual_estimator.u_work_gate``
     - estimator working registers
     - estimator busy
   * - ``u_regfile.u_snapshot_gate``
     - snapshot registers
     - update slot

There are 20 gates, 17 of them new in release 2.0. Releases 1.0 to 1.2 had only the last three.

Memories
========

Every SRAM sits behind ``glz_sram`` (ports ``clk``, ``enable``, ``write``,
``address[7:0]``, ``write_data[63:0]``, ``write_mask[63:0]``, ``scan_en``, ``read_data[63:0]``).
The module is defined in two files, one for each macro, and each level's file list names one of
them. The base takes ``rtl/glz_sram_256x64.sv``.
It ties A_MEN = enable and not scan_en, A_WEN = write, A_REN = not write, A_BM = write_mask and
A_DLY = 1, and every A_BIST input to 0, the BIST clock included. Synthesis shares the tie cells so
that none drives more than eight pins. Once the cells are placed, the tie nets of each value are
grouped again by place, eight pins to a tie cell at the middle of its pins, and the groups at SRAM
inputs are held. Without that the slew repair gave each of the 206 tied inputs of an SRAM a tie
cell of its own (1,649 tie cells in release 3.0, 12,000 um^2). Read data appears after the edge that samples the address
and is captured by a register in the next cycle, with no logic between the SRAM pin and that
register.

Timing margins at the SRAMs
---------------------------

The figures come from the kit's Liberty views of the SRAM and of ``sg13g2_sdfrbp_1``, at the
150 MHz period of release 3.0. The SRAM clocks are built 0.8 to 1.0 ns ahead of the flops' mean
arrival (useful skew), aiming at 0.9 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Read path, slow corner
     - With skew
     - Without
     - Note
   * - period
     - 6.67 ns
     - 6.67 ns
     - 7.27 ns up to release 2.1
   * - SRAM clock ahead of the capture flop
     - +0.90 ns
     - 0
     -
   * - read access, clock to A_DOUT
     - -5.30 ns
     - -5.30 ns
     - 5.15 to 5.46 over the table
   * - 5% OCV on the access
     - -0.27 ns
     - -0.27 ns
     -
   * - 5% OCV on both clock branches below the root
     - -0.13 ns
     - -0.13 ns
     - 0.9 ns SRAM branch, 1.8 ns flop branch
   * - flop setup
     - -0.25 ns
     - -0.25 ns
     -
   * - setup uncertainty
     - -0.22 ns
     - -0.22 ns
     -
   * - wire to the register at the pins
     - -0.05 ns
     - -0.05 ns
     -
   * - margin
     - 1.35 ns
     - 0.45 ns
     - sign-off +1.02 ns (R24)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Write hold on A_DIN and A_BM
     - Slow
     - Fast
     - Note
   * - SRAM clock ahead of the launching flop
     - +0.90 ns
     - +0.45 ns
     - the skew scales with the cell delays
   * - flop clock to output, shortest
     - +0.29 ns
     - +0.13 ns
     -
   * - SRAM hold requirement
     - -1.05 ns
     - -0.41 ns
     - up to 1.22 and 0.48 at slow edges
   * - hold uncertainty
     - -0.05 ns
     - -0.05 ns
     -
   * - margin
     - +0.09 ns
     - +0.12 ns
     - sign-off +0.72 and +0.33 ns (R24)

The write hold does not depend on the period. It sets the lower end of the lead: with 0.8 ns
(releases up to 2.1) it was -0.01 ns at slow and was closed with 0.1 ns of hold margin in the
router's repair, which adds a short delay on some of the 384 chirp-store data pins (the masks are
tied high since release 2.0). Without the skew the slow margin would be -0.81 ns on every one of
them. The address and enable pins need 0.85 ns of hold and get the same treatment.

The lead costs the write setup what it gives the read: data launched by the flops must reach
A_DIN before the SRAM's next edge, 0.9 ns early. The setup on A_DIN is negative, and the
shortest such path, from the band combiner to the packer's buffer SRAMs, kept +1.46 ns at
sign-off in R24 (+0.81 ns on a trial layout whose packer SRAMs led by 1.0 ns), so the lead's upper
end of 1.0 ns leaves it more than 0.5 ns. The read path meets the setup goal even without a lead
(+0.45 ns).

Timing plan at 150 MHz
----------------------

Release 3.0 runs release 2.1's RTL at 6.6667 ns with the setup goal of 5% of the period
(+0.333 ns at the slow corner with OCV, in mode ``func``) and the hold goal of +0.08 ns at the fast
corner. The port budgets stay in nanoseconds (FFT 3.3, cube 3.6, trims 4.0, AXI 5.8, shift 6.0),
so the 0.606 ns that the period loses falls on the paths between registers.

The baseline (R23: release 2.1's RTL and flow unchanged, clocks at 150 MHz) left no setup end under
+0.333 ns; its worst end was +0.538 ns. Each class of ends, its worst slack in the baseline and in
the release 3.0 candidate (C4 of R24, the layout that R25 signed off), and what holds it:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Class
     - R23
     - R24
     - Budget and fix
   * - SRAM read
     - +1.08 ns
     - +1.02 ns
     - access 5.30 ns; the lead of 0.9 ns (table above). No change.
   * - SRAM write
     - +2.11 ns
     - +1.46 ns
     - more than 0.5 ns with a lead of at most 1.0 ns. No change.
   * - residual estimator: shared multiplier and reciprocal
     - +0.85 ns
     - +0.58 ns
     - about 5.5 ns from the phase register's clock pin (clock to output, the operand select
       and the multiplier, with OCV) to the partial products, against 6.1 ns that the period
       leaves after setup and uncertainty, so about +0.6 ns at zero skew. The capture
       registers hang on the estimator's clock gate, and where that branch arrives 0.24 ns before the launching flop's free branch the end fell to
       +0.40 ns on a trial layout. The RTL is kept: no end fell under the goal. The routed stage
       now repairs setup to +0.383 ns on wires read as sign-off reads them.
   * - correlators: products and accumulators
     - +0.74 ns
     - +0.69 ns
     - the 34-bit accumulators stay split with a registered carry. No change.
   * - band combiner and output packer
     - +0.54 ns
     - +0.64 ns
     - SRAM read registers to the first radix-2 stage. No change.
   * - reset recovery and removal
     - +0.66 ns
     - +0.67 ns
     - the ends from the ``rst_n`` and ``axi_aresetn`` pins are bounded by ``set_max_delay`` 4.3 and
       6.8 ns and do not move with the period; the recovery ends from the synchronizers' outputs
       (797 ``clk`` and 53 ``axi_aclk`` registers) do, and keep +2.1 ns and +10.9 ns.
   * - clock-gate enable checks
     - +2.08 ns
     - +2.22 ns
     - every enable comes from a register through a small decode. No change.
   * - port paths
     - +0.90 ns
     - +0.73 ns
     - the budgets count from the mean clock arrival; the FFT inputs keep 3.3 ns. No change.
   * - other ``clk`` and ``axi_aclk`` paths
     - +1.01 ns
     - +0.81 ns
     - No change.

The margins between the flow's repair and sign-off come from a measured correlation
(``flow/slack_correlation.py``): placement and the tree stage repair to the goal plus the tree
stage's optimism at its 95th percentile over the ends within 1 ns (0.324 ns on the second trial
layout), and the routed stage repairs to the goal plus 0.05 ns, on wires extracted as sign-off
extracts them and read with sign-off's capacitance for each corner.

Power plan
==========

Release 2.0 keeps release 1.2's function, outline and limits and brings the workload's power, as
sign-off measures it (``power_mw``: the whole ``+test=workload`` run, mode func, typical corner),
from 96.97 mW to at most 85.0 mW. The breakdown of release 1.2's power by unit and kind (run R15)
is the starting point.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part of release 1.2
     - mW
     - Note
   * - six chirp-store SRAMs
     - 35.22
     - 5.87 each, enabled in three of four chirps
   * - two TX1 buffer SRAMs
     - 7.18
     - 256 writes and 256 reads a group, as needed
   * - flip-flops
     - 30.32
     - 4.5 to 5 uW for a flop clocked every cycle with steady data, about 10 uW with data
       switching, 1.5 uW behind the accumulator gate, which is open in a quarter of the cycles
   * - clock tree
     - 12.73
     - 0.27 mW of it below the three clock gates
   * - hold, repair and port buffers
     - 5.60
     -
   * - other logic
     - 5.36
     - 2.31 in the band combiner, 1.56 in the correlator
   * - spare and tie cells
     - 0.55
     - the clock pins of the 90 spare flops
   * - leakage (in the rows above)
     - 0.012
     - nothing to gain

An SRAM access costs 63.4 pJ for a write and 49.6 pJ for a read, whatever the mask, and nothing
without ``A_MEN``. The six chirp-store SRAMs are therefore worth most, then the register banks that
are clocked every cycle while their results are used only in chirp 3, and then the logic that
those banks feed.

Savings
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Saving
     - Mechanism and place
     - Estimate
     - Cost
   * - chirp-store slot map
     - SRAM 3p + n holds chirp n of one receiver pair, so it is written in one chirp instead of two
       (256 writes a group fewer for each of six SRAMs)
     - 12 to 13 mW
     - none in timing; the read data of a pair still come from its own three SRAMs
   * - chirp store read and delay registers
     - clock gates on ``delay_valid`` and on a chirp-3 word, 640 flops loaded in one cycle of four
     - 3 to 4 mW, and it holds the combiner's inputs (operand isolation of the adder tree)
     - one register to gate enable; the enable mux of none
   * - band combiner stages
     - clock gates on ``store_valid`` and ``stage_valid``, about 930 flops
     - 4 to 6 mW with the logic they feed
     - as above
   * - packer FIFO entries
     - one gate an entry, so a write clocks 128 flops instead of 1,024
     - 3 to 4 mW
     - 1,024 enable multiplexers fewer; a 3-bit compare before each gate
   * - packer skid and buffer read registers
     - gates on ``pop`` and on ``drain_pins_q``
     - about 1 mW
     - none
   * - correlator operands, products and terms
     - gates on the valid pipeline, about 790 flops loaded only in chirp 3
     - about 3 mW
     - the product path, the worst setup path of release 1.2, now launches on the operand gate's
       branch and captures on the product gate's, so its slack depends on the skew between them
   * - clock tree below the new gates
     - idle while its gate is closed
     - 2 to 4 mW
     - gated branches are balanced with the rest by the tree builder
   * - repair
     - setup repair aimed at what sign-off needs instead of 0.7 ns, and fewer hold buffers
     - measured in the layout runs
     - setup may fall to +0.364 ns, not below

The savings take about 35,000 um^2 of cells out of the netlist, mostly the FIFO's write selection,
so the utilization at the floorplan falls to 48.83% of the locked L core, below the plan's window
of 49 to 51%. Adding cells to fill it is not an option, and the outline is locked.

The SRAM enables now follow real accesses only. No chirp-store SRAM is enabled with an all-zero
mask, and none is read outside chirp 3. The TX1 buffers were already enabled for their 256 writes
and 256 reads alone.

Candidates that were judged and not taken:

* The ingress word registers. They load ``fft_data`` at every edge, but the workload takes a word
  in 94% of cycles, so a gate would save well under 0.1 mW. They are the FFT port registers, and a
  gate would move their clock arrival against the port budget.
* ``cube_data``, for the same reason on the cube side. It already loads only when the output is
  free.
* The register file and the AXI side. They take 1.56 mW together (0.87 mW in the register file
  on ``clk``, 0.69 mW in the AXI slave), mostly in registers that load on accesses already.
* Leakage, at 0.012 mW for the whole block.

Each saving is judged on a routed layout with sign-off's power and IR checks, and kept only if the
figure moves. The runs and their figures are in the run records. Every saving of the slot map and
the gates moved its part of the table and was kept (R16), and the block signs off at 61.76 mW
(R19). Setup repair aimed at 0.45 ns instead of 0.7 ns moved nothing (R18), so no setup margin is
spent and repair still aims at 0.7 ns.

Release 2.1 takes out the layout's buffering that no check needs (R20). Setup is repaired at global
route only where it fails, since that estimate reads 0.35 ns worse than the routed wires. Hold is
repaired only at the ends under the margin. The scan chains keep the flops of one clock branch
together within 240 um tiles, because a third of the links between two branches needed hold
cells. From the clock tree on, the repairs also time the shift mode. The routed block has 1,233
fewer cells, 13,105 um^2 less cell area and 0.21 mW less power than release 2.0's flow gave on the
same outline, with no setup margin spent.

Release 3.1 takes out of release 3.0 what the function and the timing don't need, on the same
netlist (R27). The tie nets are grouped by place after the scan chains, and the SRAM inputs keep
eight pins to a tie cell. The tree aims at a slower slew and a bounded skew (see Clocking), and
its SRAM branch starts at the pin. A placer buffer goes once the routed wires show that its nets
keep the fanout limit and its paths the margins, and the slew repair puts back what the joined
nets need. The scan tiles are 120 um. Hold is repaired to 0.02 ns over the goal, once more on the
final wires, since the routed stages read hold as sign-off does. The workload's power falls from
68.39 to 66.55 mW (the clock tree from 8.04 to 6.45 mW) and the cell area from 784,167 to
764,321 um^2. Synthesis still aims at 80% of the period: an aim set by group took 5,556 um^2 out
of the netlist, and the layout's repairs took back all but 2,315 um^2 of it while the setup margin
fell, so it was not kept.

Floorplan
=========

Outline and die
---------------

The outline is an L: a W x H rectangle with W = 2H, less its upper-right corner of W/3 x H/2,
which belongs to the range FFT. The L's area is

   A_L = W H - (W/3)(H/2) = (5/6) W H = (5/12) W^2.

Utilization is standard-cell area plus SRAM area over the L-shaped core, on the scan-inserted
netlist, and starts at 50%. The SRAMs take 8 x 93,180.5 um^2 = 745,444 um^2 (each 784.48 x
118.78 um). The core keeps margins of 10.08 um (21 sites) left and right and 11.34 um (3 rows)
top and bottom. A first guess at the die follows from the L alone,

   H = sqrt((3/5) (A_cells + 745,444 um^2) / 0.5),   W = 2H,

and H is then taken as the multiple of 3.36 um whose L core gives the utilization nearest 50%,
with W exactly 2H. H/2, the notch's lower edge, and the block's top edge then lie on the reserved
1.68 um Metal5 grid, and W is a multiple of the 0.48 um site. The outline is frozen once the
netlist is settled, as a figure in the floorplan script, and does not follow later netlists; the
floorplan report gives what the rule would give for the netlist at hand. The arrangement adapts
to the die, not the other way round.

Releases 1.0 to 2.0 used the die frozen at RTL freeze, with H taken on the 1.68 um grid. Release
2.0's power savings took about 35,000 um^2 of cells out, which put that die at 48.83%, so release
2.1 applies the rule again to release 2.0's netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - Cell area
     - W
     - H
     - Corridor
   * - plan, low end
     - 0.61 mm^2
     - 2,550 um
     - 1,275 um
     - 177 um
   * - plan, high end
     - 0.70 mm^2
     - 2,634 um
     - 1,317 um
     - 260 um
   * - releases 1.0 to 2.0
     - 0.724 mm^2
     - 2,688.00 um
     - 1,344.00 um
     - 174 um
   * - release 2.1
     - 0.688 mm^2
     - 2,654.40 um
     - 1,327.20 um
     - 148 um

The cell area is taken at the floorplan with every flop counted as its scan twin. The plan's rows
give the corridor as W - 2,373 um, before a channel was drawn between the first two SRAM columns.
The releases' rows give the corridor as drawn, beside a channel of 140 um (releases 1.0 to 2.0)
or 132.32 um (release 2.1), as the macro arrangement below explains.

Release 2.1's outline has a bounding box of 2,654.40 x 1,327.20 um (3,522,919.68 um^2). The
notch runs from (1,769.60, 663.60) um to the upper-right corner, exactly W/3 x H/2. The die in the
DEF, the abstract and the GDS is this L, 2,935,766.40 um^2. Its core (the core rectangle less the
notch) is 2,865,135 um^2. Release 2.0's netlist puts 1,433,650 um^2 of cells and SRAMs on it, which
is 50.04% at the floorplan. The neighbouring heights give 50.31% (1,323.84 um) and 49.77%
(1,330.56 um). The window of 49 to 51% leaves about 28,000 um^2 of cells either way before the
outline would have to be sized again.

Notch keep-out
--------------

The FFT abuts the notch's two inner edges. We keep every shape of the block, on every layer,
at least 0.90 um inside those edges, pins excepted. A neighbour that keeps the same distance on
its side then leaves 1.80 um between the two blocks' shapes, which meets the widest spacing that
applies across the edge. The rules that count are those between layers that both blocks draw
near an edge (IHP SG13G2 Open Source Layout Rules):

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Rule
     - Between
     - Spacing
     - Half
   * - NW.b1 (section 5.1)
     - NWell and NWell of another net
     - 1.80 um
     - 0.90 um
   * - TM1.b (section 5.22)
     - TopMetal1 and TopMetal1
     - 1.64 um
     - 0.82 um
   * - NW.b (section 5.1)
     - NWell and NWell of the same net
     - 0.62 um
     - 0.31 um
   * - Mn.f (section 5.17)
     - wide Metal2 to Metal5 lines
     - 0.60 um
     - 0.30 um
   * - Act.b, Mn.b, M1.b (sections 5.5, 5.17, 5.16)
     - Activ, Metal2 to Metal5, Metal1
     - 0.21 um or less
     - 0.11 um or less

The FFT's wells may be on another net than ours, so NW.b1 sets the keep-out at 0.90 um. Inside
it:

* The kit's cells draw NWell and pSD past their boundary, by 0.30 um at the sides and 0.39 um at
  the top. The rows that reach the keep-out therefore end at x <= 1,769.60 - 0.90 - 0.30 =
  1,768.40 um, snapped inward to the site grid at 1,768.32 um. Rows that run under the notch end
  with their top at y <= 663.60 - 0.90 - 0.39 = 662.31 um, snapped inward to the row grid at
  661.50 um. The core is therefore an L with its inner corner at (1,768.32, 661.50) um.
* Placement and every routing layer are blocked from (1,768.70, 662.70) um to the upper-right
  corner. On Metal3 along the upright edge and on Metal2 along the lower edge the blockage opens
  around each FFT pin, 0.21 um to either side, so that only the pin's own wire enters.
* The FFT pins are 2.0 um long and end exactly on the edges, at x = 1,769.60 um (Metal3) and
  y = 663.60 um (Metal2).

The floorplan check holds the placed design to this. The die's width must be exactly twice its
height and the notch exactly W/3 x H/2, to the database unit, and a row, cell or well past the
notch's edges or in the keep-out fails. The outline check reads every layer of the routed GDS and
fails on a die that is not exactly 2:1 and on any shape past the L or in the keep-out, other than
a pin and its own wire. Each fails on a die three sites (1.44 um) off 2:1 in its self-test.

Macro arrangement
-----------------

A row of three SRAMs takes 3 x 784.48 = 2,353.44 um. The first column stands at the core's left
edge and the third at its right edge. Between the first two runs a channel for the vertical wires
that would otherwise cross the SRAMs, and the rest of the core's width is the input corridor
between the second and third. On release 2.1's die the core is 2,634.24 um wide, the channel
132.32 um and the corridor 148.16 um. Releases 1.0 to 2.0 had a 140 um channel and a 174 um
corridor. The die's 33.6 um of lost width would all have fallen on the corridor. On release 2.1's
first layout, with a 140 um channel and a 140 um corridor, the corridor's routed Metal2 to Metal4
were 12% fuller than the channel's (R20), so the channel gives 8 um to the corridor.

* Chirp store: two rows of three SRAMs in the lower half, facing a horizontal spine. Column c
  holds SRAM 2c in the upper row, in orientation N with its pins down, and SRAM 2c + 1 in the
  lower row, in FS with its pins up. The spine holds the read registers, the write fan-out and the
  combiners, and is the densest area. With this order receivers 0 and 1 (SRAMs 0 to 2) sit in the
  first two columns. Receivers 2 and 3 have chirp 0 in SRAM 3, in the second column, and chirps 1
  and 2 in the third, so 64 read bits cross the corridor (32 with the receiver-major map of
  releases 1.0 to 1.2).
* Input corridor: the gap between the second and third SRAM of the upper row, under the inner
  corner of the notch. The first two SRAMs of each row may abut. The FFT pins drop through the
  corridor into the spine, and the transmitter bands (256 bits after rounding) and the correlator
  operands go up through it. Should the corridor come out under about 130 um, the crossing buses
  move to TopMetal1 over the macros.
* Buffer SRAMs: at the top of the upper-left region, orientation N, facing the packer below them.
* Correlators and estimator: around the inner corner of the notch, next to the corridor.
* AXI slave and register file: a strip along the bottom edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Edge
   * - ``fft_*``
     - both inner edges of the notch, near its inner corner
   * - ``cube_*``
     - left edge, beside the packer
   * - ``trim_*``
     - bottom edge, below the estimator
   * - ``axi_*``, ``clk``, ``axi_aclk``, resets, ``scan_*``, ``test_mode``
     - bottom edge

Halos
-----

Every macro keeps a 10 um placement halo. Channels that carry buses get soft placement blockages
where the congestion map asks for them. Nothing is placed or drawn in the notch.

Spare cells
===========

Release 1.2 will be a metal-only change of the release 1.1 layout. It will stretch the estimator's
``trim_valid`` pulse to two ``clk`` cycles and change the ID constant in the register file's read
multiplexer. Release 1.1 therefore carries spare cells in its base layers, and a change rewires them
on the metal and via layers alone.

Kinds
-----

The spares come in clusters of ten cells, each with the three tie cells that hold its inputs.

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 40

   * - Kind
     - Cell
     - Per cluster
     - Typical use
   * - scan flop
     - ``sg13g2_sdfrbp_1``
     - 2
     - a new register bit or a delayed copy; ``Q_N`` gives the inverted state without an inverter
   * - NAND2
     - ``sg13g2_nand2_1``
     - 2
     - decodes, AND-OR terms
   * - NOR2
     - ``sg13g2_nor2_1``
     - 2
     - decodes, OR terms with an inverter
   * - inverter
     - ``sg13g2_inv_2``
     - 2
     - polarity, and the output of a patch
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
     - a load enable, a constant replaced under a select
   * - buffer
     - ``sg13g2_buf_2``
     - 1
     - a long wire to the load
   * - tie cells
     - ``sg13g2_tielo`` (2), ``sg13g2_tiehi`` (1)
     - 3
     - at most eight inputs each, as elsewhere in the block

The NAND2, NOR2 and mux have drive 1, because the logic of a patch stays within one cluster or
its neighbours and drives one or two pins. The inverter and the buffer have drive 2, because one of
them usually ends a patch and carries its result to the register or port it feeds, up to the reach
given below. There, 300 um of wire and a pin load the driver with about 55 fF. At the slow corner a
drive-1 NOR2 rises in 0.84 ns into 65 fF, over the 0.8 ns that the repair keeps under the 1 ns
slew limit, and a drive-2 inverter or buffer in under 0.26 ns.

The spare flops are the design's scan flop with a ``Q_N`` pin added. Each is a sink of its clock
tree and a link of a scan chain from the start, so a change that uses one rewires its ``D`` (and
``RESET_B`` where the new register needs the domain's reset) and leaves the trees and the chains as
they are.

Count
-----

We sized a cluster from the late changes that the estimator (including the trim outputs), the
register file and the AXI slave are likely to need. The first two are those planned for release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 16 11 11 11 11

   * - Change
     - Unit
     - Flops
     - NAND2, NOR2
     - Inverters
     - Muxes
   * - ``trim_valid`` stretched to two ``clk`` cycles
     - estimator
     - 1
     - 1
     - 1
     - 0
   * - ID constant changed in two bits, address decode rebuilt
     - register file
     - 0
     - 11
     - 2
     - 0
   * - register bit added, written and read back
     - register file
     - 1
     - 2
     - 1
     - 1
   * - four-bit field clamped by a saturating compare
     - estimator
     - 0
     - 4
     - 1
     - 1
   * - AXI handshake output held one more ``axi_aclk`` cycle
     - AXI slave
     - 1
     - 1
     - 1
     - 0

The stretch is a flop that holds the pulse one cycle longer and an OR of the two (NOR2 and
inverter) ahead of the port buffer. The ID change needs a zero decode of the ten address bits
(nine NAND2 and NOR2 gates) and one gate and one inverter for each changed bit. It takes four gates
if the decode that the read multiplexer already has can be reused. Every change of the table but
the ID change fits one cluster, and the ID change takes the two-input gates of three neighbouring
clusters. The second flop of a cluster leaves room for another change close by.

A grid over the logic area (below) gives 45 clusters, so the block has 450 spare cells, 1.02% of
the 44,127 cells of the netlist, and 135 tie cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - scan flops
     - 90 (86 on ``clk``, 4 on ``axi_aclk``)
   * - NAND2, NOR2, inverters
     - 90 each
   * - muxes, buffers
     - 45 each
   * - tie cells
     - 135

The spare cells and their tie cells are no part of the function. Where the cell count is compared
with the planned size of 44,000 cells, they are left out.

Spread
------

The core is cut into 9 x 6 tiles of 296.4 x 219.9 um. A tile gets one cluster, in a single row at
the free stretch of row nearest its centre, if it has a stretch as long as a cluster (73.4 um with
the padding). Rows exclude the SRAMs with their 10 um halos and the notch, and the channel between
the first two SRAM columns is left out too. The nine tiles over the notch get none, so 45 tiles
hold a cluster.

A register in a tile lies within 148.2 + 109.9 = 258 um (Manhattan) of the tile's centre. A cluster
sits near that centre, or at the edge of an SRAM that covers it. We bound the distance from every
register of ``u_residual_estimator``, ``u_regfile`` and ``u_axi_slave`` to the centre of its
nearest cluster at 300 um. The place stage measures that distance after legalization and stops
with an error above the bound. Over the 1,121 registers of release 1.1 it is at most 242.4 um,
at ``u_residual_estimator.quotient_first[1][11]``.

Every cluster's first flop is on ``clk``. The second is on ``axi_aclk`` in each cluster that is the
nearest one to an ``axi_aclk`` register, and on ``clk`` elsewhere. That gives four ``axi_aclk``
spares along the bottom strip, so every ``axi_aclk`` register has one within the same reach. An
``axi_aclk`` flop in all 45 clusters would spread that tree, 165 sinks in the bottom strip and
delayed at its root to the ``clk`` latency, over the whole die.

Connections and names
---------------------

* Every spare input is tied low, except ``RESET_B``, which is tied high so that the chains shift
  through the spare flops. ``SCD`` and ``SCE`` come from the chain stitching, which orders the
  spare flops by location with the others. A spare's tied ``D`` keeps it off the chains' tails
  like a synchronizer's first stage, so a change may make any spare flop a first stage.
* The gate outputs are left open.
* Cells are named ``spare_<cluster>_<kind><n>`` with the kinds ``flop``, ``nand``, ``nor``,
  ``inv``, ``mux`` and ``buf``. The tie cells are ``spare_<cluster>_tielo<n>`` and
  ``spare_<cluster>_tiehi<n>`` on the nets ``spare_<cluster>_low<n>`` and
  ``spare_<cluster>_high<n>``.
* The gates, the tie cells and their nets are set don't-touch as soon as they are wired, and the
  mark is kept in the database. The flops are not, because the clock tree builder stops on a held
  sink. A change must lift the mark from the cells and nets that it rewires.
* Every layout stage from placement on checks that each spare keeps its cell, its tie inputs, its
  clock and its open outputs, and stops otherwise. ``make handoff`` lists the spares by name,
  master and position in ``glazing_ddm_spares.tsv`` and checks the same on the routed netlist.

Manufacturability rules
=======================

These rules tighten the kit and are built into the flow from the first placement.

* Metal5 tracks follow the kit's technology LEF (pitch 0.42 um, offset 0), so they lie at y =
  0.42k from the die's lower edge. The flow sets this grid explicitly because the platform's
  default differs. Every track with k divisible by 4, at y = 1.68m, is reserved across the whole
  block for the chip's front-end control and calibration nets.
* No block shape may come within 0.31 um of a reserved centre line, or within 0.34 um for a shape
  0.39 um wide or wider. The check reads the reserved lines from the database's track grid, and a
  separate check compares that grid with the technology LEF.
* The chip places the block's origin on a multiple of 1.68 um in y, so the reserved lines stay on
  the chip's grid.
* Clock trunks, from the root to the last buffer level before the leaves, are routed on Metal4
  and Metal5 only, apart from pin access.
* Every flop and every cell with four or more signal pins has one site of padding on each side.
* No block shape is on TopMetal2.
* The SRAMs block Metal1 to Metal4 over their whole area. Signal routing uses Metal1 to TopMetal1.

Clocking
========

The ``clk`` trunk starts at its pin on the bottom edge, runs on Metal4 and Metal5 into the spine
and through the corridor to the upper-left region. The tree builder makes the register tree, with
clusters of at most eight sinks, and the trunk nets are routed on Metal4 and Metal5.

The tree's structure is set from the sinks' placement by three bounds, and the builder chooses
levels and sizes within them:

* Leaf clusters of at most eight sinks, Liberty's fanout limit. The 5,703 sinks take about 800
  leaves of seven sinks each.
* A slew of 0.15 ns at the register clock pins at the slow corner. Sign-off allows 150 ps at
  typical, where the same tree reads about 0.1 ns. At the builder's own aim of 84 ps the leaves
  and the levels above them were sized one step up (399 ``buf_8`` against 294), and the tree drew
  8.04 mW in release 3.0.
* At most 0.25 ns of skew, own and lent to setup. Without a bound the builder lent up to 0.49 ns,
  and the free flops sat two to three levels below the gated ones. Their deepest two levels drew
  2.7 mW for 836 flops.

On release 3.1's placement the tree has 8 levels and 958 buffers at the tree stage (986 routed),
draws 6.45 mW and spreads over 1.34 to 1.64 ns there. Tree buffers that drove only SRAM clock pins
before the SRAM branch took them are removed with the buffers above them that fed nothing else.

The eight SRAM clock pins hang on a branch of their own off the ``clk`` pin: a buffer beside the
pin, one buffer for each row of SRAMs (the chirp store's six, the packer's two) at the middle of
the row's clock pins, and one beside each SRAM's pin. The row buffers are sized so that the SRAMs
are clocked 0.8 to 1.0 ns ahead of the flops' mean arrival on the tree stage's estimate, aiming at
0.9 ns (see the SRAM margins). No wire of that branch loads a net of the register tree. In
release 3.0 the branch started at the register tree's root buffer, some 500 um from the pin, and
the SRAMs arrived 0.76 to 0.96 ns after the edge; a tree of 1.52 ns then left a lead of 0.68 ns.
The routed wires add more to the register tree than to the branch, so the lead reads 0.1 to
0.2 ns longer at slow after routing (release 3.1: 0.89 ns at the tree stage, 0.98 ns routed). In
release 2.1 each SRAM's buffer climbed the register tree instead, and four came to rest on its
only first-level net, whose buffer the tree builder had sized for three loads; that stage took
0.43 ns on the routed layout (0.23 ns in release 2.0), and every flop's insertion delay rose with
it to 2.04 ns (1.73 ns in release 2.0).

The mean insertion delay of the ``clk`` flops is at most 1.846 ns at the slow corner at sign-off,
release 3.0's figure (R25). The slew aim lengthens the tree after routing, so this bound, not the
power, limits the aim.

The 5% derates act on the part of the tree that launch and capture do not share: on the SRAM
paths everything below the ``clk`` pin, between flops the levels below their common branch. A
tree of 2.0 ns therefore costs the SRAM paths about 0.14 ns and paths between flops up
to about 0.15 ns, which the margins above and the timing plan allow for; each 0.1 ns more costs
about another 0.01 ns.

``axi_aclk`` gets its own small tree in the bottom strip, delayed at its root to the insertion
delay of the ``clk`` tree. The mean arrivals of the two clocks stay within 0.1 ns of each other.
The tree stage matches them on estimated wires, and routing adds 0.2 to 0.4 ns more to the larger
``clk`` tree, so a stage after routing measures the gap at the slow corner on wires extracted
and scaled as sign-off extracts and scales them (since release 3.0; before, on the router's own
extraction, which read the gap 0.1 ns too small) and adds a delay cell ahead of the ``axi_aclk``
root where that narrows it. Where one cell leaves
more than 0.1 ns, it adds a second and a third the same way.
Without that match a 0.5 ns ``axi_aclk`` tree against a 2 ns ``clk`` tree would give about
-1.25 ns of hold on the crossing bits, and some hundred hold buffers.

Power grid
==========

* Metal1 rails along the standard-cell rows.
* Metal4 straps (vertical) in the logic areas.
* Metal5 straps (horizontal) 1.0 um wide, centred 0.84 um above a reserved line. They span
  1.68m + 0.34 to 1.68m + 1.34 um, so they keep 0.34 um from both reserved neighbours.
* TopMetal1 straps (vertical) as the block's power pins.
* Nothing on TopMetal2, and nothing in the notch.

The SRAMs' Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) join Metal5 straps over each macro.
Vias to the straps carry enough cuts for the kit's DC limit of 0.4 mA per cut. A chirp-store SRAM
written every cycle draws 63.4 pJ x 150 MHz = 9.5 mA (8.7 mA at 137.5 MHz), so each SRAM rail
gets at least 44 cuts (1.8 times the minimum of 24).

The DC limits are those of the IHP SG13G2 Open Source Process Specification, section 2.15
(Maximum Current Densities), for 11 years at 105 C. That table gives the via limits per via
(0.4 mA for Via1 to Via4, 1.4 mA for TopVia1, 10 mA for TopVia2), and the kit's technology LEF
carries the same figures, although LEF defines cut-layer values per um^2. The current density
check therefore reads them per cut. The kit gives no derating to the 125 C of the slow corner,
so we keep the grid well below the limits instead.

IR-drop budget
--------------

The limit is 3% per rail, 36 mV at 1.2 V, judged at the crossings of the block's TopMetal1 straps
with the chip's TopMetal2 straps, taken at 75.6 um pitch. The block is one level, so the whole
budget is its own.

* SRAMs (typical Liberty energies, 63.4 pJ a write, 49.6 pJ a read): a group makes 2,048 writes
  and 2,048 reads since release 2.0 (3,584 writes before), 232 nJ in 7.45 us, so 31 mW (44 mW).
* Logic (estimate, about 8,000 flops and 24,000 other cells at typical activity): 25 mW.
* Together about 70 mW, 58 mA, an average of 21 mA/mm^2 over the L and about twice that in the
  spine.

We split the 36 mV into 12 mV for the Metal1 rails, 16 mV for the Metal4 and Metal5 straps and
their vias, and 8 mV for the TopMetal1 straps. A Metal1 rail (0.44 um wide, 0.135 ohm per square)
between Metal4 straps 50 um apart in the spine, at 42 mA/mm^2 over a 3.78 um row, drops 0.02 mV
at its midpoint, so the rails are far inside their share. The straps are sized for the SRAM cut
counts and for electromigration rather than for IR drop. The static analysis of the routed
database gives the figure, with the workload's activity once it exists.

Margins
=======

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Margin
     - Basis
   * - setup, slow corner with OCV
     - +0.333 ns
     - 5% of the 6.6667 ns period, release 3.0's goal; the routed repair aims at +0.383 ns,
       once more on the final wires
   * - hold, fast corner
     - +0.08 ns
     - release 3.0's goal; the routed repair aims at +0.10 ns, once more on the final wires
   * - SRAM read path, slow
     - 1.35 ns
     - useful skew 0.9 ns, access 5.30 ns, at 6.6667 ns (1.98 ns at 7.2727 ns with 0.8 ns)
   * - SRAM write hold
     - +0.09 ns slow, +0.12 ns fast
     - lead 0.9 ns; closed by hold repair where the wires take it
   * - ``clk`` insertion delay
     - at most 1.846 ns
     - slow corner, sign-off's mean over the flops; release 3.0's figure, which release 3.1 keeps
   * - trim latency
     - 2 cycles
     - 25 edges against the bound of 27
   * - IR drop
     - 36 mV per rail
     - 3% at 1.2 V, split as above
   * - utilization
     - 50%
     - die from the formula above
   * - corridor
     - 177 to 260 um
     - TopMetal1 buses below 130 um

Sign-off names
==============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - level
     - ``glazing_ddm`` (top module and configuration name)
   * - modes
     - ``func``, ``shift``
   * - clocks
     - ``clk``, ``axi_aclk``
   * - corners
     - the kit's slow, typical and fast
   * - bench figures
     - ``FIGURE group_cycles N`` from the workload run, ``FIGURE trim_latency_cycles N`` from
       every run that ends a group

Project scripts measure what the sign-off command does not: utilization over the L, skew and
insertion delay per clock, the manufacturability report, current density against the kit's
limits, the scan shift simulation through every chain, and the four-state check that no control
output is unknown after reset.

Risks
=====

* Congestion in the spine and the corridor. Every fourth Metal5 track is lost and the SRAMs take
  Metal1 to Metal4, so Metal5 and TopMetal1 over the macros are the only relief. We judge the
  arrangement at global route.
* The trim loop. Ten dependent products on one multiplier must finish by cycle 22, two cycles
  inside the bound.
* SRAM timing. A 5.3 ns read and a 1.05 ns write hold at the slow corner depend on the useful skew
  and on flops placed at the pins.
* The 150 MHz grade (release 3.0). The residual estimator's shared multiplier keeps about +0.6 ns
  at zero skew, and the skew between its clock gate's branch and the free tree moves it by a
  quarter of a nanosecond from one layout to the next.
* The recovery (release 3.1). The tree's slew aim and the insertion-delay bound pull against each
  other, and the same settings gave 1.60 to 1.93 ns on different placements. Hold is repaired to
  0.02 ns over the goal, so a flow change that moves the final wires after the last hold repair
  shows at sign-off.
* Die width. Below about 0.60 mm^2 of cells the corridor shrinks under 130 um and the crossing
  buses need TopMetal1.

Long-range derivative
=====================

``glazing_ddm_lr`` is the lane of the long-range corner radar, whose range FFT gives 512 bins a
chirp. It is built from the same RTL as ``glazing_ddm``, with ``BINS`` = 512, and keeps the
function, streams, modes, clocks, ports and register map of release 3.1. The top module holds one
instance of ``glazing_ddm`` named ``u_lane`` and passes ``CORR_RX`` down to it, so every instance
name of the derivative starts with ``u_lane``. Its SRAMs are the eight
``RM_IHPSG13_1P_512x64_c2_bm_bist``, in the same roles as in the base. Its first release is LR 1.0.

The chapters above hold for the derivative with 512 bins in place of 256. This chapter gives
every figure that changes, and the reasons why the rest does not.

Bin count
---------

``BINS`` sets the items below and nothing else. At 256 the RTL gives release 3.1's netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``BINS`` = 256 (base)
     - ``BINS`` = 512 (derivative)
   * - bin counters and bin fields (ingress, chirp store, combiner, packer drain)
     - 8 bits, last bin 255
     - 9 bits, last bin 511
   * - SRAM wrapper file and macro address
     - ``rtl/glz_sram_256x64.sv``, 8 bits
     - ``rtl/glz_sram_512x64.sv``, 9 bits
   * - group length with ``cube_ready`` high
     - 1024 cycles
     - 2048 cycles
   * - cube words a group
     - 512
     - 1024
   * - ID register
     - 0x474C5A02
     - 0x474C5A82
   * - P_MIN reset (register, configuration copy and shadow)
     - 0x00000100
     - 0x00000200

Both SRAM files define the module ``glz_sram`` with the same ports, apart from the width of
``address``. A level picks its macro by naming one of the two files in its file list. We keep the
macro out of a generate branch, because a branch would add a scope to every macro instance name
and move the base's netlist.

Group and cube stream
---------------------

A group is four chirps of 512 bins, taken in bin order, chirp 0 first. ``fft_first`` is high on
bin 0 of chirp 0 and ``fft_last`` on bin 511 of every chirp. Chirps 0 to 2 are written into the
chirp store at address = bin, and chirp 3 reads it at the incoming bin. Each chirp-store SRAM
therefore makes 512 writes and 512 reads a group, and each buffer SRAM the same.

A group's output is 1024 cube words:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cube word
     - Content
   * - 0 to 511
     - TX0 band of bins 0 to 511, sat16(rhe(B[TX0_BAND], 2)) per receiver
   * - 512 to 1023
     - TX1 band of bins 0 to 511, sat16(rhe(B[TX1_BAND], 2)) per receiver, ``cube_last`` on 1023

The TX1 band is written to the buffer SRAMs at address = bin and drained once the group's 512th
TX0 word has left the FIFO. The drain of group g runs in chirps 0 to 2 of group g+1, which give it
1536 cycles for 512 words, and the lane takes no word of chirp 3 of g+1 until it has finished.
With ``cube_ready`` high the lane takes one word every cycle, so a group takes 2048 cycles and
sends 1024 words. The FIFO depth and the credit rule do not depend on the bin count.

A group finished on the lane's own count after a marker mismatch, and a group closed with zeros
by a disable, also give 1024 words. A disable counts as in chirp 3 when it is latched after the
edge that takes bin 511 of chirp 2, up to and including the edge that takes bin 511 of chirp 3,
and the shadow is loaded when bin 0 of chirp 3 is taken. Update slots are at least 2048 cycles
apart.

Trim latency
------------

No stage between the input register and ``trim_valid`` depends on the bin count, so the edge
table holds as it stands. Edge 0 is the edge that takes bin 511 of chirp 3 (or the last zero word
of a disable), the update slot is at edge 24, and ``trim_valid`` rises at edge 25 and falls at
edge 27. The trim latency is 25 edges in every group, as in the base, against the bound of 27.
It does not depend on ``cube_ready``.

Correlator widths
-----------------

The operands are clamped to +-2047, so one receiver adds at most 2 x 2047^2 = 8,380,418 to any sum
in a bin. The correlator is the base's, with the same term and accumulator widths.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - ``CORR_RX``
     - Term width
     - Largest sum, 256 bins
     - Largest sum, 512 bins
     - Accumulators
   * - 1
     - 24 bits
     - 2,145,387,008 < 2^31
     - 4,290,774,016 < 2^32
     - 34 bits
   * - 2
     - 25 bits
     - 4,290,774,016 < 2^32
     - 8,581,548,032 < 2^33
     - 34 bits

The signed accumulators hold -(2^33) to 2^33 - 1, so the largest sum at 512 bins keeps 8,386,559
to spare. The upper accumulator bits still step by at most one a bin, because the term width is
unchanged. L_t adds at most four such sums, so abs(L_t) < 2^35 and it stays exact in 37 signed
bits.

Estimator normalization
-----------------------

P(t) doubles with the bin count. At 512 bins its leading one can sit at bit 32 with two receivers
and at bit 31 with one, so lz reaches 1 and 2, where the base stops at 2 and 3. The estimator
already covers the whole 34-bit range, and its RTL is the base's:

* lz is counted over all 34 bits, and Pn, Y and idx are taken from P(t) << lz as before.
* The RTL forms Ln by shifting L_t x 2^12 (49 bits) right by 33 - lz + s, a 6-bit count. At lz = 1
  and s = 1 the count is 33, inside its range.
* The range test compares abs(L_t) with P(t) x 2^(4+s) in 39 bits, which holds every 34-bit P(t).
* A group that passes the range test has abs(L_t) < P(t) x 2^(4+s) < 2^(38-lz+s), so abs(Ln) < 2^17
  and Ln fits in 18 signed bits for every P(t).

For the same power and leakage per bin, P(t) and L_t both double, so eps, the trim step and the
loop gain are those of the base. The trim loop bench takes twice the base's power range.

P_MIN
-----

P_MIN is compared with P(t), the power summed over the group's bins and the correlated
receivers. Its reset value is ``BINS`` (0x00000200 in the derivative), in the register, in the
ingress copy and in the shadow, so the default threshold means the same mean power per bin as the
base's 256. A value written for the base must be doubled for the derivative. With two receivers
P(t) can exceed 2^32 at 512 bins, so bit 0 of POWER_TXt_HI can be set.

ID
--

The ID register reads 0x474C5A82 in the derivative and 0x474C5A02 in the base. Bit 7 marks the
512-bin lane, so the two differ in one bit of the read multiplexer's ID entry.

Timing at 150 MHz
-----------------

The 512x64 reads 1.265 ns slower than the 256x64 at every point of the slow table: 6.48 ns
against 5.22 ns at a 0.107 ns slew, or 1.33 ns more with the 5% derate. That is more than the
period, so the read needs a lead longer than the base's. The hand table of the SRAM margins is
0.33 to 0.54 ns optimistic against sign-off, which read the base's read path at +1.02 ns with a
routed lead of 1.11 ns (R24, R25). The same path at 512x64 would read about -0.31 ns at that lead,
so the setup goal of +0.333 ns needs about 1.75 ns of lead on the routed wires. We set the lead
from that measurement, not from the table.

* The SRAM clocks lead the flops' mean arrival by 1.6 ns at the tree stage. Routing adds more to
  the register tree than to the SRAM branch, and the routed lead reads 1.66 to 1.73 ns at slow.
* The SRAM branch still starts at the ``clk`` pin. A branch of about 0.75 ns plus the lead is
  longer than the register tree would be on its own, so the tree stage puts delay cells beside
  the pin ahead of every load except the SRAM branch. ``axi_aclk``'s root is delayed to match, and
  the mean arrivals of the two clocks stay within 0.1 ns.
* The read data goes straight into flops at the macro pins, as in the base.

The lead costs the write setup as much as it gives the read. Measured on the placed and routed
trials at the chosen lead, the write class (band combiner to the packer's buffer SRAMs) kept +0.75
to +1.03 ns at sign-off, against about 0 ns that the hand estimate gave, and the read class kept
+0.53 to +0.62 ns. The window is open, so the write side has no extra register stage. Such a
stage was prepared and checked (the last TX1 write moves from edge 5 to edge 6 after the last
bin, and the drain's first read comes at edge 8 at the earliest), but it is not in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class, slow corner with OCV
     - Tree stage
     - Sign-off, routed
     - Note
   * - SRAM read, chirp store
     - +0.41 ns
     - +0.53 ns
     - lead 1.59 ns at the tree stage, 1.68 ns routed
   * - SRAM write, band combiner to buffer SRAMs
     - +0.95 ns
     - +0.75 ns
     -
   * - receivers 2 and 3 across the corridor
     - n/a
     - +0.60 ns
     - base +0.64 ns

The mean insertion delay of the ``clk`` flops is at most 2.6 ns at the slow corner at sign-off:
an SRAM branch of at most 0.85 ns plus a routed lead of at most 1.75 ns. The first routed trial
read 2.35 ns. The delay at the register root is the reason it stands about 0.5 ns above the
base's bound of 1.846 ns. Each 0.1 ns of tree costs paths between flops about 0.01 ns of OCV.

The repairs' margins come from the derivative's own correlation of the tree stage against
sign-off (``flow/slack_correlation.py``): 0.273 ns at the 95th percentile of the ends within 1 ns,
the larger of two trial layouts.

Outline and floorplan
---------------------

The base's rule holds: an L with W = 2H, notch W/3 x H/2, H a multiple of 3.36 um, and
utilization (cells plus SRAMs over the L core, on the scan-inserted netlist) nearest 50%. The
SRAMs take 8 x 150,102 um^2 = 1,200,819 um^2, and the cells 699,143 um^2 on the netlist of
``fd0c18d``. H = 454 x 3.36 um = 1,525.44 um gives 50.08%, and the neighbouring heights lie
further from 50%. The die is 3,050.88 x 1,525.44 um less the FFT's corner from
(2,033.92, 762.72) um, a bounding box of 4,653,934 um^2 and an L of 3,878,279 um^2. It is frozen
as a figure in the level's floorplan settings and as the ``die_area_um2`` goal.

The arrangement is the base's, scaled to the die:

* The chirp store stands in two rows of three SRAMs around the spine in the lower half, each row
  72.56 um taller than the base's.
* The second and third columns keep release 2.1's places from the notch corner, so the input
  corridor under the corner stays about 148 um wide for the same buses, and the class of
  receivers 2 and 3, which read across it, keeps its base margin. With the outer columns at the
  core's edges the corridor would be some 550 um wide.
* The buffer SRAMs stand at the top of the upper-left region, with the cube pins on the left edge.
* The AXI slave and trims sit on the bottom edge. The pin table keeps the base's sides, order,
  layers and widths, with positions scaled to the die.
* No unit is fenced, in the base or here. The placer puts the correlators' registers in the
  upper-left region and the estimator along the spine and the bottom strip, as in release 3.1's
  layout, not at the notch corner where the plan draws them.

Only TopMetal1 crosses the SRAM rows upright, and the taller rows need more of it: the derivative
reserves less of TopMetal1 at global route and keeps the placer's buffers on the routed wires.

Power estimate
--------------

An access of the 512x64 costs 80.0 pJ for a write and 68.9 pJ for a read at the typical corner,
26% and 39% more than the 256x64's. The access rate a cycle is the base's, so the SRAMs' share of
the workload's power (34.35 mW in release 3.1) grows to about 45 mW, and the longer wires and
clock tree add 1 to 2 mW to the rest (32.2 mW). The estimate is about 79 mW, under the 85 mW goal.
The first routed trial measured 76.62 mW, of which the SRAMs took 43.01 mW (R34).
