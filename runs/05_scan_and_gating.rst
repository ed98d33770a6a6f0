Run 05: scan chains and inferred clock gates
============================================

Synthesis now turns register enables into ICGx1 clock gates (``set_clock_gating`` with at least
four bits a gate), and placement stitches the scan flops into eight chains by location after the
first global placement (``flow/scan_stitch.tcl``). Chains 0 to 5 run on ``core_clk``, chain 6 on
``fe_clk`` and chain 7 on ``cfg_clk``. Each domain is cut into bands of equal count from south to
north and each band is snaked through 2.16 um strips. A chain never ends on a synchronizer's first
stage. The inferred gates take ``scan_en`` as their test enable, so that shift clocks reach the
registers behind them.

Synthesis reported::

    Note: [SEQ-011] module mammoth_dfe: 530 clock gates for 3233 bits, of which 12 keep a
    multiplexer; no gate for 39 bits in small sets and 52 with a late or untimed enable

Each inferred gate drives four to seven registers. The equivalence proof of the placed netlist passed
with the gates read as enables (``clock_gates: as_enables`` from the synthesis hints) and ``scan_en``
held at 0, in 13 s. ``make check-floorplan`` passed with the chains expected.

==================================== ============ ============
Figure                               Run 04       Run 05
==================================== ============ ============
Standard cells, synthesis            30,343       26,632
Clock gates, inferred                0            530 (3,233 of 6,530 registers)
Standard cells, placed               31,966       28,224
Standard-cell area, placed           4,992.7 um2  4,701.8 um2
SLVT share, placed                   8.5%         12.5%
Utilization, core less keep-out      55.7%        55.7%
Setup WNS at SS, placed              +52.0 ps     +30.5 ps
Scan chains                          none         8, 91 to 930 flops
==================================== ============ ============

The gates were kept: they saved 12% of the cells and 6% of the area, equivalence holds, and the
clock tree of run 06 balances them. The scan shift through the chains was not simulated in this run.
