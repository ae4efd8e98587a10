R37 Mended RTL: both levels laid out anew, the base's port buffers and area
===========================================================================

``3e2fa74`` mends two faults that both levels share: the AXI readys are cleared as soon as
``rst_n`` falls, and an immediate trim load waits for a ``trim_valid`` pulse in progress. The
netlist changes, so both levels were synthesized and laid out anew from that commit and signed
off again. The derivative passed at once. The base failed on two port buffers and on its cell
area goal, and two flow edits (``7ec788e``) closed both.

Synthesis
---------

The mend adds a reset gate to three flops and two terms to one enable, but the flat synthesis
chose a different cell mix across the whole design. The per-unit synthesis (``make cells``) moved
by at most 2.1% in a unit and by -0.14% in all (39,620 to 39,564 cells), against the flat
netlist's +1.3%.

.. list-table::
   :header-rows: 1

   * - Netlist
     - cells (synthesis / sign-off's count)
     - synthesis area
     - worst slack in synthesis
   * - base, ``778e143`` (release 3.1)
     - 41,248 / 41,238
     - 1,365,421 um^2
     - +0.272 ns
   * - base, ``3e2fa74``
     - 41,791 / 41,781
     - 1,372,925 um^2
     - +0.330 ns
   * - derivative, ``778e143`` (LR 1.0) / ``3e2fa74``
     - 41,145 / 41,697 (sign-off's count)
     -
     -

Candidate sign-off at 3e2fa74
-----------------------------

``make -j 2 layout-glazing_ddm layout-glazing_ddm_lr`` took 4 minutes. Both levels were then
signed off side by side with ``--record`` and ``-j 7``, in a copy of the tree at ``3e2fa74``
(which had no locked files beside it, so lock and record read not applicable). The derivative
gave SIGNOFF PASS (28 passed), and every project check passed on it. The base failed two checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 134 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: axi_aresetn, scan_in[0]
   FAIL  goals        9 of 10 items passed, 0 s
           fail cell_area_um2: 7.6736e+05 (at most 7.65e+05)
   SIGNOFF FAIL glazing_ddm (not signed off): 26 passed; failed: electrical, goals

Port buffers
------------

Probes around ``buffer_ports`` in a copy of the place stage showed both causes:

* Before ``buffer_ports``, the only load of ``axi_aresetn`` was ``rebuffer5`` (``sg13g2_buf_8``),
  left by the timing-driven global placement. ``buffer_ports`` took it for the port's buffer, and
  the setup repair then removed it, so the port drove an inverter and the two synchronizer flops
  directly.
* Chain 0 now began at ``spare_00_flop0``, and spare flops are held, so the tool refused the net:
  ``[WARNING RSZ-0085] Input scan_in[0] can't be buffered due to dont-touch fanout SCD``.

Release 3.1's netlist had met neither case. The place stage now removes placer buffers that are a
port's only load before ``buffer_ports`` and releases the spare flops while it runs: 203 input
buffers, as on the derivative.

Setup on the final wires
------------------------

With that placement (trial T1) the cell area came to 762,329 um^2, but setup fell in the route
stage's final extraction:

.. code-block:: text

   5_route routed_repair_setup          0.390   0.046  synthesis +0 (+11)
   5_route routed_repair_hold           0.390   0.102  hold +21 (+165), input +0 (+22)
   5_route final_repair_design          0.264   0.073  ANTENNA +1 (+6), load_slew +18 (+176), ...

The worst ends were the estimator's ``leak[1]`` registers (+0.247 ns after the balance stage).
The routes of the repaired nets and the stray routes had taken 0.13 ns, and that step repaired
only slew and hold. It now repairs setup too, with the routed margin of +0.383 ns (trial T2):

.. code-block:: text

   5_route final_repair_setup           0.432   0.073  rebuffer +0 (+16), synthesis +0 (+9)
   last step                                           48345 cells, 762355 um2

Neither edit changes the derivative's routed DEF (sha256 ``caf2cb0e9b11a3a3...`` with and
without them).

Sign-off of the base at 7ec788e
-------------------------------

In the main checkout (locked files beside it), ``signoff run signoff/glazing_ddm.toml --record
-j 7``, 40 minutes with DRC at 2,134 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        39 of 39 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  drc          3 of 3 items passed, 2134 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS glazing_ddm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project check passed on both levels (fifteen PASS lines each), read against these sign-off
runs. The derivative's bench with the two new tests passed in sign-off's bench check on
``d5aab2a`` beside the base's run (16 of 16 items); its run times are those in the bench's
README.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, release 3.1 (R30)
     - base, 3e2fa74
     - base, 7ec788e
     - derivative, LR 1.0 (R36)
     - derivative, 3e2fa74
   * - setup, slow with OCV
     - +0.464 ns
     - +0.494 ns
     - +0.416 ns
     - +0.387 ns
     - +0.443 ns
   * - hold, fast
     - +0.102 ns
     - +0.094 ns
     - +0.100 ns
     - +0.101 ns
     - +0.101 ns
   * - workload power
     - 66.55 mW
     - 66.23 mW
     - 66.14 mW
     - 76.62 mW
     - 75.84 mW
   * - cell area
     - 764,321 um^2
     - 767,361 um^2
     - 762,355 um^2
     - 772,635 um^2
     - 774,148 um^2
   * - wire
     - 3.404 m
     - 3.400 m
     - 3.399 m
     - 3.637 m
     - 3.588 m
   * - port buffers
     - pass
     - 2 ports unbuffered
     - pass
     - pass
     - pass

The mutant draws give 26 of 30 and 19 of 20 on the base, with release 3.1's five survivors, and
29 of 30 and 20 of 20 on the derivative, with its one survivor. In the base's draw one mutant
falls on a mended term (``~trim_first`` stuck at 0 in ``load_now``, caught by the locked bench's
``axi`` run) and one on the moved ready flops (caught by ``vectors``); the derivative's draw has
none on the mended lines.

Not checked here: the hand-off views and the release bars, which R38 runs. The derivative's
candidate sign-off ran the bench of ``3e2fa74``, before the two new tests.
