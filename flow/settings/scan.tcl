# Scan

# Scan twin of each flop, by name without the flavour suffix. ASAP7 scan flops have no asynchronous
# reset, so the reset synchronizers' DFFASRHQN flops keep their masters.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set scan_chain_count 8
set chains_expected 0
