# The long-range derivative has the base's ports, clocks, modes and port budgets.
source [file join [file dirname [info script]] glazing_ddm_shift.sdc]
