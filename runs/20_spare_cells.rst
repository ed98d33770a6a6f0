Run 20: spare cells in both grades
==================================

Both grades were built again with 34 clusters of spare cells from commit ``a8b7a2f``, each from the
floorplan with ``make final THREADS=8`` and ``make final GRADE=1250 THREADS=8``. The floorplan
places the clusters after the macros, pins and taps, 14 along the two channels and 20 on the grid
over the edge strips and the centre, at the same positions in both grades::

    spare: 34 clusters, 14 along the channels and 20 over the open regions, 15 cells of 2.700 x 0.81 um each
    check: every endpoint and clock pin is constrained, but for 68 spare flip-flop clock pins held by a tie
    check: 510 spare cells, 66.4 um2, fixed where the floorplan put them and tied

Every later stage repeats the last check against the floorplan's table, so a spare that a repair
moved, resized or untied would stop the flow.

Findings of the review
----------------------

The first floorplan with spare cells stopped as finding 16 said, with the clock pins of all 68
spare flip-flops listed as unclocked::

    There are 68 unclocked register/latch pins. spare_c00_dff_0/CLK
    Error: floorplan.tcl, 277 check: 68 untimed pins

The untimed-pin check and the hand-off timing check now accept a clock pin of a ``spare_`` cell
whose net a tie cell alone drives. ``make check-untimed`` fails the check on a flip-flop outside the
clusters clocked by a cluster's tie, and on a spare flip-flop whose clock is moved to an undriven
net, and passes it again once restored. The chain tracer of release 1.1 failed the placed netlist
with ``68 scan flops are on no chain`` (finding 17). It now reports them as spare, and the two new
fault cases fail::

    run_faults: spare_renamed fail (must fail)
    run_faults: spare_clocked fail (must fail)
    run_faults: 7 of 7 cases got their verdict

At 1.25 GHz the placed design came to 56.9% for the function's cells, taps and macros and 57.4%
with the spare cells (finding 18), so the band of 54% +/- 3 points now holds the first figure and
prints the second beside it. ``make check-floorplan`` passes on both placements and fails each of
nine faulty copies on its own check, among them a spare that is removed, added, moved by one site,
resized, unfixed, tied to another cluster, with an input on ``scan_en`` or with an output on
``rx_ready``.

Placement padding
-----------------

The first placement stopped at ``check_placement`` with ``DPL-0011 Padding check failed (408)``.
The global padding of one site on each side applies to fixed cells as well, and the cells of a
cluster abut. The spare cells now get no padding, and the placer keeps the padding of its own cells
clear of them.

Macro clock offset
------------------

The first routed layout at 1.125 GHz missed the clock report's margin::

    macro_clocks offset, pins from .. to (ps)                     -40.4 .. -35.3
    macro_clocks offset, least distance inside the window (ps)    4.6      >= 5.0   MISSED

The tree sizes the group buffers for the widest margin once routed, and allows 3.0 ps at SS and
1.5 ps at FF for routing. Between the tree and the routed layout the columns moved by +0.4 to
+3.0 ps at SS and -0.9 to +0.7 ps at FF at 1.125 GHz, and by +2.0 to +6.6 ps at SS at 1.25 GHz,
so the fixed allowance cannot hold 5 ps in both grades. Timing each size of each group buffer on
the extracted wires showed margins of 6 to 10 ps within reach. The hold ECO now sizes the group
buffers on the extracted wires and routes them again with the hold buffers::

    eco: round 0, macro_clock_group02735 sized BUFx3_ASAP7_75t_L for BUFx6f_ASAP7_75t_L, 6.2 ps inside the window for 4.6
    eco: round 0, macro_clock_group12736 sized BUFx8_ASAP7_75t_L for BUFx10_ASAP7_75t_L, 7.3 ps inside the window for 5.5
    eco: round 0, macro_clock_group42739 sized BUFx8_ASAP7_75t_L for BUFx6f_ASAP7_75t_L, 6.6 ps inside the window for 4.8
    eco: round 1, macro_clock_group22737 sized BUFx2_ASAP7_75t_L for BUFx3_ASAP7_75t_L, 9.5 ps inside the window for 8.7
    eco: repaired design, macro clock pins at least 6.3 ps inside the window

