Run 23: release 1.3
===================

Release 1.3 was built and judged once for each grade, from two clean checkouts of commit ``f03066d``
(tag ``v1.3``), each with an empty build folder, side by side on this machine::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
    make GRADE=1250 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Each built the grade's A0 layout to GDS, ran the sign-off of A0 under the release bars and the
project's checks on it, and then built the grade's A1 layout from the A0 routed database and did the
same for A1 (``make a1-signoff``).

A0
--

Both A0 final DEFs equal those of release 1.2 byte for byte::

    42479ecb86f3a69c696d85489aa00ed5249774870056e1e6837d3fde23f51f97  build/flow/final.def
    9cd41440f6a1dc990d59ac11e0147dcb394978c79fef6d9ee849a16a7483820f  build/flow_1250/final.def

::

    SIGNOFF PASS mammoth_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for each grade::

    SCAN SHIFT PASS
    four_state_sim: FOUR-STATE PASS
    clock report: every limit met at SS
    clock report: every limit met at FF
    check_v0_width: no marker
    spare_report: passed: 34 clusters complete, every reach within 16 um
    handoff: 13 files in build/handoff      (build/handoff_1250 for 1.25 GHz)

A1
--

Both A1 final DEFs equal those of run 22 byte for byte::

    1e0d152a4c019a028ebad96f7bf9f71206f45ab09434fef22315056cc03e3d11  build/flow_a1/final.def
    86db0fd18ee93ff21bc2a6f5b6473b07a516da17d04aaf2ada45002d88e59bc3  build/flow_1250_a1/final.def

::

    SIGNOFF PASS mammoth_dfe_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and for each grade::

    SCAN SHIFT PASS
    four_state_sim: FOUR-STATE PASS
    clock report: every limit met at SS
    clock report: every limit met at FF
    check_v0_width: no marker
    check_floorplan_faults: the design passes, and each of 16 faulty copies fails as it must
    check-untimed: every case got its verdict
    spare_report: passed: 34 clusters complete, every reach within 16 um
    handoff: 13 files in build/handoff_a1      (build/handoff_1250_a1 for 1.25 GHz)

The frozen check held the A1 layout to its A0 layout with M5 to M7 and V4 to V6 named, and found no
cell added, removed, resized or moved (142 and 139 nets rerouted). The record check compared the
A1 figures with the rows that the partial ``--record`` runs of run 22 wrote, and the testbench's
twelve runs took 27.5 s and 36.1 s of processor time at A1, with the other grade's sign-off beside
them. Both targets exited 0, after 112 minutes (1.125 GHz) and 117 minutes (1.25 GHz), and left
their checkouts as they found them (``git status`` empty).

Figures
-------

==================================== ============== ============== ============== ==============
Figure                               1.125 GHz A0   1.125 GHz A1   1.25 GHz A0    1.25 GHz A1
==================================== ============== ============== ============== ==============
Saturated throughput                 46.868 M/s     46.868 M/s     52.082 M/s     52.082 M/s
Setup slack, func, SS                +46.8 ps       +46.8 ps       +32.4 ps       +32.4 ps
Hold slack, func, FF                 +9.5 ps        +5.6 ps        +9.3 ps        +9.3 ps
Setup slack, shift, SS               +168.3 ps      +166.7 ps      +141.9 ps      +141.9 ps
Power on the workload, TT            55.4 mW (est.) 55.4 mW (est.) 58.8 mW (est.) 58.8 mW (est.)
Static IR drop, VDD                  0.86% (est.)   0.86% (est.)   0.90% (est.)   0.90% (est.)
Synthesized cells                    26,983         26,919         27,629         27,508
Cells added, removed, resized, moved not judged     0, 0, 0, 0     not judged     0, 0, 0, 0
Mutants caught, all / control        30/30, 17/20   30/30, 18/20   29/30, 17/20   30/30, 18/20
Coverage, lines / branches           99.4% / 99.0%  99.4% / 99.0%  99.4% / 99.0%  99.4% / 99.0%
==================================== ============== ============== ============== ==============

The A0 columns equal those of run 21. The synthesized cell count of A1 is that of the A1 RTL's own
synthesis, which the equivalence check compares the A1 layout with. The layout holds the A0 cells.

Hand-off read-back
------------------

``make handoff-check`` and ``make a1-handoff-check`` read every view of the four release builds
back clean. The A1 checks accepted the tied clock pins of the 60 free spare flip-flops and no
other::

    1.125 GHz A0  func at FF, setup slack 225.0 ps, hold slack 9.5 ps
    1.125 GHz A1  func at FF, setup slack 224.4 ps, hold slack 5.6 ps
    1.25 GHz A0   func at FF, setup slack 168.4 ps, hold slack 9.3 ps
    1.25 GHz A1   func at FF, setup slack 168.4 ps, hold slack 9.3 ps
    handoff-check: every view read back clean

Not run
-------

The release runs did not repeat the A1 unit testbench of the register port or the faulty copies of
the A1 scan tracer, which ``make ci`` and ``make a1-unit-tests`` run. Power, IR drop and the paths
through the macros rest on the macros' typical-only model.
