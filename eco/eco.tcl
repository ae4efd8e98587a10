source [file join [file dirname [info script]] .. flow config.tcl]
set start_odb $::env(ECO_START)
set start_reports [file join [file dirname $start_odb] reports]
set plan_file $::env(ECO_PLAN)
load_stage $start_odb 1
set block [ord::get_db_block]

# PLAN
# Each row moves one pin: instance, pin, new net, the net it is on now, and why.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "ECO plan names $name, which the database lacks" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  return $net
}

set moves {}
set file [open $plan_file]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} { continue }
  lassign [split $line "\t"] inst_name pin net_name old_name
  lappend moves [list [find_inst $inst_name] $pin $net_name $old_name]
}
close $file
if {[llength $moves] == 0} { error "$plan_file holds no move" }

# AFFECTED PATHS
# Endpoints reached from every moved pin's instance, timed before and after on extracted wires.
proc fanout_endpoints {net} {
  set found {}
  set seen {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { dict set found [$port getName] 1 }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} { continue }
      set inst [$term getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [get_full_name [sta::db_to_sta_pin $term]] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
  }
  return [dict keys $found]
}

set endpoints {}
foreach move $moves {
  set inst [lindex $move 0]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      foreach name [fanout_endpoints [$term getNet]] { dict set endpoints $name 1 }
    }
    if {[$term isInputSignal] && [[$term getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
      dict set endpoints [get_full_name [sta::db_to_sta_pin $term]] 1
    }
  }
}
foreach move $moves {
  set inst [lindex $move 0]
  if {[[$inst getMaster] isSequential]} {
    dict set endpoints "from:[get_full_name [sta::db_to_sta_pin [$inst findITerm CLK]]]" 1
  }
}
set endpoints [lsort [dict keys $endpoints]]
set out [open $reports/eco_endpoints.txt w]
puts $out [join $endpoints "\n"]
close $out

# A name from:PIN stands for the paths that start at a moved flop's clock pin.
proc endpoint {name} {
  set pin [regsub {^from:} $name {}]
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} { set object [get_ports $pin] }
  return [list [expr {$pin eq $name ? "-to" : "-from"}] $object]
}

proc endpoint_slack {name min_max} {
  set paths [find_timing_paths {*}[endpoint $name] -path_delay $min_max]
  if {[llength $paths] == 0} { return "-" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_endpoints {file_name} {
  set out [open $file_name w]
  puts $out [format "%-60s %10s %10s" endpoint setup_ns hold_ns]
  foreach name $::endpoints {
    puts $out [format "%-60s %10s %10s" $name [endpoint_slack $name max] [endpoint_slack $name min]]
  }
  close $out
  foreach name $::endpoints {
    report_checks {*}[endpoint $name] -path_delay max -format full_clock_expanded -digits 3 >> $file_name
    report_checks {*}[endpoint $name] -path_delay min -format full_clock_expanded -digits 3 >> $file_name
  }
}

define_process_corner -ext_model_index 0 slow
read_spef [file join [file dirname $start_odb] final.spef]
report_endpoints $reports/eco_before.rpt
puts "ECO [llength $moves] pin moves, [llength $endpoints] affected endpoints"

# VIOLATIONS AT THE START
# The start carries markers of its own at the notch edge (ports and the rail against the die's
# outline, which the router takes for an obstruction and sign-off passes), so the route may add
# none to them.
proc violations {file_name} {
  set found {}
  set record {}
  set in [open $file_name]
  foreach line [split [read $in] "\n"] {
    if {[string match "violation type:*" $line] && $record ne ""} {
      dict set found $record 1
      set record {}
    }
    append record [string trim $line] " "
  }
  close $in
  if {$record ne ""} { dict set found $record 1 }
  return $found
}
drt::check_drc -output_file $reports/eco_start_drc.rpt
set start_violations [violations $reports/eco_start_drc.rpt]

# MOVES
# Only pins move, and each must still be on the net that the plan found it on, so a plan made from
# another database stops here. Spares are dont_touch, which refuses the disconnect (ODB-0370), so
# the moved cells and their nets are freed for the moves and held again after routing.
global_route -start_incremental
set touched {}
set held {}
foreach move $moves {
  set inst [lindex $move 0]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held [$inst getName] $inst
  }
}
foreach move $moves {
  lassign $move inst pin net_name old_name
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} { error "[$inst getName] has no pin $pin" }
  set old [$term getNet]
  set old_now [expr {$old eq "NULL" ? "-" : [$old getName]}]
  if {$old_now ne $old_name && $old_now ne [string map {[ \\[ ] \\]} $old_name]} {
    error "[$inst getName]/$pin is on $old_now, the plan expects $old_name"
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_net_* $net_name]} { error "net $net_name is missing" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  foreach candidate [list $old $net] {
    if {$candidate ne "NULL" && [$candidate isDoNotTouch]} {
      $candidate setDoNotTouch 0
      dict set held [$candidate getName] $candidate
    }
  }
  if {$old ne "NULL"} {
    $term disconnect
    dict set touched [$old getName] $old
  }
  $term connect $net
  dict set touched [$net getName] $net
}

# Every wire of a touched net goes, so each is routed again whole.
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set out [open $reports/eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] "\n"]
close $out
puts "ECO [dict size $touched] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
drt::check_drc -output_file $reports/eco_check_drc.rpt
set added {}
foreach violation [dict keys [violations $reports/eco_check_drc.rpt]] {
  if {![dict exists $start_violations $violation]} { lappend added $violation }
}
if {[llength $added] > 0} {
  error "ECO route added [llength $added] violations, first: [lindex $added 0]"
}
puts "ECO no violation beyond the [dict size $start_violations] of the start"
check_antennas -report_file $reports/eco_antenna.rpt
if {[llength [info procs count_wiring_faults]] > 0} {
  set faults [count_wiring_faults]
  if {$faults != 0} { error "ECO wiring has $faults faults by metal" }
}

# The moves must stand as planned after routing.
foreach move $moves {
  lassign $move inst pin net_name
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ([$net getName] ne $net_name && [$net getName] ne [string map {[ \\[ ] \\]} $net_name])} {
    error "[$inst getName]/$pin ended on [expr {$net eq "NULL" ? "nothing" : [$net getName]}], planned $net_name"
  }
}

# Spares and nets that were held keep their dont_touch.
foreach {name object} $held { $object setDoNotTouch 1 }

# SPARES
# The spares that the plan leaves alone are checked as after every stage.
set used {}
foreach move $moves {
  set name [[lindex $move 0] getName]
  if {[string match spare_* $name]} { dict set used $name 1 }
}
set in [open $start_reports/spares.txt]
set out [open $reports/spares.txt w]
foreach line [split [read $in] "\n"] {
  if {[string match spare_* $line] && [dict exists $used [lindex $line 0]]} { continue }
  puts $out $line
}
close $in
close $out
check_spares eco

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $results/final.spef
read_spef $results/final.spef
report_stage eco
report_endpoints $reports/eco_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# OUTPUTS
write_db $results/6_final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/glazing_ddm_final.v
