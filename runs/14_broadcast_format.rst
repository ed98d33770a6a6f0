Run 14: the broadcast format through the flow
=============================================

The RTL with both segment formats (the format field, the broadcast encoder order, the reorder buffer,
``dec_format`` and the slip status) went through the whole flow with the outline fixed, routing from
M2 and the scheduled clock latency before the tree. The layout was judged at placement and global
route before it was routed, and then read by the sign-off's timing, layout, deck and logic groups.
The function group was left out, because the testbench cases still followed the earlier rule for a
format change.

Placement and global route
--------------------------

Synthesis gave 26,983 cells and 6,713 registers, 360 cells and 183 registers more than run 11. The
reorder buffer holds 96 of the new registers, and the context's format, order and crossing state
most of the rest. In the fixed die the netlist fills 54.7% of the core less the keep-out, against
54.0% before. Placement met setup with 33.4 ps at SS on ideal clocks, and global routing left 4
gcell edges over the adjusted capacity and none over the full track count::

    route: global routes, setup WNS 32.4 ps, TNS 0.0 ps, hold WNS 10.0 ps
    route: 4 gcell edges over the adjusted capacity, 0 over the full track count

The decision loop and the same-cycle read kept their margins at placement. The reorder buffer and
the new context state lie outside both, and the worst placed setup slack of each group, timed as
placement times it, was:

=============================== ========================= =========================
Paths at placement, SS          Run 11 RTL and flow       Run 14
=============================== ========================= =========================
Into the adder tree             +34.3 ps                  +33.6 ps
Into the slicer and the scaled  +44.6 ps                  +71.2 ps
errors
Decision history write data     +308.1 ps                 +272.3 ps
Macro read addresses            +312.2 ps                 +447.8 ps
Out of the macros               +287.8 ps                 +251.1 ps
Trellis decoder                 +105.9 ps                 +101.7 ps
=============================== ========================= =========================

The macro paths move by about the 30 ps of scheduled latency that placement now sees (run 13). The two V4 cut-spacing markers that run 13 left after the ECO did
not appear. The router finished with none, and the ECO with none after its repair::

    eco: routed design, setup WNS 35.7 ps, hold WNS 8.3 ps
    eco: 80 cells added
    eco: repaired design, setup WNS 35.8 ps, hold WNS 9.7 ps

Sign-off groups
---------------

``signoff run signoff/mammoth_dfe.toml --only timing,layout,decks,logic -j 6`` passed every check
that it could judge. Power and IR stopped because the workload run of the testbench, which gives
their activity, failed on the old cases::

    PASS  slack        36 of 36 items passed, 567 s
    PASS  drc          3 of 3 items passed, 921 s
    PASS  lvs          7 of 7 items passed, 187 s
    ERROR power        0 of 1 items passed, 536 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL channel 0
            decision 0 of the stream: expected c, got d

The project's clock report, the V0 check over the whole die, the scan shift simulation, the
four-state check on the final netlist, the loop report of the skew schedule and the hand-off views
all passed on the same layout.

================================ ================= =================
Figure                           Run 11            Run 14
================================ ================= =================
Synthesized cells                26,623            26,983
Registers                        6,530             6,713
Routed cells                     30,221            30,799
Setup slack, SS                  +47.5 ps          +40.1 ps
Hold slack, FF                   +8.9 ps           +9.4 ps
Macro clock offset, SS           -37.9 ps          -41.0 ps
Macro clock offset, FF           -25.6 ps          -27.6 ps
core_clk skew, SS                19.9 ps           23.0 ps
Hold buffers, cell area          2.62%             2.81%
SLVT instances                   4.5%              8.0%
DRC markers                      0                 0
================================ ================= =================

The macro offset at SS lies 2.2 ps inside its window at the earliest pin (-42.8 ps against -45 ps).
The earlier placement of the macro paths against their scheduled latency moves the macro branches,
and a tree that came out earlier still would fail the clock report.
