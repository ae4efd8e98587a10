proc require {path what} {
  if {![file isfile $path] || [file size $path] == 0} { error "$what not found: $path" }
}

# INPUTS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set def_file $::env(TIMING_DEF)
set spef_file $::env(TIMING_SPEF)
set corner $::env(TIMING_CORNER)
set endpoint_file $::env(TIMING_ENDPOINTS)
set out_file $::env(TIMING_OUT)
set sdc_file constraints/glazing_ddm_func.sdc

switch $corner {
  slow { set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram}_slow_1p08V_125C.lib] }
  typ { set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/${sram}_typ_1p20V_25C.lib] }
  fast { set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram}_fast_1p32V_m55C.lib] }
  default { error "corner $corner is not slow, typ or fast" }
}
foreach path [concat $def_file $spef_file $endpoint_file $libs] { require $path "input" }

# DESIGN
# One corner at a time, as sign-off times it, on sign-off's parasitics of that corner.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
foreach lib $libs { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ENDPOINTS
set in [open $endpoint_file]
set endpoints [lsearch -all -inline -not [split [read $in] "\n"] {}]
close $in
if {[llength $endpoints] == 0} { error "$endpoint_file names no endpoint" }

# A line from:PIN stands for the worst path that starts at the pin, such as a moved flop's clock.
proc slack {object min_max {side -to}} {
  set paths [find_timing_paths $side $object -path_delay $min_max]
  if {[llength $paths] == 0} { return "-" }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set out [open $out_file w]
puts $out "endpoint\tsetup_ns\thold_ns"
foreach name $endpoints {
  set side -to
  set pin $name
  if {[string match from:* $name]} {
    set side -from
    set pin [string range $name 5 end]
  }
  set object [get_pins -quiet $pin]
  if {[llength $object] == 0} { set object [get_ports -quiet $pin] }
  if {[llength $object] == 0} { error "$pin is neither a pin nor a port of $def_file" }
  puts $out "$name\t[slack $object max $side]\t[slack $object min $side]"
}
close $out
puts "wrote $out_file for [llength $endpoints] endpoints at the $corner corner"
