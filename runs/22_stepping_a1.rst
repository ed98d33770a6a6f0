Run 22: stepping A1 in metal alone
==================================

Stepping A1 adds the revision field of ``0x0001`` and STATUS.lost on the released layouts of both
grades, which become stepping A0. The A1 RTL is ``eco/a1/rtl.patch``, and ``make a1-layout``
builds each grade's A1 from that grade's A0 routed database (``build/flow/final.odb`` and
``build/flow_1250/final.odb``) in about three minutes::

    make a1-layout THREADS=8
    make a1-layout GRADE=1250 THREADS=8

The figures below come from commit ``9d96c94``. Each layout was checked with the sign-off's layout,
logic and timing checks in partial runs (``--only``), and the function checks came from the runs in
``runs/mutants_a1.rst``. The release run of both steppings is run 23.

Deriving the patch
------------------

Synthesis of the A1 RTL gives ``files.synth`` of the A1 configurations. ``eco/a1/derive_patch.py``
compares it with the A0 synthesized netlist register by register, under each clock gate's enable,
and finds 8 added registers (``locked_last[3:0]`` and ``lost[3:0]``) and 2 changed ones
(``read_hold[6]`` and ``read_hold[8]``). An added register takes its whole next-state cone. A
changed register keeps its A0 data net and takes the difference of the two cones through an XNOR,
so only the new terms are built. Synthesis onto the spare types alone maps the result to 56 gates::

    derive_patch: 8 registers added: u_register_port.locked_last[0] ... u_register_port.lost[3]
    derive_patch: 2 registers changed: u_register_port.read_hold[6] u_register_port.read_hold[8]
    1 AO22x1, 5 AOI22x1, 13 INVx1, 15 NAND2x1, 20 NOR2x1, 2 XNOR2x1

This is more than the plan's estimate of 30 to 40 gates, because the clear of ``lost`` is an
11-input product (an acknowledged STATUS read of the channel) and NAND2 and NOR2 are the only small
gates the clusters hold in numbers. The four channels share that product.

``eco/a1/plan_patch.py`` gives each gate and flop the nearest free spare of its type and then moves
nodes between free spares of their type while the weighted length of the patch nets falls. A net
weighs by its sinks and by the depth of the paths through it. A patch net longer than 40 um end to
end is driven through the nearest free BUFx4. Each new flop takes the nearest ungated leaf net of
the ``core_clk`` register tree (a leaf whose M5 to M7 wires pass within 3 um counts 10 um further)
and goes into the chain ahead of the nearest flop on the same leaf whose scan input can be cut from
its net.

Spares used
-----------

================ =========================================== =========================================
Cluster          1.125 GHz                                   1.25 GHz
================ =========================================== =========================================
``spare_c11``    BUF 1                                       none
``spare_c14``    BUF 1, NOR2 2, DFF 2                        BUF 1, NOR2 2, DFF 2
``spare_c15``    BUF 1                                       NAND2 1
``spare_c16``    AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,     AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,
                 DFF 2                                       DFF 1
``spare_c17``    BUF 1, INV 2, NAND2 2, NOR2 2               BUF 1, NAND2 2, NOR2 2
``spare_c18``    AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,     AO22 1, AOI22 1, BUF 1, INV 2, NAND2 2,
                 DFF 1                                       NOR2 2, DFF 2
``spare_c19``    AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,     BUF 1, NAND2 2, NOR2 2
                 XNOR2 1
``spare_c20``    AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,     BUF 1, INV 2, NAND2 2, NOR2 2, XNOR2 1
                 XNOR2 1
``spare_c21``    AO22 1, AOI22 1, BUF 1, INV 2, NAND2 2,     AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,
                 NOR2 2, DFF 1                               XNOR2 1
``spare_c25``    none                                        BUF 1
``spare_c26``    BUF 1, NOR2 2, DFF 2                        BUF 1, INV 2, NOR2 2, DFF 2
``spare_c27``    BUF 1, NAND2 1, NOR2 2                      AOI22 1, BUF 1, INV 2, NAND2 2, NOR2 2,
                                                             DFF 1
``spare_c28``    BUF 1, INV 1, NAND2 2, NOR2 2               BUF 1, INV 1, NAND2 2, NOR2 2
Total            76 of 510: 12 BUF, 8 DFF, 20 NOR2, 15       76 of 510: 11 BUF, 8 DFF, 20 NOR2, 17
                 NAND2, 13 INV, 5 AOI22, 2 XNOR2, 1 AO22     NAND2, 13 INV, 4 AOI22, 2 XNOR2, 1 AO22
================ =========================================== =========================================

Clusters c18 to c21 next to the register port are used up in their NAND2, NOR2 and INV, as the
sixth design review expected, and the patch spills into c14 to c17 and c26 to c28. Of the buffers,
10 (1.125 GHz) and 8 (1.25 GHz) drive long patch nets, and 2 and 3 delay scan hops for hold (below).
``reports/used_spares.tsv`` in each A1 build folder holds the table of used spares that the patch script
writes, and the A1 spare reports (``runs/spare_report_a1.rst``, ``runs/spare_report_1250_a1.rst``)
list every used cell with its function. The free spares reach at most 55.7 um (1.125 GHz) and
54.8 um (1.25 GHz) from a site, for a BUFx4, and 23.1 um and 19.5 um for a flip-flop.

