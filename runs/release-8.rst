Release 2.2's release run (release-8)
=====================================

``make signoff`` ran in a fresh clone of commit ded372d with an empty ``build/`` and an empty HOME. It rebuilt
every stage, the base layout from the base RTL and the metal stage's change from spare cells, ran the whole
sign-off under the release bars, the floorplan check of the routed layout, the project checks and the views, in
94 min 18 s. Sign-off ended::

    SIGNOFF PASS ldpc_engine: 30 passed; not applicable: lock, antenna, rebuilt, levels

The lock check has nothing to compare in a clone outside the project's folder. The record check passed against
signoff-17's figures. The metal stage's DEF and GDS are byte-identical to those that signoff-17 read (SHA-256
68c07216... and d62b5302...). ``make prove-crossing`` passed among the project checks (configuration 115 s,
snapshot 274 s, control failing as it must), the mutant proofs passed, check-lanes, check-lanes-all and
prove-mutants-open failed as signoff/pending lists them, and ``make views`` wrote its 8 files. No DRC draw with
another seed was run for this release, and CI on this commit had not run when this record was written.
