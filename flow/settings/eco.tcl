# Routed-design ECO

# Hold repair on the routed design, timed on extracted wires
set eco_hold_margin 4

# Deck markers that the router's check does not see, from the sign-off DRC of the routed design, in
# um: the nets whose wires pass within the reach of a marker are routed again
set eco_reroute_points {
    {112.94 23.89}
}
set eco_reroute_reach 0.3
