# Timing and electrical ECO on the routed database, judged on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/clock_tree.tcl

read_db $level_dir/9_detail_route.odb
read_libraries
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set started [clock seconds]

# Margins over the extracted parasitics, which sign-off's own extraction follows closely. Drivers are sized to the
# level's slew and capacitance margins, because the wires that the ECO reroutes can come out longer.
set eco_setup_margin 0.02
set eco_hold_margin 0.03

# Read the library's own transition limit, against which rounds are judged
set handle [open $cell_lib(slow)]
set library_text [read $handle]
close $handle
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $library_text -> library_max_transition]} {
  error "eco: no default_max_transition in $cell_lib(slow)"
}
unset library_text
set split_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set fanout_buffer sg13g2_buf_4
set diode_master [lindex $antenna_cell 0]

# A cell that setup repair upsized goes back to its size when legalization moves it further than this, in microns
set eco_max_move 20.0

proc progress {message} {
  global started
  puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $started}]]
}

proc extract_corners {database tag} {
  # Extract the database in another session and read each corner's copy
  global level_dir flow_dir corners
  set base $level_dir/eco_$tag
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_OUT) $base
  set output [exec openroad -no_init -no_splash -exit $flow_dir/extract.tcl 2>@1]
  puts [join [lsearch -all -inline -not [split $output "\n"] {\[INFO*}] "\n"]
  foreach corner $corners {
    read_spef -corner $corner ${base}_$corner.spef
  }
}

proc limit_checks {args} {
  # Limit checks as {pin limit value} lists by kind (slew, capacitance, fanout), from the report of every pin asked
  sta::redirect_string_begin
  report_check_types {*}$args -digits 4 -no_line_splits
  return [read_limits [sta::redirect_string_end]]
}

proc read_limits {text} {
  set checks [dict create]
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s|^\[(WARNING|INFO) } $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} {
      if {![dict exists $checks $kind]} {
        dict set checks $kind {}
      }
      continue
    }
    if {$kind ne "" && [regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:-?[0-9.]+\s+)?\((MET|VIOLATED)\)$} $line \
        -> pin limit value]} {
      dict lappend checks $kind [list $pin $limit $value]
      continue
    }
    error "eco: cannot read the limit report line '$line'"
  }
  foreach kind {slew capacitance fanout} {
    if {![dict exists $checks $kind]} {
      dict set checks $kind {}
    }
  }
  return $checks
}

proc net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [get_nets -of_objects $pin]
  }

  # Take a port's net from the database, since get_nets -of_objects refuses ports (STA-0100)
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [[sta::sta_to_db_port $port] getNet]
    if {$net ne "NULL"} {
      return [get_nets [$net getName]]
    }
  }
  error "eco: cannot find $name, which a limit report lists"
}

proc driver_of {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    error "eco: net [get_full_name $net] has [llength $driver] drivers"
  }
  return $driver
}

