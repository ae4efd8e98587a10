source [file join [file dirname [info script]] pnr_hooks.tcl]

# Opens, dead ends and rings of the wiring by metal alone, from the router's own check.
proc count_wiring_faults {} {
  return [check_wiring]
}
