# ERIE-FCE top constraints

# Pick the mode
# func and shift are the sign-off modes. flow, used when neither is named, defines every clock and leaves the scan
# controls free, so that placement, the clock tree and repair see functional and shift paths in one session.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "erie_fce.sdc: unknown mode $sdc_mode (func, shift or flow)"
}
set functional [expr {$sdc_mode ne "shift"}]
set shifting [expr {$sdc_mode ne "func"}]

# Core clock
if {$functional} {
  create_clock -name clk_core -period 7.142 [get_ports clk_core]
  set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
}

# Channel clocks
if {$functional} {
  foreach channel {0 1 2 3} {
    create_clock -name clk_ch$channel -period 25.0 [get_ports clk_ch$channel]
    set_clock_uncertainty -setup 0.75 [get_clocks clk_ch$channel]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_ch$channel]
  }
}

# Capture bus clock
if {$functional} {
  create_clock -name clk_bus -period 10.0 [get_ports clk_bus]
  set_clock_uncertainty -setup 0.3 [get_clocks clk_bus]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_bus]
}

# Scan clock
if {$shifting} {
  create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
}

# clk_scan and the functional clocks meet only behind the root muxes, which test_mode switches while the clocks are
# stopped, so no path is launched by one and captured by the other. The functional clocks stay out of any group
# among themselves, as in func, so that each crossing keeps the bound of its own exception below.
if {$sdc_mode eq "flow"} {
  set_clock_groups -logically_exclusive -group clk_scan -group {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_bus}
}

