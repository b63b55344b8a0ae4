# Hand-off views check

source [file join [file dirname [info script]] common.tcl]
set handoff_step "handoff check"
source $flow_dir/handoff_common.tcl
if {[info exists ::env(HANDOFF_CHECK_DIR)]} {
  set handoff_dir $::env(HANDOFF_CHECK_DIR)
}
set view_corners {slow typ fast}
puts "$handoff_step: views in $handoff_dir"

# Require every view
set views [list $top.gds $top.lef $top.v ${top}_pg.v]
foreach corner $view_corners {
  lappend views ${top}_$corner.lib ${top}_$corner.spef
}
foreach mode {func shift} {
  lappend views ${top}_$mode.sdc
}
foreach view $views {
  require_input $handoff_dir/$view
}

# Read the abstract over the kit's and the macros' own
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $macro_lef($master)
}
read_lef $handoff_dir/$top.lef
set abstract [[[ord::get_db] findLib $top] findMaster $top]
if {$abstract eq "NULL"} {
  handoff_fail "$top.lef holds no macro $top"
}
set pins {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
puts "$handoff_step: $top.lef read, [dict size $pins] signal pins"

# Link the netlist over the kit's and the macros' views, and compare its ports with the abstract's pins
define_corners {*}$view_corners
foreach corner $view_corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner $macro_lib($master,$corner)
  }
}
read_verilog $handoff_dir/$top.v
link_design $top
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
foreach {name direction} $ports {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
    handoff_fail "port $name of $top.v is missing from $top.lef or not an $direction there"
  }
}
if {[dict size $ports] != [dict size $pins]} {
  handoff_fail "$top.v has [dict size $ports] ports, $top.lef [dict size $pins] signal pins"
}
set instances [llength [$block getInsts]]
puts "$handoff_step: $top.v linked, $instances instances, [dict size $ports] ports as in $top.lef"

# Check that the netlist with supply pins ties every instance's supply pins to the supply nets
set handle [open $handoff_dir/${top}_pg.v]
set text [read $handle]
close $handle
set supplied 0
set statements [regexp -all -inline {\n (\S+) (\\\S+ |\S+) \(([^;]*)\);} $text]
unset text
foreach {statement master name connections} $statements {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    handoff_fail "${top}_pg.v instantiates $master, which no view gives"
  }
  foreach mterm [$cell getMTerms] {
    set type [$mterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [expr {$type eq "POWER" ? [lindex $supply_nets 0] : [lindex $supply_nets 1]}]
    set pin [$mterm getName]
    set pin [expr {[regexp {[^A-Za-z0-9_]} $pin] ? "\\$pin " : $pin}]
    if {[string first ".$pin\($net\)" $connections] < 0} {
      handoff_fail "${top}_pg.v: [string trim $name] does not tie $pin to $net"
    }
  }
  incr supplied
}
if {$supplied != $instances} {
  handoff_fail "${top}_pg.v has $supplied instances, $top.v $instances"
}
puts "$handoff_step: ${top}_pg.v ties the supply pins of all $supplied instances"

# Read each corner's model and compare its pins with the abstract's. write_timing_model gives the supply ports as
# plain input pins, which are counted apart.
foreach corner $view_corners {
  read_liberty -corner $corner $handoff_dir/${top}_$corner.lib
  set cell [get_lib_cells -quiet ${top}_$corner/$top]
  if {$cell eq ""} {
    handoff_fail "${top}_$corner.lib holds no cell $top in a library ${top}_$corner"
  }
  set model_pins {}
  set supply_inputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    if {[get_name $pin] in $supply_nets} {
      lappend supply_inputs [get_name $pin]
      continue
    }
    dict set model_pins [get_name $pin] [get_property $pin direction]
  }
  foreach {name direction} $pins {
    if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne $direction} {
      handoff_fail "${top}_$corner.lib: pin $name is missing or not an $direction"
    }
  }
  if {[dict size $model_pins] != [dict size $pins]} {
    handoff_fail "${top}_$corner.lib has [dict size $model_pins] signal pins, $top.lef [dict size $pins]"
  }
}
puts "$handoff_step: the models' pins match $top.lef at [join $view_corners {, }]; supply pins as plain inputs:\
  [expr {[llength $supply_inputs] ? $supply_inputs : "none"}]"

