Mutant draws of release 2.1
===========================

Release 2.1 keeps release 2.0's RTL and layout and adds to the bench. The bench of commit d7b4cf1 reaches the
stored edge sign, Q saturation in both signs and the all-15 second minimum in every lane from the sign-off
runs alone, holds c0 and c1 at -31 at lane position 3, c1 at position 95 and c2 at 84, pins some slot at +31
where it matters at every lane position and at -31 at 79 of them, and meets the fclk half of the crossing
reset with a reset seen at two edges (*Testbench*, sections Runs and Lanes reached). Each draw ran as
``signoff run signoff/ldpc_engine.toml --only mutants --seed N -j J --out DIR`` from a clone of the commit named,
beside other work on the machine, and is recorded as it came out.

Draws
-----

The three draws on release 2.0's bench (commit 88672d1) give the starting point on release 2.0's RTL. The
fresh seeds 20270110 to 20270112 had not been drawn before.

============ ========== ========= ============= ============== ========== ======================================
Run          Seed       Bench     All modules   Control logic  Time       Survivors
============ ========== ========= ============= ============== ========== ======================================
mutants-15   20270102   88672d1   26 of 30      17 of 20       858 s      4, 5, 9, 12 and 93, 106, 107 (-j 4)
mutants-16   20261230   88672d1   25 of 30      19 of 20       997 s      4, 11, 19, 20, 29 and 102 (-j 3)
mutants-17   20261231   88672d1   26 of 30      20 of 20       961 s      0, 15, 23, 28 (-j 3)
mutants-18   20270110   d7b4cf1   28 of 30      16 of 20       1,442 s    13, 22 and 90, 93, 94, 106 (-j 3)
mutants-19   20270111   d7b4cf1   29 of 30      18 of 20       1,208 s    13 and 90, 107 (-j 3)
mutants-20   20270112   d7b4cf1   28 of 30      16 of 20       1,379 s    5, 10 and 91, 96, 100, 110 (-j 3)
mutants-21   20261230   d7b4cf1   25 of 30      20 of 20       1,530 s    4, 11, 19, 20, 29 (-j 2)
mutants-22   20261231   d7b4cf1   27 of 30      20 of 20       1,502 s    15, 23, 28 (-j 2)
mutants-23   20270102   d7b4cf1   27 of 30      17 of 20       1,705 s    4, 9, 12 and 93, 106, 107 (-j 2)
mutants-24   20270112   88e4dcc   29 of 30      16 of 20       913 s      10 and 91, 96, 100, 110 (-j 4)
============ ========== ========= ============= ============== ========== ======================================

What the new bench changed in the redraws:

* Seed 20261230: control mutant 102 (``crossing_reset.sv`` line 40, the fclk half's request, review row
  M11.101) fails reset_f. The five survivors among all modules are unchanged. Mutants 11 and 20 are now
  proved equivalent by ``make prove-mutants``, mutant 4 was proved before, and 19 and 29 (a macro's write
  enable held at 1) are proved at the macro under a read order that is still undecided.
* Seed 20261231: mutant 0 (c1's compare with lane 95, review row M13.0) fails pins. Mutants 15, 23 and 28
  are proved equivalent, 23 in func mode and 28 for resets of two edges or more.
* Seed 20270102: mutant 5 (``forced_negative[3]`` after c0 and c1, review row M14.6) fails pins. Mutants 9
  and 12 and control mutant 107 are proved equivalent, 93 (review row M14.92) is equivalent by argument only, 106 is covered by the proof of the
  crossing hold for resets of two edges or more, and mutant 4 (the unload gearbox's ready, M14.5) only delays
  decoded beats.

The sign-off check counts a survivor that a project proof shows equivalent as a survivor, so draws that meet
such mutants stay below the aim of 28 of 30 however the bench grows. Seed 20261230 stays below the bar of
26 of 30 with five survivors, none of which the bench can reach: four change no output under the macro model
or at all, and the fifth is proved.

Survivors of the fresh draws
----------------------------

The draw with seed 20270110 first ended in an error, a compile of the bench killed for memory while other
jobs ran, and was run again with the same seed; the table gives the second run. The fresh draws' 15
survivors have rows D110.N, D111.N and D112.N in *Athyrium-LDPC engine design review*, section Survivors of
release 2.1's draws. Counted by their answer:

======================================== ================================================================
Answer                                   Survivors
======================================== ================================================================
killed by a new test                     112.5 (a first tree stage that ORs a leaf pair, limits case 60)
proved equivalent                        110.22, 110.90, 110.94, 110.106, 111.13, 111.107, 112.10, 112.100,
                                         112.110
proved under an interface rule or a      111.90 (resets of four edges or more), 112.96 (no failed
proved condition                         scoreboard lookup)
latency only                             110.13 (config_pending falls sooner behind a copy in flight)
open, equivalent by argument             110.93 (extra state prefetches in iteration 1), 112.91 (the
                                         iteration count written before the end of a run)
======================================== ================================================================

Mutant 5 of seed 20270112 is the only survivor that the bench could reach. Limits case 60 was added for it
(commit 88e4dcc), and a scratch copy of the RTL with that mutant fails the limits run on that case and passes
the other eleven. The redraw of seed 20270112 on the bench of commit 88e4dcc (mutants-24, ``-j 4``, 913 s)
catches mutant 5 in limits and passes with 29 of 30 and 16 of 20; its other survivors are those of mutants-20.

The redraws add one survivor with no earlier row: control mutant 106 of seed 20270102 (D102.106), the dclk
half's crossing_hold cleared in reset instead of set. It is not the mutant that the proof of review row M13.28
covers, and a bounded search shows crossing_rst low for one cycle after a reset ends. Its effect at the ports
was not assessed, and the row is open.

Review rows by answer
---------------------

The survivor rows of *Athyrium-LDPC engine design review* (rows M and D with a draw number), counted by their
status cell at commit 88672d1 and after this release's work:

================================================ ============ ============
Answer                                           Before       After
================================================ ============ ============
killed by a sign-off run                         19           27
killed by the lanes run only (a project check)   5            0
proved equivalent by ``make prove-mutants``      9            37
equivalent by argument, no proof                 22           4
undecided proof (``make prove-mutants-open``)    0            4
latency only or accepted survivor                6            6
open for another reason                          2            2
rows                                             63           80
================================================ ============ ============

Proved includes proofs under an interface rule (a reset of two edges or more, scan_en at 0, no failed
scoreboard lookup, which is itself proved) and proofs that compare a payload only where the interface makes it
valid. The four left by argument are M14.92 and M4.10, whose proofs were not attempted to the end, and D110.93
and D112.91. The four undecided proofs are M105 (k-induction to depth 10) and the read order behind M27, M11.19
and M11.29 (abc pdr for 1,500 s by hand, 120 s in the check). Open for another reason are M24, the default draw's survivor,
which only returns cmd_ready sooner, and M14.6 before (now killed) and D102.106 after.

The 1.4 GHz grade
-----------------

Release 1.3 (commit 6651e78) is the 1.4 GHz grade's hand-off, and its RTL differs from release 2.0's in the
ranking tree, the sequencer's port handshakes and the command port's close in an fclk reset. Its tree at
6651e78 with ``tb/`` and ``tests/cases/`` of commit d7b4cf1 passed ``signoff run signoff/ldpc_engine.toml
--only design,bench`` at release 1.3's period of 0.714 ns (run grade-1)::

    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 69 s

All twelve runs passed, so the new cases find nothing in release 1.3's RTL. The runs simulated for 26.8 s
together beside other work. No mutant draw was made on release 1.3's RTL with the new bench.