proc load_pins {net} {
  # Loads as Liberty counts them for fanout, with the antenna diodes aside as sign-off counts them
  global diode_master
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $diode_master} {
      lappend loads $pin
    }
  }
  return [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

proc location_of {pin} {
  # Centre of a cell pin or port in microns
  if {[is_port $pin]} {
    set term [sta::sta_to_db_port $pin]
  } else {
    set term [sta::sta_to_db_pin $pin]
  }
  set box [$term getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc electrical_state {} {
  # Slew and capacitance at every pin, and the fanout misses with the diodes aside
  set checks [limit_checks -max_slew -max_capacitance -max_count 10000000]
  set state [dict create slew [dict get $checks slew] capacitance [dict get $checks capacitance] fanout {} \
    diode_fanout 0]
  foreach entry [dict get [limit_checks -max_fanout -violators] fanout] {
    lassign $entry name limit value
    set loads [llength [load_pins [net_of $name]]]
    if {$loads > $limit} {
      dict lappend state fanout [list $name $limit $loads]
    } else {
      dict incr state diode_fanout
    }
  }
  return $state
}

proc misses {entries} {
  set count 0
  foreach entry $entries {
    lassign $entry name limit value
    if {$value > $limit} {
      incr count
    }
  }
  return $count
}

proc measure {} {
  # Setup and hold at both corners, and the electrical misses, on the parasitics read last
  set state [electrical_state]
  return [dict create setup_wns [sta::worst_slack_scene slow max] setup_tns [sta::total_negative_slack_scene_cmd slow max] \
    hold_fast [sta::worst_slack_scene fast min] hold_slow [sta::worst_slack_scene slow min] \
    slew [misses [dict get $state slew]] library_slew [library_slew_misses [dict get $state slew]] \
    capacitance [misses [dict get $state capacitance]] \
    fanout [llength [dict get $state fanout]] diode_fanout [dict get $state diode_fanout] \
    within [dict size [margin_drivers $state]] electrical $state]
}

proc state_line {result} {
  return [format "setup %s ns (TNS %s ns), hold %s ns fast and %s ns slow, %d slew, %d capacitance and %d fanout\
    misses (%d more with the diodes; %d slew misses against the library's limits)" [ns [dict get $result setup_wns]] \
    [ns [dict get $result setup_tns]] [ns [dict get $result hold_fast]] [ns [dict get $result hold_slow]] \
    [dict get $result slew] [dict get $result capacitance] [dict get $result fanout] [dict get $result diode_fanout] \
    [dict get $result library_slew]]
}

proc hold_wns {result} {
  return [expr {min([dict get $result hold_fast], [dict get $result hold_slow])}]
}

proc electrical_misses {result} {
  return [expr {[dict get $result slew] + [dict get $result capacitance] + [dict get $result fanout]}]
}

proc library_misses {result} {
  # Misses against the library's limits, which sign-off judges, without the flow's tighter transition limit
  return [expr {[dict get $result library_slew] + [dict get $result capacitance] + [dict get $result fanout]}]
}

proc library_slew_misses {entries} {
  # A limit below the flow's own comes from the library; where the flow's limit is shown, the library allows its
  # default
  global library_max_transition
  set flow_limit [expr {[info exists ::flow_max_transition] ? $::flow_max_transition : 1e9}]
  set count 0
  foreach entry $entries {
    lassign $entry name limit value
    if {$limit >= $flow_limit - 1e-4} {
      set limit [expr {max($limit, $library_max_transition)}]
    }
    if {$value > $limit} {
      incr count
      puts "eco: library slew miss $name [format %.4f $value] ns over [format %.4f $limit] ns"
    }
  }
  return $count
}

proc net_ratios {net} {
  # Worst slew and capacitance on a net, each as a fraction of its limit
  set checks [limit_checks -max_slew -max_capacitance -net $net -max_count 100000]
  set worst [dict create slew 0.0 capacitance 0.0]
  foreach kind {slew capacitance} {
    foreach entry [dict get $checks $kind] {
      lassign $entry name limit value
      if {$limit > 0 && $value / $limit > [dict get $worst $kind]} {
        dict set worst $kind [expr {$value / $limit}]
      }
    }
  }
  return $worst
}

proc within_margin {ratios} {
  global slew_margin cap_margin
  return [expr {[dict get $ratios slew] <= 1.0 - $slew_margin / 100.0 && \
    [dict get $ratios capacitance] <= 1.0 - $cap_margin / 100.0}]
}

proc stronger_cells {inst pin_name} {
  # Usable sizes of a cell's family that drive harder than it, weakest first
  global dont_use_cells
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_)[0-9]+$} $name -> family]} {
    return {}
  }
  set terms [lsort [lmap term [$master getMTerms] {$term getName}]]
  set own [get_property [lindex [get_lib_pins */$name/$pin_name] 0] drive_resistance]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}*] {
    set candidate [get_name $lib_cell]
    if {$candidate eq $name || ![regexp "^[string map {. \\.} $family]\[0-9\]+\$" $candidate] || \
        [get_property $lib_cell dont_use] || [lsearch -exact [lmap entry $found {lindex $entry 1}] $candidate] >= 0} {
      continue
    }
    set banned 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $candidate]} {
        set banned 1
      }
    }
    set other [[ord::get_db] findMaster $candidate]
    if {$banned || $other eq "NULL" || [lsort [lmap term [$other getMTerms] {$term getName}]] ne $terms} {
      continue
    }
    set drive [get_property [lindex [get_lib_pins */$candidate/$pin_name] 0] drive_resistance]
    if {$drive < $own} {
      lappend found [list $drive $candidate]
    }
  }
  return [lmap entry [lsort -real -decreasing -index 0 $found] {lindex $entry 1}]
}

