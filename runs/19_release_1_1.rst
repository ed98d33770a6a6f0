Run 19: release 1.1
===================

Release 1.1 was built and judged once for each grade, from two clean checkouts of commit ``515df6e``
(tag ``v1.1``), each with an empty build folder::

    make GRADE=1250 signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The two runs started five minutes apart and shared the machine. Each built its layout to GDS, ran
the sign-off under the release bars, and then the project's scan shift simulation, the four-state
check on the final netlist, the clock report, the V0 check over the whole die and the hand-off
views. Everything passed in both, and each target exited 0 after about 70 minutes::

    PASS  gatesim      24 of 24 items passed, 3201 s
    PASS  mutants      2 of 2 items passed, 3251 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mammoth_dfe_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 3025 s
    PASS  gatesim      24 of 24 items passed, 3058 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mammoth_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for each grade::

    SCAN SHIFT PASS
    four_state_sim: passed
    clock report: every limit met at SS
    clock report: every limit met at FF
    check_v0_width: no marker
    handoff: 13 files in build/handoff_1250      (build/handoff for 1.125 GHz)

The record that the release bars compare with was written by partial ``--record`` runs on the
layouts of run 18 and committed as ``515df6e``, which changes no flow input. Both release builds
gave the same final DEF as run 18, byte for byte.

``make handoff-check``, which is not part of ``make signoff``, stopped at its abstract session on
that commit, because it still read the pin layers from floorplan settings that run 18 had removed.
It now holds each LEF pin to the layer and position of ``flow/settings/pins.tcl``, and a copy with
``dec_valid`` moved by 1 um failed::

    handoff-check: FAULT pin dec_valid is on M4 at 155.154 84.82, not at its fixed position

With that script, from a later commit, it read every view of both grades' release builds back::

    handoff-check: every view read back clean ``make ci`` passed on the same commit in a new build folder in 1,205 s,
with the two release runs on the same machine.

Figures
-------

================================== ======================= ======================= =================
Figure                             1.125 GHz               1.25 GHz                Source
================================== ======================= ======================= =================
Saturated throughput               46.868 M/s              52.082 M/s              bench, workload
Setup slack, func, SS / TT / FF    +39.9 / +175.9 /        +47.7 / +127.4 /        slack
                                   +230.5 ps               +170.1 ps
Hold slack, func, SS / TT / FF     +27.4 / +16.1 / +9.3 ps +24.4 / +15.6 / +9.1 ps slack
Setup slack, shift, SS             +149.7 ps               +164.6 ps               slack
Power on the workload, TT          55.6 mW (estimate)      59.1 mW (estimate)      power
Static IR drop, VDD / VSS          0.75% / 0.81%           0.84% / 0.76%           ir
                                   (estimate)              (estimate)
Synthesized / routed cells         26,983 / 30,908         27,629 / 31,524         size, placement
Registers                          6,713                   6,713                   size
Coverage, lines / branches         99.4% / 99.0%           99.4% / 99.0%           coverage
Mutants caught, all / control      30 of 30 / 17 of 20     29 of 30 / 17 of 20     mutants
core_clk insertion delay, SS       228.0 ps                224.1 ps                clock report
Skew outside scheduled groups      23.0 ps SS, 14.7 ps FF  22.1 ps SS, 16.5 ps FF  clock report
Macro clock offset, mean           -35.3 ps SS,            -37.4 ps SS,            clock report
                                   -23.6 ps FF             -24.7 ps FF
Least distance inside the window   7.9 ps                  5.3 ps                  clock report
Hold buffers, share of cell area   3.17%                   2.80%                   clock report
SLVT instances                     7.6%                    19.9%                   clock report
Wire length                        191,376 um              195,136 um              routing
DRC markers                        0                       0                       drc
================================== ======================= ======================= =================

The clock reports are committed as ``runs/clock_report.rst`` and ``runs/clock_report_1250.rst``, and
the loop slacks of the skew schedule, from ``make skew-loops`` on the layouts of run 18, stand in
``constraints/skew_schedule.tcl`` and in the specification's section on the schedule. The worst setup
path of the 1.25 GHz grade at SS is ``dec_ready`` into the output stage's space count, which review
finding 13 named.

Estimates and open items
------------------------

The register-file macros have a typical-only timing view and no layout. Every path into or out of a
macro, the power, and the IR drop that rests on it are estimates, and DRC and LVS see the macros as
abstracts, as does the GDS hand-off view. In the 1.25 GHz grade the testbench, which is locked for
this release, misses mutant 22 (a longer gap between one channel's passes), which it catches at
1.125 GHz (``runs/mutants.rst``). The twelve testbench runs took 42 s and 46 s under the sign-off's
parallel jobs, over the 40 s that the sign-off notes. The sign-off DRC reads 36 of the die's 160
windows, and ``make check-v0`` covers the one rule that the router cannot see over the whole die.
Capture with ``test_mode`` at 1 is not timed in any mode, and no test patterns exist.
