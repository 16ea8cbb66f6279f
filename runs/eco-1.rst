ECO stage on a missed hold target
=================================

``flow/eco.tcl`` times the filled layout on extracted wires in both modes and repairs it on the routed database
only where setup, hold, slew or capacitance miss. On the layout of run route-10 it finds nothing to repair
(setup +11.0 ps, hold +6.2 ps, no limit missed) and writes the outputs unchanged.

To see the stage repair a real miss, it was run on route-10's final database with a copy of both SDC files whose
hold uncertainty was 20 ps instead of 8, in a folder of its own, on 4 threads. Everything else was the
committed flow of commit 2d72f26::

    ECO found setup 11.0 ps, hold -5.8 ps, 0 slew and capacitance violations
    [INFO RSZ-0046] Found 8889 endpoints with hold violations.
    [INFO RCX-0911] Round 1 kept: setup slack 8.654, total 0.000, hold slack 1.229, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 8.661, total 0.000, hold slack 4.744, pins at or over limits 0.
    [INFO RCX-0911] Round 3 kept: setup slack 8.882, total 0.000, hold slack 5.025, pins at or over limits 0.
    [INFO DRT-9905] check_wiring: 0 faults.
    ECO repaired: setup 11.0 to 8.9 ps, hold -5.8 to 5.0 ps, 0 to 0 slew and capacitance violations

=============================== ============== ==============
Figure                          before         after
=============================== ============== ==============
dclk setup, extracted           +11.0 ps       +8.9 ps
worst hold, all modes           -5.8 ps        +5.0 ps
hold buffers added                             8,430
cells                           93,657         102,087
cell area                       14,056.5 um2   14,731.5 um2
router violations               0              0
=============================== ============== ==============

The three rounds rerouted about 19,000 nets whose pins had changed, and each detailed route ended with no
violation. The stage took about five minutes and 5.5 GB. The repaired layout was not taken through sign-off,
since the tighter uncertainty was only a test of the stage.
