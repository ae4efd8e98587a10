source [file join [file dirname [info script]] config.tcl]
load_stage $results/3_place.odb
set block [ord::get_db_block]
set_cell_padding
set_routing_layers -signal $signal_layers -clock $trunk_layers

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc clock_sinks {clock} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { continue }
    set term [$inst findITerm CLK]
    if {[lmap c [get_property [sta::db_to_sta_pin $term] clocks] {get_name $c}] eq $clock} {
      lappend sinks $term
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach term $iterms { set sum [expr {$sum + [arrival $term]}] }
  return [expr {$sum / [llength $iterms]}]
}

# CLOCK TREES
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters take at most eight sinks.
# Trunk nets (those that reach no sink) are routed on Metal4 and Metal5.
unset_dont_touch [spare_flops]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers -sink_clustering_size 8
set_dont_touch [spare_flops]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
record_cells 4_cts tree

set core_sinks [clock_sinks clk]
set axi_sinks [clock_sinks axi_aclk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend sram_pins [$inst findITerm A_CLK] }
}
set core_latency [mean_arrival $core_sinks]
puts [format "CTS tree latency clk %.3f axi_aclk %.3f sram %.3f ns" \
  $core_latency [mean_arrival $axi_sinks] [mean_arrival $sram_pins]]

# SRAM EARLY BRANCH
# The SRAMs are clocked about 0.8 ns ahead of the flops, which eases the read path and the
# write hold. Each SRAM clock pin gets a buffer of its own, fed from a trunk net (one that
# reaches no register) with room under the fanout limit of eight. The buffer starts on the
# first such net above the old leaf and climbs the tree while its SRAM is later than aimed
# and the climb still gains.
proc tree_parent {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { continue }
    set driver [$term getInst]
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} { return NULL }
    return [[$driver findITerm A] getNet]
  }
  return NULL
}

proc branch_point {net} {
  set net [tree_parent $net]
  while {$net ne "NULL"} {
    set loads 0
    set registers 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { continue }
      incr loads
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_sdfrbp* [$master getName]]} { incr registers }
    }
    if {$registers == 0 && $loads < 8} { return $net }
    set net [tree_parent $net]
  }
  return NULL
}

set sram_lead 0.8
set sram_aim [expr {$core_latency - $sram_lead}]
set branch_inputs {}
foreach pin $sram_pins {
  set net [branch_point [$pin getNet]]
  if {$net eq "NULL"} { error "no trunk net above [[$pin getInst] getName] has room" }
  $pin disconnect
  $pin connect $net
  set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::db_to_sta_pin $pin]] \
    -buffer_name ${name}_clock -net_name ${name}_clock]
  lappend branch_inputs $pin [[sta::sta_to_db_inst $buffer] findITerm A]
}
estimate_parasitics -placement
foreach {pin input} $branch_inputs {
  while {[arrival $pin] > $sram_aim + 0.1} {
    set net [branch_point [$input getNet]]
    if {$net eq "NULL"} { break }
    set before [arrival $pin]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    # A far SRAM can come later from a net nearer the root, over the longer wire.
    if {[arrival $pin] >= $before} {
      $input disconnect
      $input connect $old
      estimate_parasitics -placement
      break
    }
  }
}
puts [format "CTS SRAM clock arrival %.3f ns, aim %.3f ns" [mean_arrival $sram_pins] $sram_aim]

# AXI ROOT DELAY
# The axi_aclk tree is delayed at its root to the clk tree's latency, so the crossing paths
# need no hold buffers. Delay cells are added while the gap exceeds 0.1 ns.
set axi_root [[$block findBTerm axi_aclk] getNet]
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
set added 0
while {$core_latency - [mean_arrival $axi_sinks] > 0.1 && $added < 20} {
  set gap [expr {$core_latency - [mean_arrival $axi_sinks]}]
  set root_net [[$block findBTerm axi_aclk] getNet]
  foreach cell $delay_cells {
    set delay_cell [insert_buffer -buffer_cell $cell -net [sta::db_to_sta_net $root_net] \
      -buffer_name axi_root_delay -net_name axi_root_delay]
    estimate_parasitics -placement
    if {$core_latency - [mean_arrival $axi_sinks] > -0.1} { break }
    remove_buffers [list $delay_cell]
    estimate_parasitics -placement
  }
  incr added
}
puts [format "CTS latency after balance: clk %.3f axi_aclk %.3f ns (%d root cells)" \
  $core_latency [mean_arrival $axi_sinks] $added]

# TRUNK BUFFERS BESIDE THE METAL4 STRAPS
# A tree cell whose pins lie under a Metal4 strap reaches Metal4 only after a jog on Metal3,
# so every cell on a trunk net moves sideways out from under the strap, and stays there
# while the rows are legalized. The clock gates drive trunk nets too, so they are moved
# with the tree cells.
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4" && [$box getDX] < [$box getDY]} {
        lappend straps [list [expr {[$box xMin] - [um 0.6]}] [$box yMin] [expr {[$box xMax] + [um 0.6]}] [$box yMax]]
      }
    }
  }
}
set tree_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|axi_root_delay)} [$inst getName]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend tree_cells $inst
  }
}
set site [um $site_width]
set moved {}
foreach inst $tree_cells {
  set box [$inst getBBox]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} { continue }
    set left [expr {$x0 - [$box xMax]}]
    set right [expr {$x1 - [$box xMin]}]
    set shift [expr {-$left < $right ? $left : $right}]
    set shift [expr {($shift < 0 ? -1 : 1) * int(ceil(abs($shift) / double($site))) * $site}]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
    break
  }
}
# Tree cells keep a site free on either side. Abutting trunk buffers left the router an access
# via beside a pin only, with a Metal1 jog of 1.4 um between them.
set_placement_padding -instances [lmap inst $tree_cells {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
puts "CTS [llength $moved] of [llength $tree_cells] tree cells moved clear of Metal4 straps"

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement
read_port_budgets
record_cells 4_cts tree_balanced
repair_timing -setup -setup_margin $setup_margin
record_cells 4_cts repair_setup
repair_hold $hold_margin
record_cells 4_cts repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_stage cts
check_spares cts
write_db $results/4_cts.odb
