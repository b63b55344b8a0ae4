# Channel partition constraints

# Pick the mode
# func and shift are the sign-off modes. flow, used when neither is named, defines every clock and leaves the scan
# controls free, so that placement, the clock tree and repair see functional and shift paths in one session. views
# is flow without the ports' driving cell, which the timing views would otherwise count into every arc.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow views}} {
  error "fce_channel.sdc: unknown mode $sdc_mode (func, shift, flow or views)"
}
set free [expr {$sdc_mode in {flow views}}]
set functional [expr {$sdc_mode ne "shift"}]
set shifting [expr {$sdc_mode ne "func"}]

# Core clock
if {$functional} {
  create_clock -name clk_core -period 7.142 [get_ports clk_core]
  set_clock_uncertainty -setup 0.215 [get_clocks clk_core]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
}

# Converter clock, at its fastest rate
if {$functional} {
  create_clock -name clk_ch -period 25.0 [get_ports clk_ch]
  set_clock_uncertainty -setup 0.75 [get_clocks clk_ch]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_ch]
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
if {$free} {
  set_clock_groups -logically_exclusive -group clk_scan -group {clk_core clk_ch}
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls
if {$sdc_mode eq "func"} {
  # Hold test_mode and scan_en low, so that the root muxes pass the functional clocks, the reset synchronizers drive
  # their outputs, the root gate follows ctl_gate_en and every flop takes its functional data.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Hold test_mode and scan_en high, so that clk_scan reaches both roots, the root gate stays open, the resets stay
  # released and every flop takes its scan data.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # test_mode is a strap that is set while the clocks are stopped and never switches with them.
  set_false_path -from [get_ports test_mode]
}

# Port drive and load
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Converter ports
# The top gives its converter ports 54 percent of the 25 ns period outside the chip (13.5 ns) and allows 1.0 ns of
# wire between its pins and this partition's channel edge, so this side is budgeted 14.5 ns in and out.
if {$functional} {
  set converter [at_mean_arrival clk_ch]
  set_input_delay {*}$converter -max 14.5 [get_ports ch_in_*]
  set_input_delay {*}$converter -min 0.0 [get_ports ch_in_*]
  set_output_delay {*}$converter -max 14.5 [get_ports ch_out_*]
  set_output_delay {*}$converter -min 0.0 [get_ports ch_out_*]
}

# Spine ports
# Every spine port is registered on both sides, so the 7.142 ns period is split about evenly: the top's register and
# wire get 3.5 ns up to the pin, and this side gets 7.142 - 3.5 - 0.215 = 3.43 ns from the pin to its register.
# ctl_gate_en runs from a top register straight into the root gate, whose clock pin sits about 2 ns ahead of the
# registers that the budget counts from, so it is given 0.5 ns less on the top's side.
if {$functional} {
  set core [at_mean_arrival clk_core]
  set spine_inputs [get_ports {gain_* cfg_* ctl_run rst_core_n}]
  set_input_delay {*}$core -max 3.5 $spine_inputs
  set_input_delay {*}$core -min 0.0 $spine_inputs
  set_input_delay {*}$core -max 3.0 [get_ports ctl_gate_en]
  set_input_delay {*}$core -min 0.0 [get_ports ctl_gate_en]
  set_output_delay {*}$core -max 3.5 [get_ports sts_*]
  set_output_delay {*}$core -min 0.0 [get_ports sts_*]
}

# Tester timing in shift
# Every flop runs on clk_scan in shift, so every data port is timed against it: the tester drives and strobes
# within 10 ns of the scan edge.
if {$shifting} {
  set tester [at_mean_arrival clk_scan]
  set tester_inputs [get_ports {scan_in* ch_in_* gain_* cfg_* ctl_* rst_core_n}]
  if {$free} {
    lappend tester_inputs [get_ports scan_en]
  }
  set_input_delay {*}$tester -max 10.0 -add_delay $tester_inputs
  set_input_delay {*}$tester -min 0.0 -add_delay $tester_inputs
  set_output_delay {*}$tester -max 10.0 -add_delay [all_outputs]
  set_output_delay {*}$tester -min 0.0 -add_delay [all_outputs]
}

# Chip reset
# rst_n asserts asynchronously and the converter side releases it through its own synchronizers, so it has no
# clock. The top delivers it within 5 ns, and this side is bound to 2 ns, so both synchronizers see the assertion
# within one core period.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings
# Each crossing below ends on a two-flop synchronizer or is qualified by one. Its delay is bound to one core
# period, so that the bits of a Gray pointer arrive within one cycle of the faster clock and a buffer word is stable
# before the synchronized pointer shows it. Hold is not checked because the clocks have no fixed phase.
proc synchronizer_inputs {synchronizer} {
  return [get_pins $synchronizer.stage1*/D]
}

if {$functional} {
  # Stop detector toggle, clk_ch to the ungated core clock
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ch] -to [synchronizer_inputs u_stop_detect.u_sync_toggle]
  set_false_path -hold -from [get_clocks clk_ch] -to [synchronizer_inputs u_stop_detect.u_sync_toggle]

  # Input overflow flag, clk_ch to the ungated core clock
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ch] -to [synchronizer_inputs u_status.u_sync_overflow]
  set_false_path -hold -from [get_clocks clk_ch] -to [synchronizer_inputs u_status.u_sync_overflow]

  # Input buffer write pointer, clk_ch to the gated core clock
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ch] -to [synchronizer_inputs u_fifo_in.u_sync_wr_pointer]
  set_false_path -hold -from [get_clocks clk_ch] -to [synchronizer_inputs u_fifo_in.u_sync_wr_pointer]

  # Input buffer read pointer, gated core clock to clk_ch
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [synchronizer_inputs u_fifo_in.u_sync_rd_pointer]
  set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs u_fifo_in.u_sync_rd_pointer]

  # Input buffer words, read on the core side once the write pointer has crossed
  set_max_delay -ignore_clock_latency 7.142 -from [get_cells u_fifo_in.memory*] -to [get_clocks clk_core]
  set_false_path -hold -from [get_cells u_fifo_in.memory*] -to [get_clocks clk_core]

  # Output buffer write pointer, gated core clock to clk_ch
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [synchronizer_inputs u_fifo_out.u_sync_wr_pointer]
  set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs u_fifo_out.u_sync_wr_pointer]

  # Output buffer read pointer, clk_ch to the gated core clock
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ch] -to [synchronizer_inputs u_fifo_out.u_sync_rd_pointer]
  set_false_path -hold -from [get_clocks clk_ch] -to [synchronizer_inputs u_fifo_out.u_sync_rd_pointer]

  # Output buffer words, read on the converter side once the write pointer has crossed
  set_max_delay -ignore_clock_latency 7.142 -from [get_cells u_fifo_out.memory*] -to [get_clocks clk_ch]
  set_false_path -hold -from [get_cells u_fifo_out.memory*] -to [get_clocks clk_ch]

  # Stop flag into the converter side, whose reset it asserts on clk_ch
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_core] -to [synchronizer_inputs u_clocking.u_sync_stop]
  set_false_path -hold -from [get_clocks clk_core] -to [synchronizer_inputs u_clocking.u_sync_stop]

  # Converter side seen in reset, clk_ch to the ungated core clock
  set_max_delay -ignore_clock_latency 7.142 -from [get_clocks clk_ch] -to [synchronizer_inputs u_clocking.u_sync_live]
  set_false_path -hold -from [get_clocks clk_ch] -to [synchronizer_inputs u_clocking.u_sync_live]

}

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
set scan_data [concat [get_pins -quiet -of_objects [all_registers -cells] -filter "lib_pin_name==SCD"]]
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
  if {[llength $lockup_data]} {
    set_max_delay -ignore_clock_latency 10.0 -from [get_clocks {clk_core clk_ch}] -to $lockup_data
    set_false_path -hold -from [get_clocks {clk_core clk_ch}] -to $lockup_data
  }
  if {[llength $lockup_loads]} {
    set_max_delay -ignore_clock_latency 25.0 -from [get_clocks {clk_core clk_ch}] -to $lockup_loads
    set_false_path -hold -from [get_clocks {clk_core clk_ch}] -to $lockup_loads
  }
}
