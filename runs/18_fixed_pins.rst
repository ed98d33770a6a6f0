Run 18: both grades on the pins of release 1.0
==============================================

The pin tables of run 17 showed that the 1.25 GHz grade had its own pin positions. The pin placer
follows the netlist, and the netlist built for 800 ps moved 118 of the 132 signal pins by up to
15.6 um along their sides (none changed side). The grade must fit the chip's place for release 1.0,
so the pins were fixed, and fixing them moved the macro clock offset of the 1.25 GHz grade out of
its margin.

Pins
----

``flow/settings/pins.tcl`` now holds the layer, centre and shape of every signal pin, written by
``scripts/pin_positions.py`` from the floorplan of release 1.0 (tag ``v1.0``, ``make floorplan``).
The floorplan places each pin there and checks it against the edge and span that its interface
faces. A copy with ``scan_in[0]`` moved into the keep-out failed::

    floorplan: pin scan_in[0] lies off its south span
    Error: floorplan.tcl, 262 floorplan: 1 pins off their spans

The 1.125 GHz floorplan came out byte for byte as before. The 1.25 GHz layout changed everywhere,
and its ``dec_`` group went from +39.8 to +50.9 ps at global routing with the outputs 12 um further
north.

Macro clock offset
------------------

On the new 1.25 GHz placement, the sizes of two column groups (``fb_coef0`` and ``fb_coef1``,
``fb_coef2`` and ``fb_coef3``) could bring them no nearer the SS aim than -34.9 ps at the tree.
Routed, their FF pins read up to -19.8 ps, 4.8 ps inside the window, and the clock report failed::

    macro_clocks offset, pins from .. to (ps)                     -24.1 .. -19.8
    macro_clocks offset, least distance inside the window (ps)    4.8                   >= 5.0          MISSED

Nearest to the SS aim was the wrong measure, because the ratio between the corners differs by
group (0.62 to 0.67), and a group that stops late at SS is later still, for the window, at FF. The
branch now takes, after its delay buffers, the root buffer size that brings the latest group
earliest, and for each group the size that leaves the widest margin at both corners once the
routing shift is allowed for (3.0 ps at SS and 1.5 ps at FF, from run 17). Run on both grades:

======================================== ================== ==================
Figure                                   1.125 GHz          1.25 GHz
======================================== ================== ==================
Macro offset mean, SS                    -35.3 ps           -37.4 ps
Macro offset pins, SS                    -36.7 .. -33.2 ps  -39.7 .. -34.3 ps
Macro offset mean, FF                    -23.6 ps           -24.7 ps
Macro offset pins, FF                    -24.2 .. -22.9 ps  -26.6 .. -22.9 ps
Least distance inside the window         7.9 ps (FF)        5.3 ps (SS)
Hold into the macros, FF                 +18.0 ps           +19.9 ps
core_clk insertion delay, SS             228.0 ps           224.1 ps
Skew outside scheduled groups, SS / FF   23.0 / 14.7 ps     22.1 / 16.5 ps
Hold buffers, share of cell area         3.17%              2.80%
SLVT instances                           7.6%               19.9%
Utilization, core less keep-out          58.4%              58.9%
======================================== ================== ==================

The routing shift at SS was 1.9 ps this time against 3.0 ps in run 17, so the 1.25 GHz branch
landed 2.9 ps earlier than the aim of -34.5 ps. Every pin still lies 5 ps inside its window, with
0.3 ps to spare at its earliest SS pin. The shift varies with the placement by a few ps, and no
offset was tuned by hand to this layout.

Sign-off
--------

``signoff run ... --only timing`` passed every check on both layouts, and the partial ``--record`` run
that followed (bench, placement, exceptions, constraints, slack, power, size and routing) wrote the
figures that the release compares with::

    mammoth_dfe:      setup_slack_ns=0.039946 hold_slack_ns=0.009315 power_mw=55.568 (estimate)
    mammoth_dfe_1250: setup_slack_ns=0.047675 hold_slack_ns=0.009083 power_mw=59.074 (estimate)
                      bench_symbol_rate_msps=52.082

The worst setup path of the 1.25 GHz grade at SS is the one of review finding 13, ``dec_ready`` into
``out_space``, now at +47.7 ps. ``make skew-loops`` met every figure on both layouts, with the update
adder at +54.3 and +80.4 ps of setup at SS and the paths into the macros at +18.0 and +19.9 ps of
hold at FF.

Not checked in this run: the function, logic, layout and deck groups of the sign-off, which the
release run covers.
