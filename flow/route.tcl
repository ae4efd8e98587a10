source [file join [file dirname [info script]] config.tcl]
load_stage $results/4_cts.odb 1
add_shift_mode
set_cell_padding
set_routing_layers -signal $signal_layers -clock $trunk_layers

# CLOCK TRUNKS
# Trunk nets run from the clock ports through buffers, delay cells and gates down to the last
# buffers before the registers. The layer range of set_routing_layers leaves short nets free,
# so where the router has a per-net layer rule the trunk nets are held to it as well.
set block [ord::get_db_block]
set trunks {}
set visited {}
set frontier [lmap port {clk axi_aclk} {[$block findBTerm $port] getNet}]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} { continue }
  dict set visited [$net getName] 1
  set drives_tree 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      continue
    }
    set drives_tree 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
    }
  }
  if {$drives_tree} { lappend trunks $net }
}
puts "ROUTE [llength $trunks] clock trunk nets"
if {[llength [info procs hold_net_layers]] > 0} {
  hold_net_layers $trunks $trunk_layers
}

# GLOBAL ROUTE
# Layers are derated by the level's figures, the lower ones for pin access and rails. The route
# must end without overflow.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
read_port_budgets
report_stage global_route
record_cells 5_route global_route

# REPAIR ON GLOBAL ROUTES
# Wire parasitics from the global routes move the SRAM write hold most, and long wires out of
# the SRAM read registers exceed the slew limit, so slew and hold are repaired again before the
# wires are fixed. Setup is repaired only where it fails: the global-route estimate reads setup
# about 0.35 ns worse than the extracted wires, and repair to the full margin here added 464 cells
# (4,500 um^2) on release 2.1's baseline that the routed layout did not need.
global_route -start_incremental
repair_slew $slew_margin
record_cells 5_route gr_repair_design
repair_timing -setup -setup_margin 0
record_cells 5_route gr_repair_setup
repair_hold $hold_margin
record_cells 5_route gr_repair_hold
repair_antennas $antenna_cell -ratio_margin 30
record_cells 5_route gr_antennas
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
read_port_budgets
report_stage global_route_repaired

# DETAILED ROUTE
route_detailed $reports/route_drc.rpt

# REPAIR ON EXTRACTED WIRES
# Extracted wires differ from the global-route estimate, by up to 0.25 ns of SRAM write hold,
# so slew, setup and hold are repaired once more and the touched nets are routed again. Each
# scene reads the wires with sign-off's capacitance for its corner (extract_routed). The slew
# margin was set while the slow corner's larger capacitance was not read here, and stays. The
# hold margin keeps 0.02 ns above the hold goal of 0.08 ns. Since release 3.0 this stage reads
# hold as sign-off does (0.113 ns against 0.1126 ns on release 3.1's first candidate); release 3.0
# kept 0.05 ns for the 0.03 ns by which the FFT ports had read kinder here, and 120 hold cells
# went on ends that met the goal.
set routed_slew_margin 15
set routed_hold_margin 0.10

# The router's own extraction gave some clock leaf nets a sixth of the via resistance that
# sign-off reads (106 against 645 ohms on one), which hid up to 0.08 ns of hold at the fast
# corner from this repair. The wires are therefore extracted here as sign-off extracts them
# (extract_routed in flow/config.tcl).
extract_routed 5_route_detailed
read_port_budgets
report_stage detailed_route
record_cells 5_route detailed_route
global_route -start_incremental

# PLACER BUFFERS ON ROUTED WIRES
# Global placement buffers nets while the cells are half spread. Where the level allows it, a
# placer buffer goes where the routed wires show that it doesn't pay: the nets on either side of
# it have eight loads or fewer together, and every path through it keeps the routed setup margin
# plus 0.3 ns and the hold margin plus 0.1 ns. A net that one removal joins is left alone by the
# next, and the slew, setup and hold repairs below add back what the joined nets need. Buffers at
# SRAM pins stay: without them two SRAM outputs drove up to 92 fF at sign-off's slow corner, over
# their 64 fF limit, which the slew repair here does not see.
set joined {}
set placer_buffers {}
foreach inst [expr {$placer_buffers_out ? [[ord::get_db_block] getInsts] : {}}] {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { continue }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [dict exists $joined $input] || [dict exists $joined $output]} { continue }
  if {[llength [$input getBTerms]] + [llength [$output getBTerms]] > 0} { continue }
  set at_sram 0
  foreach term [concat [$input getITerms] [$output getITerms]] {
    if {[[[$term getInst] getMaster] isBlock]} { set at_sram 1 }
  }
  if {$at_sram} { continue }
  if {[llength [$input getITerms]] + [llength [$output getITerms]] - 3 > 8} { continue }
  set pin [sta::db_to_sta_pin [$inst findITerm X]]
  if {[get_property $pin slack_max] < $routed_setup_margin + 0.3} { continue }
  if {[get_property $pin slack_min] < $routed_hold_margin + 0.1} { continue }
  dict set joined $input 1
  dict set joined $output 1
  lappend placer_buffers [$inst getName]
}
if {[llength $placer_buffers] > 0} {
  remove_buffers [get_cells $placer_buffers]
}
puts "ROUTE [llength $placer_buffers] placer buffers removed on the routed wires"
record_cells 5_route placer_buffers
repair_slew $routed_slew_margin
record_cells 5_route routed_repair_design
repair_timing -setup -setup_margin $routed_setup_margin
record_cells 5_route routed_repair_setup
repair_hold $routed_hold_margin
record_cells 5_route routed_repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental
route_detailed $reports/route_drc.rpt

