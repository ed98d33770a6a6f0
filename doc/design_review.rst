Design review
=============

The plan was reviewed against the requirements before design work, and again
later from the plan alone. Every finding below has its failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
Testbench runs are named by their ``+test=`` value, and layout runs by their
number in ``runs/``. Every testbench run and check named in the first four
reviews passed in the release run of release 1.1, run 19 on commit
``515df6e``, for both speed grades. The testbench runs and the sign-off, scan
shift, four-state, clock report and hand-off checks passed again in the
release run of release 1.2, run 21 on commit ``f09c6d4``, and the checks
named in the fifth review ran in runs 20 and 21. The checks and runs named
in the sixth review passed in run 22 and in the release run of release 1.3,
run 23 on commit ``f03066d``, for both grades, and the A1 unit testbench in
``make ci``. The checks and runs named in the seventh review are those of the
A2 record, run 24, of the release run of release 1.4, run 25, and of the A2
checks in ``make ci``. Those named in the eighth review passed in the capture
record, run 26, and in the release run of release 1.5, run 27 on commit
``0fe921f``, for both grades, and ``make ci-patterns`` runs in ``make ci``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Early trellis decisions written 12 entries back land on sync symbols
       and on other phases for the first data symbols of every segment, and
       on live ring words after a field sync.
     - serious
     - Each (channel, phase) records the symbol number of its last step, the
       correction goes to that entry, and it is dropped when the entry is 24
       or more symbols old.
     - ``history`` and ``training`` runs (decisions and every coefficient
       against the model across segment and field syncs)
   * - 2
     - The last feedback tap and the last two feedforward taps have no datum
       for their delayed update in the pass that updates them.
     - serious
     - Each channel keeps the data that lane L-1 read at cycle 23 and lane 3
       at cycles 22 and 23 for its next pass.
     - ``training`` run (coefficients 94, 95 and 384 against the model)
   * - 3
     - A register slot frees the read port but its write meets the
       write-back of a word read earlier, and a register write between a
       read and its write-back is overwritten.
     - moderate
     - The bubble frees the write port when it reaches the write-back stage.
       Coefficient writes are carried out only for a channel whose
       adaptation has stopped, and are otherwise rejected with a status bit.
     - ``registers`` run
   * - 4
     - A handshake register reset synchronously keeps offering a transfer
       for up to one clock after its reset asserts.
     - serious
     - Superseded by case 3 of the second review: the port is closed by a
       registered enable before the domain's reset takes effect.
     - ``reset_fe``, ``reset_core``, ``reset_cfg`` runs
   * - 5
     - A one-domain reset clears a Gray pointer in one step, so the other
       domain can capture a pointer that never existed.
     - serious
     - No reset of one domain moves a pointer that the other samples. The
       surviving side flushes by copying the synchronized write pointer,
       and pointers clear only while both domains are in reset.
     - ``reset_fe``, ``reset_core``, ``reset_order`` runs
   * - 6
     - A -100 ps macro clock offset made of buffer delay cannot stay within
       15 ps of its written value at both SS and FF.
     - serious
     - Superseded by case 6 of the second review.
     - clock report of run 19: -35.3 and -37.4 ps at SS, -23.6 and
       -24.7 ps at FF (1.125 and 1.25 GHz)
   * - 7
     - A hand-built H-tree does not balance gated branches (84 ps of skew
       against 80 ps allowed).
     - serious
     - A placed trunk to the die centre, with the tree builder below it.
       A clock gate shared by far-apart registers is cloned, so that the
       tree builder balances both parts.
     - clock report of run 19: core_clk skew 23.0 and 22.1 ps at SS and
       14.7 and 16.5 ps at FF, insertion delay 228.0 and 224.1 ps at SS
       (1.125 and 1.25 GHz)
   * - 8
     - The IR analysis adds 1.5 mW to about 6 mW of macro clock power, so a
       single stripe over a macro drops about half the budget.
     - moderate
     - The grid is sized for 7.5 mW a macro with fine M5 stripes over each
       macro, and idle macro clocks are gated.
     - sign-off IR check of run 19: 0.75% on VDD and 0.81% on VSS at
       1.125 GHz, 0.84% and 0.76% at 1.25 GHz
   * - 9
     - The first floorplan stacked three macros in a 105 um column and
       faced one bank's pins into another.
     - minor
     - Four columns of two macros, pins facing the lanes, lower macros on
       the south edge.
     - floorplan and placement run with its congestion map
   * - 10
     - The value of a decision used by a delayed update was unstated, so a
       model and the RTL could use different ones.
     - minor
     - The update uses the decision as the history holds it in the updating
       pass, corrections included.
     - ``training`` and ``history`` runs

