Run 12: V0 marker removed at the router
=======================================

The layout was built again with the ECO's list of marker coordinates emptied, and ``signoff run
signoff/mammoth_dfe.toml --only drc -j 4`` reported the marker of run 10 again::

    FAIL  drc          3 of 4 items passed, 506 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (112.94, 23.89) in mammoth_dfe;
            stock blocks have none

Cause
-----

The marker sits on pin A1 of an ``AO21x1_ASAP7_75t_L`` placed at (112.860, 23.760) um. A1 has a
horizontal M1 stub, 18 nm high, with a V0 under its east end, and the stub lies midway between two
M2 tracks. With M1 as a routing layer, the router dropped a ``VIA12`` on each of the two tracks
(y = 23.877 and 23.913 um) and joined them with an M1 wire across the stub::

    NEW M1 ( 112941 23895 ) ( * 23913 )
    NEW M1 ( 112941 23877 ) ( * 23895 )
    NEW M1 ( 112941 23913 ) VIA12
    NEW M1 ( 112941 23877 ) VIA12

That M1 bar covers the V0 and reaches 20 nm beyond it on both sides, so M1 is no longer as wide as
the V0. The router's own check cannot see this because the technology LEF has no V0 layer.

The sign-off deck runs on 36 of the die's 160 windows. The same rule run over the whole die
(``make check-v0``) found a second marker of the same kind, on pin A2 of an ``AOI21x1_ASAP7_75t_L``,
in a window that the sample left out::

    V0.M1.AUX.3 at 3.858 32.266 um in AOI21x1_ASAP7_75t_L
    V0.M1.AUX.3 at 112.941 23.895 um in AO21x1_ASAP7_75t_L
    check_v0_width: 2 markers

Fix
---

Detailed routing now starts at M2 (``route_bottom_layer`` in ``flow/settings/route.tcl``), as the
platform's own flow does, so M1 holds only the cells' pins and the bottom of the vias. The router
laid no M1 wire and reported no violation, and the coordinate list and the ECO's loop over it are
removed. The floorplan and placement were unchanged, and the router and the ECO gave:

============================================ ==================== ====================
Figure                                       Before               After
============================================ ==================== ====================
V0.M1.AUX.3, sampled windows                 1                    0
V0.M1.AUX.3, whole die                       2                    0
Routed M1 wire segments                      6,481                0
Stock markers, sampled windows               15,656 in 16 rules   15,444 in 13 rules
Setup slack, SS                              47.5 ps              48.8 ps
Hold slack                                   8.9 ps               9.0 ps
Signal wire length                           194,980 um           195,290 um
Standard cells                               30,221               30,233
============================================ ==================== ====================

The stock rules that no longer appear are M1.S.4-5, M1.S.6 and V1.S.4. The sign-off checks that
read the new layout passed::

    PASS  drc          3 of 3 items passed, 650 s
    PASS  lvs          7 of 7 items passed, 86 s
    PASS  routing      6 of 6 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 495 s
    PASS  slack        36 of 36 items passed, 496 s

Not run
-------

The whole sign-off was not run on this layout, so gate-level simulation, equivalence, power, IR
drop, clocks and the record are still those of run 11, as are the scan shift simulation, the
four-state check and the clock report. Goals were asked for in the partial run but cannot be judged
there, because their figures come from the placement and bench checks.
