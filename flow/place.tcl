source [file join [file dirname [info script]] config.tcl]
load_stage $results/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set padded_masters [set_cell_padding]
puts "PLACE padding on $padded_masters masters"
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Cell count as synthesized, the base of the spares' share
set logic_cells [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.55

# SPARE CELLS
# Clusters for metal-only changes stand on a grid of 9 x 6 tiles over the core, one at the
# free stretch of row nearest each tile's centre. A tile with no stretch as wide as a cluster
# (all SRAM, halo, channel or notch) gets none.
set spare_columns 9
set spare_rows 6
set spare_reach 300.0               ;# um, Manhattan, from a unit register to its nearest cluster
set spare_units {u_residual_estimator u_regfile u_axi_slave}
set spare_flop sg13g2_sdfrbp_1
set spare_gates {
  nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 mux0 sg13g2_mux2_1 buf0 sg13g2_buf_2
}
set site [um $site_width]

set cluster_cells [concat flop0 $spare_flop flop1 $spare_flop $spare_gates \
  tielo0 sg13g2_tielo tielo1 sg13g2_tielo tiehi0 sg13g2_tiehi]
set cluster_width 0
foreach {kind master} $cluster_cells {
  incr cluster_width [expr {[[$db findMaster $master] getWidth] + 2 * $site}]
}

# Free stretches of row, less the SRAM channel
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $soft {
    lassign $area x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} { continue }
    set cut {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $x0 || $a >= $x1} { lappend cut $piece; continue }
      if {$a < $x0} { lappend cut [list $a $x0] }
      if {$b > $x1} { lappend cut [list $x1 $b] }
    }
    set pieces $cut
  }
  foreach piece $pieces { lappend stretches [list {*}$piece [$box yMin] [$row getOrient]] }
}

# Cluster origins
set core [$block getCoreArea]
set row_dbu [um $row_height]
set clusters {}
for {set tile_row 0} {$tile_row < $spare_rows} {incr tile_row} {
  set y0 [expr {[$core yMin] + $tile_row * [$core dy] / $spare_rows}]
  set y1 [expr {[$core yMin] + ($tile_row + 1) * [$core dy] / $spare_rows}]
  for {set tile_column 0} {$tile_column < $spare_columns} {incr tile_column} {
    set x0 [expr {[$core xMin] + $tile_column * [$core dx] / $spare_columns}]
    set x1 [expr {[$core xMin] + ($tile_column + 1) * [$core dx] / $spare_columns}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set best {}
    foreach stretch $stretches {
      lassign $stretch a b y orient
      if {$y < $y0 || $y >= $y1} { continue }
      set a [expr {max($a, $x0)}]
      set b [expr {min($b, $x1)}]
      if {$b - $a < $cluster_width} { continue }
      set x [expr {min(max($centre_x - $cluster_width / 2, $a), $b - $cluster_width)}]
      set x [expr {$a + ($x - $a) / $site * $site}]
      set distance [expr {abs($x + $cluster_width / 2 - $centre_x) + abs($y + $row_dbu / 2 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y $orient] }
    }
    if {$best ne ""} { lappend clusters [lrange $best 1 end] }
  }
}
if {[llength $clusters] == 0} { error "no tile has room for a spare cluster" }

# The second flop of a cluster is on axi_aclk where the cluster is the nearest one to an
# axi_aclk register, so that tree stays in the AXI corner.
set axi_clusters {}
foreach cell [all_registers -clock axi_aclk -edge_triggered] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  set index 0
  foreach cluster $clusters {
    lassign $cluster x y
    set distance [expr {abs($x + $cluster_width / 2 - $register_x) + abs($y + $row_dbu / 2 - $register_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $index] }
    incr index
  }
  dict set axi_clusters [lindex $nearest 1] 1
}

# Cells, one row per cluster. Every input is tied low but RESET_B, which is tied high so the
# chains shift through the flops; SCD and SCE come with the chains below.
set clock_nets [dict create clk [[$block findBTerm clk] getNet] axi_aclk [[$block findBTerm axi_aclk] getNet]]
set spares {}
set held {}
set index 0
foreach cluster $clusters {
  lassign $cluster x y orient
  set prefix [format spare_%02d $index]
  set clocks [list clk [expr {[dict exists $axi_clusters $index] ? "axi_aclk" : "clk"}]]
  set low {}
  set high {}
  set ties {}
  foreach {kind master_name} $cluster_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $site}] $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] + 2 * $site}]
    if {[string match tie* $kind]} {
      lappend ties $inst
      continue
    }
    set clock {}
    if {[string match flop* $kind]} {
      set clock [lindex $clocks [string index $kind end]]
    } else {
      lappend held ${prefix}_$kind
    }
    lappend spares [list ${prefix}_$kind $master_name $clock]
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} { continue }
      switch -- [[$term getMTerm] getName] {
        CLK { $term connect [dict get $clock_nets $clock] }
        RESET_B { lappend high $term }
        SCD - SCE {}
        default { lappend low $term }
      }
    }
  }
  foreach tie $ties {
    set output [lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [odb::dbNet_create $block [string map {tielo low tiehi high} [$tie getName]]]
    $output connect $net
    if {[[$tie getMaster] getName] eq "sg13g2_tiehi"} {
      set loads [lrange $high 0 [expr {$tie_max_loads - 1}]]
      set high [lrange $high $tie_max_loads end]
    } else {
      set loads [lrange $low 0 [expr {$tie_max_loads - 1}]]
      set low [lrange $low $tie_max_loads end]
    }
    foreach term $loads { $term connect $net }
    lappend held [$tie getName] [$net getName]
  }
  if {[llength $low] + [llength $high] > 0} {
    error "$prefix: [expr {[llength $low] + [llength $high]}] inputs left without a tie cell"
  }
  incr index
}

