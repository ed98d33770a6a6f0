# Synthesis

set top mammoth_dfe
set synth_corner SS
set reset_ports {core_rst_n fe_rst_n cfg_rst_n}

# Keep every register of the RTL under its own name, storing the value that the RTL names, so that the
# sign-off register checks and the equivalence proof can pair them.
set keep_registers 1

# Price of the leakier flavour: raise it if SLVT passes its share of instances.
set slvt_leak_price 0.04
set slvt_share_limit 0.35

# Clock gates on register enables. Sets of fewer than four bits keep their multiplexer, because a gate
# costs more area and clock power than it saves there.
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_bits 4
