# Bad input for scripts/clock_report.tcl (EXTRA_SDC): 5 ns of source latency on channel 0's converter clock. Its
# insertion then exceeds the 4.6 ns limit of clk_ch, so the script must fail on clk_ch0.
set_clock_latency -source 5.0 [get_clocks clk_ch0]
