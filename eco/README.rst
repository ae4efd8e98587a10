=============================
Release 1.2, function side
=============================

Release 1.2 is a metal-only ECO of release 1.1 with two changes. ``trim_valid`` stays high for
two ``clk`` cycles instead of one, for an update slot and for an immediate load, so that exactly
one rising edge of ``axi_aclk`` falls inside the pulse. The chirp sequencer samples on
``axi_aclk`` and with the one-cycle pulse it misses every update whose pulse rises on an
``axi_aclk`` edge, which is about half of the streams. The ID register reads 0x474C5A02 instead
of 0x474C5A01.

At release 1.2 the change was ``release_1_2.patch`` against release 1.1's ``rtl/`` and ``tb/``,
and ``eco.mk`` applied it to a copy under ``build/eco/src``. The main line has since taken the
patch into ``rtl/``, ``tb/`` and ``design.json`` for release 2.0, so this folder is now the record
of release 1.2. Its make rules and its sign-off configuration run only at release 1.2's commit,
which ``make release RELEASE=1.2`` checks out under ``build/releases/1.2`` and builds with that
commit's own ``make signoff``.

The change
==========

RTL
---

* ``glz_residual_estimator``: a flop ``trim_first`` takes ``phase[15] | load_now``, the D input
  of ``trim_valid`` in release 1.1, and ``trim_valid`` now takes that term ORed with
  ``trim_first``. Both reset with the core reset. The trims are still written only at the edge
  that raises the pulse, so the latency figure stays 25, and the sequencer latches at edge 26 or
  27, within the bound of 27.
* ``glz_regfile``: ``ID_VALUE`` is 32'h474C5A02.

The cones that change, as they stand in the synthesized 1.1 netlist (the routed netlist can have
other sizes and buffers):

* The D pin of ``u_residual_estimator.trim_valid`` is driven by one OR2 of ``phase[15]`` and
  ``load_now`` (net ``_02311_``, which also feeds an inverter). The spare flop takes that net on
  ``clk`` with the flop's own reset net, and a MUX2 with its select and its 1 input on the spare
  flop's Q goes between the net and the D pin. A NOR2 and an INV do the same.
* The ID's bit 0 enters ``ack_read_data[0]`` as pin D of NAND4 ``_39881_`` from net ``_01366_``,
  which is low when the address is 0. Tying that pin high removes it. Bit 1 needs the same net
  ORed into the sum of ``ack_read_data[1]``, for example an INV on the output of NAND4
  ``_39946_`` and a NAND2 of that and ``_01366_``.

The spare flop keeps its place in its scan chain, so the chains keep their lengths and the new
flop is shifted like any other.

Testbench
---------

* Every run checks that each ``trim_valid`` pulse is exactly two cycles wide and that the trims
  hold in its second cycle.
* A sequencer model on ``axi_aclk`` latches the trims at every ``axi_aclk`` rising edge that finds
  ``trim_valid`` high. Every run checks that it latches each pulse exactly once, with the trims
  shown at the pulse, and by edge 27 after the last bin for an update slot. The bench samples at
  the falling edge of ``clk`` before each ``axi_aclk`` edge, as for the AXI monitor, so the model
  needs no ordering against the design's edges.
* The new run ``+test=sequencer`` goes through update slots, held groups (loop off and low
  power), trim loads taken in a slot, trim writes landing from before the slot to after the
  pulse, immediate loads on a stopped lane (back to back, 16 cycles apart), loads applied at the
  end of a disable, core resets in a group, before the pulse and in each of its cycles, and an
  AXI reset during a pulse. The bench's ``axi_aclk`` rises at the odd edges of ``clk``, and a gap
  of one cycle before a group moves its first bin to the other phase. The run fails unless at
  least two groups with the first bin at each parity and two immediate loads rising at each
  parity were seen, and it ends with a ``SEQUENCER PASS`` or ``SEQUENCER FAIL`` line.
* The register model expects ID 0x474C5A02, and ``+max_errors=N`` raises the bench's error limit.

Targets
=======

