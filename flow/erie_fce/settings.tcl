# Top settings

# Synthesis
set top erie_fce
set clock_period_ps 7142
set black_boxes {fce_channel}
# ABC's own timing leaves out clock-to-output, setup, uncertainty and wires, so it is given 5 ns of the 7.142 ns
# period. The MAC lanes' rounding and multiplier paths then map 0.55 to 1.3 ns shallower on ideal clocks, for 3 percent
# more cells (top-final3 had missed on them at the period's target).
set abc_delay_ps 5000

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
# The noise lanes' leap networks connect their state so densely that about 1,300 nets crossed the middle of their
# strip when they were placed along the spine (top-place3), which took a 500 um spine. Kept at the west end, where
# the west bays are open, they spread over the full height there, and a 350 um spine routes (top-bays1).
set spine_height 350.0
set partition_gap 20.0
# Each partition's channel ports stand below or above its channel pins, 67 of them at 0.96 um over 64 um, and each
# brings a port buffer (1.92 to 3.84 um wide) and a diode (1.44 um) into the edge channel: 225 to 355 um of row.
# A 20 um margin rounds to a 22.68 um channel, where the 3.78 um core margin and the 8 um halo leave two rows (128 um
# under the pins), so the buffers were legalized up to 40 um aside and their nets ran along the channel, which
# overflowed Metal5 there (top-final2 at the north edge, top-skew1 at the south edge). 37.8 um is the widest whole
# number of rows within the 40 um that the requirements allow a channel, and leaves six rows (384 um under the pins).
set edge_margin 37.8
set core_margin 3.5
set macro_halo 8.0
set row_min_width 30.0
set sram_gap 20.0
set sram_clearance 60.0
set corridor_height 40.0
set stage_width 150.0
set open_bays {north_west south_west}
set noise_region_patterns {u_noise.* noise_req noise_ch*}
set pin_layer_h Metal3
set pin_layer_v Metal2
set pin_west {pkt_* clk_core clk_bus clk_scan rst_n test_mode scan_* cap_in_*}
set pin_east {cap_out_*}
set channel_pin_pitch 0.48
set channel_pin_size {0.2 0.72}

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
# Registers that capture SRAM read data sit this far (um) past the halo from their SRAM's pins
set sram_capture_gap 4.0
set min_routing_layer Metal2
# Design repair aims this many percent inside the slew and capacitance limits, for the routed wires
set slew_margin 10
set cap_margin 20
set setup_margin 0.05
# Repair after global route aims further inside, since extraction read up to 0.39 ns slower than the routed
# estimate (top-final1)
set route_setup_margin 0.2
set max_routing_layer TopMetal1

# Clock tree; Liberty's fanout limit of 8 binds the clock nets too. Buffers 200 um apart left nets of 280 fF above
# the leaves, whose slow input slew made 0.7 ns leaf delays and a 0.59 ns spread (trial tA), so they stand as close
# as in a partition.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set core_band_width 600.0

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

# Trial runs add their own settings here
if {[info exists ::env(TRIAL_SETTINGS)]} {
  source $::env(TRIAL_SETTINGS)
}
