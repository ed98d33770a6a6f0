# Trunk layers

# Keep the core_clk trunk nets on their layers. OpenROAD has no command for one net's layers, so the
# layout tool's own command does it.
set_net_routing -layers $trunk_layers $trunk_nets
