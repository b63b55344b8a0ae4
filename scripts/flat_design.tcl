# Flat design of both levels in OpenSTA

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 3}]
set time_limit [expr {[info exists ::env(FLAT_TIME_LIMIT)] ? $::env(FLAT_TIME_LIMIT) : 3600}]
set top erie_fce
set partition fce_channel
set instances {u_ch0 u_ch1 u_ch2 u_ch3}
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set pre_tree_stages {1_synth 2_scan 3_floorplan 4_pdn 5_global_place 6_detail_place}

proc ns {seconds} {
  return [format "%.3f" [expr {$seconds * 1e9}]]
}

# Find or write the netlist of a level at a stage, and find its parasitics
proc prepare_level {level stage out_dir name} {
  global build root threads partition
  set base $build/$level/$stage
  set estimate ""
  if {[file exists $base.v]} {
    set netlist $base.v
  } elseif {[file exists $base.odb]} {
    set netlist $out_dir/${level}_$stage.v
    set estimate $out_dir/${level}_${stage}_estimated.spef
    puts "$name: writing the netlist of $base.odb"
    set ::env(DATABASE) $base.odb
    set ::env(NETLIST) $netlist
    set ::env(ESTIMATED_SPEF) $estimate
    set ::env(BLOCK_LIBERTY_$partition) $build/$partition/views/${partition}_slow.lib
    if {[catch {exec openroad -no_splash -no_init -threads $threads -exit $root/scripts/write_netlist.tcl 2>@1} log]} {
      puts $log
      fail "cannot write the netlist of $base.odb"
    }
    puts [join [lsearch -all -inline [split $log "\n"] write_netlist:*] "\n"]
  } else {
    fail "neither $base.v nor $base.odb exists"
  }
  set spef {}
  set source "none, wires not counted"
  foreach corner {slow fast} {
    if {[file exists ${base}_$corner.spef]} {
      dict set spef $corner ${base}_$corner.spef
      set source extracted
    } elseif {[file exists $base.spef]} {
      dict set spef $corner $base.spef
      set source extracted
    } elseif {$estimate ne "" && [file exists $estimate]} {
      dict set spef $corner $estimate
      set source "estimated from placement"
    } else {
      dict set spef $corner ""
    }
  }
  puts "$name: $level netlist $netlist, parasitics $source"
  return [list $netlist $spef $source]
}

# Start a session of this same script with the given environment, show its progress and return its result lines
proc run_session {script settings name} {
  global threads time_limit
  foreach {variable value} $settings {
    set ::env($variable) $value
  }
  set results {}
  set pipe [open "|timeout $time_limit sta -no_splash -threads $threads -exit $script 2>@1"]
  while {[gets $pipe line] >= 0} {
    if {[regexp "^$name: result (.*)\$" $line -> fields]} {
      lappend results $fields
    } elseif {[string match "$name:*" $line] || [string match "Error*" $line]} {
      puts $line
    }
  }
  if {[catch {close $pipe} message]} {
    fail "a session stopped: $message"
  }
  return $results
}

# Load the corners, link the top over the partition's netlist, and annotate each level's parasitics
proc load_flat_design {corners top_netlist partition_netlist top_spef partition_spef} {
  global cell_lib sram_lib sram_corner srams top partition instances
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach sram $srams {
      read_liberty -corner $corner $sram_lib/${sram}_$sram_corner($corner).lib
    }
  }
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_design $top
  set blocks [get_cells -quiet -filter "ref_name == $partition" *]
  if {[llength $blocks] != [llength $instances]} {
    fail "found [llength $blocks] instances of $partition, expected [llength $instances]"
  }
  # OpenSTA drops what it has read at each read_spef, so the levels' parasitics are merged into one file first
  global root out_dir
  foreach corner $corners {
    set top_file [dict get $top_spef $corner]
    set partition_file [dict get $partition_spef $corner]
    if {$top_file ne "" && $partition_file ne ""} {
      set merged $out_dir/flat_$corner.spef
      if {[catch {exec python3 $root/scripts/merge_spef.py $merged $top_file $partition_file {*}$instances} message]} {
        fail "cannot merge the parasitics: $message"
      }
      read_spef -corner $corner $merged
    } elseif {$top_file ne "" || $partition_file ne ""} {
      fail "only one level has parasitics at the $corner corner ($top_file$partition_file)"
    }
  }
  return $blocks
}
