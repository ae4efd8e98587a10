source [file join [file dirname [info script]] config.tcl]

# DESIGN
load_design_views
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $rc_settings
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN-INSERTED CELL AREA
# Flops are counted as their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set scan_twin [$db findMaster [regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp]]
  if {$scan_twin ne "NULL"} { set master $scan_twin }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die is the level's frozen figure.
set notch_x [expr {2.0 * $die_width / 3.0}]
set notch_y [expr {$die_height / 2.0}]

# Core margins keep the core origin on the site and row grids. Along the notch's inner edges
# nothing of ours comes closer than notch_keepout, and the cells' wells reach past their
# boundary, so rows end that much further in, snapped inward to the site and row grids.
set margin_x 10.08
set margin_y 11.34
proc l_core_area {width height} {
  global margin_x margin_y site_width row_height
  set core_width [expr {floor(($width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
  set core_height [expr {floor(($height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
  return [expr {$core_width * $core_height - ($margin_x + $core_width - 2.0 * $width / 3.0) * ($margin_y + $core_height - $height / 2.0)}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $margin_x) / $site_width + 1e-6) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - 2 * $margin_y) / $row_height + 1e-6) * $row_height}]
set row_end_x [expr {$core_x0 + floor(($notch_x - $notch_keepout - $cell_overhang_x - $core_x0) / $site_width + 1e-6) * $site_width}]
set row_top_y [expr {$core_y0 + floor(($notch_y - $notch_keepout - $cell_overhang_y - $core_y0) / $row_height + 1e-6) * $row_height}]
set l_core [l_core_area $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $row_top_y $row_end_x $row_top_y \
    $row_end_x $core_y1 $core_x0 $core_y1]

set utilization [expr {($cell_area + $macro_area) / $l_core}]

# The outline rule applied to this netlist. It only reports: a height other than the frozen one
# means the netlist has moved since the outline was frozen.
set rule_height 0
set rule_distance 1.0
for {set steps 300} {$steps <= 500} {incr steps} {
  set height [expr {3.36 * $steps}]
  set distance [expr {abs(($cell_area + $macro_area) / [l_core_area [expr {2 * $height}] $height] - 0.5)}]
  if {$distance < $rule_distance} {
    set rule_height $height
    set rule_distance $distance
  }
}
set out [open $reports/floorplan.txt w]
puts $out [format "die_um %.2f x %.2f" $die_width $die_height]
puts $out [format "die_area_um2 %.0f" [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]
puts $out [format "core_um %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $out [format "notch_corner_um %.2f %.2f" $notch_x $notch_y]
puts $out [format "row_end_um %.2f %.2f" $row_end_x $row_top_y]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "macro_area_um2 %.0f" $macro_area]
puts $out [format "l_core_area_um2 %.0f" $l_core]
puts $out [format "utilization %.4f" $utilization]
puts $out [format "rule_die_um %.2f x %.2f" [expr {2 * $rule_height}] $rule_height]
close $out
puts [format "FLOORPLAN die %.2f x %.2f um, L core %.0f um2, utilization %.2f %%" \
  $die_width $die_height $l_core [expr {100 * $utilization}]]
puts [format "FLOORPLAN outline rule on this netlist: %.2f x %.2f um%s" [expr {2 * $rule_height}] $rule_height \
  [expr {abs($rule_height - $die_height) < 1e-6 ? ", the frozen outline" : ", not the frozen outline"}]]

# TRACKS
# Cells' grid on Metal1 to Metal5: 0.48 um in x, 0.42 um in y from the die's corner.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# NOTCH
# The notch and a keep-out along its inner edges are closed to placement and routing. On the
# pin layers the keep-out opens at each FFT pin, one spacing either side, so the pins can touch
# the edge and only their own wires reach them.
set keepout_x [expr {$notch_x - $notch_keepout}]
set keepout_y [expr {$notch_y - $notch_keepout}]
odb::dbBlockage_create $block [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
set fft_up [concat [bus fft_data 64] fft_valid fft_first]
set fft_right [concat [lrange [bus fft_data 128] 64 end] fft_last fft_ready]
set fft_pin_length 2.0
set fft_up_y [lmap index [lsearch -all $fft_up *] {expr {[snap [expr {$notch_y + 8}] $reserved_pitch] + 0.84 + 2.52 * $index}}]
set fft_right_x [lmap index [lsearch -all $fft_right *] {expr {[snap [expr {$notch_x + 8.16}] $site_width] + 2.88 * $index}}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [[$db getTech] findLayer $name]
  set space [expr {[$layer getSpacing] / double($dbu)}]
  switch $name {
    Metal2 { set windows [lmap x $fft_right_x {list [expr {$x - 0.1 - $space}] [expr {$x + 0.1 + $space}]}] }
    Metal3 { set windows [lmap y $fft_up_y {list [expr {$y - 0.1 - $space}] [expr {$y + 0.1 + $space}]}] }
    default { set windows {} }
  }
  if {$windows eq {}} {
    odb::dbObstruction_create $block $layer [um $keepout_x] [um $keepout_y] [um $die_width] [um $die_height]
    continue
  }
  # Notch, then the keep-out strips around the pin windows
  odb::dbObstruction_create $block $layer [um [expr {$notch_x + $space}]] [um [expr {$notch_y + $space}]] \
    [um $die_width] [um $die_height]
  set from [expr {$name eq "Metal2" ? $keepout_x : $keepout_y}]
  foreach window [concat $windows [list [list [expr {$name eq "Metal2" ? $die_width : $die_height}] {}]]] {
    lassign $window low high
    if {$low > $from} {
      if {$name eq "Metal2"} {
        odb::dbObstruction_create $block $layer [um $from] [um $keepout_y] [um $low] [um $notch_y]
      } else {
        odb::dbObstruction_create $block $layer [um $keepout_x] [um $from] [um $notch_x] [um $low]
      }
    }
    set from $high
  }
  if {$name eq "Metal2"} {
    odb::dbObstruction_create $block $layer [um $keepout_x] [um $notch_y] [um $notch_x] [um $die_height]
  } else {
    odb::dbObstruction_create $block $layer [um $notch_x] [um $keepout_y] [um $die_width] [um $notch_y]
  }
}

# MACROS
set chirp_store {}
set buffers {}
foreach name [lsort -dictionary [lmap inst $macros {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $sram_master} { error "unexpected macro [$inst getName]" }
  if {[string match *chirp_store* [$inst getName]]} { lappend chirp_store $inst } else { lappend buffers $inst }
}
if {[llength $chirp_store] != 6 || [llength $buffers] != 2} {
  error "expected six chirp store and two buffer SRAMs, found [llength $chirp_store] and [llength $buffers]"
}
set sram_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Chirp store: column c holds SRAM 2c in the upper row (N, pins down) and 2c+1 in the lower
# row (FS, pins up), both facing the spine. A channel between the first two columns carries the
# vertical wires that would otherwise all cross the SRAMs on TopMetal1, and the corridor between
# the second and third lies under the notch's inner corner. Where the level gives the corridor's
# edges from the notch corner, the second and third columns stand there and the first a channel's
# width to the left. Otherwise the outer columns stand at the core's edges and the corridor takes
# what the die's width leaves.
if {$corridor eq {}} {
  set column_x [list $core_x0 \
    [expr {ceil(($core_x0 + $sram_width + $column_gap) / $site_width) * $site_width}] \
    [expr {floor(($core_x1 - $sram_width) / $site_width) * $site_width}]]
} else {
  lassign $corridor corridor_left corridor_right
  set second_x [expr {floor(($notch_x + $corridor_left - $sram_width) / $site_width) * $site_width}]
  set column_x [list [expr {floor(($second_x - $column_gap - $sram_width) / $site_width) * $site_width}] \
    $second_x [expr {ceil(($notch_x + $corridor_right) / $site_width) * $site_width}]]
  if {[lindex $column_x 0] < $core_x0 || [lindex $column_x 2] + $sram_width > $core_x1} {
    error "the chirp store columns do not fit the core"
  }
}
set lower_y [expr {$core_y0 + $bottom_strip_rows * $row_height}]
set upper_y [expr {$core_y0 + ceil(($lower_y + $sram_height - $core_y0) / $row_height + $spine_rows) * $row_height}]
set corridor_width [expr {[lindex $column_x 2] - [lindex $column_x 1] - $sram_width}]
if {[lindex $column_x 1] + $sram_width >= $notch_x || [lindex $column_x 2] <= $notch_x} {
  error "the corridor does not lie under the notch corner"
}
if {$upper_y + $sram_height + 10 > $notch_y} { error "the chirp store does not fit under the notch" }
puts [format "FLOORPLAN columns at %s um, corridor %.1f um, spine %.1f um" [lmap x $column_x {format %.2f $x}] \
  $corridor_width [expr {$upper_y - $lower_y - $sram_height}]]
foreach inst $chirp_store index {0 1 2 3 4 5} {
  set x [lindex $column_x [expr {$index / 2}]]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Buffer SRAMs: top of the upper-left region, pins down to the packer. They stand 20 um apart,
# since two SRAMs a fraction of a micron apart break the well and buried layer spacing.
set buffer_gap 20.0
set buffer_y [expr {$core_y1 - $sram_height}]
set buffer_x [list $core_x0 [expr {ceil(($core_x0 + $sram_width + $buffer_gap) / $site_width) * $site_width}]]
foreach inst $buffers index {0 1} {
  place_macro -macro_name [$inst getName] -location [list [lindex $buffer_x $index] $buffer_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Macros keep a 10 um halo free of rows.
cut_rows -halo_width_x 10 -halo_width_y 10

# The channel between the first two columns stays free for wires beside the SRAMs; only
# repair buffers may go there.
set channel_x0 [expr {[lindex $column_x 0] + $sram_width}]
set channel_x1 [lindex $column_x 1]
foreach y [list $lower_y $upper_y] {
  set channel [odb::dbBlockage_create $block [um $channel_x0] [um $y] [um $channel_x1] [um [expr {$y + $sram_height}]]]
  $channel setSoft
}

# PINS
proc place_pin_row {ports layer x y dx dy size} {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# FFT stream on the notch's two inner edges, starting near the corner.
# Six tracks apart, so the wires of the corner gcells can leave them. They reach through the
# keep-out, where only their own windows are open.
foreach port $fft_up y $fft_up_y {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$notch_x - $fft_pin_length / 2}] $y] \
    -pin_size [list $fft_pin_length 0.2]
}
foreach port $fft_right x $fft_right_x {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$notch_y - $fft_pin_length / 2}]] \
    -pin_size [list 0.2 $fft_pin_length]
}

# Cube stream on the left edge beside the packer.
set cube [concat cube_ready cube_valid cube_last [bus cube_data 128]]
set cube_y [expr {[snap [expr {($notch_y + $buffer_y) / 2 - [llength $cube] * 0.84}] $reserved_pitch] + 0.84}]
place_pin_row $cube Metal3 0.5 $cube_y 0 1.68 {1.0 0.2}

# AXI, clocks, resets, scan and trims on the bottom edge.
set axi {}
foreach port {axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready
              axi_bresp axi_bvalid axi_bready axi_araddr axi_arvalid axi_arready axi_rdata
              axi_rresp axi_rvalid axi_rready} {
  set width [llength [get_ports -quiet "$port\[*\]"]]
  if {$width > 0} { set axi [concat $axi [bus $port $width]] } else { lappend axi $port }
}
set control [concat axi_aresetn test_mode scan_en [bus scan_in 8] [bus scan_out 8] rst_n]
set trims [concat [bus trim_tx0 12] [bus trim_tx1 12] trim_valid]
set control_x [expr {[lindex $column_x 1] - 48.0}]
place_pin_row $axi Metal2 [expr {$core_x0 + 100.32}] 0.5 1.92 0 {0.2 1.0}
place_pin_row $control Metal2 $control_x 0.5 1.92 0 {0.2 1.0}
# Clock pins sit on Metal4, where their trunks run.
place_pin_row {axi_aclk clk} Metal4 [expr {$control_x - 9.6}] 0.5 4.8 0 {0.4 1.0}
place_pin_row $trims Metal2 [snap [expr {$notch_x - 96.0}] $site_width] 0.5 1.92 0 {0.2 1.0}

# SCAN FLOPS
# Each flop becomes its scan twin under the same name and with the same connections; SCD and
# SCE are wired after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp} $master_name]} { continue }
  set name [$inst getName]
  set connections {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} { lappend connections [[$term getMTerm] getName] [$term getNet] }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp]] $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  incr swapped
}
puts "FLOORPLAN $swapped flops swapped to scan flops"

# TIE CELLS
# A tie cell drives at most eight pins, so larger tie nets are split.
set added_ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tie_cells} { continue }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} { continue }
  set loads [lmap term [$net getITerms] {expr {$term eq $output ? [continue] : $term}}]
  for {set first $tie_max_loads} {$first < [llength $loads]} {incr first $tie_max_loads} {
    set tie [odb::dbInst_create $block $master "tie_split_$added_ties"]
    set tie_net [odb::dbNet_create $block "tie_split_net_$added_ties"]
    [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
    foreach term [lrange $loads $first [expr {$first + $tie_max_loads - 1}]] {
      $term disconnect
      $term connect $tie_net
    }
    incr added_ties
  }
}
puts "FLOORPLAN $added_ties tie cells added"

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
