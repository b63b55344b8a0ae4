# Shared stage setup

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)
file mkdir $level_dir/reports
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl

proc read_views {} {
  global tech_lef cell_lef macro_masters macro_lef
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $macro_lef($master)
  }
}

proc read_libraries {} {
  global corners cell_lib macro_masters macro_lib
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $macro_masters {
      read_liberty -corner $corner $macro_lib($master,$corner)
    }
  }
}

proc make_routing_tracks {} {
  # Use the cells' own pitches on the lower layers, because the platform's tracks miss the cell pins
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc macro_instances {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc load_timing {} {
  global platform_dir min_routing_layer max_routing_layer ocv_derate
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
  read_constraints $::env(SDC_FILE)

  # Take wire and via resistance and capacitance from the platform
  set ::env(MIN_ROUTING_LAYER) $min_routing_layer
  set ::env(MAX_ROUTING_LAYER) $max_routing_layer
  source $platform_dir/setRC.tcl
}

proc clock_cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc protect_clock_cells {{protect 1}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::clock_cells [[$inst getMaster] getName]] >= 0} {
      $inst setDoNotTouch $protect
    }
  }
}

proc restore_clock_cells {masters} {
  # Protect the clock cells again and fail if repair changed one
  set block [ord::get_db_block]
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "clock cell $name ($master) was changed"
    }
    $inst setDoNotTouch 1
  }
  puts "clock cells: [dict size $masters] kept"
}
