Run 09: scan port fixes, partial sign-off
=========================================

The fixes of run 08 were built from the floorplan on: scan ports on their chain's own clock in both
modes, port buffers named without brackets, clock gates sized for 65 ps of slew at SS, and the
shift-mode reset crossing entry removed. ``signoff run signoff/mammoth_dfe.toml --only
slack,electrical,parasitics,crossings,clocks,power,ir -j 4 --out build/signoff-runs/fix_01`` then
read the routed design.

Results
-------

Parasitics, electrical, slack, power and IR now pass, and setup and hold are met in both modes at
SS, TT and FF (setup slack 58.1 ps, hold slack 0.4 ps). Power on the workload is 54.8 mW. Two checks
still fail::

    FAIL  crossings  stage 1 of 2 (u_input_stage.u_write_gray_sync.first[3]) must feed one
                     flip-flop of its own clock and nothing else, and feeds scan_out[5]
    OPEN  clocks     slew/func/TT: 63.774 ps (at most 60),
                     u_equalizer.u_channel_context.pass_saved_even[39]$_DFFE_PP_/CLK

The chain-end rule of the stitch compared each flop name with glob patterns read from a Tcl list.
List parsing turned the escaped brackets of ``*.first\[*\]*`` into a bracket expression that matches
only a literal ``*``, so no first stage was ever recognized. The rule is now one regular expression,
tried on the four kinds of name beforehand.

The slow clock pin is behind an ``ICGx5`` that drives seven registers. The gate was sized against
its slew before routing, and the routed wire made it 63.8 ps at TT. The aim at the tree stage is
now 50 ps at SS, so that such a gate gets a buffer tree behind it.

The project's clock report on this layout met every limit at SS, and at FF missed hold by 1.2 ps,
which sign-off, timing each corner on its own extracted parasitics, did not see (hold slack 0.4 ps
at FF).

============================= ============ ============
Figure                        Run 08       Run 09
============================= ============ ============
Failing checks (partial set)  6            2
Hold WNS, shift SS            -21.6 ps     met
Nets without parasitics       10           0
Clock-pin slew at TT          60.6 ps      63.8 ps
============================= ============ ============
