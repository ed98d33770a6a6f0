Run 07: first detailed route
============================

Global routing ended with 16 gcell edges over the adjusted capacity (a quarter of each layer held
back) and none over the full track count, setup WNS +48.6 ps and hold WNS +6.4 ps on the global
routes. Detailed routing then stopped with markers that no longer fell::

    [WARNING DRT-9910] 628 violations are left after 6 rounds; this layout does not close.
    330 Metal Spacing, 152 Short, 127 Lef58EolKeepOut, 11 Lef58SpacingEndOfLine, ...

Nearly all lay on M4 and M5 along the pin edges of ``u_decision_hist`` (x 73.4 um) and
``u_trellis_surv`` (x 129.7 um). A wider strip without cells on the pin edge (3.24 um in place of
1.08 um) left 646 markers, so the cells were not the cause. The pin edges of those two macros lay
within 6 nm of a vertical M5 track, where the router dropped a via stack on every pin and the stacks
clashed with their neighbours and with the macros' own M4 supply pins. The other macros' pin edges
lay 8 to 18 nm off the tracks and routed clean.

The floorplan now moves the outer columns and the centre macro west by whole sites until the pin edge
is at least 16 nm from an M5 track. The inner columns keep their 2.16 um from the keep-out. The
wider pin-side strip was kept.

============================== ============ ============
Figure                         First        Fixed
============================== ============ ============
Detailed-route markers         628          0
u_decision_hist x              73.440 um    73.278 um
u_trellis_surv x               129.654 um   129.438 um
Setup WNS, global routes       +48.6 ps     +27.2 ps
Hold WNS, global routes        +6.4 ps      +7.4 ps
============================== ============ ============

The fill step also needed SLVT fill cells beside SLVT cells (``DPL-0050 No fillers found for
SLVTN``). The utilization of the routed design (57.1% of the core less the keep-out) is outside the
3-point band that ``scripts/check_floorplan.py`` holds the placed design to.
