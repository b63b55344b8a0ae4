# Scan chain trace of a database

set database $::env(DATABASE)
set out_dir $::env(OUT_DIR)
set chain_count $::env(SCAN_CHAINS)
set partition_table [expr {[info exists ::env(PARTITION_CHAINS)] ? $::env(PARTITION_CHAINS) : ""}]

proc fail {message} {
  puts "scan trace: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  fail "database $database is missing"
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
puts "scan trace: $level from $database"

# Read the partition's chains, which the top's chains pass through
set partition_flops 0
if {$partition_table ne ""} {
  if {![file exists $partition_table]} {
    fail "partition chain table $partition_table is missing"
  }
  set handle [open $partition_table]
  set lines [split [read $handle] "\n"]
  close $handle
  set partition_flops ""
  foreach line $lines {
    if {[regexp {^chain (\d+) flops (\d+) inverted ([01])$} $line -> chain flops inverted]} {
      set partition_chain($chain) [list $flops $inverted]
    } elseif {![regexp {^scan_flops (\d+)$} $line -> partition_flops] && $line ne "" && ![string match "#*" $line]} {
      fail "cannot parse '$line' in $partition_table"
    }
  }
  if {$partition_flops eq ""} {
    fail "$partition_table gives no scan flop count"
  }
}

# Sort the sequential cells
set scan_flops {}
set plain_flops {}
set blocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$inst getName]
  } elseif {[[$inst getMaster] isBlock] && ![string match RM_IHPSG13_* $master]} {
    lappend blocks [$inst getName]
  }
}
set total_flops [expr {[llength $scan_flops] + [llength $blocks] * $partition_flops}]
puts "scan trace: [llength $scan_flops] scan flops, [llength $plain_flops] plain flops, [llength $blocks] partitions"
if {[llength $blocks] > 0 && $partition_table eq ""} {
  fail "$level contains partitions ([join $blocks {, }]) but no partition chain table was given"
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Walk each chain back from its output port to its input port
set faults {}
set chain_rows {}
set step_limit [expr {[llength [$block getInsts]] + 10}]
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} {
    fail "port scan_out\[$chain\] is missing"
  }
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set buffers 0
  set inverted 0
  set fault ""
  set steps 0
  while {$fault eq ""} {
    if {[incr steps] > $step_limit} {
      set fault "the chain loops"
      break
    }
    if {$net eq "NULL"} {
      set fault "an unconnected pin after $flops flops"
      break
    }
    set source ""
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set source [$port getName]
      }
    }
    if {$source ne ""} {
      if {$source ne "scan_in\[$chain\]"} {
        set fault "it starts at port $source"
      }
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set fault "net [$net getName] has no driver after $flops flops"
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin in {Q Q_N}} {
      if {[info exists on_chain($name)]} {
        set fault "$name is on chain $on_chain($name) too"
        break
      }
      set on_chain($name) $chain
      incr flops
      set inverted [expr {$inverted ^ ($pin eq "Q_N")}]
      set net [input_net $inst SCD]
    } elseif {[string match sg13g2_dl* $master] && $pin eq "Q"} {
      incr latches
      set net [input_net $inst D]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      incr buffers
      set net [input_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr buffers
      set inverted [expr {!$inverted}]
      set net [input_net $inst A]
    } elseif {$name in $blocks && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      if {![info exists partition_chain($inner)]} {
        set fault "the partition table has no chain $inner"
        break
      }
      lassign $partition_chain($inner) inner_flops inner_inverted
      incr flops $inner_flops
      set inverted [expr {$inverted ^ $inner_inverted}]
      lappend segments($chain) "$name:$inner"
      set net [input_net $inst "scan_in\[$inner\]"]
    } else {
      set fault "$name ($master/$pin) drives the chain after $flops flops"
    }
  }
  if {$fault ne ""} {
    lappend faults "chain $chain: $fault"
    puts "scan trace: chain $chain is broken: $fault"
    set flops 0
  } else {
    set through [expr {[info exists segments($chain)] ? " through [join [lreverse $segments($chain)] {, }]" : ""}]
    puts "scan trace: chain $chain has $flops flops, $latches latches, $buffers buffers, inverted $inverted$through"
  }
  lappend chain_rows "chain $chain flops $flops inverted $inverted"
}

