# Skew schedule of core_clk

# The clock tree stage builds these offsets. Before the tree, the layout stages time with them as clock
# latency on the listed pins (constraints/scheduled_latency.sdc), and drop that latency once the tree is
# built. Sign-off does not read this file.
#
# Each group gives its clock pins, the offset in ps against the mean arrival at the core_clk registers,
# and the reason for the offset. Offsets stay within -120 to +120 ps, and each is realized within 15 ps
# of its written value at SS and at FF.

# Register-file clock pins
#
# The macros ask for 50 ps of hold at about 1,300 input pins. Clocking them early lets one buffer a pin at
# most cover that hold time, where zero offset would break the hold-buffer area budget, and it adds
# slack to the same-cycle read. An offset made of buffer delay shrinks to about 55% at FF. The written
# value is therefore -30 ps, aimed at about -36 ps at SS and -20 ps at FF, because a value of -50 ps
# leaves too little of the 15 ps realization window at both corners.
set skew_schedule {
    macro_clocks {
        offset_ps -30
        pins {
            u_fb_coef0.u_macro/rclk u_fb_coef0.u_macro/wclk
            u_fb_coef1.u_macro/rclk u_fb_coef1.u_macro/wclk
            u_fb_coef2.u_macro/rclk u_fb_coef2.u_macro/wclk
            u_fb_coef3.u_macro/rclk u_fb_coef3.u_macro/wclk
            u_ff_coef.u_macro/rclk u_ff_coef.u_macro/wclk
            u_sample_hist.u_macro/rclk u_sample_hist.u_macro/wclk
            u_decision_hist.u_macro/rclk u_decision_hist.u_macro/wclk
            u_trellis_surv.u_macro/rclk u_trellis_surv.u_macro/wclk
            u_path_metric.u_macro/rclk u_path_metric.u_macro/wclk
        }
    }
}
