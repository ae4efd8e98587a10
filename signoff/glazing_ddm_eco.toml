include = ["signoff/glazing_ddm.limits.toml", "signoff/glazing_ddm_power.toml"]
# Release 1.2: the RTL and bench of release 1.1 with eco/release_1_2.patch applied, made by make eco-src
design = "build/eco/src/design.json"
related_clocks = [["clk", "axi_aclk"]]

# The patched RTL synthesized (make eco-synth), and the release 1.1 layout rewired on its spares (make eco)
[files]
synth = "build/eco/synth/glazing_ddm.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/glazing_ddm.gds"

# METAL-ONLY CHANGE
# Release 1.2 may rewire the routed release 1.1 layout only: every cell, fill included, stays where it was.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

# The plan moves 13 pins. The nets that gain or lose one are 7 for trim_valid (its old D net, the
# reset net and the spare flop's Q, which feed the spare flop and mux, the new net from the mux to the
# D pin, and the spare flop's and mux's three tie nets) and 5 for the ID (the address decode net and
# the sum of bit 1, which feed the mux, the new net from the mux, the tie-high net that takes the decode's
# place in bit 0, and the mux's tie-low net).
[[goal]]
figure = "nets_rerouted"
max = 12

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
