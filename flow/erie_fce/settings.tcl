# Top settings

# Synthesis
set top erie_fce
set clock_period_ps 7142
set black_boxes {fce_channel}

# Views
set sram RM_IHPSG13_1P_256x48_c2_bm_bist
set partition fce_channel
set sram_masters [list $sram]
set block_masters [list $partition]
set macro_lef($sram) $sram_dir/lef/$sram.lef
set macro_lef($partition) $build_dir/$partition/views/$partition.lef
foreach corner {slow typ fast} {
  set macro_lib($sram,$corner) $sram_dir/lib/${sram}_$sram_corner($corner).lib
  set macro_lib($partition,$corner) $build_dir/$partition/views/${partition}_$corner.lib
}
set macro_masters [concat $sram_masters $block_masters]
set macro_gds($sram) $sram_dir/gds/$sram.gds
set macro_gds($partition) $build_dir/$partition/10_final.gds

# Floorplan
set aspect 2.0
# The spine is 500 um tall, not the plan's 350: the noise lanes' leap matrices connect their state so densely that
# about 1,300 nets cross the middle of their strip (top-place3), where a 350 um spine has about 1,280 horizontal tracks
set spine_height 500.0
set partition_gap 20.0
set edge_margin 20.0
set core_margin 3.5
set macro_halo 8.0
set row_min_width 30.0
set sram_gap 20.0
set sram_clearance 60.0
set corridor_height 40.0
set stage_width 150.0
set pin_layer_h Metal3
set pin_layer_v Metal2
set pin_west {pkt_* clk_core clk_bus clk_scan rst_n test_mode scan_* cap_in_*}
set pin_east {cap_out_*}
set channel_pin_margin 20.0

# Power grid
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 30.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Placement
set place_density 0.60
set min_routing_layer Metal2
# Design repair aims this many percent inside the slew and capacitance limits, for the routed wires
set slew_margin 10
set cap_margin 20
set setup_margin 0.05
set max_routing_layer TopMetal1

# Clock tree; Liberty's fanout limit of 8 binds the clock nets too. The port trunks run 2.5 mm to the partitions, so
# their buffers stand further apart than inside a partition.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set bus_trunk_pitch 600.0

# Repair after the tree, with a hold margin for extraction
set hold_margin 0.05

# Global route. The spine carries the capture bus, the gain buses and the packet port between the partitions and the
# SRAMs, so less capacity is held back than in a partition, and a congested route fails early for its picture.
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
set congestion_iterations 20

# Scan
set scan_chains 4
set scan_band 40.0
set sync_first_stage *stage1*
