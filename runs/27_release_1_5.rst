Run 27: release 1.5
===================

Release 1.5 was built and judged from two clean checkouts of commit ``0fe921f`` (tag ``v1.5``),
each with an empty build folder and the lock beside it, side by side on this machine::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
    make GRADE=1250 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Each run built the grade's A0 layout to GDS, signed off A0 under the release bars with the
project's checks on it, and then did the same for A1 and A2, end to end in one run. A2 now has the
mode ``capture`` at SS and FF, and its checks add the unknowns table, the pattern simulation with
its faulty cases and the read-back of the hand-off views. The runs took 172 minutes (1.125 GHz)
and 183 minutes (1.25 GHz), and both checkouts were left clean (``git status`` empty).

Every final DEF equals release 1.4's::

    42479ecb86f3a69c696d85489aa00ed5249774870056e1e6837d3fde23f51f97  build/flow/final.def
    9cd41440f6a1dc990d59ac11e0147dcb394978c79fef6d9ee849a16a7483820f  build/flow_1250/final.def
    1e0d152a4c019a028ebad96f7bf9f71206f45ab09434fef22315056cc03e3d11  build/flow_a1/final.def
    86db0fd18ee93ff21bc2a6f5b6473b07a516da17d04aaf2ada45002d88e59bc3  build/flow_1250_a1/final.def
    bd1b4d31e8cfe5f688b1fd2ba77acc1337ff9020b46996af303b7f2db4abf554  build/flow_a2/final.def
    879f17b33e824de9b95f342e86ec4442b35a39e5916418281f8fd9f4dd4d3935  build/flow_1250_a2/final.def

Sign-off
--------

::

    SIGNOFF PASS mammoth_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_a2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mammoth_dfe_1250_a2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The A2 record check compared all 14 figures with the rows that run 26 wrote, among them 52,735 and
52,751 timed endpoints and nine exceptions. The lock check found ``signoff/capture.limits.toml``
equal to the locked copy, and the ``sdc`` check held the capture clocks and ports to it.

Project's checks
----------------

A0, A1 and A2 of each grade passed the checks of release 1.4: scan shift, four-state check, clock
report at SS and FF, V0 check, spare report and hand-off views, and at A1 and A2 the floorplan,
untimed-pin and spare checks with their faulty copies, the change report and the mask comparison.
The new A2 checks gave, for each grade::

    a2-unknowns: equal to doc/generated/macro_unknowns_a2.rst        (_1250_a2.rst)
    patterns: all chains: 160676 cell bits compared, 7349 masked, 0 mismatched
                          (160099 compared, 7926 masked at 1.25 GHz)
    run_faults: swapped_cells: failed, as it must
    run_faults: flipped_inversion: failed, as it must
    run_faults: capture_scan_en: failed, as it must
    run_faults: procedure capture_test_mode: failed, as it must
    PATTERN FAULTS PASS: 7 cases
    handoff: 15 files in build/handoff_a2                              (build/handoff_1250_a2)
    handoff-check: every view read back clean
    run_chain_file_check: passed, good file and 5 faulty copies as expected
    check_procedure: ... mammoth_dfe_atspeed.sdc: test_mode 1, scan_en 0
    PROCEDURE CHECK PASS

Figures
-------

=============================== ===================== =====================
Figure                          1.125 GHz A2          1.25 GHz A2
=============================== ===================== =====================
Setup, capture, SS              +166.8 ps             +141.9 ps
Hold, capture, SS               +19.6 ps              +23.5 ps
Setup, capture, FF              +477.8 ps             +418.4 ps
Hold, capture, FF               +5.6 ps               +9.3 ps
Setup, func, SS                 +46.8 ps              +32.4 ps
Hold, func, FF                  +5.6 ps               +9.3 ps
``scan_en`` setup at SS, worst  +5592.7 ps (fe_clk)   +5602.2 ps (cfg_clk)
``scan_en`` hold at FF, worst   +39.8 ps (core_clk)   +45.2 ps (core_clk)
At-speed SDC read back, FF      setup +224.4 ps,      setup +168.4 ps,
                                hold +5.6 ps          hold +9.3 ps
Twelve bench runs, CPU          30.3 s                33.8 s
=============================== ===================== =====================

The capture figures are the sign-off's, and the ``scan_en`` rows come from the hand-off
read-back of the capture SDC, whose latency is exact for setup at SS and hold at FF (run 26). The
figures equal those of run 26 to the tenth of a picosecond. The twelve bench runs took 31.7, 32.9
and 30.3 s at A0, A1 and A2 at 888.8 ps, and 35.5, 31.7 and 33.8 s at 800 ps, with both release
runs side by side.

CI
--

``.ci/run`` ran alone on the machine with an empty ``HOME`` on a clean clone of ``ca63ed1``, which
holds every flow input of ``0fe921f`` and changes only documents, and passed::

    PATTERN FAULTS PASS: 7 cases
    ci: synth, floorplan and place ran, and make ci passed in 1868 s

That is 31 minutes, over the aim of about 25. ``make ci-patterns`` took about a minute of it, with
6 patterns on the placed 1.25 GHz netlist.

Not run
-------

No pattern generator or fault simulator was run, so fault coverage is not known. The release runs
did not repeat the unit testbenches or the A2 evidence on the A1 RTL, which ``make ci`` runs. Power,
IR drop and the paths through the macros rest on the macros' typical-only model.
