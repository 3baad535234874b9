# KIT
set top mbaff
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_bank RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_line RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lefs [list $kit/sg13g2_sram/lef/$sram_bank.lef $kit/sg13g2_sram/lef/$sram_line.lef]
set slow_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_bank}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_line}_slow_1p08V_125C.lib]
set threads 6

# SYNTHESIS
set clock_period_ps 7520
set scan_flop sg13g2_sdfrbpq_1
set plain_flop sg13g2_dfrbpq_1
set clock_gate_cell sg13g2_slgcp_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set synth_dont_use {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_buf_16 sg13g2_inv_16
}

# FLOORPLAN
set utilization 0.56             ;# cells, spares and ties over the core less the macros
set core_size {1216.80 1572.48}  ;# outline of the RTL freeze, from the utilization
set aspect 1.3                   ;# height over width
set core_margin {4.8 3.78}       ;# x and y, multiples of the site width and row height
set site_width 0.48
set row_height 3.78
set channel_height 60.48         ;# between facing strips, 16 rows
set back_gap 7.56                ;# between back-to-back strips, before the pair is rounded to rows
set west_channel 75.36
set sram_halo 1.92               ;# keeps cells off the SRAM pins and ends
set sram_halo_x 2.88             ;# beside an SRAM's ends, where the wells need 1.8 um of PWell
set unit_regions {
    u_frame_engine north_band u_field_engine south_band
    u_channel_0 channel_0 u_channel_1 channel_1 u_channel_2 channel_2 u_channel_3 channel_3
}
set engine_reach 100.8           ;# engine fences end this far east of the stack
set north_strip 30.24            ;# unfenced rows under the north pins
set transport_registers {frame_word field_word}
set transport_width 100.8        ;# transport fences at each pair's east end
set spare_pitch 96.0             ;# spare-group grid over the bands and channels
set spare_pitch_dense 68.0       ;# east column: twice the density

# POWER GRID
set rail_width 0.44
set tm1_strap_width 2.2
set tm1_strap_spacing 4.36
set tm1_strap_pitch 100.8
set sram_strap_width 2.2
set sram_strap_pitch 23.0
set sram_strap_offset 7.0

# PLACEMENT
set place_density 0.64
set place_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set setup_margin 0.0

# ROUTING
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set top_signal_layer Metal5
# The global route's overflow lies at the bank channels' east mouths, where every net that
# leaves a channel for the east column crosses on Metal3 or Metal5, the only horizontal
# layers there (23 to 25 tracks a 7.2 um cell against 24 to 29 wanted, run R6). Metal5 holds
# no straps over the channels, so the route takes 95% of its tracks and 80% of Metal3's:
# the tree stage's database of R6 then routed with no overflow (28 with 0.3 and 0.15).
set layer_adjustment {Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.05}
set route_threads 12
set groute_repair 1
set route_iterations_dirty 12
