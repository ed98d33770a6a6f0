Run 25: release 1.4
===================

Release 1.4 was built and judged from clean checkouts of commit ``5a8c561`` (tag ``v1.4``), each
with an empty build folder, side by side on this machine. ``make signoff`` ran once for each grade::

    make signoff THREADS=6 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release
    make GRADE=1250 signoff THREADS=6 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--release

Each built the grade's A0 layout to GDS, ran the sign-off of A0 under the release bars and the
project's checks on it, and then did the same for A1 (``make a1-signoff``) and A2
(``make a2-signoff``). The A0 sign-off alone took 80 minutes a grade at this release's job count,
so that the two runs would not have reached A2 within the working day. Two more clean checkouts of
the same commit therefore ran the A2 part on its own, beside them::

    make a2-signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release
    make GRADE=1250 a2-signoff THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_ARGS=--release

``make a2-signoff`` builds the A0, A1 and A2 layouts that it needs and runs the same A2 sign-off
and checks as the last part of ``make signoff``. Once A2 had passed there and both ``make
signoff`` runs had finished A1 with its checks, they were stopped in their A2 part, which would have
repeated the same build. Every checkout was left as it was found (``git status`` empty).

A0
--

Both A0 final DEFs equal those of release 1.3 byte for byte, in all four checkouts::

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

Both A1 final DEFs equal those of release 1.3 byte for byte::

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

The A1 clock report now counts the 76 used spares among the function's cells
(``runs/clock_report_a1.rst``, renewed from this run).

A2
--

Both A2 final DEFs equal those of run 24::

    bd1b4d31e8cfe5f688b1fd2ba77acc1337ff9020b46996af303b7f2db4abf554  build/flow_a2/final.def
    879f17b33e824de9b95f342e86ec4442b35a39e5916418281f8fd9f4dd4d3935  build/flow_1250_a2/final.def

::

    SIGNOFF PASS mammoth_dfe_a2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250_a2: 30 passed; not applicable: antenna, rebuilt, levels, faults

and for each grade::

    SCAN SHIFT PASS
    four_state_sim: FOUR-STATE PASS
    clock report: every limit met at SS
    clock report: every limit met at FF
    check_v0_width: no marker
    check_floorplan_faults: the design passes, and each of 19 faulty copies fails as it must
    check-untimed: every case got its verdict
    spare_report: passed: 34 clusters complete, every reach within 16 um
    handoff: 13 files in build/handoff_a2      (build/handoff_1250_a2 for 1.25 GHz)
    change_timing: slow 64 endpoints, 53 register D pins and 11 clock-gate enables
    change_timing: fast 64 endpoints, 53 register D pins and 11 clock-gate enables

The frozen check held each A2 layout to its A1 layout with M5 to M7 and V4 to V6 named, and found
no cell added, removed, resized or moved (9 and 8 nets rerouted). The equivalence check proved all
6,730 register next states, 42 outputs and 1,312 macro inputs of each A2 layout equal to the
synthesized A2 RTL. The change report gave the figures of run 24 to the tenth of a picosecond.

The last step of ``make a2-signoff``, ``make a2-masks``, stopped in both checkouts: it compares the
A1 and A2 GDS, and ``make a2-signoff`` on its own had built the A1 layout only to its DEF. Inside
``make signoff`` the A1 sign-off builds that GDS first. ``make a1-layout`` and ``make a2-masks``
then ran in the same checkouts and gave the masks of run 24 (M2, V1, V2, M3, V3 and M4 in both
grades). Commit ``43eed32`` makes ``a2-masks`` build both GDS files.

The testbench's twelve runs took 36.2 s (888.8 ps) and 39.3 s (800 ps) of processor time at A2,
with the four release checkouts side by side (load average about 18 on 15 cores), under the 40 s
of the specification. ``make a2-handoff-check`` read the A2 views of both grades back clean and
accepted the tied clock pins of the 60 free spare flip-flops and no other::

    1.125 GHz A2  func at FF, setup slack 224.4 ps, hold slack 5.6 ps
    1.25 GHz A2   func at FF, setup slack 168.4 ps, hold slack 9.3 ps
    handoff-check: every view read back clean

Figures
-------

========================== ============ ============ ============ ============ ============ ============
Figure                     1.125 A0     1.125 A1     1.125 A2     1.25 A0      1.25 A1      1.25 A2
========================== ============ ============ ============ ============ ============ ============
Saturated throughput, M/s  46.868       46.868       46.868       52.082       52.082       52.082
Setup, func, SS            +46.8 ps     +46.8 ps     +46.8 ps     +32.4 ps     +32.4 ps     +32.4 ps
Hold, func, FF             +9.5 ps      +5.6 ps      +5.6 ps      +9.3 ps      +9.3 ps      +9.3 ps
Setup, shift, SS           +168.3 ps    +166.7 ps    +166.8 ps    +141.9 ps    +141.9 ps    +141.9 ps
Power on the workload, TT  55.4 mW      55.4 mW      55.4 mW      58.8 mW      58.8 mW      58.8 mW
                           (est.)       (est.)       (est.)       (est.)       (est.)       (est.)
Static IR drop, VDD        0.86% (est.) 0.86% (est.) 0.86% (est.) 0.90% (est.) 0.90% (est.) 0.90% (est.)
Synthesized cells          26,983       26,919       27,066       27,629       27,508       27,565
Cells added, removed,      not judged   0, 0, 0, 0   0, 0, 0, 0   not judged   0, 0, 0, 0   0, 0, 0, 0
resized, moved
Nets rerouted              not judged   142          9            not judged   139          8
Mutants, all / control     30/30, 17/20 30/30, 18/20 30/30, 17/20 29/30, 17/20 30/30, 18/20 30/30, 17/20
Coverage, lines / branches 99.4 / 99.0% 99.4 / 99.0% 99.4 / 99.0% 99.4 / 99.0% 99.4 / 99.0% 99.4 / 99.0%
Twelve bench runs, CPU     33.7 s       35.1 s       36.2 s       37.8 s       37.4 s       39.3 s
========================== ============ ============ ============ ============ ============ ============

The synthesized cell count of each stepping is that of its own RTL's synthesis, which the
equivalence check compares the layout with, and the layout holds the A0 cells. The A1 frozen
figures count against A0 and those of A2 against A1. The bench times were taken with the four
release checkouts running side by side, at a load average of 10 to 18 on 15 cores.

Not run
-------

The release runs did not repeat the unit testbenches, the A2 evidence on the A1 RTL or the faulty
copies of the scan tracer, which ``make ci`` runs (2131 s on commit ``5a8c561``, beside these
runs, passed). Power, IR drop and the paths through the macros rest on the macros' typical-only
model.
