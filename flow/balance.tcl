source [file join [file dirname [info script]] config.tcl]

# SLOW VIEWS ONLY
# With both corners loaded the early arrivals would be the fast corner's.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs { read_liberty $lib }
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_cell_padding

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} { continue }
    lappend pins $pin
  }
  return $pins
}

proc mean_arrival {pins property} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin $property]}] }
  return [expr {$sum / [llength $pins]}]
}

# The late and early mean arrivals of clk less those of axi_aclk, at the slow corner.
proc arrival_gaps {} {
  set gaps {}
  foreach property {arrival_max_rise arrival_min_rise} {
    lappend gaps [expr {[mean_arrival $::core_pins $property] - [mean_arrival $::axi_pins $property]}]
  }
  return $gaps
}

proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

# ROUTED ARRIVALS
# The clock trees were matched on estimated wires, and routing adds more delay to the larger clk
# tree. The gap is measured at the slow corner on wires extracted as sign-off extracts them.
set core_pins [register_clock_pins clk]
set axi_pins [register_clock_pins axi_aclk]
extract_routed 5_1_balance_before
set routed_gaps [arrival_gaps]
puts [format "BALANCE routed gap late %.3f early %.3f ns" {*}$routed_gaps]

# ROOT DELAY CELLS
# Each candidate's share of the gap is taken on estimated wires, with and without it, and added
# to the routed gap. The cell that leaves the smallest gap goes ahead of the earlier tree's root:
# the axi_aclk root cells, or, where axi_aclk arrives later, every load of the clk pin but the
# SRAM branch. Where one cell still leaves more than 0.1 ns, a second and a third are chosen the
# same way, with the cells chosen so far in place.
set early_tree [expr {[lindex $routed_gaps 0] < 0 ? "clk" : "axi_aclk"}]
set balance_name [expr {$early_tree eq "clk" ? "clk_balance" : "axi_balance"}]
proc insert_root_cell {cell name} {
  set root_net [[[ord::get_db_block] findBTerm $::early_tree] getNet]
  if {$::early_tree eq "axi_aclk"} {
    return [insert_buffer -buffer_cell $cell -net [sta::db_to_sta_net $root_net] -buffer_name $name -net_name $name]
  }
  set loads [lmap term [$root_net getITerms] {
    expr {[string match clkbuf_sram_root* [[$term getInst] getName]] ? [continue] : [sta::db_to_sta_pin $term]}
  }]
  return [insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name $name]
}

estimate_parasitics -placement
set estimated_gaps [arrival_gaps]
set best_gap [worst_gap $routed_gaps]
set balance_cells {}
while {$best_gap > 0.1 && [llength $balance_cells] < 3} {
  set held {}
  foreach cell $balance_cells {
    lappend held [insert_root_cell $cell ${balance_name}_held]
  }
  set best_cell {}
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    set trial [insert_root_cell $cell ${balance_name}_trial]
    estimate_parasitics -placement
    set predicted [lmap routed $routed_gaps estimated $estimated_gaps now [arrival_gaps] {
      expr {$routed + $now - $estimated}
    }]
    puts [format "BALANCE %-22s predicted gap late %.3f early %.3f ns" [concat $balance_cells $cell] {*}$predicted]
    if {[worst_gap $predicted] < $best_gap - 0.005} {
      set best_cell $cell
      set best_gap [worst_gap $predicted]
    }
    set count [llength [$block getInsts]]
    remove_buffers [get_full_name $trial]
    if {[llength [$block getInsts]] != $count - 1} { error "removing the trial cell changed other cells" }
  }
  foreach cell $held {
    set count [llength [$block getInsts]]
    remove_buffers [get_full_name $cell]
    if {[llength [$block getInsts]] != $count - 1} { error "removing a held balance cell changed other cells" }
  }
  estimate_parasitics -placement
  if {$best_cell eq ""} { break }
  lappend balance_cells $best_cell
}

if {[llength $balance_cells] == 0} {
  puts "BALANCE no cell narrows the gap"
} else {
  # INCREMENTAL ROUTE
  # Only the new cells move; every placed cell is locked while the rows are legalized.
  remove_fillers
  global_route -start_incremental
  set balance_insts {}
  foreach cell $balance_cells {
    lappend balance_insts [sta::sta_to_db_inst [insert_root_cell $cell $balance_name]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $balance_insts && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  foreach inst $balance_insts {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  route_detailed $reports/balance_drc.rpt
  check_antennas -report_file $reports/balance_antenna.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  foreach cell $balance_cells inst $balance_insts {
    puts "BALANCE $cell [$inst getName] ahead of the $early_tree root"
  }
}

# RESULT
extract_routed 5_1_balance
read_port_budgets
puts [format "BALANCE final gap late %.3f early %.3f ns" {*}[arrival_gaps]]
report_stage balance
check_spares balance
write_db $results/5_1_balance.odb