# Gates and tie cells are held from here on. The flops stay free for the clock tree builder,
# which stops on a held sink.
set_dont_touch $held
puts [format "PLACE %d spare cells in %d clusters (%.2f %% of %d logic cells), %d held" \
  [llength $spares] [llength $clusters] [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells [llength $held]]

# SCAN CHAINS
# Chains 0 to 6 take the clk flops and chain 7 the axi_aclk flops. Flops are ordered tile by
# tile and, within a tile, grouped by the clock branch that drives them (a clock gate or the
# clock port), then cut into chains of equal length. A third of the links between two branches
# needed hold buffers for the skew between them, against one link in three hundred within a
# branch; tiles keep the links short, where one group per branch over the whole die had made the
# scan wires 60% longer. Tiles of 120 um take 8% off the scan wire of 240 um tiles, and the
# links toggle with the flops' outputs in the workload. A chain never ends on the first stage
# of a synchronizer (a flop whose D comes from the other clock, a port
# or a tie cell): such a tail trades places with the last flop before it that is none.
# Spare flops are chained like the others, and their tied D keeps them off the tails too, so
# a change may make any of them a first stage.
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

proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {true} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { return [[lindex [$net getBTerms] 0] getName] }
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

# Tiles follow each other along a serpentine, branches follow each other within a tile, and each
# branch's flops within a tile follow a serpentine of their own.
proc branch_order {insts band tile} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set tile_row [expr {$y / $tile}]
    set tile_column [expr {$x / $tile}]
    set row [expr {$y / $band}]
    lappend keyed [list $tile_row [expr {$tile_row % 2 ? -$tile_column : $tile_column}] [clock_branch $inst] \
      $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  foreach index {4 3 2 1 0} {
    set keyed [lsort -index $index [expr {$index == 2 ? "-ascii" : "-integer"}] $keyed]
  }
  return [lmap item $keyed {lindex $item 5}]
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
set scan_tile [um 120]
set ordered [branch_order $core_flops $band $scan_tile]
set chains {}
set chain_count 7
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $ordered] / $chain_count}]
  set last [expr {($chain + 1) * [llength $ordered] / $chain_count - 1}]
  lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list axi_aclk [branch_order $axi_flops $band $scan_tile]]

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
# Spare flops are held through every repair, so their long scan links are buffered, never
# resized; only the tree builder sees them free.
set_dont_touch [spare_flops]
estimate_parasitics -placement
record_cells 3_place scan_and_spares

# TIE NETS BY PLACE
# Synthesis and the floorplan group a constant's pins eight to a tie cell in netlist order, so
# one tie net can reach across the die. The slew repair then gave 1,653 of release 3.0's 2,391
# tie cells a single pin each. The pins of each value are grouped here by halving the placed
# pins along their longer side until a group holds at most eight, and each group gets one tie
# cell at its centre. Spare clusters keep their own ties.
# The slew repair gives every SRAM input on a tie net a tie cell of its own, which made 1,649 of
# the single-pin ties. Those nets are held once grouped: eight pins along one SRAM edge take
# about 20 um of wire, and a constant needs no buffering.
proc tie_groups {points} {
  set count [llength $points]
  if {$count <= $::tie_max_loads} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {($count + $::tie_max_loads - 1) / $::tie_max_loads}]
  set split [expr {int(round($count * double($groups / 2) / $groups))}]
  return [concat [tie_groups [lrange $points 0 [expr {$split - 1}]]] [tie_groups [lrange $points $split end]]]
}

