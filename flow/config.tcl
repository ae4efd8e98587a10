set_thread_count 6

# The router's own commands, where the tools provide them
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# LEVEL
# Settings that differ between the base and the long-range derivative
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "glazing_ddm"}]
source [file join [file dirname [info script]] levels $level.tcl]

# PATHS
set results $::env(FLOW_RESULTS)
set reports $results/reports
file mkdir $reports

set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set shift_sdc [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : {}}]

# KIT
# Views are the flow platform's copy of the kit, which sign-off reads too: its technology LEF
# differs from the kit's own in the TopMetal1 pitch and the TopVia1 rule.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set rc_settings $platform/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set slow_libs [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/${sram_master}_fast_1p32V_m55C.lib]

# CELLS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_*}
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_max_loads 8
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp
set hold_buffer sg13g2_dlygate4sd3_1
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# GRID AND LAYERS
set site_width 0.48
set row_height 3.78
set reserved_pitch 1.68         ;# every fourth Metal5 track
set reserved_half_width 0.10    ;# keeps neighbours 0.32 um and 1.0 um straps 0.34 um off the line

# NOTCH KEEP-OUT
# Half the widest spacing that applies across the edge (NWell to NWell of another net, 1.80 um),
# so a neighbour keeping the same distance abuts cleanly. The kit's cells draw NWell and pSD
# past their boundary, by 0.30 um at the sides and 0.39 um at the top.
set notch_keepout 0.90
set cell_overhang_x 0.30
set cell_overhang_y 0.39
set signal_layers Metal1-TopMetal1
set trunk_layers Metal4-Metal5

# TIMING
set hold_margin 0.1             ;# the SRAM write hold at the slow corner needs it
# The setup goal at sign-off is 5% of the period, 0.333 ns at 150 MHz. Placement and the tree stage
# repair to the goal plus what the tree stage's estimate reads better than sign-off, a figure of
# the level. At a margin of 0 the repair stopped once the correlator's product paths met, wherever
# placement happened to leave them. The routed stage repairs to the goal plus 0.05 ns on extracted
# wires, which it reads as sign-off does.
set setup_goal 0.333
set setup_margin [expr {$setup_goal + $tree_optimism}]
set routed_setup_margin [expr {$setup_goal + 0.05}]
set slew_margin 20              ;# percent of the 1 ns slew limit kept for routed wires

proc load_design_views {} {
  global tech_lef cell_lef sram_lef slow_libs fast_libs
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  define_corners slow fast
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# A unit's name in a flat instance name, below the level's scope
proc unit_of {name} {
  if {$::scope ne {} && [string first $::scope $name] == 0} {
    set name [string range $name [string length $::scope] end]
  }
  return [lindex [split $name .] 0]
}

proc um {value} { return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}] }

# The functional constraints are read as mode func, so that the shift mode can join them later.
set shift_mode 0
proc load_stage {odb {tree_built 0}} {
  global sdc_file rc_settings dont_use_cells
  load_design_views
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc -mode func $sdc_file
  if {$tree_built} { set_propagated_clock [all_clocks] }
  source $rc_settings
  set_dont_use $dont_use_cells
}

# SHIFT MODE
# Once the tree is built, the repairs time the shift mode beside the functional one. In shift mode
# rst_n and axi_aresetn reach the registers' logic straight from the pins through the reset
# synchronizers' bypass, with 5.6 ns from the pin, a budget that the functional mode never sets.
# Untimed by the flow, these paths came out between +0.17 and +0.52 ns at sign-off on release 2.1's
# trial layouts, against +1.64 ns on release 2.0's die. Its scenes must exist before any
# parasitics are estimated or read, or they get none.
proc add_shift_mode {} {
  global shift_sdc slow_libs fast_libs
  if {$shift_sdc eq {}} { error "FLOW_SHIFT_SDC names no shift-mode constraints" }
  read_sdc -mode shift $shift_sdc
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty $fast_libs
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
  set ::shift_mode 1
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints
# pick when they are read. Each stage reads them before its wires are known, so they are read again
# whenever the parasitics change. On the release 1.1 layout the register picked on the bare tree was
# 0.10 ns after the routed mean at the fast corner, and the routed hold repair saw the FFT ports
# that much kinder than sign-off.
proc read_port_budgets {} {
  global sdc_file shift_sdc
  read_sdc -mode func $sdc_file
  set_propagated_clock [all_clocks]
  if {$::shift_mode} {
    read_sdc -mode shift $shift_sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
  }
}

# The router counts a marker where each FFT pin meets the notch, which it treats as an obstruction
# and no wire mends. Sign-off's routing check and the DRC deck find nothing there.
proc open_violations {report} {
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match *srcs:* $line] && ![regexp {srcs: net:fft_\S+ obstruction:\s*$} $line]} { incr count }
  }
  close $file
  return $count
}

