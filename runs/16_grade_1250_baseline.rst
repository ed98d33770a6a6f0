Run 16: the 1.25 GHz grade through the flow of release 1.0
===========================================================

The 1.25 GHz grade (``GRADE=1250``) went through the flow of release 1.0 with no change to the RTL,
the settings or the scripts, only with ``core_clk`` at 800 ps in its own design description. The
layout was read at placement, after the clock tree and at global routing by the path groups of
``make group-slack``, then routed and judged by the sign-off's timing group. It was built on commit
``4159724`` with eight threads.

The plan's review had re-timed the release 1.0 layout at 800 ps and found 269 endpoints failing at SS.
The same re-timing here, of the 1.125 GHz netlist as placed and routed globally, with placement wire
estimates, agrees in kind: 453 failing endpoints, led by the update adder at -61.5 ps, the update
multiply at -55.4 ps and the lane products at -44.7 ps.

Synthesis at 800 ps
-------------------

Synthesis builds each grade for its own period. At 800 ps it estimated the clock met with 8 ps to spare
and gave 27,629 cells (26,983 at 888.8 ps), with 11.4% of them SLVT against 6.9%. The lanes' adders
took faster carry networks and faster cells::

    888.8 ps: FAx1 1,738 LVT, 366 SLVT     XOR2x2, XNOR2x2 463 LVT, 29 SLVT
    800 ps:   FAx1 1,326 LVT, 727 SLVT     XOR2x2, XNOR2x2 476 LVT, 63 SLVT

Placement, tree and global route
--------------------------------

=========================== ============= ============= ===============
Worst setup slack at SS     Placement     Clock tree    Global routing
=========================== ============= ============= ===============
Update multiply             +29.5 ps      +16.4 ps      +27.3 ps
Update adder                +26.1 ps      +53.2 ps      +54.7 ps
Lane products               +27.9 ps      +24.6 ps      +15.2 ps
Lane accumulators           +69.4 ps      +30.7 ps      +19.4 ps
Same-cycle macro read       over +250 ps  over +250 ps  over +250 ps
Writes into the macros      +124.5 ps     +86.3 ps      +96.7 ps
Adder tree                  +22.6 ps      +15.8 ps      +22.2 ps
Slicer and error            +56.3 ps      +6.6 ps       +33.0 ps
Trellis decoder             +50.5 ps      +35.1 ps      +35.4 ps
Context                     +45.4 ps      +27.3 ps      +26.7 ps
``dec_`` ports              +80.9 ps      +26.6 ps      +16.4 ps
``rx_`` ports               over +250 ps  over +250 ps  over +250 ps
Crossings (one period)      +109.2 ps     +3.3 ps       +34.9 ps
Failing endpoints           0             0             0
=========================== ============= ============= ===============

The clock tree column was timed on the saved database of the stage with placement estimates, and
the crossings there are the ``scan_en`` paths into ``fe_clk`` and ``cfg_clk`` flops, which the repair at
global routing then fixes. No group fails at any stage, and the 8-cycle decision loop (lane products,
accumulators, adder tree, slicer and error) and the same-cycle macro read keep their cycle counts
with margin. Placement used 57.0% of the core less the keep-out, with 22.2% SLVT before the tree's
repair swapped part of it back to LVT. Global routing left 15 gcell edges over the adjusted capacity
and none over the full track count::

    route: global routes, setup WNS 15.2 ps, TNS 0.0 ps, hold WNS 10.0 ps
    route: 15 gcell edges over the adjusted capacity, 0 over the full track count

Sign-off timing
---------------

``signoff run signoff/mammoth_dfe_1250.toml --only timing`` on the routed layout passed every check,
the scan ports' budget of 40% of the period included::

    PASS  slack        36 of 36 items passed, 212 s
    PASS  sdc          24 of 24 items passed, 542 s
    figures: period_ns=0.8 setup_slack_ns=0.016745 hold_slack_ns=0.00872 ...

Diagnosis and what followed
---------------------------

The review's failures came from a netlist built for 888.8 ps. Built for 800 ps, the same RTL closes
with the release flow, so no RTL fallback (a third adder-tree stage, a precomputed ``out_space``) and
no useful skew in the lanes is needed. What the grade still lacked was the macro clock offset's
margin, which the tree of release 1.0 realized at -44.5 to -43.2 ps at SS for its column groups,
so that the earliest pins would again lie only about 2 ps inside the window. Run 17 moves it.

======================== ================================== =====================
Figure                   1.125 GHz layout re-timed at 800   Run 16
======================== ================================== =====================
Failing endpoints at SS  453 (estimate at global routing)   0
Worst setup slack, SS    -61.5 ps                           +16.7 ps (sign-off)
Hold slack, FF           not read                           +8.7 ps (sign-off)
======================== ================================== =====================

Not checked in this run: the function, logic, layout and deck groups of the sign-off, and the
project's clock report. Run 17 and the release run cover them.
