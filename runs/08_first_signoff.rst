Run 08: first sign-off of the routed design
===========================================

The routed design of run 07 went through ``signoff run signoff/mammoth_dfe.toml -j 4``. A first
attempt stopped in every check that reads the netlist, because a trunk buffer and its output net had
one name::

    ERROR: Cannot add cell `\core_clk_middle' because a signal with the same name was already created

The trunk, macro-branch and delay nets now end in ``_out`` or ``_net``, and the second run read the
netlist.

Results
-------

Passed: lock, design, size, structure, placement, grid, macros, routing (no router marker), lvs,
drc, equiv, rtl, bench, corners, sdc, constrained and exceptions. The failures were::

    FAIL  crossings    u_cfg_reset.in_reset (cfg_clk) to scan_out[7] (core_clk),
                       u_input_stage.u_read_gray_sync.first[8] (fe_clk) to scan_out[6] (core_clk)
    FAIL  electrical   port_buffers: scan_in[6]
    FAIL  parasitics   10 of 32657 loaded nets have no or partial parasitics: scan_in[1], scan_in[2], ...
    FAIL  slack        hold/shift/SS: -0.021605 ns, scan_in[6] to u_input_stage.write_gray[17]$_DFFE_PP_/SI
    FAIL  clocks       slew/func/TT: 60.632 ps (at most 60), u_channel_context.pass_saved_even[39]$_DFFE_PP_/CLK
    ERROR power, ir    the parasitics do not fit the layout (instance scan_in\[1\]_input113:A not found)

Setup met in every mode and corner. Gatesim, coverage and mutants had not finished when this record
was written.

Causes and fixes
----------------

* The chain-end test compared the synchronizer pattern with the database's escaped names
  (``first\[8\]``), so chain 6 ended on a first stage. The names are now unescaped first.
* The functional SDC timed every scan port on ``core_clk``, so the fe_clk and cfg_clk chain ends
  crossed clocks at ``scan_out``. Each chain's ports are now on their own clock in both modes.
* The port buffers of unloaded inputs were named after the port (``scan_in[1]_input``), and the
  brackets broke the match between parasitics and layout. They are now named without brackets. The
  missing parasitics are also the likely cause of the scan_in hold misses.
* One gated register's clock slew was 0.6 ps over the limit. The gate sizing now aims at 65 ps at SS
  instead of 80.
* The shift-mode reset crossing entry matched nothing, because sign-off searches no crossing in shift.
  It was removed.

These fixes were not yet run through the flow or sign-off.
