Release run of commit 6651e78: SIGNOFF PASS under the release bars
===================================================================

The repository was cloned at commit 6651e78 into a fresh folder beside the locked copy of the limits, an empty
``build/`` was linked to a new cache folder, and ``make signoff`` was run. That rebuilt synthesis and every
layout stage to the metal stage's GDS, ran ``signoff run signoff/ldpc_engine.toml -j 8 -D build=build
--release``, the floorplan and scan check on the routed layout, the project checks (the pin check and the lane
count among them) and the views. It took 68 min 11 s on this machine, with the DRC draw below beside it for its first
half, and exited 0::

    PASS  frozen       9 of 9 items passed, 725 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_floorplan: 28 passed, 0 failed
    PASS pins: 836 pins of build/metal/ldpc_engine.def against 836 of the plan, 0 differ, 0 missing, 0 not planned
    LANES every checked class reached at every lane, slot and position
    views: 8 files in build/views

The ECO stage's DEF came out byte for byte that of recover-10, the base of the change, and the metal stage's
DEF and GDS byte for byte those that signoff-13 signed off. The record check compared the figures with
``runs/signoff.csv`` (signoff-13). The lock check passed.

================================ ===========================================================
Step                             Result
================================ ===========================================================
flow, ECO and metal stages       setup +38.9 ps, hold +5.1 ps, 38 pins moved, 23 hold pads
                                 from 31 spare cells, 69 nets routed again, 0 violations
sign-off, release bars           SIGNOFF PASS, 30 checks passed, frozen 9 of 9, record 16 of 16
setup, hold                      +46.3 ps at SS, +3.2 ps at FF
power, IR drop                   238.4 mW at TT, VDD 1.45%, VSS 1.60% (estimates)
goals                            die 45,886 um2 (at most 45,900), iteration 304 cycles
bench                            16 of 16; the twelve runs took 46 s beside the DRC draw
mutants                          default draw 29 of 30 and 18 of 20
floorplan and scan check         28 of 28
project checks                   pins against the plan, scan shift (16 chains intact),
                                 four-state reset on RTL and gates, register-file, clock,
                                 hold-cell, spare-cell and power reports, FIFO bench, lane
                                 count, eight mutant proofs
spare cells                      79 groups, 31 spares in use, farthest flop 22.1 um
hold cells                       3,508
power report                     181.6 mW from Liberty, 0.0 mW of macro clock edges while
                                 the enable is low
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

The views' mean clock arrivals, the origin of the port budgets, are 296.9 ps (dclk) and 206.4 ps (fclk) at SS
and 177.5 ps and 130.7 ps at FF, 0.3 to 0.6 ps above release-3's. The views' netlist is the metal stage's, byte
for byte, and their GDS a copy of it. The bench's note of 46 s for the twelve runs was taken with the DRC draw
on four cores beside it; in signoff-13 they took 37.4 s beside two mutant draws. They were not timed on an
otherwise idle machine.

Pins
----

``make check-pins`` compared the 836 pins of the metal stage's DEF, with their layers, shapes and places, with
the pin plan and found none that differs, and ``python3 scripts/compare_pins.py`` on spares-2's ECO DEF and the
release's metal DEF finds 0 moved::

    PASS pins: 836 pins of build/metal/ldpc_engine.def against 836 of the plan, 0 differ, 0 missing, 0 not planned
    PINS 836 and 836 pins, 0 in one file only, 0 moved or on another layer

DRC on other windows
--------------------

``signoff run signoff/ldpc_engine.toml --only drc --seed 20261233 -j 4`` drew 100 other windows of the same GDS
from the main build (byte for byte the release's) and took 30 minutes beside the release run::

    PASS  drc          3 of 3 items passed, 1800 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 80230 markers lie in 15 rules that stock blocks break too, and are not judged

It found no violation of a judged rule, and the GDS and database agree.
