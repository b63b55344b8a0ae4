# Stage reports

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

proc report_stage_timing {stage {parasitics placement}} {
  # parasitics: placement or global_routing to estimate them, anything else to keep those read
  global level_dir
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
  }
  set setup_wns [sta::worst_slack_scene slow max]
  set setup_tns [sta::total_negative_slack_scene_cmd slow max]
  set hold_wns [sta::worst_slack_scene fast min]
  set hold_tns [sta::total_negative_slack_scene_cmd fast min]
  set setup_failing [llength [find_timing_paths -scenes slow -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_failing [llength [find_timing_paths -scenes fast -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]

  set handle [open $level_dir/reports/${stage}_metrics.txt w]
  puts $handle "setup_wns_ns [ns $setup_wns]"
  puts $handle "setup_tns_ns [ns $setup_tns]"
  puts $handle "setup_failing_endpoints $setup_failing"
  puts $handle "hold_wns_ns [ns $hold_wns]"
  puts $handle "hold_tns_ns [ns $hold_tns]"
  puts $handle "hold_failing_endpoints $hold_failing"
  close $handle
  puts "timing at $stage: setup [ns $setup_wns] ns (TNS [ns $setup_tns]) slow, hold [ns $hold_wns] ns (TNS [ns $hold_tns]) fast"

  # List the worst ten endpoints at the slow corner by depth and cells, for the RTL
  set ends {}
  foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [$path_end slack] $path_end]
  }
  set handle [open $level_dir/reports/${stage}_worst_paths.txt w]
  puts $handle [format "%-9s %-6s %-50s %-50s %s" slack depth startpoint endpoint cells]
  foreach entry [lrange [lsort -real -index 0 $ends] 0 9] {
    lassign $entry slack path_end
    set pins [lreverse [[$path_end path] pins]]

    # Start after the launching clock network
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      if {[get_property [lindex $pins $index] is_register_clock]} {
        set first $index
      }
    }
    set pins [lrange $pins $first end]
    set cells {}
    foreach pin [lrange $pins 2 end-1] {
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
    set start [get_full_name [lindex $pins 0]]
    set end [get_full_name [lindex $pins end]]
    puts $handle [format "%-9s %-6d %-50s %-50s %s" [ns $slack] [llength $cells] $start $end [join $cells " "]]
  }
  close $handle
  report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 3 \
    > $level_dir/reports/${stage}_setup_path.txt
  report_checks -scenes fast -path_delay min -fields {fanout capacitance slew} -digits 3 \
    > $level_dir/reports/${stage}_hold_path.txt
}

proc report_stage_design {stage} {
  global level_dir
  set block [ord::get_db_block]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set buffer_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
      set buffer_area [expr {$buffer_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set handle [open $level_dir/reports/${stage}_design.txt w]
  puts $handle "cells $cells"
  puts $handle "cells_without_buffers [expr {$cells - $buffers}]"
  puts $handle [format "cell_area_um2 %.0f" $cell_area]
  puts $handle [format "cell_area_without_buffers_um2 %.0f" [expr {$cell_area - $buffer_area}]]
  puts $handle [format "macro_area_um2 %.0f" $macro_area]
  puts $handle [format "core_area_um2 %.0f" $core_area]
  puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
  puts [exec cat $level_dir/reports/${stage}_design.txt]
}

proc save_picture {stage} {
  global level_dir flow_dir tech_lef cell_lef macro_masters macro_lef
  set def_file $level_dir/${stage}.def
  write_def $def_file
  set lefs [list $tech_lef $cell_lef]
  foreach master $macro_masters {
    lappend lefs $macro_lef($master)
  }
  set output [exec klayout -zz -r $flow_dir/layout_image.py -rd def_file=$def_file -rd lefs=[join $lefs " "] \
    -rd out_file=$level_dir/$stage.png -rd width=1200 2>@1]
  puts [lsearch -all -inline -not [split $output "\n"] Warning*]
  file delete $def_file
}
