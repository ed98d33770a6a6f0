Mutants and coverage at stepping A2
===================================

The figures come from the function checks of both A2 configurations, with signoff 1.6d on the
patched copies that ``make a2-sources`` writes, on the working tree on top of 663f9cf, each run
alone with four jobs (``make a2-signoff-function``)::

    signoff run signoff/mammoth_dfe_a2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_a2_1125_func
    signoff run signoff/mammoth_dfe_1250_a2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/so_a2_1250_func

The A2 testbench is the A1 testbench with ``eco/a2/test_bench.patch``, and it still has twelve
runs. The draw is that of release 1.3, and no mutant of it lies in the issue term that A2 changes.

Testbench changes
-----------------

The revision that ``0x0001`` must read comes from the plusarg ``+revision=N``, which every bench
entry of ``design_a2.json`` and ``design_1250_a2.json`` gives as 2, and the a2-on-a1 descriptions
as 1. A run without it stops at once::

    BENCH FAIL no +revision=N (0 to 15) names the revision that register 0001 must read (test blind, power-on reset, t=0.000 ns)

and a run with ``+revision=1`` on the A2 RTL stops at the first read::

    BENCH FAIL lane count and revision register reads 00000210 (test blind, power-on reset, t=403.370 ns)

The cases come from ``build/a2/src/tests/cases``, which hold the same files as A1's.

The flush sweep of ``reset_fe`` no longer waits for a fixed phase of the clocks, and
``+sweep_phase_ps`` is gone. It has 100 trials, which frame one channel each, keep its FIFO full and
let ``fe_rst_n`` fall at ``fe_clk`` edges 8 to 107, one edge later per trial. After each trial every
channel's STATUS must read as a flushed channel that never locked (``ffff0000`` for a frozen one,
format aside), no decision may have left, and the channel's main tap, last feedforward and last
feedback tap and one tap that moves with the trial must equal the case's coefficients. The model
gives no decision for a framed stream shorter than a field, and the channels of ``reset_fe`` are
frozen, so their coefficients in ``coef_c<k>.mem`` hold through the sweep. The sweep and its
evidence on A1 are in ``runs/erratum_flush_race.rst``.

The sweep's own checks were seen to fail on a copy of the cases with the main tap of channel 1
changed, on a copy of the A2 RTL with reserved STATUS bit 7 set, and with the sweep stream cut to
16 lines::

    BENCH FAIL channel 1 coefficient 49 (index 10b1) after a sweep reset: expected 4100, read 00004000 (test reset_fe, flush sweep, trial 1 on channel 1, ...)
    BENCH FAIL channel 0 STATUS reads ffff0080 after flush sweep, trial 0 on channel 0, ..., where a flushed channel reads ffff0000 with any format
    BENCH FAIL the sweep stream ran out before the reset, so no pass was waiting (test reset_fe, flush sweep, trial 9 on channel 1, ...)

Full comparison of coefficients is restored in ``blind`` and ``lock_loss``, so six runs compare
every coefficient of an active channel: ``workload``, ``training``, ``history``, ``registers``,
``blind`` and ``lock_loss``. ``+every_coefficient=0`` or ``1`` overrides the list.

Results
-------

The A1 columns come from ``runs/mutants_a1.rst``.

=================================== ========== ========== ============= =============
Figure                              A1, 1.125  A1, 1.25   A2, 1.125     A2, 1.25
=================================== ========== ========== ============= =============
Unmutated runs that pass            12 of 12   12 of 12   12 of 12      12 of 12
Mutants caught, all (bar 26)        30 of 30   30 of 30   30 of 30      30 of 30
Mutants caught, control (bar 14)    18 of 20   18 of 20   17 of 20      17 of 20
Lines                               99.43%     99.43%     99.43%        99.43%
Branches                            99.05%     99.05%     99.05%        99.05%
Time of the mutants check           422 s      410 s      468 s         448 s
Whole function check                7 min 4 s  6 min 52 s 8 min 13 s    7 min 29 s
=================================== ========== ========== ============= =============

``state == SPLIT`` stuck at 1 in ``coefficient_access.sv:133`` was
proved equivalent and replaced in both draws, as before.

Time of the twelve runs
-----------------------

The sign-off's ``rtl_simulation_s`` is the processor time of the twelve runs. It moves by several
seconds between two runs under the same load, so the choice below rests on repeated runs of the
sign-off's bench program, twelve runs four at a time as the sign-off makes them, at 800 ps, while
layout and sign-off runs of other work kept the load average between 9 and 12.

===================================================== ========== =========================
Selection                                             Samples    Twelve runs, median
===================================================== ========== =========================
A1's list (four runs compare every coefficient)       10         32.9 s (29.8 to 39.5 s)
Every run compares every coefficient                  4          40.4 s (39.8 to 43.0 s)
===================================================== ========== =========================

Each thinned run was then made with and without full comparison side by side, eight times. The
added simulated time is exact, and the added processor time is the mean of the eight differences:

