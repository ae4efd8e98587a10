source [file join [file dirname [info script]] config.tcl]
set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set layout_def $::env(HANDOFF_DEF)
set spef $out/${design}_$corner.spef
if {![regexp "^${design}_(\\w+)\\.sdc\$" [file tail $sdc_file] -> mode]} { error "$sdc_file names no mode" }
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# LAYOUT AS SIGN-OFF TIMES IT
# The constraints keep their port drivers, as sign-off reads them. The driver on a clock pin adds
# about 0.05 ns at slow to every register's arrival, and so to the figures.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $platform/lib/${sram_master}_$sram_name.lib
read_def $layout_def
read_spef $spef
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PORT DELAYS AS THE TIMER HOLDS THEM
# write_sdc gives each port's delay with its reference pin, as the helper resolved it.
close [file tempfile held_path]
write_sdc -no_timestamp -digits 6 $held_path
set held {}
set rise_edges {}
foreach line [split [read_text $held_path] \n] {
  if {[regexp {^create_clock -name (\S+) } $line -> clock]} {
    set rise 0.0
    regexp {\-waveform \{(\S+) } $line -> rise
    dict set rise_edges $clock $rise
  } elseif {[regexp {^set_(input|output)_delay\M} $line]} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
            $line -> kind value clock side reference port]} {
      error "unexpected port delay from write_sdc: $line"
    }
    set key [list $kind $port $side]
    if {[dict exists $held $key]} { error "$port has more than one $side $kind delay" }
    dict set held $key [list $clock $value $reference]
  }
}
file delete $held_path

# The clock's arrival at each reference pin, from the clock's rising edge: early for -min, late
# for -max. The timer adds the same to an input's arrival and to an output's capture edge.
set latencies {}
proc latency {pin clock side} {
  global latencies rise_edges
  if {![dict exists $latencies $pin $clock]} {
    set text [report_text report_arrival -digits 6 [get_pins $pin]]
    if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+) " $text -> early late]} {
      error "no arrival of $clock's rising edge at $pin: $text"
    }
    set rise [dict get $rise_edges $clock]
    dict set latencies $pin $clock [dict create min [expr {$early - $rise}] max [expr {$late - $rise}]]
  }
  return [dict get $latencies $pin $clock $side]
}

# Figure against the clock at the block's pin
set resolved {}
dict for {key entry} $held {
  lassign $key kind port side
  lassign $entry clock value reference
  if {$reference eq ""} {
    dict set resolved $key $value
  } elseif {$kind eq "input"} {
    dict set resolved $key [expr {$value + [latency $reference $clock $side]}]
  } else {
    dict set resolved $key [expr {$value - [latency $reference $clock $side]}]
  }
}

# The project's SDC line by line, each with its file and line number. A level's file that sources
# another mode file of the project (the derivative's reads the base's) has it read in place, and
# the shared file is sourced under the level's name, as the hand-off ships it.
proc sdc_lines {path} {
  global design
  set lines {}
  set number 0
  foreach line [split [string trimright [read_text $path] \n] \n] {
    incr number
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\w+\.sdc)\]\s*$} $line -> name]} {
      if {[string match *_common.sdc $name]} {
        set line [string map [list $name ${design}_common.sdc] $line]
      } else {
        lappend lines {*}[sdc_lines [file join [file dirname $path] $name]]
        continue
      }
    }
    lappend lines [list "[file tail $path]:$number" $line]
  }
  return $lines
}

