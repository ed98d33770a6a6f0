# Clock tree

# Wire values of clock nets: the tree is routed on M5 and above, where the platform's clock estimate
# (51 ohm/um) is far too high.
set clock_wire_layer M5

# Trunk of core_clk from the pin beside the keep-out to the die centre
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_layers M6-M7
set trunk_rule clock_trunk
set trunk_rule_layers M6:M7
set trunk_rule_scale *2
set trunk_clearance 2.0

# Register trees
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 25

# Inferred clock gates are sized up this ladder until their output slew at SS is within the aim. At
# 80 ps one register behind a gate read 60.6 ps at TT, over sign-off's 60 ps clock-pin limit, and at
# 65 ps the routed wire still took it to 63.8 ps, because the estimate before routing runs low.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set gate_slew_aim 50
# Distance of a register from the median of its gate's registers beyond which it gets a clone of the
# gate, in um
set gate_reach 20

# Macro branch. Each column group is tuned at SS by delay buffers to within half a buffer's delay of
# the aim. The root buffer then takes the size that brings the latest group earliest, and each group
# buffer the size that leaves the widest margin inside the 15 ps window at both corners. Buffer
# delay at FF is about 0.67 of that at SS (run 15: -41.0 and -27.6 ps), and one group's pins spread
# over about 4 ps at SS and 2 ps at FF. Every pin lies 5 ps inside the window of the written -30 ps at
# both corners only for an SS mean between about -38 and -31.5 ps, so the routed aim is -34.5 ps at SS.
# Routed wires made the branch later against the registers than the estimate at the tree, by 3.0 to
# 3.3 ps at SS and 1.5 to 2.0 ps at FF in run 17, and the tree allows for that.
set macro_aim_slow -34.5
set macro_route_shift {3.0 1.5}
set macro_offset_window 15
set macro_aim_tolerance 9
set macro_root_sizes {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set macro_group_sizes {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
}
set macro_gate_cell ICGx4_ASAP7_75t_L
set macro_pin_buffer BUFx12f_ASAP7_75t_L
set macro_root_buffer BUFx12f_ASAP7_75t_L
set macro_group_buffer BUFx6f_ASAP7_75t_L
set macro_delay_buffer BUFx2_ASAP7_75t_L
set macro_group_reach 12

# Repair after the tree
set setup_margin 5
set hold_margin 5
set hold_buffer_limit 8
