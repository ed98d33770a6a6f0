Run 11: whole sign-off passes
=============================

The ECO stage of run 10 also routed again the nets at the one deck marker, and ``make signoff
SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` ran on commit 5c96ab3. It rebuilt the layout from
synthesis, ran the whole sign-off in both modes at SS, TT and FF, then the scan shift simulation,
the four-state reset check on the final netlist and the clock report. Every part passed.

Sign-off
--------

The verdict and the lines that carried figures::

    PASS  drc          3 of 3 items passed, 1666 s
    PASS  gatesim      22 of 22 items passed, 2410 s
    PASS  mutants      2 of 2 items passed, 2590 s
    figures: bench_symbol_rate_msps=46.868 synth_cells=26623 die_area_um2=15043
      core_area_um2=14173 cell_area_um2=4930.9 wire_length_um=1.9498e+05 power_mw=55.155
      period_ns=0.8888 setup_slack_ns=0.047494 hold_slack_ns=0.008945 timed_endpoints=29500
      exceptions=8 excepted_endpoints=1588 max_delays_ns=0.8888
    SIGNOFF PASS mammoth_dfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
      faults, record

Frozen, rebuilt, levels and faults have nothing to judge in this configuration, ASAP7 has no
antenna rules, and record was written to ``runs/signoff.csv`` by this run. The DRC deck ran on a
sample of the die's windows, and left 15,656 markers in rules that stock blocks break too.

============================== ==================== =====================
Figure                         Value                Limit
============================== ==================== =====================
Setup slack, func SS           47.5 ps              0
Setup slack, shift SS          236.5 ps             0
Hold slack, FF and SS          8.9 ps, 23.1 ps      0
Clock-pin slew, TT             44.8 ps              60 ps
Port register skew             5.0 ps               30 ps
IR drop, VDD and VSS           0.82%, 0.72%         3%
Power on the workload          55.2 mW (estimate)
Cells placed, synthesized      30,221, 26,623
Coverage, lines and branches   99.4%, 98.9%         90%
Mutants caught                 30 of 30, 16 of 20   26 of 30, 14 of 20
============================== ==================== =====================

The IR drop is fed at every M7 strap, which are the block's supply pins, with 1.5 mW added to
each macro's own clock power. Power and every path through the macros rest on their typical-only
model, so those figures are estimates.

Project checks
--------------

The scan shift simulation passed every bit of the eight chains (``SCAN SHIFT PASS``), and the
four-state check found no unknown control output after reset on the final netlist
(``FOUR-STATE PASS``). The clock report, at SS and at FF::

    core_clk insertion delay, latest register (ps)    218.6      350.0          met
    core_clk skew, 5579 registers (ps)                19.9       80.0           met
    macro_clocks offset, mean of 18 pins (ps)         -37.9      -30 +/- 15.0   met
    macro_clocks offset, pins from .. to (ps)         -40.1 .. -35.0
    hold buffers, share of standard-cell area (%)     2.62       < 8.0          met
    SLVT instances, share (%)                         4.5        <= 35.0        met
    core_clk skew, 5579 registers (ps)  (FF)          14.8       80.0           met
    macro_clocks offset, mean of 18 pins (ps)  (FF)   -25.6      -30 +/- 15.0   met
    hold WNS (ps)  (FF)                               9.2        >= 0           met

Not run
-------

LVS and DRC see the register-file macros as their LEF abstracts only, since the kit has no layout
of them. The flow's own LVS target was not used.