Second review
-------------

The second review worked cases through the plan alone. Four held at once and
were fixed. Cases 1 and 2 rested on the broadcast segment of the ATSC Digital
Television Standard, Part 2 (828 data symbols), which the block then did not
decode, since it framed only on the 832 data symbols of the Grand Alliance
HDTV System Specification, section 6.2.1. They hold for the broadcast format,
which the block now decodes by default, and are fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - In the broadcast format the previous symbol of four encoders across a
       segment sync is 24 periods back, not 16, so early decisions written
       16 back land on the wrong entries after every segment sync.
     - serious
     - The phase follows the broadcast encoder order, each (channel, phase)
       writes its early decision to the entry of its last step, and a
       decision 24 periods old is dropped, because the pass has already
       copied that entry forward.
     - ``history`` run in the broadcast format, and the model's tests of
       the encoder order and of the drop rule
   * - 2
     - In the broadcast format a fixed traceback in the phase being stepped
       gives final decisions out of transmitted order for the first 180
       data symbols after every segment sync.
     - serious
     - A reorder buffer of 12 entries a channel releases the final
       decisions 188 data symbols behind the step, in transmitted order in
       both formats.
     - ``formats`` run (``format_change`` case: all three segment orders,
       field syncs and format changes, every decision, mark and
       ``dec_format`` compared in order)
   * - 3
     - A reset that asserts just before a clock edge drops ``dec_valid``,
       ``reg_ack`` or ``rx_ready`` inside the setup window of running logic
       that is not being reset, which can corrupt its state.
     - serious
     - Reset assertion is synchronized as well as release. The port closes
       on a registered enable one cycle before the domain's logic is reset.
     - ``reset_fe``, ``reset_core``, ``reset_cfg`` runs, with the reset
       asserted at several offsets from the clock edge
   * - 4
     - The cursor delay and the starting tap were undefined, so an early
       echo cannot be cancelled, or a start of all zeros never adapts.
     - serious
     - The output symbol is 24 symbols behind the newest sample, the main
       tap c[49] starts at 1.0, and every position is taken for the output
       symbol.
     - ``training`` run with a pre-cursor echo
   * - 5
     - After a reset of one domain, a flushed odd sample leaves the T/2
       samples paired across symbols for good.
     - serious
     - After every reset or flush a channel discards samples until one with
       a segment mark, and pairs from it.
     - ``reset_fe`` run, reset between the two samples of a symbol
   * - 6
     - A written offset of -50 ps leaves a window of about 1.4 ps at SS for
       the offset to stay within 15 ps at FF as well.
     - serious
     - The offset is written at -30 ps, which allows -27.3 to -45 ps at SS.
       The tree aims at -34.5 ps at SS (fourth review, finding 15).
     - clock report of run 19: pins from -36.7 to -33.2 ps and from -39.7
       to -34.3 ps at SS, from -24.2 to -22.9 ps and from -26.6 to
       -22.9 ps at FF (1.125 and 1.25 GHz)

Third review
------------

