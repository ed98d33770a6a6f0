Run 26: scan capture timed on stepping A2
=========================================

Release 1.5 times scan capture on stepping A2 of both grades and hands the test team the capture
and at-speed constraints, the chain file and the test procedure (``doc/specification.rst``, Scan
capture on stepping A2). No layout changed. The figures below come from the scripts of this run,
applied to the A2 layouts of release 1.4 (final DEF sha256 ``bd1b4d31…`` and ``879f17b3…``), in
partial sign-off runs (``--only``) and in the project's own targets. The release run is run 27.

Synthesis of A0 with the changed constraint files gave the netlists of release 1.4 byte for byte in
both grades, because every change sits in a branch of the capture or at-speed mode.

Budget of scan_en
-----------------

The plan budgeted ``scan_en`` on each domain's clock in capture. A port with three clocks launches
paths from each clock's budget into the other two domains' SE pins, and those had to be cut with
false paths. The sign-off's crossing rule counted the cut paths as crossings without a bound::

    FAIL  constrained  25 of 26 items passed, 1103 s
            fail crossings/capture: core_clk to fe_clk, cfg_clk to fe_clk: no bound on the paths to
            clockgate$_388/SE, clockgate$_389/SE and 995 more; ... fe_clk to core_clk, cfg_clk to
            core_clk: no bound on the paths to clockgate$_1/SE, clockgate$_10/SE and 6194 more

Keeping the crossing bound instead fails the timing, because the bound of one ``core_clk`` period
includes the 4.0 ns input budget (a probe in OpenROAD gave -3582.1 ps into ``clockgate$_480/SE``).
The capture constraints therefore budget ``scan_en`` on a virtual clock ``tester_clk`` of 10 ns,
which is timed with all three domains, so no ``scan_en`` path is a crossing. Its source latency is
the mean ``core_clk`` register arrival at the corner, so ``scan_en`` counts from the point that the
layout flow used for hold repair. With that, a configuration of ``func`` and ``capture`` alone passed
``constrained``, ``exceptions``, ``slack``, ``clocks`` and ``electrical``.

Two more faults came out on the way:

* The sign-off's crossing session lists its scenes by name and the layout tool as objects, so the
  first form of the latency lookup stopped at ``invalid command name "default"``. The constraints
  now take either form.
* With ``scan_en`` free, the crossing check searches the D paths of the reset synchronizers in
  capture, and the reset pins were listed for ``func`` alone (``fail unlisted/capture: 3 crossings
  with no [[crossing]] entry: cfg_rst_n (asynchronous) to u_cfg_reset.first ...``). Shift never
  met this, since ``scan_en`` is 1 there. The reset entry of both A2 configurations now names
  ``func`` and ``capture``.

Capture timing
--------------

The partial ``--record`` runs (``bench``, ``placement``, ``exceptions``, ``constrained``,
``slack``, ``power``, ``size``, ``routing``) passed every check on both A2 layouts and renewed the
A2 rows of ``runs/signoff.csv``. The capture mode adds 22,443 timed endpoints, and the sign-off
counts nine exceptions where it counted eight:

============================== ===================== =====================
Figure                         1.125 GHz A2          1.25 GHz A2
============================== ===================== =====================
Setup slack, capture, SS       +166.8 ps             +141.9 ps
Hold slack, capture, SS        +19.6 ps              +23.5 ps
Setup slack, capture, FF       +477.8 ps             +418.4 ps
Hold slack, capture, FF        +5.6 ps               +9.3 ps
Setup slack, func, SS          +46.8 ps              +32.4 ps
Hold slack, func, FF           +5.6 ps               +9.3 ps
Timed endpoints (record)       30,292 to 52,735      30,300 to 52,751
Exceptions (record)            8 to 9                8 to 9
Excepted endpoints (record)    1,740 to 2,610        1,740 to 2,610
============================== ===================== =====================

The worst capture paths are those of shift: the crossing bound at SS and a scan hop at FF. Hold at
FF is therefore that of functional mode, as the review expected, and the capture limits are met
in both grades with the mission's uncertainty.

The hand-off read-back (``make a2-handoff-check``) reports the worst ``scan_en`` paths into each
domain from the stand-alone capture SDC and the hand-off parasitics. That file gives the tester
clock the FF arrival early and the SS arrival late, so only setup at SS and hold at FF are exact and
judged:

============= ======================= ======================= ======================= =======================
Domain        1.125 GHz setup, SS     1.125 GHz hold, FF      1.25 GHz setup, SS      1.25 GHz hold, FF
============= ======================= ======================= ======================= =======================
``core_clk``  +5595.7 ps              +39.8 ps                +5632.3 ps              +45.2 ps
``fe_clk``    +5592.7 ps              +106.6 ps               +5624.9 ps              +107.4 ps
``cfg_clk``   +5634.1 ps              +120.6 ps               +5602.2 ps              +147.0 ps
============= ======================= ======================= ======================= =======================

The setup endpoints are gate enables (``clockgate$_233/SE`` and the like) and the hold endpoints
SE pins of synchronizer and FIFO flops. The ``fe_clk`` and ``cfg_clk`` hold figures count from the
``core_clk`` mean, 68 to 80 ps later than their own mean arrival at FF, and the integration notes
give the chip that rule. At SS the same file reads -21.7 ps (1.125 GHz) and -15.5 ps (1.25 GHz) of
hold into ``core_clk``, because it launches with the FF latency there. That corner is not judged in
the read-back, and the sign-off, which reads each corner with its own latency, passes hold at SS.

Views and checks
----------------

On both A2 final netlists:

* The chain file has 6,721 cells in eight chains (960, 962, 963, 960, 963, 962, 860 and 91 at
  1.125 GHz; 960, 962, 962, 962, 963, 961, 860 and 91 at 1.25 GHz). The tracer's inversions agree
  with each chain's polarity at ``scan_out``, and a second walk recounted every cell's inversion
  with no difference. The read-back passed on the file and failed on each of its five faulty copies.
* The registers behind macro read data are 631 in both grades (128 for ``u_decision_hist``, 80 for
  each coefficient bank, 66 for ``u_trellis_surv``, 61 for ``u_path_metric`` and 40 for
  ``u_sample_hist``), and no clock gate has a read bit in its enable cone.
* The pattern simulation with the chain test and 24 patterns compared 160,676 bits and masked 7,349
  at 1.125 GHz, and 160,099 and 7,926 at 1.25 GHz, with no miss. All masked bits lie on ``core_clk``
  chains. The faulty cases failed as
  they must: two swapped cells (30 bits), a flipped inversion (32 bits), ``scan_en`` held at 1 in
  capture (every chain), and the procedure check with ``test_mode`` at 0.
* The capture and at-speed SDCs read back with no unmatched name and no unconstrained endpoint.

On the placed 1.25 GHz netlist, ``make ci-patterns`` with 6 patterns compared 45,040 bits, masked
1,951 and failed each faulty case, in about a minute.

Not run
-------

No pattern generator or fault simulator is on this machine, so no fault coverage was measured, and
the STIL file was read only by the project's own reader. The pattern simulation is zero-delay, so
it checks the logic of load, capture and unload and not their timing, which the capture mode
covers. The functional outputs are not strobed in the simulation, only ``scan_out``.