proc split_load {driver net load} {
  # Buffer a driver that no size of its own serves beside its pin, in the smallest buffer that drives the load within
  # the margin. The loads' net loses its extracted wire, so estimate both nets until the next extraction.
  global split_buffers cap_margin
  set tag eco_split_[incr ::split_count]
  set buffer [insert_buffer -buffer_cell [lindex $split_buffers 0] -net $net -location [location_of $driver] \
    -buffer_name $tag -net_name ${tag}_net]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  foreach cell $split_buffers {
    if {$cell ne [lindex $split_buffers 0] && ![replace_cell $buffer $cell]} {
      error "eco: cannot size [get_full_name $buffer] to $cell"
    }
    set limit [lindex [lindex [dict get [limit_checks -max_capacitance -net [get_nets -of_objects $output] \
      -max_count 1] capacitance] 0] 1]
    if {$load <= $limit * (1.0 - $cap_margin / 100.0)} {
      break
    }
  }
  foreach pin [list $driver $output] {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  puts [format "eco: %s split behind %s (%s) for %.4f pF" [get_full_name $driver] [get_full_name $buffer] $cell $load]
}

proc split_fanout {driver net limit} {
  # Move the loads furthest from the driver behind buffers at their centre until the driver meets its fanout limit
  global fanout_buffer
  lassign [location_of $driver] x y
  set loads {}
  foreach pin [load_pins $net] {
    lassign [location_of $pin] load_x load_y
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $pin]
  }
  set loads [lmap entry [lsort -real -decreasing -index 0 $loads] {lindex $entry 1}]
  set buffers 0
  while {[llength $loads] + $buffers > $limit} {
    set count [expr {min($limit, [llength $loads] + $buffers - $limit + 1)}]
    set group [lrange $loads 0 $count-1]
    set loads [lrange $loads $count end]
    set centre_x 0.0
    set centre_y 0.0
    foreach pin $group {
      lassign [location_of $pin] load_x load_y
      set centre_x [expr {$centre_x + $load_x / $count}]
      set centre_y [expr {$centre_y + $load_y / $count}]
    }
    set tag eco_fanout_[incr ::split_count]
    set buffer [insert_buffer -buffer_cell $fanout_buffer -load_pins $group -location [list $centre_x $centre_y] \
      -buffer_name $tag -net_name ${tag}_net]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    incr buffers
  }
  est::estimate_parasitic_net $net
  puts "eco: [get_full_name $driver] splits its loads behind $buffers $fanout_buffer"
}

proc margin_drivers {state} {
  # Drivers of the nets that come within the slew or capacitance margin of a limit, with the reason
  global slew_margin cap_margin
  set drivers [dict create]
  foreach {kind margin} [list slew $slew_margin capacitance $cap_margin] {
    foreach entry [dict get $state $kind] {
      lassign $entry name limit value
      if {$value > $limit * (1.0 - $margin / 100.0)} {
        dict set drivers [get_full_name [driver_of [net_of $name]]] $kind
      }
    }
  }
  return $drivers
}

