Release run of commit 1f9c2bd: SIGNOFF PASS under the release bars
===================================================================

The repository was cloned at commit 1f9c2bd into a fresh folder beside the locked copy of the limits, an
empty ``build/`` was linked to a new cache folder, and ``make signoff`` was run. That rebuilt synthesis and
every layout stage, the spare cells included, to the ECO stage's GDS, ran ``signoff run
signoff/ldpc_engine.toml -j 8 -D build=build --release``, the floorplan and scan check on the routed layout,
the project checks, and the views. It took 41 min 30 s on this machine, with two simulation jobs of up to
four processes each beside it, and exited 0.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    check_floorplan: 28 passed, 0 failed
    views: 8 files in build/views

The layout came out the same as spares-2's, byte for byte in its DEF and GDS, and every figure of the
sign-off report equals signoff-10's but the simulator's run time. The record check compared the run with
``runs/signoff.csv`` (signoff-10) and found all 16 recorded figures within its 2% tolerance. The lock check
passed here, since the clone stood beside the locked copy.

================================ ===========================================================
Step                             Result
================================ ===========================================================
flow, ECO stage                  setup +19.8 ps, hold +7.0 ps, nothing to repair, 83,744 cells
sign-off, release bars           SIGNOFF PASS, 29 checks passed, record 16 of 16
setup, hold                      +34.4 ps at SS, +6.9 ps at FF
power, IR drop                   257.3 mW at TT, VDD 1.63%, VSS 1.68% (estimates)
goals                            die 45,886 um2 (at most 45,900), iteration 304 cycles
mutants                          default draw 29 of 30 and 18 of 20
floorplan and scan check         28 of 28, 152 spare flops outside the chains
project checks                   scan shift (16 chains intact), four-state reset on RTL and
                                 gates, register-file, clock, hold-cell and spare-cell
                                 reports, FIFO bench, column-mask mutant proof
spare cells                      76 groups, 1,064 cells of 136.3 um2, farthest flop 22.5 um
hold cells                       7,268 (route-12: 7,901)
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

DRC ran on 100 of the die's 496 windows with the default seed, as in signoff-10, and counted the same 76,517
markers of the rules that are not judged.

DRC on other windows
--------------------

``signoff run signoff/ldpc_engine.toml --only drc --seed 20261223 -j 4`` drew 100 other windows of the same
GDS from the main build and took 19 min 19 s::

    PASS  drc          3 of 3 items passed, 1157 s
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 77687 markers lie in 16 rules that stock blocks break too, and are not judged

It found no violation of a judged rule. The GDS and database agree (gds/wires and gds/cells pass), so the
spare groups' cells and tie cells are in the drawn windows' GDS as the database places them. Together with the
default seed's windows, at most 200 of the 496 windows have been checked on this layout; the rest are not.
