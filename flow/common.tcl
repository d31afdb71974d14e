source [file join [file dirname [info script]] kit.tcl]

set_thread_count $::env(FLOW_THREADS)

# Setup is repaired at the slow corner and hold at both: with the slow views alone the fast corner's hold was left at
# +0.040 ns on the routed core. FLOW_CORNERS names a single corner for a stage that must see one alone (timing views).
set timing_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]

proc read_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs { read_lef $lef }
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach lib $::sram_libs($corner) { read_liberty -corner $corner $lib }
  }
  set_dont_use $::kit_dont_use
}

proc read_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  source $::rc_file
  set_timing_derate -late [expr {1.0 + $::timing_derate}]
  set_timing_derate -early [expr {1.0 - $::timing_derate}]
}

# The kit's libraries of one corner, for a timing scene.
proc corner_libraries {corner} {
  concat [list $::cell_lib($corner)] $::sram_libs($corner)
}

# Scan shift is timed beside the function once the tree stands, so that repairs see both modes: with the function
# alone, the reset's path from its port to a clock gate missed its bound in shift by 0.24 ns on the routed core.
proc read_shift_constraints {sdc} {
  read_sdc -mode scan_shift $sdc
  foreach corner $::timing_corners {
    define_scene shift_$corner -mode scan_shift -liberty [corner_libraries $corner]
  }
  set_mode scan_shift
  set_propagated_clock [all_clocks]
  set_mode func
  set_propagated_clock [all_clocks]
}

proc open_stage {stage} {
  read_views
  read_db $::env(FLOW_OUT)/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(FLOW_OUT)/$stage.odb
  write_def $::env(FLOW_OUT)/$stage.def
}

proc um {value} {
  expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc on_grid {value} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  dbu [expr {round([um $value] / double($grid)) * $grid}]
}

# Rebuffering can put inverter pairs on a net, which the scan checks refuse on the scan enable, so the nets of the scan
# enable's buffer tree are kept from setup repair. Hold repair may still add delay buffers there.
proc keep_scan_enable_tree {port keep} {
  set front [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      $net setDoNotTouch $keep
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set front $next
  }
}

# Groups of at most limit items {item x y}, halving the spread's longer side.
proc regions {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set cut [expr {(([llength $items] + $limit - 1) / $limit / 2) * $limit}]
  concat [regions [lrange $sorted 0 [expr {$cut - 1}]] $limit] [regions [lrange $sorted $cut end] $limit]
}

# The scan enable's tree below root is built again from buffers. Buffers and inverters below root go, and the pins
# that they drove return to root, which the scan checks need because timing-driven placement buffers the net with
# inverter pairs. The pins are then halved across the longer side of their spread until a group fits the fanout
# limit, each group gets a buffer at its centre, and the buffers are grouped the same way up to root. A block's pin
# counts at its own place, a cell's at the cell's origin.
proc build_scan_enable_tree {root fanout masters} {
  set block [ord::get_db_block]
  set leaves {}
  set old_buffers {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend old_buffers $inst
          lappend next [list [[$inst getFirstOutput] getNet] [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
        } elseif {$inverted} {
          error "scan enable tree: [$inst getName] takes the scan enable inverted"
        } else {
          lappend leaves $iterm
        }
      }
    }
    set front $next
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $old_buffers {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set level 0
  while {1} {
    set loads {}
    foreach iterm [$root getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "scan enable tree: [$inst getName] has no shape for [[$iterm getMTerm] getName]" }
      } else {
        lassign [$inst getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $fanout} break
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set index 0
    foreach group [regions $loads $fanout] {
      set name scan_enable_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $root
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    incr level
  }
}
