# Detailed placement

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/5_global_place.odb
read_libraries
load_timing

# Let the legalizer move cells that the floorplan fixed in rows, which repair may have resized
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $level_dir/reports/detail_place_check.rpt
global_connect

# Hold the result to the floorplan and grid again
check_macros
check_supply_pins
check_supply_grid

report_stage_design detail_place
report_stage_timing detail_place
save_picture detail_place
write_db $level_dir/6_detail_place.odb
