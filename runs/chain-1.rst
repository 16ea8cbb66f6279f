Scan chain steps by the clock tree (runs chain-1 to chain-5)
===========================================================

Release 2.0's first layout (speed-7) carried 296 hold cells on scan inputs and 285 on flop D pins. The
clock tree stage had already reordered each chain leaf by leaf, so that 18,387 of 19,407 successive flop pairs
share a leaf buffer, and the 296 cells sat on the steps from one leaf to the next. These runs looked for the
cause of those steps' hold misses and took it away where they could. Each started from speed-7's resized
database and ran the clock tree, route, final, ECO and metal stages on 8 threads. The hold classes are those of
``make report-hold`` in func mode, and the sign-off figures those of ``signoff run --only slack``.

A scan step's cause
-------------------

On chain-1's metal database, the 241 scan inputs that kept a hold cell after a flop all step between two
leaves, and at FF with placement wires the capture flop clocks within -5.2 to +11.9 ps of the launch flop, most
within 5 ps. The report gives them a median capture less launch of 21.5 ps. The difference is the 5% derate on
the branches of the tree that the two flops do not share, which grows with the height of their common net. A
step between two leaves that meet near the root pays it on almost the whole insertion delay, and the nominal
skew is not the cause.

Runs
----

=========== ============== ============ ========== ========== ======== ========= =========== =====================
run         flow setup     sign-off     sign-off   hold       on scan  on flop D overflow    change
            (ECO, ps)      setup SS     hold FF    cells      inputs   pins      (router)
=========== ============== ============ ========== ========== ======== ========= =========== =====================
speed-7     +15.0          +17.0        +6.5       3,208      296      285       452         release 2.0's first
                                                                                             layout
chain-1     +6.8           not run      not run    3,134      246      280       368         next leaf the nearest
                                                                                             that clocks at most
                                                                                             4 ps later
chain-2     -6.3           not run      not run    3,301      326      307       508         tree skew limit 20 ps
                                                                                             in place of 30
chain-3     +9.8           +23.2        +6.2       3,119      106      384       391         next leaf the one that
                                                                                             meets the current leaf
                                                                                             fewest levels up
chain-4     +17.5          +19.9        +5.6       3,148      96       441       344         chain-3 without its
                                                                                             timing session
chain-5     +17.5          +19.6        +5.9       3,164      96       441       344         chain-4, macro clock
                                                                                             pins 3 ps tighter in
                                                                                             the ECO stage
=========== ============== ============ ========== ========== ======== ========= =========== =====================

chain-1 chose the next leaf by arrival: among the leaves within 8 um of the nearest, the nearest that clocks no
more than 4 ps after the current one. Late steps by that measure fell from 535 to 33, but the scan input cells
only from 296 to 246, which is what pointed to the derates.

chain-2 tightened the tree builder's skew limit from 30 to 20 ps, against the flop D cells, whose capture clock
comes a median 24 ps after launch. The builder spends the skew that the limit allows on setup, and the flow
ended 6.3 ps short of setup with more hold cells in every class, so the limit stays at 30 ps.

chain-3 chose, among the leaves within 10 um of the nearest, the one whose common tree net with the current leaf
lies fewest levels up, nearest first among equals. Steps between leaves that meet above their parents fell from
6,093 to 331, and the scan input cells to 106. chain-3 read the constraints and estimated the wires before the
reorder, for a count by arrival that the order does not use. chain-4 is the committed script without that
session, and its later repairs came out differently (96 scan input cells, setup +17.5 ps in the flow).

Sign-off read chain-4's hold at FF at +5.6 ps on an APP macro's write data, 3.4 ps below the flow's figure with
the macro clock pins held 2 ps tighter. chain-5 holds them 3 ps tighter in the ECO stage, which added 16 cells,
and sign-off reads +5.9 ps, on a scan step from u_decoder.u_fifo.even_q[29] to odd_q[4].

What is left
------------

The flop D cells rose from 285 to 441 between speed-7 and chain-4 with no change to functional paths, and
ranged from 280 to 441 over these runs. In chain-5, 439 of the 441 cover ends that meet hold at 0 ps without
them and 250 ends that meet 5 ps, so they pay for the flow's margin of 7 ps over sign-off's target of 5 ps on
paths whose capture comes a median 24.8 ps late, derates included. The skew limit was the one tree change tried
against them, and it cost setup. The 96 scan input cells that remain were not traced to their steps. The 331 steps
between leaves that meet above their parents, which found no nearer relative within reach, are the likely
place, but that was not checked.
