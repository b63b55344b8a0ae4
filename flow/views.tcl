# Partition views

source [file join [file dirname [info script]] common.tcl]

# Time one corner a session, so that each view keeps its own corner's delays
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set source $level_dir/$::env(VIEW_SOURCE)
read_db $source.odb
read_libraries

# Take the corner's extracted parasitics where the source has them
set extracted [file exists ${source}_$corner.spef]
if {$extracted} {
  read_spef ${source}_$corner.spef
  puts "views: parasitics from ${source}_$corner.spef"
}

# Read the constraints without their port drivers, which the model would otherwise count into every arc
set ::sdc_mode views
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
load_timing
if {!$extracted} {
  estimate_parasitics -placement
}
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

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
