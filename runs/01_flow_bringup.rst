Run 01: flow bring-up
=====================

The flow was first run end to end on a stand-in netlist with the real ports, the nine macros behind
their wrappers and pipelined multiply-accumulate lanes, while the RTL was still being written. The
stand-in is not part of the repository. The run decided the floorplan and power grid details below.

Faults and fixes
----------------

The scan swap stopped at the first flop, because ``swapMaster`` refuses a master with more pins. The swap now replaces each flop by a scan flop of the
same name and reconnects its nets.

The power grid left three tap cells cut off from VSS, and the rails beside two macros had no via up
to the stripes. The row above the keep-out had its lower rail on the keep-out's edge, inside the M1 and M2
obstructions, and the macro grid's halo equalled the row halo. Rows now stop 1.08 um from the keep-out,
and the macro grid's halo is half the row halo.

The macro grid's M5 stripes ran past the macros' M4 supply pins, so 112 of their vias were missing. The stripes
now start 0.2 um into the macro at a pitch of 1.04 um, so that each stripe lands on the pins.

``place_macro`` moved the south macros 24 nm up and a north macro 42 nm out of the core, to put their
M4 pins on track. The core's south edge now lies at 2.16 um, where rows and M4 tracks meet, and the
north macros are placed on the track grid below the core's top.

The layout tool's messages are quoted in the Run 01 section of the tool log excerpts in ``tools/``.

Results
-------

=========================== ============ ============
Figure                      First try    After fixes
=========================== ============ ============
Grid warnings               120          0
Utilization after placement 50.8%        55.0%
Setup WNS at SS             not reached  +41.7 ps
=========================== ============ ============

Hold, routing and the clock tree were not run.
