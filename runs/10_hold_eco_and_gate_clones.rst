Run 10: hold ECO, gate clones, first whole sign-off with one miss
=================================================================

Run 09 left two checks failing, and a check of hold on the new layout found a third miss.

* Chain 5 still ended on ``u_input_stage.u_write_gray_sync.first[3]``. The chain-end rule now uses
  one regular expression, and the chain ends on the second stage.
* The clock pin of ``u_channel_context.pass_saved_even[39]`` read 64.6 ps at TT with a lower slew
  aim. Its ``ICGx5`` gate also clocks six ``pass_error_fb`` registers 100 um away, because
  synthesis gives one gate to each enable. A first try that gave every widely spread gate a tree of
  its own raised the core_clk skew to 126 ps, since those trees were not balanced against the
  register tree. The tree stage now clones a gate for its registers that lie more than 20 um from
  the median of the others (33 clones), and both are leaves of the balanced tree.
* With the extracted wires, ``scan_in[0]`` missed hold at its first scan flop by 5.4 ps at FF. The
  route stage had repaired it to its margin on global-route estimates with a reference pin chosen
  before the wires existed. A new ECO stage on the routed database extracts the wires, reads the
  constraints after them as sign-off does, repairs hold (82 cells), and routes only the changed nets
  again.

``make signoff SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on commit 18628c7 then passed 27 checks and
failed one::

    FAIL  drc   rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                direction perpendicular to the M1 length' at (112.94, 23.89) in mammoth_dfe;
                stock blocks have none
    SIGNOFF FAIL mammoth_dfe (not signed off): 27 passed; failed: drc

The marker lies between full adders and inverters of the equalizer, on nets that the router's own
check reports clean. The ECO stage now also routes again the nets that pass within 0.3 um of a
listed marker (commit 5c96ab3).

============================ ============ ============
Figure                       Run 09       Run 10
============================ ============ ============
Setup slack, SS              58.1 ps      47.5 ps
Hold slack, FF               -5.4 ps      8.9 ps
core_clk skew, SS            28.9 ps      19.1 ps
Clock-pin slew, TT           64.6 ps      44.8 ps
DRC markers beyond stock     not run      1
Power on the workload        54.8 mW      55.2 mW
IR drop                      0.82%        0.82%
============================ ============ ============

Gate-level simulation passed every run on the synthesized and the final netlist from three random
starts and from all ones. Coverage was 99.4% of lines and 98.9% of branches, and mutants 30 of 30
and 16 of 20. The scan shift simulation, the four-state reset check and the clock report of the
project ran after it on the layout with the marker's nets routed again, and passed.
