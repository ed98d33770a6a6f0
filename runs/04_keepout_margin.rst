Run 04: supply straps at the keep-out
=====================================

The floorplan check, given a test for supply wires inside the keep-out, failed on the placed design of
run 03::

    FAIL  keep-out grid: 9 supply wires enter it, on M6, M7

The M7 straps above the keep-out ended 0.2 um inside its routing obstruction, and one M6 stripe along
its top edge overlapped it by 0.17 um. The grid generator stops a strap at an obstruction but keeps its
end extension. The routing obstructions now extend 0.54 um beyond the keep-out on every side but the
die edge, and the hard placement blockage stays at the keep-out itself.

The wider obstruction covered the slot between ``u_fb_coef1`` and the keep-out, which held
``core_clk`` and ``core_rst_n``, and pin placement stopped with no slot for them (the Run 04 section of
the tool log excerpts in ``tools/``). The two inner macro columns now stand 2.16 um from the keep-out, and the two pins sit in the gap
between ``u_fb_coef1`` and the obstruction. The global placement density was raised from 0.62 to 0.68,
which the placer had done by itself with a warning.

=============================== ============ ============
Figure                          Run 03       Run 04
=============================== ============ ============
Supply wires in the keep-out    9            0
Standard cells, synthesis       30,293       30,343
Standard cells, placed          32,018       31,966
Utilization                     55.8%        55.7%
SLVT share, placed              11.4%        8.5%
Setup WNS at SS                 +53.2 ps     +52.0 ps
Setup TNS at SS                 0            0
=============================== ============ ============

The RTL also changed between the two runs (50 more cells and 6 more registers). The equivalence proof
found the placed netlist equal to the RTL in 11 s, and ``make check-floorplan`` passed, with the faulty copy
failing on the keep-out, the macro orientation and the pin sides. Hold, the clock tree and routing
were not run.
