Sign-off timing of route-4: shift hold at the scan inputs
=========================================================

``signoff run signoff/ldpc_engine.toml --only slack`` on the final DEF of run route-4 took 11 minutes 42
seconds, most of it in extraction. Functional mode passed at all three corners, and shift mode failed hold
only::

    fail hold/shift/SS: -0.045533 ns (at least 0), scan_in[3] to u_decoder.u_fifo.waiting_q[145]$_DFF_P_/SI;
      27 of 41014 endpoints miss, by 0.6204 ns in all

=========== ============ =========== =========== ===========
Mode        Check        SS          TT          FF
=========== ============ =========== =========== ===========
func        setup        +29.5 ps    +135.6 ps   +177.1 ps
func        hold         +13.1 ps    +6.8 ps     +2.6 ps
shift       setup        +1,533 ps   +1,649 ps   +1,716 ps
shift       hold         -45.5 ps    -34.3 ps    -28.4 ps
=========== ============ =========== =========== ===========

The worst functional setup path runs inside the ranking unit, from ``u_ranking.branch_q[72]`` to
``u_ranking.column_pick_q[6]``, and the worst functional hold at FF (2.6 ps) from the port ``llr_data[250]`` to
the load unit's beat register. The flow's own figure for functional setup was +19.3 ps, so sign-off reads it
10 ps better.

Diagnosis
---------

The 27 misses are the 16 scan inputs into the first flop of each chain, some of the first flops' neighbours,
and ``frst_n`` into the fclk reset synchronizer. The flow repaired hold in functional mode alone. There the scan
inputs are held at 0 by case analysis and the reset pins' hold is cut, so none of these paths was ever timed
for hold, while shift mode gives every input a minimum delay of 0 against a clock that arrives some 290 ps late
at the flops.

Fix
---

From the clock tree on, the stages read the shift constraints as a second mode with scenes at both corners
(``read_constraints`` in ``flow/settings.tcl``), so hold repair, routing repair and the stage reports cover both
modes. The timing line of each stage now also gives the worst setup and hold over all modes.
