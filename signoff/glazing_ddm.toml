include = ["signoff/glazing_ddm.limits.toml", "signoff/glazing_ddm_power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/synth/glazing_ddm.v"
def = "build/flow/final.def"
gds = "build/flow/glazing_ddm.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/glazing_ddm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glazing_ddm_shift.sdc"]

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous resets, each released through a glz_reset_sync on the clock of the registers it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer so the tester drives the clears from the pins, and changes them only while the clocks stand still"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "byte offset inside a 32-bit register; every access is a whole word, as AXI4-Lite allows"

# POWER
# Release 2.0, the low-power revision: the workload's power as the power check measures it.
[[goal]]
figure = "power_mw"
max = 85.0

# OUTLINE
# Release 2.1's die: the 2,654.40 x 1,327.20 um bounding box of the L, sized for 50% utilization at
# the floorplan on release 2.0's netlist. The locked goal on the same figure stays as the ceiling.
[[goal]]
figure = "die_area_um2"
max = 3522920

# SPEED GRADE
# Release 3.0, the 150 MHz grade: clk at 6.6667 ns with setup at least 5% of the period at the slow
# corner with OCV, and hold at least 0.08 ns at the fast corner. The locked limits allow any period up
# to 7.2727 ns, so these goals are what holds the grade.
[[goal]]
figure = "period_ns"
max = 6.6667

[[goal]]
figure = "setup_slack_ns"
min = 0.333

[[goal]]
figure = "hold_slack_ns"
min = 0.08

# POWER AND AREA RECOVERY
# Release 3.1, release 3.0 cycle for cycle with what the function and the timing don't need taken
# out: the workload's power 2% and the cell area 2.4% below release 3.0's sign-off. The power goal
# has a figure name of its own, so that a miss can be listed without covering the 85 mW goal.
[[goal]]
figure = "power_recovery_mw"
value = "power_mw"
max = 67.0

[[goal]]
figure = "cell_area_um2"
max = 765000
