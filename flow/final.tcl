# Fill, layout and parasitics

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/9_eco.odb
read_libraries
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Report the cells and their area before the fill
report_stage_design final

# Fill the rows with plain fill cells
filler_placement $fill_cells
check_placement -verbose -report_file_name $level_dir/reports/final_check.rpt
global_connect
check_supply_pins

# Write the database, the DEF and the netlist before extraction, which drops the router's patches
set final $level_dir/10_final
write_db $final.tmp.odb
write_def $final.def
set physical {}
foreach master $fill_cells {
  lappend physical $master
}
write_verilog -remove_cells $physical $final.v

# Stream the layout with the cells' and macros' own layouts
set gds_files [list $cell_gds]
foreach master $macro_masters {
  lappend gds_files $macro_gds($master)
}
set lefs [list $tech_lef $cell_lef]
foreach master $macro_masters {
  lappend lefs $macro_lef($master)
}
set output [exec klayout -zz -r $flow_dir/stream.py -rd def_file=$final.def -rd lefs=[join $lefs " "] \
  -rd gds_files=[join $gds_files " "] -rd layer_map=$layer_map -rd top=$top -rd out_file=$final.gds 2>@1]
puts $output

# Extract, and scale the capacitance to each corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef ${final}_typ.spef
set handle [open ${final}_typ.spef]
set spef [read $handle]
close $handle
foreach corner {slow fast} {
  set handle [open ${final}_$corner.spef w]
  puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $capacitance_scale($corner) PF"]
  close $handle
}
unset spef
foreach corner $corners {
  read_spef -corner $corner ${final}_$corner.spef
}

report_stage_timing final extracted
save_picture final
file rename -force $final.tmp.odb $final.odb
