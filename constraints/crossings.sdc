# Clock domain crossings

source constraints/grade_period.tcl

# The three clocks are asynchronous. Every signal between fe_clk or cfg_clk and core_clk crosses through a
# two-flop synchronizer or is held stable by a synchronized handshake (FIFO words, register requests).
# Bound each crossing to one core_clk period so that the synchronizer sees a short wire, and drop the hold
# check, which has no meaning between unrelated clocks.
foreach {from to} {fe_clk core_clk core_clk fe_clk cfg_clk core_clk core_clk cfg_clk} {
    # Crossing bound (see above)
    set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # No hold between unrelated clocks (see above)
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