# STRAY WIRES
# This route can take a net that the repair changed far outside its global route. The slew
# buffers' nets came out 0.9 to 2.1 mm long where 0.2 to 0.5 mm serves, and one broke the slew
# limit in sign-off. Wires that leave the box of their guides by more than 20 um are routed again
# on their own.
proc strays {reach} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [llength [$net getGuides]] == 0} { continue }
    set guides [lmap guide [$net getGuides] {$guide getBox}]
    set box [$wire getBBox]
    set outside [tcl::mathfunc::max \
      [expr {[tcl::mathfunc::min {*}[lmap guide $guides {$guide xMin}]] - [$box xMin]}] \
      [expr {[tcl::mathfunc::min {*}[lmap guide $guides {$guide yMin}]] - [$box yMin]}] \
      [expr {[$box xMax] - [tcl::mathfunc::max {*}[lmap guide $guides {$guide xMax}]]}] \
      [expr {[$box yMax] - [tcl::mathfunc::max {*}[lmap guide $guides {$guide yMax}]]}]]
    if {$outside > $reach} { lappend found $net }
  }
  return $found
}

proc wire_microns {nets} {
  set length 0
  foreach net $nets { incr length [[$net getWire] getLength] }
  return [expr {round($length / double([um 1]))}]
}

set stray_nets [strays [um 20]]
set stray_before [wire_microns $stray_nets]
if {[llength $stray_nets] > 0} {
  global_route -start_incremental
  foreach net $stray_nets { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  route_detailed $reports/route_drc.rpt
}
puts "ROUTE [llength $stray_nets] stray wires routed again: $stray_before um before,\
  [wire_microns $stray_nets] um after, [llength [strays [um 20]]] left outside their guides"

# SLEW, SETUP AND HOLD ON THE FINAL WIRES
# Wires that the last routes drew anew are extracted once more as sign-off reads them, and any
# net whose slew now breaks the limit less the margin is buffered and routed again. Setup and
# hold are repaired once more on the same wires: the routes of the repaired nets and the stray
# routes took up to 0.13 ns of setup and 0.04 ns of hold from the repairs above.
extract_routed 5_route_final
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
repair_slew $routed_slew_margin
record_cells 5_route final_repair_design
repair_timing -setup -setup_margin $routed_setup_margin
record_cells 5_route final_repair_setup
repair_hold $routed_hold_margin
record_cells 5_route final_repair_hold
detailed_placement
global_route -end_incremental
puts "ROUTE [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] slew and hold buffers on the final wires"
route_detailed $reports/route_drc.rpt

# TRUNK PIN ACCESS
# A trunk net may leave Metal4 only within 1.0 um of a pin. Where the clock gates of the packer
# stand close together, their trunks' Metal4 wires can take the track above a neighbour's pin,
# and the router then reaches that pin over 1.2 um of Metal3. Such a net is routed again together
# with the trunk nets that pass within 2 um of its pins.
proc pin_windows {net reach} {
  set windows {}
  set boxes [lmap term [$net getITerms] {$term getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
  }
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  return $windows
}

proc trunk_access_misses {nets reach} {
  set lowest [[[[ord::get_db] getTech] findLayer Metal4] getRoutingLevel]
  set missed {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { continue }
    set windows [pin_windows $net $reach]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] >= $lowest} { continue }
      set inside 0
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend missed $net
        break
      }
    }
  }
  return $missed
}

proc trunk_neighbours {nets trunks reach} {
  set windows [concat {*}[lmap net $nets {pin_windows $net $reach}]]
  set found {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net $trunks {
    if {$net in $nets || [$net getWire] eq "NULL"} { continue }
    $shapes begin [$net getWire]
    set near 0
    while {!$near && [$shapes next $shape]} {
      if {[$shape isVia]} { continue }
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} { lappend found $net }
  }
  return $found
}

set missed [trunk_access_misses $trunks [um 1.0]]
for {set round 1} {[llength $missed] > 0 && $round <= 3} {incr round} {
  set again [concat $missed [trunk_neighbours $missed $trunks [um 2.0]]]
  puts "ROUTE trunk pin access missed on [lmap net $missed {$net getName}]; routing [llength $again] nets again"
  global_route -start_incremental
  foreach net $again { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  route_detailed $reports/route_drc.rpt
  set missed [trunk_access_misses $trunks [um 1.0]]
}
if {[llength $missed] > 0} {
  error "trunk nets leave Metal4 away from their pins: [lmap net $missed {$net getName}]"
}
puts "ROUTE [llength $trunks] trunk nets within 1.0 um of their pins below Metal4"
check_antennas -report_file $reports/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_spares route

write_db $results/5_route.odb