The broadcast format changed the architecture, so its specification was
reviewed again by a reader who had no part in the change, from the
requirements and the changed specification alone. The reader worked the three
segment orders, a field sync in both formats, a reset of each domain alone in
mid-segment, a format change with traffic running, and the output order
across a segment sync and a field sync. The segment orders, the early-decision
rule, the output order in both formats and the tap table inside fields came
out right. Eight findings held and are fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A format change framed the channel afresh at the field-sync mark, so
       the restarted decoder took the last 24 data symbols of the old field
       in the new format's phases. The first 12 outputs of the new field
       then had a wrong X2 about half the time.
     - serious
     - The decoder keeps running across a change. The mark's pass still
       sets the position in the old format, and the new one applies from
       the field-sync segment on, so no symbol is lost.
     - ``formats`` run (``format_change`` case: every decision and mark
       compared in order across changes in both directions)
   * - 2
     - A field-sync mark at an unexpected position (a slip, or a signal in
       the other format) moved the position silently, which skipped 1,248
       outputs or repeated 212 with a second ``dec_field_sync``.
     - serious
     - A mark must fall at symbol L - 24 of a data segment. Elsewhere it
       frames the channel afresh, stops the output until data symbol 0 of
       the next field, and sets STATUS.slip.
     - ``formats`` run (``format_slip`` case: a channel in the wrong format
       and a field restarted mid-segment)
   * - 3
     - The table of taps on uncorrected slicer decisions was wrong in data
       segment 0, whose far taps reach the field-sync segment's unknown
       symbols, and in the field-sync segment.
     - moderate
     - Rows for data segment 0 and for the field-sync segment, derived from
       the correction rule.
     - ``history`` and ``history_reference`` runs (every coefficient
       against the model, which applies the rule itself)
   * - 4
     - A flush did not say what a pass in flight and the queued outputs do.
     - moderate
     - A pass in flight writes nothing into the channel's state and makes
       no step or output unless its step has started. Queued decisions
       still leave.
     - ``reset_fe`` run
   * - 5
     - The point at which CTRL.format is read was undefined where a write
       meets the pass of a marked pair.
     - moderate
     - The pass of the marked pair reads it at its issue, like the other
       CTRL fields.
     - ``formats`` run, with the write well ahead of the mark. The write in
       the issue cycle itself is not simulated.
   * - 6
     - The outer deinterleaver could not tell the segment length after a
       change from the ``dec_`` bus.
     - serious
     - New output ``dec_format``, the format in use, which comes with
       ``dec_field_sync`` for the field that it starts.
     - ``formats`` run (``dec_format`` compared on every output of every
       run)
   * - 7
     - STATUS.format was unspecified after reset, while unframed and after a
       reframe.
     - minor
     - Broadcast after reset, kept through a flush until the next framing.
       A reframe keeps the lock state, the metric, the histories and the
       coefficients.
     - ``formats`` run (STATUS read before and after)
   * - 8
     - The wait of a decision taken 180 data symbols back and the citation
       of the PN511 generator were unstated or ambiguous.
     - minor
     - Stated.
     - ``formats`` run

Fourth review: the 1.25 GHz grade
---------------------------------

