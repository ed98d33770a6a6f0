Run 03: first synthesis of the RTL
==================================

The first netlist of ``rtl/files.f`` (24 files, FB_LANES = 16) went through synthesis, floorplan and
placement (``make ci-flow``), the equivalence proof (``make equivalence``), the floorplan check and
``signoff run --early`` on the placed DEF with a stand-in ``design.json`` in the build folder. The RTL
was still changing, and each make call picked up the new files by their content.

Size
----

=============================== ============ ============
Figure                          Synthesis    Placement
=============================== ============ ============
Standard cells                  30,293       32,018
Tap and end cells               none         3,052
Registers                       6,524        6,524 (all scan)
Standard-cell area              4,368 um2    5,000 um2
SLVT share of standard cells    5.3%         11.4%
Utilization, core less keep-out 54.0%        55.8%
=============================== ============ ============

The die is 158.0 x 98.8 um with a keep-out of 42.1 x 29.7 um. Synthesis at FB_LANES = 12 and 14 gave
27,465 and 28,796 cells, about 700 cells for each feedback lane, so 16 lanes comes nearest to 50,000
placed cells.

Timing
------

Setup at SS after placement, with ideal clocks, is +53.2 ps (TNS 0). The five worst paths are in the
feedforward product and update registers and the adder tree::

    53.2 u_equalizer.g_ff_lane[2].u_ff_lane.datum_q[2] -> u_equalizer.g_ff_lane[2].u_ff_lane.product_q[24]
    61.4 u_equalizer.g_ff_lane[0].u_ff_lane.datum_q[1] -> u_equalizer.g_ff_lane[0].u_ff_lane.product_q[24]
    62.6 u_equalizer.g_ff_lane[3].u_ff_lane.datum_q[3] -> u_equalizer.g_ff_lane[3].u_ff_lane.product_q[24]
    67.1 u_equalizer.g_ff_lane[0].u_ff_lane.boundary_even_q -> u_equalizer.g_ff_lane[0].u_ff_lane.delta_q[8]
    71.9 u_equalizer.g_fb_lane[10].u_fb_lane.sum_q[0] -> u_equalizer.u_adder_tree.fb_group_q[76]

The crossings into core_clk have 234 ps or more against their 888.8 ps bound.

Checks
------

The constraint check first failed on the three reset synchronizers, whose first flops now take the
reset pin on their data input (``u_core_reset.first``, ``u_fe_reset.first`` and ``u_cfg_reset.first``).
Those pins are timed by the reset pins' ``set_max_delay`` (slack 862 ps), which sign-off accepts. The
check now passes an endpoint that a ``set_max_delay`` times and fails every other one. The tools'
lines are quoted in the Run 03 section of the tool log excerpts in ``tools/``.

================= ============================================
Check             Result
================= ============================================
equivalence       equal to the RTL, exit 0, 9 s
check-floorplan   all checks pass; the faulty copy fails
early             PARTIAL (lock, placement, constrained, exceptions, sdc pass)
================= ============================================

Not run: the clock tree, hold, routing and the full sign-off. The scan chains are not stitched.
