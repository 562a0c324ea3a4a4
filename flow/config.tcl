# Flow settings for kestrel_dbf, by stage

# design
set design kestrel_dbf
set build_dir build/kestrel_dbf
set design_json design.json
set threads 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set buffer_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set trim_sram RM_IHPSG13_2P_256x16_c2_bm_bist
set sram_masters [list $buffer_sram $trim_sram]
set sram_lefs [lmap master $sram_masters { string cat $sram_dir/lef/$master.lef }]
set site CoreSite

# corners
set corners {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
set sram_corner_suffix(slow) slow_1p08V_125C
set sram_corner_suffix(fast) fast_1p32V_m55C
foreach corner $corners {
    set liberty($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
    foreach master $sram_masters {
        lappend liberty($corner) $sram_dir/lib/${master}_$sram_corner_suffix($corner).lib
    }
}

# wire estimates
# Ohm and pF per um at the typical corner, the capacitance fitted to the extracted run 04 layout
set layer_rc {
    Metal2 2.53519E-03 1.42E-04
    Metal3 1.54329E-03 1.70E-04
    Metal4 6.31424E-04 1.55E-04
    Metal5 6.84051E-04 1.63E-04
}
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88

# constraints
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# synthesis
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 4
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_script flow/abc_delay.script
set abc_period_ps 8330
# Delay, antenna and decap cells stay out of synthesis and setup repair, and clock gates come only
# from the RTL and clockgate. The platform also keeps sg13g2_dfrbp_2 out, so the scan swap needs no
# entry for it.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
}

# floorplan
# Core size in um, frozen with the RTL. Empty derives it from the synthesized area, which gave this size
# at 53% (doc/floorplan.rst, section Outline).
set core_size {1728.96 1330.56}
set target_utilization 0.53
set aspect_ratio 1.3
set die_margin 6.0
set deck_channel 120.0
set spine_gap 170.0
set pin_halo 20.0
set side_halo 5.0
set central_strip_min 90.0
set north_strip_min 90.0
set pin_layer_west_east Metal3
set pin_layer_north Metal2
set pin_pitch_tracks 2
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}

# scan
set scan_chains 8
set scan_pclk_chain 7
set scan_band 40.0
set scan_flop_map {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

# power grid
set rail_width 0.44
set tm1_width 4.0
set tm1_pitch 60.0
set tm1_offset 20.0
set macro_m5_width 2.0
set macro_m5_pitch 15.0
# The first and last straps stay 11 um and more inside an SRAM's edges, so that a signal wire on Metal5
# over the SRAM's pin edge can turn off it without crossing a strap. With the first strap 4 um inside
# the pin edge, run 03 left three Metal5 shorts there.
set macro_m5_offset 12.0
set macro_m5_pairs 13

# placement
set place_density 0.62
set layer_adjustment {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set derate 0.05

# clock tree
set clock_layers {Metal4 Metal5}
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_pad_buffer sg13g2_buf_8
set cts_pad_delay 0.105
set cts_balance_passes 3
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_margin 0.05
set hold_margin 0.05
# The post-route repair aims higher. In run 07 one path ended in a size-1 gate driving 364 um of wire
# (u_ramp.g_lane[2].ramp[15]), met by 0.09 ns after the first round and left alone under a margin of
# 0.05 ns; the later rounds' rerouting moved its slack by up to 0.26 ns, and a repair estimated at
# +0.08 ns routed to -0.03 ns. Four endpoints lie within 0.3 ns of a miss at that stage, so the wider
# margin costs little.
set eco_setup_margin 0.2
# A stage that takes longer than this at slow, on a path within the window of a miss, gets a strong
# driver in the ECO. A gate next to its loads takes 0.1 to 0.3 ns at slow.
set eco_stage_delay 0.6
set eco_weak_window 0.5

# routing
# The global router copies an SRAM's Metal4 obstructions onto the top routing layer, which took all of
# Metal5 over the SRAMs. It therefore gets TopMetal1 as its top layer at zero capacity, and the detailed
# router stops at Metal5.
set route_layers {Metal2 TopMetal1}
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05 TopMetal1 1.0}
set route_iterations 20
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# views
set typical_liberty [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters { lappend typical_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib }
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