proc repair_electrical {} {
  # Size each driver to its extracted load within the margins, or split the load where no size of the cell serves
  set state [electrical_state]
  set loads [dict create]
  foreach entry [dict get $state capacitance] {
    lassign $entry name limit value
    dict set loads $name $value
  }
  set drivers [margin_drivers $state]
  set resized 0
  set split 0
  foreach name [dict keys $drivers] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set net [net_of $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      puts "eco: $name drives a clock net and is left to the clock tree"
      continue
    }
    set inst ""
    if {![is_port $pin]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    if {$inst ne "" && [$inst isDoNotTouch]} {
      puts "eco: $name belongs to a cell that is kept as it is"
      continue
    }
    set original ""
    if {$inst ne "" && ![[$inst getMaster] isBlock]} {
      set original [[$inst getMaster] getName]
      foreach cell [stronger_cells $inst [get_property $pin lib_pin_name]] {
        if {![replace_cell [$inst getName] $cell]} {
          continue
        }
        if {[within_margin [net_ratios $net]]} {
          puts "eco: [$inst getName] $original -> $cell for its [dict get $drivers $name]"
          incr resized
          set original ""
          break
        }
      }
    }
    if {$original ne "" && [[$inst getMaster] getName] ne $original} {
      replace_cell [$inst getName] $original
    }
    if {$original ne "" || $inst eq "" || [[$inst getMaster] isBlock]} {
      # A driver near its slew limit alone has no row in the capacitance misses: read its net's load directly
      # (top-final2: the partition pin u_ch2/scan_out[2], which no size serves)
      if {![dict exists $loads $name]} {
        set rows [dict get [limit_checks -max_capacitance -net $net -max_count 100000] capacitance]
        set row [lsearch -inline -exact -index 0 $rows $name]
        if {$row eq ""} {
          puts "eco: $name has no capacitance limit, so its slew is left to the next extraction's count"
          continue
        }
        dict set loads $name [lindex $row 2]
      }
      split_load $pin $net [dict get $loads $name]
      incr split
    }
  }
  foreach entry [dict get $state fanout] {
    lassign $entry name limit value
    set net [net_of $name]
    split_fanout [driver_of $net] $net $limit
    incr split
  }
  puts "eco: $resized drivers upsized and $split loads split for slew, capacitance and fanout"
}

# Shift clock match across the levels, on extracted wires
# The tree stage matches the partitions' clk_scan pins to the top's registers on the placement estimate of the clock
# wires, and extraction then reorders them: on the layout of release 1.0 u_ch0, latest on the estimate, came out
# 0.5 ns before the top's registers in shift, and clk_scan spread 0.834 ns across both levels against 0.5 ns
# (clock-merge1). Here each partition whose registers come out early in shift on the routed wires gets a chain of
# clock buffers at its clk_scan pin, so that the delay tracks the trees across corners. Its registers' middle is the
# arrival at the pin plus the middle of the insertion that its view gives.
set shift_match_cell sg13g2_buf_2
set shift_pin_driver sg13g2_buf_8
set shift_match_tolerance 0.05

proc view_insertion {clock_pin corner} {
  # Middle of the partition's clock insertion behind one of its clock pins in ns, from the corner's view
  global macro_lib partition
  set handle [open $macro_lib($partition,$corner)]
  set text [read $handle]
  close $handle
  if {![regexp -indices "pin\\s*\\(\\s*\"?$clock_pin\"?\\s*\\)" $text found]} {
    error "eco: the view of $partition has no pin $clock_pin"
  }
  set pin_text [string range $text [lindex $found 1] end]
  if {[regexp -indices {pin\s*\(} $pin_text next]} {
    set pin_text [string range $pin_text 0 [lindex $next 0]]
  }
  set bounds {}
  foreach type {min max} {
    if {![regexp "${type}_clock_tree_path.*?values\\s*\\(\\s*\"(\[^\"\]*)\"" $pin_text -> values]} {
      error "eco: the view of $partition gives no clock insertion at $clock_pin"
    }
    lappend bounds [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ","]]
  }
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

proc top_shift_sinks {} {
  # Names of the top's own registers and latches, which clk_scan clocks in shift; clock gates are part of the tree
  global block
  set names {}
  dict for {name pin} [clock_pins] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match RM_* [$master getName]] || [string match *lgcp* [$master getName]]} {
      continue
    }
    lappend names $name
  }
  return $names
}

proc shift_partition_middle {iterm corner} {
  set arrival [pin_latency $iterm clk_scan $corner]
  if {$arrival eq ""} {
    error "eco: no clk_scan arrival at [$iterm getName]"
  }
  return [expr {$arrival + [view_insertion clk_scan $corner]}]
}

proc shift_clock_state {} {
  # The top's registers' range and each partition's middle in shift, at both corners, on the parasitics read last
  global block_masters
  sta::worst_slack_cmd max
  set sinks [top_shift_sinks]
  set state [dict create]
  foreach corner {slow fast} {
    lassign [group_latency clk_scan $corner $sinks] count earliest latest
    if {$count == 0} {
      error "eco: no clk_scan arrival at the top's registers"
    }
    dict set state $corner top [list $count $earliest $latest]
    foreach inst [macro_instances $block_masters] {
      dict set state $corner [$inst getName] [shift_partition_middle [$inst findITerm clk_scan] $corner]
    }
  }
  return $state
}

