# Scan

# Scan twin of each flop, by name without the flavour suffix. ASAP7 scan flops have no asynchronous
# reset, so the reset synchronizers' DFFASRHQN flops keep their masters.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set test_mode_port test_mode

# Chains by clock domain, each chain by its index on scan_in and scan_out. Chains never mix domains,
# so no lockup latches are needed.
set scan_chains {
    core_clk {0 1 2 3 4 5}
    fe_clk {6}
    cfg_clk {7}
}
set scan_chain_count 8
set chains_expected 1

# First stages of the synchronizers, which no chain may end on
set synchronizer_first_stage {\.first(\[[0-9]+\])?\$}

# Height of the strips that a chain snakes through, in um
set scan_strip_height 2.16
