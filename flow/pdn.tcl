# Power grid

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/3_floorplan.odb
read_libraries

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Keep the clock cells of the RTL from here on; global_connect skips cells marked so
protect_clock_cells
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid
source $flow_dir/$level/grid.tcl
pdngen

# Check that each supply net reaches every cell
foreach net $supply_nets {
  check_power_grid -net $net -error_file $level_dir/reports/grid_$net.rpt
}

write_db $level_dir/4_pdn.odb
