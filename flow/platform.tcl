# IHP SG13G2 views

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $kit_dir/libs.ref/sg13g2_sram

# SRAMs behind the RTL's wrappers, all of which every level's elaboration sees
set kit_srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# corners by role
set corners {slow fast}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

# cells kept out of repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Keep mapping off these as well, so that every flop is sg13g2_dfrbp_1 (whose scan twin is sg13g2_sdfrbp_1) and every
# sg13g2_mux2_2 in the netlist is a clock mux of the RTL
set synth_dont_use_cells [concat $dont_use_cells {sg13g2_mux2_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}]

# cells instantiated by the RTL and kept as they are
set clock_cells {sg13g2_slgcp_1 sg13g2_mux2_2}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# supplies
set supply_nets {VDD VSS}

# clock tree cells
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set delay_cell sg13g2_dlygate4sd3_1

# Physical cells. Fill only, because the decap cells break rule M1.b.
set antenna_cell {sg13g2_antennanp A}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing
set ocv_derate 0.05

# Extraction, with sign-off's capacitance spread of the slow and fast corners
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set capacitance_scale(slow) 1.12
set capacitance_scale(typ) 1.0
set capacitance_scale(fast) 0.88

# Layout streams
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set layer_map $platform_dir/sg13g2.map
