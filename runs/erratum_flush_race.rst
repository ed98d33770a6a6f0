Erratum: the flush race at A0 and A1
====================================

The scheduler issues a pass when
``issue = array_free && !access_ready && !flush && credit && (eligible != 0)``. Both ``flush`` and
``pair_valid`` are registered from the input stage's ``flushing``, so in the cycle in which
``flushing`` rises the scheduler still sees the pair and issues. In the next cycle ``issue_valid``
is 1 while ``pair_valid[issue_chan]`` is 0, and the equalizer's assertion
``issue_valid |-> pair_valid[issue_chan]`` (``equalizer.sv:569``) fails. ``flushing`` rises when a
front-end reset reaches the core, and ``fe_clk`` and ``core_clk`` are asynchronous, so the cycle
can come at any point of the pass schedule in both grades. Stepping A2 gates the issue with
``flushing`` as well as ``flush``. This record gives the evidence on the A1 RTL, which has the
scheduler of A0.

How the testbench meets the cycle
---------------------------------

The evidence runs the A2 testbench (``eco/a2/test_bench.patch``) on the A1 RTL. Its flush sweep,
in the ``reset_fe`` run, has 100 trials. Each trial frames one channel, keeps that channel's FIFO
full so that its passes run 34 core cycles apart, and lets ``fe_rst_n`` fall one ``fe_clk`` edge
later than the trial before (edges 8 to 107 after the stream starts). The clocks keep their free
phase. An ``fe_clk`` period is 6.53 core cycles at 888.8 ps and 7.26 at 800 ps, so successive
trials put the rise of ``flushing`` at other cycles between two passes of the channel. After each
trial the testbench reads STATUS of every channel, checks that no decision left, and compares the
channel's main tap, last feedforward and feedback taps and one tap that moves with the trial with
the case's coefficients.

The testbench cannot see inside the design, so the cycles were counted once with a copy of the
testbench that prints the scheduler's ``issue`` and the cycles since the last issue at each rise of
``flushing``, built on the A1 RTL with the assertions off. That copy is not part of the project.
The flush race unit testbench of ``input_stage`` and ``scheduler`` counts every cycle of a pass
slot on every channel and is the check that fails when one is missed.

========== ============================== ============================================
Grade      Cycles reached of the 34       Trials whose rise met an issue
========== ============================== ============================================
1.125 GHz  33 (not the 27th after a pass) 14, 39, 66, 91, 92
1.25 GHz   34                             25, 26, 39, 40, 53, 54, 67
========== ============================== ============================================

In every trial that met the cycle the channel issued its regular pass, 34 cycles after its previous
one, in the cycle in which ``flushing`` rose.

Evidence
--------

The sweep meets the cycle in both grades, and the A2 testbench stops at the pair assertion on the
A1 RTL of each. It is the first run that shows the race at 888.8 ps. The sign-off's bench check ran
the twelve runs from a copy of each A2 configuration that names the a2-on-a1 design description
(``+revision=1``). Eleven runs pass and ``reset_fe`` fails::

    1.125 GHz
    [142.38 us] flush sweep, trial 14 on channel 2, pin falling at fe_clk edge 22
    [142521000] %Error: equalizer.sv:569: Assertion failed in mammoth_dfe_tb.dut.u_equalizer: 'assert' failed.
    %Error: build/a1/src/rtl/equalizer.sv:569: Verilog $stop

    1.25 GHz
    [151.26 us] flush sweep, trial 25 on channel 1, pin falling at fe_clk edge 33
    [151469000] %Error: equalizer.sv:569: Assertion failed in mammoth_dfe_tb.dut.u_equalizer: 'assert' failed.
    %Error: build/a1/src/rtl/equalizer.sv:569: Verilog $stop

========== ========================================= ======================== ==============
Grade      Trial                                     Failure                  Run time
========== ========================================= ======================== ==============
1.125 GHz  14, channel 2, pin falling at edge 22     142.521 us, first trial  about 1 min
                                                     of five that meet it
1.25 GHz   25, channel 1, pin falling at edge 33     151.469 us, first trial  about 1 min
                                                     of seven that meet it
========== ========================================= ======================== ==============

You repeat it with::

    make a2-evidence
    make a2-evidence GRADE=1250

Each writes the design description and the configuration copy in ``build/a2/``, runs
``signoff run ... --only design,bench`` into ``build/so_a2_on_a1_1125`` or
``build/so_a2_on_a1_1250``, and passes only when ``reset_fe`` alone fails at the pair assertion,
inside the flush sweep. Run on the A2 RTL instead, it fails with
``every run passed, so the sweep did not meet the cycle at 1250 MHz``. The failing run alone, once
the target has built the bench::

    build/so_a2_on_a1_1125/bench/obj/bench +verilator+seed+1 +test=reset_fe +revision=1 +period_ns=0.8888
    build/so_a2_on_a1_1250/bench/obj/bench +verilator+seed+1 +test=reset_fe +revision=1 +period_ns=0.8

At A2
-----

On the A2 RTL the same sweep passes in both grades, with STATUS, the outputs and the compared taps
as the model gives them after every trial, and the run goes on to its second stream and end state::

    flush sweep: 100 front-end resets against the passes of a framed channel, at fe_clk edges 8 to 107

The sweep adds about 68 us of simulated time to ``reset_fe`` against the seven aligned trials of A1
(454 us against 386 us), about 0.5 s of processor time on a quiet machine.

What this does not show
-----------------------

The runs show the assertion, not what the stray pass does. In every failing run the pass was
issued on a frozen channel, whose coefficients cannot change, and the assertion stops the run at
once. The outputs before it were all as the model gives them. The top-level sweep reaches 33 of the
34 cycles at 888.8 ps and depends on the phase that the earlier parts of the run leave, so a change
elsewhere in the ``reset_fe`` run can move the failing trial. The unit testbench does not depend on
that phase.
