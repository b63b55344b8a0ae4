# Top clock trees

set block [ord::get_db_block]
set partitions [macro_instances $block_masters]
set srams [lmap inst [macro_instances $sram_masters] {$inst getName}]

proc partition_latency {clock_pin} {
  # Clock insertion in ns inside the partition behind one of its clock pins, from its slow view
  global macro_lib partition
  set handle [open $macro_lib($partition,slow)]
  set text [read $handle]
  close $handle
  if {![regexp -indices "pin\\s*\\(\\s*\"?$clock_pin\"?\\s*\\)" $text found]} {
    error "the view of $partition has no pin $clock_pin"
  }
  set start [lindex $found 1]
  set pin_text [string range $text $start end]
  if {[regexp -indices {pin\s*\(} $pin_text next]} {
    set pin_text [string range $pin_text 0 [lindex $next 0]]
  }
  set bounds {}
  foreach type {min max} {
    if {![regexp "${type}_clock_tree_path.*?values\\s*\\(\\s*\"(\[^\"\]*)\"" $pin_text -> values]} {
      error "the view of $partition gives no clock insertion at $clock_pin"
    }
    lappend bounds [tcl::mathfunc::max {*}[split [string map {" " ""} $values] ","]]
  }

  # Take the middle of the earliest and latest register, as the top's own registers are measured
  return [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

# Find the roots from the clock ports
set core_mux [port_load clk_core]
set bus_mux [port_load clk_bus]
set core_net [[$core_mux findITerm X] getNet]
set bus_net [[$bus_mux findITerm X] getNet]
set core_sinks [lmap name [net_sinks $core_net] {if {$name in $srams} continue; set name}]
puts "clock tree: [llength $core_sinks] core registers, [llength $srams] SRAMs, [llength [net_sinks $bus_net]] bus sinks"

# Put the core mux between the four partitions' clock pins, where the port's trunk also ends
set partition_pins [lmap inst $partitions {$inst findITerm clk_core}]
lassign [centre_of $partition_pins] centre_x centre_y
move_cell $core_mux $centre_x $centre_y

# Put the bus mux at the capture stages, which sit together at the west end beside cap_in and clk_bus, so that the
# bus tree is local
set bus_sinks [net_sinks $bus_net]
lassign [centre_of [net_loads $bus_net]] bus_x bus_y
move_cell $bus_mux $bus_x $bus_y
detailed_placement

# Split the core registers into bands across the die, each behind a tap buffer at its centre. The tree builder
# grows one tree over the core mux's taps and a local tree below each tap. A single tree over the registers, which
# lie from the noise lanes at the west end to the engine under the SRAMs 4 mm east, hung far leaves on short
# branches and spread 1.04 ns (trial top-bays2).
set register_loads [lmap iterm [net_loads $core_net] {
  if {[[$iterm getInst] getName] in $srams} continue
  set iterm
}]
set bands [dict create]
foreach iterm $register_loads {
  lassign [pin_centre $iterm] x y
  dict lappend bands [expr {int($x / $core_band_width)}] $iterm
}
set band_taps {}
set band_sinks [dict create]
dict for {band loads} $bands {
  lassign [centre_of $loads] x y
  set tap_net [new_net clk_core_band_$band]
  set tap [new_buffer $clock_root_buffer clk_core_band_tap_$band $x $y $core_net $tap_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend band_taps $tap
  dict set band_sinks $tap [lmap iterm $loads {[$iterm getInst] getName}]
  puts [format "clock tree: core band %d, %d registers behind a tap at %.0f, %.0f um" $band [llength $loads] $x $y]
}
detailed_placement

# Build the trees below the roots and the taps, and the port trunks to the partitions and muxes
set tree_nets [list [[[$block findBTerm clk_core] getNet] getName] [[[$block findBTerm clk_scan] getNet] getName] \
  [$core_net getName] [$bus_net getName]]
foreach tap $band_taps {
  lappend tree_nets [[[$tap findITerm X] getNet] getName]
}
clock_tree_synthesis {*}[tree_arguments] -clk_nets $tree_nets
report_cts -out_file $level_dir/reports/cts_tree.txt

# Repeat the long wires that the builder leaves on nets of few sinks. The port trees end in one buffer that drove
# the four partitions' clk_scan pins and a mux 2.5 mm apart (0.52 pF), and the slow edge there made the top's shift
# arrivals 0.5 ns later extracted than estimated (top-final1).
repair_clock_nets -max_wire_length 300

# Split the tree's nets that drive more than eight loads, which the builder leaves above its clusters when their
# region is smaller than one of its wire segments, by buffering neighbouring loads in eights
proc exact_pin {iterm} {
  # The timer's pin for an instance pin whose name may hold an index
  return [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
}

proc tree_nets_below {net} {
  set found [list $net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set found [concat $found [tree_nets_below [[$inst findITerm X] getNet]]]
    }
  }
  return $found
}

set split 0
foreach root [lmap name $tree_nets {$block findNet $name}] {
  foreach net [tree_nets_below $root] {
    while {[llength [set loads [net_loads $net]]] > $cts_cluster_size} {
      set ordered [lsort -real -index 1 [lmap iterm $loads {concat [list $iterm] [pin_centre $iterm]}]]
      for {set first 0} {$first < [llength $ordered]} {incr first $cts_cluster_size} {
        set group [lrange $ordered $first [expr {$first + $cts_cluster_size - 1}]]
        lassign [centre_of [lmap entry $group {lindex $entry 0}]] x y
        set name clock_split_$split
        insert_buffer -buffer_cell $clock_root_buffer -load_pins [lmap entry $group {exact_pin [lindex $entry 0]}] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        incr split
      }
    }
  }
}
puts "clock tree: $split buffers split nets of more than $cts_cluster_size loads"
detailed_placement

# Drive the long-wire repeaters of the trees and trunks with the root buffer. The path from the clk_core port through
# the core mux to the far west band runs about 4.9 mm, and in the release-1.5 trial its sg13g2_buf_2 and _8
# repeaters took 0.14 to 0.21 ns each, which brought the latest partition register to 6.015 ns against the
# specification's 6.0 ns insertion limit.
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set upsized 0
foreach root [lmap name $tree_nets {$block findNet $name}] {
  foreach net [tree_nets_below $root] {
    set output [$net getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    if {([string match wire* [$driver getName]] || [string match max_length* [$driver getName]])
        && [[$driver getMaster] getName] ne $clock_root_buffer} {
      if {![$driver swapMaster $root_master]} {
        error "clock tree: [$driver getName] kept its master"
      }
      incr upsized
    }
  }
}
puts "clock tree: $upsized long-wire repeaters on the trees and trunks now $clock_root_buffer"
detailed_placement

# Groups for the branch report
set clock_groups [list \
  "core registers" clk_core $core_sinks \
  "core SRAMs" clk_core $srams \
  "bus" clk_bus $bus_sinks \
  "shift core" clk_scan $core_sinks \
  "shift bus" clk_scan $bus_sinks]
report_clock_groups $level_dir/reports/cts_clocks_built.txt $clock_groups

# Latency at the partitions' registers: the arrival at their pins plus the insertion that their view gives. With
# a pin named, only that partition's.
proc partitions_mean {clock pin {iterm ""}} {
  global partitions
  update_clocks
  set inside [partition_latency $pin]
  set pins [expr {$iterm eq "" ? [lmap inst $partitions {$inst findITerm $pin}] : [list $iterm]}]
  set total 0.0
  foreach pin_iterm $pins {
    set arrival [pin_latency $pin_iterm $clock slow]
    if {$arrival eq ""} {
      error "no $clock at [$pin_iterm getName]"
    }
    set total [expr {$total + $arrival + $inside}]
  }
  return [expr {$total / [llength $pins]}]
}

proc balance {label early_pins late measure} {
  # Delay the early branch at each of its pins by its distance behind the late one, in clock buffers so that the
  # match holds at both corners; measure, given the pin, returns the branch's latency behind it
  foreach iterm $early_pins {
    set pin_measure [concat $measure [list $iterm]]
    set needed [expr {$late - [{*}$pin_measure]}]
    puts [format "clock tree: %s %.3f ns early at %s" $label $needed [$iterm getName]]
    match_delay $iterm $needed clock_delay_[string map {" " _} $label] $pin_measure 1
  }
}

# Bring every band of core registers to the latest band, at its tap
set band_middles [dict create]
dict for {tap names} $band_sinks {
  dict set band_middles $tap [branch_middle clk_core $names]
}
set latest_band [tcl::mathfunc::max {*}[dict values $band_middles]]
dict for {tap names} $band_sinks {
  balance "core band" [list [$tap findITerm A]] $latest_band [list branch_middle clk_core $names]
}

# Bring the top's core registers and SRAMs to the partitions' registers, or the partitions to them
puts [format "clock tree: %.3f ns of clk_core and %.3f ns of clk_scan insertion inside the partition" \
  [partition_latency clk_core] [partition_latency clk_scan]]
set top_mean [branch_middle clk_core $core_sinks]
set partition_mean [partitions_mean clk_core clk_core]
if {$top_mean < $partition_mean} {
  balance "core registers" [list [$core_mux findITerm A0]] $partition_mean [list branch_middle clk_core $core_sinks]
} else {
  balance "core partitions" $partition_pins $top_mean [list partitions_mean clk_core clk_core]
}

# Bring the SRAMs to the core registers at their own clock pins, since the tree builder may hang them on a buffer
# that the registers share
set sram_pins [lmap name $srams {[$block findInst $name] findITerm A_CLK}]
set register_middle [branch_middle clk_core $core_sinks]
foreach iterm $sram_pins name $srams {
  balance "core SRAM" [list $iterm] $register_middle [list branch_middle clk_core [list $name]]
}

# In shift, bring the four partitions to the latest of them at their clk_scan pins first, since their port tree
# reaches them unequally (clock-final3: u_ch1 0.43 ns before u_ch0 in shift, all four matched in func)
set scan_pins [lmap inst $partitions {$inst findITerm clk_scan}]
set scan_latest [tcl::mathfunc::max {*}[lmap iterm $scan_pins {partitions_mean clk_scan clk_scan $iterm}]]
balance "shift partition" $scan_pins $scan_latest [list partitions_mean clk_scan clk_scan]

# Then bring the top's core registers and the capture stages to the partitions' registers through the muxes' scan
# inputs, or the partitions to the core registers
set partition_mean [partitions_mean clk_scan clk_scan]
set top_mean [branch_middle clk_scan $core_sinks]
if {$top_mean < $partition_mean} {
  balance "shift core" [list [$core_mux findITerm A1]] $partition_mean [list branch_middle clk_scan $core_sinks]
  set shift_mean $partition_mean
} else {
  balance "shift partitions" [lmap inst $partitions {$inst findITerm clk_scan}] $top_mean \
    [list partitions_mean clk_scan clk_scan]
  set shift_mean $top_mean
}
balance "shift bus" [list [$bus_mux findITerm A1]] $shift_mean [list branch_middle clk_scan $bus_sinks]

# Useful skew at the multiplier's stage boundary. Stage 1 (radix-4 recoding and the 3:2 tree) is 22 to 33 cells deep
# and was the top's worst class after routing (antenna-guard2: 16 partial_sum and partial_carry endpoints within
# 0.15 ns, the worst at -0.354 ns before the ECO and -0.019 ns after it), while stage 2, the carry-propagate add
# behind the same registers, kept 1.25 ns or more. The stage-1 registers sat 0.15 ns before the top's latest core
# register in release 1.2 (clock report, func slow). So each leaf group of them is delayed in clock buffers, one
# buffer a pass, where it then lies within 0.1 ns past the top's latest core register: the level's range of core
# arrivals, and thus its skew in both modes (0.439 and 0.350 ns in release 1.2, against 0.7 and 0.5), grows by
# 0.2 ns at most, and the delay tracks the trees across corners. With 0.1 ns and the faster trunks of release 1.5,
# whose top registers then spread only 0.21 ns, 15 of 30 groups lost their buffer again, and the ECO left
# partial_sum[14] and [24] at -0.080 and -0.045 ns.
set skew_borrow_registers {u_engine.u_mac_*.u_multiplier.partial_*}
set skew_borrow_past 0.2
proc register_groups {names} {
  # The named registers' clock pins, grouped by the net that drives them
  global block
  set groups [dict create]
  foreach name $names {
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  return $groups
}

proc timer_pin {iterm} {
  # The timer's pin for an instance pin, whose database name keeps the escapes of the netlist's bus indices
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock tree: the timer has no pin [$iterm getName]"
  }
  return $pin
}

proc remove_borrow_buffer {name} {
  # Take a useful-skew buffer out again, its registers back on the net that fed it; returns that net's name
  global block
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [$input getName]
}

set borrow_sinks [lmap name $core_sinks {
  if {![string match $skew_borrow_registers $name]} continue
  set name
}]
if {[llength $borrow_sinks] == 0} {
  error "clock tree: no register matches $skew_borrow_registers for the multiplier's useful skew"
}
update_clocks
lassign [group_latency clk_core slow $core_sinks] - - top_latest
set borrow_limit [expr {$top_latest + $skew_borrow_past}]
# Each pass puts one buffer ahead of every group that the least delay of a buffer seen so far (0.1 ns before the first
# is measured) keeps within the limit, measures each group, and takes the buffer out again where the group then lies
# past the limit; such a group is left as it was
set borrow_unit 0.1
set borrow_closed {}
set borrow_index 0
set borrow_kept 0
for {set pass 0} {$pass < 3} {incr pass} {
  set tried [dict create]
  dict for {net iterms} [register_groups $borrow_sinks] {
    if {$net in $borrow_closed} {
      continue
    }
    set names [lmap iterm $iterms {[$iterm getInst] getName}]
    lassign [group_latency clk_core slow $names] count earliest latest
    if {$count != [llength $names]} {
      error "clock tree: [expr {[llength $names] - $count}] stage-1 multiplier registers on $net have no clk_core arrival"
    }
    if {$latest + $borrow_unit > $borrow_limit} {
      continue
    }
    lassign [centre_of $iterms] x y
    # insert_buffer appends a number to the names that it is given, and returns the new cell
    set base clock_borrow_$borrow_index
    set inserted [insert_buffer -buffer_cell $delay_trim_cell -load_pins [lmap iterm $iterms {timer_pin $iterm}] \
      -location [list $x $y] -buffer_name $base -net_name ${base}_net]
    if {$inserted eq "" || $inserted eq "NULL"} {
      error "clock tree: no buffer was inserted ahead of [llength $iterms] registers on $net"
    }
    dict set tried [[sta::sta_to_db_inst $inserted] getName] [list $latest $names]
    incr borrow_index
  }
  if {[dict size $tried] == 0} {
    break
  }
  detailed_placement
  update_clocks
  set gains {}
  set removed 0
  dict for {name entry} $tried {
    lassign $entry before names
    lassign [group_latency clk_core slow $names] count - latest
    if {$count == 0} {
      error "clock tree: no clk_core arrival behind $name"
    }
    set gain [expr {$latest - $before}]
    if {$gain < 0.005} {
      error "clock tree: $name ahead of stage-1 multiplier registers added [format %.3f $gain] ns"
    }
    lappend gains $gain
    if {$latest > $borrow_limit} {
      lappend borrow_closed [remove_borrow_buffer $name]
      incr removed
    } else {
      incr borrow_kept
    }
  }
  if {$removed > 0} {
    detailed_placement
    update_clocks
  }
  set borrow_unit [tcl::mathfunc::min {*}$gains]
  puts [format "clock tree: useful skew pass %d, %d buffers tried ahead of stage-1 multiplier registers, %.3f to %.3f ns\
    each, %d taken out again past %.3f ns" $pass [dict size $tried] $borrow_unit [tcl::mathfunc::max {*}$gains] $removed \
    $borrow_limit]
}
lassign [group_latency clk_core slow $borrow_sinks] count earliest latest
lassign [group_latency clk_core slow $core_sinks] - top_earliest top_now
puts [format "clock tree: %d stage-1 multiplier registers at %.3f..%.3f ns slow behind %d buffers, the top's core\
  registers at %.3f..%.3f ns (latest %.3f ns before)" $count $earliest $latest $borrow_kept $top_earliest $top_now $top_latest]
lappend clock_groups "multiplier stage 1" clk_core $borrow_sinks "shift multiplier stage 1" clk_scan $borrow_sinks
