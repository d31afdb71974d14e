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

# Setup repair rebuffers a net with inverter pairs, which the scan checks refuse on the scan enable, so the nets of the
# scan enable's buffer tree are kept from it. Hold repair may still add delay buffers there.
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
