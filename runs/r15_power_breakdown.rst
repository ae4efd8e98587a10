R15 Power of the release 1.2 layout by unit, kind and phase of the group
========================================================================

Sign-off gives the workload's power of the release 1.2 layout as 96.97 mW, of which the SRAMs take
42.4 mW and the clock network 12.7 mW. This run breaks that figure down by unit and by kind of
cell, and splits the workload's activity by phase of the group, to show where release 2.0 can take
power out. No layout and no sign-off check was run again.

Runs, at ``2d98162`` on branch ``power-breakdown``, in a clone with ``build/`` a link to a folder
of its own under ``/var/cache``:

* ``make power-breakdown POWER_RUN=/var/cache/glazing_ddm/r14_build/signoff/eco`` (12 s). It reads
  the power check of R14's sign-off of the ECO layout, which is release 1.2's layout from the
  whole clean ``make signoff`` at ``a4abbce``: the instance table ``power/instances.tsv``,
  ``report.json`` and sign-off's copy of the routed DEF, ``layout/final.def``. That DEF hashes to
  ``9dc23980...``, the ``build/eco/flow/final.def`` that R14 recorded and that the report lists
  among its inputs. The R14 files were only read.
* ``make power-phases`` (12 s): one run of the bench's ``+test=workload`` on the RTL with a value
  dump of every signal, 9,806 ``clk`` cycles (71.31 us, as in sign-off's power check), then the
  count of its toggles by cycle class. ``rtl/`` at this commit is identical to release 1.2's
  patched RTL of R14 (``build/eco/src/rtl``), and the bench is locked.
* ``make check-selftest`` (35 s): 79 passed, 0 failed, the seven new cases of the power breakdown
  among them.

The tables in this record are copied from ``build/checks/power_breakdown.rpt``, written by
``checks/power_breakdown.py``, and from ``build/checks/power_phases.rpt``, written by
``checks/phase_activity.py``. Sums of several report lines are marked as such.

Method
------

Every leaf instance of sign-off's table falls into one kind:

- SRAM macros are the cells of class BLOCK in the LEF.
- Clock tree cells are the cells whose outputs all drive nets marked ``USE CLOCK`` in the DEF:
  1,037 cells, the ``clkbuf*`` tree, the eight ``*_u_macro_clock`` buffers at the SRAM clock pins,
  ``axi_balance`` and the two ``axi_root_delay`` cells.
- Clock gates are ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1``, flops the kit's flip-flops and latches.
- Hold and repair buffers are the router's insertions, found by name and checked to be buffers,
  inverters or delay cells: ``rebuffer`` (5,365), ``load_slew`` (1,381), ``fanout`` (709),
  ``hold`` (472), ``input`` (203) and ``output`` (205). The layout has no ``split`` or ``wire``
  cells. The 861 ``remap`` cells are logic that the router rebuilt (768 of them are not buffers),
  so they count as logic.
- Spares and ties are the ``spare_*`` cells and every tie cell, fillers the fill cells. The kit
  has no tap cells.
- The rest is logic.

A cell whose name starts with a unit (``u_ingress.``, ``u_chirp_store.`` and so on) belongs to that
unit. Synthesis flattened the design, so only registers, macros, clock gates and some tie cells
carry such a name. Every other cell takes the unit of the named cells that it feeds through unnamed
cells. Where those lie in several units it takes the unit of the named cells that feed it, and
failing that it stays at the top level:

.. code-block:: text

   units assigned: by name 6733, by the cells it feeds 43723, by the cells that feed it 919, shared, top level 587, spare or filler 127353

Every sum is held to the power check's figure within 0.01 mW, and the table must hold a row for
each of the layout's 179,315 instances. All figures agree to the last digit shown:

.. code-block:: text

   figure                   table                                                             table     report      diff
   macro_power_mw           sum of SRAM                                                     42.4037    42.4037  +0.00000
   clock_power_mw           sum of clock tree and clock gates                               12.7392    12.7392  +0.00000
   sequential_power_mw      sum of flops and spare flops                                    30.8685    30.8685  +0.00000
   combinational_power_mw   sum of logic, hold and repair, ties, other spares, fillers      10.9541    10.9541  +0.00000
   power_mw                 sum of every row                                                96.9655    96.9655  +0.00000
   internal_power_mw        sum of the internal column                                      80.1423    80.1423  +0.00000
   switching_power_mw       sum of the switching column                                     16.8113    16.8113  +0.00000
   leakage_power_mw         sum of the leakage column                                        0.0119     0.0119  +0.00000

Power by unit and kind
----------------------

Total power in mW. The three reset synchronizers (``u_core_reset``, ``u_axi_reset``,
``u_core_reset_axi``) are one row here, the sum of their three report lines, and no cell is a
filler outside the top level.

.. list-table::
   :header-rows: 1

   * - Unit
     - SRAM
     - Clock tree
     - Clock gates
     - Flops
     - Logic
     - Hold, repair
     - Spares, ties
     - Total
     - Share
   * - ``u_chirp_store``
     - 35.222
     - 1.325
     - 
     - 5.085
     - 0.000
     - 2.326
     - 0.000
     - 43.957
     - 45.3 %
   * - ``u_output_packer``
     - 7.182
     - 2.896
     - 
     - 7.853
     - 1.246
     - 1.964
     - 0.000
     - 21.141
     - 21.8 %
   * - ``u_band_combiner``
     - 
     - 1.483
     - 
     - 8.028
     - 2.310
     - 0.327
     - 0.000
     - 12.148
     - 12.5 %
   * - ``u_leak_correlator``
     - 
     - 1.719
     - 0.003
     - 5.377
     - 1.557
     - 0.471
     - 0.000
     - 9.127
     - 9.4 %
   * - ``u_ingress``
     - 
     - 0.180
     - 
     - 1.985
     - 0.133
     - 0.479
     - 0.000
     - 2.777
     - 2.9 %
   * - ``u_residual_estimator``
     - 
     - 0.274
     - 0.002
     - 0.757
     - 0.106
     - 0.026
     - 0.000
     - 1.166
     - 1.2 %
   * - ``u_regfile``
     - 
     - 0.137
     - 0.002
     - 0.728
     - 0.002
     - 0.002
     - 0.000
     - 0.872
     - 0.9 %
   * - ``u_axi_slave``
     - 
     - 0.228
     - 
     - 0.456
     - 0.002
     - 0.002
     - 0.000
     - 0.688
     - 0.7 %
   * - reset synchronizers
     - 
     - 0.014
     - 
     - 0.048
     - 0.000
     - 0.000
     - 0.000
     - 0.062
     - 0.1 %
   * - top level (no unit; 126,768 fillers at 0 mW)
     - 
     - 4.476
     - 
     - 
     - 0.000
     - 0.000
     - 0.552
     - 5.028
     - 5.2 %
   * - Total
     - 42.404
     - 12.732
     - 0.008
     - 30.317
     - 5.357
     - 5.597
     - 0.552
     - 96.965
     - 100 %

Each unit and each kind with its parts, in mW. The report also gives every pair of unit and kind
with its parts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - ``u_chirp_store``
     - 3,199
     - 40.940
     - 3.015
     - 0.00207
     - 43.957
   * - ``u_output_packer``
     - 9,167
     - 16.758
     - 4.380
     - 0.00240
     - 21.141
   * - ``u_band_combiner``
     - 7,149
     - 8.730
     - 3.417
     - 0.00151
     - 12.148
   * - ``u_leak_correlator``
     - 17,481
     - 6.620
     - 2.504
     - 0.00291
     - 9.127
   * - ``u_ingress``
     - 959
     - 2.128
     - 0.648
     - 0.00028
     - 2.777
   * - ``u_residual_estimator``
     - 11,011
     - 0.943
     - 0.221
     - 0.00175
     - 1.166
   * - ``u_regfile``
     - 1,487
     - 0.791
     - 0.080
     - 0.00041
     - 0.872
   * - ``u_axi_slave``
     - 822
     - 0.587
     - 0.101
     - 0.00019
     - 0.688
   * - ``u_core_reset``, ``u_axi_reset``, ``u_core_reset_axi``
     - 90, 4, 6
     - 0.024, 0.012, 0.022
     - 0.000, 0.000, 0.004
     - 0.00002, 0.00000, 0.00000
     - 0.024, 0.012, 0.026
   * - top level
     - 127,940
     - 2.586
     - 2.441
     - 0.00035
     - 5.028
   * - Total
     - 179,315
     - 80.142
     - 16.811
     - 0.01189
     - 96.965

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
   * - SRAM macros
     - 8
     - 42.376
     - 0.027
     - 0.00158
     - 42.404
   * - clock tree
     - 1,037
     - 5.991
     - 6.740
     - 0.00055
     - 12.732
   * - clock gates
     - 3
     - 0.007
     - 0.001
     - 0.00000
     - 0.008
   * - flops
     - 5,604
     - 28.124
     - 2.189
     - 0.00397
     - 30.317
   * - logic
     - 35,104
     - 2.016
     - 3.337
     - 0.00432
     - 5.357
   * - hold and repair buffers
     - 8,335
     - 1.078
     - 4.518
     - 0.00123
     - 5.597
   * - spares and ties
     - 2,456
     - 0.552
     - 0.000
     - 0.00022
     - 0.552
   * - fillers
     - 126,768
     - 0.000
     - 0.000
     - 0.00000
     - 0.000

Leakage is 0.0119 mW in all, 0.012 % of the total: SRAMs 0.0016 mW, flops 0.0040 mW, logic
0.0043 mW. Power in this kit at 137.5 MHz is dynamic, and internal power (80.1 mW) is most of it.

Register banks
--------------

Flops grouped by register name with the bit and generate indices removed, the largest by power:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Internal (mW)
     - Total (mW)
   * - ``u_output_packer.fifo_data``
     - 1,024
     - 4.915
     - 4.965
   * - ``u_chirp_store.read_q``
     - 384
     - 2.153
     - 2.448
   * - ``u_band_combiner.band_tx1``
     - 152
     - 1.229
     - 1.500
   * - ``u_band_combiner.band_tx0``
     - 152
     - 1.218
     - 1.447
   * - ``u_chirp_store.store_chirp3``
     - 128
     - 1.112
     - 1.296
   * - ``u_ingress.word_data``
     - 128
     - 1.104
     - 1.229
   * - ``u_chirp_store.delay_data``
     - 128
     - 1.098
     - 1.181
   * - ``u_band_combiner...g_transmitter.right_i``
     - 102
     - 0.845
     - 0.957
   * - ``u_band_combiner...g_transmitter.right_q``
     - 102
     - 0.841
     - 0.934
   * - ``u_output_packer.cube_data``
     - 128
     - 0.836
     - 0.913
   * - ``u_output_packer.skid_data``
     - 128
     - 0.836
     - 0.886
   * - ``u_output_packer.buffer_read_q``
     - 128
     - 0.710
     - 0.786
   * - ``u_band_combiner...g_transmitter.left_i``
     - 102
     - 0.603
     - 0.632
   * - ``u_band_combiner...g_transmitter.left_q``
     - 102
     - 0.595
     - 0.629
   * - ``u_leak_correlator.term_im``
     - 96
     - 0.539
     - 0.576

The 5,604 flops form 228 banks. A flop that is clocked every cycle takes 5 to 10 uW whatever its
data does, since most of its power is internal power at the clock pin.

Clock tree and clock gates
--------------------------

.. code-block:: text

   root or gate                                  cells       tree  flops      flops
   port axi_aclk                                    30      0.311    169      0.492
   port clk                                        816     12.149   4472     29.750
   u_leak_correlator.u_accumulate_gate.u_cell       53      0.247    340      0.556
   u_regfile.u_snapshot_gate.u_cell                 54      0.001    212      0.009
   u_residual_estimator.u_work_gate.u_cell          84      0.024    501      0.061
   clock tree cells 1037, 12.732 mW; 191 of them, 0.272 mW, below the 3 clock gates

The flops under ``clk`` include the 90 spare flops, which take 0.55 mW while unused.

Activity by phase of the group
------------------------------

Each ``clk`` cycle of the workload run is put in one class by the ingress's word register
(``word_valid``, ``word_chirp``) and the packer's ``drain_mode_q`` as they stand after the cycle's
opening edge. The value changes from that edge up to the next one belong to the cycle, and an SRAM
access belongs to the cycle that presents its enables to the closing edge. Chirp index 0 to 2 is
the group's chirps 1 to 3, and index 3 is chirp 4. The drain of TX1 from the packer's buffer runs
in the first chirp of the next group, so it is a class of its own:

.. list-table::
   :header-rows: 1

   * - Class
     - Cycles
     - Share
     - Definition
   * - chirps 1-3
     - 4,832
     - 49.3 %
     - a word of chirp index 0 to 2, no drain
   * - chirps 1-3, drain
     - 2,080
     - 21.2 %
     - a word of chirp index 0 to 2 while ``drain_mode_q`` is high
   * - chirp 4
     - 2,304
     - 23.5 %
     - a word of chirp index 3
   * - no word
     - 330
     - 3.4 %
     - no word passed on, no drain (reset, set-up, the end of the run)
   * - no word, drain
     - 260
     - 2.7 %
     - no word passed on while ``drain_mode_q`` is high (after the last group)

The run passes 9,216 words, as the bench counts them. Toggles are bit changes of the RTL's signals
per cycle, each signal counted in the unit that drives it. A signal copied whole by a continuous
assignment counts again, and the kit models' insides are not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - Chirps 1-3
     - Chirps 1-3, drain
     - Chirp 4
     - No word
     - No word, drain
     - Whole run
   * - ``u_band_combiner``
     - 544.1
     - 629.4
     - 1,198.4
     - 11.6
     - 0.0
     - 683.6
   * - ``u_chirp_store``
     - 335.2
     - 334.6
     - 921.4
     - 5.1
     - 0.0
     - 452.8
   * - ``u_output_packer``
     - 128.6
     - 616.0
     - 447.9
     - 7.4
     - 526.7
     - 313.5
   * - ``u_leak_correlator``
     - 4.6
     - 3.1
     - 526.8
     - 8.5
     - 3.6
     - 127.1
   * - ``u_ingress``
     - 69.9
     - 70.0
     - 69.9
     - 0.3
     - 0.0
     - 65.7
   * - ``u_residual_estimator``
     - 0.4
     - 4.2
     - 49.8
     - 0.7
     - 4.1
     - 12.9
   * - ``u_axi_slave``, ``u_regfile``
     - 0.0, 0.0
     - 2.4, 2.2
     - 0.0, 0.0
     - 2.3, 1.9
     - 0.0, 0.1
     - 0.6, 0.5
   * - reset synchronizers, top level
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - input ports (driven by the bench)
     - 66.8
     - 67.2
     - 66.6
     - 1.5
     - 1.0
     - 62.9
   * - design, without the input ports
     - 1,082.9
     - 1,661.9
     - 3,214.2
     - 37.8
     - 534.6
     - 1,656.8

SRAM accesses over the run, and their clock energy by the A_CLK conditions of the kit's typical
Liberty (63.44 pJ a write, 49.63 pJ a read, whatever the mask):

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Chirps 1-3
     - Chirps 1-3, drain
     - Chirp 4
     - No word, drain
     - Clock energy (mW, each)
   * - chirp store 0, 1, 3, 4
     - 2,528 or 2,600 writes
     - 2,080 or 2,008 writes
     - 2,304 reads
     - 
     - writes 4.099, reads 1.604, idle 0.021
   * - chirp store 2, 5
     - 4,536 writes
     - 72 writes
     - 2,304 reads
     - 
     - writes 4.099, reads 1.604, idle 0.021
   * - packer buffer 0, 1
     - 32 writes
     - 2,048 reads
     - 2,268 writes
     - 256 reads
     - writes 2.050, reads 1.604, idle 0.023

The packer's buffer takes each TX1 word a few cycles after its chirp 4 word, so 36 of its writes
fall into the classes after chirp 4. All eight SRAMs together draw 41.70 mW of clock energy by
these counts (chirps 1-3 17.36, chirps 1-3 with drain 10.28, chirp 4 13.66, the rest 0.39).

Rising edges of the gated clocks per cycle:

.. code-block:: text

   gate                                   chirps 1-3  chirps 1-3, drain            chirp 4            no word     no word, drain
   u_leak_correlator.u_accumulate_gate              0.008              0.012              0.969              0.015              0.012
   u_regfile.u_snapshot_gate                   0.000              0.004              0.000              0.000              0.004
   u_residual_estimator.u_work_gate              0.000              0.058              0.000              0.000              0.058

Where the power goes
--------------------

The chirp store takes 44.0 mW, 45 % of the total, and 35.2 mW of that is its six SRAMs. Each SRAM
holds the halves of two chirps, so it is written in two chirps of four, 512 times a group with half
a mask each time. By the counted accesses, writes take 24.6 mW of the six SRAMs' clock energy
(six times 4.099 mW) and reads 9.6 mW. A map in which each SRAM holds 64 bits of one chirp (two
receivers) would also feed each data input from one fixed slice of the word, and would write each
SRAM in one chirp of four with the full mask. That halves the writes, which by the Liberty is
about 12.3 mW, since a masked write costs the same as a full one there. Most of the chirp store's
2.33 mW of repair buffers lie on the nets from ``u_ingress.word_data`` to the SRAM data pins and
``delay_data`` (a probe with the script's own functions found 747 such buffers and 2.06 mW); they
switch in chirp 4 too, when the SRAMs read.

Flops take 30.3 mW, and most of it is clock-pin power that every cycle costs. Several banks load
every cycle while their results are used only in chirp 4, where ``store_valid`` and ``band_valid``
are high:

.. list-table::
   :header-rows: 1

   * - Banks
     - Flops
     - Power (mW, sum of the report's lines)
     - Toggles in chirps 1-3 and chirp 4 (per cycle)
   * - ``u_chirp_store``: ``read_q``, ``delay_data``, ``store_chirp3``
     - 640
     - 4.925
     - ``read_q`` 0.6 and 195.9; ``delay_data`` and ``store_chirp3`` 65.8 and 65.7 each
   * - ``u_band_combiner``: ``band_tx0``, ``band_tx1``, ``band_ea``, ``band_eb``, the two-band
       ``left_*`` and ``right_*``, the all-band ``*_q`` registers
     - 924
     - 7.873
     - ``band_tx1`` 52.6 and 76.5; ``right_i`` 39.6 and 51.3; ``left_i`` 0.3 and 50.7
   * - ``u_leak_correlator``: ``product_*``, ``square_*``, ``term_*``
     - 696
     - 4.141
     - ``term_re`` 0.4 and 42.6
   * - Together
     - 2,260
     - 16.939
     - 

These 2,260 flops take 17.5 % of the total, and chirp 4 is 23.5 % of the run's cycles. The band
combiner's registers also follow new data in chirps 1-3, so its logic toggles there at about half
its chirp 4 rate, on values that no one reads. The correlator's operand registers load only on
``band_valid``, so its product and term banks hold still outside chirp 4 and pay only their
clocks. If these banks were clocked only around chirp 4, we expect about three quarters of their
power to go, some 12 mW before the cost of the gates, their enables and any change to the leaf
clock buffers. That was not tried here. ``u_output_packer.fifo_data`` (1,024 flops, 4.97 mW) is
another case: its entries hold with a multiplexer, and each entry is written in about one cycle in
seventeen.

The three clock gates stop 1,053 flops (19 % of them) for most of the run. Below them hang 191
clock tree cells with 0.272 mW, 2.1 % of the clock tree's 12.73 mW, and the gates take 0.008 mW
themselves. The accumulate gate opens 0.97 times a cycle in chirp 4 and about once in a hundred
cycles elsewhere, and the other two open only in the drain classes, after a group's chirp 4. The
816 clock tree cells on the ungated ``clk`` tree take 12.15 mW.

By these estimates the SRAM map and the clocking of the chirp 4 banks are each worth about 12 mW,
which is the gap of 12.0 mW between 96.97 mW and release 2.0's limit of 85.0 mW.

Failing inputs
--------------

``make check-selftest`` runs the breakdown on a small generated sign-off run and on four faulty
copies of it, and on a missing run and a missing DEF. Each copy fails with its own message:

.. code-block:: text

   ok    power breakdown clean                         exit 0, must pass
   ok    power breakdown cut-off table                 exit 2, must fail
   ok    power breakdown SRAM rows missing             exit 1, must fail
   ok    power breakdown sum off the total             exit 1, must fail
   ok    power breakdown unparsed value                exit 2, must fail
   ok    power breakdown missing run                   exit 2, must fail
   ok    power breakdown missing DEF                   exit 2, must fail

   ERROR: tests/cases/power_cut/power/instances.tsv: line 17 is cut off (the file does not end with a line end)
   ERROR: the table has no row for 1 of the 16 instances of the layout (SRAM macros among them: 1), e.g. u_alpha.u_sram.u_macro
   ERROR: power_mw: the table gives 4.8398 mW, the report 4.8898 mW (tolerance 0.010 mW)

On a copy of R14's table cut after 9 MB, the breakdown stopped at
``line 157441 is cut off``, and with that last partial line removed it found no row for 21,876 of
the layout's 179,315 instances, all eight SRAMs among them.

What was not run or not checked
-------------------------------

- The activity by phase comes from the RTL, not from the netlist that sign-off's power check
  simulates, and toggles are not power. Sign-off's table is an average over the whole run,
  so no power by phase was derived from it.
- The savings above are estimates from the table and the counted accesses; no changed design was
  built or signed off.
- The SRAMs' clock energy from the counted accesses (41.70 mW for the eight) and sign-off's SRAM
  figure (42.40 mW, which also holds the energy of the other SRAM pins) were not reconciled pin by
  pin.
- Units of the 35,104 flattened logic cells come from connectivity, not from a netlist with
  hierarchy; 587 cells that serve several units stay at the top level.
- R14's sign-off was not run again; its power check passed, with every pin annotated.
