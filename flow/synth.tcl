# Synthesis

yosys -import
set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
file mkdir $out_dir/reports

# Read cells and macros as black boxes
read_liberty -lib -overwrite $cell_lib(slow)
foreach master $kit_srams {
  read_liberty -lib -overwrite $sram_dir/lib/${master}_$sram_corner(slow).lib
}

# Read the RTL
set slang_args [list --top $top --ignore-assertions]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the clock cells and macros that the RTL instantiates, and count them
foreach cell [concat $clock_cells $sram_masters $black_boxes] {
  setattr -set keep 1 t:$cell
}
yosys proc
flatten
foreach cell $clock_cells {
  set instantiated($cell) [llength [tee -q -s result.string select -list t:$cell]]
}

# Elaborate and map generic logic
synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name every flop after the register bit it holds
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}

# Map flops
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# Map logic for delay at the core clock period
setundef -zero
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"

# ABC times the logic between registers alone, with no clock-to-output, setup or routed wires, and trades depth for
# area on every path that it finds shorter than its target, so a level may give it a tighter target (abc_delay_ps)
if {![info exists abc_delay_ps]} {
  set abc_delay_ps $clock_period_ps
}
puts "synth: ABC delay target $abc_delay_ps ps"
abc -D $abc_delay_ps -script $abc_script -liberty $cell_lib(slow) -constr $constraint_file {*}$dont_use_args

# Clean up for the netlist
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

# Fail if mapping lost a clock cell of the RTL
foreach cell $clock_cells {
  set mapped [llength [tee -q -s result.string select -list t:$cell]]
  if {$mapped != $instantiated($cell)} {
    error "the RTL instantiates $instantiated($cell) $cell, the netlist holds $mapped"
  }
  puts "$cell: $mapped kept"
}

# Report cells and area with and without buffers
set stat_libs [list -liberty $cell_lib(slow)]
foreach master $sram_masters {
  lappend stat_libs -liberty $macro_lib($master,slow)
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
tee -q -o $out_dir/reports/synth_stat_no_buffers.txt stat {*}$stat_libs t:* t:sg13g2_buf_* %d
set all_cells [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle "cells $all_cells"
puts $handle "buffers $buffers"
puts $handle "cells_without_buffers [expr {$all_cells - $buffers}]"
close $handle
puts "cells $all_cells, buffers $buffers"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