The 1.25 GHz grade was reviewed against its budgets at 800 ps by a reader who
had no part in the plan, from the requirements, the plan, the locked limits of
both grades and the timing reports of the release 1.0 layout. The reader
re-timed that layout at 800 ps and found 269 endpoints failing at SS in about
ten groups. Five findings held. The plan's sections on speed grades and on the
clock tree are fixed, and every later figure comes from the grade's own
synthesis and layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The update adder into ``coef_write_q`` is at -48.7 ps at SS and the
       update multiply before it at -42.0 ps. A later clock at
       ``coef_write_q`` would need +48.7 ps, but hold at FF into it is
       +18.8 ps on D and +10.6 ps on the scan input, and a buffer-made
       offset keeps 5 ps inside its window only up to about +15 to +24 ps.
     - serious
     - Logic first, no offset. Synthesis at the grade's own period builds
       the update adder and multiply with faster carry networks and SLVT
       cells (727 of 2,053 full adders SLVT, against 366 of 2,104 at
       888.8 ps). ``coef_write_q`` keeps no offset.
     - Runs 16 to 18: the update adder at +26.1 ps and the update multiply
       at +29.5 ps after placement in run 16, and the update adder at
       +80.4 ps at SS on the routed layout of run 18 (``make skew-loops``)
   * - 12
     - The first adder-tree stage fails by -45.8 ps in the decision loop,
       the accumulator loop by -11.1 ps where an offset cancels, and the
       steps from ``sum_q`` to ``error_q`` by -28.7 ps.
     - serious
     - The same synthesis at 800 ps, with the Vt mix and sizing that
       repair adds. The third adder-tree stage is not needed, and the RTL
       is unchanged.
     - Runs 16 to 18: no failing endpoint in any group after placement,
       the tree and global routing, and sign-off setup slack of
       +47.7 ps at SS in run 18
   * - 13
     - ``dec_ready`` into the 5-bit ``out_space`` count has +74.6 ps at
       888.8 ps and -14.2 ps at 800 ps, because the 445 ps outside the
       block stays.
     - serious
     - The same synthesis at 800 ps and repair after placement. The
       precomputed ``out_space`` is not needed.
     - Runs 16 to 18: the ``dec_`` port group at +80.9 ps after placement
       in run 16 and +50.9 ps at global routing in run 18, on the pins of
       release 1.0, and the sign-off's slack and port budget checks
   * - 14
     - The sign-off configuration holds the scan ports to 0.3555 ns in
       func (40% of 888.8 ps), which the grade's SDC gives as 0.320 ns, and
       the project's testbench scripts set 0.8888 ns, so the workload would
       print about 46.87 M/s against the 52.0 M/s goal.
     - serious
     - The period stands once in each grade's design description, which
       for the 1.25 GHz grade is written from its locked limits. The
       constraints, the crossing and reset bounds and the scripts read it
       there, and the scan port budget is given as 40% of the period.
     - ``make grades-check`` (with a description held against the other
       grade's limits, which must fail), the sign-off's sdc check in both
       grades, and the workload at 52.082 M/s (run 17)
   * - 15
     - The plan still said -50 ps realized as -65 and -36 ps, 0 and 1 ps
       inside the window. At the measured ratio of 0.67 between FF and SS
       and the release's pin spread, every pin lies 5 ps inside only for an
       SS mean between about -38 and -31.5 ps. Release 1.0 put the earliest
       pin at -42.8 ps.
     - moderate
     - -30 ps stays written. The tree aims at -34.5 ps routed at SS by
       delay buffers, and then sizes the branch's root and each column's
       group buffer for the widest margin inside the window at both
       corners. The clock report holds every pin 5 ps inside the window.
     - Runs 17 and 18 and the release's clock reports: -37.4 ps SS and
       -24.7 ps FF at 1.25 GHz, -35.3 and -23.6 ps at 1.125 GHz, every pin
       at least 5.3 ps inside. Hold into the macros at FF +19.9 and
       +18.0 ps.

Fifth review: the spare cells
-----------------------------

The plan for the spare cells of release 1.2 was reviewed by a reader who had
no part in it, from the requirements, the plan, the flow scripts and checks
of release 1.1 and the sign-off's notes on its frozen check. The reader worked
the spare cells through every stage and check. Five findings held, three of
them serious, and the plan is fixed. The sign-off's equivalence, structure and
frozen checks and the repair of constant nets were found sound for spare
cells. Run 20 (``runs/20_spare_cells.rst``) records the runs that cover these
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The flow's constraint check fails on every pin that
       ``check_setup -no_clock`` lists, and it lists the clock pin of every
       tied spare flip-flop as a register clock without a clock, at the
       floorplan, at placement and at the tree. The hand-off timing check
       does the same. No SDC exception removes a pin from that list.
     - serious
     - Both checks accept a register clock pin that a tie holds constant on
       a ``spare_`` cell, and nothing else, and print the count (68). No
       exception is written.
     - Placement in CI with the spare cells, and ``make check-untimed``,
       which must fail the check on a tied clock pin of a cell that is not
       a spare and on a spare whose clock a cell other than a tie drives
   * - 17
     - The scan stitcher looks up the chain clock of every scan flop and
       stops at the first spare, whose clock is tied, so placement fails.
       With the spares skipped, the chain tracer would still find them as
       scan flops on no chain and fail the scan shift step in CI and in
       ``make signoff``.
     - serious
     - The stitcher leaves the tied ``spare_`` flip-flops off the chains,
       and the tracer reports them as spare.
     - Scan shift simulation in CI, ``make scan-shift-faults`` (cases
       ``spare_renamed`` and ``spare_clocked`` must fail), and the floorplan
       and scan check with the spare count
   * - 18
     - The floorplan check holds placed utilization within 3 points of 54%.
       The 1.25 GHz grade placed at 57.0% in run 16, and the spare cells add
       about 0.5 points, so CI fails.
     - serious
     - Utilization, cell count, SLVT share and hold-buffer share are given
       for the function's cells, with the spare cells counted apart and the
       total utilization beside them.
     - ``make check-floorplan`` on the placements of both grades
   * - 19
     - The channels between the macro columns are about 14 um wide. A
       uniform 20 um grid puts points inside macro columns, leaves the east
       channel (feedback lanes 8 to 15 and the trellis decoder) without a
       cluster and sites 24 um or more from any cluster. Only 15 to 26 of
       its 40 points are legal. A cluster of x1 cells is about 2 um2, not
       1.5.
     - moderate
     - A line of clusters along the middle of each channel, 13.2 um apart,
       and a grid of at most 20 um over the open regions, 34 clusters in
       all. The specification derives their count, area and reach.
     - Spare report of each grade's routed layout (``make spare-report``:
       count by type, area, largest distance from a site to the nearest
       cluster) and the layout picture
   * - 20
     - 3,284 of 6,713 registers sit behind 535 clock gates, and each
       macro's clock gate and buffer sit at its clock pins. A spare
       flip-flop on the nearest leaf beside a macro would take a gated clock
       that pulses only on a bank access, or join the scheduled macro group.
       A metal-only change cannot resize the leaf's driver to take the
       extra wire.
     - moderate
     - A spare flip-flop takes the nearest ungated leaf net of the
       ``core_clk`` register tree, one driven by a tree buffer, through the
       cluster's BUFx4 where the wire is long, and is timed with that net's
       insertion delay.
     - The rule as the specification (Spare cells) and the integration
       notes state it, by which a later metal-only change is timed

