# The strip's flops take their scan twins by the same steps as zfeq_core's, with the strip's settings.
source [file join [file dirname [info script]] settings.tcl]
set ::scan_stage {2_1_floorplan 2_2_scan}
source [file join [file dirname [info script]] .. scan_swap.tcl]
