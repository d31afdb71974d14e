source [file join [file dirname [info script]] .. .. flow kit.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
if {[info exists ::env(PICTURE_BLOCK_LEF)]} { read_lef $::env(PICTURE_BLOCK_LEF) }
read_def $::env(PICTURE_DEF)

# ECO CELLS
# The batch viewer has no selection, so every standard cell but ECO 2's is taken out of this session's copy, and the
# picture shows the macros and the cells that ECO 2 added.
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[string match eco2_* [$inst getName]]} {
    incr added
  } else {
    odb::dbInst_destroy $inst
  }
}
if {$added == 0} { error "picture: no ECO 2 cell (eco2_*) in $::env(PICTURE_DEF)" }

# At the top the added cells are a small group in the strip, so the picture shows only them and their surroundings.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
if {[info exists ::env(PICTURE_AROUND_UM)]} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {$::env(PICTURE_AROUND_UM) * $units}]
  set die [$block getDieArea]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match eco2_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($units)}]
  set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($units)}]
  set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($units)}]
  set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($units)}]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.25 {*}$options $::env(PICTURE_OUT)
} else {
  save_image -width 1200 {*}$options $::env(PICTURE_OUT)
}
puts "picture: $added ECO 2 cells"