Sixth review: stepping A1
-------------------------

The plan for stepping A1 was reviewed by two readers who had no part in it,
working apart, from the requirements, the plan with its section on stepping
A1, the released RTL, testbench, flow scripts and spare-cell checks, the
routed layouts of release 1.2 and the sign-off's notes on its frozen and
equivalence checks and on ECOs. Seven findings held. Findings 21, 22 and 26
are serious, because each would have stopped A1 or let it change what it
must keep without any check failing. Findings 23, 24, 25 and 27 are moderate.
The plan is fixed. The readers found these parts sound: the last-value flop
with the set winning over the clear, the core reset, the flush setting lost,
the read path (``read_hold[6]`` and ``read_hold[8]`` exist, read 0 at A0 and
belong to a listed crossing), an ungated leaf net (``clknet_leaf_125``) at
the register port, the keep list of the frozen check, equivalence with the
spare names kept, and the Vt and hold-buffer shares. The review ran no
timing. Run 22 (``runs/22_stepping_a1.rst``) records the runs that cover
these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The flow's ECO round removes fill, rips up every changed net and
       routes it again up to M7, and the router moves neighbouring wires
       too. The D net of ``read_hold[8]`` already has an M5 segment, and the
       leaf clock nets next to the clusters reach M5 and M6. M5 to M7 would
       change, and a frozen check that names no held layer would pass it.
     - serious
     - M5 to M7 and V4 to V6 are held and named in the frozen check. The
       changed nets are routed on M2 to M4 while every other net is held.
       A changed net keeps its unchanged upper-layer shapes and is cut only
       where its ends move, and fill is left as it is. A new flop's clock
       tap prefers a leaf net that runs on M4 and below there.
     - The A1 sign-off's frozen check with M5 to M7 and V4 to V6 held,
       which ``make signoff`` runs in each grade, and the table of changed
       nets and masks in run 22
   * - 22
     - The flow's spare check fails on a spare whose output is connected or
       whose input is off its cluster's ties, and the final stage runs it
       before writing the DEF and the netlist. The floorplan check's spare
       faults do the same, and the spare gates and tie nets are marked
       do-not-touch. A1 would stop on spare faults and write no layout.
     - serious
     - The patch script writes a table of the spares that it used. The
       checks hold those to their master, place, fixed state and the
       patch's connections, and every other spare to tied inputs and an
       open output. The spare report lists the used spares and leaves them
       out of the reach. Only the rewired spares and tie nets lose
       do-not-touch.
     - ``make a1-check-floorplan``, the A1 spare check in the flow and
       ``make a1-check-untimed``, each of which must fail on a used spare
       left tied, an unused spare connected and a patch gate on a spare of
       the wrong type (``a1_spare_faults`` cases)
   * - 23
     - No cluster stands north of the register port, which lies near the
       top row. The four nearest clusters (c18 to c21) hold exactly the 8
       flip-flops that the change needs, and their 8 NOR2 and 4 OAI22 go
       to the set, keep and reset logic of the four channels before the
       clear decode, the select and the bit-8 gate are mapped. The patch
       spills into clusters 25 to 45 um away.
     - moderate
     - c18 to c21 are named as the first clusters. The mapped patch is
       counted by type first, the overflow clusters are chosen by
       distance, and the change is timed with those distances in both
       grades.
     - The table of used spares by cluster and type in run 22, and setup
       at SS and hold at FF of the new paths in each grade (run 22)
   * - 24
     - ``locked`` is written only at reset, on a lock-metric update and on
       a flush, in the RTL and in the model. A slip frames the channel
       again and leaves ``locked`` set (channel 3 of the ``format_slip``
       case ends locked with slip set). A model or testbench that took a
       slip for a loss of lock would expect lost where the logic leaves
       it 0.
     - moderate
     - Lost is set when ``locked`` falls, through the lock metric or a
       flush. A slip is reported by STATUS.slip alone.
     - ``formats`` run at A1, which reads lost 0 on the slipped channel,
       and ``lock_loss`` run, which reads lost 1
   * - 25
     - When a request is abandoned, the core still carries out the STATUS
       read and withholds only the acknowledge. A clear copied from slip
       and bit 3 would clear lost on such a read, so a loss of lock would
       vanish before software saw it.
     - moderate
     - Lost is cleared only by a read that the core acknowledges. Slip and
       bit 3 keep their A0 behaviour. The interface states the window that
       remains, a reset of the register fabric after the core's
       acknowledge and before software takes the data.
     - The register port unit testbench at A1 (``make a1-unit-tests``),
       in which lost still reads 1 after a STATUS read abandoned under
       ``cfg_rst_n``
   * - 26
     - The plan put a stepping define into the testbench of both steppings
       and an A1 ``register_port`` beside the A0 RTL, although an ECO must
       leave the frozen design's RTL and scripts as they are and bring any
       RTL or test change as a patch applied to a copy. The testbench would
       also fail every A1 run. It requires bits [31:5] of ``0x0001`` to be 0
       (and compares the word whole twice), and it never compares STATUS bit
       6, which the ``registers`` case clears by its own reads during
       traffic.
     - serious
     - The A0 RTL, testbench and cases stay locked. Every A1 change of RTL
       or test is a patch in ``eco/a1/`` that ``make a1-sources`` applies
       to copies, which the A1 design descriptions name. The A1 testbench
       reads ``0x0001`` as lanes and revision, compares bit 6 at the end
       of every case, and keeps the ``registers`` case from clearing lost
       near its end.
     - The A1 function checks in CI (design, bench, coverage, mutants)
       beside the A0 ones, which stay unchanged
   * - 27
     - The spare report counts every ``spare_`` cell as free, so at A1 it
       would still give 68 free flip-flops and a reach of 15.3 um. Counted
       over the free spares alone, the flip-flop reach near the register
       port is about 31 um, over the report's bound of 16 um. Each added
       flop has only an inverting output, so the chain that takes it
       changes polarity at ``scan_out``.
     - moderate
     - The A1 spare report lists the used and the free spares and states
       the reach of the free ones as its own figure. The chain table is
       traced again on the A1 netlist.
     - ``make a1-spare-report``, and the scan shift simulation through
       the A1 chains

