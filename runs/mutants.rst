Mutants and coverage
====================

The figures come from ``signoff run signoff/mammoth_dfe.toml --only mutants,coverage`` with
signoff 1.6d on the working tree after 9ca07b7, with the default draw of mutants. The eleven
testbench runs are the only bench. The last column comes from
``--only design,bench,coverage,mutants`` on the RTL with format changes without loss, slips and
``dec_format``, and the twelve runs of the testbench that checks them (below).

Unmutated runs
--------------

The first run drew no mutants, because two runs failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=registers of mammoth_dfe_tb does not pass on the RTL as
    Yosys reads it: BENCH FAIL coefficient 112d of frozen channel 2: wrote f99a, read 00000000

``reset_fe`` failed in the same way on index ``102d``. Both are the first register write to a frozen
channel's feedforward tap 45, which lies in field 1 of its memory word. A trace of the flattened
design showed the write reach ``u_ff_coef`` at the gated clock edge with the right address and data
and a write mask of 0, so the clock gates and the bench were not at fault.

``coefficient_port`` built the mask with a variable part-select,
``access_mask[16 * access_field +: 16] = 16'hFFFF``. Yosys turns it into a 16-bit constant read at
the negative offset -16 times the field, ANDed with a shifted mask::

    assign _0263_ = _4648_[$signed(_0262_) +: 64];

That select is partly out of range. The standard gives X outside the range, and Icarus gives the
right mask after the AND, but Verilator 5.046 returns the constant unshifted, so the mask is 0 for
fields 1 to 3 (Verilator issue 1027, still open). Only field 0 was written, and no run but these two
writes a frozen coefficient outside field 0. The RTL now shifts the mask,
``access_mask = 64'hFFFF << (16 * access_field)``, which Yosys writes as a plain shift. It is the
only negative-offset select in the flattened design.

Synthesis maps the select to cells, so the gate-level simulations never read that construct.
``--only lock,design,bench`` and the three unit testbenches pass with the change.

Survivors and new tests
-----------------------

With the RTL fixed, five control mutants survived. Mutant 100 (``access_bank == 2'(b)`` stuck at 0
in ``coefficient_port``) drops register writes to one feedback bank, and the bench wrote only banks
0, 1 and 3. The ``registers`` run now writes one tap of every feedforward lane and every feedback
lane of the frozen channels, so each field of each bank is written and read back. The same change
catches the mutant for every bank (tried on an RTL copy).

The ``reset_fe`` run also gained a sweep of seven front-end resets, each against a channel framed by
a marked pair and running passes 34 cycles apart, with the pin falling one ``fe_clk`` cycle later in
each trial. The channel's STATUS must read unlocked, unframed and with a metric of 65535 after every
flush. It was written against mutant 110 and shows why that one can't be caught (below).

The other four cannot be caught by a two-state bench:

==== ============================================ ==================================================
No.  Mutant                                       Reason
==== ============================================ ==================================================
92   ``input_stage.sv:155``, ``core_in_reset_fe`` The write pointers then clear in a front-end reset
     inverted in the write pointer clear          alone, not in a reset of both domains. In every
                                                  order of the two resets the read side is flushing
                                                  while the write pointer moves, and follows it, so
                                                  no output changes from any two-state start. From
                                                  unknown values, with the front end released
                                                  first, the pointers are never cleared and
                                                  ``rx_ready`` is X. ``make four-state`` fails on it.
105  ``scheduler.sv:103``, ``busy_count[2]``      Equivalent. The count is only compared with 0.
     inverted at the flop output                  From a pass start it still reaches 0 after 23
                                                  cycles, through other values, and after reset
                                                  within 4 cycles, while the 128-cycle sweep holds
                                                  the array anyway.
107  ``channel_context.sv:216``, ``issue_valid``  Equivalent. The register then follows the issuing
     inverted as the load of                      channel's saved decision in every cycle but the
     ``pass_saved_decision``                      issue, and is read at the back-load 23 cycles
                                                  later. Only the previous pass of the same channel
                                                  writes that decision, and it has finished before
                                                  the issue, because a channel's passes start at
                                                  least 34 cycles apart.