# Every scan flop of the level must sit on a chain
set missing {}
foreach name $scan_flops {
  if {![info exists on_chain($name)]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend faults "[llength $missing] scan flops on no chain, e.g. [lrange $missing 0 2]"
}
if {[llength $plain_flops] > 0} {
  lappend faults "[llength $plain_flops] flops without scan, e.g. [lrange $plain_flops 0 2]"
}

# A synchronizer's first stage may drive nothing but its second stage, whose scan input it also feeds: a lockup latch
# or another flop after it would sample a metastable value in func mode
set sync_pattern [expr {[info exists ::env(SYNC_FIRST_STAGE)] ? $::env(SYNC_FIRST_STAGE) : "*stage1*"}]
set first_stages 0
foreach name $scan_flops {
  if {![string match $sync_pattern $name]} {
    continue
  }
  incr first_stages
  set inst [$block findInst $name]
  set loads [lsort -unique [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [$iterm getInst] getName
  }]]
  set load_inst [expr {[llength $loads] == 1 ? [$block findInst [lindex $loads 0]] : "NULL"}]
  set stage_net [[$inst findITerm Q] getNet]
  set load_pins {}
  if {$load_inst ne "NULL"} {
    set load_pins [lmap pin {D SCD} {$load_inst findITerm $pin}]
  }
  if {$load_inst eq "NULL" || "NULL" in $load_pins
      || [lsort -unique [lmap pin $load_pins {expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}}]]
         ne [list [$stage_net getName]]} {
    lappend faults "synchronizer first stage $name drives [join $loads {, }], not its second stage alone on D and SCD"
  }
}
if {$first_stages == 0} {
  lappend faults "no synchronizer first stage matches $sync_pattern"
}
puts "scan trace: $first_stages synchronizer first stages checked"

# A net that keeps a port's name after the port has moved off it joins the two in any netlist written from here
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    lappend faults "net [$net getName] carries the name of a port that is not on it, so a netlist written from here shorts the two"
  }
}

# Write the chain table
file mkdir $out_dir
set handle [open $out_dir/chains.txt w]
puts $handle "# $level from $database"
puts $handle [join $chain_rows "\n"]
puts $handle "scan_flops $total_flops"
close $handle
puts "scan trace: $total_flops scan flops in $level, table in $out_dir/chains.txt"

# Write the lengths that the bench expects, and enough cycles to find a chain twice as long
set longest 0
set lengths {}
set inverted_bits ""
foreach row $chain_rows {
  lassign $row - - - flops - inverted
  lappend lengths $flops
  set inverted_bits "$inverted$inverted_bits"
  set longest [expr {max($longest, $flops)}]
}
set handle [open $out_dir/expected.svh w]
puts $handle "localparam int CHAINS = $chain_count;"
puts $handle "localparam int EXPECTED_FLOPS \[CHAINS\] = '{[join $lengths {, }]};"
puts $handle "localparam bit \[CHAINS-1:0\] INVERTED = $chain_count'b$inverted_bits;"
puts $handle "localparam int CYCLES = [expr {2 * $longest + 512}];"
close $handle

# Write the bench's instance of the level, held in shift
set handle [open $out_dir/dut.svh w]
set connections {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set port [regsub {\[\d+\]$} [$bterm getName] ""]
  if {[$bterm getSigType] in {POWER GROUND} || [info exists seen($port)]} {
    continue
  }
  set seen($port) 1
  if {[$bterm getIoType] eq "OUTPUT"} {
    set value [expr {$port eq "scan_out" ? "scan_out" : ""}]
  } elseif {$port in {clk_scan scan_in}} {
    set value $port
  } elseif {$port in {test_mode scan_en rst_n rst_core_n}} {
    set value "'1"
  } else {
    set value "'0"
  }
  lappend connections "  .$port\($value\)"
}
puts $handle "$level dut (\n[join $connections ",\n"]\n);"
close $handle

if {[llength $faults] > 0} {
  puts "scan trace: FAIL, [join $faults {; }]"
  exit 1
}
puts "scan trace: every scan flop is on one of $chain_count chains"
