# Floorplan

# Outline, fixed at RTL freeze. It was sized for 54% of the core less the keep-out in a 1.6:1 die. The
# edge strips are still sized at that utilization, and the floorplan check holds the placed design
# within 3 points of it.
set die_width 155.196
set die_height 96.930
set planned_utilization 0.54

# The core's south edge lies at 2.16 um, where the rows (0.27 um) meet the M4 tracks (0.048 um), so
# that the south macros sit flush with the core edge and their pins on track.
set core_margin_x 1.08
set core_margin_y 2.16
set macro_track_pitch 0.048

# PLL keep-out, 8% of the die, centred on the south edge
set keepout_width 41.364
set keepout_height 29.160
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set keepout_route_margin 0.54

# Gap between the keep-out and the macro columns that flank it, which holds core_clk and core_rst_n
set keepout_gap 2.16

# Macros: halo, orientations, and the rows' distance from the keep-out
set macro_halo 1.08

# Strip without cells on the pin edge of each macro, where the router fans out its 200 or so M4 pins
set macro_pin_halo 3.24

# Least distance of a macro's pin edge from the nearest M5 track. The flanking columns keep their
# distance from the keep-out instead.
set macro_pin_track_gap 0.016
set macro_orientations {R0 MY}
set keepout_row_margin 1.08

# Edge strips for the input FIFOs (west) and the output stage (east). Rows narrower than 14 um get no
# taps beside a macro, so a strip is at least 15 um wide.
set strip_min_width 15.0
set input_units {u_input_stage}
set output_units {u_output_stage}

# Macro columns from west to east: north macro, south macro, and the side that their pins face
set macro_columns {
    {u_sample_hist.u_macro  u_ff_coef.u_macro      east}
    {u_fb_coef0.u_macro     u_fb_coef1.u_macro     west}
    {u_fb_coef2.u_macro     u_fb_coef3.u_macro     east}
    {u_trellis_surv.u_macro u_path_metric.u_macro  west}
}
set centre_macro u_decision_hist.u_macro
set centre_facing west

# Pins: the groups by side. Their positions stand in flow/settings/pins.tcl.
set pin_groups {
    west  {rx_* fe_clk fe_rst_n}
    east  {dec_*}
    north {reg_* cfg_clk cfg_rst_n}
}
set keepout_pins {core_clk core_rst_n}
set scan_pins {scan_en test_mode scan_in* scan_out*}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set macro_m5_width 0.12
set macro_m5_spacing 0.28
set macro_m5_pitch 1.04
set macro_m5_offset 0.2
set m6_m7_cut_pitch {0.34 0.08}

# Spare cells: one cluster's cells in three rows from south to north, the tie cells in the middle
set spare_flavour _ASAP7_75t_L
set spare_layout {
    {dff_0 SDFHx1 aoi22 AOI22x1 nand2_0 NAND2x1}
    {xnor2 XNOR2x1 inv_0 INVx1 tie_low TIELOx1 tie_high TIEHIx1 nor2_0 NOR2x1 ao22 AO22x1 buf BUFx4}
    {dff_1 SDFHx1 oai22 OAI22x1 nand2_1 NAND2x1 nor2_1 NOR2x1 inv_1 INVx1}
}

# Inputs tied low, by cell. The rest are tied high, which splits the cluster's 33 inputs 16 to 17.
set spare_low_inputs {
    dff_* {CLK D SE SI}
    inv_* {A}
    nor2_* {A B}
    xnor2 {A B}
}

# Aim points: along each channel at most 14 um apart, over the open regions at most 20 um apart, and
# the greatest distance that a cluster may lie from its point
set spare_channel_pitch 14.0
set spare_grid_pitch 20.0
set spare_reach 6.0
