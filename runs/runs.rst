Runs
====

Every run that decided something has a record of its own, listed in the last column of
``runs/runs.csv``. Setup is reported at SS with ideal clocks and placement wire estimates, the
scan flops in place, 5% derates and 27 ps of uncertainty, so it is an estimate until the clock tree
and routing exist. From run 13 on, the ideal clocks reach the macro clock pins at their scheduled
offset. The register-file macros have a typical view only, so every path through them is
an estimate too. Hold, overflow and DRC are not run before the clock tree and routing.
The grade column gives the ``core_clk`` frequency that the run built. Runs 1 to 15 built the
1.125 GHz grade, and a run that built both grades has a row for each. From run 20 on, the cell
count, SLVT share and utilization are those of the function's cells, without the 510 spare cells,
and the area is the sign-off's cell area, which includes them.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
