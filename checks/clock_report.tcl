proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
proc require {path what} {
  if {![file isfile $path] || [file size $path] == 0} { error "$what not found: $path" }
}

# LEVEL
# Names and limits come from the level's own figures (checks/levels/LEVEL.toml).
set targets [env_or CHECK_TARGETS ""]
set target_reader [file join [file dirname [info script]] targets.py]
proc target {key} {
  global targets target_reader
  return [exec python3 $target_reader $targets $key]
}
set sram [target sram]
set max_tie_loads [target clocks.tie_loads]
set max_mean_difference [target clocks.mean_arrival_difference_ns]

# INPUTS
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file [env_or CHECK_DEF ""]
set corner [env_or CHECK_CORNER slow]
set out [env_or CHECK_OUT build/checks]
set sdc_file [env_or CHECK_SDC constraints/glazing_ddm_func.sdc]
set spef_file [env_or CHECK_SPEF ""]
set tech_lef [env_or CHECK_TECH_LEF $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set cell_lef [env_or CHECK_CELL_LEF $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
set sram_lef [env_or CHECK_SRAM_LEF $kit/sg13g2_sram/lef/$sram.lef]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

switch $corner {
  slow {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
  }
  default { error "corner $corner is neither slow nor fast" }
}
foreach path [concat $def_file $sdc_file $tech_lef $cell_lef $sram_lef $libs] { require $path "input" }

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF from sign-off, the routed wires are extracted here with the kit's rules.
# CHECK_SPEF=none leaves wires ideal, which only the self-test's unrouted cases use.
file mkdir $out
if {$spef_file eq "none"} {
  puts "no parasitics"
} elseif {$spef_file eq ""} {
  require $rcx_rules "extraction rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef_file $out/clock_report_$corner.spef
  write_spef $spef_file
}
set unannotated 0
if {$spef_file ne "none"} {
  require $spef_file "SPEF"
  read_spef $spef_file
  # Drivers of nets without loads (open Q_N pins, say) need no parasitics and are not counted.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set term [[ord::get_db_block] findITerm $name]
    if {$term eq "NULL"} { set term [[ord::get_db_block] findBTerm $name] }
    if {$term eq "NULL"} { error "unread line of the parasitics report: $line" }
    set net [$term getNet]
    if {$net eq "NULL"} { continue }
    set loads 0
    foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads > 0} { incr unannotated }
  }
}

# ARRIVALS
proc stats {values} {
  set count [llength $values]
  if {$count == 0} { return {0 0 0 0} }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [list $count [lindex $sorted 0] [lindex $sorted end] [expr {$total / $count}]]
}
proc arrivals {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value eq "" || ![string is double $value]} { error "no $property at [get_full_name $pin]" }
    lappend values $value
  }
  return $values
}

set sram_clock_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $sram"] -filter "name == A_CLK"]
set report [open $out/clock_report_$corner.rpt w]
proc say {text} {
  global report
  puts $text
  puts $report $text
}

say "CLOCKS $corner corner ([file tail $def_file], [file tail $spef_file])"
set failed 0
if {$spef_file ne "none"} {
  say "loaded nets without parasitics $unannotated"
  if {$unannotated > 0} { set failed 1 }
}
say [format "%-9s %-9s %6s %8s %8s %8s %8s" clock sinks count min_ns max_ns mean_ns skew_ns]
set means {}
foreach clock {clk axi_aclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} { error "no clock $clock in $sdc_file" }
  set sram_pins {}
  set flop_pins {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} { continue }
    lappend flop_pins $pin
  }
  foreach pin $sram_clock_pins {
    foreach sink_clock [get_property $pin clocks] {
      if {[get_name $sink_clock] eq $clock} { lappend sram_pins $pin }
    }
  }
  if {[llength $flop_pins] == 0} { error "clock $clock reaches no register" }
  foreach {kind pins} [list registers $flop_pins srams $sram_pins] {
    if {[llength $pins] == 0} { continue }
    foreach property {arrival_max_rise arrival_min_rise} label {late early} {
      lassign [stats [arrivals $pins $property]] count low high mean
      say [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $clock $kind $count $low $high $mean [expr {$high - $low}] $label]
      if {$kind eq "registers"} { dict set means $clock $label $mean }
    }
  }
}

# MEAN ARRIVALS
foreach label {late early} {
  set difference [expr {[dict get $means clk $label] - [dict get $means axi_aclk $label]}]
  set verdict ok
  if {abs($difference) > $max_mean_difference} {
    set verdict FAIL
    set failed 1
  }
  say [format "mean_arrival_difference_%s_ns %.3f (clk - axi_aclk, limit %.1f) %s" $label $difference $max_mean_difference $verdict]
}

# TIE CELLS
set block [ord::get_db_block]
set ties {}
set tie_loads {}
set worst 0
set overloaded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} { continue }
  set loads 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
    set net [$term getNet]
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  dict incr ties $master
  dict incr tie_loads $loads
  if {$loads > $worst} { set worst $loads }
  if {$loads > $max_tie_loads} { lappend overloaded "[$inst getName] $loads" }
}
set tie_text {}
dict for {master count} $ties { lappend tie_text "$master $count" }
say "tie_cells [join $tie_text {, }]; most pins on one tie cell $worst (limit $max_tie_loads)"
set histogram {}
foreach loads [lsort -integer [dict keys $tie_loads]] { lappend histogram "$loads pins: [dict get $tie_loads $loads]" }
say "tie_cells_by_pins [join $histogram {, }]"
foreach item [lrange $overloaded 0 9] { say "  overloaded $item" }
if {[llength $overloaded] > 0} { set failed 1 }

say [expr {$failed ? "FAIL" : "PASS"}]
close $report
if {$failed} { exit 1 }
