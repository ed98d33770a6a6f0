# Routing

# Layers. Detailed routing starts at M2, so that M1 holds only the cells' pins and the vias onto them.
# With M1 as a routing layer the router joined two M2 tracks through the horizontal M1 stub of a pin
# (A1 of AO21x1, A2 of AOI21x1) with an M1 bar across the cell's V0, which breaks the deck's
# V0.M1.AUX.3 and which its own check cannot see, since the LEF has no V0.
set route_bottom_layer M2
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

