Run 02: constraints against sign-off's early checks
===================================================

The placed stand-in was run through ``signoff run --early`` to hold the constraints to the locked
limits before the RTL arrived.

The first run failed the port limits, because the scan inputs had a delay in the functional mode that
no limit names::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 3 more: no [[timing.port]] gives input_ns

Without the delay, the constraint check failed instead (``8 inputs have no set_input_delay``), and a
false path to the scan outputs matched no path while the outputs are tied low. The functional mode now
gives every scan port 40% of the core_clk period, the share that scan shift gives them, and the
sign-off configuration states that budget for ``scan_*`` in the functional mode. Scan shift keeps the
4.0 ns budget on each chain's own clock.

======================= ============ ============
Check                   First run    After fix
======================= ============ ============
sdc                     23 of 24     24 of 24
constrained             18 of 19     19 of 19
exceptions              2 of 3       3 of 3
verdict                 FAIL         PARTIAL
======================= ============ ============

PARTIAL is the best verdict of an early run. Slack, crossings and the clock checks need the full run.
