# Scan flop replacement

source [file join [file dirname [info script]] common.tcl]

# Load the netlist
read_views
read_libraries
read_verilog $level_dir/1_synth.v
link_design $top

# Replace every flop by its scan twin
scan_replace

# Fail on any flop or latch left without a scan twin
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] sequential cells have no scan twin: [lrange $plain 0 9]"
}
# Rename a register that carries the name of the port it drives. Parasitics name a port's
# nodes PORT:N, which reads as a pin of an instance of the same name.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set inst [$block findInst [string map {[ \\[ ] \\]} [$bterm getName]]]
  if {$inst ne "NULL"} {
    $inst rename "[$inst getName]_reg"
  }
}

set scan_flops [llength [get_cells -quiet -filter "ref_name == sg13g2_sdfrbp_1" *]]
puts "scan flops $scan_flops"

write_db $level_dir/2_scan.odb