Routing with the other nets held
--------------------------------

The first attempts showed three faults, each mended in the next:

* Routing the changed nets on their own, with their old wires left as regular wires, closed with no
  violation but moved 978 wire elements of those nets, 131 of them on M5 and above.
* Holding every other net as fixed special wires, cutting the moved ends and routing new branches
  to taps on the kept wires left dangling ends and shorts where a branch met a kept wire
  (``DeadEnd``, ``Short`` and one ``Open`` in the router's check of the merged layout, 66 and 91
  markers). A second session now holds every net but the changed nets without wires on M5 and
  above, and mends the joins; it ends with no violation.
* The sign-off found one net opened in the 1.125 GHz layout (``_02195_``), where a neighbour's
  scan input lay under the net's own M2 wire, so cutting the scan input cut the net. The cut now
  proves that every kept pin stays joined, and the plan passes over such neighbours.

The tie nets of the used clusters are routed again whole, because their M1 and M2 wires run over
the freed pins. None of them reaches M5.

========================================== ======================= =======================
Figure (sign-off, frozen check)            1.125 GHz               1.25 GHz
========================================== ======================= =======================
Cells added, removed, resized, moved       0, 0, 0, 0              0, 0, 0, 0
Nets rerouted                              142                     139
Layers with changed shapes                 M1 to M4, V1 to V3      M1 to M4, V1 to V3
Held layers M5 to M7, V4 to V6             unchanged               unchanged
========================================== ======================= =======================

Timing
------

A first mapping by the shortest nets alone missed setup at 1.25 GHz by 136 ps, on a path of 14
stages that went back and forth between clusters c14 to c21, c10 and c27. Weighting the nets by the
depth of the paths through them kept each cone together and gave +29 ps. The scan hop from a new
flop to its neighbour then missed hold at FF by up to 13 ps where the two sit on different leaves,
so the layout runs a second pass that puts spare buffers next to those scan inputs, one for each
8 ps missed.

============================================== ======================= =======================
Figure                                         1.125 GHz               1.25 GHz
============================================== ======================= =======================
Setup at SS, block (A0 in brackets)            +46.8 ps (+46.8)        +32.4 ps (+32.4)
Hold at FF, block                              +5.6 ps (+9.5)          +9.3 ps (+9.3)
Setup at SS, new and changed data pins, worst  +99.6 ps                +29.1 ps
Hold at FF, new and changed data pins, worst   +24.5 ps                +36.9 ps
Clock of the new flops against the mean, SS    -28.9 to +6.4 ps        -31.0 to +4.6 ps
Skew outside scheduled groups, SS / FF         40.5 / 24.9 ps (21.3)   39.1 / 22.8 ps (21.0)
Macro offset mean, SS / FF                     -33.4 / -23.0 ps        -34.9 / -23.1 ps
Least distance inside the macro window         6.2 ps                  6.3 ps
============================================== ======================= =======================

The new-path figures come from ``final_a1`` in each A1 build, the block figures from the sign-off,
and the clock figures from ``make a1-clock-report``. The block's worst hold at FF at 1.125 GHz is
now the scan hop from ``spare_c14_dff_1`` into ``sum_q[15]`` of feedback lane 7. Skew rose because
the flops that tap a leaf next to its driver are the earliest registers of the block, 27 to 31 ps
ahead of the mean. The macro branch and the trunk are untouched, and the macro offsets are those of
A0 within 0.1 ps.

Chains
------

=========== =========================================== ===========================================
Chain       1.125 GHz                                   1.25 GHz
=========== =========================================== ===========================================
0           960, not inverting, unchanged               960, not inverting, unchanged
1           962 (+2), not inverting                     962 (+2), not inverting
2           963 (+2), inverting                         962 (+1), not inverting (was inverting)
3           960, not inverting, unchanged               962 (+2), not inverting
4           963 (+3), inverting (was not inverting)     963 (+3), inverting (was not inverting)
5           962 (+1), not inverting (was inverting)     961, inverting, unchanged
6 (fe_clk)  860, not inverting, unchanged               860, not inverting, unchanged
7 (cfg_clk) 91, inverting, unchanged                    91, inverting, unchanged
=========== =========================================== ===========================================

``make a1-scan-shift`` traced these from each A1 netlist and shifted through every chain (SCAN SHIFT
PASS in both grades).

Picture
-------

.. figure:: ../doc/images/stepping_a1.png
   :width: 480
   :alt: the 1.125 GHz A1 layout with the changed nets and the used spares marked

   The 1.125 GHz A1 layout (``make a1-picture``), with the 142 changed nets in red, the used
   spares in yellow under them and the free spares in cyan.

Not checked here
----------------

The release run of both steppings, with every check and the release bars, is run 23. The
power, IR drop and macro paths rest on the macros' typical-only model, as in A0.
