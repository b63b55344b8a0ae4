# Global placement

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/4_pdn.odb
read_libraries
load_timing

# Refuse a floorplan or constraints that sign-off would fail
check_macros
check_supply_pins
check_supply_grid

# Stitch the scan chains along a first, rough placement
global_placement -skip_nesterov_place
source $flow_dir/scan_chains.tcl

# Read the constraints again, since the lockup latches that they name exist only now
read_constraints $::env(SDC_FILE)
check_constraints $level_dir/reports/unconstrained.rpt
check_crossings $level_dir/reports/crossings.rpt

# Release the clock cells while repair buffers their select and enable nets, which fails on a protected load;
# the cells themselves must come out unchanged
set clock_cells_before [clock_cell_masters]
protect_clock_cells 0

# Buffer every port, so that no port meets logic directly
buffer_ports

# Place
global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# Repair slew, capacitance, fanout and long wires, with margins for the routed wires (an SRAM output pin met its
# limit here and missed it after routing)
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
report_stage_timing global_place_unrepaired

# Repair setup with a margin for the clock tree
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Protect the clock cells again, then connect the new cells' supplies
restore_clock_cells $clock_cells_before
global_connect
check_supply_pins

report_stage_design global_place
report_stage_timing global_place
write_db $level_dir/5_global_place.odb
