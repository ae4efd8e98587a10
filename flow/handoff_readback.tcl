source [file join [file dirname [info script]] config.tcl]
set lef_view $::env(HANDOFF_LEF)
set liberty_views $::env(HANDOFF_LIBERTY)
set pin_table $::env(HANDOFF_PINS)
set netlist $::env(HANDOFF_NETLIST)

set mismatches {}
proc mismatch {message} { lappend ::mismatches $message }

proc bus_widths {names} {
  set widths {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} { dict incr widths $base }
  }
  return $widths
}

proc compare_ports {what found} {
  global ports
  set missing [lmap name [dict keys $ports] {expr {[dict exists $found $name] ? [continue] : $name}}]
  set extra [lmap name [dict keys $found] {expr {[dict exists $ports $name] ? [continue] : $name}}]
  foreach name $missing { mismatch "$what has no port $name" }
  foreach name $extra { mismatch "$what has port $name, which the netlist lacks" }
  set same 0
  dict for {name direction} $found {
    if {![dict exists $ports $name]} { continue }
    if {[dict get $ports $name] ne $direction} {
      mismatch "$what: $name is $direction, the netlist's is [dict get $ports $name]"
    } else {
      incr same
    }
  }
  set netlist_buses [bus_widths [dict keys $ports]]
  set found_buses [bus_widths [dict keys $found]]
  set same_buses 0
  dict for {bus width} $netlist_buses {
    set bits [expr {[dict exists $found_buses $bus] ? [dict get $found_buses $bus] : 0}]
    if {$bits != $width} {
      mismatch "$what: bus $bus has $bits bits, the netlist's $width"
    } else {
      incr same_buses
    }
  }
  puts "MATCH $what: $same of [dict size $ports] ports with the netlist's direction,\
    $same_buses of [dict size $netlist_buses] buses with its width"
}

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/${sram_master}_typ_1p20V_25C.lib
read_verilog $netlist
link_design $design

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set widths [bus_widths [dict keys $ports]]
puts "READ netlist $netlist: [dict size $ports] ports, [dict size $widths] buses ($widths)"

# PORTS THE CONSTRAINTS TIME
# A port is timed where the functional constraints start or end a path at it. Ports under case
# analysis and unread inputs are not, and need no arc in a timing view.
set ::block_views 1
read_sdc $sdc_file
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}
set timed {}
set untimed {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} { continue }
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set side endpoint_clock
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set side startpoint_clock
  }
  if {![llength $ends]} {
    lappend untimed $name
    continue
  }
  set clocks {}
  foreach end $ends {
    set clock [get_property $end $side]
    if {$clock ne "" && $clock ne "NULL"} { lappend clocks [get_name $clock] }
  }
  dict set timed $name [lsort -unique $clocks]
}
puts "READ constraints $sdc_file: clocks [dict keys $clock_ports], [dict size $timed] timed ports,\
  not timed: [join $untimed {, }]"

# ABSTRACT
read_lef $lef_view
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "$lef_view holds no macro $design" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {$value / double($::units)}]] }
set width [$master getWidth]
set height [$master getHeight]
if {[$master getType] ne "BLOCK"} { mismatch "abstract: class [$master getType], BLOCK expected" }

set overlap {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$layer eq "OVERLAP"} {
    lappend overlap $rect
  } else {
    dict lappend obstructions $layer [list {*}$rect [$box getDesignRuleWidth]]
  }
}
puts "READ abstract $lef_view: [um $width] x [um $height] um, [llength [$master getMTerms]] pins,\
  [llength $overlap] OVERLAP shapes, obstructions on [dict keys $obstructions]"

