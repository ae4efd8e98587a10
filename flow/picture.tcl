set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "glazing_ddm"}]
source [file join [file dirname [info script]] levels $level.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(FLOW_DEF)

# Placement density in 30 um bins over macros, pins and the notch; cells are too small to
# show one by one at this size, and the supply grid would hide them.
gui::set_heatmap Placement GridX 30
gui::set_heatmap Placement GridY 30
save_image -width 720 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(FLOW_IMAGE)
