# Netlist and estimated parasitics of a database

set database $::env(DATABASE)
set netlist $::env(NETLIST)
set spef [expr {[info exists ::env(ESTIMATED_SPEF)] ? $::env(ESTIMATED_SPEF) : ""}]
if {![file exists $database]} {
  puts "write_netlist: FAIL, database $database is missing"
  exit 1
}
if {[info exists ::env(NUM_THREADS)]} {
  set_thread_count $::env(NUM_THREADS)
}

puts "write_netlist: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the netlist without supplies and without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "write_netlist: [$block getName] written to $netlist"

# Estimate wire parasitics only where every cell has a place
if {$spef eq ""} {
  exit 0
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "write_netlist: $unplaced instances are not placed, so no parasitics are estimated"
  file delete -force $spef
  exit 0
}

# Load one corner's cells and the platform's wire model
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $masters] {
  set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  if {[file exists $view]} {
    read_liberty $view
  } elseif {[info exists ::env(BLOCK_LIBERTY_$master)]} {
    read_liberty $::env(BLOCK_LIBERTY_$master)
  } else {
    puts "write_netlist: FAIL, no Liberty view for $master"
    exit 1
  }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $spef
puts "write_netlist: parasitics estimated from placement, written to $spef"
