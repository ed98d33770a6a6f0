Run 24: stepping A2 in metal alone
==================================

Stepping A2 mends the flush race of A0 and A1 (``doc/specification.rst``, Stepping A2) on the A1
layouts of both grades, and moves the revision field to 2. ``make a2-layout`` builds each grade's
A2 from that grade's A1 routed database (``build/flow_a1/final.odb`` and
``build/flow_1250_a1/final.odb``) in about five minutes::

    make a2-layout THREADS=8
    make a2-layout GRADE=1250 THREADS=8

The figures below come from the scripts of commit ``7cf0e55``, run on the A1 layouts that
release 1.3 gave. Each layout was checked with the sign-off's layout, logic and timing checks in
partial runs (``--only``, every check but the function checks, which ran on the testbench of
``runs/mutants_a2.rst``). The release run of the three steppings is run 25.

The edit
--------

``eco/a2/edit_netlist.py`` reads the grade's A1 final DEF. It walks the flush term from the QN of
``u_input_stage.flush`` through buffers and inverters to the one gate input whose cone reaches
``u_equalizer.u_scheduler.issue_valid``, and puts the nearest free NAND2, NOR2 or OAI22 in series
on that input. Synthesis built the two grades differently, so the edit takes two forms::

    1.125 GHz: edit_netlist: the issue term enters _31040_/D (OR4x2_ASAP7_75t_SL)
    1.125 GHz: edit_netlist: spare_c20_oai22 at 77.6 85.6, 5.6 um from _31040_, flushing taken from _10951_ 43.8 um away
    1.25 GHz:  edit_netlist: the issue term enters _31849_/A (AND3x1_ASAP7_75t_L)
    1.25 GHz:  edit_netlist: spare_c19_oai22 at 63.1 85.6, 7.0 um from _31849_, flushing taken from net509 22.7 um away

=========================== ============================================ ============================================
Item                        1.125 GHz                                    1.25 GHz
=========================== ============================================ ============================================
Gate that takes the term    ``_31040_`` OR4x2, input D, true flush       ``_31849_`` AND3x1, input A, inverted flush
Spare in series             ``spare_c20_oai22``, NAND of the inverted    ``spare_c19_oai22``, NOR of the true terms
                            terms
Flush input                 A1 on ``_03680_``, the flop's QN             A1 on ``_09323_``, its inverter's output
Flushing input              B1 on ``_10951_``, the AND4 behind the four  A2 on ``net509``, the flop's D net
                            flops
Pair left unused            A2, B2 on ``spare_c20_low``                  B1, B2 on ``spare_c19_high``, as tied
Revision XNOR               ``spare_c19_xnor2`` to ``read_hold[9]``      ``spare_c21_xnor2`` to ``read_hold[9]``
``read_hold[8]`` D back on  ``_26927_``                                  ``_27642_``
Pins rewired                9                                            7
Spares used, A1 and A2      77 of 510 (A1's 76 and one OAI22)            77 of 510 (A1's 76 and one OAI22)
=========================== ============================================ ============================================

No NAND2 or NOR2 was free within 40 um of either gate, since A1 used those of clusters c16 to c21,
and an OAI22 in the nearest cluster was. The script writes the table of spares used by A1
and A2 (``reports/used_spares.tsv`` of each A2 build folder). The A2 spare reports
(``runs/spare_report_a2.rst``, ``runs/spare_report_1250_a2.rst``) list the used cells by cluster
and type. The free spares reach at most 55.7 um (1.125 GHz) and 54.8 um (1.25 GHz) from a site, for
a BUFx4, as at A1.

Routing
-------

The A1 scripts route the changed nets on M2 to M4 with every other net held, as at A1. Three faults
showed on the way, each mended in the next run:

* Cutting the XNOR's old input from ``_26927_`` left the whole A1 branch of that net hanging, 21 um
  on M4, with a 9 nm stub on M3 that broke the minimum area. ``route_prep.py --prune`` now also
  cuts the wires below M5 that a cut leaves hanging.
* At 1.25 GHz pruning left the XNOR's output net with no wire long enough for a tap. Such a net is
  now routed again whole, as the tie nets are.
* At 1.25 GHz the gate input hangs on the flop's QN net itself, and pruning its branch left a V2
  via with a bare M3 pad (minimum area). A via that joins wires on one of its layers alone is now
  pruned too.

Both grades then ended with no violation in the router's check. A1 runs without ``--prune`` and
rebuilt byte-identically after each change (sha256 ``1e0d152a...`` and ``86db0fd1...``).

========================================== ============================== ==============================
Figure (sign-off, frozen check against A1) 1.125 GHz                      1.25 GHz
========================================== ============================== ==============================
Cells added, removed, resized, moved       0, 0, 0, 0                     0, 0, 0, 0
Nets rerouted                              9                              8
Held layers M5 to M7, V4 to V6             unchanged                      unchanged
Ports, base layers, pins, pin order,       unchanged                      unchanged
outline
Masks that differ from A1                  M2, V1, V2, M3, V3, M4         M2, V1, V2, M3, V3, M4
========================================== ============================== ==============================

