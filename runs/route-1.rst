First routing: violations at three register files
=================================================

The first detailed route of the full design, on the floorplan of run place-2 with the clock tree and hold
repair of ``flow/cts.tcl``, ended after five rounds with 1,067 violations, all on M4 to M5 and their cuts::

    Violations left: 455 Metal Spacing on M4, 155 Short on M4, 154 Lef58EolKeepOut on M4,
    112 Lef58SpacingEndOfLine on M4, 61 Corner Spacing on M4, 33 Cut Spacing on V4, 28 Lef58EolKeepOut on M5,
    24 Cut Spacing on V5.
    [WARNING DRT-9910] 1067 violations are left after 5 rounds; this layout does not close.

Global routing had left 425 tracks of overflow on 384 gcell edges, above the capacity less the 25% kept back
but within the tracks that exist, so congestion was not the cause.

Diagnosis
---------

Counted within 3 um of each macro's pin edge, the violations sat at three register files only: A4 (357), F1
(342) and A8 (335). The other nine had 11 or fewer, and the FIFO and state macros none. The register file's
signal pins are 24 nm squares on M4 at the macro's edge, and its supply pins run on M4 from 48 nm inside the
edge. At the three macros the router reached the pins through vias from M5, whose M4 patches ran past the pin
and broke the end-of-line rules against the supply pins::

    Lef58EolKeepOut  net:_020771_ net:VDD  (132.294, 104.976) - (132.313, 104.976) on M4

At the good macros the same pins were reached by a plain M4 wire on the pin's track. The two cases differ only
in the macro's x position against the M3 and M5 tracks, since all twelve macros share one y.

Fix
---

``flow/floorplan.tcl`` now puts every macro on a 0.432 um grid, the common pitch of the sites (54 nm) and the M3
(36 nm) and M5 (48 nm) tracks, at the phase of the clean macros (x = 0.270 um on that grid). Run route-2 routed
with no violation:

============================== ============== ==============
Figure                         route-1        route-2
============================== ============== ==============
router violations              1,067          0
check_wiring faults            not counted    0
violations by round            not recorded   381, 181, 4, 2, 0
overflow over adjusted tracks  425 on 384     1,307 on 1,228
dclk setup, global routes      +11.2 ps       +7.9 ps
dclk hold, global routes       +4.8 ps        +5.0 ps
============================== ============== ==============

Route-2 was synthesized from a later state of the decoder's RTL (75,977 cells after placement against 82,640),
so its die is 304.56 by 152.28 um and the overflow figures of the two runs do not compare directly. Once
extracted, route-2's hold missed by 6.0 ps, which ``repair_routed_timing`` in ``flow/route.tcl`` now repairs on
extracted wires (route-3: setup +10.0 ps, hold +5.4 ps).
