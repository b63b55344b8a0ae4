# Reset and port budget timing across both levels

set script [file normalize [info script]]
source [file join [file dirname $script] flat_design.tcl]
source [file join [file dirname $script] reset_groups.tcl]
set out_dir $build/scripts/reset_timing
set corners {slow fast}

proc fail {message} {
  puts "reset timing: FAIL, $message"
  exit 1
}

# Reset of each recovery path, from its launching register. The synchronizers' own stages take the chip reset rst_n
# straight from the port, so they are grouped by endpoint instead.
set reset_sources {
  {^u_clocking\.u_sync_core\.stage2/Q$} rst_core_n
  {^u_clocking\.u_sync_bus\.stage2/Q$} rst_bus_n
  {^u_ch\d/u_clocking\.u_reset_toggle\.stage2/Q$} rst_ch_tog_n
  {^u_ch\d/u_clocking\.ch_run/Q(_N)?$} rst_ch_n
  {^u_ch\d/u_clocking\.dp_run/Q(_N)?$} rst_dp_n
  {^u_ch\d/u_clocking\.buf_release/Q(_N)?$} rst_buf_n
}
set synchronizer_stages {^(u_ch\d/)?u_clocking\.(u_sync_core|u_sync_bus|u_reset_toggle)\.stage[12]/RESET_B$}

