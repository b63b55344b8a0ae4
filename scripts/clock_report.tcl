# Clock insertion and skew across both levels

set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]
set out_dir $build/scripts/clock_report
set corners {slow fast}
set modes {func shift}

# Limits of the specification: insertion and skew in ns, none where no limit is given
set limits {
  func {clk_core {6.0 0.7} clk_ch0 {4.6 0.5} clk_ch1 {4.6 0.5} clk_ch2 {4.6 0.5} clk_ch3 {4.6 0.5} clk_bus {2.7 0.5}}
  shift {clk_scan {none 0.5}}
}

# A net that drives more register clock pins than this has no tree below it
set untreed_fanout 64

proc fail {message} {
  puts "clock report: FAIL, $message"
  exit 1
}

# Each mode and corner runs in a session of its own, which this script starts
if {![info exists ::env(CLOCK_MODE)]} {
  # Take the stages from STAGE and PARTITION_STAGE, 10_final by default
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
  set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : $stage}]
  file mkdir $out_dir
  puts "clock report: $top at $stage, $partition at $partition_stage"
  foreach {level level_stage} [list $top $stage $partition $partition_stage] {
    lassign [prepare_level $level $level_stage $out_dir "clock report"] netlist($level) spef($level) source($level)
  }

  # Measure each mode at each corner
  set results {}
  foreach mode $modes {
    foreach corner $corners {
      puts "clock report: $mode mode, $corner corner, session started"
      set start [clock seconds]
      set settings [list CLOCK_MODE $mode CLOCK_CORNER $corner FLAT_NETLISTS [list $netlist($top) $netlist($partition)] \
        FLAT_SPEF [list $spef($top) $spef($partition)]]
      set found [run_session $script $settings "clock report"]
      set untreed [lsearch -all -inline -index 0 $found untreed]
      if {[llength $untreed] > 0} {
        foreach row $untreed {
          lassign $row - level net pins
          puts "clock report: $level has no clock tree: net $net drives $pins register clock pins"
        }
        fail "no clock tree is built ($top $stage, $partition $partition_stage), so insertion and skew cannot be measured"
      }
      set results [concat $results $found]
      puts "clock report: $mode mode, $corner corner done in [expr {[clock seconds] - $start}] s"
    }
  }

  # Judge each clock against its limits, at both corners
  puts ""
  puts [format "%-6s %-5s %-9s %6s %10s %10s %10s %7s   %-22s %s" mode corner clock flops earliest latest skew limits macros "per level (first..last)"]
  set failed 0
  dict for {mode clocks} $limits {
    dict for {clock limit} $clocks {
      lassign $limit insertion_limit skew_limit
      foreach corner $corners {
        set row [lsearch -inline -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $results $mode] $corner] $clock]
        if {$row eq ""} {
          puts [format "%-6s %-5s %-9s %6s" $mode $corner $clock missing]
          incr failed
          continue
        }
        lassign $row - - - flops earliest latest macros levels
        set skew [format "%.3f" [expr {$latest - $earliest}]]
        set verdict ok
        if {$insertion_limit ne "none" && $latest > $insertion_limit} {
          set verdict "insertion over $insertion_limit"
          incr failed
        }
        if {$skew > $skew_limit} {
          set verdict [expr {$verdict eq "ok" ? "skew over $skew_limit" : "$verdict, skew over $skew_limit"}]
          incr failed
        }
        puts [format "%-6s %-5s %-9s %6d %10s %10s %10s %7s   %-22s %s" $mode $corner $clock $flops $earliest $latest $skew \
          $insertion_limit/$skew_limit $macros $levels]
        if {$verdict ne "ok"} {
          puts "       $verdict"
        }
      }
    }
  }
  puts ""
  puts "clock report: parasitics $top: $source($top); $partition: $source($partition)"
  if {$failed > 0} {
    fail "$failed limits missed or figures missing ($top $stage, $partition $partition_stage)"
  }
  puts "clock report: PASS ($top $stage, $partition $partition_stage)"
  exit 0
}

