# Hand-off timing model

source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)
set handoff_step "handoff liberty $corner"
source $flow_dir/handoff_common.tcl

# Time one corner a session, so that the model keeps its own corner's delays
set corners [list $corner]
require_input $final.odb
require_input ${final}_$corner.spef
foreach master $macro_masters {
  require_input $macro_lib($master,$corner)
}
read_db $final.odb
read_libraries
read_spef ${final}_$corner.spef
puts "$handoff_step: parasitics from ${final}_$corner.spef"

# Read the flow constraints without their port drivers, which the model would count into every arc. The top's
# constraints have no views mode, so set_driving_cell is set aside while they are read, at both levels alike.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::sdc_mode flow
set ::clock_tree_built 1
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {
  incr ::handoff_drivers_skipped
}
set handoff_drivers_skipped 0
load_timing
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
puts "$handoff_step: constraints in flow mode, $handoff_drivers_skipped set_driving_cell commands left out"

# Write the model, which holds the partitions' own views at the top. Note that write_timing_model leaves the
# derates out, and gives each output one delay for early and late paths, so the model carries no OCV margin.
set model $handoff_dir/${top}_$corner.lib
# Give each clock port the tree path that timing finds. write_timing_model picks the sink of least and of most latency
# with the partitions' own trees counted, but writes that sink's pin arrival alone, so where the sink is a partition's
# clock pin its tree is lost (release 1.2 at the typical corner: clk_scan max 1.71 ns under its min 3.47 ns, and each
# clk_ch 0.0005 ns, to which the partition's clk_ch tree adds about 1 ns). The latency that report_clock_latency gives
# with the internal latency of the partitions' views replaces both bounds, rise and fall.
proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 5
  set text [sta::redirect_string_end]
  set latency {}
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edge [expr {$from eq $to ? $from : ""}]
    } elseif {$edge ne "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> min max]} {
      dict set latency $edge [list $min $max]
      set edge ""
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $latency $edge]} {
      handoff_fail "report_clock_latency gives no $edge latency for $clock:\n$text"
    }
  }
  return $latency
}

set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      dict lappend port_clocks [get_full_name $source] [get_name $clock]
    }
  }
}
# Take the latencies without the constraints' OCV derates, which the model leaves out everywhere else
unset_timing_derate
set latencies {}
dict for {port clocks} $port_clocks {
  if {[llength $clocks] == 1 && ![dict exists $latencies $clocks]} {
    dict set latencies $clocks [clock_latency $clocks]
  }
}
write_timing_model -library_name ${top}_$corner -cell_name $top $model
require_output $model

set handle [open $model]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set type ""
set sense ""
set edge ""
set replaced 0
set written {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
    set sense ""
  } elseif {[regexp {^\s*timing_sense\s*:\s*(\S+);} $line -> sense]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path;} $line -> type]} {
    if {![dict exists $port_clocks $pin] || [llength [dict get $port_clocks $pin]] != 1} {
      handoff_fail "the model gives $pin a clock tree path, but the constraints give it no single clock"
    }
    if {$sense ne "positive_unate"} {
      handoff_fail "the model gives $pin a $sense clock tree path, which this step cannot replace"
    }
  } elseif {$type ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")([-0-9.eE]+)("\);.*)$} $line -> head old tail]} {
    set clock [dict get $port_clocks $pin]
    set value [lindex [dict get $latencies $clock $edge] [expr {$type eq "min" ? 0 : 1}]]
    puts [format "%s: %s %s_clock_tree_path %s %.5f -> %.5f" $handoff_step $pin $type $edge $old $value]
    set line "$head[format %.5f $value]$tail"
    set edge ""
    incr replaced
  }
  lappend written $line
}
if {$replaced == 0} {
  handoff_fail "the model has no clock tree path to replace"
}
set handle [open $model w]
puts -nonewline $handle [join $written "\n"]
close $handle
puts "$handoff_step: $replaced clock tree path values replaced by the clocks' latency"
puts "$handoff_step: PASS ($level)"
