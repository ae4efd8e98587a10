source [file join [file dirname [info script]] config.tcl]
load_stage $results/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps are 1.0 um wide and centred 0.84 um above a reserved line, so both edges
# stay 0.34 um from the reserved lines. The offset counts from the core's lower edge to the
# first strap's centre.
set core_y0 [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
set metal5_offset [expr {ceil($core_y0 / $reserved_pitch) * $reserved_pitch + 0.84 - $core_y0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.2 -pitch 50.4 -offset 20.16
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 20.16 -spacing 9.08 -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4 and join the Metal5 straps that cross them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# RESERVED METAL5 TRACKS
# Every fourth Metal5 track (y = 1.68 m) is kept free of shapes across the block. The
# obstructions come after the grid, because the grid builder keeps its straps a wide spacing
# away from any obstruction; the straps and their vias clear the lines by design.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set reserved_lines 0
for {set line 0} {$line * $reserved_pitch <= $die_height + 1e-6} {incr line} {
  set y [expr {$line * $reserved_pitch}]
  set y_low [expr {max(0.0, $y - $reserved_half_width)}]
  set y_high [expr {min($die_height, $y + $reserved_half_width)}]
  odb::dbObstruction_create $block $metal5 0 [um $y_low] [um $die_width] [um $y_high]
  incr reserved_lines
}
puts "PDN $reserved_lines reserved Metal5 lines"

# NOTCH STRIP
# Rows that reach the notch's keep-out stop short of it, and leave a strip beside the last
# full-width row. Metal1 is closed in that strip, one spacing above that row's upper rail,
# where a wire would otherwise pass the end of the shorter rows' rails closer than the Metal1
# spacing. The strip comes after the grid, which trims a rail near any obstruction.
set core [$block getCoreArea]
set full_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] == [$core xMax]} { set full_top [expr {max($full_top, [$box yMax])}] }
}
set short_end 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $full_top} { set short_end [expr {max($short_end, [$box xMax])}] }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    odb::dbObstruction_create $block [$box getTechLayer] \
      $short_end [expr {$full_top + [um 0.22] + [um 0.18]}] [$box xMax] [$box yMin]
  }
}

# Shapes near the reserved lines
set near 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set shapes [lmap shape [$box getViaBoxes] {expr {[[$shape getTechLayer] getName] eq "Metal5" ? $shape : [continue]}}]
      } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
        set shapes [list $box]
      } else {
        continue
      }
      foreach shape $shapes {
        set y_low [expr {[$shape yMin] / double($dbu)}]
        set y_high [expr {[$shape yMax] / double($dbu)}]
        set clearance [expr {[$shape getDY] >= [um 0.39] ? 0.34 : 0.31}]
        set line [expr {round($y_low / $reserved_pitch)}]
        for {set k [expr {$line - 1}]} {$k * $reserved_pitch < $y_high + 1.0} {incr k} {
          set y [expr {$k * $reserved_pitch}]
          if {$y > $y_low - $clearance + 1e-4 && $y < $y_high + $clearance - 1e-4} { incr near; break }
        }
      }
    }
  }
}
puts "PDN $near supply shapes closer to a reserved line than allowed"
if {$near > 0} { error "supply shapes too close to reserved Metal5 lines" }

write_db $results/2_pdn.odb
write_def $results/2_pdn.def
