# Flow settings

# Design
set design_name cfr_engine
set num_gen 6

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set corner SS

# The first Vt flavor gives the flops, ties and clock buffers. RVT is left out, because ABC
# takes it for most cells at equal area and so slows every stage.
set vt_flavors {L SL}
set cell_groups {AO INVBUF OA SIMPLE SEQ}
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set feedthrough_buffer_cell {BUFx2_ASAP7_75t_L A Y}

# Constraints of the functional mode, which the flow times
set sdc_files {constraints/func.sdc constraints/cfr_engine.sdc}

# Synthesis
# Scan flops and clock gates come in by instance or by odb, never from mapping.
set synth_dont_use {SDF* ICG*}
set port_driver_cell BUFx4_ASAP7_75t_L
set port_load_ff 5.0
set slvt_share_max 0.25

# Aim ABC at the logic budget of a scan-flop stage at SS: the period less setup
# uncertainty (27), SDFHx1 clock-to-Q (81) and setup (30), and 35 ps for skew,
# then undo the 5% late derate that sign-off puts on every cell.
set clk_cfr_period_ps 904.2
set abc_delay_ps [expr {round(($clk_cfr_period_ps - 27 - 81 - 30 - 35) / 1.05)}]

# Scan
set scan_enable_port scan_en
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Floorplan
set die_aspect 5.0
set target_utilization 0.54
set utilization_tolerance 0.01
set die_aspect_tolerance 0.005

# Keep margins on whole rows and sites so that rows and tracks line up with the die origin.
set core_margin_rows 8
set core_margin_sites 40

# Bands along the strip, as fractions of the core width from the west
set front_end_end 0.20
set back_end_start 0.85
set map_west_edge 0.08

set macro_gap_min 15.0
set macro_halo 2.16
set tap_distance 25

# Pins in order from north to south
set pin_layer M4
set west_pins {
    ring_in_valid ring_in_data ring_rst_n ring_clk
    scan_en scan_in
    frame_symbol_strobe frame_symbol_index
    rst_cfr_n clk_cfr
    s_axis_tvalid s_axis_tdata
}
set east_pins {
    ring_out_valid ring_out_data
    scan_out
    m_axis_tvalid m_axis_tdata
}

# Power grid
# Stripes by layer: width, spacing, pitch and offset in um
set supply_pin_layer M9
set grid_stripes {
    M5 0.12  0.072 5.4   0.300
    M6 0.288 0.096 5.4   0.513
    M7 0.544 0.544 10.8  2.000
    M8 1.6   1.6   10.8  1.000
    M9 1.6   1.6   21.6  4.000
}

# Give M8 and M9 the extraction rules' resistance, which the kit's RC script leaves out.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.64
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
