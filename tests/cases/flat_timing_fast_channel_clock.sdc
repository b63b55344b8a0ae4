# Bad input for scripts/flat_timing.tcl (EXTRA_SDC): channel 0's converter clock at 2 ns instead of 25 ns. The
# partition's clk_ch paths in u_ch0 cannot meet it, so the script must report a negative setup slack there and fail.
create_clock -name clk_ch0 -period 2.0 [get_ports clk_ch0]
