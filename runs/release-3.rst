Release run of commit 0b8908a: SIGNOFF PASS under the release bars
===================================================================

The repository was cloned at commit 0b8908a into a fresh folder beside the locked copy of the limits and the
bench, an empty ``build/`` was linked to a new cache folder, and ``make signoff`` was run. That rebuilt
synthesis and every layout stage to the ECO stage's GDS, ran ``signoff run signoff/ldpc_engine.toml -j 8 -D
build=build --release``, the floorplan and scan check on the routed layout, the project checks (the power report
among them) and the views. It took 56 min 44 s on this machine, with the DRC draw below beside it for its first
half, and exited 0::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: 28 passed, 0 failed
    views: 8 files in build/views

The ECO stage's DEF and GDS came out byte for byte those of recover-10, which signoff-12 signed off, and the
sign-off figures equal signoff-12's. The record check compared them with ``runs/signoff.csv`` (signoff-12) and
found all 16 within its tolerance. The lock check passed, with the bench locked at commit 91e1094.

================================ ===========================================================
Step                             Result
================================ ===========================================================
flow, ECO stage                  setup +38.9 ps, hold +5.1 ps, nothing to repair, 80,389 cells
sign-off, release bars           SIGNOFF PASS, 29 checks passed, record 16 of 16
setup, hold                      +46.3 ps at SS, +3.0 ps at FF
power, IR drop                   238.4 mW at TT, VDD 1.45%, VSS 1.60% (estimates)
goals                            die 45,886 um2 (at most 45,900), iteration 304 cycles
mutants                          default draw 29 of 30 and 18 of 20
floorplan and scan check         28 of 28
project checks                   scan shift (16 chains intact), four-state reset on RTL and
                                 gates, register-file, clock, hold-cell, spare-cell and power
                                 reports, FIFO bench, six mutant proofs
spare cells                      79 groups, 1,106 cells of 141.7 um2, farthest flop 22.1 um
hold cells                       3,508 (spares-2: 7,268)
power report                     181.6 mW from Liberty, 0.0 mW of macro clock edges while
                                 the enable is low
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

The views' mean clock arrivals, the origin of the port budgets, are 296.6 ps (dclk) and 205.8 ps (fclk) at SS
and 177.2 ps and 130.1 ps at FF.

Pins
----

``python3 scripts/compare_pins.py`` on spares-2's and release 1.2's ECO DEF finds the 836 pins on the same
layers, and 798 of them, the north and west signal pins and the two supply pins, in the same place. The 38
south pins (dclk, fclk, drst_n, frst_n, scan_en, test_mode and the 32 scan pins) stand 49.68 um further east::

    PINS 836 and 836 pins, 0 in one file only, 38 moved or on another layer
    PINS dclk M5 (162300, 42) -> M5 (211980, 42)

The floorplan places them over and beside the middle state macro, which moved to the fourth gap of the APP row
(runs/congestion-2.rst). Release 1.2 was to keep release 1.1's pins, so this is open (review row P10).

DRC on other windows
--------------------

``signoff run signoff/ldpc_engine.toml --only drc --seed 20261228 -j 3`` drew 100 other windows of the same
GDS from the main build and took 31 min 48 s beside the release run::

    PASS  drc          3 of 3 items passed, 1904 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 78316 markers lie in 15 rules that stock blocks break too, and are not judged

It found no violation of a judged rule, and the GDS and database agree. Together with the default seed's
windows, at most 200 of the 496 windows have been checked on this layout.
