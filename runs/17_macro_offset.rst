Run 17: the macro clock offset inside its window at both corners, both grades
==============================================================================

Release 1.0 realized the written -30 ps of the macro clock pins at -41.0 ps at SS and -27.6 ps at FF,
with the earliest pin at -42.8 ps, 2.2 ps inside the 15 ps window. Run 16 built the same branch for
the 1.25 GHz grade, and its column groups came out at -44.5 to -43.2 ps at SS after the tree.

Cause
-----

The branch was tuned to the mean of its SS and FF offsets, aimed 4 ps early, by delay buffers of
about 18 ps at SS each. Buffer delay at FF is 0.67 of that at SS, so a branch centred between the
corners lands early at SS, and a step of 18 ps cannot place it inside a band of 6.5 ps. In release
1.0 no delay buffer was taken at all, and the offset was what the trunk node gave::

    cts: before round 3, macro_clock_group02798 offset -43.7 / -28.6 ps (aim -34), 0 delay buffers

With one column's pins spread over about 4 ps at SS and 2 ps at FF, every pin lies 5 ps inside the
window at both corners only for an SS mean between about -38 and -31.5 ps.

Change
------

The branch is now tuned at SS. Delay buffers go ahead of a group while it is more than half a delay
buffer early, and then each group buffer takes the size, from BUFx2 to BUFx16f, that brings its
group's SS offset nearest the aim. The groups share the load of the branch's root buffer, so each is
sized with the others as they stand, twice over. The aim at the tree is -37 ps, 2.5 ps early of the
routed -34.5 ps, because routed wires made the branch about that much later than the placement
estimate in release 1.0. The clock report adds the least distance of any pin inside its window, with
a 5 ps limit. Given a schedule written at -36 ps, the report failed that row at FF with 1.0 ps, while
every pin's own 15 ps window still passed.

Both grades were built to GDS from commit ``e42263d`` with eight threads, and judged by the
sign-off's timing group, the project's clock report and ``make skew-loops``.

Results
-------

At the tree, the five column groups of the 1.25 GHz grade took BUFx5, BUFx5, BUFx4 (behind one
delay buffer), BUFx5 and BUFx8, and read -35.2 to -38.7 ps at SS. Those of the 1.125 GHz grade took
BUFx8 four times and BUFx16f, and read -37.1 to -38.9 ps. Routed and extracted:

======================================= =============== =============== ===============
Figure                                  Release 1.0     Run 17, 1.125   Run 17, 1.25
======================================= =============== =============== ===============
Macro offset mean, SS                   -41.0 ps        -34.8 ps        -33.3 ps
Macro offset pins, SS                   -42.8 .. -38.5  -36.3 .. -32.6  -37.3 .. -31.0
Macro offset mean, FF                   -27.6 ps        -23.0 ps        -23.0 ps
Macro offset pins, FF                   -28.7 .. -26.5  -23.9 .. -22.0  -24.5 .. -22.0
Least distance inside the window        2.2 ps          7.0 ps (FF)     7.0 ps (FF)
Hold into the macros, FF                +17.2 ps        +17.2 ps        +19.8 ps
Setup slack, SS (sign-off)              +40.1 ps        +36.1 ps        +38.6 ps
Hold slack, FF (sign-off)               +9.4 ps         +9.2 ps         +8.8 ps
core_clk insertion delay, SS            227.5 ps        227.2 ps        225.1 ps
Skew outside scheduled groups, SS / FF  23.0 / 14.6 ps  23.2 / 14.2 ps  24.6 / 16.2 ps
Hold buffers, share of cell area        2.81%           3.29%           3.17%
SLVT instances                          8.0%            6.6%            18.1%
Utilization, core less keep-out         58.2%           58.4%           59.0%
======================================= =============== =============== ===============

The later macro clock moved about 4.6 ps of hold into the macros at FF, which the hold repair took
up with about 260 more hold buffers than release 1.0, and the least hold into the macros stayed at
+17.2 ps. Setup slack at SS of the 1.125 GHz grade fell by 4.0 ps, within the spread of its update
adder between layouts. Both grades passed every check of the sign-off's timing group, the clock report
met every limit at SS and FF, and ``make skew-loops`` found every figure met.

Not checked in this run: the function, logic, layout and deck groups of the sign-off, which the
release run covers.