# Outline on OVERLAP
set notch_x 0
set notch_y 0
foreach rect $overlap {
  lassign $rect x0 y0 x1 y1
  if {$y1 == $height} { set notch_x [expr {max($notch_x, $x1)}] }
  if {$x1 == $width} { set notch_y [expr {max($notch_y, $y1)}] }
}
set area 0
foreach rect $overlap {
  lassign $rect x0 y0 x1 y1
  set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height || ($x1 > $notch_x && $y1 > $notch_y)} {
    mismatch "abstract: OVERLAP shape [lmap value $rect {um $value}] lies outside the L"
  }
}
for {set i 0} {$i < [llength $overlap]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $overlap]} {incr j} {
    lassign [lindex $overlap $i] ax0 ay0 ax1 ay1
    lassign [lindex $overlap $j] bx0 by0 bx1 by1
    if {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)} {
      mismatch "abstract: OVERLAP shapes [lmap value [lindex $overlap $i] {um $value}] and\
        [lmap value [lindex $overlap $j] {um $value}] overlap"
    }
  }
}
set l_area [expr {double($width) * $height - double($width - $notch_x) * ($height - $notch_y)}]
if {$notch_x == 0 || $notch_y == 0 || $notch_x >= $width || $notch_y >= $height || abs($area - $l_area) > 0.5} {
  mismatch "abstract: OVERLAP covers [format %.0f [expr {$area / $units / $units}]] um2, not an L with an upper-right notch"
}
set notch_width [expr {($width - $notch_x) / double($units)}]
set notch_height [expr {($height - $notch_y) / double($units)}]
if {abs($notch_width - $width / 3.0 / $units) > $site_width || abs($notch_height - $height / 2.0 / $units) > $row_height} {
  mismatch "abstract: the notch is [format %.2f $notch_width] x [format %.2f $notch_height] um, not W/3 x H/2"
}
puts "READ abstract outline: [um $width] x [um $height] um less a notch of [format %.2f $notch_width] x\
  [format %.2f $notch_height] um from ([um $notch_x], [um $notch_y]),\
  [format %.0f [expr {$area / $units / $units}]] um2 on OVERLAP"

# Pins and their edges
proc edge_of {x0 y0 x1 y1} {
  global width height notch_x notch_y
  if {$y0 == 0} { return bottom }
  if {$x0 == 0} { return left }
  if {$x1 == $notch_x && $y0 >= $notch_y} { return "notch vertical" }
  if {$y1 == $notch_y && $x0 >= $notch_x} { return "notch horizontal" }
  return none
}
set lef_ports {}
set lef_pins {}
set supplies {}
set on_edge 0
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies "$name [$term getSigType]"
    continue
  }
  dict set lef_ports $name [string tolower [$term getIoType]]
  set boxes [concat {*}[lmap pin [$term getMPins] {$pin getGeometry}]]
  if {[llength $boxes] != 1} {
    mismatch "abstract: pin $name has [llength $boxes] shapes, one expected"
    continue
  }
  set box [lindex $boxes 0]
  set edge [edge_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[string match "fft_*" $name]} {
    set expected {{notch vertical} {notch horizontal}}
  } elseif {[string match "cube_*" $name]} {
    set expected left
  } else {
    set expected bottom
  }
  if {$edge ni $expected} {
    mismatch "abstract: pin $name lies on the $edge edge, not the [join $expected { or }]"
  } else {
    incr on_edge
  }
  set along [expr {$edge in {left {notch vertical}} ? [$box getDY] : [$box getDX]}]
  dict set lef_pins $name [list $edge [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] [um $along]]
}
compare_ports "abstract" $lef_ports
if {[lsort $supplies] ne {{VDD POWER} {VSS GROUND}}} { mismatch "abstract: supply pins are [list $supplies]" }
puts "MATCH abstract: $on_edge of [dict size $lef_pins] pins on their group's edge\
  (fft on the notch, cube on the left, the rest at the bottom)"

# Pin order
set file [open $pin_table]
set header [gets $file]
set rows 0
set equal 0
while {[gets $file line] >= 0} {
  lassign [split $line \t] group name edge layer x y along
  incr rows
  if {![dict exists $lef_pins $name]} {
    mismatch "pin order: $name is no pin of the abstract"
  } elseif {[dict get $lef_pins $name] ne [list $edge $layer $x $y $along]} {
    mismatch "pin order: $name is [list $edge $layer $x $y $along], the abstract's [dict get $lef_pins $name]"
  } else {
    incr equal
  }
}
close $file
if {$header ne "group\tpin\tedge\tlayer\tx_um\ty_um\twidth_um" || $rows != [dict size $lef_pins]} {
  mismatch "pin order: $rows rows under [list $header], the abstract has [dict size $lef_pins] signal pins"
}
puts "MATCH pin order $pin_table: $equal of $rows rows give the abstract's edge, layer, position and width"

