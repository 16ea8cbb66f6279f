Release 2.1 from a fresh clone: SIGNOFF PASS
============================================

Release 2.1 is commit d14f763. A fresh clone of it with an empty ``build/`` ran ``make signoff`` in 47 min 18 s
(8 threads), beside a DRC draw and, for its first minutes, other jobs: every stage from synthesis to the metal
stage, the whole sign-off under the release bars, the project checks and the views. It ended::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    views: 8 files in build/views

The record check compared the run's figures with ``runs/signoff.csv`` (signoff-15's, which signoff-16 wrote
again unchanged) and passed, 16 of 16. The metal stage's DEF and GDS are byte-identical to those that
signoff-16 read (SHA-256 905df339... and 2b7a90df..., runs/signoff-16.rst). signoff/pending lists three project
checks that fail, and the release bars accepted them, since sign-off judges only its own checks.

================= ===========================================================================================
Item              Result
================= ===========================================================================================
sign-off          SIGNOFF PASS under the release bars, 29 checks passed, record among them
setup, hold       +19.6 ps at SS, +5.9 ps at FF, as release 2.0
bench             16 of 16; the twelve runs took 34.2 s beside the run's other checks and the DRC draw
mutants           default draw 29 of 30 and 18 of 20, survivors 23, 96 and 105 as in release 2.0
project checks    pins (836 of 836 equal to the plan), scan shift, four-state reset, register-file, clock,
                  hold-cell, spare-cell and power reports, FIFO bench and 40 mutant proofs passed;
                  check-lanes, check-lanes-all and prove-mutants-open failed as signoff/pending lists them
views             GDS, LEF, netlist, SPEF, func and shift SDC, Liberty SS and FF
================= ===========================================================================================

The views' mean clock arrivals, the origin of the port budgets, are 219.2 ps (dclk) and 158.9 ps (fclk) at SS
and 141.4 ps and 105.8 ps at FF, as in release-6. The GDS view is the metal stage's GDS. The other views were
not compared byte for byte with release-6's, whose files are not on this machine; they come from the same
layout, scripts and constraints. Their SHA-256 digests begin::

    2b7a90dfa4a03c81  ldpc_engine.gds
    9d78a14145798fdb  ldpc_engine.lef
    d1cb67ebc6963d2e  ldpc_engine.v
    5ad1cc9c65eff61a  ldpc_engine.spef
    8214ed6ad889d5c0  ldpc_engine_slow.lib
    b16cb0cdea534efd  ldpc_engine_fast.lib
    19e9b5473039c19c  ldpc_engine.func.sdc
    6c538a131d50a89a  ldpc_engine.shift.sdc

The failing project checks printed::

    FAIL: negative: 203 items reached by no case: c0 at 23 positions (6, 13, 22, 24, 27, 30, 33, 34 and 15 more); ...
    check-lanes-all failed, and signoff/pending lists it
    UNDECIDED edge-sign buffer of lane 82 written in bubbles: k-induction to depth 10, ...

DRC draw
--------

Beside the release run, ``signoff run signoff/ldpc_engine.toml --only drc --seed 20261223 -j 2`` ran the deck on
100 other windows of the same GDS and passed, 3 of 3 items, in 1,458 s. With the default draw and seeds
20261222 and 20261223, at most 300 of the 496 windows have been checked on this layout.
