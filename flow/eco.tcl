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

# Margins over the extracted parasitics, which sign-off's own extraction follows closely
set eco_setup_margin 0.02
set eco_hold_margin 0.03
set eco_buffer sg13g2_buf_4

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

proc electrical_misses {} {
  # The counts need the limit checks set up, which the report does
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_string_end
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

proc capacitance_violators {} {
  # Driver pins over their capacitance limit, from the limit report
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: cannot read the capacitance report line '$line'"
    }
  }
  return $pins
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

extract_corners $level_dir/9_detail_route.odb before
report_stage_timing eco_before extracted
set setup_wns [sta::worst_slack_scene slow max]
set hold_wns [sta::worst_slack_scene fast min]
set electrical [electrical_misses]
puts "eco: before, setup [ns $setup_wns] ns, hold [ns $hold_wns] ns, $electrical electrical misses"

if {$setup_wns < 0 || $hold_wns < 0 || $electrical > 0} {
  set clock_cells_before [clock_cell_masters]
  set signatures_before [connection_signatures]
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires; new wires are estimated
  global_route -start_incremental
  repair_design

  # Design repair estimates the wires, so it can miss a driver whose routed wire is over its limit: buffer each such
  # driver beside its pin, so that the long wire hangs on the buffer
  set buffered 0
  foreach name [capacitance_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # An output port over its limit: buffer the pin that drives it
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "eco: cannot find $name, which the capacitance report lists"
      }
      set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
      if {$pin eq ""} {
        error "eco: no cell drives the port $name, which the capacitance report lists"
      }
    }
    puts "eco: [get_full_name $pin] is over its capacitance limit"
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [pin_centre $iterm] x y
    insert_buffer -buffer_cell $eco_buffer -net $net -location [list $x $y] -buffer_name eco_load_$buffered \
      -net_name eco_load_${buffered}_net
    incr buffered
  }
  puts "eco: $buffered drivers over their capacitance limit buffered"
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $eco_hold_margin -repair_tns 100

  # Legalise only the new and resized cells; the rest stay where they are routed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose -report_file_name $level_dir/reports/eco_check.rpt
  restore_clock_cells $clock_cells_before
  global_connect

  # Take the wires off every net whose pins changed or moved, and route those nets again
  set signatures_after [connection_signatures]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne \
        [dict get $signatures_after $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells more,\
    [expr {[dict size $placed_before] - [llength $locked]}] changed or moved, $rerouted nets to route again"
  global_route -end_incremental
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  set drc_report $level_dir/reports/eco_drc.rpt
  set route_args [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args
  if {[check_antennas -report_file $level_dir/reports/eco_antennas.rpt] > 0} {
    repair_antennas [lindex $antenna_cell 0] -ratio_margin 10
    global_connect
    detailed_route {*}$route_args
  }
  set antenna_nets [check_antennas -report_file $level_dir/reports/eco_antennas.rpt]
  set markers 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  set handle [open $level_dir/reports/eco_markers.txt w]
  puts $handle "drc_markers $markers"
  puts $handle "antenna_nets $antenna_nets"
  close $handle
  puts "eco: routed with $markers markers, $antenna_nets nets over the antenna ratio"
  if {$markers > 0} {
    error "eco: $markers router markers remain, see $drc_report"
  }

  # Judge the result on new extraction of the written database
  write_db $level_dir/9_eco.tmp.odb
  extract_corners $level_dir/9_eco.tmp.odb after
} else {
  write_db $level_dir/9_eco.tmp.odb
}
report_stage_design eco
report_stage_timing eco extracted
puts "eco: after, setup [ns [sta::worst_slack_scene slow max]] ns, hold [ns [sta::worst_slack_scene fast min]] ns,\
  [electrical_misses] electrical misses"
file rename -force $level_dir/9_eco.tmp.odb $level_dir/9_eco.odb
