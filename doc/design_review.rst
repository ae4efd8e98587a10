====================
Design review
====================

The plan was reviewed twice before design work, by reading it against the requirements and
working concrete cases through it. Release 2.0's power plan was reviewed the same way, from the
requirements and the specification alone, after its first routed layout (R16); rows P-1 to P-8
keep what that review found and the risks that the plan itself names. Rows O-1 to O-9 keep the
risks of release 2.1's new outline and the faults found in its plan before the outline was frozen.
Rows G-1 to G-10 keep the risks of release 3.0, the 150 MHz grade, and the five faults that
the grade's own plan review found (G-1 to G-5). Rows RC-1 to RC-10 keep the risks of release 3.1,
the power and area recovery, and the five faults that its own plan review found (RC-1 to RC-5).
Rows LR-1 to LR-10 keep the risks of the long-range derivative ``glazing_ddm_lr`` and the five
faults that its own review found (LR-1 to LR-5). The table keeps every fault
found, with the fix now in the specification and the test or run that covers it. Testbench runs are named by their plusarg. The
model self-check is ``python3 model/glz_model.py --selftest``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1
     - With P_MIN = 0 and an all-zero TX0 band, P(0) = 0 has no leading one and no seed index.
       With P(t) = 4,096 and a leakage of 16,384 (an interferer in an empty band) the normalised
       value is 4.0 and wraps an 18-bit operand. At G = 0 a step of 4,096 is zero modulo 4096.
     - serious
     - Hold with a status bit when P(t) < max(P_MIN, 1) or abs(L_t) >= P(t) 2^(4+s), so eps lies in
       (-1, 1) and a step is at most 512 LSB. Every width, truncation and rounding of the
       estimator is specified, and the model is bit-exact.
     - ``+test=estimator`` (zero band at P_MIN = 0, abs(L) at 0.99, 1, 2, 4 and 1,024 times the
       limit for every G, random sweep against the model), model self-check
   * - DR-2
     - The FFT drops two chirps. Counting on, the lane's chirps 0 to 3 are the FFT's 2, 3, 0 and 1,
       C(e, t) is multiplied by -1 for the default bands and the loop runs with positive feedback
       for several groups.
     - serious
     - A group with a marker mismatch is finished on the lane's count (512 words) with its trims
       held, and the lane then discards words until the next ``fft_first``.
     - ``+test=markers`` (two chirps, one chirp and one bin dropped, with a phase error; trims
       hold and converge again)
   * - DR-3
     - A disable and enable within 20 cycles reaches the group boundary with ENABLE already 1, so
       the lane never stops. After ``rst_n`` alone ENABLE and the first word were undefined. A
       disable during a stalled TX1 drain could cut a group short of ``cube_last``.
     - serious
     - ENABLE resets to 0. After any reset or start the lane discards until ``fft_first``. A
       disable is a latched request and STATUS.RUNNING shows when it has completed. Drains always
       finish.
     - ``+test=enable``, ``+test=resets``
   * - DR-4
     - ``axi_aresetn`` just before the edge at which the register file decodes a held write clears
       the request and data flops inside their setup window, and a register is half written.
       ``rst_n`` near an ``axi_aclk`` edge clears the acknowledge while the slave samples it. A
       ``rst_n`` pulse shorter than an ``axi_aclk`` cycle is missed, and an access returns OKAY
       after the core reset.
     - serious
     - A third reset synchronizer brings ``rst_n`` into the slave and holds short pulses. Crossing
       flops are cleared only synchronously, by their own domain's synchronized reset. The readys
       are cleared as soon as ``rst_n`` falls, by the synchronizer's asynchronous output, and an
       access in flight ends with SLVERR.
     - ``+test=resets`` (each reset at every cycle offset of a write and a read, one-cycle
       ``rst_n`` pulse; in the derivative's bench also ``rst_n`` falling at ten points of an
       ``axi_aclk`` cycle, with the readys checked from the fall), ``+test=axi``, signoff crossings
   * - DR-5
     - A trim write in the loop-update cycle has no winner. A band write in mid chirp 3 mixes bands
       in one group. Gain and threshold writes late in the pipeline have no sampling point. Equal
       transmitter bands have no defined response.
     - serious
     - A configuration shadow with one sampling point and a validity check, both trims in one
       register, and a trim write applied in the next update slot in place of the loop's result.
       The shadow now loads at bin 0 of chirp 3 (R2-2). The check that an estimator band is empty
       is gone, because the estimator band fields were removed (R2-4).
     - ``+test=config`` (writes at each cycle from 20 to 28 after the last bin, at bins 0, 128
       and 255 of chirp 3, equal bands), ``+test=loop`` (trim write against the slot)
   * - DR-6
     - The loop's sense and gain were not derived. An additive trim diverged (one degree grew to
       four in four groups at G = 2), and at G = 0 a gain of 1.57 with a group of delay
       oscillated and grew.
     - serious
     - A positive trim step reduces the phase advance per chirp by 2 pi / 4096, the sequencer
       applies it from the next group, and the step is eps 2^(9-G), a loop gain of (pi/8) 2^-G,
       at most 0.39.
     - ``+test=loop`` (one degree on each transmitter in turn, within 1 LSB for every G), model
       self-check
   * - DR-7
     - Metal5 tracks were assumed at 0.21 + 0.42k, off the kit's grid (pitch 0.42, offset 0), and
       the platform's default differs again. A 1.0 um strap placed on the wrong grid comes
       0.13 um from a reserved line, so every strap would count and half of Metal5 would be lost.
     - serious
     - The kit's grid is set explicitly, reserved lines at y = 1.68m, straps centred 0.84 um
       above one, reserved lines read from the database's track grid, block origin on a
       multiple of 1.68 um.
     - project check: manufacturability (after the power grid, zero required), CI check of the
       Metal5 track grid against the technology LEF
   * - DR-8
     - At 28,000 cells (0.61 mm^2) 50% utilization gives W = 2,553 um, below the 2,600 um the
       arrangement needed, and making the die "just wide enough" would have built 48%.
     - serious
     - The die follows exactly from 50%. The corridor is what a row of three SRAMs leaves. Band
       select moved to the combiner so that only 256 rounded bits cross. Below a 130 um corridor
       the crossing buses use TopMetal1.
     - project check: utilization over the L, CI floorplan check, flow: global route (corridor
       overflow)
   * - DR-9
     - A sequencer that coded band 1 as (-j)^n would put TX1 in band 3.
     - minor
     - A transmitter on band k advances k x 90 degrees a chirp, stated in the specification and
       the integration notes.
     - ``+test=bands`` (TX1 driven with j^n appears in words 256 to 511, band 3 near zero)
   * - DR-10
     - A one-cycle acknowledge from the ``clk`` side can fall between ``axi_aclk`` edges and hang
       the bus, and a level-sensitive register file repeats an access (a W1C clears twice).
     - minor
     - Four-phase request and acknowledge, acted on the request's rising edge.
     - ``+test=axi`` (every register, W1C with a marker mismatch one cycle later)
   * - DR-11
     - With 12-bit operands at a step of 64, leakage below about 3.5 mrad of a -20 dBFS target
       rounds to zero.
     - minor
     - Empty-band operands are four bits finer, and the normalisation removes the factor.
     - model self-check, ``+test=estimator``
   * - DR-12
     - An ``axi_aclk`` tree near 0.5 ns against a ``clk`` tree near 2 ns gives about -1.25 ns of
       hold on some 50 crossing bits.
     - minor
     - The ``axi_aclk`` root is delayed to the ``clk`` insertion delay, mean arrivals within
       0.1 ns, and matched again on routed wires by a stage after routing.
     - flow: clock tree and balance stage; clock check at slow and fast (R06); signoff timing
       (hold at slow and fast)
   * - DR-13
     - 142 tied pins per SRAM give about 1,140 tie cells if every pin gets its own.
     - minor
     - Each tie cell drives at most eight pins, and the cell count includes them.
     - flow: floorplan (cells by master)
   * - DR-14
     - Without ``test_mode`` = 0 in ``func`` the reset bypass fails the reset crossing scheme, and
       ``scan_out`` has no ``func`` output delay.
     - minor
     - Case analysis in both modes, the reset entries for ``func`` only, ``shift`` with its own
       entry and reason.
     - signoff crossings, signoff timing
   * - DR-15
     - Chain 7 gets half the shift pulses if the chip feeds ``axi_aclk`` divided in test.
     - minor
     - The integration notes require the shift clock on both clock pins.
     - project check: scan shift simulation
   * - DR-16
     - A 34-bit value read as two words tears across an update slot.
     - minor
     - Reading the low word latches the high word.
     - ``+test=axi``
   * - DR-17
     - Rounding an 18-bit band to 12 bits can give +2048.
     - minor
     - Saturate at +-2047.
     - ``+test=estimator``, model self-check
   * - DR-18
     - The trims appear 25 edges after the last bin, so the margin to 27 is two cycles, not
       three.
     - minor
     - The specification states two cycles.
     - ``+test=workload`` (trim latency figure)
   * - R2-1
     - Asynchronously asserted resets were used as data: a crossing flop cleared asynchronously
       can change between clock edges, which static timing does not cover.
     - serious
     - A synchronous-release output with two unreset flops after the synchronizer is the only
       reset of the crossing flops and the only reset used as a status. The request history
       starts at 1.
     - signoff crossings, ``+test=resets``
   * - R2-2
     - A configuration taken at chirp 0 of a group is applied while the previous group is still
       in the combiner, correlators and estimator, so one group is processed with two band
       settings.
     - serious
     - The shadow is loaded when bin 0 of chirp 3 is taken.
     - ``+test=config``
   * - R2-3
     - At high G the step eps 2^(9-G) rounds to zero below half an LSB, so the loop stops short
       of its point by several LSB.
     - serious
     - Trim accumulators with 18 fraction bits.
     - ``+test=loop``, model self-check
   * - R2-4
     - With one empty band per transmitter the other transmitter leaks in. A boresight reflector
       (equal amplitudes and phases for both transmitters), d0 = 0 and d1 = 0.1 rad gives
       eps_0 = -(d0 + d1)/2 = -0.05, so TX0's trim moves although TX0 has no error.
     - serious
     - Both empty bands are combined with weights that cancel the other transmitter exactly. The
       estimator band fields are removed.
     - model self-check (every band pair with both transmitters in error), ``+test=estimator``,
       ``+test=loop``
   * - R2-5
     - A disable waited for the group to end, so it never completed when the FFT stream stopped.
     - serious
     - A disable drops the group before chirp 3 and fills the rest of chirp 3 with zeros inside
       the lane.
     - ``+test=enable``
   * - R2-6
     - ``fft_ready`` was high in the core reset, so a word could be taken by logic in reset. The
       AXI readys were not defined during reset.
     - serious
     - ``fft_ready`` resets low and rises after the release as the specification gives under
       Group timing and flow control. The AXI readys are low in either reset.
     - ``+test=resets``
   * - P-1
     - Release 2.0 removes about 35,000 um^2 of cells (the FIFO's write selection above all), so
       the utilization at the floorplan of the locked L core falls from 50.03% to 48.83%, below
       the window of 49 to 51% that the floorplan check holds.
     - moderate
     - None possible: cells may not be added to reach a size, and the outline is locked. The power
       plan states the cost, and ``signoff/pending`` lists the miss.
     - ``make check-utilization`` and ``make check-floorplan`` (R16: 48.83%)
   * - P-2
     - With the chirp-major slot map, chirp 0 of receivers 2 and 3 sits in SRAM 3 in the second
       column and their chirps 1 and 2 in the third, so 64 read bits cross the input corridor
       (32 before). The specification still described the three SRAMs of a row as 0, 1 and 2,
       which the flow's column order never was.
     - minor
     - The macro arrangement now gives the flow's order (column c holds SRAMs 2c and 2c + 1) and
       the crossing.
     - global route without overflow on real tracks and sign-off's routing check (R16)
   * - P-3
     - A gate enable on the worst path. The correlator's product path, the worst setup path of
       release 1.2, now launches on the operand gate's branch and captures on the product gate's,
       so its slack depends on the skew between two gated branches, and each gate's enable must
       meet the gate's earlier clock.
     - serious
     - Every enable is a register of the valid pipeline, through at most a 3-bit compare. The
       tree builder balances the gated branches with the rest, and sign-off times every gate's
       enable as an endpoint at every corner.
     - sign-off slack (R19: setup +0.658 ns; the 20 gate enables at least +2.40 ns setup and
       +0.46 ns hold over the three corners, from sign-off's timing of each end)
   * - P-4
     - Isolation on the correlator product. AND gates on the multiplier inputs would add a gate to
       the worst path, and operands that switch in chirps 0 to 2 would toggle the multipliers
       for results that nothing uses.
     - moderate
     - The operands are held by gating their registers' clock with ``band_valid``, so the
       multipliers' inputs change only at chirp-3 bins and no logic enters the product path.
     - bench runs ``+test=workload``, ``+test=vectors`` and ``+test=estimator``, equivalence and
       gate-level simulation (R16); power breakdown of R16 (correlator products 0.21 to 0.24 mW a
       bank)
   * - P-5
     - A gated clock's arrival against the port-register plan. A port register behind a gate would
       take the gate's branch arrival, and the port budgets count from the mean clock arrival.
     - serious
     - No port register is gated: the ingress word registers, ``fft_ready``, ``cube_*``, the trims
       and the AXI registers stay on the free tree.
     - sign-off's clocks check (R19: ``clk`` port registers within 0.120 ns of the mean at the
       slow corner and 0.072 ns at the fast one, limit 0.5 ns)
   * - P-6
     - SRAM enable timing. Each chirp-store ``A_MEN`` now decodes ``word_chirp == n`` and the read
       registers load only at the edge after a chirp-3 read, so a wrong decode or a late enable
       would lose or repeat words.
     - moderate
     - The enable, address and data still come straight from the ungated ingress registers, and
       the read registers' gate takes ``delay_valid``, the same register that marks the read.
     - sign-off slack on the SRAM pins (R19: worst hold +0.111 ns, at an ``A_DIN`` pin) and
       gate-level simulation of all twelve runs on both netlists (R16, R19)
   * - P-7
     - With one gated clock per FIFO entry, the unpacked FIFO array became a memory with eight
       write clocks, which the mutant prover cannot model, so no survivor could be proved or set
       aside and the first mutant run caught 22 of 30.
     - moderate
     - The FIFO is declared as a packed array.
     - ``signoff run --only mutants`` and R19 (26 of 30 and 19 of 20, release 1.2's survivors)
   * - P-8
     - Figures in the plan were stale: the IR budget counted 3,584 SRAM writes a group (2,048
       now), the write hold 768 data and mask pins (384 data pins, masks tied), the register file
       and AXI side under 1.2 mW (1.56 mW, mostly on ``clk``), and the new gates as thirteen (17,
       20 in all).
     - minor
     - Corrected in the specification. Each error was on the safe side.
     - power breakdown of R15 and R16
   * - O-1
     - The die's 33.6 um of lost width would all fall on the input corridor under the notch's
       corner, 174 um before and 140 um after, which carries 64 read bits of SRAM 3, the FFT
       pins' wires down into the spine and the transmitter bands up to the correlators.
     - moderate
     - The channel between the first two SRAM columns gives 8 um, so the corridor is 148.16 um and
       the channel 132.32 um. On the 140 um corridor the routed Metal2 to Metal4 were 12% fuller
       than the channel's; now the two are within 2%.
     - R20 (track usage of the corridor, channel and spine), routing check of R21
   * - O-2
     - The chirp store must still fit under the lower notch edge, now at 663.60 um, with the
       bottom strip and the spine at their row counts.
     - minor
     - The SRAM rows keep their row counts and stand 178 um below the notch edge. The floorplan
       script stops if the upper row comes within 10 um of it, and the floorplan check fails an
       SRAM of the chirp store above half the height.
     - floorplan stage, ``make check-floorplan`` (macros item)
   * - O-3
     - Pin rows on shorter edges: the cube row on the left edge, and the AXI, control, clock and
       trim rows on the bottom edge, must still fit between the corners, the notch and the buffer
       SRAMs, each at its pitch.
     - minor
     - Every row is placed from the new outline by query, with the pin order, edges, layers and
       pitches of release 2.0; only positions move.
     - ``make check-floorplan`` (pins item), hand-off read-back and pin table of R21
   * - O-4
     - A change of the netlist after the outline is frozen moves the utilization at the
       floorplan, and the window of 49 to 51% leaves only about 28,000 um^2 of cells either way.
     - moderate
     - The netlist is settled first. Every buffering change of R20 is on the layout side, so the
       floorplan sees release 2.0's netlist (1,433,650 um^2 with scan twins and SRAMs). The
       outline is a frozen figure in the floorplan script, and the floorplan report gives what
       the rule would give on the netlist at hand.
     - floorplan report (``rule_die_um``), ``make check-utilization``
   * - O-5
     - The floorplan check allowed the die 4 um off 2:1 and a notch up to the keep-out larger than
       W/3 x H/2, and the GDS outline check never looked at the ratio.
     - moderate
     - Both checks now hold the die to exactly 2:1 and the notch to exactly W/3 x H/2, to the
       database unit.
     - ``make check-selftest``: a die 1.44 um off 2:1 fails each check
   * - O-6
     - ``make release`` knew only releases 1.0 to 1.2, and ``make handoff`` would have labelled
       release 2.1's views as 2.0.
     - moderate
     - ``make release RELEASE=2.0`` rebuilds release 2.0 at ``d76ace3``; the hand-off's release is
       2.1, and ``HANDOFF_RELEASE=2.0`` points to that route.
     - R22, ``make handoff`` of R21
   * - O-7
     - Judging a buffering change against release 2.0's layout would mix the die's own effect on
       wire length, repair cells and utilization with the change's.
     - moderate
     - A baseline of release 2.0's flow on the trial outline, and each change judged against it,
       one cause at a time.
     - R20
   * - O-8
     - The IR check's feed points are generated from the routed DEF and lay on release 2.0's die
       (``VDD`` at x = 2,669.68 um, outside the new die).
     - serious
     - ``make power-sources`` regenerates them on each routed layout, ``make signoff`` depends on
       it, and the file is committed with the sign-off record.
     - IR check of R21
   * - O-9
     - The flow timed only the functional mode. In shift mode the resets reach the registers'
       logic through the synchronizers' bypass with 5.6 ns from the pin, and the shift setup
       came out anywhere between +0.17 and +0.52 ns on the new die (+1.64 ns on the old one).
     - moderate
     - From the clock tree on, the repairs time both modes.
     - R20 (C2: +1.90 ns in shift), slack check of R21
   * - G-1
     - The function is fixed cycle for cycle by the locked bench of release 1.2: trims written 25
       edges after the last bin, 17 cycles in the estimator, ``fft_ready`` at the third edge after
       reset, 1024 cycles a group. A register added to a long path to meet 150 MHz would break
       those counts, and the sequencer's sampling at edge 27 relies on edge 25.
     - serious
     - A register may only move along a path, and a stage added must be taken out of the same path.
       The baseline left no end under the goal, so release 3.0 changes no RTL.
     - the locked bench and loop bench in R25's bench and gate-level runs at 150 MHz
   * - G-2
     - Nothing checked the grade's margins: the locked limits allow any period up to 7.2727 ns, and
       no goal held setup at 5% of the period or hold at 0.08 ns. The record still held a hold
       slack of 0.039 ns from release 1.2's ECO level.
     - serious
     - Goals ``period_ns`` at most 6.6667, ``setup_slack_ns`` at least 0.333 and ``hold_slack_ns`` at
       least 0.08 in ``signoff/glazing_ddm.toml``; the ECO level's rows left the record.
     - goals check of R25
   * - G-3
     - The worst end of release 2.1, +0.661 ns, is the recovery of the reset synchronizers from the
       ``rst_n`` pin under ``set_max_delay 4.3``, which does not move with the period, so release
       2.1's margin says nothing about the grade.
     - moderate
     - The baseline classed every end; the pin-bounded ends stayed at +0.661 ns and the
       synchronizer-released recovery ends fell from +3.04 to +2.10 ns.
     - R23
   * - G-4
     - The mutant draw stands at 26 of 30, exactly the bar of 85%; an RTL change that loses one
       catch fails the grade.
     - moderate
     - No RTL change; the mutants run again in the whole sign-off.
     - mutants check of R25
   * - G-5
     - Synthesis aims at 80% of the SDC's period, so the grade tightens its aim by 0.485 ns with no
       change anyone chose, and the growth eats into the 49 to 51% utilization window.
     - moderate
     - The baseline netlist was read first: 962 cells and 13,269 um^2 more (1.0%), 50.50% at the
       floorplan; 3,701 um^2 of it at release 2.1's aim in ns. The aim stays at 80% of the period
       in release 3.0; an aim set from the paths that need it is open (README).
     - R23; utilization check of R25
   * - G-6
     - The flow's routed stages read one nominal extraction for both corners, while sign-off
       scales the capacitance by 1.12 at slow and 0.88 at fast; the flow read the estimator's worst
       end 0.14 ns better than sign-off.
     - moderate
     - Each scene reads a copy scaled for its corner; the routed stage repairs setup to 0.383 ns.
     - R24 correlation (within 0.002 ns after balance)
   * - G-7
     - The balance and finish stages extracted in the router's session without cut resistance and
       read the trees 0.02 ns apart where sign-off read 0.12 ns.
     - moderate
     - Both stages use the extraction session of the route stage.
     - R24 T2 and T3; clocks check of R25
   * - G-8
     - Release 2.1's SRAM clock buffers hung on the register tree's only first-level net and made
       every flop's clock 0.2 to 0.3 ns later; the 5% derates charge the longer tree to the SRAM
       paths and to paths between flops.
     - moderate
     - A separate SRAM branch off the root, 0.8 to 1.0 ns ahead; the specification bounds the
       insertion delay at 2.0 ns.
     - R24; clock check of R25
   * - G-9
     - The estimator's shared multiplier keeps about +0.6 ns at zero skew, and the skew between its
       clock gate's branch and the free tree moved it from +0.85 to +0.40 ns between layouts.
     - moderate
     - The routed stage repairs setup on sign-off's reading; the RTL keeps its cycle counts (G-1).
     - R24 T1 and C4; slack check of R25
   * - G-10
     - Power and supply current rise with the clock: about 9% more switching, more drop and more
       current in the grid and the SRAM vias.
     - minor
     - Measured: power, IR drop and current density at 150 MHz.
     - power and IR checks and the current density check of R25
   * - RC-1
     - A power goal whose sources don't add up: the plan's estimates for the tree, the scan wire,
       the synthesis aim and the placer buffers come from other releases and other placements.
     - serious
     - Each source was measured on release 3.0's own layout before a change (power by kind and
       unit, repair kinds with their toggling share, the tree by branch and level), and each change
       against R25 on its own.
     - R27 (sources, T1 to T12, C1 to C10)
   * - RC-2
     - Hold cells and scan wire are one trade: a shorter scan order costs hold cells on links that
       cross clock branches.
     - moderate
     - Orders judged by scan wire, hold cells on scan links and power together; by place alone
       (T5) took the wire to 155 mm and the hold cells to 728, branch order in 120 um tiles to
       194.5 mm with 33 more scan hold cells.
     - R27 T5, T6; ``flow/layout_figures.py``
   * - RC-3
     - The full period as a synthesis aim trades every spare picosecond for area, and the layout's
       repairs take it back.
     - moderate
     - The full period was not used. An aim by group (87.27% with margins on the estimator,
       correlator and band combiner) was tried and not kept: the repairs took back all but
       2,315 um^2, and setup fell under the goal with the recovery flow.
     - R27 T4, C5
   * - RC-4
     - The SRAM lead is read at the tree stage, but routing adds more to the register tree than to
       the SRAM branch, so the routed lead is longer.
     - moderate
     - Both are given; the window of 0.8 to 1.0 ns holds on the tree stage's estimate, and the
       routed lead (0.98 ns at slow) is reported.
     - R27; clock check of R30
   * - RC-5
     - A pending row on ``power_mw`` would cover both the 85 mW goal and the recovery's goal.
     - minor
     - The recovery's goal reads ``power_mw`` under the figure name ``power_recovery_mw``.
     - goals check of R30
   * - RC-6
     - A slower slew aim lengthens the tree after routing and can break the insertion-delay bound
       and the 0.1 ns match of the two clocks at fast.
     - moderate
     - Measured on every trial; T8 read 1.90 ns and a fast gap of 0.121 ns on release 3.0's
       placement. C9 reads 1.736 ns and 0.050 ns.
     - clock check of R30
   * - RC-7
     - Tie nets at SRAM inputs are held, so the slew repair no longer looks at them.
     - minor
     - Eight pins along one SRAM edge take about 20 um of wire and never switch; sign-off's
       electrical check times them.
     - electrical check of R30; clock check's tie count
   * - RC-8
     - Placer buffers taken out on routed wires load their drivers more; two SRAM outputs broke
       their 64 fF limit in T7, which the flow's repair does not see.
     - serious
     - Buffers at SRAM pins stay; the slew, setup and hold repairs follow the removal.
     - R27 T7; electrical check of R30
   * - RC-9
     - Hold is repaired to 0.02 ns over the goal, so any step after the last hold repair that moves
       wires can leave hold under the goal (C4: +0.080 ns in the flow).
     - moderate
     - Hold is repaired once more on the final wires; the routed stages read hold as sign-off does.
     - R27 C4, C9; slack check of R30
   * - RC-10
     - The SRAM branch starts on the ``clk`` port's net, which then drives two buffers.
     - minor
     - The branch's buffer stands beside the pin; sign-off's electrical and clock checks cover
       the port net.
     - electrical and clocks checks of R30
   * - LR-1
     - The specification's hand table of the SRAM margins is 0.33 to 0.54 ns optimistic against
       sign-off. A lead taken from it for the 512x64 (about 1.3 ns) would leave the read about
       -0.3 ns at sign-off.
     - serious
     - The lead is set from sign-off's read of the base's read path (+1.02 ns at a routed lead of
       1.11 ns): 1.6 ns at the tree stage, 1.68 ns routed, read class +0.53 ns.
     - R33; slack check of the derivative's sign-off
   * - LR-2
     - A generate branch on ``BINS`` around the SRAM would add a scope to every macro instance name,
       and edited expression text redraws the base's mutants, so the parameter could move the
       base's netlist, its mutant draw and its rebuild.
     - serious
     - One wrapper module in two files, picked by each level's file list; seven expressions
       edited. The base's netlist is release 3.1's byte for byte and its draw stays 26 of 30.
     - R32 (``cmp``, mutants, locked testbench, loop bench)
   * - LR-3
     - P_MIN is compared with the power summed over the group's bins. With the base's reset of
       0x100 at 512 bins the default threshold would mean half the mean power per bin.
     - moderate
     - The reset is ``BINS`` in the register, the configuration copy and the shadow. The interface
       says that a value written for the base must be doubled.
     - derivative bench ``+test=vectors`` (P(0) = 511 held for low power, P(1) = 512 updated
       without a P_MIN write)
   * - LR-4
     - The base's columns scaled to the die's edges leave an input corridor of some 550 um, which
       receivers 2 and 3 read across; that class kept only +0.64 ns in the base.
     - moderate
     - The second and third columns keep release 2.1's places from the notch corner, so the
       corridor stays about 148 um. The class keeps +0.60 ns.
     - R34 classes; slack check of the derivative's sign-off
   * - LR-5
     - The derivative's locked limits carry no outline, so nothing would hold the die once it is
       frozen.
     - moderate
     - The frozen die (bounding box 4,653,934 um^2) stands as a figure in the level's floorplan
       settings and as the ``die_area_um2`` goal of ``signoff/glazing_ddm_lr.toml``, at most
       4,653,935 um^2, ready to join the locked limits.
     - goals check of the derivative's sign-off
   * - LR-6
     - The longer lead costs the write setup as much as it gives the read; the hand estimate put the
       combiner-to-buffer-SRAM class at about 0 ns.
     - serious
     - Timed on the placed and routed trials before the outline was frozen: +0.75 to +1.03 ns.
       No write stage is needed; one was prepared and checked but not applied.
     - R33
   * - LR-7
     - The SRAM branch plus the lead is longer than the register tree, so the register tree is
       delayed at its root, the insertion delay rises by about 0.5 ns, and the OCV on paths
       between flops with it.
     - moderate
     - The bound is 2.6 ns at slow (first route 2.35 ns). ``axi_aclk``'s root follows, and the
       balance stage after routing delays the ``clk`` root where ``axi_aclk`` is the later one.
     - clock check and clocks check of the derivative's sign-off
   * - LR-8
     - The 512x64 costs 26% more a write and 39% more a read, which takes power towards the
       85 mW goal.
     - moderate
     - Estimated at 79 mW; the first route measured 76.62 mW (SRAMs 43.01 mW).
     - R34; power check of the derivative's sign-off
   * - LR-9
     - Only TopMetal1 crosses the SRAM rows upright, and the rows are 72.56 um taller. With the
       base's route settings the router stopped with 1,213 violations.
     - moderate
     - The derivative reserves TopMetal1 at 0.3 and keeps the placer's buffers on the routed wires.
     - R33 T1 to T4; routing and DRC checks of the derivative's sign-off
   * - LR-10
     - The locked base testbench's estimator run checks the group before the one it has just
       sent, after its power pairs and rounding-edge groups, and passes there only because the
       two agree.
     - minor
     - The locked testbench is not changed. The derivative's bench waits for the group it drew.
     - derivative bench ``+test=estimator``
