# Floorplan

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/2_scan.odb
read_libraries
set block [ord::get_db_block]

# Remove the mapper's buffers; placement repair buffers again from wire lengths
remove_buffers

# Measure cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cell_count $cell_area $macro_area]

# Size the die, then place macros and pins
source $flow_dir/$level/floorplan.tcl

# Keep rows clear of the macros and their halo, and drop slivers that the grid cannot reach
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Write the floorplan summary
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set handle [open $level_dir/reports/floorplan.txt w]
puts $handle [format "die_um %.2f %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $handle [format "core_um %.2f %.2f" [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "cells %d" $cell_count]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle
puts [exec cat $level_dir/reports/floorplan.txt]

write_db $level_dir/3_floorplan.odb
