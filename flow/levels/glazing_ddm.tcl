set design glazing_ddm
set scope {}                    ;# hierarchy above the units in flat instance names
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist

# OUTLINE
# Frozen for release 2.1 on its netlist at the floorplan: the height is the multiple of 3.36 um
# whose L core gives the utilization nearest 50%, and the width is exactly twice the height. The
# die is 2,654.40 x 1,327.20 um less the FFT's corner of W/3 x H/2 from (1,769.60, 663.60) um.
set die_width 2654.4
set die_height 1327.2

# MACRO ARRANGEMENT
# With a 140 um channel on release 2.1's die the channel and the corridor were both 140 um wide,
# and the corridor's routed Metal2 to Metal4 were 12% fuller than the channel's, so the channel
# gives up 8 um to the corridor.
set column_gap 132.0
set bottom_strip_rows 30
set spine_rows 32
set corridor {}                 ;# the outer columns at the core's edges

# GLOBAL ROUTE
# Heavier derating (0.65 on Metal2, 0.5 on Metal3) left the edges at the SRAM pins over capacity.
set route_adjustments {Metal1 0.5 Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# PLACER BUFFERS
set placer_buffers_out 1        ;# taken out on the routed wires where they don't pay

# CLOCK TREE
# The SRAMs are clocked 0.8 to 1.0 ns ahead of the flops' mean arrival, aiming at 0.9 ns: the
# write hold on A_DIN needs 0.8 ns, the read path gains what is more, and the packer's write
# setup, the shortest path that the lead costs, keeps more than 0.5 ns.
set sram_lead 0.9

# REPAIR MARGINS
# What the tree stage's estimate reads better than sign-off at the 95th percentile of the ends
# within 1 ns, on release 3.0's second trial layout (flow/slack_correlation.py).
set tree_optimism 0.324
