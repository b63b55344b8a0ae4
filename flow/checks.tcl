# Stage checks

proc read_constraints {file} {
  # Turn every name that matches nothing into an error
  set ::sdc_misses {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::sdc_misses $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $file} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "reading $file failed: $message"
  }
  if {[llength $::sdc_misses] > 0} {
    error "[llength $::sdc_misses] names in $file match nothing"
  }
}

proc check_constraints {report} {
  # unconstrained endpoints and registers without a clock
  set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]

  # Accept a pin whose setup check only a set_max_delay bounds (a block's reset pin in its Liberty view), because this
  # OpenSTA counts it as unconstrained where newer releases do not
  set bounded {}
  set kept {}
  foreach problem $problems {
    set pins {}
    foreach name [lrange $problem 1 end] {
      set pin [get_pins -quiet $name]
      set path_ends [expr {$pin eq "" ? {} : [find_timing_paths -to $pin -path_delay max]}]
      if {[llength $path_ends] > 0 && [[lindex $path_ends 0] is_path_delay]} {
        lappend bounded $name
      } else {
        lappend pins $name
      }
    }
    if {[llength $pins] > 0} {
      lappend kept [concat [list [lindex $problem 0]] $pins]
    }
  }

  set handle [open $report w]
  foreach problem $kept {
    puts $handle [lindex $problem 0]
    foreach name [lrange $problem 1 end] {
      puts $handle "  $name"
    }
  }
  foreach name $bounded {
    puts $handle "bounded by set_max_delay only: $name"
  }
  close $handle
  if {[llength $kept] > 0} {
    error "constraints leave endpoints or registers unconstrained, see $report"
  }
  puts "constraints: every endpoint constrained ([llength $bounded] by set_max_delay only)"
}

proc check_crossings {report} {
  # Fail on a path between two clocks that no exception bounds, because every clock is asynchronous to the others
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set timed {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} {
        continue
      }
      foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_path_delay]} {
          lappend timed "$from to $to at [get_full_name [$path_end pin]]"
        }
      }
    }
  }
  set handle [open $report w]
  puts $handle [join $timed "\n"]
  close $handle
  if {[llength $timed] > 0} {
    error "[llength $timed] paths between asynchronous clocks are timed as synchronous, see $report"
  }
  puts "constraints: every path between [llength $clocks] clocks is bounded or excluded"
}

proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins are not on a supply net: [lrange $loose 0 9]"
  }
  puts "supply: every supply pin on its net"
}

proc check_supply_grid {} {
  # Cells off the rows read as unconnected, so run this only on a legal placement or before placement
  foreach net $::supply_nets {
    if {![check_power_grid -net $net]} {
      error "supply net $net does not reach every cell"
    }
  }
  puts "supply: grid reaches every cell"
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $faults] > 0} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

