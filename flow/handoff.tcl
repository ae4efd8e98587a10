source [file join [file dirname [info script]] config.tcl]
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# A view takes its own name only once it is complete.
proc publish {path} {
  file rename -force $path.part $path
  puts "HANDOFF wrote $path"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

switch -- $step {
  parasitics {
    # PARASITICS
    # The kit's extraction rules hold a nominal model only. Sign-off times its slow corner with that
    # capacitance scaled by 1.12 and its fast corner by 0.88, in the SPEF's unit line, and so do we.
    set capacitance_scale {slow 1.12 typ 1 fast 0.88}
    read_db $results/6_final.odb

    # Cut resistances
    # The flow's RC settings left a tenth of the technology LEF's values in the database. Sign-off
    # extracts with the LEF's, so they are set again here.
    set layer ""
    set cut 0
    set cuts {}
    foreach line [split [read_text $tech_lef] \n] {
      set line [string trim [lindex [split $line #] 0]]
      if {[regexp {^LAYER (\S+)$} $line -> name]} {
        set layer $name
        set cut 0
      } elseif {$line eq "END $layer"} {
        set layer ""
        set cut 0
      } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\M} $line]} {
        set cut 1
      } elseif {$cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms] && ![dict exists $cuts $layer]} {
        dict set cuts $layer $ohms
      }
    }
    if {[dict size $cuts] == 0} { error "no cut resistance found in $tech_lef" }
    dict for {name ohms} $cuts {
      [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    puts "HANDOFF cut resistances (ohm): $cuts"

    # Extraction
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/$design.spef.part
    set text [read_text $out/$design.spef.part]
    file delete $out/$design.spef.part
    set unit_line "\n*C_UNIT 1 PF\n"
    set at [string first $unit_line $text]
    if {$at < 0 || $at > 2000 || [string first "*D_NET" $text] < 0} {
      error "the extraction wrote no nominal capacitance unit or no net"
    }

    # One file a corner
    dict for {corner scale} $capacitance_scale {
      set scaled [string replace $text $at [expr {$at + [string length $unit_line] - 1}] "\n*C_UNIT $scale PF\n"]
      write_text $out/${design}_$corner.spef.part $scaled
      publish $out/${design}_$corner.spef
    }
  }

  liberty {
    # TIMING VIEW OF ONE CORNER
    # Each corner has a session of its own, since with several loaded a view takes the slow
    # corner's clock-to-output.
    set corner $::env(HANDOFF_CORNER)
    set cell_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
    read_liberty $platform/lib/${sram_master}_$sram_suffix.lib
    read_db $results/6_final.odb
    set spef $out/${design}_$corner.spef
    read_spef $spef

    # The corner's hand-off constraints, without the port drivers, which are the chip's
    set ::block_views 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_gated_clock_checks_enabled 1

    # Model
    puts [format "HANDOFF %s: worst late slack %.3f ns, worst early slack %.3f ns, over every check" $corner \
      [sta::worst_slack -max] [sta::worst_slack -min]]
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib.part
    publish $out/${design}_$corner.lib
  }

  abstract {
    # ABSTRACT
    # The written abstract obstructs the whole die on every layer in use. The obstructions are drawn
    # again over the L alone, Metal5 in strips between the reserved lines, and the L goes on OVERLAP.
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set width [$die xMax]
    set height [$die yMax]
    if {[$die xMin] != 0 || [$die yMin] != 0} { error "the die does not start at the origin" }

    # Notch: the one corner of the L die that lies inside its bounding box
    set notches {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
      lassign $point x y
      if {$x > 0 && $x < $width && $y > 0 && $y < $height} { lappend notches [list $x $y] }
    }
    if {[llength $notches] != 1} { error "the die is not an L with its upper-right corner cut: [llength $notches] inner corners" }
    lassign [lindex $notches 0] notch_x notch_y

    write_abstract_lef -bloat_occupied_layers $out/$design.lef.part
    set text [read_text $out/$design.lef.part]
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} { error "the abstract has no obstructions" }

    # Obstructions as written, each the whole die
    set units [$block getDefUnits]
    set used {}
    foreach line [split [string range $text {*}$body] \n] {
      set line [string trim $line " ;\t"]
      if {$line eq ""} { continue }
      if {[regexp {^LAYER (\S+)$} $line -> layer]} {
        lappend used $layer
      } elseif {![regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> x0 y0 x1 y1]
                || [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}] ne [list 0 0 $width $height]} {
        error "unexpected obstruction in the abstract: $line"
      }
    }
    set routing [lmap layer [$tech getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
    lassign [split $signal_layers -] lowest highest
    set obstructed [lrange $routing [lsearch $routing $lowest] [lsearch $routing $highest]]
    # On an L die the writer obstructs every layer of the technology, TopMetal2 and the base
    # layers too. Only the block's signal layers are obstructed again below; the GDS check holds
    # TopMetal2 empty.
    set dropped [lmap layer $used {expr {$layer in $obstructed ? [continue] : $layer}}]

    # New obstructions
    proc rect {x0 y0 x1 y1} { return "      RECT [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;\n" }
    proc l_rects {y0 y1} {
      global width notch_x notch_y
      set rects ""
      if {$y0 < $notch_y} { append rects [rect 0 $y0 $width [expr {min($y1, $notch_y)}]] }
      if {$y1 > $notch_y} { append rects [rect 0 [expr {max($y0, $notch_y)}] $notch_x $y1] }
      return $rects
    }

    # A chip wire of the least width on a reserved line keeps the least spacing to the Metal5
    # strips. The strips are rated at that width too, because the block's own wires and straps
    # beside the lines keep the spacing for their real width.
    set metal5 [$tech findLayer Metal5]
    set pitch [expr {round($reserved_pitch * $units)}]
    set keep_out [expr {round($reserved_half_width * $units) + [$metal5 getSpacing]}]
    set metal5_rects ""
    set strips 0
    for {set line 0} {$line * $pitch < $height} {incr line} {
      set y0 [expr {$line * $pitch + $keep_out}]
      set y1 [expr {min(($line + 1) * $pitch - $keep_out, $height)}]
      if {$y1 <= $y0} { continue }
      append metal5_rects [l_rects $y0 $y1]
      incr strips
    }

    set obs "  OBS\n    LAYER OVERLAP ;\n[l_rects 0 $height]"
    foreach layer $obstructed {
      if {$layer eq "Metal5"} {
        append obs "    LAYER Metal5 DESIGNRULEWIDTH [microns [$metal5 getWidth]] ;\n$metal5_rects"
      } else {
        append obs "    LAYER $layer ;\n[l_rects 0 $height]"
      }
    }
    append obs "  END\n"
    write_text $out/$design.lef.part [string replace $text [lindex $section 0] [lindex $section 1] "\n$obs"]
    puts "HANDOFF abstract: L of [microns $width] x [microns $height] um less the notch from\
      ([microns $notch_x], [microns $notch_y]), obstructions on [join $obstructed {, }]\
      (the writer's on [join $dropped {, }] dropped),\
      Metal5 in $strips strips [microns $keep_out] um clear of each reserved line"
    publish $out/$design.lef
  }

  default {
    error "HANDOFF_STEP is $step: parasitics, liberty or abstract"
  }
}