# Obstructions
# None may come within a chip wire's spacing of a reserved Metal5 line.
set routing [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
lassign [split $signal_layers -] lowest highest
set required [lrange $routing [lsearch $routing $lowest] [lsearch $routing $highest]]
foreach layer $required {
  if {![dict exists $obstructions $layer]} { mismatch "abstract: no obstruction on $layer" }
}
dict for {layer rects} $obstructions {
  if {$layer ni $required} { mismatch "abstract: [llength $rects] obstructions on $layer" }
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $notch_x && $y1 > $notch_y} {
      mismatch "abstract: $layer obstruction [lmap value [lrange $rect 0 3] {um $value}] reaches into the notch"
    }
  }
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
set pitch [expr {round($reserved_pitch * $units)}]
set keep_out [expr {round($reserved_half_width * $units) + [$metal5 getSpacing]}]
set on_lines 0
set rated 0
foreach rect [expr {[dict exists $obstructions Metal5] ? [dict get $obstructions Metal5] : {}}] {
  lassign $rect x0 y0 x1 y1 rule_width
  set line [expr {int(floor(($y0 - $keep_out) / double($pitch)))}]
  for {} {$line * $pitch < $y1 + $keep_out} {incr line} {
    if {$y0 < $line * $pitch + $keep_out && $y1 > $line * $pitch - $keep_out} { incr on_lines; break }
  }
  if {$rule_width == [$metal5 getWidth]} { incr rated }
}
set metal5_count [expr {[dict exists $obstructions Metal5] ? [llength [dict get $obstructions Metal5]] : 0}]
if {$on_lines > 0} { mismatch "abstract: $on_lines Metal5 obstructions within [um $keep_out] um of a reserved line" }
if {$rated != $metal5_count} {
  mismatch "abstract: [expr {$metal5_count - $rated}] Metal5 obstructions without the design-rule width [um [$metal5 getWidth]] um"
}
puts "MATCH abstract: $metal5_count Metal5 obstructions, $on_lines within [um $keep_out] um of the\
  [expr {$height / $pitch + 1}] reserved lines (y = [um $pitch] m um), $rated rated at [um [$metal5 getWidth]] um"

# LIBERTY VIEWS
proc liberty_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Liberty tables
proc group_end {text start} {
  set depth 0
  set at [string first "\{" $text $start]
  while {$at >= 0} {
    set char [string index $text $at]
    if {$char eq "\{"} { incr depth } elseif {$char eq "\}"} { incr depth -1 }
    if {$depth == 0} { return $at }
    set open [string first "\{" $text [expr {$at + 1}]]
    set close [string first "\}" $text [expr {$at + 1}]]
    set at [expr {$open >= 0 && $open < $close ? $open : $close}]
  }
  error "unbalanced braces in a Liberty group"
}

proc numbers {text} { return [lmap value [split [string map {" " ""} $text] ,] {expr {double($value)}}] }

proc interpolate {index values point} {
  set last [expr {[llength $index] - 1}]
  if {$last == 0} { return [lindex $values 0] }
  set at 0
  while {$at < $last - 1 && $point > [lindex $index [expr {$at + 1}]]} { incr at }
  lassign [lrange $index $at [expr {$at + 1}]] x0 x1
  lassign [lrange $values $at [expr {$at + 1}]] v0 v1
  return [expr {$v0 + ($v1 - $v0) * ($point - $x0) / ($x1 - $x0)}]
}

