# Routing

# Layers: M1 carries pin access only
set route_bottom_layer M1
set route_top_layer M7

# Share of each layer's tracks held back from the global router, for the detailed router's access
set route_adjustment 0.25

# Global route: the repair after it aims at this setup slack, and detailed routing starts only at no
# overflow and a worst setup slack above the floor
set route_setup_margin 5
# The hold margin covers the step from global-route estimates to extracted wires, which took 2.5 ps
# off a scan input path that had been repaired to 3 ps
set route_hold_margin 10
set route_setup_floor -20

# Fill, in both flavours because a gap next to an SLVT cell needs SLVT fill
set fill_cells {}
foreach flavour $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

