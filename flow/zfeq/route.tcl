source [file join [file dirname [info script]] settings.tcl]

# The strip routes on the same adjustments as zfeq_core.
source [file join [file dirname [info script]] .. route.tcl]
