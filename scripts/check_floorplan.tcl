# Floorplan and scan check on a placed database

set level $::env(LEVEL)
set database $::env(DB)
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set passed 0
set failed 0

proc result {name ok text {faults {}}} {
  global passed failed
  if {[llength $faults]} {
    append text "; [llength $faults] faults: [join [lrange $faults 0 3] {, }]"
  }
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Targets of the plan for each level
if {$level eq "fce_channel"} {
  set max_utilization 0.52
  set aspect_range {1.0 1.4}
  set top_layer Metal5
  set sides {
    N {ch_* clk_ch}
    S {gain_* cfg_* ctl_* sts_* rst_* clk_core clk_scan scan_* test_mode}
  }
} elseif {$level eq "erie_fce"} {
  set max_utilization {}
  set aspect_range {1.9 2.1}
  set top_layer TopMetal1
  set sides {
    W {pkt_* cap_in_* clk_core clk_bus clk_scan rst_n test_mode scan_*}
    E {cap_out_*}
    N {ch0_* ch1_* clk_ch0 clk_ch1}
    S {ch2_* ch3_* clk_ch2 clk_ch3}
  }
  set partition_orientation {u_ch0 R0 u_ch1 MY u_ch2 MX u_ch3 R180}
  set max_partition_gap 40.0
} else {
  error "check_floorplan: unknown level $level"
}

# Read the flow's settings and the database
source $flow_dir/platform.tcl
source $flow_dir/$level/settings.tcl
puts "check_floorplan: $level, $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Sort the instances
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_*df* $name]} {
    lappend flops $inst
    if {![string match sg13g2_sdf* $name]} {
      lappend plain_flops $inst
    }
  }
}
puts [format "cells %d (%.0f um2), macros %d (%.0f um2), flops %d" \
  [llength $cells] $cell_area [llength $macros] $macro_area [llength $flops]]