proc report_shift_clock {label state} {
  global block_masters
  foreach corner {slow fast} {
    lassign [dict get $state $corner top] count earliest latest
    set line [format "eco: clk_scan %s, %s: top %d registers %.3f..%.3f ns, partition middles" $label $corner $count \
      $earliest $latest]
    set low $earliest
    set high $latest
    foreach inst [macro_instances $block_masters] {
      set middle [dict get $state $corner [$inst getName]]
      append line [format " %s %.3f" [$inst getName] $middle]
      set low [expr {min($low, $middle)}]
      set high [expr {max($high, $middle)}]
    }
    puts [format "%s; spread of the middles and the top's range %.3f ns" $line [expr {$high - $low}]]
  }
}

proc add_clock_buffer {cell name load_pin} {
  # Put a clock buffer ahead of a load pin, kept as a clock cell in later rounds; its nets are estimated until the
  # round's extraction
  global clock_cells_before
  lassign [pin_centre $load_pin] x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pin $load_pin] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [sta::sta_to_db_inst $buffer]
  dict set clock_cells_before [$inst getName] $cell
  foreach iterm [list [$inst findITerm A] [$inst findITerm X]] {
    [$iterm getNet] setSigType CLOCK
  }
  foreach net [get_nets -of_objects [get_pins -of_objects $buffer]] {
    est::estimate_parasitic_net $net
  }
  return $inst
}

proc match_shift_partitions {} {
  # Drive each partition's clk_scan pin from a strong buffer beside it, whose sharp edge the view's insertion
  # assumes: in clock-final4 the tree's delay chains ended in 2x buffers, which gave a 0.36 ns edge at the pin of
  # three partitions through their 0.15 pF of clock input. Then delay each early partition to the middle of the top's
  # registers by clock buffers ahead of that driver, one at a time and measured after each.
  global block_masters shift_match_cell shift_pin_driver shift_match_tolerance
  set state [shift_clock_state]
  report_shift_clock "before the match" $state
  lassign [dict get $state slow top] count earliest latest
  set target [expr {($earliest + $latest) / 2.0}]
  foreach inst [macro_instances $block_masters] {
    set iterm [$inst findITerm clk_scan]
    set name [$inst getName]
    set before [dict get $state slow $name]
    set driver [add_clock_buffer $shift_pin_driver eco_shift_driver_$name $iterm]
    sta::worst_slack_cmd max
    set middle [shift_partition_middle $iterm slow]
    set count 0
    set unit 0.1
    # Stop where one more buffer would overshoot by more than it closes
    while {$target - $middle > max($shift_match_tolerance, 0.5 * $unit)} {
      add_clock_buffer $shift_match_cell eco_shift_match_${name}_$count [$driver findITerm A]
      incr count
      sta::worst_slack_cmd max
      set now [shift_partition_middle $iterm slow]
      if {$now - $middle < 0.005} {
        error "eco: a $shift_match_cell ahead of [$iterm getName] adds no delay"
      }
      set unit [expr {$now - $middle}]
      set middle $now
    }
    puts [format "eco: %s in shift %.3f ns, %.3f ns from the top's middle: a %s at its clk_scan pin and %d %s ahead\
      of it give %.3f ns on estimated wires" $name $before [expr {$target - $before}] $shift_pin_driver $count \
      $shift_match_cell $middle]
  }
  report_shift_clock "after the match, estimated" [shift_clock_state]
}

proc connection_signatures {} {
  # One string a net: each pin's instance, master, location and orientation
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc placement {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

proc legalize {placed resized} {
  # Legalise only the new and resized cells, and give a resized cell back its size and place if it had to move far
  global block eco_max_move level_dir
  for {set pass 0} {$pass < 2} {incr pass} {
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [dict get $placed $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] \
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set far 0
    set farthest 0.0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $placed $name]} {
        continue
      }
      lassign [dict get $placed $name] master location orient
      lassign $location x y
      lassign [$inst getLocation] new_x new_y
      set move [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
      set farthest [expr {max($farthest, $move)}]
      if {$move > $eco_max_move && $name in $resized && [[$inst getMaster] getName] ne $master} {
        puts [format "eco: %s moved %.1f um when upsized, so it keeps %s" $name $move $master]
        # Restore the row's orientation too, since a cell legalized into another row comes back flipped and
        # its rails would meet the other supply (top-final1: a VDD to VSS short at place21759)
        replace_cell $name $master
        $inst setOrient $orient
        $inst setLocation $x $y
        incr far
      }
    }
    puts [format "eco: cells moved up to %.1f um in legalization" $farthest]
    if {$far == 0} {
      break
    }
  }
  check_placement -verbose -report_file_name $level_dir/reports/eco_check.rpt
}

