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
# uncertainty (27), SDFHx1 clock-to-Q (81) and setup (30), 35 ps for skew and
# 120 ps for the wires of the strip, which the first placed run measured at 100
# to 150 ps a stage, then undo the 5% late derate that sign-off puts on every cell.
set clk_cfr_period_ps 904.2
set abc_delay_ps [expr {round(($clk_cfr_period_ps - 27 - 81 - 30 - 35 - 120) / 1.05)}]

# Scan
set scan_enable_port scan_en
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Floorplan
# The outline was derived once, at RTL freeze, from the synthesized area at 54% starting
# utilization and a 5:1 aspect, and is an input since. Width and height in um.
set die_aspect 5.0
set die_aspect_tolerance 0.005
set frozen_die_um {322.65 64.53}
set frozen_core_um {318.33 60.21}

# A netlist may move the starting utilization by 2 points, about 380 um2 or 5% of the
# standard-cell area, before the outline is derived again. The frozen run went from 54.2% to
# 57.0% through scan, the tree and repair, and placed at a density of 0.64, so 56% still leaves
# the placer room.
set target_utilization 0.54
set utilization_tolerance 0.02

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

# Scan stitching
# Chains 0 to 6 take clk_cfr, chain 7 ring_clk.
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_clocks {clk_cfr clk_cfr clk_cfr clk_cfr clk_cfr clk_cfr clk_cfr ring_clk}
set synchronizer_first_stage {*meta*}

# Clock tree
# Each clock runs from its pin to the middle of its registers' span, then splits into mirrored
# arms that branch in two at every level, so that every band's tap sees the same wire and buffers.
set tree_clocks {clk_cfr ring_clk}
set clock_band_width 38.0
set clock_feed_spacing 50.0
set trunk_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_tolerance_ps 12
set balance_rounds 8
set clock_wire_layer M5

# Route clock nets from the tree on over M5 to M7, so that the trunk runs on M6 east-west and M5
# north-south and leaves M2 to M4 to the signals under and beside the macros.
set clock_routing_layers M5-M7

# Corners and repair
# The fast corner joins the slow one from the clock tree on, so that hold is repaired at both.
# Sign-off holds register and SRAM clock pins to 60 ps at TT, so the stages that judge clock
# slew load TT as well and hold it to 55 ps, which leaves room for the few picoseconds that a
# pin moves between detailed routes.
set analysis_corners {SS FF}
set clock_slew_corner TT
set clock_pin_slew_limit_ps 55
set hold_margin_ps 10
set repair_setup_margin_ps 0

# Routing
set routing_adjustment 0.25
# Each Vt flavor needs its own fill, because fill continues the implant of its neighbours.
set filler_cells {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set rcx_rules $platform_dir/rcx_patterns.rules

# ECO
# Past this many failing endpoints the misses go back to placement, since an ECO would rebuild
# most of the routing.
set eco_max_endpoints 200

# Stream
# The SRAM abstracts have no layout, so their cells stay empty in the GDS.
set gds_allow_empty {fake.*}
set klayout_tech $platform_dir/KLayout/asap7.lyt

# Port registers must lie within this of their clock's mean arrival at every corner.
set port_skew_limit_ps 30