# A route that stops with violations goes on from its own wires when it is called again. After
# the hold buffers, one route over the chirp store SRAMs stopped with 310 and the next with 470.
proc route_detailed {report} {
  set route_args [list -output_drc $report -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1]
  detailed_route {*}$route_args
  for {set call 1} {[open_violations $report] > 0 && $call < 4} {incr call} {
    puts "ROUTE [open_violations $report] violations left, routing again"
    detailed_route {*}$route_args
  }
  if {[open_violations $report] > 0} {
    error "[open_violations $report] routing violations left after $call routes, listed in $report"
  }
}

# Hold repair adds cells only at the ends under the margin, where the router's hook allows it. The
# plain repair also pads ends that already meet the margin narrowly: 370 buffers on release 1.1's
# routed layout, and 127 at global route on release 2.1's baseline.
proc repair_hold {margin} {
  if {[llength [info procs repair_hold_misses]] > 0} {
    repair_hold_misses $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

proc set_cell_padding {} {
  set padded {}
  set flops [lmap cell [get_lib_cells -filter "is_sequential==1" */*] {get_name $cell}]
  foreach cell [get_lib_cells */sg13g2_*] {
    set master [[ord::get_db] findMaster [get_name $cell]]
    if {$master eq "NULL" || [$master getType] ne "CORE"} { continue }
    set signal_pins 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {SIGNAL CLOCK}} { incr signal_pins }
    }
    if {$signal_pins >= 4 || [get_name $cell] in $flops} {
      lappend padded [get_name $cell]
    }
  }
  set_placement_padding -masters [lsort -unique $padded] -left 1 -right 1
  return [llength [lsort -unique $padded]]
}

# The scan enable is held by case analysis in the functional constraints, so repair would
# leave its tree alone; it is freed for the repair and held again after.
proc repair_slew {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# EXTRACTION
# Routed wires are extracted as sign-off extracts them, by flow/extract.tcl in a session of its own.
# The router's own extraction gave some clock leaf nets a sixth of the via resistance that sign-off
# reads (106 against 645 ohms on one), and on release 3.0's baseline it read the clk tree's mean
# arrival 0.15 ns earlier than sign-off against 0.05 ns for axi_aclk's, so the balance stage saw a
# gap of 0.02 ns between the trees where sign-off saw 0.12 ns.
# Sign-off times its slow corner with the extracted capacitance 12% higher and its fast corner with
# it 12% lower (the C_UNIT of its SPEF files), so each scene reads a copy scaled for its corner. With
# one nominal file for every scene the routed stages read the residual estimator's worst end
# 0.14 ns better than sign-off on release 3.0's second trial layout; with the scaled copies they read
# it as sign-off does, to the picosecond.
set flow_dir [file dirname [info script]]
set corner_cap_scale {slow 1.12 fast 0.88}

proc scaled_spef {nominal corner} {
  set scale [dict get $::corner_cap_scale $corner]
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "$nominal has no line '*C_UNIT 1 PF' to scale"
  }
  set scaled [file rootname $nominal]_$corner.spef
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
  return $scaled
}

# A scene times the fast corner when its name ends in fast, and the slow corner otherwise (the
# balance stage's only scene reads the slow views).
proc extract_routed {name} {
  global results flow_dir
  write_def $results/$name.def
  exec env EXTRACT_DEF=$results/$name.def EXTRACT_SPEF=$results/$name.spef \
    {*}$::env(FLOW_EXTRACTOR) -exit $flow_dir/extract.tcl > $results/logs/${name}_extract.log 2>@1
  set scaled [dict create]
  foreach corner [dict keys $::corner_cap_scale] {
    dict set scaled $corner [scaled_spef $results/$name.spef $corner]
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] == 1} {
    read_spef [dict get $scaled slow]
    return
  }
  foreach scene $scenes {
    read_spef -corner $scene [dict get $scaled [expr {[string match *fast $scene] ? "fast" : "slow"}]]
  }
}

# STAGE REPORTS
# Each stage reports its worst paths, its worst slacks in every scene, and the setup slack of every
# end within 1.5 ns at the slow corner in mode func, which flow/slack_correlation.py sets beside
# sign-off's reading of the same ends.
proc worst_in_scene {scene side} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes [list $scene] -group_path_count 1] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  if {$worst eq {}} { error "no timed end in scene $scene" }
  return [format %.3f $worst]
}

