source [file join [file dirname [info script]] .. .. .. flow zfeq_core settings.tcl]

# VIEWS AND NETLISTS
# One corner per session, as for flat timing.
read_views
read_verilog $::env(SDF_TOP_NETLIST)
read_verilog $::env(SDF_CORE_NETLIST)
link_design -hier zfeq

# PARASITICS AND CONSTRAINTS
# The SPEFs are read on both sides of the constraints, since a port load set after a SPEF is timed wrongly until the
# SPEF is read again.
proc read_parasitics {} {
  read_spef -path u_core $::env(SDF_CORE_SPEF)
  read_spef $::env(SDF_TOP_SPEF)
}
read_parasitics
set ::clock_tree_built 1
read_constraints
read_sdc $::env(SDF_BOUNDARY_SDC)
read_parasitics
set_propagated_clock [all_clocks]

# DELAYS
# The arcs that timing leaves out (reset to output, and arcs from tie cells) are computed for the file too, so that
# none of them is written as zero.
write_sdf -divider / -digits 4 -no_timestamp -compute_unused_arcs $::env(SDF_OUT)

# The divider after u_core is written escaped, as if u_core/ were part of one name, and no simulator then finds the
# cells inside. It is unescaped, since no instance name of either netlist holds a '/'.
set file [open $::env(SDF_OUT)]
set text [read $file]
close $file
set file [open $::env(SDF_OUT) w]
puts -nonewline $file [string map [list {\/} /] $text]
close $file