The top-level Makefile includes ``eco.mk`` with ``-include eco/eco.mk`` after its other includes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``eco-src``
     - Copies ``rtl/``, ``tb/`` and ``tests/cases`` to ``build/eco/src``, applies the patch with
       ``patch -p1`` and writes ``build/eco/src/design.json``. A hunk that fails or needs an offset
       or fuzz stops it.
   * - ``eco-bench``
     - Every run of the patched design on the simulator, one target each (``eco-run-NAME``), so
       ``make -j`` runs them side by side.
   * - ``eco-bench-frozen-rtl``
     - The patched bench's ``+test=sequencer`` on the release 1.1 RTL. It passes only if the run
       fails with one-cycle pulses and missed updates and with no failure of another kind.
   * - ``eco-function``
     - ``signoff run signoff/glazing_ddm_eco.toml --only lock,design,bench,mutants,coverage`` into
       ``build/signoff/eco_function``.
   * - ``eco-ci``
     - ``eco-bench-frozen-rtl``, then ``eco-function``.
   * - ``eco-synth``
     - Synthesis of the patched RTL into ``build/eco/synth/glazing_ddm.v``.
   * - ``eco-plan``
     - The pin moves onto spare cells, ``build/eco/plan.tsv``, with ``plan.txt`` and ``changed.txt``.
   * - ``eco``
     - The release 1.2 layout in ``build/eco/flow`` from the routed release 1.1 database, its GDS,
       and the check that only the touched nets changed.
   * - ``eco-equiv``
     - The routed release 1.2 netlist against the patched synthesized netlist (must pass) and
       against the routed release 1.1 netlist (must fail at the planned registers alone).
   * - ``eco-signoff``
     - ``eco`` and ``eco-equiv``, then sign-off of the ECO layout into ``build/signoff/eco`` and
       ``eco-checks``.
   * - ``eco-checks``
     - The project checks that apply to a routed layout, on ``build/eco/flow``, into
       ``build/eco/checks``.

``signoff/glazing_ddm_eco.toml`` includes the same locked limits as ``signoff/glazing_ddm.toml``
and names the copy's design with ``design = "build/eco/src/design.json"``. Sign-off takes every
path of a design from the project's root, so that file lists ``build/eco/src/rtl/...`` and
``build/eco/src/tb/glz_tb.sv``, and puts ``build/eco/src`` first among the bench's include
folders. The bench includes ``tb/glz_tb_*.svh`` by paths from a root, and the include folders are
searched before the working folder, so the patched headers are the ones read. The simulator's
own runs change to ``build/eco/src`` for the same reason. The bench's data come from
``tests/cases``, which the patch does not touch.

Results
=======

Run with ``build/eco`` and ``build/signoff`` empty. ``make eco-ci`` took 3.6 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2 copy
     - Limit
   * - Bench runs (sign-off, Verilator)
     - 12 of 12 pass
     - all
   * - Bench runs (``make -j6 eco-bench``)
     - 12 of 12 pass, 28 s
     - all
   * - Trim latency figure
     - 25
     - 27
   * - Group cycles
     - 1024
     - 1024
   * - Mutants
     - 86.7% (26 of 30), 90% (18 of 20)
     - 85%, 70%
   * - Coverage
     - 99.27% lines, 98.66% branches
     - 90%

``eco-function`` ended in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed.
No mutant was drawn in the new logic, and the six survivors are those of release
1.1. Four mutants of the new lines run by hand on the simulator were all caught by the
``sequencer`` and ``axi`` runs: ``trim_first`` left out of ``trim_valid``, ``load_now`` left out
of ``trim_first`` (one-cycle pulses), ``load_now`` left out of ``trim_valid`` (trims changing
before the pulse) and ``trim_first`` without its reset (unknown trim outputs).

The patched bench on the release 1.1 RTL (``make eco-bench-frozen-rtl``):

.. code-block:: text

   build/eco/frozen_rtl/sequencer.log: 44 one-cycle pulses and 26 missed updates reported
     BENCH FAIL [1124] sequencer on axi_aclk missed the update slot at edge 1123 (trims 7 4092)
     BENCH FAIL [3174] sequencer on axi_aclk missed the update slot at edge 3173 (trims 17 4084)
     BENCH FAIL [5224] sequencer on axi_aclk missed the update slot at edge 5223 (trims 19 4084)
     BENCH FAIL [7560] sequencer on axi_aclk missed the update slot at edge 7559 (trims 18 4084)
     SEQUENCER FAIL: 18 of 44 updates latched exactly once on axi_aclk; slots with the first bin at even/odd edges 16/18, immediate loads rising at even/odd edges 2/8
   PASS: build/eco/frozen_rtl/sequencer.log failed as the release 1.1 RTL must