switch -- $step {
  write {
    # HAND-OFF CONSTRAINTS
    # The project's SDC line by line, with each delay on a reference pin written as its figure.
    set edges {}
    set covered {}
    set body ""
    foreach item [sdc_lines $sdc_file] {
      lassign $item where line
      if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} { continue }
      if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
        dict set edges $name $clock
        continue
      }
      if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.+?)\s*$} $line \
             -> indent kind name side value ports]} {
        if {![dict exists $edges $name]} { error "$where: $name is not set by at_mean_arrival" }
        set clock [dict get $edges $name]
        set figures {}
        foreach port [uplevel #0 [list subst $ports]] {
          set key [list $kind [get_full_name $port] $side]
          if {![dict exists $held $key]} { error "$where: the timer holds no $side $kind delay at [get_full_name $port]" }
          lassign [dict get $held $key] held_clock held_value reference
          if {$held_clock ne $clock || abs($held_value - $value) > 1e-6 || $reference eq ""} {
            error "$where: the timer holds $held_value on $held_clock from '$reference' at [get_full_name $port]"
          }
          lappend figures [format %.4f [dict get $resolved $key]]
          dict set covered $key 1
        }
        if {[llength [lsort -unique $figures]] != 1} { error "$where: its ports resolve to [lsort -unique $figures]" }
        append body "${indent}set_${kind}_delay -clock $clock -$side [lindex $figures 0] $ports\n"
        continue
      }
      if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin|/opt/|\{\*\}\$} $line]} {
        error "$where: no rule resolves '[string trim $line]'"
      }
      append body "$line\n"
    }
    dict for {key entry} $held {
      if {[lindex $entry 2] ne "" && ![dict exists $covered $key]} {
        error "the timer holds a $key delay on a reference pin that no line of $sdc_file sets"
      }
    }

    # Header with the references
    set header "# Generated by flow/handoff_constraints.tcl from $sdc_file for the $corner\n"
    append header "# corner ($corner_name), on $layout_def with $spef.\n"
    append header "# Every port delay counts from the clock edge at the block's pin. The project's budgets count from\n"
    append header "# the clock at the register nearest the mean arrival, whose arrival is added to an input's budget\n"
    append header "# and taken from an output's, late for -max and early for -min (ns):\n"
    set references {}
    dict for {key entry} $held {
      lassign $entry clock value reference
      if {$reference ne ""} { dict set references $clock $reference 1 }
    }
    dict for {clock pins} $references {
      foreach pin [dict keys $pins] {
        append header [format "#   %-9s %s, early %.4f, late %.4f\n" $clock $pin \
          [latency $pin $clock min] [latency $pin $clock max]]
      }
    }
    set path $out/${design}_${mode}_$corner.sdc
    set file [open $path.part w]
    puts -nonewline $file "$header\n$body"
    close $file
    file rename -force $path.part $path
    puts "HANDOFF constraints $mode $corner: [dict size $covered] of [dict size $held] port delays resolved\
      from [join [lmap {clock pins} $references {format "%s at %s" $clock [dict keys $pins]}] {, }]"
    puts "HANDOFF wrote $path"
  }

  readback {
    set handoff $::env(HANDOFF_CONSTRAINTS)
    if {![file isfile $handoff]} { error "no hand-off constraints at $handoff" }
    set mismatches {}
    proc mismatch {message} { lappend ::mismatches $message }

    set on_pins [llength [lmap entry [dict values $held] {expr {[lindex $entry 2] ne "" ? 1 : [continue]}}]]
    puts "READ constraints $sdc_file at $corner ($corner_name), on $layout_def with $spef:\
      [dict size $held] port delays, $on_pins of them on a reference pin"
    foreach entry [lsort -unique [lmap entry [dict values $held] {list [lindex $entry 0] [lindex $entry 2]}]] {
      lassign $entry clock reference
      if {$reference eq ""} { continue }
      puts [format "READ reference %s %s: early %.4f ns, late %.4f ns" $clock $reference \
        [latency $reference $clock min] [latency $reference $clock max]]
    }

    # CROSS-CHECK OF THE RULE
    # An input's arrival at its port, and the capture edge of an output's path, must carry the
    # reference's latency that the figures are built from.
    set inputs 0
    set outputs 0
    dict for {key entry} $held {
      lassign $key kind port side
      lassign $entry clock value reference
      if {$reference eq ""} { continue }
      if {$kind eq "input"} {
        set text [report_text report_arrival -digits 6 [get_ports $port]]
        if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_min rise_max fall_min fall_max]} {
          continue
        }
        set rise [dict get $rise_edges $clock]
        set arrivals [lmap arrival [list [set rise_$side] [set fall_$side]] {
          expr {[string is double -strict $arrival] ? $arrival - $rise : [continue]}
        }]
        foreach arrival $arrivals {
          if {abs($arrival - [dict get $resolved $key]) > 0.001} {
            mismatch [format "input %s arrives %.4f ns after the clock edge (%s), its figure is %.4f ns" \
              $port $arrival $side [dict get $resolved $key]]
          }
        }
        if {[llength $arrivals]} { incr inputs }
      } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        if {![llength $ends]} { continue }
        set taken [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
        if {abs($taken - [latency $reference $clock $side]) > 0.001} {
          mismatch "output $port is captured $taken ns after the clock edge ($side), not at its reference's arrival"
        }
        incr outputs
      }
    }
    puts "MATCH timer: $inputs input delays arrive at their figure, $outputs output delays are checked against\
      their reference's arrival"

    # HAND-OFF FIGURES
    # The hand-off SDC runs in an interpreter of its own, where every SDC command is a stub and the
    # port delays are recorded. A command that the stubs lack stops the read-back.
    set found {}
    set calls 0
    set files {}
    proc record_delay {kind args} {
      global found calls
      incr calls
      lassign $args option clock side value ports
      if {[llength $args] != 5 || $option ne "-clock" || $side ni {-max -min} || ![string is double -strict $value]} {
        error "set_${kind}_delay $args: not -clock CLOCK -max|-min DELAY PORTS"
      }
      foreach port $ports {
        set key [list $kind $port [string range $side 1 end]]
        if {[dict exists $found $key]} { error "set_${kind}_delay: $port gets a second [string range $side 1 end] delay" }
        dict set found $key [list $clock $value]
      }
    }
    proc note_file {path} { lappend ::files $path }
    proc port_names {args} {
      set names {}
      foreach pattern [concat {*}$args] {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} { error "get_ports: $pattern matches no port" }
        lappend names {*}[lmap port $ports {get_full_name $port}]
      }
      return $names
    }
    set reader [interp create]
    foreach command {create_clock set_case_analysis set_clock_uncertainty set_timing_derate set_driving_cell
                     set_load set_max_fanout set_max_transition set_max_delay set_false_path all_clocks all_inputs
                     all_outputs current_design get_clocks} {
      $reader eval [list proc $command args {}]
    }
    $reader alias get_ports port_names
    $reader alias set_input_delay record_delay input
    $reader alias set_output_delay record_delay output
    $reader alias note_file note_file
    $reader eval [list set folder [file dirname [file normalize $handoff]]]
    $reader eval {
      rename source source_file
      proc source {path} {
        global folder
        if {[file dirname [file normalize $path]] ne $folder} { error "$path lies outside the hand-off folder" }
        note_file $path
        uplevel #0 [list source_file $path]
      }
    }
    set readable [expr {![catch {$reader eval [list source $handoff]} message]}]
    if {!$readable} { mismatch "$handoff cannot be read: $message" }
    interp delete $reader

    # Every delay line must have been run, and none may lean on the helper.
    set lines 0
    foreach path $files {
      set text [read_text $path]
      incr lines [regexp -all -line {^[^#]*\mset_(input|output)_delay\M} $text]
      if {[regexp -line {reference_pin|at_mean_arrival|mean_clock_arrival|/opt/} $text]} {
        mismatch "$path still refers to the sign-off helper or a reference pin"
      }
    }
    if {$lines != $calls} { mismatch "$handoff: $lines port delay lines in [llength $files] files, $calls of them run" }
    puts "READ hand-off $handoff ([join [lmap path $files {file tail $path}] {, }]):\
      [dict size $found] port delays from $calls lines"

    # Each port delay of the project's constraints against the hand-off's, at this corner
    set equal 0
    set largest 0.0
    set compared [expr {$readable ? [dict keys $resolved] : {}}]
    foreach key $compared {
      set figure [dict get $resolved $key]
      lassign $key kind port side
      set clock [lindex [dict get $held $key] 0]
      if {![dict exists $found $key]} {
        mismatch "$kind $port: no $side delay in the hand-off, [format %.4f $figure] ns on $clock expected"
        continue
      }
      lassign [dict get $found $key] written_clock written
      set difference [expr {abs($written - $figure)}]
      set largest [expr {max($largest, $difference)}]
      if {$written_clock ne $clock || $difference > 0.001} {
        mismatch [format "%s %s: %s %.4f ns on %s in the hand-off, %.4f ns on %s in the project's constraints (%.1f ps apart)" \
          $kind $port $side $written $written_clock $figure $clock [expr {$difference * 1000}]]
      } else {
        incr equal
      }
    }
    dict for {key entry} $found {
      if {![dict exists $resolved $key]} { mismatch "[lindex $key 0] [lindex $key 1]: a [lindex $key 2] delay that the project's constraints lack" }
    }
    puts [format "MATCH hand-off %s %s: %d of %d port delays within 1 ps of the project's constraints (largest difference %.2f ps)" \
      $mode $corner $equal [llength $compared] [expr {$largest * 1000}]]

    # VERDICT
    if {[llength $mismatches]} {
      foreach message $mismatches { puts "MISMATCH $message" }
      puts "READBACK FAIL: [llength $mismatches] mismatches"
      exit 1
    }
    puts "READBACK PASS"
  }

  default {
    error "HANDOFF_STEP is $step: write or readback"
  }
}
