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
# Trunk nets (those that reach no sink) are routed on Metal4 and Metal5. The tree aims at a slew
# of 0.15 ns at the registers at the slow corner, well inside sign-off's 150 ps at typical, and
# spends at most 0.25 ns of skew. At the builder's own aim of 84 ps and a skew of up to a tenth
# of the period, release 3.0's tree had 11 levels, 1,105 buffers (399 of them buf_8) and
# 0.49 ns of skew, and drew 8.04 mW; its deepest levels fed the free flops, which the builder
# delayed to match the gated branches and to lend setup skew.
unset_dont_touch [spare_flops]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $clock_buffers -sink_clustering_size 8 -max_slew 0.15 -max_skew 0.25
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
# The SRAMs are clocked the level's lead ahead of the flops' mean arrival (specification, timing
# margins at the SRAMs). They get a branch of their own off the clk pin: a buffer beside the pin,
# one buffer for each row of SRAMs (the chirp store's six, the packer's two) at the middle of the
# row's clock pins, and one buffer beside each SRAM's clock pin. No wire of the branch loads a net
# of the register tree.
# Release 3.0's branch started at the register tree's root buffer, which stands some 500 um from
# the pin, and its SRAMs arrived 0.76 to 0.96 ns after the edge depending on the tree. A tree of
# 1.52 ns at this stage then left a lead of 0.68 ns, which no size of the row buffers mended.
# In release 2.1 each SRAM's buffer climbed the register tree to the first trunk net with room,
# and four of them came to rest on the tree's only first-level net, whose buffer the tree
# builder had sized as a buf_8 for three loads. With the wires to four SRAMs across the die that
# stage took 0.43 ns with a 0.43 ns slew on the routed layout, against 0.23 ns in release 2.0,
# and every flop's insertion delay grew with it (2.04 ns against 1.73 ns at sign-off).
set port_net [[$block findBTerm clk] getNet]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
  return [list $x $y]
}

set rows [dict create]
foreach pin $sram_pins {
  dict lappend rows [unit_of [[$pin getInst] getName]] $pin
}
set row_buffers {}
dict for {row pins} $rows {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
    $pin disconnect
    $pin connect $port_net
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap pin $pins {sta::db_to_sta_pin $pin}] \
    -buffer_name clkbuf_sram_$row -net_name clknet_sram_$row]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $buffer setPlacementStatus PLACED
  lappend row_buffers $buffer $pins
  foreach pin $pins {
    set name [regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _]
    set sram_buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::db_to_sta_pin $pin]] \
      -buffer_name ${name}_clock -net_name ${name}_clock]
    set sram_buffer [sta::sta_to_db_inst $sram_buffer]
    $sram_buffer setLocation {*}[pin_xy $pin]
    $sram_buffer setPlacementStatus PLACED
  }
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set sram_root [insert_buffer -buffer_cell sg13g2_buf_16 \
  -load_pins [lmap {buffer pins} $row_buffers {sta::db_to_sta_pin [$buffer findITerm A]}] \
  -buffer_name clkbuf_sram_root -net_name clknet_sram_root]
set sram_root [sta::sta_to_db_inst $sram_root]
$sram_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
$sram_root setPlacementStatus PLACED

# The tree cells that drove only SRAM clock pins drive nothing now, and go with the buffers above
# them that fed nothing else (15 cells on release 3.0).
set idle_buffers {}
while {true} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [lsearch -exact $idle_buffers [$inst getName]] >= 0} { continue }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] == 1} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} { break }
  foreach inst $idle {
    lappend idle_buffers [$inst getName]
    set net [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
puts "CTS [llength $idle_buffers] tree cells without a load removed"

# The new cells stand where their pins are and are legalized before the tree cells are moved off
# the Metal4 straps below, which moves them by whole sites. One left at its pin's position came
# back over a strap when the rows were legalized, and its trunk reached it over 1.1 um of Metal3.
detailed_placement
estimate_parasitics -placement

# REGISTER ROOT DELAY
# A lead longer than the register tree's latency less the SRAM branch's delay, with every row
# buffer at its largest, delays the register tree at its root: delay cells beside the clk pin
# drive every load of the pin but the SRAM branch. Cells are added while the latest row is short
# of the lead by more than 0.05 ns, each the largest that overshoots by at most 0.15 ns, and the
# row buffers' sizes take up the rest.
proc latest_row {} {
  return [tcl::mathfunc::max {*}[lmap {buffer pins} $::row_buffers {mean_arrival $pins}]]
}
set root_loads [lmap term [$port_net getITerms] {expr {[$term getInst] eq $sram_root ? [continue] : [sta::db_to_sta_pin $term]}}]
set root_cells {}
while {[latest_row] + $sram_lead - $core_latency > 0.05 && [llength $root_cells] < 10} {
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4} {
    set delay_cell [insert_buffer -buffer_cell $cell -load_pins $root_loads \
      -buffer_name clk_root_delay -net_name clk_root_delay]
    set delay_cell [sta::sta_to_db_inst $delay_cell]
    $delay_cell setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[$block getCoreArea] yMin]
    $delay_cell setPlacementStatus PLACED
    estimate_parasitics -placement
    if {[mean_arrival $core_sinks] - [latest_row] - $sram_lead < 0.15 || $cell eq "sg13g2_buf_4"} { break }
    remove_buffers [list [sta::db_to_sta_inst $delay_cell]]
    estimate_parasitics -placement
  }
  set core_latency [mean_arrival $core_sinks]
  lappend root_cells [$delay_cell getName]
  set root_loads [list [sta::db_to_sta_pin [$delay_cell findITerm A]]]
}
if {[llength $root_cells] > 0} {
  puts [format "CTS register tree delayed at its root by %d cells to %.3f ns: %s" [llength $root_cells] $core_latency $root_cells]
}
set sram_aim [expr {$core_latency - $sram_lead}]

# Each row's buffer takes the size that lands its SRAMs nearest the aim; the smaller sizes
# delay the row.
foreach {buffer pins} $row_buffers {
  set best {}
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set miss [expr {abs([mean_arrival $pins] - $sram_aim)}]
    if {$best eq {} || $miss < [lindex $best 1]} { set best [list $size $miss] }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  puts [format "CTS SRAM row %s: %s, arrival %.3f ns" [$buffer getName] [lindex $best 0] [mean_arrival $pins]]
}
puts [format "CTS SRAM clock arrival %.3f ns, aim %.3f ns" [mean_arrival $sram_pins] $sram_aim]
if {abs([mean_arrival $sram_pins] - $sram_aim) > 0.1} {
  puts "CTS WARNING the SRAM clocks land more than 0.1 ns from their aim"
}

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
# with the tree cells, and so are the SRAMs' own clock buffers, whose inputs are on trunk nets.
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
  if {[regexp {^(clkbuf|clk_root_delay|axi_root_delay)|_u_macro_clock[0-9]*$} [$inst getName]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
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
