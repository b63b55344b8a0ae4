# Global route

source [file join [file dirname [info script]] common.tcl]

read_db $level_dir/7_cts.odb
read_libraries
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Guard each input port with a diode beside its pin, because the level's abstract carries no antenna areas, so that
# a long wire outside reaches the gates inside unchecked. In release 1.2 the top's wire into u_ch2's cfg_addr[4]
# gave the partition's two input gates a cumulative ratio of 269.5 on Metal2 under the kit's antenna deck made
# stricter, as the top's diode beside the pin was reached only through a higher metal.
# Only a partition's: 308 diodes at the top's own input ports overflowed the channel between the north partitions and
# the die's edge in global route (33 overflows, antenna-guard2).
set port_diodes 0
set diode_master [[ord::get_db] findMaster [lindex $antenna_cell 0]]
foreach bterm [expr {[llength $block_masters] == 0 ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_$port_diodes"]
  [$diode findITerm [lindex $antenna_cell 1]] connect $net
  set box [$bterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr port_diodes
}
if {$port_diodes > 0} {
  global_connect
  detailed_placement
  puts "antennas: $port_diodes diodes beside the input ports' pins"
}

# Guard each net across a partition's edge with a diode beside the partition's input pin and beside each gate that
# the partition drives, because its abstract carries no antenna areas and the repair below cannot see those nets
set diodes 0
set diode_master [[ord::get_db] findMaster [lindex $antenna_cell 0]]
foreach partition [macro_instances $block_masters] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set guarded [list $iterm]
    } else {
      set guarded {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend guarded $load
        }
      }
    }
    foreach pin $guarded {
      set diode [odb::dbInst_create $block $diode_master "partition_diode_$diodes"]
      [$diode findITerm [lindex $antenna_cell 1]] connect $net
      set box [$pin getBBox]
      $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement -verbose -report_file_name $level_dir/reports/global_route_check.rpt
  puts "antennas: $diodes diodes beside the partitions' pins"
}

# Take out the chains of single-load buffers that setup repair strings on some paths and then fails on. In top-final2
# repair at global placement put 40 rebuffer cells in series on u_engine.u_mac_q.accumulator[17] to
# u_engine.state_write_q[34]; removing the 66 cells of such chains took placement setup from -0.646 to -0.531 ns.
proc single_buffer_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [string match rebuffer* [$load getName]]
      && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
    return $load
  }
  return ""
}

proc remove_buffer_chains {} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set members [list [$inst getName]]
    set next [single_buffer_load $inst]
    while {$next ne "" && [llength $members] < 1000} {
      lappend members [$next getName]
      set next [single_buffer_load $next]
    }
    if {[llength $members] >= 4} {
      foreach name $members {
        dict set chained $name 1
      }
    }
  }
  set names [dict keys $chained]
  puts "global route: [llength $names] buffers in chains of four or more single-load rebuffer cells"

  # remove_buffers with no name strips every buffer, the clock trees too
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    detailed_placement
  }
}
# Remove them only here, before the first route: remove_buffers inside the incremental route crashed in the router's
# net callback (signal 11 in GlobalRouter::removeNet, top-final3)
remove_buffer_chains
estimate_parasitics -placement

# Route signals up to the level's top layer, with the capacity that the level holds back on each layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and keep a failed result for the congestion picture. A few overflows left after the level's iterations get
# one more route with three times as many, since the router still converges there (top-final2: 3 overflows in the
# north edge channel beside u_ch0's port buffers).
set congestion $level_dir/reports/global_route_congestion.rpt
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion -verbose} \
    message]} {
  puts "global route: congestion left after $congestion_iterations iterations ($message); routing again"
  if {[catch {global_route -congestion_iterations [expr {3 * $congestion_iterations}] \
      -congestion_report_file $congestion -verbose} message]} {
    write_db $level_dir/8_global_route_failed.odb
    error "global route failed: $message, congestion in $congestion"
  }
}
report_stage_timing global_route_unrepaired global_routing

# Repair what the routed wires show, then reroute the moved cells' nets
set setup_wns [sta::worst_slack_scene slow max]
set hold_wns [sta::worst_slack_scene fast min]
if {$setup_wns < 0 || $hold_wns < 0} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {![info exists route_setup_margin]} {
    set route_setup_margin $setup_margin
  }
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  # The incremental route has no congestion iterations of its own; where it leaves overflow, route every net again
  if {[catch {global_route -end_incremental -congestion_report_file $congestion} message]} {
    puts "global route: the incremental route left congestion ($message); routing every net again"
    if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion \
        -verbose} message]} {
      write_db $level_dir/8_global_route_failed.odb
      error "global route failed after repair: $message, congestion in $congestion"
    }
  }
  global_connect
}

# Repair antennas with diodes and jumpers, with a margin on the ratio
repair_antennas [lindex $antenna_cell 0] -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose -report_file_name $level_dir/reports/global_route_check.rpt
check_antennas -report_file $level_dir/reports/global_route_antennas.rpt
check_supply_pins

report_stage_design global_route
report_stage_timing global_route global_routing
write_db $level_dir/8_global_route.odb
