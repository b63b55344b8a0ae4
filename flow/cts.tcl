# Clock tree

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_tree.tcl

read_db $level_dir/6_detail_place.odb
read_libraries
load_timing
set_dont_use $dont_use_cells

# Release the clock cells, which the level's tree moves and buffers around; they must come out unchanged
set clock_cells_before [clock_cell_masters]
protect_clock_cells 0

# Build the level's trees
source $flow_dir/$level/clock.tcl

# Time against the built tree, with the port budgets taken from the mean register arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_unrepaired

# Repair setup, then hold at the fast corner with a margin for extraction
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $level_dir/reports/cts_check.rpt

# Protect the clock cells again, then connect the new cells' supplies
restore_clock_cells $clock_cells_before
global_connect
check_supply_pins

report_clock_groups $level_dir/reports/cts_clocks.txt $clock_groups
report_stage_design cts
report_stage_timing cts
save_picture cts
write_db $level_dir/7_cts.odb
