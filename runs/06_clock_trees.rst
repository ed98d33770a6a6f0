Run 06: clock trunk, register trees and the macro branch
========================================================

The clock tree stage (``flow/cts.tcl``) places a trunk of three BUFx16f buffers from the
``core_clk`` pin beside the keep-out to the die centre on M6 and M7 at double width and spacing,
builds the register trees below its tap, then hangs the nine macro clock gates on an upstream trunk
node through one buffer for each macro column and tunes them with delay buffers.

First attempt
-------------

The first tree listed the 530 gated nets beside the tap net. The gated branches were not balanced
against the free ones, and the macro gates (ICGx2) drove both macro clock pins directly::

    diag: core_clk at slow mean 216.6 least 191.9 most 312.4
    u_ff_coef.u_clock_gate.u_cell/CLK 139.8 -> u_ff_coef.u_macro/rclk 291.5 (slew 160 ps)
    [ERROR RSZ-0060] Max buffer count reached.   (2,559 hold buffers, hold WNS -93.7 ps on SI pins)

The 120 ps spread put the scan links from early to late branches 94 ps short of hold at FF, and the
macro branch arrived 100 ps after the mean register even from the tap.

Fix
---

* Only the tap, ``fe_clk`` and ``cfg_clk`` are given to the tree builder. Clock gates are leaves
  whose own delay the balance counts. Each inferred gate is moved to the middle of its registers and
  sized up a ladder (ICGx1 to ICGx5) until its output slew at SS is within 80 ps, and the trees are
  built again.
* The macro gates are ICGx4 at the macro pins, each followed by a BUFx12f for the two clock pins
  (50 fF).
* The tuning aims the mean of the SS and FF offsets at 4 ps earlier than the written -30 ps, and runs
  again after timing repair.

Result
------

Routed and extracted (``make clock-report``):

===================================== ============= =============
Figure                                SS            FF
===================================== ============= =============
core_clk insertion, latest register   233.3 ps      141.1 ps
core_clk skew                         35.5 ps       26.4 ps
fe_clk and cfg_clk skew               11.0, 6.5 ps  9.9, 3.2 ps
Macro offset, mean of 18 pins         -37.6 ps      -23.9 ps
Macro offset, pins                    -39.4..-35.2  -25.0..-22.7
Hold WNS                              +14.5 ps      +4.1 ps
Hold buffers, share of cell area      2.45%         2.45%
SLVT share of instances               8.8%          8.8%
===================================== ============= =============

A first version hung the branch from the routed estimate alone and read -19.8 ps at SS and -15.1 ps
at FF after routing, which missed the 15 ps window at FF by 0.1 ps. That led to the 4 ps aim shift
and the second tuning after repair.