proc router_markers {report} {
  # Fail on any marker the router left, and on a report that is missing or has lines but no marker that can be read
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} {
    error "eco: cannot read the router's report $report"
  }
  if {$markers > 0} {
    error "eco: $markers router markers remain, see $report"
  }
  return $markers
}

proc route_changes {signatures round} {
  # Take the wires off every net whose pins changed or moved, or that lost its wire, and route those nets again
  global block level_dir min_routing_layer max_routing_layer antenna_cell
  set signatures_after [connection_signatures]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [dict get $signatures_after $name] || \
        ($wire eq "NULL" && $pins > 1)} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: $rerouted nets to route again"
  # Leave overflow of the incremental route to the detailed router, whose markers then judge the round. Without this
  # the router's estimate stopped a setup round that moved 68 cells (GRT-0116, top-final2).
  global_route -end_incremental -allow_congestion
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set drc_report $level_dir/reports/eco_round${round}_drc.rpt
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  # Repair antennas and route again until none is left, three times at most, since each reroute of long nets can
  # break the rule again (top-final2 kept 4 nets over the ratio after a single pass)
  set antenna_report $level_dir/reports/eco_round${round}_antennas.rpt
  for {set pass 0} {$pass < 3 && [check_antennas -report_file $antenna_report] > 0} {incr pass} {
    repair_antennas [lindex $antenna_cell 0] -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
  }
  set antenna_nets [check_antennas -report_file $antenna_report]

  # Count the router's markers
  set markers [router_markers $drc_report]
  puts "eco: routed with $markers markers, $antenna_nets nets over the antenna ratio"
  return [dict create rerouted $rerouted markers $markers antenna_nets $antenna_nets]
}

proc run_round {round tasks input previous} {
  # One round of repairs on the parasitics read last, routed and judged on new extraction
  global block level_dir eco_setup_margin eco_hold_margin clock_cells_before
  progress "round $round ([join $tasks {, }]) started"
  set placed [placement]
  set signatures [connection_signatures]
  global_route -start_incremental

  set resized {}
  if {"setup" in $tasks} {
    # Size cells only. A new buffer's wire is unknown until it is routed, and moves that rebuild a net from the
    # router's guides stop on this routed database. A pin swap moves a routed net to another pin, where the extracted
    # wire no longer fits: in top-eco3 swaps slowed the branches beside the repaired ones by 0.05 ns unseen.
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
      }
    }
  }
  if {"clock" in $tasks} {
    match_shift_partitions
  }
  if {"electrical" in $tasks} {
    repair_electrical
  }
  if {"hold" in $tasks} {
    repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100
  }

  legalize $placed $resized
  # Connect the supplies before the clock cells are kept again, since global_connect skips a kept cell (ODB-0383) and
  # left the new clock buffers of the shift match without supply
  global_connect
  restore_clock_cells $clock_cells_before
  set routed [route_changes $signatures $round]

  # Count the changes against the stage's input
  set added 0
  set upsized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $input $name]} {
      incr added
    } elseif {[lindex [dict get $input $name] 0] ne [[$inst getMaster] getName]} {
      incr upsized
    } elseif {[lindex [dict get $input $name] 1] ne [$inst getLocation]} {
      incr moved
    }
  }

  write_db $level_dir/eco_round$round.odb
  extract_corners $level_dir/eco_round$round.odb round$round
  report_stage_design eco_round$round
  report_stage_timing eco_round$round extracted
  set result [measure]
  if {"clock" in $tasks} {
    report_shift_clock "after round $round, extracted" [shift_clock_state]
  }
  dict set result added $added
  dict set result resized $upsized
  dict set result moved $moved
  dict set result rerouted [expr {[dict get $previous rerouted] + [dict get $routed rerouted]}]
  dict set result markers [dict get $routed markers]
  dict set result antenna_nets [dict get $routed antenna_nets]
  progress "round $round: [state_line $result]"
  return $result
}

