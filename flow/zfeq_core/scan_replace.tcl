source [file join [file dirname [info script]] settings.tcl]
set scan_stage {2_3_pins 2_4_scan}
source [file join [file dirname [info script]] .. scan_swap.tcl]