set tie_pins [dict create sg13g2_tiehi {} sg13g2_tielo {}]
set old_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $tie_cells || [string match spare_* [$inst getName]]} { continue }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
    set net [$term getNet]
    if {[llength [$net getBTerms]] > 0} { error "tie net [$net getName] drives a port" }
    foreach load [$net getITerms] {
      if {$load eq $term} { continue }
      lassign [$load getAvgXY] found x y
      if {!$found} {
        set box [[$load getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      dict lappend tie_pins $master [list $x $y $load]
      $load disconnect
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr old_ties
}
set new_ties 0
set sram_ties {}
dict for {master points} $tie_pins {
  set cell [$db findMaster $master]
  set value [expr {$master eq "sg13g2_tiehi" ? "high" : "low"}]
  foreach group [tie_groups $points] {
    set tie [odb::dbInst_create $block $cell tie_${value}_$new_ties]
    set net [odb::dbNet_create $block tie_${value}_net_$new_ties]
    [$tie findITerm [expr {$value eq "high" ? "L_HI" : "L_LO"}]] connect $net
    set sum_x 0
    set sum_y 0
    foreach point $group {
      lassign $point x y load
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $group] - [$cell getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$cell getHeight] / 2}]
    $tie setPlacementStatus PLACED
    if {[lsearch -exact [lmap point $group {[[[lindex $point 2] getInst] getMaster] isBlock}] 1] >= 0} {
      lappend sram_ties [$tie getName] [$net getName]
    }
    incr new_ties
  }
}
set_dont_touch $sram_ties
puts "PLACE tie cells by place: $old_ties before, $new_ties after, [expr {[llength $sram_ties] / 2}] of them held at SRAM pins"
estimate_parasitics -placement
record_cells 3_place tie_groups

# PORT BUFFERS
# Every input port drives a buffer of its own. The timing-driven placement can leave one of its
# buffers as a port's only load, which buffer_ports then takes as the port's buffer and the setup
# repair later removes, so those buffers go first. The spare flops are released meanwhile,
# because a scan chain can begin at one.
set port_net_buffers {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
    lappend port_net_buffers [$load getName]
  }
}
if {[llength $port_net_buffers] > 0} {
  remove_buffers [get_cells $port_net_buffers]
}
puts "PLACE [llength $port_net_buffers] placer buffers removed from input port nets"
unset_dont_touch [spare_flops]
buffer_ports
set_dont_touch [spare_flops]
record_cells 3_place buffer_ports

repair_slew $slew_margin
record_cells 3_place repair_design
detailed_placement
estimate_parasitics -placement
record_cells 3_place legalized
repair_timing -setup -setup_margin $setup_margin
record_cells 3_place repair_setup
detailed_placement
check_placement -verbose

# SPARE REACH AND REPORT
# Cluster centres, from the spare cells alone
set centres {}
foreach spare $spares {
  set box [[$block findInst [lindex $spare 0]] getBBox]
  dict lappend centres [lindex [split [lindex $spare 0] _] 1] \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {cluster points} $centres {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  dict set centres $cluster [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Farthest register of the units from its nearest cluster
set reach 0
set registers 0
foreach inst [$block getInsts] {
  if {[unit_of [$inst getName]] ni $spare_units} { continue }
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { continue }
  incr registers
  set box [$inst getBBox]
  set register_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set register_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  dict for {cluster centre} $centres {
    set distance [expr {abs([lindex $centre 0] - $register_x) + abs([lindex $centre 1] - $register_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster] }
  }
  if {[lindex $nearest 0] > $reach} {
    set reach [lindex $nearest 0]
    set reach_at [list [$inst getName] [lindex $nearest 1]]
  }
}
if {$registers == 0} { error "no register of $spare_units found" }
set reach [expr {$reach / double([$block getDefUnits])}]

# Counts and table
set counts {}
foreach spare $spares {
  regexp {_([a-z]+)[0-9]+$} [lindex $spare 0] -> kind
  if {$kind eq "flop"} { set kind "flop [lindex $spare 2]" }
  dict incr counts $kind
}
set out [open $reports/spares.txt w]
foreach kind [lsort [dict keys $counts]] { puts $out "count $kind [dict get $counts $kind]" }
puts $out [format "count total %d in %d clusters, %.2f %% of %d logic cells" \
  [llength $spares] [llength $clusters] [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells]
puts $out [format "reach %.1f um from %s to cluster %s, bound %.0f um, %d registers" \
  $reach {*}$reach_at $spare_reach $registers]
puts $out ""
puts $out "name master x_um y_um clock"
foreach spare $spares {
  lassign $spare name master clock
  lassign [[$block findInst $name] getLocation] x y
  puts $out [format "%s %s %.2f %.2f %s" $name $master [expr {$x / double([$block getDefUnits])}] \
    [expr {$y / double([$block getDefUnits])}] [expr {$clock eq "" ? "-" : $clock}]]
}
close $out
dict for {kind count} $counts { puts "PLACE spares $kind $count" }
puts [format "PLACE spare reach %.1f um (%s, cluster %s), bound %.0f um" $reach {*}$reach_at $spare_reach]
if {$reach > $spare_reach} {
  error [format "register %s is %.1f um from the nearest spare cluster, over the bound of %.0f um" \
    [lindex $reach_at 0] $reach $spare_reach]
}
check_spares place

estimate_parasitics -placement
report_stage place
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
