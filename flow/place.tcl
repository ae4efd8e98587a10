source [file join [file dirname [info script]] config.tcl]
load_stage $results/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set padded_masters [set_cell_padding]
puts "PLACE padding on $padded_masters masters"
set_routing_layers -signal $signal_layers -clock $trunk_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.55

# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the axi_aclk flops. Flops are ordered along a
# serpentine over bands of the die and cut into chains of equal length. A chain never ends
# on the first stage of a synchronizer (a flop whose D comes from the other clock, a port
# or a tie cell): such a tail trades places with the last flop before it that is none.
proc flop_clock {inst} {
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
  return [lsort -unique [lmap clock $clocks {get_name $clock}]]
}

proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 1 }
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { continue }
    set driver [$term getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[string match sg13g2_sdfrbp* $master] && [flop_clock $driver] ne $clock} { return 1 }
  }
  return 0
}

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set core_flops {}
set axi_flops {}
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { continue }
  switch -- [flop_clock $inst] {
    clk { lappend core_flops $inst }
    axi_aclk { lappend axi_flops $inst }
    default { incr unclocked }
  }
}
if {$unclocked > 0} { error "$unclocked scan flops on no single known clock" }

set band [um 60]
set ordered [serpentine $core_flops $band]
set chains {}
set chain_count 7
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $ordered] / $chain_count}]
  set last [expr {($chain + 1) * [llength $ordered] / $chain_count - 1}]
  lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list axi_aclk [serpentine $axi_flops $band]]

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set tail [expr {[llength $flops] - 1}]
  set swap $tail
  while {$swap > 0 && [first_stage [lindex $flops $swap] $clock]} { incr swap -1 }
  if {$swap != $tail} {
    set last [lindex $flops $tail]
    lset flops $tail [lindex $flops $swap]
    lset flops $swap $last
    puts "PLACE chain $index ends on [[lindex $flops $tail] getName], not [$last getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect $scan_enable
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $output connect $net
    }
    puts $report "$index [$flop getName]"
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts "PLACE scan chain $index: [llength $flops] $clock flops"
  incr index
}
close $report

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_slew $slew_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