The 26 missed updates are exactly the pulses that rise on an ``axi_aclk`` edge: the 18 slots of
groups whose first bin was taken at an ``axi_aclk`` edge and 8 immediate loads, which include all
six loads written while the lane was stopped. With ``ECO_FROZEN_RTL_DIR=build/eco/src/rtl`` the
same target runs the patched RTL and fails as it must:

.. code-block:: text

   build/eco/frozen_rtl/sequencer.log: 0 one-cycle pulses and 0 missed updates reported
   FAIL: the run passed, so it does not show the fault (log build/eco/frozen_rtl/sequencer.log)

The trim loop bench (``tb/loop``) waits only for the rise of ``trim_valid``. ``make check-loop``
reads ``rtl/``, so we ran the bench by hand with ``tools/sim_bench.sh`` on the patched estimator,
one gain a run. Every gain from 0 to 15 converged with the same group counts as release 1.1
(227,372 at G = 15 against a budget of 253,652), and the model's 64 vector groups agreed.

Gate-level simulation, equivalence and everything on the layout need the ECO netlist, and are
covered under Layout below.

Layout
======

Release 1.2 is built on the routed release 1.1 database (``build/flow/6_final.odb``) by
``eco_layout.mk``, which ``eco.mk`` includes. No cell is added, removed or moved. Only pins of
spare cells and of the cells whose inputs change are moved to other nets, and the nets that gain
or lose a pin are routed again whole.

Finding the change
------------------

``eco_plan.py`` reads the routed netlist and the netlist synthesized from the patched RTL, whose
registers keep the RTL's names. It evaluates every register's next state, every macro input and
every output port in both netlists on 30,720 random patterns, with ``scan_en`` held low and the
registers, macro outputs and input ports as free inputs. Five families of patterns are used, with
inputs at 1 with probability 1/2, 1/16, 1/4, 3/4 and 15/16, because a decode of an all-zero
address is almost never seen in uniform patterns. Where the two netlists differ it looks for the
cheapest mend, in this order:

- a register that only the new netlist has takes the nearest spare flop on its clock, its D on the
  net that carries the new register's next state and its RESET_B on the net of its clear, both
  taken from the register that reads it where that register has them;
- an input of a gate in the changed register's cone tied to a spare tie cell;
- a spare mux that ORs or ANDs an existing net, or its complement, into a net of the cone, in
  front of the loads that lead to the register.

For a mux the register's next state is evaluated with those loads held at 0 and at 1, which fixes
the term wherever the two differ, and the term is then looked up among the nets of the changed
registers' cones and the new registers' outputs. Every candidate is accepted only if every end
point that it reaches then agrees with the patched netlist, and the whole design is compared again
at the end. The patterns are no proof, and ``eco-equiv`` is.

Each spare is the nearest free one of its kind to the cell it serves, and a tie net is the nearest
spare tie cell's with fewer than eight loads. Names come from the netlist of the database that is
read, so the plan follows a rebuilt release 1.1 layout.

The stage
---------

``eco.tcl`` runs in the router like the flow's stages. It checks that every pin of the plan is
still on the net that the plan expects, moves the pins inside an incremental global route,
destroys the wires of every touched net, and routes them in detail. The release 1.1 database
carries 132 router markers where ports meet the notch's edge, which the router takes for an
obstruction and sign-off passes. The stage stops if the route adds any marker beyond them, if
``check_wiring`` finds an open, if a moved pin ended elsewhere, or if any spare the plan left
alone changed. It times the endpoints that the moved cells reach before and after
(``reports/eco_before.rpt``, ``reports/eco_after.rpt``) on extracted wires.

``checks/frozen_wires.py`` then compares the two DEFs. Everything outside the NETS section must be
equal, components, pins, special nets and fill included, and so must every net that is not in
``reports/eco_nets.txt``. It prints the wire length and vias by layer of each listed net before
and after. ``make check-selftest`` shows it failing on a rerouted net that was not listed, a moved
cell and a cut-short DEF.

Sign-off
--------

``signoff/glazing_ddm_eco.toml`` names the patched synthesized netlist and the ECO's DEF and GDS,
freezes the release 1.1 DEF's base layers, placement, ports, pins, pin order, outline and clock
tree, and bounds the added cells at 0 and the rerouted nets at the count that the plan gives. The
power sources are those of release 1.1, since the grid is unchanged. ``runs/r10_eco_release_1_2.rst``
gives the spares, nets, layers, timing and verdicts of the first run.

