Release run of commit 0bfe579: SIGNOFF PASS under the release bars
===================================================================

The repository was cloned at commit 0bfe579 into a fresh folder, an empty ``build/`` was linked to a new
cache folder, and ``make signoff`` was run. That rebuilt synthesis and every layout stage to the ECO stage's GDS, ran
``signoff run signoff/ldpc_engine.toml -j 8 -D build=build --release``, the floorplan and scan check on the
routed layout, the project checks, and the views. It took 56 minutes on this machine and exited 0.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    check_floorplan: 28 passed, 0 failed
    views: 8 files in build/views

The layout came out the same as route-12's, byte for byte in its netlist and DEF, and every figure of the
sign-off report equals signoff-9's but the simulator's run time. The record check compared the run with
``runs/signoff.csv`` (signoff-9) and found all 16 recorded figures within its 2% tolerance.

================================ ===========================================================
Step                             Result
================================ ===========================================================
flow, ECO stage                  setup +28.9 ps, hold +6.8 ps, nothing to repair, 83,498 cells
sign-off, release bars           SIGNOFF PASS, 28 checks passed, record 16 of 16
setup, hold                      +35.0 ps at SS, +6.7 ps at FF
power, IR drop                   257.3 mW at TT, VDD 1.63%, VSS 1.68% (estimates)
goals                            die 45,886 um2 (at most 45,900), iteration 304 cycles
floorplan and scan check         28 of 28
project checks                   scan shift (16 chains intact), four-state reset on RTL and
                                 gates, register-file, clock and hold-cell reports, FIFO bench
views                            GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================================ ===========================================================

The lock check was not applicable there, because the clone had no locked copy beside it. A second clone of
0bfe579, placed where the locked copy lies beside it, passed ``signoff run signoff/ldpc_engine.toml --only
lock`` (2 of 2), as signoff-9 had.

DRC ran on 100 of the die's 496 windows with the default seed, as in signoff-9, and counted the same 77,022
markers of the rules that are not judged.