proc timing_no_worse {result kept} {
  # Setup and hold no worse than the result kept so far
  return [expr {min([dict get $result setup_wns], 0.0) >= min([dict get $kept setup_wns], 0.0) && \
    [dict get $result setup_tns] >= [dict get $kept setup_tns] && \
    min([hold_wns $result], 0.0) >= min([hold_wns $kept], 0.0)}]
}

proc no_worse {result kept} {
  # Setup, hold and the library's electrical limits no worse than the result kept so far. In top-final4 a round that
  # took setup from -0.022 to +0.030 ns was dropped for one more transition over the flow's own 1.0 ns.
  return [expr {[timing_no_worse $result $kept] && [library_misses $result] <= [library_misses $kept]}]
}

proc needs_repair {result} {
  return [expr {[hold_wns $result] < 0 || [electrical_misses $result] > 0}]
}

# Judge the routed database on its own extraction
set input [placement]
set clock_cells_before [clock_cell_masters]
extract_corners $level_dir/9_detail_route.odb before
report_stage_design eco_before
report_stage_timing eco_before extracted
set results(0) [measure]
dict set results(0) added 0
dict set results(0) resized 0
dict set results(0) moved 0
dict set results(0) rerouted 0
dict set results(0) markers 0
dict set results(0) antenna_nets 0
progress "before: [state_line $results(0)]"

# Repair slew, capacitance, fanout and hold first, then setup on that result, and keep setup repair only where it
# leaves setup, hold and the limits no worse
set kept 0
set current 0
set round 0
set ::split_count 0
progress "[dict get $results(0) within] drivers come within the slew or capacitance margin"
# A level with partitions matches their shift clock in the first round, ahead of hold repair
set first_tasks {electrical hold}
set has_partitions [expr {[info exists block_masters] && [llength [macro_instances $block_masters]] > 0}]
if {$has_partitions} {
  set first_tasks [concat clock $first_tasks]
}
if {$has_partitions || [needs_repair $results(0)] || [dict get $results(0) within] > 0} {
  incr round
  set results($round) [run_round $round $first_tasks $input $results($current)]
  set kept $round
  set current $round
}
# Size for setup again while each round gains at least 10 ps, three rounds at most: in top-final3 one round took
# -0.615 to -0.484 ns, and the paths that it sized were still the worst
set setup_rounds 0
while {[dict get $results($kept) setup_wns] < 0 && $setup_rounds < 3 && $current == $kept} {
  incr round
  incr setup_rounds
  # A setup round whose incremental route leaves congestion is dropped like one that makes timing worse, since the
  # kept round's database is on disk (top-final2: GRT-0116 in round 2)
  set current $round
  set before [dict get $results($kept) setup_wns]
  if {[catch {run_round $round {setup electrical hold} $input $results($kept)} outcome]} {
    progress "round $round dropped: $outcome, so the result before it is kept"
  } elseif {[no_worse $outcome $results($kept)]} {
    set results($round) $outcome
    progress "round $round kept: setup [ns [dict get $results($kept) setup_wns]] -> [ns [dict get $outcome setup_wns]] ns,\
      TNS [ns [dict get $results($kept) setup_tns]] -> [ns [dict get $outcome setup_tns]] ns"
    set kept $round
    if {[dict get $outcome setup_wns] - $before < 10e-12} {
      break
    }
  } elseif {[timing_no_worse $outcome $results($kept)] && [dict get $outcome setup_wns] - $before >= 10e-12} {
    # Setup gained and only the library's electrical limits came out worse: repair those on this round's extraction
    # and judge the two rounds together. In util-leaf1 a round that took setup from -0.272 to +0.023 ns was dropped
    # for one SRAM data pin at 0.662 ns against its 0.595 ns transition limit, on a net that the round had rerouted.
    set results($round) $outcome
    progress "round $round gained setup but left [library_misses $outcome] misses of the library's limits against\
      [library_misses $results($kept)], so a further round repairs them"
    incr round
    set current $round
    if {[catch {run_round $round {electrical hold} $input $outcome} repaired]} {
      progress "round $round dropped: $repaired, so the result before round [expr {$round - 1}] is kept"
    } elseif {[no_worse $repaired $results($kept)]} {
      set results($round) $repaired
      progress "rounds [expr {$round - 1}] and $round kept: setup [ns [dict get $results($kept) setup_wns]] ->\
        [ns [dict get $repaired setup_wns]] ns, TNS [ns [dict get $results($kept) setup_tns]] ->\
        [ns [dict get $repaired setup_tns]] ns"
      set kept $round
      if {[dict get $repaired setup_wns] - $before < 10e-12} {
        break
      }
    } else {
      set results($round) $repaired
      progress "rounds [expr {$round - 1}] and $round dropped: the repair left [state_line $repaired] and\
        [library_misses $repaired] misses of the library's limits against [state_line $results($kept)], so the result\
        before them is kept"
    }
  } else {
    set results($round) $outcome
    progress "round $round dropped: setup repair left [state_line $outcome] against [state_line $results($kept)],\
      so the result before it is kept"
  }
}
if {$current == $kept && $kept > 0 && [needs_repair $results($kept)]} {
  incr round
  set results($round) [run_round $round {electrical hold} $input $results($current)]
  set current $round
  if {[no_worse $results($round) $results($kept)] || \
      ([hold_wns $results($round)] > [hold_wns $results($kept)] && \
       [electrical_misses $results($round)] <= [electrical_misses $results($kept)])} {
    set kept $round
  } else {
    progress "round $round dropped: it left [state_line $results($round)]"
  }
}

