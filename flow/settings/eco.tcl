# Routed-design ECO

# Hold repair on the routed design, timed on extracted wires
set eco_hold_margin 4
