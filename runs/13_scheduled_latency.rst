Run 13: the skew schedule as clock latency before the tree
==========================================================

Up to run 11 only the clock tree stage read ``constraints/skew_schedule.tcl``. Placement and its
setup repair timed the macro read and write paths with every clock pin at 0 ps, although the tree
clocks the nine macros 30 ps before the registers. The write paths into the macros were therefore
timed 30 ps easier for setup and 30 ps harder for hold than the tree would make them, and the read
paths out of them the other way round.

Change
------

``constraints/scheduled_latency.sdc`` gives each scheduled pin its written offset as ideal clock
latency while ``::clock_tree_built`` is unset, and removes it once the flag is set. The layout stages
read it after the functional constraints (``LAYOUT_SDC`` in the Makefile). Synthesis does not read
it, since its hierarchical pin names differ from the flat ones of the layout. The clock tree stage
removes the latency before it builds the tree, and the route and ECO stages drop it when they read
the constraints again with the flag set. Sign-off reads only the files that
``signoff/mammoth_dfe.toml`` lists, so its timing does not see the latency.

The placed design now times the macro write pins with the scheduled latency::

     888.8  888.8   clock core_clk (rise edge)
     -30.0  858.8   clock network delay (ideal)
     -27.0  831.8   clock uncertainty
            831.8 ^ u_trellis_surv.u_macro/wclk (fakeregfile_128x64)

Result
------

Both layouts were built by ``make final THREADS=4`` from the same netlist, the first from the commit
of run 11, whose sign-off figures it gave again. The placed figures come from ``make skew-loops
SKEW_LOOPS_DB=build/flow/place.odb``, which times a design without a tree as placement does
(placement wire estimates, ideal clocks), one corner a run. The placed design before the change
was timed without ``scheduled_latency.sdc`` in ``SDC_FILES``. The routed figures come from
``signoff run signoff/mammoth_dfe.toml --only slack`` and ``make clock-report``.

========================================== ================ ================
Figure                                     Run 11           Run 13
========================================== ================ ================
Placed, macro read paths, setup SS         +287.8 ps        +314.2 ps
Placed, macro read paths, hold FF          +170.1 ps        +156.1 ps
Placed, macro write paths, setup SS        +204.1 ps        +256.9 ps
Placed, macro write paths, hold FF         -14.9 ps         +15.2 ps
Placed, setup WNS at SS                    31.6 ps          42.7 ps
Sign-off setup slack, func SS              47.5 ps          44.3 ps
Sign-off hold slack, func FF               8.9 ps           9.1 ps
Macro offset, mean of 18 pins, SS / FF     -37.9 / -25.6 ps -36.3 / -24.2 ps
core_clk skew outside scheduled groups, SS 19.9 ps          23.7 ps
Hold buffers, share of cell area           2.62% (1631)     2.77% (1705)
Router markers left after the ECO          0                2
========================================== ================ ================

The tree still realizes the offset within the 15 ps window at both corners (the clock report passed
every limit at SS and at FF), and hold at sign-off is 0.1 ps better.

Open
----

Setup at sign-off is 3.2 ps worse. The worst path is now
``g_fb_lane[4].u_fb_lane.coef_delay_two[0]`` to ``coef_write_q[0]`` in the update adder, which
touches no macro. Timing-driven placement weighted its nets differently once the macro write paths
lost their 30 ps of ideal slack, and the placed update-adder slack at SS fell from 137.9 to 43.6 ps.

The ECO stage's router left two cut spacing markers on V4 beside ``u_fb_coef1``, where more nets
than tracks cross (``tools/log_excerpts.rst``), and sign-off's routing check fails on them::

    fail rules/Lef58CutSpacingTable/V4: 2 in .../routing/violations.txt: _08031_ at 46.380 14.772 um,
      _08111_ at 46.380 20.532 um

Both come from the changed placement, not from the constraint itself. The whole sign-off, the scan
shift simulation and the four-state check were not run on this layout.