# Keep the chosen result and its reports
set tag [expr {$kept == 0 ? "before" : "round$kept"}]
foreach report {design.txt metrics.txt worst_paths.txt setup_path.txt hold_path.txt} {
  file copy -force $level_dir/reports/eco_${tag}_$report $level_dir/reports/eco_$report
}
for {set index 1} {$index <= $round} {incr index} {
  if {$index != $kept} {
    file delete $level_dir/eco_round$index.odb {*}[glob -nocomplain $level_dir/eco_round${index}_*.spef]
  }
}
set result $results($kept)
set handle [open $level_dir/reports/eco_markers.txt w]
puts $handle "drc_markers [dict get $result markers]"
puts $handle "antenna_nets [dict get $result antenna_nets]"
close $handle
set summary [list \
  "kept [expr {$kept == 0 ? {the routed database unchanged} : "round $kept of $round"}]" \
  "setup [ns [dict get $results(0) setup_wns]] -> [ns [dict get $result setup_wns]] ns, TNS [ns [dict get $results(0) setup_tns]] -> [ns [dict get $result setup_tns]] ns (slow)" \
  "hold [ns [dict get $results(0) hold_fast]] -> [ns [dict get $result hold_fast]] ns fast, [ns [dict get $results(0) hold_slow]] -> [ns [dict get $result hold_slow]] ns slow" \
  "slew misses [dict get $results(0) slew] -> [dict get $result slew], capacitance [dict get $results(0) capacitance] -> [dict get $result capacitance], fanout [dict get $results(0) fanout] -> [dict get $result fanout] (diodes aside; with them [expr {[dict get $results(0) fanout] + [dict get $results(0) diode_fanout]}] -> [expr {[dict get $result fanout] + [dict get $result diode_fanout]}])" \
  "drivers within the slew or capacitance margin [dict get $results(0) within] -> [dict get $result within]" \
  "cells added [dict get $result added], resized [dict get $result resized], moved [dict get $result moved]; nets rerouted [dict get $result rerouted]" \
  "DRC markers [dict get $result markers], antenna nets [dict get $result antenna_nets]"]
set handle [open $level_dir/reports/eco_summary.txt w]
foreach line $summary {
  puts $handle $line
  puts "eco: $line"
}
close $handle
if {$kept == 0} {
  file copy -force $level_dir/9_detail_route.odb $level_dir/9_eco.tmp.odb
} else {
  file rename -force $level_dir/eco_round$kept.odb $level_dir/9_eco.tmp.odb
}
file rename -force $level_dir/9_eco.tmp.odb $level_dir/9_eco.odb
progress "done"
