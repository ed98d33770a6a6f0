# Skew schedule of core_clk

# The clock tree stage builds these offsets. Before the tree, the layout stages time with them as clock
# latency on the listed pins (constraints/scheduled_latency.sdc), and drop that latency once the tree is
# built. Sign-off does not read this file.
#
# Each group gives its clock pins, the offset in ps against the mean arrival at the core_clk registers,
# and the reason for the offset. Offsets stay within -120 to +120 ps, and each is realized within 15 ps
# of its written value at SS and at FF.
#
# Skew may be scheduled in three places: the coefficient read-modify-write loops, the accumulator loops
# and the register-file clock pins. Only the clock pins have an offset. The worst slack of each place
# comes from make skew-loops on the routed designs of run 18, at 1.125 GHz and then at 1.25 GHz.

# Coefficient read-modify-write loops: no offset
#
# A coefficient goes from the macro's read register to the lane's coef_q, through two (feedback) or three
# (feedforward) delay registers and the update adder to coef_write_q, and back to the macro's write pins
# five or six cycles after the read. Every step is one cycle between registers. The two macro ends take
# the clock pins' offset, which gives the read step 30 ps of setup and takes 30 ps from the write-back,
# and both keep over 500 ps. The lane registers need no offset, since every step meets at both corners.
# The step that is tightest for setup, the update adder, is also short of hold margin (+19.5 and
# +23.5 ps at FF), so a later clock at coef_write_q would only trade one for the other. Worst slack:
# setup +54.3 and +80.4 ps at SS (update adder), hold +12.1 ps at FF in both (delay registers).

# Accumulator loops: no offset
#
# Each lane sum (sum_q) adds to its own value every cycle. Launch and capture are the same registers, so
# any offset cancels. Worst slack: setup +70.9 and +90.3 ps at SS, hold +39.3 and +36.6 ps at FF.

# Register-file clock pins: -30 ps
#
# The macros ask for 50 ps of hold at about 1,300 input pins. Clocking them early lets one buffer a pin at
# most cover that hold time, where zero offset would break the hold-buffer area budget, and it adds
# slack to the same-cycle read. An offset made of buffer delay is about 0.67 as large at FF as at SS,
# and the pins of one column spread over about 4 ps. The written value is therefore -30 ps, and the tree
# aims at -34.5 ps at SS, about -23 ps at FF, which keeps every pin 5 ps inside the 15 ps window at both
# corners. A value of -50 ps would leave no such margin. Worst slack of the paths into and out of the
# macros: setup +129.8 ps at SS at 1.25 GHz, hold +18.0 ps at FF at 1.125 GHz.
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