proc level_of {name} {
  return [expr {[string match u_ch*/* $name] ? "partitions" : "top"}]
}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# Port budgets as the loaded constraints state them, grouped by direction, clock and delay, with their worst slacks
proc port_budgets {level} {
  global out_dir corners
  set written $out_dir/${level}_func.sdc
  write_sdc $written
  set handle [open $written]
  set budgets {}
  while {[gets $handle line] >= 0} {
    if {![string match set_*put_delay* $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} $line -> \
      direction delay clock options ports]} {
      close $handle
      fail "unparsed line in $written: $line"
    }
    set side [expr {[string match *-min* $options] ? "min" : [string match *-max* $options] ? "max" : "both"}]
    foreach port $ports {
      foreach one [expr {$side eq "both" ? {min max} : $side}] {
        dict set budgets $port [list $direction $clock] $one [format "%.3f" $delay]
      }
    }
  }
  close $handle
  set groups {}
  dict for {port clocks} $budgets {
    dict for {key delays} $clocks {
      if {![dict exists $delays max] || ![dict exists $delays min]} {
        fail "$port has no min and max delay on [lindex $key 1] in $written"
      }
      dict lappend groups [concat $key [dict get $delays max] [dict get $delays min]] $port
    }
  }
  dict for {key ports} $groups {
    lassign $key direction clock max min
    set names [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {}}]]
    set objects [get_ports -quiet $ports]
    if {[llength $objects] != [llength $ports]} {
      fail "[llength $ports] ports in $written, but [llength $objects] found in the design"
    }
    set slacks {}
    foreach {side check} {max setup min hold} {
      foreach corner $corners {
        set ends [find_timing_paths -path_delay $side -scenes $corner \
          {*}[expr {$direction eq "input" ? [list -from $objects] : [list -to $objects]}] -group_path_count 1]
        set worst none
        foreach path_end $ends {
          set slack [$path_end slack]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
            set worst_pin [$path_end pin]
          }
        }
        if {$worst eq "none"} {
          lappend slacks none
        } else {
          lappend slacks [ns $worst]
          report_checks -path_delay $side -scenes $corner -to $worst_pin \
            {*}[expr {$direction eq "input" ? [list -from $objects] : {}}] -format full_clock -digits 3 \
            >> $out_dir/${level}_ports.rpt
        }
      }
    }
    puts "reset timing: result [list port $level $direction $clock $max $min $names [llength $ports] {*}$slacks]"
  }
}

# The flat design of both levels, loaded by flat_timing.tcl in func mode
if {[info exists ::env(RESET_SESSION)] && $::env(RESET_SESSION) eq "flat"} {
  file delete $out_dir/top_ports.rpt $out_dir/resets.rpt

  # Find every asynchronous reset pin, and those tied off
  set reset_pins [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name==RESET_B"]
  set tied {}
  foreach pin $reset_pins {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $drivers] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      lappend tied [get_full_name $pin]
    }
  }
  puts "reset timing: [llength $reset_pins] asynchronous reset pins, [llength $tied] of them tied off"

  # Sort every recovery and removal path by reset and level
  foreach corner $corners {
    foreach {side check} {max recovery min removal} {
      set start [clock seconds]
      set checked {}
      set groups {}
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -to $reset_pins \
        -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        if {[$path_end check_role] ne $check} {
          fail "$pin has a [$path_end check_role] check where $check was expected"
        }
        set source [get_full_name [get_property $path_end startpoint]]
        set reset ""
        if {[regexp $synchronizer_stages $pin]} {
          set reset rst_n
        } else {
          foreach {pattern name} $reset_sources {
            if {[regexp $pattern $source]} {
              set reset $name
            }
          }
        }
        if {$reset eq ""} {
          fail "$pin is released from $source, which is none of the known resets"
        }
        set key [list $reset [level_of $pin]]
        set slack [$path_end slack]
        dict incr checked $pin
        dict lappend groups $key [list $slack $pin]

        # Keep the core reset's release at the partition flop that it reaches last
        if {$check eq "recovery" && $key eq {rst_core_n partitions}} {
          set arrival [$path_end data_arrival_time]
          if {![info exists latest] || $arrival > [lindex $latest 1]} {
            set first [lindex [get_property $path_end points] 0]
            if {[get_full_name [get_property $first pin]] ne $source} {
              fail "the path to $pin does not begin at its startpoint $source"
            }
            set leaves [expr {[get_property $first arrival] * 1e-9}]
            set latest [list $pin $arrival $leaves [$path_end target_clk_delay] [$path_end margin] \
              [$path_end data_required_time] $slack]
          }
        }
      }

      # Report each group's worst path and count, and the pins that no check reaches
      foreach key [lsort [dict keys $groups]] {
        set members [lsort -real -index 0 [dict get $groups $key]]
        lassign [lindex $members 0] slack pin
        puts "reset timing: result [list reset {*}$key $corner $check [llength $members] [ns $slack] $pin]"
        set handle [open $out_dir/resets.rpt a]
        puts $handle "# [lindex $key 0], [lindex $key 1], $check, $corner corner"
        close $handle
        report_checks -path_delay $side -scenes $corner -to [get_pins $pin] -format full_clock -digits 3 \
          >> $out_dir/resets.rpt
      }
      set cut {}
      set unchecked {}
      foreach pin $reset_pins {
        set name [get_full_name $pin]
        if {[dict exists $checked $name] || $name in $tied} {
          continue
        }
        # The chip reset into a synchronizer has no removal check, since the constraints cut its hold path
        if {$check eq "removal" && [regexp $synchronizer_stages $name]} {
          lappend cut $name
        } else {
          lappend unchecked $name
        }
      }
      puts "reset timing: result [list pins $corner $check [dict size $checked] [llength $tied] [llength $cut] \
        [llength $unchecked] [llength $reset_pins] [lrange $unchecked 0 9]]"
      puts "reset timing: $check at the $corner corner sorted in [expr {[clock seconds] - $start}] s"

      # Report the core reset's release
      if {$check eq "recovery"} {
        if {![info exists latest]} {
          fail "rst_core_n reaches no partition flop at the $corner corner"
        }
        lassign $latest pin arrival leaves capture recovery required slack
        puts "reset timing: result [list release $corner $pin [ns $leaves] [ns $arrival] [ns [expr {$arrival - $leaves}]] \
          [ns $capture] [ns $recovery] [ns $required] [ns $slack]]"
        unset latest
      }
    }
  }

  # Time the top's port budgets
  port_budgets top
  exit 0
}

# The partition alone, under its own constraints, for its boundary budgets
if {[info exists ::env(RESET_SESSION)] && $::env(RESET_SESSION) eq "partition"} {
  lassign $::env(PARTITION_FILES) netlist spef
  file delete $out_dir/partition_ports.rpt
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach sram $srams {
      read_liberty -corner $corner $sram_lib/${sram}_$sram_corner($corner).lib
    }
  }
  read_verilog $netlist
  link_design $partition
  foreach corner $corners {
    if {[dict get $spef $corner] eq ""} {
      fail "$partition has no parasitics at the $corner corner"
    }
    read_spef -corner $corner [dict get $spef $corner]
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc constraints/$partition.sdc
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  puts "reset timing: $partition loaded alone with its own constraints, func mode"
  port_budgets partition
  exit 0
}

# Take the stages from STAGE and PARTITION_STAGE, 10_final by default
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "10_final"}]
set partition_stage [expr {[info exists ::env(PARTITION_STAGE)] ? $::env(PARTITION_STAGE) : $stage}]
if {$stage in $pre_tree_stages || $partition_stage in $pre_tree_stages} {
  fail "recovery and removal need both clock trees, and $top is at $stage, $partition at $partition_stage"
}
file mkdir $out_dir $build/scripts/flat_timing
puts "reset timing: $top at $stage, $partition at $partition_stage, func mode, build $build"
foreach {level level_stage} [list $top $stage $partition $partition_stage] {
  lassign [prepare_level $level $level_stage $out_dir "reset timing"] netlist($level) spef($level) source($level)
  if {$source($level) ne "extracted"} {
    fail "$level has no extracted parasitics ($source($level))"
  }
}

# Start one session at a time, show its progress and keep its result lines
proc run_report {session script settings} {
  global threads time_limit
  foreach {variable value} [concat [list RESET_SESSION $session] $settings] {
    set ::env($variable) $value
  }
  set start [clock seconds]
  puts "reset timing: $session session started"
  set results {}
  set pipe [open "|timeout $time_limit sta -no_splash -threads $threads -exit $script 2>@1"]
  while {[gets $pipe line] >= 0} {
    if {[regexp {^reset timing: result (.*)$} $line -> fields]} {
      lappend results $fields
    } elseif {[regexp {^(reset|flat) timing:|^Error} $line]} {
      puts $line
    }
  }
  if {[catch {close $pipe} message]} {
    fail "the $session session stopped: $message"
  }
  puts "reset timing: $session session done in [expr {[clock seconds] - $start}] s"
  return $results
}

set results [run_report flat [file join [file dirname $script] flat_timing.tcl] [list FLAT_MODE func \
  FLAT_CLOCKS propagated FLAT_NETLISTS [list $netlist($top) $netlist($partition)] \
  FLAT_SPEF [list $spef($top) $spef($partition)] FLAT_REPORT $script]]
set results [concat $results [run_report partition $script [list PARTITION_FILES [list $netlist($partition) \
  $spef($partition)]]]]
set failed 0

# Recovery and removal by reset and level
puts ""
puts [format "%-12s %-10s %-5s %-8s %5s %9s  %s" reset level corner check pins slack endpoint]
set expected {
  rst_core_n top rst_core_n partitions rst_bus_n top rst_ch_tog_n partitions rst_ch_n partitions
  rst_dp_n partitions rst_buf_n partitions rst_n top rst_n partitions
}
foreach {reset level} $expected {
  foreach corner $corners {
    foreach check {recovery removal} {
      set row [reset_row $results $reset $level $corner $check]
      if {$row eq "" && $reset eq "rst_n" && $check eq "removal"} {
        puts [format "%-12s %-10s %-5s %-8s %5s %9s  %s" $reset $level $corner $check - cut "hold cut from rst_n"]
        continue
      }
      if {$row eq "" && $reset eq "rst_ch_n" && [counted_with_toggle $results $level $corner $check]} {
        puts [format "%-12s %-10s %-5s %-8s %5s %9s  %s" $reset $level $corner $check - "-" "with rst_ch_tog_n"]
        continue
      }
      if {$row eq ""} {
        puts [format "%-12s %-10s %-5s %-8s %5s %9s" $reset $level $corner $check - missing]
        incr failed
        continue
      }
      lassign $row - - - - - count slack pin
      if {$slack < 0} {
        incr failed
      }
      puts [format "%-12s %-10s %-5s %-8s %5d %9s  %s" $reset $level $corner $check $count $slack $pin]
    }
  }
}
set unknown [lsearch -all -inline -not -regexp [lsearch -all -inline -index 0 $results reset] \
  "^reset ([join [lsort -unique [lmap {reset level} $expected {set reset}]] |]) (top|partitions) "]
foreach row $unknown {
  puts "reset timing: unexpected group $row"
  incr failed
}

# Every reset pin is timed, tied off or cut
puts ""
foreach corner $corners {
  foreach check {recovery removal} {
    set row [lsearch -inline -index 2 [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $results pins] \
      $corner] $check]
    if {$row eq ""} {
      puts "reset timing: no pin count for $check at the $corner corner"
      incr failed
      continue
    }
    lassign $row - - - checked tied cut unchecked total examples
    puts "reset timing: $check, $corner corner: $checked of $total reset pins timed, $tied tied off, $cut cut,\
      $unchecked untimed"
    if {$unchecked > 0 || $checked + $tied + $cut != $total} {
      puts "reset timing: untimed, for example [join $examples {, }]"
      incr failed
    }
  }
}

# Core reset release at the farthest partition flop
puts ""
puts [format "%-5s %8s %8s %8s %8s %9s %9s %8s  %s" corner leaves arrives path capture recovery required slack \
  "farthest partition flop of rst_core_n"]
foreach corner $corners {
  set row [lsearch -inline -index 1 [lsearch -all -inline -index 0 $results release] $corner]
  if {$row eq ""} {
    puts [format "%-5s %8s" $corner missing]
    incr failed
    continue
  }
  lassign $row - - pin leaves arrival path capture recovery required slack
  if {$slack < 0} {
    incr failed
  }
  puts [format "%-5s %8s %8s %8s %8s %9s %9s %8s  %s" $corner $leaves $arrival $path $capture $recovery $required \
    $slack $pin]
}

# Port budgets of both levels
puts ""
puts [format "%-10s %-6s %-8s %6s %6s %5s %8s %8s %8s %8s  %s" level port clock max min ports "setup s" "setup f" \
  "hold s" "hold f" names]
foreach level {top partition} {
  set rows [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $results port] $level]
  if {[llength $rows] == 0} {
    puts [format "%-10s %s" $level "no port budget found"]
    incr failed
  }
  foreach row $rows {
    lassign $row - - direction clock max min names count setup_slow setup_fast hold_slow hold_fast
    foreach slack [list $setup_slow $setup_fast $hold_slow $hold_fast] {
      if {$slack eq "none" || $slack < 0} {
        incr failed
      }
    }
    puts [format "%-10s %-6s %-8s %6s %6s %5d %8s %8s %8s %8s  %s" $level $direction $clock $max $min $count \
      $setup_slow $setup_fast $hold_slow $hold_fast [join $names " "]]
  }
}
puts ""
puts "reset timing: worst paths in $out_dir (resets.rpt, top_ports.rpt, partition_ports.rpt)"
if {$failed > 0} {
  fail "$failed slacks below zero, figures missing or pins untimed ($top $stage, $partition $partition_stage)"
}
puts "reset timing: PASS ($top $stage, $partition $partition_stage)"
exit 0
