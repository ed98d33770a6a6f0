# Placement

set place_density 0.68
set place_padding 1
set setup_margin 0
set repair_max_passes 2
set max_wire_length 200