110  ``channel_context.sv:290``, ``flush`` stuck  That branch matters only for a flush that starts
     at 0 where it marks the tail record          after a pass's tail record is loaded and ends
                                                  before the context write 8 cycles later. While
                                                  flush is high the same block clears the metric,
                                                  lock and scaled errors and holds off the trellis
                                                  step. A front-end flush lasts through the reset
                                                  and the flush handshake, far longer than 8
                                                  cycles, and a core reset clears the record
                                                  itself. In the sweep, trial 1 brings a flush about
                                                  4 ns after the back-load, and the state is correct
                                                  with and without the mutant.
==== ============================================ ==================================================

Format changes and slips
------------------------

The specification now changes the segment format at the field-sync segment without a reframe,
frames a channel afresh at a field-sync mark that falls off a segment boundary (STATUS.slip), and
adds ``dec_format``. The testbench compares ``dec_format`` with every decision and the slip bit in
every STATUS read. ``format_change`` expects every output of two channels that change format in
each direction, and ``format_slip`` has two channels that receive the other format than
CTRL.format and slip at every mark until a write corrects them, and two whose transmitter
restarts a field in mid-segment or right after a field-sync segment.

Sign-off allows twelve runs of 40 s together, so ``training``, ``history`` and ``formats`` now run
two cases each, and ``format_change`` took over the checks of ``segment_orders``. The twelve runs
took 38.1 s of processor time in this sign-off run, four at a time, and 31.9 s one at a time.

The same three control mutants survive, under new numbers: 92, 106 (105 before) and 108 (107
before, now at ``channel_context.sv:314``). The reasons below still hold for the RTL as it
stands. Mutant 110 was not drawn this time. ``state == SPLIT`` stuck at 1 in
``coefficient_access`` was again proved equivalent in both draws.

Results
-------

================================= ============= ============= ============= ================
Figure                            First run     RTL fixed     Tests added   Format changes
================================= ============= ============= ============= ================
Unmutated runs that pass          9 of 11       11 of 11      11 of 11      12 of 12
Mutants caught, all (bar 26)      not drawn     30 of 30      30 of 30      30 of 30
Mutants caught, control (bar 14)  not drawn     15 of 20      16 of 20      17 of 20
Lines                             99.37%        99.37%        99.37%        99.43%
Branches                          98.91%        98.91%        98.91%        99.03%
Processor time of the runs        not measured  16.7 s        18.0 s        38.1 s
================================= ============= ============= ============= ================

One mutant in each draw was proved equivalent and replaced (``state == SPLIT`` stuck at 1 in
``coefficient_access``). The lines not reached are the positive saturation of a feedback
coefficient, the negative saturation of a feedforward coefficient, the saturation of the lock metric
and the core's end of an abandoned register access. You can repeat any mutant's run with the
``.cmd`` file beside its log in ``mutants/runs/``.

The gate-level runs (``gatesim``) were not run, and mutant 92 is covered only by the four-state
check, which sign-off does not count.

The 1.25 GHz grade
------------------

The sign-off of the 1.25 GHz grade draws the same 30 and 20 mutants from the same RTL, and runs the
same testbench at ``+period_ns=0.8`` (release run 19). It caught 29 of 30 and 17 of 20. The control
survivors are 92, 106 and 108, as above. Mutant 22 survives as well, where the 1.125 GHz grade
catches it:

==== ============================================ ==================================================
No.  Mutant                                       Reason
==== ============================================ ==================================================
22   ``scheduler.sv:124``, bit 3 of the gap       It makes a channel wait 42 cycles between passes
     loaded at a pass issue inverted              instead of 34. At 888.8 ps the ``workload`` run
                                                  then measures 40.722 M/s and fails its 46.8 M/s
                                                  floor. At 800 ps the same run measures
                                                  52.082 M/s with and without the mutant, so no
                                                  pass of that run is held back by the longer gap,
                                                  and no other run measures pass spacing.
==== ============================================ ==================================================

The testbench and its cases are locked for this release, so mutant 22 stands as a known weakness of
the bench at 1.25 GHz. It asks for a run that times one channel's passes alone, where the gap
binds, and that run was not written. The grade still meets the sign-off's bar of 26 of 30.