# Implementation only: repair holds every transition to 1.0 ns, well inside the library's 2.5 ns limit. At that limit
# a weak gate could drive a long routed net in the noise lanes with a 2.25 ns transition and a 2.35 ns delay, which the
# placement estimate understated (top-final2, noise_req to u_noise.ahead[205], -0.197 ns). Sign-off's modes keep the
# library's limits.
if {$sdc_mode eq "flow"} {
  set ::flow_max_transition 1.0
  set_max_transition $::flow_max_transition [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls
if {$sdc_mode eq "func"} {
  # Hold test_mode and scan_en low, so that the root muxes pass the functional clocks, the reset synchronizers drive
  # their outputs, the root gates follow ctl_gate_en and every flop takes its functional data.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Hold clk_scan still, since the tester drives it only in shift. The partitions' views carry arcs from their
  # clk_scan pins, which would otherwise be clocked by nothing.
  set_case_analysis 0 [get_ports clk_scan]
} elseif {$sdc_mode eq "shift"} {
  # Hold test_mode and scan_en high, so that clk_scan reaches every root, the root gates stay open, the synchronized
  # resets stay released and every flop takes its scan data.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  # Hold the functional clocks still, since the root muxes of both levels deselect them in shift. The partitions'
  # views carry arcs from their clk_core and clk_ch pins, which would otherwise be clocked by nothing.
  set_case_analysis 0 [get_ports {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_bus}]
} else {
  # test_mode is a strap that is set while the clocks are stopped and never switches with them.
  set_false_path -from [get_ports test_mode]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Packet port
if {$functional} {
  set core [at_mean_arrival clk_core]
  set_input_delay {*}$core -max 3.2 [get_ports {pkt_data* pkt_valid}]
  set_input_delay {*}$core -min 0.0 [get_ports {pkt_data* pkt_valid}]
  set_output_delay {*}$core -max 3.2 [get_ports {pkt_ready pkt_status*}]
  set_output_delay {*}$core -min 0.0 [get_ports {pkt_ready pkt_status*}]
}

# Channel converter ports, 54 percent of the 25 ns period
if {$functional} {
  foreach channel {0 1 2 3} {
    set converter [at_mean_arrival clk_ch$channel]
    set_input_delay {*}$converter -max 13.5 [get_ports ch${channel}_in_*]
    set_input_delay {*}$converter -min 0.0 [get_ports ch${channel}_in_*]
    set_output_delay {*}$converter -max 13.5 [get_ports ch${channel}_out_*]
    set_output_delay {*}$converter -min 0.0 [get_ports ch${channel}_out_*]
  }
}

# Capture bus
if {$functional} {
  set bus [at_mean_arrival clk_bus]
  set_input_delay {*}$bus -max 4.5 [get_ports cap_in_*]
  set_input_delay {*}$bus -min 0.0 [get_ports cap_in_*]
  set_output_delay {*}$bus -max 5.0 [get_ports cap_out_*]
  set_output_delay {*}$bus -min 0.0 [get_ports cap_out_*]
}

# Tester timing in shift
# Every flop runs on clk_scan in shift, so every data port is timed against it: the tester drives and strobes
# within 10 ns of the scan edge.
if {$shifting} {
  set tester [at_mean_arrival clk_scan]
  set tester_inputs [get_ports {scan_in* pkt_data* pkt_valid ch*_in_* cap_in_*}]
  if {$sdc_mode eq "flow"} {
    lappend tester_inputs [get_ports scan_en]
  }
  set_input_delay {*}$tester -max 10.0 -add_delay $tester_inputs
  set_input_delay {*}$tester -min 0.0 -add_delay $tester_inputs
  set_output_delay {*}$tester -max 10.0 -add_delay [all_outputs]
  set_output_delay {*}$tester -min 0.0 -add_delay [all_outputs]
}

# Chip reset
# rst_n asserts asynchronously and each domain releases it through its own synchronizer, so it has no clock. Bound it
# so that the top's synchronizers and every partition see the assertion within 5 ns, which leaves the partition 2 ns
# to its own synchronizers inside one core period.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan paths on the functional clocks
# The chains shift only on clk_scan, and scan_en = 0 deselects every scan data pin, but the scan flop's setup check on
# that pin holds whatever scan_en is, also where a chain passes from one clock root to another. Bound those paths on
# the functional clocks, and the scan ports in functional mode, and leave their real timing to clk_scan.
if {$sdc_mode eq "func"} {
  # Bound the scan ports, which scan_en holds idle in this mode
  set_max_delay -ignore_clock_latency 10.0 -from [get_ports scan_in*]
  set_max_delay -ignore_clock_latency 10.0 -to [get_ports scan_out*]
}

# A lockup latch joins two chain segments and passes shift data only, so its data pin takes the same bound as the
# scan data pins. The scan data pins behind it, past any buffer, are launched at the latch's opening edge, up to half
# a converter period after the flop before it, so they take one converter period. The latch's enable pin is left
# out, because an exception to it times the clock arrival itself as data.
set lockup_data [get_pins -quiet scan_lockup_*/D]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
set lockup_loads [expr {[llength $lockup_outputs] ? [get_fanout -from $lockup_outputs -endpoints_only -flat] : {}}]
set lockup_load_names [lmap pin $lockup_loads {get_full_name $pin}]
set scan_data [concat [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name==SCD"] [get_pins -quiet u_ch*/scan_in*]]
set scan_data [concat [lmap pin $scan_data {if {[get_full_name $pin] in $lockup_load_names} continue; set pin}] \
  $lockup_data]
if {$sdc_mode eq "func"} {
  # Bound the chains, which the functional clocks never shift. The exceptions name endpoints only, because a clock
  # in their -from would carry the whole pin list into the tag of every clock path and make each query of the mean
  # clock arrival take minutes. In func the endpoints see the functional clocks alone.
  set_max_delay -ignore_clock_latency 10.0 -to $scan_data
  set_false_path -hold -to $scan_data
  if {[llength $lockup_loads]} {
    set_max_delay -ignore_clock_latency 25.0 -to $lockup_loads
    set_false_path -hold -to $lockup_loads
  }
} elseif {$functional} {
  # In flow a scan data pin is timed on its own root's functional clock like any short path, and on clk_scan in
  # shift. A chain changes root only at a lockup latch, so the latch's data pin and the scan data pins behind it
  # are the crossings on the functional clocks, and take the bounds and the hold cut.
  set functional_clocks [get_clocks {clk_core clk_ch0 clk_ch1 clk_ch2 clk_ch3 clk_bus}]
  if {[llength $lockup_data]} {
    set_max_delay -ignore_clock_latency 10.0 -from $functional_clocks -to $lockup_data
    set_false_path -hold -from $functional_clocks -to $lockup_data
  }
  if {[llength $lockup_loads]} {
    set_max_delay -ignore_clock_latency 25.0 -from $functional_clocks -to $lockup_loads
    set_false_path -hold -from $functional_clocks -to $lockup_loads
  }
}
