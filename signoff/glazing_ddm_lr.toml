include = ["signoff/glazing_ddm_lr.limits.toml", "signoff/glazing_ddm_lr_power.toml"]
design = "designs/glazing_ddm_lr.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/lr/synth/glazing_ddm_lr.v"
def = "build/lr/flow/final.def"
gds = "build/lr/flow/glazing_ddm_lr.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/glazing_ddm_lr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/glazing_ddm_lr_shift.sdc"]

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

# GOALS
# The long-range grade: clk at 6.6667 ns with setup at least 5% of the period at the slow corner
# with OCV, hold at least 0.08 ns at the fast corner, and the base's power ceiling.
[[goal]]
figure = "period_ns"
max = 6.6667

[[goal]]
figure = "setup_slack_ns"
min = 0.333

[[goal]]
figure = "hold_slack_ns"
min = 0.08

[[goal]]
figure = "power_mw"
max = 85.0

# OUTLINE
# LR 1.0's die, frozen on the netlist of fd0c18d: the 3,050.88 x 1,525.44 um bounding box of the L,
# the base's rule at 50.08% utilization at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 4653935
