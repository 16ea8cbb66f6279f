Sign-off of the layout passes DRC and LVS
=========================================

Run route-8 repaired the scan-enable tree. ``signoff run signoff/ldpc_engine.toml --only
electrical,slack,drc,lvs`` on it, in a clean clone, passed all but one rule of the deck::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M6.W.2: 79 of 'Max. vertical width of M6 : 640nm' at (199.26, 137.16) in ldpc_engine,
              (199.45, 140.36) in ldpc_engine, (112.86, 93.96) in ldpc_engine and 76 more; stock blocks have none

The markers sat on the M8 supply straps (y = 137.16 um is the seventh of them), where ``flow/pdn.tcl`` joined
the 0.12 um M5 straps straight to the 1.6 um M8 straps. The via stack between them left an M6 pad as tall as
the M8 strap. The grid now has narrow M7 straps (0.544 um, at the M9 pitch of 21.6 um) under the M9 straps, and
the stack climbs M6 to M7 to M8, so no layer between two straps gets a pad of its own (run route-9).

==================================== =============== ===============
Figure                               route-8         route-9
==================================== =============== ===============
drc                                  1 rule failed   pass
lvs                                  pass            pass
electrical                           pass            pass
grid                                 not run         pass
sign-off setup (func SS)             +15.3 ps        +9.1 ps
sign-off hold (worst)                +7.5 ps         +6.9 ps
dclk setup, extracted (flow)         +9.2 ps         +4.9 ps
overflow over adjusted tracks        1,007           1,715
cells (no taps or fill)              95,339          96,065
==================================== =============== ===============

The M7 straps take about 5% of M7's tracks, which shows in the overflow of global routing and in 4 to 6 ps of
setup, while detailed routing still ends with no violation. The deck ran on 100 of the die's 496 windows, and
46,428 markers lie in 14 rules that stock blocks break too, which sign-off does not judge. Power, IR drop,
crossings and the structure checks were not run here.
