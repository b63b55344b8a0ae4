# Top ECO

source [file join [file dirname [info script]] .. eco.tcl]

# The packet inputs are budgeted from the mean clk_core arrival at the block's registers. Timed on the partitions'
# views, that mean leaves out the partitions' own registers, which come later, so the flat block's reference is later
# than this session's (release-1.6: 5.409 ns at u_ch2 against 5.189 ns, and pkt_valid to u_packet_rx.imm_high[2] at
# +0.219 ns here and -0.001 ns flat). Drivers on the packet inputs' paths are sized until each path has this much.
set port_setup_margin 0.30
set port_patterns {pkt_data* pkt_valid}

proc port_paths {} {
  global port_setup_margin port_patterns
  return [find_timing_paths -from [get_ports $port_patterns] -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $port_setup_margin]
}

# Worst slack of the packet inputs in seconds, as the shared rounds report theirs
proc port_slack {} {
  global port_patterns
  set worst [lindex [find_timing_paths -from [get_ports $port_patterns] -path_delay max -corner slow] 0]
  return [expr {[get_property $worst slack] * 1e-9}]
}

# Size only on the kept round, which the last round left loaded
if {$round != $kept} {
  error "eco: round $kept was kept but round $round is loaded, so the packet inputs cannot be sized"
}
set before_ports [port_slack]
progress "packet inputs: setup [ns $before_ports] ns on this extraction, [llength [port_paths]] paths below\
  [format %.2f $port_setup_margin] ns"
if {[llength [port_paths]] > 0} {
  set placed [placement]
  set signatures [connection_signatures]
  set clock_cells [clock_cell_masters]
  global_route -start_incremental

  # Size each combinational driver on a short path one step up, three passes at most
  set resized {}
  for {set pass 0} {$pass < 3 && [llength [port_paths]] > 0} {incr pass} {
    set drivers [dict create]
    foreach path_end [port_paths] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
          continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
          continue
        }
        dict set drivers [$inst getName] [list $inst [get_property $pin lib_pin_name]]
      }
    }
    set count 0
    dict for {name entry} $drivers {
      lassign $entry inst pin_name
      set stronger [stronger_cells $inst $pin_name]
      if {[llength $stronger] == 0} {
        continue
      }
      replace_cell $name [lindex $stronger 0]
      lappend resized $name
      incr count
    }
    progress "packet inputs: pass [expr {$pass + 1}] sized $count drivers, setup [ns [port_slack]] ns"
    if {$count == 0} {
      break
    }
  }

  # Route, extract and judge as a round
  legalize $placed [lsort -unique $resized]
  global_connect
  restore_clock_cells $clock_cells
  incr round
  if {[catch {route_changes $signatures $round} routed]} {
    error "eco: the packet inputs' sizing did not route: $routed"
  }
  write_db $level_dir/eco_round$round.odb
  extract_corners $level_dir/eco_round$round.odb round$round
  report_stage_design eco_round$round
  report_stage_timing eco_round$round extracted
  set outcome [measure]
  set after_ports [port_slack]
  progress "packet inputs: [state_line $outcome], packet inputs [ns $before_ports] -> [ns $after_ports] ns"
  if {![no_worse $outcome $result] || [dict get $routed markers] > 0 || [dict get $routed antenna_nets] > 0} {
    progress "packet inputs: the sizing is dropped, since it left [state_line $outcome] against [state_line $result]"
    file delete $level_dir/eco_round$round.odb {*}[glob -nocomplain $level_dir/eco_round${round}_*.spef]
  } else {
    if {$after_ports < $port_setup_margin * 1e-9} {
      progress "packet inputs: [ns $after_ports] ns is still below [format %.2f $port_setup_margin] ns, so flat\
        timing judges them"
    }

    # Keep the sized database and its reports
    foreach report {design.txt metrics.txt worst_paths.txt setup_path.txt hold_path.txt} {
      file copy -force $level_dir/reports/eco_round${round}_$report $level_dir/reports/eco_$report
    }
    set handle [open $level_dir/reports/eco_summary.txt a]
    puts $handle "packet inputs: [llength [lsort -unique $resized]] drivers sized, setup [ns $before_ports] ->\
      [ns $after_ports] ns, [state_line $outcome]"
    close $handle
    file rename -force $level_dir/eco_round$round.odb $level_dir/9_eco.odb
  }
  progress "packet inputs done"
}
