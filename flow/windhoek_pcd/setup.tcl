# Windhoek-PCD block settings

# Design
set top_module windhoek_pcd
set func_sdc constraints/windhoek_pcd_func.sdc
set shift_sdc constraints/windhoek_pcd_shift.sdc

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Sign-off reads the platform's LEFs, so the layout is made with them; the kit gives the SRAMs that the platform lacks
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
foreach master $sram_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
        lappend macro_lefs $platform_dir/lef/$master.lef
    } else {
        lappend macro_lefs $kit/sg13g2_sram/lef/$master.lef
    }
}
# Timing views as sign-off reads them: the platform's copies first, which differ from the kit's in their
# tables, and the kit's where the platform has none
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set typ_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
    foreach {lib_corner lib_list} {slow_1p08V_125C slow_libs typ_1p20V_25C typ_libs fast_1p32V_m55C fast_libs} {
        set view $platform_dir/lib/${master}_$lib_corner.lib
        if {![file exists $view]} {
            set view $kit/sg13g2_sram/lib/${master}_$lib_corner.lib
        }
        lappend $lib_list $view
    }
}

# Extraction as sign-off does it: the kit's rules, the technology LEF's cut resistances in ohms, and the
# capacitance scaled by a factor a corner
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

# Cells kept out of placement and repair
# Clock gates come only from the RTL wrapper, scan flops only from the swap. Delay cells stay free for
# hold repair: one of them gives twice the delay of a buffer for its area, so the SRAM inputs need fewer cells.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the power grid alone
set route_bottom_layer Metal1
set route_top_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set track_pitch_x 0.48
set track_pitch_y 0.42

# Floorplan targets
# The outline was frozen at RTL freeze from 62% starting utilization at 1.4:1
set die_width 2912.16
set die_height 2082.78
set aspect_ratio 1.4
set start_utilization 0.62
set strip_density_limit 0.65
# Row density that every region must keep after routing
set region_density_limit 0.80
# Share of the channel halves next to the middle strip that its logic takes (about half on run route_l1_r40)
set channel_share 0.5
set die_margin 10.0
set keepout_width 400.0
set keepout_height 300.0
# Gap between the weak column and the keep-out
# The weak column's lowest channel opens above the keep-out, so no rows are needed there, but the band under
# the column reaches the east strip only through this gap: with none, a scan_en buffer in the band drove the
# east strip around the column, with 1.316 ns of slew (run route_l1_r46). 20 um leaves no row and about 40
# tracks on each vertical layer.
set keepout_corridor 20.0
set channel_min 80.0
# Both columns stack their pairs down from the top edge with their backs this many rows apart. The strong column
# gives all the height that its pairs leave to its channels; the weak column keeps a band under its lowest pair.
set strong_channel 122.3
set weak_channel 95.9
set back_gap_rows 2
set sram_halo 3.0
# The west strip carries the ingress's write bus to four channel mouths, about 160 wires across any row
set west_least_width 70.0

# Units of each strip, each with its reset stage; the cubes' bank registers go to the channels
set west_units {u_ingress u_reset_ingress}
# The strong lag sums and the centre go east beside the egress, which formats the strong record from them
# Their traffic to the middle strip is narrow (the whitened strong samples in, the centre and the moment
# writes out), and it crosses the weak column on Metal5.
set middle_units {
    u_sched u_whiten_strong u_notch u_moment u_apb u_regs
    u_reset_sched u_reset_whiten_strong u_reset_notch u_reset_moment u_reset_regs
}
set east_units {
    u_whiten_weak u_lag_weak u_egress u_lag_strong u_centre
    u_reset_whiten_weak u_reset_lag_weak u_reset_egress u_reset_lag_strong u_reset_centre
}
set channel_units {u_cube_strong u_cube_weak u_reset_cube_strong u_reset_cube_weak}

# Ports by edge
set west_ports {in_* clk rst_n}
set north_ports {apb_* pclk presetn}
set east_ports {rec_*}
set south_ports {scan_*  test_mode}

# Scan
set scan_chains 16
set scan_pclk_chain 15
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Spare cells
# Groups stand on this pitch over every strip and along every column slot, and every point of the rows must have a
# complete group within spare_reach, measured as a wire runs and around the SRAMs
set spare_pitch 180.0
set spare_reach 195.0
# Rows above and below each SRAM that hold no group, since the bank registers spread over about five rows there
set spare_clear_rows 5
# Cells of a group in their order along its row; the flop is the scan twin that the swap uses
set spare_mix {
    tie_low_a sg13g2_tielo
    flop      sg13g2_sdfrbpq_1
    mux2      sg13g2_mux2_1
    tie_low_b sg13g2_tielo
    inv       sg13g2_inv_2
    buf       sg13g2_buf_2
    nor2      sg13g2_nor2_1
    xor2      sg13g2_xor2_1
    tie_high  sg13g2_tiehi
    nand2     sg13g2_nand2_1
    aoi21     sg13g2_a21oi_1
    oai21     sg13g2_o21ai_1
}
# Tie cell of the group that each cell's inputs go to, at most 8 inputs a tie
# The flop's clock, reset, data and scan pins all go low, so it holds 0 and never switches.
set spare_ties {tie_low_a 0 tie_low_b 0 tie_high 1}
set spare_inputs {
    flop tie_low_a mux2 tie_low_a
    inv tie_low_b buf tie_low_b nor2 tie_low_b xor2 tie_low_b
    nand2 tie_high aoi21 tie_high oai21 tie_high
}

# Placement and timing
# Fence the west and east strips to their units
set strip_fences 1
# Farthest move, in um, of a cell outside the fences into the strip that it drives
set fence_join_reach 150.0
set place_density 0.70
# Port buffers; the clocks have their trees
set port_buffer_cell sg13g2_buf_4
set port_buffer_skip {clk pclk}
# Room for revision B in um2, by the flops it goes beside: the rounding at the notch output word register
# (about 250 cells, at 70% density), and the CTRL write and read-back of the new bit beside CTRL.enable
set eco_rooms {
    {u_notch.g_stream*u_word.word*} 3600.0
    {u_regs.enable*} 700.0
}
set hold_margin 0.1
set setup_margin 0.0
# Margins of the repair round on extracted wires: the slow corner's SRAM input holds are exact there, and the
# round extracts at the nominal corner, 12% below sign-off's slow capacitance
set routed_hold_margin 0.05
set routed_setup_margin 0.12

# Clock tree
# Leaves of seven sinks, one below the library's fanout limit of eight, so that the revision B flop or a spare flop
# joins any leaf without a new buffer: with leaves of eight, route_l1_r52 left all 19 leaves of the output word
# register full.
set clock_max_fanout 8
set cts_cluster_size 7
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_max_skew 0.15
# Top of the core clock tree: its buffers, and its nets on the upper signal layers at twice width and spacing
set clock_top_cell sg13g2_buf_16
set clock_top_layers Metal4-Metal5
set clock_top_ndr_layers Metal4:Metal5
set clock_top_ndr_width *2
set clock_top_ndr_spacing *2
# Sinks of a tap at most: four levels of eight below it, with the leaves about seven full
set clock_tap_sinks 2048
# Cell that delays a short branch of the top, and its delay at the slow corner in ns
set clock_trim_cell sg13g2_buf_2
set clock_trim_delay 0.11
# Tree levels by which an SRAM clock pin leads its bank registers
set sram_clock_lead_levels 3