================ =========== ============= ============== ========
Run              Thinned, s  Full adds, s  Full adds, us  At A2
================ =========== ============= ============== ========
``blind``        1.2         0.5           65             full
``lock_loss``    1.1         0.4           65             full
``formats``      8.6         1.6           261            thinned
``channels``     1.7         0.8           106            thinned
``reset_fe``     2.7         0.9           131            thinned
``reset_core``   2.6         0.4           131            thinned
``reset_order``  2.5         0.6           131            thinned
``reset_cfg``    1.0         0.5           65             thinned
================ =========== ============= ============== ========

A1's list with ``blind`` and ``lock_loss`` comes to about 33.8 s under that load, against the aim of
33 to 34 s. ``reset_cfg`` runs the ``blind`` case, whose end state ``blind`` now compares in full,
and ``reset_order`` runs the ``reset_core`` case. Full comparison in the six thinned runs would cost
about 4.8 s more. The sign-off's own figures of the A2 list:

========================================== ============= ==================
Run of the sign-off                        Load average  rtl_simulation_s
========================================== ============= ==================
``--only lock,design,bench``, 1.25 GHz     8.2 to 4.1    35.3 s
function check, 1.25 GHz                   about 3       25.1 s
function check, 1.125 GHz                  about 3       36.7 s
========================================== ============= ==================

The function checks run their other checks beside the bench, so their figures spread further. On
a quiet machine the repeated runs gave about 25 s at 800 ps and 23 s at 888.8 ps for the A2 list.
The flush sweep adds about 68 us to ``reset_fe`` (454 us against 386 us at 800 ps), about 0.5 s of
processor time.

Survivors
---------

Three control mutants survive in both grades:

==== ============================================ ==================================================
No.  Mutant                                       Reason
==== ============================================ ==================================================
92   ``input_stage.sv:155``, ``core_in_reset_fe``  Seen only from a random start, and not from the
     inverted in ``fe_rst && core_in_reset_fe``    start that the mutant check gives (below).
106  ``scheduler.sv:104``, ``busy_count[2]``       As at A1: the count is only compared with 0 and
     inverted at the flop output                   reaches it 24 cycles after an issue through other
                                                   values, and within 4 cycles of reset, while the
                                                   128-cycle sweep holds the array.
108  ``channel_context.sv:314``, ``issue_valid``   As at A1: only the previous pass of the same
     inverted as the load of                       channel writes that decision, and a channel's
     ``pass_saved_decision``                       passes start at least 34 cycles apart.
==== ============================================ ==================================================

The A2 change gates ``issue`` but leaves ``busy_count`` and the channel context as they were, so the
reasons of 106 and 108 stand.

Mutant 92 was caught at A1 by ``reset_order``. Sign-off's mutant puts the changed condition on the
write pointer and Gray copy of channel 0 alone. With it the pointers are cleared while the front end
alone is in reset instead of while both are, so from a start of zeros it changes no output: either
clear falls in a flush, which sets the core's read pointer to the write pointer, and only the slot
where the empty FIFO starts differs. It shows only from a random start, where a pointer and its Gray
copy disagree and no clear puts them right, as with the front end released first. The mutant check
runs ``reset_order`` from the random start of seed 1 (its ``+verilator+rand+reset+2`` comes after
the check's all-ones start and wins). Each register takes its start value from the seed and its
name, and the A2 netlist names its registers differently from A1's. A copy of the testbench that
printed the pointers of channel 0 showed::

    start: write pointer 16, Gray copy 13 (binary)
    first fe_clk edge: both 0

At the first edge the synchronizer flops are still at their random start, with the front end's
reset at 1 and ``core_in_reset_fe`` at 0, so the mutated condition clears both pointers before any
pin can act. No testbench can reach the difference from that start. A power-on in which the
front-end pin falls only after the core's reset has reached the front end was tried and did not
change this, so the testbench keeps A1's. From other starts the run catches it, in 7 of seeds 2 to
9::

    seeds 2, 3, 4, 6, 8, 9: BENCH FAIL rx_ready stays 0 for 600 fe_clk cycles (test reset_order, power-on reset, t=3738.514 ns)
    seed 7:                 BENCH FAIL channel 0 decision 4 of the pre: expected 02, got 00 (test reset_order, stream before the resets, t=99385.440 ns)

CI and what was not run
-----------------------

``make ci-a2-verify`` runs ``a2-unit-tests``, sign-off with
``--only lock,design,bench,coverage,mutants`` on the 1.125 GHz A2 configuration and with
``--only lock,design,bench`` on the 1.25 GHz one, and ``make a2-evidence`` in both grades, which
take about a minute each. It passed in 596 s on a quiet machine, of which sign-off and the evidence
took 575 s, with ``rtl_simulation_s`` of 21.8 s at 1.125 GHz and 31.2 s at 1.25 GHz.
``make a2-signoff-function`` runs the function checks of both A2 configurations, each in its own
folder.

The gate-level runs, the four-state bench and the model's unit tests were not run at A2. The load
of a release run was not repeated, so the 33.8 s above is an estimate from the load of other work,
and the release record should give the figure. If it comes out over the aim, ``lock_loss`` is the
first run to thin again.
