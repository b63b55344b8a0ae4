# Clock tree helpers

# Trim what the delay cells leave with clock buffers, whose delay is about a sixth of theirs
set delay_trim_cell sg13g2_buf_2

proc tree_arguments {} {
  # Liberty's fanout limit of 8 binds the clock nets too, so the leaf clusters hold 8 sinks at most
  global clock_root_buffer clock_buffers cts_cluster_size cts_cluster_diameter cts_buffer_distance
  # The leaf buffers drive eight sinks within one cluster, so they need not be the root's size
  set leaf [expr {[info exists ::cts_leaf_buffer] ? [list -sink_clustering_buffer $::cts_leaf_buffer] : {}}]
  return [list -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$leaf -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets -apply_ndr none \
    -dont_use_dummy_load]
}

proc port_load {port} {
  # The one cell that a clock port drives
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock port $port drives no cell"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_sinks {net} {
  # Instance names of the net's loads, for grouping the sinks once the tree hides them
  return [lmap iterm [net_loads $net] {[$iterm getInst] getName}]
}

proc branch_root {iterm net} {
  # The load pin on a net through whose buffers the net reaches the given pin
  set current $iterm
  while {[$current getNet] ne $net} {
    set driver [[$current getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$iterm getName] is not reached from [$net getName]"
    }
    set current [[$driver getInst] findITerm A]
    if {$current eq "NULL"} {
      error "[$iterm getName] is reached from [$net getName] through [[$driver getInst] getName], not a buffer"
    }
  }
  return $current
}

proc pin_centre {iterm} {
  # Centre in microns of a pin, an instance pin or a port pin
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc move_cell {inst x y} {
  # Put a cell at a point in microns; the legalizer finds it a site
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] \
    [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  move_cell $inst $x $y
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc update_clocks {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc clock_pins {} {
  # Register and macro clock pins by instance name; the tree and repair add none
  global clock_pin_cache
  if {![info exists clock_pin_cache]} {
    set clock_pin_cache [dict create]
    foreach pin [sta::all_registers -clock_pins] {
      dict set clock_pin_cache [[sta::sta_to_db_inst [$pin instance]] getName] $pin
    }
  }
  return $clock_pin_cache
}

proc group_latency {clock corner instances {sample 0}} {
  # Count, earliest, latest and mean latency in ns of a clock at the clock pins of the named instances, taken from
  # every k-th of them where sample caps the count
  set pins [clock_pins]
  set step [expr {$sample > 0 ? max(1, [llength $instances] / $sample) : 1}]
  set values {}
  for {set index 0} {$index < [llength $instances]} {incr index $step} {
    set name [lindex $instances $index]
    if {![dict exists $pins $name]} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [[dict get $pins $name] vertices] 0] rise]
    if {[dict exists $found $clock $corner]} {
      lappend values [expr {[dict get $found $clock $corner] * 1e9}]
    }
  }
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc branch_middle {clock instances args} {
  # Middle of a branch's slow latency range over all its sinks, for matching: skew is set by the range, not the mean
  update_clocks
  lassign [group_latency $clock slow $instances] count earliest latest
  return [expr {($earliest + $latest) / 2.0}]
}

proc sta_pin {iterm} {
  return [get_pins -quiet [$iterm getName]]
}

proc pin_latency {iterm clock corner} {
  # Mean clock arrival in ns at a macro or cell pin
  set pin [sta_pin $iterm]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e9}]
}

proc insert_delay {iterm count prefix cell} {
  # Put a chain of delay cells in front of one load pin
  lassign [pin_centre $iterm] x y
  set pin [sta_pin $iterm]
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set name ${prefix}_$index
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
}

proc match_delay {iterm needed prefix measure {buffers_only 0}} {
  # Delay a load pin by about the given ns, one cell at a time and measured after each, in delay cells while more
  # than one is missing and in clock buffers for the rest, or in clock buffers alone where the delay must track the
  # buffered trees across corners. Each new cell also unloads the one before it, so its own delay is no guide to
  # the next. measure returns the latency in ns of the branch behind the pin.
  global delay_cell delay_trim_cell
  set long_cell [expr {$buffers_only ? $delay_trim_cell : $delay_cell}]
  set start [{*}$measure]
  set added 0.0
  set unit(delay) 0.5
  set unit(trim) 0.1
  set count(delay) 0
  set count(trim) 0
  while {$needed - $added > 0.5 * $unit(trim)} {
    set kind [expr {$needed - $added > 0.75 * $unit(delay) ? "delay" : "trim"}]
    set cell [expr {$kind eq "delay" ? $long_cell : $delay_trim_cell}]

    # Add a chain of buffers in steps of four fifths of what is missing, measured after each step
    set step 1
    if {$buffers_only && $kind eq "delay"} {
      set step [expr {max(1, int(0.8 * ($needed - $added) / $unit(delay)))}]
    }
    insert_delay $iterm $step $prefix $cell

    # Legalize before measuring, since a chain spreads out from the one point where it was inserted
    detailed_placement
    set now [expr {[{*}$measure] - $start}]
    if {$now - $added <= 0.005 * $step} {
      error "$step $cell ahead of [$iterm getName] add no delay"
    }
    set unit($kind) [expr {($now - $added) / $step}]
    set added $now
    incr count($kind) $step
  }
  puts [format "clock tree: %.3f ns asked ahead of %s, %.3f ns added by %d %s and %d %s" $needed [$iterm getName] \
    $added $count(delay) $long_cell $count(trim) $delay_trim_cell]
}

proc report_clock_groups {file groups} {
  # groups: {label clock {instances}}, measured at both corners
  update_clocks
  set handle [open $file w]
  puts $handle [format "%-28s %-9s %-5s %6s %8s %8s %8s %8s" branch clock corner sinks earliest latest mean spread]
  foreach {label clock instances} $groups {
    foreach corner {slow fast} {
      lassign [group_latency $clock $corner $instances] count earliest latest mean
      puts $handle [format "%-28s %-9s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $label $clock $corner $count $earliest $latest \
        $mean [expr {$latest - $earliest}]]
    }
  }
  close $handle
  puts [exec cat $file]
}
