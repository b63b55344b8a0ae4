# Partition views

source [file join [file dirname [info script]] common.tcl]

# Time one corner a session, so that each view keeps its own corner's delays
set corners [list $::env(VIEW_CORNER)]
read_db $level_dir/$::env(VIEW_SOURCE)
read_libraries

# Read the constraints without their port drivers, which the model would otherwise count into every arc
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command ${command}_kept
  proc $command {args} {}
}
load_timing
foreach command {::set_driving_cell ::sta::set_driving_cell} {
  rename $command {}
  rename ${command}_kept $command
}
estimate_parasitics -placement

set view_dir $level_dir/views
file mkdir $view_dir
set view_lib $view_dir/${top}_$::env(VIEW_CORNER).lib
write_timing_model -library_name ${top}_$::env(VIEW_CORNER) -cell_name $top $view_lib

# Drop the clock insertion from a view written before the clock tree, because the unbuffered clock nets give
# tens of ns, which the top would add to every arc
if {$::env(VIEW_CLOCKS) eq "ideal"} {
  set handle [open $view_lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [string trim $line] ne "timing() \{"} {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {![string match *clock_tree_path* [join $group]]} {
        set kept [concat $kept $group]
      }
      set group {}
    }
  }
  set handle [open $view_lib w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
puts "views: $view_dir/${top}_$::env(VIEW_CORNER).lib, $view_dir/$top.lef"
