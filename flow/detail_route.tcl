# Detailed route

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/8_global_route.odb
read_libraries
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# Route on the global route's guides, within the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set drc_report $level_dir/reports/detail_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the routed wires still break, once
if {[check_antennas -report_file $level_dir/reports/detail_route_antennas.rpt] > 0} {
  repair_antennas [lindex $antenna_cell 0] -ratio_margin 10
  global_connect
  detailed_route {*}$route_args
}
set antenna_nets [check_antennas -report_file $level_dir/reports/detail_route_antennas.rpt]

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $level_dir/reports/detail_route_markers.txt w]
puts $handle "drc_markers $markers"
puts $handle "antenna_nets $antenna_nets"
close $handle
puts "detailed route: $markers markers, $antenna_nets nets over the antenna ratio"

report_stage_design detail_route
report_stage_timing detail_route global_routing
write_db $level_dir/9_detail_route.odb
