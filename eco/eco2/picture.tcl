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

# At the top the added cells lie along the narrow strip, so the picture shows the window of PICTURE_WINDOW_UM in
# height that holds most of them, with a margin around them.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
if {[info exists ::env(PICTURE_WINDOW_UM)]} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set window [expr {$::env(PICTURE_WINDOW_UM) * $units}]
  set margin [expr {20 * $units}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match eco2_* [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  set best_count 0
  foreach start_box $boxes {
    set y0 [$start_box yMin]
    set count 0
    foreach box $boxes {
      if {[$box yMin] >= $y0 && [$box yMax] <= $y0 + $window} { incr count }
    }
    if {$count > $best_count} {
      set best_count $count
      set best_y $y0
    }
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    if {[$box yMin] < $best_y || [$box yMax] > $best_y + $window} continue
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {$value / double($units)} }]
  save_image -area $area -resolution 0.1 {*}$options $::env(PICTURE_OUT)
  puts "picture: $best_count of the ECO 2 cells in the window [format {%.1f %.1f %.1f %.1f} {*}$area] um"
} else {
  save_image -width 1200 {*}$options $::env(PICTURE_OUT)
}
puts "picture: $added ECO 2 cells"
