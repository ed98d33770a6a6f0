Run 21: release 1.2
===================

Release 1.2 was built and judged once for each grade, from two clean checkouts of commit ``f09c6d4``
(tag ``v1.2``), each with an empty build folder, one after the other::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
    make GRADE=1250 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Each built its layout to GDS, ran the sign-off under the release bars, and then the project's scan
shift simulation, the four-state check on the final netlist, the clock report, the V0 check over
the whole die, the spare report and the hand-off views. Everything passed in both, and each target
exited 0 after about an hour::

    PASS  mutants      2 of 2 items passed, 2519 s
    PASS  gatesim      24 of 24 items passed, 2520 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mammoth_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  gatesim      24 of 24 items passed, 2870 s
    PASS  mutants      2 of 2 items passed, 2947 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mammoth_dfe_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for each grade::

    SCAN SHIFT PASS
    four_state_sim: FOUR-STATE PASS
    clock report: every limit met at SS
    clock report: every limit met at FF
    check_v0_width: no marker
    spare_report: passed: 34 clusters complete, every reach within 16 um
    handoff: 13 files in build/handoff      (build/handoff_1250 for 1.25 GHz)

The record that the release bars compare with was written by partial ``--record`` runs on the
layouts of run 20 and committed in ``f09c6d4``, and both release builds gave the same final DEF as
run 20, byte for byte, so ``make final`` rebuilds the routed database that a metal-only change starts
from. ``make handoff-check`` read every view of both release builds back clean, with the 68 tied
clock pins of the spare flip-flops accepted in each mode. ``make ci`` passed on ``a8b7a2f``, which
holds every flow input of ``f09c6d4``, in 779 s (run 20).

Figures
-------

================================== ======================= ======================= =================
Figure                             1.125 GHz               1.25 GHz                Source
================================== ======================= ======================= =================
Saturated throughput               46.868 M/s              52.082 M/s              bench, workload
Setup slack, func, SS / TT / FF    +46.8 / +169.0 /        +32.4 / +125.9 /        slack
                                   +224.8 ps               +168.4 ps
Hold slack, func, SS / TT / FF     +19.6 / +16.0 / +9.5 ps +23.5 / +15.4 / +9.3 ps slack
Setup slack, shift, SS             +168.3 ps               +141.9 ps               slack
Power on the workload, TT          55.4 mW (estimate)      58.8 mW (estimate)      power
Static IR drop, VDD / VSS          0.86% / 0.86%           0.90% / 0.82%           ir
                                   (estimate)              (estimate)
Synthesized cells                  26,983                  27,629                  size
Routed cells, function / spare     30,784 / 510            31,995 / 510            placement, clock
                                                                                   report
Registers                          6,713                   6,713                   size
Coverage, lines / branches         99.4% / 99.0%           99.4% / 99.0%           coverage
Mutants caught, all / control      30 of 30 / 17 of 20     29 of 30 / 17 of 20     mutants
core_clk insertion delay, SS       226.3 ps                223.6 ps                clock report
Skew outside scheduled groups      21.3 ps SS, 16.9 ps FF  21.0 ps SS, 15.1 ps FF  clock report
Macro clock offset, mean           -33.4 ps SS,            -34.8 ps SS,            clock report
                                   -23.0 ps FF             -23.1 ps FF
Least distance inside the window   6.3 ps                  6.3 ps                  clock report
Hold buffers, function's area      3.06% (3.02% with       2.83% (2.79% with       clock report
                                   spares)                 spares)
SLVT, function's instances         8.5% (8.3% with spares) 16.3% (16.0% with       clock report
                                                           spares)
Utilization, core less keep-out    58.2%, 58.7% with       59.1%, 59.6% with       clock report
                                   spares                  spares
Spare cells                        510 in 34 clusters,     510 in 34 clusters,     spare report
                                   66.4 um2, 1.32%         66.4 um2, 1.29%
Spare reach, largest               15.47 um                15.47 um                spare report
Wire length                        187,231 um              193,276 um              routing
DRC markers                        0                       0                       drc
================================== ======================= ======================= =================

The clock reports are committed as ``runs/clock_report.rst`` and ``runs/clock_report_1250.rst`` and
the spare reports as ``runs/spare_report.rst`` and ``runs/spare_report_1250.rst``, all from the run
20 layouts, which the release builds reproduced. The worst setup path of the 1.25 GHz grade at SS is
now a feedforward lane sum into the first adder-tree stage (``ff_total_q``), at +32.4 ps, against
``dec_ready`` into the output stage's space count at +47.7 ps in release 1.1. The twelve testbench
runs took 33 s and 35 s under the sign-off's parallel jobs.

Estimates and open items
------------------------

The register-file macros have a typical-only timing view and no layout. Every path into or out of a
macro, the power, and the IR drop that rests on it are estimates, and DRC and LVS see the macros as
abstracts, as does the GDS hand-off view. In the 1.25 GHz grade the testbench, which is locked,
misses mutant 22 (a longer gap between one channel's passes), which it catches at 1.125 GHz
(``runs/mutants.rst``). The sign-off DRC reads 36 of the die's 160 windows, and ``make check-v0``
covers the one rule that the router cannot see over the whole die. Capture with ``test_mode`` at 1
is not timed in any mode, and no test patterns exist. The sites in the mouths of the macro columns
lie up to 15.5 um from a spare cell, beyond the plan's aim of about 15 um. No change has been made
with the spare cells, so the clocking rule for a spare flip-flop is stated but not yet timed on a
layout.
