Run 15: release 1.0
===================

Release 1.0 was built and judged once, from a clean checkout of commit ``0ffc684`` (tag ``v1.0``)
with an empty build folder::

    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The command ran the flow to GDS, the sign-off under the release bars, and then the project's scan
shift simulation, the four-state check on the final netlist, the clock report, the V0 check over the
whole die and the hand-off views. Everything passed, and the target exited 0 after 72 minutes::

    PASS  gatesim      24 of 24 items passed, 3905 s
    PASS  mutants      2 of 2 items passed, 3948 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mammoth_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASS
    four_state_sim: passed
    clock report: every limit met at SS
    clock report: every limit met at FF
    handoff: 13 files in build/handoff

The release bars compare the run's figures with ``runs/signoff.csv``, and a run cannot both apply them
and write the record. The record was therefore written first, by ``signoff run ... --record --only
bench,placement,exceptions,constrained,slack,power,size,routing`` on the layout of commit ``fce7b8d``,
and committed as ``0ffc684``. That commit changes no input of the flow, so the release build gave the
same final DEF and netlist as run 14, byte for byte, and the record check found every figure within
2% of it.

Figures
-------

================================== ====================== ===================================
Figure                             Run 15                 Source
================================== ====================== ===================================
Saturated throughput               46.868 M/s             bench, workload run
Setup slack, func, SS / TT / FF    +40.1 / +175.9 /       slack
                                   +230.9 ps
Hold slack, func, SS / TT / FF     +27.0 / +15.8 / +9.4   slack
                                   ps
Setup slack, shift, SS             +151.8 ps              slack
Power on the workload, TT          55.5 mW (estimate)     power
Static IR drop, VDD / VSS          0.75% / 0.81%          ir
                                   (estimate)
Synthesized / routed cells         26,983 / 30,799        size, placement
Registers                          6,713                  size
Coverage, lines / branches         99.4% / 99.0%          coverage
Mutants caught, all / control      30 of 30 / 17 of 20    mutants
core_clk insertion delay, SS       227.5 ps               clock report
Skew outside scheduled groups      23.0 ps SS, 14.6 ps FF clock report
Macro clock offset                 -41.0 ps SS, -27.6 ps  clock report
                                   FF
Hold buffers                       1,794, 141.4 um2,      clock report
                                   2.81% of cell area
Wire length                        190,888 um             routing
DRC markers                        0                      drc
================================== ====================== ===================================

The clock report is committed as ``runs/clock_report.rst``, and the loop slacks of the skew schedule,
from ``make skew-loops`` on the same layout, stand in ``constraints/skew_schedule.tcl`` and in the
specification's section on the schedule.

Estimates and open items
------------------------

The register-file macros have a typical-only timing view and no layout. Every path into or out of a
macro, the power, and the IR drop that rests on it are estimates, and DRC and LVS see the macros as
abstracts, as does the GDS hand-off view. The three mutants that survive are the ones that
``runs/mutants.rst`` explains. The sign-off DRC reads 36 of the die's 160 windows, and ``make
check-v0`` covers the one rule that the router cannot see over the whole die. Capture with
``test_mode`` at 1 is not timed in any mode, and no test patterns exist. ``make handoff-check``, which
reads every hand-off view back, is not part of ``make signoff``. It passed on the layout of run 14,
which the release build reproduced.