# Read a model's delays and supply from its text
proc model_delays {file} {
  set delays {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*(\S+);} $line -> voltage]} {
      dict set delays voltage $voltage
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related clock
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> edge]} {
      gets $handle line
      if {[string match *index_1* $line]} {
        gets $handle line
      }
      if {![regexp {values\("([-0-9.eE]+)} $line -> value]} {
        error "$file: unread table after $pin $related $type $edge: $line"
      }
      dict set delays arcs "$pin $related $type $edge" $value
    }
  }
  close $handle
  return $delays
}

proc nominal_voltage {file} {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*(\S+);} $line -> voltage]} {
      close $handle
      return $voltage
    }
  }
  close $handle
  error "$file gives no nom_voltage"
}

# Require every delay of the model to fall from the slow to the typical and the fast corner, because a model written
# with another corner loaded carries that corner's delays
foreach corner $view_corners {
  set delays($corner) [model_delays $handoff_dir/${top}_$corner.lib]
  set voltage [nominal_voltage $cell_lib($corner)]
  if {![dict exists $delays($corner) voltage] || [dict get $delays($corner) voltage] != $voltage} {
    handoff_fail "${top}_$corner.lib is not at the $corner cells' $voltage V"
  }
}
set arcs [dict keys [dict get $delays(slow) arcs]]
if {[llength $arcs] == 0} {
  handoff_fail "${top}_slow.lib has no delay arcs"
}
set unordered {}
foreach arc $arcs {
  foreach corner {typ fast} {
    if {![dict exists $delays($corner) arcs $arc]} {
      handoff_fail "${top}_$corner.lib has no arc $arc"
    }
  }
  set slow [dict get $delays(slow) arcs $arc]
  set typ [dict get $delays(typ) arcs $arc]
  set fast [dict get $delays(fast) arcs $arc]
  if {!($slow > $typ && $typ > $fast)} {
    lappend unordered "$arc: $slow, $typ, $fast"
  }
}
if {[llength $unordered] > 0} {
  puts [join [lrange $unordered 0 9] "\n"]
  handoff_fail "[llength $unordered] of [llength $arcs] delays do not fall from slow to typ to fast"
}
puts "$handoff_step: all [llength $arcs] delays of the models fall from slow to typ to fast"

# Require each clock's least tree path to be no longer than its longest, at every corner (release 1.2's first model
# gave clk_scan a max of 1.71 ns under a min of 3.47 ns at the typical corner)
set tree_paths 0
set crossed {}
foreach corner $view_corners {
  dict for {arc min} [dict get $delays($corner) arcs] {
    lassign $arc pin related type edge
    if {$type ne "min_clock_tree_path"} {
      continue
    }
    set max_arc [list $pin $related max_clock_tree_path $edge]
    if {![dict exists $delays($corner) arcs $max_arc]} {
      handoff_fail "${top}_$corner.lib gives $pin a min_clock_tree_path $edge and no max"
    }
    set max [dict get $delays($corner) arcs $max_arc]
    incr tree_paths
    if {$min > $max} {
      lappend crossed "$corner $pin $edge: min $min, max $max"
    }
  }
}
if {[llength $crossed] > 0} {
  puts [join [lrange $crossed 0 9] "\n"]
  handoff_fail "[llength $crossed] of $tree_paths clock tree paths have their min above their max"
}
puts "$handoff_step: the min of all $tree_paths clock tree paths is at most their max"
puts "$handoff_step: PASS ($level)"
