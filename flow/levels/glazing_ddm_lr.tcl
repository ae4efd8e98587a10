set design glazing_ddm_lr
set scope u_lane.               ;# glazing_ddm_lr holds the base lane as u_lane
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

# OUTLINE
# Frozen on the netlist of fd0c18d at the floorplan by the base's rule: H is the multiple of
# 3.36 um whose L core gives the utilization nearest 50% (50.08%), and W is exactly 2H. The die is
# 3,050.88 x 1,525.44 um less the FFT's corner of W/3 x H/2 from (2,033.92, 762.72) um.
set die_width 3050.88
set die_height 1525.44

# MACRO ARRANGEMENT
# The outer columns at the core's edges would leave a corridor of some 550 um, which stretches the
# receivers' reads across it. The second and third columns keep release 2.1's places from the
# notch corner instead, so the corridor keeps about 148 um for the same buses, and the first
# column keeps the base's channel. The rest of the width falls outside the columns.
set column_gap 132.0
set bottom_strip_rows 30
set spine_rows 32
set corridor {-58.24 89.92}     ;# the corridor's edges from the notch corner in x

# GLOBAL ROUTE
# Only TopMetal1 crosses the SRAM rows upright, and they are 72.56 um taller than the base's. At
# the base's 0.1 the route after the routed repairs needed three more calls (up to 498
# violations, most on TopMetal1 at the SRAM edges); at 0.3 it closed in one.
set route_adjustments {Metal1 0.5 Metal2 0.4 Metal3 0.3 Metal4 0.1 Metal5 0.1 TopMetal1 0.3}

# PLACER BUFFERS
# The routed wires keep the placer's buffers. Taken out, 1,185 of them on the first trial, the
# joined nets and the slew buffers put back on them were routed again over the taller SRAMs, and
# the route stopped with 518 to 1,213 violations after four calls, most on TopMetal1 at the SRAM
# edges.
set placer_buffers_out 0

# CLOCK TREE
# The 512x64 reads 1.265 ns slower than the 256x64, so the SRAMs lead by 1.6 ns at the tree stage
# and the register tree is delayed at its root. On the trial layouts the routed lead was 1.66 to
# 1.73 ns, and sign-off read the SRAM read class at +0.53 to +0.62 ns and the write class (band
# combiner to the packer's SRAMs) at +0.75 to +1.03 ns.
set sram_lead 1.6

# REPAIR MARGINS
# The tree stage's optimism at the 95th percentile of the ends within 1 ns against sign-off
# (flow/slack_correlation.py), the larger of the first two trials' figures (0.246 and 0.273 ns).
set tree_optimism 0.273