Seventh review: stepping A2
---------------------------

The plan for stepping A2 was reviewed by one reader who had no part in it,
from the requirements, the plan with its section on stepping A2, the released
RTL of the scheduler, input stage, equalizer and register port, the A1
patches and scripts, the records of release 1.3 and a synthesized A0 netlist
of the 1.125 GHz grade. Five findings held. Findings 28, 29, 31 and 32 are
serious, because each would have left the race untested at one grade, left
the erratum without evidence, or stopped A2. Finding 30 is moderate. The plan
is fixed. The reader found these parts sound: gating the issue with
``flushing`` or ``flush`` removes every pass issued without its pair
(``pair_valid`` clears a cycle after ``flushing``, a pop needs an issue and
``busy_count`` keeps it 23 cycles away, a grant excludes an issue, and in the
cycle after ``flushing`` falls ``flush`` is still 1), ``flushing`` exists as
the D net of the ``flush`` flop, NAND2 and OAI22 spares remain, no flop is
added, and A0 and A1 rebuild unchanged when the A2 patches apply after those
of A1. The review ran no timing. The A2 record (run 24) and the release run
of release 1.4 (run 25) record the runs that cover these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - A sweep trial releases the front-end reset a whole number of
       ``fe_clk`` edges after its stream starts, and the reset synchronizer
       and the pair writes both follow ``fe_clk`` edges. The distance from a
       pass to the rise of ``flushing`` is then n times 6.53 core cycles at
       888.8 ps (7.26 at 800 ps), rounded, and the start phase only chooses
       the rounding. Seven trials reach at most 14 of the 34 cycles between
       one channel's passes, which is why release 1.3 saw the failure at
       800 ps in 1 of 24 phases and never at 888.8 ps.
     - serious
     - A unit testbench of ``input_stage`` and ``scheduler`` stretches one
       ``fe_clk`` period a trial to put the rise of ``flushing`` in every
       cycle of a pass slot on every channel. With four channels running, a
       channel's passes are 96 cycles apart, not 34, and the testbench covers
       all 96 on each channel. The top-level sweep drops the fixed-phase wait
       and steps the reset over successive ``fe_clk`` edges while passes
       run (``eco/a2/test_bench.patch``).
     - ``make a2-flush-race``, in which the unit testbench fails on a missed
       cycle or channel and is seen to fail with a cycle and with a channel
       left out, and the A2 flush sweep of the ``reset_fe`` run
   * - 29
     - The top-level testbench may not reach inside the design, so a cover
       point on ``flushing``, ``array_free``, ``eligible`` and ``credit``
       cannot be counted there, and a requirement to hit it could never
       fail. An A2 testbench run on the A1 copies stops at the first read of
       ``0x0001``, which reads revision 1 where 2 is expected, long before the
       flush sweep.
     - serious
     - The cycle count lives in the unit testbench, which sees those
       signals. The testbench takes the expected revision from
       ``+revision=N``, which the stepping's design description gives, and
       ``build/a2/design_a2_on_a1.json`` names the A1 RTL with the A2
       testbench and ``+revision=1``. On A1 the expected failure is the
       equalizer's pair assertion in the flush sweep, in each grade.
     - ``make a2-evidence`` in both grades, recorded in
       ``runs/erratum_flush_race.rst``, and the unit testbench failing on
       the A1 scheduler with "channel 0 issued in the cycle flushing rose"
       and "channel 0 issue_valid without pair_valid"
   * - 30
     - The thinned A1 runs took 36.1 s at 1.25 GHz in the release run, and
       thinning saved 7.6 s at 800 ps and 10.1 s at 888.8 ps. A tap is read
       through a full register handshake, and the testbench has no other way
       in, so restoring full comparison gives about 43.7 s against the
       sign-off's 40 s, before any sweep grows.
     - moderate
     - The fine sweep moves to the unit testbench and the fixed-phase wait
       goes. ``+every_coefficient=0`` or ``1`` overrides the list of runs
       that compare every coefficient, so that the cost of full comparison
       can be measured. The A2 runs are timed at 1.25 GHz under the load of
       a release run, and each run that stays thinned is listed with that
       cost.
     - The ``rtl_simulation_s`` of the A2 function check in the release run
       (run 25), and the list of thinned runs in ``runs/mutants_a2.rst``
   * - 31
     - In the synthesized netlist the ``flush`` term enters ``issue`` at
       input D of a four-input OR whose other inputs are used, and it
       reaches 53 register D pins and the enables of 11 clock gates. A
       wider gate is a resized or new cell, which the goals forbid. The A1
       derivation works register by register and stops at the first changed
       clock-gate enable, and 53 difference XNORs would exceed the 32 free
       XNOR2. The clock-gating checks at the gates' own clock pins are the
       likely worst endpoints at 800 ps.
     - serious
     - ``eco/a2/edit_netlist.py`` edits the A1 netlist at the net. It finds
       the one gate input that takes the flush term into ``issue_valid`` and
       puts the nearest free NAND2, NOR2 or OAI22 in series, taking the
       inverted ``flush`` and ``flushing`` for a true input and the true ones
       for an inverted input. Synthesis gave the grades different gates
       (``_31040_``, an OR4x2, at 1.125 GHz and ``_31849_``, an AND3x1, at
       1.25 GHz), and in each the nearest free gate was an OAI22
       (``spare_c20_oai22`` and ``spare_c19_oai22``). All 64
       endpoints are timed at SS and FF, the clock-gating checks at the
       gates' own clock pins.
     - The sign-off's equivalence check of each grade's A2 layout against
       the A2 synthesis, and ``make a2-change-report`` in the A2 record
       (run 24), with all 64 endpoints at SS and FF
   * - 32
     - At A1, bit 8 of the revision comes from a difference XNOR in front of
       ``read_hold[8]``, because synthesis folded the constant. No tie cell
       carries a revision bit, and ``read_hold[9]`` has no patch gate, so
       moving a tie cannot make bit 9 read 1.
     - serious
     - The XNOR moves to ``read_hold[9]``, which shares its clock gate, and
       the D pin of ``read_hold[8]`` returns to its A0 net, whose M5 wire A1
       kept. The cut ends are counted against the held layers.
     - The A2 testbench, which reads ``0x0001`` as lanes and revision 2, and
       the sign-off's frozen check with M5 to M7 and V4 to V6 held

