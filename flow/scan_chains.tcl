# Scan chain stitching by location

set block [ord::get_db_block]
set scan_master sg13g2_sdfrbp_1
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]

proc pin_net {inst pin} {
  # Give an unconnected output pin a net of its own
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc clock_root {inst} {
  # Follow the clock pin back through gates and buffers to the root mux or port
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [[$driver getInst] findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master]} {
      set iterm [[$driver getInst] findITerm A]
    } else {
      return [$net getName]
    }
  }
}

# Order the scan flops of each clock root along a serpentine through the rows
set flops_by_root [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_root [clock_root $inst] [list $inst [microns $x] [microns $y]]
}
set roots [lsort -command {apply {{a b} {
  expr {[llength [dict get $::flops_by_root $b]] - [llength [dict get $::flops_by_root $a]]}
}}} [lsort [dict keys $flops_by_root]]]
foreach root $roots {
  set banded {}
  foreach entry [dict get $flops_by_root $root] {
    lassign $entry inst x y
    set band [expr {int($y / $scan_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $band $key $inst $root]
  }
  set ordered($root) {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {
    lappend ordered($root) [lrange $entry 2 3]
  }
}

# Keep each synchronizer's second stage right after its first in the chain, so that the first stage's output feeds
# nothing but the second stage: no lockup latch, chain end or other flop may follow a first stage
proc second_stage {inst} {
  global scan_master
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
        && [[[$iterm getInst] getMaster] getName] eq $scan_master} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] drives [llength $loads] flops, not one second stage"
  }
  return [lindex $loads 0]
}

set pairs 0
foreach root $roots {
  set seconds [dict create]
  foreach entry $ordered($root) {
    set inst [lindex $entry 0]
    if {[string match $sync_first_stage [$inst getName]]} {
      dict set seconds [[second_stage $inst] getName] [$inst getName]
    }
  }
  set kept {}
  foreach entry $ordered($root) {
    set inst [lindex $entry 0]
    if {[dict exists $seconds [$inst getName]]} {
      continue
    }
    if {[string match $sync_first_stage [$inst getName]]} {
      set second [second_stage $inst]
      if {[clock_root $second] ne $root} {
        error "synchronizer stages [$inst getName] and [$second getName] are on different clock roots"
      }
      lappend entry $second
      incr pairs
    }
    lappend kept $entry
  }
  set ordered($root) $kept
}
puts "scan: $pairs synchronizer first stages kept next to their second stages"

# Build chains of equal length from the main root's flops in order, and put the smaller roots' flops in the middle
# of the first chains, so that every chain starts and ends on the main root
set main_root [lindex $roots 0]
set others {}
foreach root [lrange $roots 1 end] {
  set others [concat $others $ordered($root)]
}
set flop_count [expr {[llength $ordered($main_root)] + [llength $others]}]
puts "scan: $flop_count chain entries on [llength $roots] clock roots (a synchronizer pair is one entry)"
foreach root $roots {
  puts "scan:   [llength $ordered($root)] on $root"
}
set chains {}
set main_next 0
set others_next 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($chain + 1) * $flop_count / $scan_chains - $chain * $flop_count / $scan_chains}]
  set inserted [expr {min([llength $others] - $others_next, $length - 2)}]
  set main_count [expr {$length - $inserted}]
  set main_part [lrange $ordered($main_root) $main_next [expr {$main_next + $main_count - 1}]]
  set half [expr {$main_count / 2}]
  set members [concat [lrange $main_part 0 [expr {$half - 1}]] \
    [lrange $others $others_next [expr {$others_next + $inserted - 1}]] [lrange $main_part $half end]]
  incr main_next $main_count
  incr others_next $inserted

  lappend chains $members
}

# Stitch, with a lockup latch wherever a chain changes clock root or level
set scan_enable [port_net scan_en]
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output getNet]
  set driver [expr {$output_net eq "NULL" ? "NULL" : [$output_net getFirstOutput]}]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    # Continue the chain that the RTL runs through the partitions
    set previous_net $output_net
    set previous_root partition
  } else {
    set previous_net [port_net "scan_in\[$chain\]"]
    set previous_root ""
  }
  set previous_inst ""
  set flops {}
  foreach entry [lindex $chains $chain] {
    lappend flops [lrange $entry 0 1]
    if {[llength $entry] > 2} {
      lappend flops [list [lindex $entry 2] [lindex $entry 1]]
    }
  }
  foreach entry $flops {
    lassign $entry inst root
    if {$previous_root ne "" && $root ne $previous_root} {
      # Clock the latch from the launching flop, or from the capturing one where the launch is inside a partition
      set clock_inst [expr {$previous_inst ne "" ? $previous_inst : $inst}]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$latches"]
      $latch setLocation {*}[$clock_inst getLocation]
      $latch setPlacementStatus PLACED

      # Give each latch its own tie cell, since repair would buffer a tie net shared across the die
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_tie_high_$latches"]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      $tie setLocation {*}[$clock_inst getLocation]
      $tie setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$clock_inst findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [pin_net $latch Q]
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [pin_net $inst Q]
    set previous_inst $inst
    set previous_root $root
  }

  # Drive the chain's output port from its last flop, and drop the tie cell that the RTL left there
  $output disconnect
  $output connect $previous_net
  if {$output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] <= 1} {
    foreach iterm [$output_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq [lindex $tie_low 0]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $output_net
  } elseif {$output_net ne "NULL"} {
    # Rename the net that the port has left but other pins keep (a shared tie, or the link from a partition), since
    # a written netlist would join a net of the port's name to the port
    $output_net rename scan_link_$chain
  }
  if {[string match $sync_first_stage [[lindex $flops end 0] getName]]} {
    error "scan chain $chain ends on a synchronizer's first stage"
  }
  puts "scan: chain $chain has [llength $flops] flops"
}
puts "scan: $latches lockup latches"