# Utilization of the core by cells and macros
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$max_utilization ne ""} {
  result utilization [expr {$utilization <= $max_utilization}] \
    [format "%.1f%% of the core, at most %.0f%% before the tree and repair add area" \
      [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
} else {
  puts [format "INFO utilization: %.1f%% of the core, which the plan does not bound at this level" [expr {100 * $utilization}]]
}

# Aspect of the die, width over height
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
lassign $aspect_range low high
result aspect [expr {$aspect >= $low && $aspect <= $high}] \
  [format "%.1f x %.1f um, %.3f wide (plan %.1f to %.1f)" $width $height $aspect $low $high]

# Keep-outs around every macro free of standard cells
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
result keep_outs [expr {$macro_halo > 0 && [llength $intruders] == 0}] \
  "cells kept $macro_halo um from [llength $macros] macros" $intruders

# Pin sides
set misplaced {}
set unplanned {}
set counted [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $sides {
    if {[matches_any $patterns $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    lappend unplanned $name
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    N [expr {[$die yMax] - [$box yMax]}] S [expr {[$box yMin] - [$die yMin]}] \
    E [expr {[$die xMax] - [$box xMax]}] W [expr {[$box xMin] - [$die xMin]}]]
  set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {[llength [$bterm getBPins]] == 0 || $nearest ne $wanted} {
    lappend misplaced "$name on $nearest"
  }
  dict incr counted $wanted
}
set placed [join [lmap {side count} $counted {list $count on $side}] {, }]
result pin_sides [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] "$placed" \
  [concat $misplaced [lmap name $unplanned {list $name with no planned edge}]]

# Macro orientation
if {$level eq "fce_channel"} {
  set banks [lsort -integer -decreasing -index 1 [lmap macro $macros {
    list $macro [[$macro getBBox] yMin]
  }]]
  set wrong {}
  foreach entry $banks expected {R0 R0 MX MX} {
    set macro [lindex $entry 0]
    if {[$macro getOrient] ne $expected} {
      lappend wrong "[$macro getName] [$macro getOrient] (plan $expected)"
    }
  }
  result orientation [expr {[llength $banks] == 4 && [llength $wrong] == 0}] \
    "[llength $banks] banks, north pair R0 and south pair MX" $wrong
} else {
  set wrong {}
  foreach {name expected} $partition_orientation {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
    } elseif {[$inst getOrient] ne $expected} {
      lappend wrong "$name [$inst getOrient] (plan $expected)"
    }
  }
  result orientation [expr {[llength $wrong] == 0}] "u_ch0 R0, u_ch1 MY, u_ch2 MX, u_ch3 R180" $wrong

  # Partition rows and the channels between neighbours
  set boxes [dict create]
  foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {[dict size $boxes] == 4} {
    lassign [dict get $boxes u_ch0] x00 y00 x01 y01
    lassign [dict get $boxes u_ch1] x10 y10 x11 y11
    lassign [dict get $boxes u_ch2] x20 y20 x21 y21
    lassign [dict get $boxes u_ch3] x30 y30 x31 y31
    set rows_ok [expr {min($y00, $y10) >= max($y21, $y31) && $x01 <= $x10 && $x21 <= $x30}]
    result partition_rows $rows_ok "u_ch0 and u_ch1 north of u_ch2 and u_ch3, channel 0 and 2 to the west"
    set north_gap [expr {$x10 - $x01}]
    set south_gap [expr {$x30 - $x21}]
    result partition_channels [expr {$north_gap <= $max_partition_gap && $south_gap <= $max_partition_gap}] \
      [format "%.1f um between u_ch0 and u_ch1, %.1f um between u_ch2 and u_ch3 (at most %.0f)" $north_gap $south_gap $max_partition_gap]
  } else {
    result partition_rows 0 "[dict size $boxes] of 4 partitions found"
  }
}

# Every flop a scan flop
result scan_flops [expr {[llength $flops] > 0 && [llength $plain_flops] == 0}] \
  "[expr {[llength $flops] - [llength $plain_flops]}] of [llength $flops] flops are scan flops" [lmap inst $plain_flops {$inst getName}]

# Follow a net, through buffers and inverters, to the inputs that carry a chain on
proc chain_sinks {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dl* $master] && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Trace each chain from its scan_in bit to its scan_out bit
set on_chain [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set nets [list [$start getNet]]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step <= [llength $flops] + 4 * [llength $macros] + 100} {incr step} {
    set sinks {}
    foreach net $nets {
      lappend sinks {*}[chain_sinks $net]
    }
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : $last}] ([llength $sinks] next elements)"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $item"
      } elseif {[string match $sync_first_stage $last]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage $last"
      }
      set ended 1
      break
    } elseif {$kind eq "block"} {
      set inst [$item getInst]
      set bit [string map {scan_in scan_out} [[$item getMTerm] getName]]
      set onward [$inst findITerm $bit]
      if {$onward eq "NULL" || [$onward getNet] eq "NULL"} {
        lappend chain_faults "chain $chain stops at [$inst getName]/$bit"
        break
      }
      if {[string match $sync_first_stage $last]} {
        lappend chain_faults "chain $chain leaves the level on the synchronizer stage $last"
      }
      set last [$inst getName]
      set nets [list [$onward getNet]]
    } else {
      set name [$item getName]
      if {$kind eq "flop"} {
        if {[dict exists $on_chain $name]} {
          lappend chain_faults "chain $chain meets $name twice"
          break
        }
        dict set on_chain $name $chain
        incr length
      }
      set last $name
      set nets [output_nets $item]
    }
  }
  if {!$ended && [llength $chain_faults] == 0} {
    lappend chain_faults "chain $chain never reaches scan_out"
  }
  lappend lengths $length
}
set missed [expr {[llength $flops] - [llength $plain_flops] - [dict size $on_chain]}]
if {$missed > 0} {
  lappend chain_faults "$missed scan flops on no chain"
}
result scan_chains [expr {[llength $chain_faults] == 0}] "$scan_chains chains of [join $lengths {, }] flops" $chain_faults

# Routing layers
set tech [ord::get_db_tech]
set wanted_layer [[$tech findLayer $top_layer] getRoutingLevel]
set block_layer [$block getMaxRoutingLayer]
set layer_faults {}
if {$max_routing_layer ne $top_layer} {
  lappend layer_faults "the flow routes to $max_routing_layer"
}
if {$block_layer > 0 && $block_layer != $wanted_layer} {
  lappend layer_faults "the database routes to level $block_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $wanted_layer} {
        lappend layer_faults "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
result routing_layers [expr {[llength $layer_faults] == 0}] "signals on $min_routing_layer to $top_layer" $layer_faults

puts "check_floorplan: $level, $passed of [expr {$passed + $failed}] checks passed"
exit [expr {$failed > 0}]