Eighth review: scan capture on stepping A2
------------------------------------------

The plan for scan capture on stepping A2 was reviewed by one reader who had
no part in it, from the requirements, the plan with its section on scan
capture, the released constraints, the A2 configuration and limits, the
integration notes, the memory wrappers and model, the scan scripts and the
records of release 1.4. Five findings held. Findings 33 and 35 are serious,
because the first left a required failure that could never come and the
second left the switch of ``scan_en`` untimed. Findings 34, 36 and 37 are
moderate. The plan is fixed. The reader found these parts sound: in capture
the inferred gates follow their enables and the macro gates are held open,
holding the resets inactive works because every synchronizer flop is a scan
flop, pulsing one domain a capture keeps the crossings static, the macros'
read data are the only sources of unknowns, limits scoped by ``modes`` bind
by their first match, and no layout change is needed, since hold within a
domain in capture is that of functional mode. The review ran no timing or
simulation. The capture record (run 26) and the release run of release 1.5
(run 27) record the runs that cover these findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - ``test_mode`` reaches only the nine macro clock gates, and the
       equalizer leaves it unused. The register-file model reads and writes
       only when ``ren`` or ``wen`` is 1, so a gate that follows
       ``ren | wen`` clocks the same accesses as an open one. With
       ``test_mode`` at 0 every unloaded bit is unchanged, and the required
       failure of the pattern simulation never comes. The integration notes
       tied ``test_mode`` to shift for the wrong reason.
     - serious
     - The pattern simulation's third faulty case holds ``scan_en`` at 1
       through capture. ``tests/patterns/check_procedure.py`` compares the
       procedure's ``test_mode`` and capture ``scan_en`` with the case
       values of the capture and at-speed SDCs and fails on ``test_mode`` at
       0. The integration notes say that ``test_mode`` opens the macro gates
       for a chip's memory test and changes nothing that a pattern sees.
     - ``make a2-patterns-faults`` in both grades and ``make ci-patterns``,
       in which the simulation fails with ``scan_en`` held at 1 and the
       procedure check fails on ``test_mode`` at 0
   * - 34
     - A table of length, polarity at ``scan_out`` and the first and last
       flop cannot place the bits of a 961-flop chain, because each SDFH
       inverts and repair inverters sit between some flops. The simulation
       would have to read the tracer's own output, so the handed-off table
       would not be the one checked by use, and a swap could only be found
       at the ends.
     - moderate
     - The chain tracer writes a chain file with every scan cell of each
       chain in order from ``scan_in``, its inversion and the chain's clock.
       Both simulations and the faulty copies read that file, and the
       hand-off read-back compares it with a fresh trace.
     - ``make a2-patterns-faults``, which fails with two cells swapped in
       the middle of a chain and with one inversion flipped, and the chain
       file read-back of ``make a2-handoff-check`` with its five faulty
       copies
   * - 35
     - With ``scan_en`` a case constant in every sign-off mode, ``capture``
       would differ from ``func`` only in longer periods, looser budgets and
       ``test_mode``, and its hold at FF would be that of ``func``.
       ``atspeed`` is ``func`` less nine gating checks. The one event that
       capture adds, ``scan_en`` falling before the capture edge and rising
       after it at about 6,700 SE pins and the inferred gates' enables, is
       timed in no sign-off mode, and two more modes would lengthen an A2
       sign-off that already ran long.
     - serious
     - ``capture`` leaves ``scan_en`` free with its 4.0 ns budget, so that
       it times shift, capture and the switch together. The budget stands on
       a virtual tester clock with the mean ``core_clk`` arrival as its
       latency. A budget on each domain's own clock was tried first, and the
       sign-off's crossing rule rejected the false paths that it needs
       between domains (run 26). ``atspeed`` is handed off as an SDC and
       read back, with the argument that functional mode's sign-off covers
       its paths, and is not a sign-off mode.
     - The sign-off's ``capture`` mode at SS and FF on both A2 layouts in
       the release run, and the setup and hold of the ``scan_en`` paths into
       each domain, reported by the hand-off read-back, in run 26 and run 27
   * - 36
     - ``fe_clk`` comes from the front end's timing recovery and ``cfg_clk``
       from the register fabric, and only ``core_clk`` is given the chip's
       clock controller. A tester cycle of 10 ns gives one pulse a cycle, so
       an ``fe_clk`` launch and capture come 10 ns apart, and an ``atspeed``
       SDC with ``fe_clk`` at 5.807 ns would time an interval that no
       pattern applies.
     - moderate
     - At-speed capture applies to ``core_clk`` alone, and the ``fe_clk``
       and ``cfg_clk`` domains are tested at 10 ns in ``capture``. The
       integration notes say so.
     - The ``atspeed`` SDC read back by ``make a2-handoff-check`` with
       ``fe_clk`` and ``cfg_clk`` at 10 ns, and the integration notes'
       section Scan test of stepping A2
   * - 37
     - Every entry of the locked A2 limits carries ``modes``, so no locked
       entry binds a mode named ``capture``. Limits written in the A2
       configurations would bind first, and a later edit to a 9 ns budget
       with a matching SDC would pass both the timing and the lock checks.
     - moderate
     - The capture clock and port limits stand in the locked file
       ``signoff/capture.limits.toml``, which both A2 configurations include
       after their own limits.
     - ``signoff lock`` and the ``sdc`` check of both A2 configurations in
       the release run