# One mode and corner
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
load_flat_design [list $corner] {*}$::env(FLAT_NETLISTS) {*}$::env(FLAT_SPEF)
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/$top.sdc

# A test case may add constraints after the top's own (tests/cases)
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  if {![file exists $::env(EXTRA_SDC)]} {
    fail "the extra constraints $::env(EXTRA_SDC) do not exist"
  }
  puts "clock report: $mode, extra constraints from $::env(EXTRA_SDC)"
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# Sort the clock pins of registers and macros; integrated clock gates are part of the tree, not sinks
set sinks {}
set macro_pins {}
set pins_on_net {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *lgcp* $cell]} {
    continue
  }
  if {[string match RM_* $cell]} {
    lappend macro_pins $pin
    continue
  }
  lappend sinks $pin
  set net [get_full_name [get_nets -of_objects $pin]]
  dict incr pins_on_net $net
}

# Refuse to measure an untreed clock, whose root net still drives its registers directly
set untreed 0
dict for {net count} $pins_on_net {
  if {$count > $untreed_fanout} {
    set level [expr {[regexp {^(u_ch\d)/} $net -> instance] ? "$partition ($instance)" : $top}]
    puts "clock report: result [list untreed $level $net $count]"
    incr untreed
  }
}
if {$untreed > 0} {
  exit 0
}

# Take the late rise arrival at every sink, with the constraints' derates, from the clock's source port. Skew is the
# spread of these late arrivals across both levels.
proc level_of {pin} {
  return [expr {[regexp {^(u_ch\d)/} [get_full_name $pin] -> instance] ? $instance : "top"}]
}
set report $out_dir/${mode}_$corner.txt
set handle [open $report w]
puts $handle "# late rise arrival in ns at each register clock pin, $mode mode, $corner corner"
foreach pin $sinks {
  set names [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $names] != 1} {
    close $handle
    fail "[get_full_name $pin] is reached by [llength $names] clocks ([join $names {, }]) in $mode mode"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    close $handle
    fail "no arrival at [get_full_name $pin]"
  }
  set clock [lindex $names 0]
  set level [level_of $pin]
  dict lappend arrivals $clock $arrival
  dict lappend by_level $clock,$level $arrival
  puts $handle [format "%-8s %-9s %8.3f  %s" $clock $level $arrival [get_full_name $pin]]
}
foreach pin $macro_pins {
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend macro_arrivals [get_name $clock] $arrival
    puts $handle [format "%-8s %-9s %8.3f  %s (macro)" [get_name $clock] [level_of $pin] $arrival [get_full_name $pin]]
  }
}
close $handle

dict for {clock values} $arrivals {
  set levels {}
  foreach level {top u_ch0 u_ch1 u_ch2 u_ch3} {
    if {[dict exists $by_level $clock,$level]} {
      set level_values [dict get $by_level $clock,$level]
      lappend levels [format "%s %.3f..%.3f" $level [tcl::mathfunc::min {*}$level_values] [tcl::mathfunc::max {*}$level_values]]
    }
  }
  set macros -
  if {[info exists macro_arrivals] && [dict exists $macro_arrivals $clock]} {
    set macro_values [dict get $macro_arrivals $clock]
    set macros [format "%d at %.3f..%.3f" [llength $macro_values] [tcl::mathfunc::min {*}$macro_values] \
      [tcl::mathfunc::max {*}$macro_values]]
  }
  set fields [list $mode $corner $clock [llength $values] [format "%.3f" [tcl::mathfunc::min {*}$values]] \
    [format "%.3f" [tcl::mathfunc::max {*}$values]] $macros [join $levels ", "]]
  puts "clock report: result $fields"
}
puts "clock report: $mode, $corner corner, [llength $sinks] register and [llength $macro_pins] macro clock pins in $report"