proc report_stage {stage} {
  global reports
  set file $reports/$stage.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $file
  set out [open $reports/$stage.summary w]
  puts $out "wns [format %.3f [sta::worst_slack -max]]"
  puts $out "tns [format %.3f [sta::total_negative_slack -max]]"
  puts $out "hold_wns [format %.3f [sta::worst_slack -min]]"
  puts $out "hold_tns [format %.3f [sta::total_negative_slack -min]]"
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $out "scene $scene setup [worst_in_scene $scene max] hold [worst_in_scene $scene min]"
  }
  close $out
  # The balance stage reads the slow views alone, in a scene of another name.
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set slow [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set out [open $reports/${stage}_ends.tsv w]
  foreach end [sta::find_timing_paths -path_delay max -scenes [list $slow] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1.5] {
    puts $out [format "%s\t%s\t%.4f" [get_full_name [$end pin]] [$end check_role] [expr {[$end slack] * 1e9}]]
  }
  close $out
  puts "[string toupper $stage] wns [format %.3f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.3f [sta::worst_slack -min]]"
}

proc spare_flops {} {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_*_flop* [$inst getName]] ? [$inst getName] : [continue]}}]
}

# Spares keep the master, ties and clock that the place stage gave them, and spare gates drive
# nothing, until a change puts them to use.
proc check_spares {stage} {
  global reports
  set block [ord::get_db_block]
  set problems {}
  set checked 0
  set file [open $reports/spares.txt]
  foreach line [split [read $file] "\n"] {
    if {![string match spare_* $line]} { continue }
    lassign $line name master x y clock
    incr checked
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name removed"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], placed as $master"
      continue
    }
    foreach term [$inst getITerms] {
      set pin [[$term getMTerm] getName]
      set net [$term getNet]
      if {[$term isOutputSignal]} {
        if {$clock eq "-" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend problems "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {![$term isInputSignal] || $pin in {SCD SCE}} { continue }
      if {$pin eq "CLK"} {
        set clocks [lsort -unique [lmap c [get_property [sta::db_to_sta_pin $term] clocks] {get_name $c}]]
        if {$clocks ne $clock} { lappend problems "$name/CLK on '$clocks', placed on $clock" }
        continue
      }
      set tie [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set driver NULL
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} { set driver [$load getInst] }
        }
      }
      if {$driver eq "NULL" || ![string match spare_* [$driver getName]] || [[$driver getMaster] getName] ne $tie} {
        lappend problems "$name/$pin is no longer on its own $tie"
      }
    }
  }
  close $file
  if {$checked == 0} { error "$reports/spares.txt lists no spare cell" }
  if {[llength $problems] > 0} {
    error "[llength $problems] spare cells changed by $stage: [join [lrange $problems 0 9] {; }]"
  }
  puts "[string toupper $stage] $checked spare cells as placed"
}

# CELL LEDGER
# After each step that may add cells, the block's cells are counted by the name prefix that the
# step gives them (rebuffer, hold, wire and the rest; synthesized cells have their own names) with
# their area and the worst slacks, into reports/cells/NN_STEP.txt. flow/cell_ledger.py reads the
# files in order and gives each step's additions.
set ::ledger_index 0
proc record_cells {stage step} {
  global reports
  file mkdir $reports/cells
  if {$::ledger_index == 0} {
    file delete {*}[glob -nocomplain $reports/cells/${stage}_*.txt]
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} { continue }
    set name [$inst getName]
    if {[string match spare_* $name]} {
      set kind spare
    } elseif {[regexp {^([A-Za-z]+(?:_[A-Za-z]+)*)_?[0-9]+$} $name -> prefix]} {
      set kind $prefix
    } elseif {[regexp {^(clkbuf|clkload|clk_root_delay|axi_root_delay|tie_split)} $name -> prefix]} {
      set kind $prefix
    } elseif {[string match *_clock $name]} {
      set kind sram_clock
    } else {
      set kind synthesis
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict update counts $kind entry {
      if {![info exists entry]} { set entry {0 0.0} }
      lassign $entry count total
      set entry [list [incr count] [expr {$total + $area}]]
    }
  }
  set file [format "%s/cells/%s_%02d_%s.txt" $reports $stage $::ledger_index $step]
  incr ::ledger_index
  set out [open $file w]
  puts $out "step $stage $step"
  puts $out [format "setup_wns %.3f" [sta::worst_slack -max]]
  puts $out [format "hold_wns %.3f" [sta::worst_slack -min]]
  foreach kind [lsort [dict keys $counts]] {
    lassign [dict get $counts $kind] count area
    puts $out [format "cells %s %d %.1f" $kind $count $area]
  }
  close $out
}
