# The routed wires as sign-off extracts them: the kit's nominal rules, and the technology LEF's
# resistance for each cut layer.
set level [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "glazing_ddm"}]
source [file join [file dirname [info script]] levels $level.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
read_lef $tech_lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
set tech [ord::get_db_tech]
set layer ""
set cut 0
set cuts 0
foreach line [split [read [open $tech_lef]] \n] {
  if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name; set cut 0 }
  if {[regexp {^END (\S+)} $line -> name] && $name eq $layer} { set layer "" }
  if {$layer eq ""} { continue }
  if {[regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    incr cuts
  }
}
if {$cuts == 0} { error "no cut layer resistance in $tech_lef" }
puts "EXTRACT $cuts cut layers take the technology LEF's resistance"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
