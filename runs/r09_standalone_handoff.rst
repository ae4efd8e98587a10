R09 Stand-alone hand-off views
==============================

Runs, at ``773de67`` (the hand-off changes on ``a31519c``), with a copy of the release 1.0 build: R07's
routed layout and its whole sign-off run. No flow stage ran.

* ``make handoff``, from an empty ``build/handoff`` (9 min 17 s);
* ``make -j4 handoff`` into another folder (2 min 28 s), which wrote the same views;
* ``make handoff-readback-fault`` (36 s).

The twelve OpenROAD sessions of the constraints take about 45 s each, of which reading the DEF and
SPEF takes 16 s and the helper's resolution in the project's SDC another 16 s.

Cause and fix
-------------

The 1.0 SDCs sourced ``/opt/signoff/sdc.tcl`` and set every port delay with ``at_mean_arrival``,
so they could not be read away from this machine. ``flow/handoff_constraints.tcl`` now loads the
routed DEF with the corner's SPEF in OpenROAD, reads the project's SDC as sign-off does, port
drivers included, and writes each delay on a reference pin as a plain figure against the clock at
the block's pin. An input gets the budget plus the reference register's clock arrival and an
output the budget less it, late for ``-max`` and early for ``-min``. The reference and its arrival
change with the corner (``clk`` late 1.8469 ns at slow, 0.8568 ns at fast), so there is one SDC
for each mode and corner. The router was not used for this step, because it picks another
reference register and times output delays on a reference pin differently (``tools/README.rst``).

The 1.0 SPEF files came from the router's extraction. The views now carry sign-off's own files,
copied from ``build/signoff/glazing_ddm/parasitics`` when that run's ``report.json`` names the
views' DEF and its parasitics check passed. Any sign-off run empties that folder, so
``make handoff`` fails without such a run, and ``HANDOFF_PARASITICS=own`` keeps the router's
extraction as a fallback.

Read-back
---------

Each of the six SDCs was read back in an OpenROAD session of its own with the project's
constraints at the same corner. Every port delay matched the timer's, and the timer's own input
arrivals and output capture edges matched the reference arrivals that the figures are built from:

.. code-block:: text

   READ reference clk u_output_packer.fifo_data[5][93]$_DFFE_PP_/CLK: early 1.6710 ns, late 1.8469 ns
   MATCH timer: 414 input delays arrive at their figure, 410 output delays are checked against their reference's arrival
   MATCH hand-off func slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.04 ps)
   MATCH hand-off func typ: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   MATCH hand-off func fast: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   MATCH hand-off shift slow: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.04 ps)
   MATCH hand-off shift typ: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   MATCH hand-off shift fast: 828 of 828 port delays within 1 ps of the project's constraints (largest difference 0.05 ps)
   READBACK PASS

The abstract, pin order and timing views passed their read-back as in R08. The fault run raised
the ``-max`` output delay of ``fft_ready`` at slow by 2 ps in a copy, and the read-back failed:

.. code-block:: text

   MATCH hand-off func slow: 827 of 828 port delays within 1 ps of the project's constraints (largest difference 1.99 ps)
   MISMATCH output fft_ready: max 1.4551 ns on clk in the hand-off, 1.4531 ns on clk in the project's constraints (2.0 ps apart)
   READBACK FAIL: 1 mismatches

Copies with a missing delay, a ``-reference_pin`` left in, a delay hidden in ``if {0}`` and an
unknown SDC command failed too. With the hand-off SDCs, the 814 port path ends of each mode timed
to the project's arrival, required time and slack within 0.05 ps at slow and fast.

Before and after
----------------

Figures at slow. Timing arcs are read at a 0.1 ns slew and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 views
     - 1.1 views
   * - SDC
     - one per mode, sourcing the helper
     - one per mode and corner, plain figures
   * - SPEF, wire capacitance at typical
     - 501.39 pF (router)
     - 490.60 pF (sign-off)
   * - Worst late slack of the view session
     - +0.488 ns
     - +0.581 ns (sign-off +0.582)
   * - ``fft_data[0]`` setup
     - 0.252 ns
     - 0.266 ns
   * - ``scan_in[1]`` setup
     - -0.554 ns
     - -0.582 ns
   * - ``cube_data[0]`` clock to output
     - 3.178 ns
     - 3.166 ns
   * - ``clk`` minimum period
     - 6.785 ns
     - 6.692 ns

Over all arcs the views moved by a median of 6.5 ps at slow, 3.5 ps at typical and 1.9 ps at
fast. A timing view written from the hand-off SDC was byte-identical to one written from the
project's SDC on the same SPEF, so the views changed with the SPEF alone.

Not checked
-----------

The views have not been read by a chip flow. The fallback was run up to its SPEF files only. The
writer and the read-back resolve the figures with the same code, checked against the timer's own
arrivals and capture edges. The figures include the ``sg13g2_buf_4`` on each clock pin that the
constraints set.