``make a2-masks`` compares the A1 and A2 GDS layer by layer (``scripts/mask_diff.py``). M1, V0 and
every layer from V4 up are the same, so the chip team orders six masks for A2, against seven for
A1 (M1 to M4, V1 to V3). Each grade needs V1 and M2 at the moved pins and V2 to M4 for the
term's 23 to 44 um run and for the A1 branch that pruning removes::

    1.125 GHz                                              1.25 GHz
    M2   changed, 19 polygons differ, 1.710 um2            M2   changed, 11 polygons differ, 0.391 um2
    V1   changed, 11 polygons differ, 0.057 um2            V1   changed, 6 polygons differ, 0.031 um2
    V2   changed, 36 polygons differ, 0.187 um2            V2   changed, 18 polygons differ, 0.093 um2
    M3   changed, 49 polygons differ, 12.454 um2           M3   changed, 27 polygons differ, 4.666 um2
    V3   changed, 64 polygons differ, 0.442 um2            V3   changed, 35 polygons differ, 0.242 um2
    M4   changed, 32 polygons differ, 48.739 um2           M4   changed, 16 polygons differ, 16.821 um2
    6 of 39 layers differ: M2 V1 V2 M3 V3 M4               6 of 39 layers differ: M2 V1 V2 M3 V3 M4

Timing of the change
--------------------

``make a2-change-report`` times every endpoint of the changed term and the paths into it, one
corner a run, with the mission's uncertainty. In each grade the term reaches 64 endpoints: 53
register D pins (``issue_*``, ``last_chan``, ``busy_count``, ``credit_count``, ``gap_count`` and
``writeback_count``) and the enables of 11 clock gates, checked at the gates' own clock pins. The
tables of all 64 are ``reports/change_slow.tsv`` and ``change_fast.tsv`` of each A2 build.

================================================ ================================ ================================
Figure                                           1.125 GHz                        1.25 GHz
================================================ ================================ ================================
Setup at SS, 53 register D pins, worst           +167.3 ps                        +156.5 ps
Setup at SS, 11 clock-gate enables, worst        +135.5 ps (``clockgate$_142``)   +112.3 ps (``clockgate$_142``)
Hold at FF, 53 register D pins, worst            +34.5 ps                         +34.0 ps
Hold at FF, 11 clock-gate enables, worst         +71.7 ps                         +66.0 ps
Setup at SS from ``u_core_reset.rst``            +135.5 ps                        +151.7 ps
Setup at SS from ``flush_ack``, ``flush_hold``   +242.9, +243.9 ps                +242.2, +237.1 ps
Setup at SS from ``u_flush_request_sync.q``      +246.4 ps                        +229.8 ps
Setup at SS from ``u_input_stage.flush``         +311.9 ps                        +281.5 ps
``read_hold[8]``, ``[9]`` D, setup at SS         +199.0, +141.1 ps                +141.6, +70.3 ps
``read_hold[8]``, ``[9]`` D, hold at FF          +38.9, +65.7 ps                  +34.4, +48.7 ps
Setup at SS, block (A1 in brackets)              +46.8 ps (+46.8)                 +32.4 ps (+32.4)
Hold at FF, block                                +5.6 ps (+5.6)                   +9.3 ps (+9.3)
================================================ ================================ ================================

No patch pin missed hold, so the layout took one pass and no spare buffer. As the plan expected,
the worst endpoint at SS is a clock-gate enable, on the path from ``u_core_reset.rst`` at
1.125 GHz. The block's figures come from the sign-off's partial runs and are those of A1.

Clocks and checks
-----------------

``make a2-clock-report`` now counts the 77 used spares among the function's cells. At SS the
insertion delay is 226.3 ps and 223.6 ps, the skew outside scheduled groups 40.5 ps and 39.1 ps
(24.9 and 22.8 ps at FF), the least distance inside the macro window 6.2 ps and 6.3 ps, hold
buffers 3.06% and 2.83% of the function's area, and SLVT 8.5% and 16.2% of its instances, all as
at A1 (``runs/clock_report_a2.rst``, ``runs/clock_report_1250_a2.rst``). A2 adds no flop, so the
chains are those of A1, and ``make a2-scan-shift`` traced and shifted them (SCAN SHIFT PASS in both
grades). ``make a2-four-state-netlist``, ``a2-check-floorplan`` (the design and each of 19 faulty
copies, the three A2 cases of ``tests/cases/a2_spare_faults`` among them, fail as they must),
``a2-check-untimed`` and ``a2-spare-report`` passed in both grades.

Picture
-------

.. figure:: ../doc/images/stepping_a2.png
   :width: 480
   :alt: the 1.125 GHz A2 layout with the changed nets and the used spares marked

   The 1.125 GHz A2 layout (``make a2-picture``), with the 8 changed nets in red, the 77 spares
   used by A1 and A2 in yellow and the free spares in cyan. The term runs along the north edge
   from the flush flops at the input stage to ``spare_c20_oai22`` beside the scheduler.

Not checked here
----------------

The release run of the three steppings, with every check and the release bars, is run 25. The
power, IR drop and macro paths rest on the macros' typical-only model, as in A0.
