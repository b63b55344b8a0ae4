# Channel partition settings

# Synthesis
set top fce_channel
set clock_period_ps 7142
set black_boxes {}

# Views
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_masters [list $sram]
set block_masters {}
set macro_lef($sram) $sram_dir/lef/$sram.lef
foreach corner {slow typ fast} {
  set macro_lib($sram,$corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
}
set macro_masters [concat $sram_masters $block_masters]
set macro_gds($sram) $sram_dir/gds/$sram.gds

# Floorplan
set utilization 0.52
set area_allowance 1.2
set aspect 1.4
# The core of the outline (specification, Floorplan): 52 percent for release 1.4's placed cells and SRAM, with one
# percent more for the tree and repair, at 1.4:1, die 1,515.36 x 1,084.86 um with the margin
set core_size {1507.68 1077.30}
set core_margin 3.5
set bank_channel 80.0
set bank_column_gap 200.0
set macro_halo 8.0
set row_min_width 30.0
set pin_layer_h Metal3
set pin_layer_v Metal2
set pin_channel {ch_* clk_ch}
set pin_spine {gain_* cfg_* ctl_* sts_* rst_* clk_core clk_scan scan_* test_mode}
set spine_pin_span 0.25

# Power grid
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.62
set min_routing_layer Metal2
# Design repair aims this many percent inside the slew and capacitance limits, for the routed wires
set slew_margin 10
set cap_margin 20
set setup_margin 0.15
set max_routing_layer Metal5

# Clock tree; Liberty's fanout limit of 8 binds the clock nets too
set cts_cluster_size 8
set cts_leaf_buffer sg13g2_buf_8
set cts_cluster_diameter 60
set cts_buffer_distance 100

# Repair after the tree, with a hold margin for extraction
set hold_margin 0.1

# Global route. Hold back capacity on Metal2 and Metal3, which the cell pins crowd, so that detailed routing
# converges sooner.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set congestion_iterations 50

# Scan
set scan_chains 4
set scan_band 40.0
set sync_first_stage *stage1*