proc table_value {templates kind table slew load} {
  regexp {\((\w+)\)} $table -> template
  set values [lindex [regexp -inline {values\s*\((.*?)\)\s*;} $table] 1]
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {numbers [string trim $row {"}]}]
  if {$template eq "scalar"} { return [lindex $rows 0 0] }
  if {![dict exists $templates $template]} { error "$kind table on template $template, which the library lacks" }
  set points {}
  set indexes {}
  foreach axis {1 2} {
    if {![dict exists $templates $template variable_$axis]} { continue }
    switch -- [dict get $templates $template variable_$axis] {
      total_output_net_capacitance { lappend points $load }
      input_net_transition - related_pin_transition - constrained_pin_transition { lappend points $slew }
      default { error "$kind table on template $template has an axis of [dict get $templates $template variable_$axis]" }
    }
    set index [dict get $templates $template index_$axis]
    regexp "index_$axis\\s*\\(\"(\[^\"\]*)\"\\)" $table -> index
    lappend indexes [numbers $index]
  }
  if {[llength $points] == 1} { return [interpolate [lindex $indexes 0] [concat {*}$rows] [lindex $points 0]] }
  set column [lmap row $rows {interpolate [lindex $indexes 1] $row [lindex $points 1]}]
  return [interpolate [lindex $indexes 0] $column [lindex $points 0]]
}

proc arc_figure {text templates port type clock slew load} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { error "no pin $port" }
  set pin [string range $text $start [group_end $text $start]]
  set late {}
  set early {}
  set at 0
  while {[set at [string first "timing()" $pin $at]] >= 0} {
    set group [string range $pin $at [group_end $pin $at]]
    incr at
    if {![regexp "related_pin : \"$clock\"" $group] || ![regexp "timing_type : $type;" $group]} { continue }
    set values {}
    foreach kind {cell_rise cell_fall rise_constraint fall_constraint} {
      set table_at [string first "$kind\(" $group]
      if {$table_at < 0} { continue }
      lappend values [table_value $templates $kind [string range $group $table_at [group_end $group $table_at]] $slew $load]
    }
    if {[string match "*sdf_cond*" $group]} { lappend early {*}$values } else { lappend late {*}$values }
  }
  if {![llength $late]} { error "no $type arc from $clock at $port" }
  set late [tcl::mathfunc::max {*}$late]
  set early [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : $late}]
  return [list $late $early]
}

# Figures at a 0.1 ns slew on every pin and the constraints' 10 fF load
set figure_slew 0.1
set figure_load 0.010
set figures {
  {fft_data[0] setup_rising clk} {fft_data[0] hold_rising clk} {cube_ready setup_rising clk}
  {axi_wdata[0] setup_rising axi_aclk} {rst_n setup_rising clk}
  {cube_data[0] rising_edge clk} {fft_ready rising_edge clk} {trim_valid rising_edge clk}
  {axi_rdata[0] rising_edge axi_aclk}
}
set figure_rows {}

# Ports, clocks and arcs
foreach path $liberty_views {
  set text [liberty_text $path]
  if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library]} { error "$path holds no library" }
  read_liberty $path
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    mismatch "$path: library $library has no cell $design"
    continue
  }
  set corner [regsub "^${design}_" $library ""]

  set found {}
  set is_clock {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_pwr_gnd] || [$pin is_bus]} { continue }
    set name [get_full_name $pin]
    dict set found $name [get_property $pin direction]
    dict set is_clock $name [get_property $pin is_clock]
  }
  puts "READ timing view $path: library $library, [dict size $found] ports"
  compare_ports "timing view $corner" $found
  foreach name [dict keys $clock_ports] {
    if {![dict exists $is_clock $name] || ![dict get $is_clock $name]} {
      mismatch "timing view $corner: $name is no clock pin"
    }
  }

  set arcs {}
  set roles {}
  foreach set [$cell timing_arc_sets] {
    # Clock tree arcs name no related pin.
    set from [expr {[$set from] eq "NULL" ? "" : [get_name [$set from]]}]
    dict lappend arcs [get_name [$set to]] [list $from [$set role]]
    dict incr roles [$set role]
  }
  set covered 0
  dict for {name clocks} $timed {
    set kinds [expr {[dict get $ports $name] eq "input" ? {setup recovery} : {{Reg Clk to Q} combinational}}]
    set own [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {![llength [lmap arc $own {expr {[lindex $arc 1] in $kinds ? 1 : [continue]}}]]} {
      mismatch "timing view $corner: no [join $kinds { or }] arc at $name"
      continue
    }
    set ok 1
    foreach clock $clocks {
      set pin [lindex [dict filter $clock_ports value $clock] 0]
      if {![llength [lmap arc $own {expr {[lindex $arc 0] eq $pin ? 1 : [continue]}}]]} {
        mismatch "timing view $corner: $name has no arc from $pin, the clock the constraints time it on"
        set ok 0
      }
    }
    incr covered $ok
  }
  puts "MATCH timing view $corner: clock pins [dict keys $clock_ports],\
    arcs [join [lmap {role count} $roles {format "%s %d" $role $count}] {, }],\
    $covered of [dict size $timed] timed ports with an arc from their clock"

  set templates {}
  foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    foreach key {variable_1 variable_2} {
      if {[regexp "$key\\s*:\\s*(\\w+)" $body -> value]} { dict set templates $name $key $value }
    }
    foreach key {index_1 index_2} {
      if {[regexp "$key\\s*\\(\"(\[^\"\]*)\"\\)" $body -> value]} { dict set templates $name $key $value }
    }
  }
  foreach figure $figures {
    lassign $figure port type clock
    if {[catch {arc_figure $text $templates $port $type $clock $figure_slew $figure_load} values]} {
      mismatch "timing view $corner: $values"
      continue
    }
    lappend figure_rows [list $corner $port $type $clock {*}$values]
  }
}

puts "FIGURES late and early value of each arc (ns), at a $figure_slew ns slew on every pin\
  and a load of [expr {$figure_load * 1000}] fF"
foreach row $figure_rows {
  puts [format "FIGURE %-5s %-12s %-13s %-8s %7.3f %7.3f" {*}$row]
}

# VERDICT
if {[llength $mismatches]} {
  foreach message $mismatches { puts "MISMATCH $message" }
  puts "READBACK FAIL: [llength $mismatches] mismatches"
  exit 1
}
puts "READBACK PASS"