At 1.25 GHz it resized one group and left the least distance at 6.3 ps, at FF.

Spare report
------------

``make spare-report`` on each routed layout found all 34 clusters complete, 510 cells in 66.4 um2,
1.32% of the function's cells at 1.125 GHz and 1.29% at 1.25 GHz (``runs/spare_report.rst`` and
``runs/spare_report_1250.rst``). The largest distance from a site to the nearest cell of a type is
15.47 um, at sites in the mouth of the west macro column, under its soft blockage, where no cluster
stands and only repair and clock buffers are placed. Over the other sites it is 13.6 um. The report
holds it to 16 um, and failed with a bound of 10 um::

    spare_report: FAULT XNOR2x1_ASAP7_75t_L reaches 15.47 um from the site at (20.007 39.285) um, over the bound of 10 um

.. figure:: ../doc/images/spares.png
   :width: 480
   :alt: the spare clusters highlighted on the routed 1.125 GHz layout

   The 34 clusters on the routed 1.125 GHz layout.

Figures
-------

The sign-off's figures come from partial ``--record`` runs (``bench``, ``placement``,
``exceptions``, ``constrained``, ``slack``, ``power``, ``size``, ``routing``) on these layouts,
written to ``runs/signoff.csv``. The clock figures come from ``make clock-report``.

============================== =================== =================== =================== ===================
Figure                         1.125 GHz, run 19   1.125 GHz, run 20   1.25 GHz, run 19    1.25 GHz, run 20
============================== =================== =================== =================== ===================
Setup slack, func, SS          +39.9 ps            +46.8 ps            +47.7 ps            +32.4 ps
Hold slack, func, FF           +9.3 ps             +9.5 ps             +9.1 ps             +9.3 ps
Insertion delay, SS            228.0 ps            226.3 ps            224.1 ps            223.6 ps
Skew, SS / FF                  23.0 / 14.7 ps      21.3 / 16.9 ps      22.1 / 16.5 ps      21.0 / 15.1 ps
Macro pin inside window        7.9 ps              6.3 ps              5.3 ps              6.3 ps
Hold buffers, function's area  3.17%               3.06%               2.80%               2.83%
SLVT, function's instances     7.6%                8.5%                19.9%               16.3%
Utilization, function          58.4%               58.2%               58.9%               59.1%
Utilization with spares                            58.7%                                   59.6%
Cell area (sign-off)           5049.6 um2          5098.7 um2          5118.3 um2          5216.4 um2
Power, TT (estimate)           55.6 mW             55.4 mW             59.1 mW             58.8 mW
Throughput                     46.868 M/s          46.868 M/s          52.082 M/s          52.082 M/s
============================== =================== =================== =================== ===================

The setup slack of the 1.25 GHz grade fell by 15 ps and stays positive. The SLVT shares differ
from run 19 partly because the function's count now leaves out the spare cells.

Also run
--------

- ``make ci`` on ``a8b7a2f`` in a new build folder passed in 779 s, with ``make check-untimed``,
  the floorplan check on faulty copies, equivalence of the placed netlist (the spare cells stand
  in it as logic without outputs) and the scan shift.
- ``make handoff handoff-check`` at 1.125 GHz read every view back clean. The timing read-back
  accepted the same 68 clock pins in each mode::

      handoff-check: mammoth_dfe_func.sdc, clocks core_clk, fe_clk, cfg_clk, 6 asynchronous inputs and endpoints bounded by a path delay, 68 spare flip-flop clock pins held by a tie

- ``make scan-shift-faults`` on both grades' final netlists: 7 of 7 cases got their verdict.

Not run here: the whole sign-off, the four-state check and the 1.25 GHz hand-off views, which the
release run of release 1.2 covers.
