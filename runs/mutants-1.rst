Mutant draws on the twelve-run bench
====================================

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, and a seed gives another
draw. On release 1.0's bench (nine runs) the default draw caught 29 of 30 and 18 of 20, and a draw with seed
20261221 caught 25 of 30, below the bar of 26, and 17 of 20. Its survivors pointed at behavior that the bench
did not drive or check. Three runs were added from the specification and the interface (commit ff09135):
limits (failed decodes at the iteration limit with flips that return within iteration N - 1, codewords that
converge in their last iteration, stored edge signs in lanes 1 and 23), pins (rescues with each pin polarity
and negative saturation in lane 26) and test_mode (snapshot reads around each reset, resets in test mode).
*Testbench*, section Runs, describes them, and *Athyrium-LDPC engine design review*, findings after release
1.0, gives each survivor's row.

The release 1.0 row is that bench's draw. Each other draw below ran as ``signoff run signoff/ldpc_engine.toml --only mutants [--seed N] -j 4 --out DIR``
(mutants-4 and mutants-5 with ``-j 5``, beside each other and a gate-level simulation check, and mutants-6
with ``-j 8`` alone), on the bench of commit ff09135 unless the table names another, the RTL unchanged. Seed 20261222 was not run while the three
new runs were written, and its result stands as it came out. Seed 20261224 was not run while the bench of
commit ba4dd94 was written, nor seed 20261225 while that of commit 2680da1 was.

============ ============= =============== ================== ========== ========================================
Run          Seed          All modules     Control logic      Time       Survivors
============ ============= =============== ================== ========== ========================================
release 1.0  20261221      25 of 30        17 of 20           20 min     2, 3, 6, 27, 28 and 91, 94, 99 (nine runs)
signoff-10   default       29 of 30        18 of 20           in run     24, and 96, 105 (control)
mutants-2    20261221      29 of 30        20 of 20           20 min     27
mutants-3    20261222      23 of 30        16 of 20           22 min     0, 1, 11, 12, 13, 14, 18 and 92, 99, 100, 102
mutants-4    20261222      28 of 30        16 of 20           18 min     11, 14 and 92, 99, 100, 102 (bench of ba4dd94)
mutants-5    20261224      25 of 30        18 of 20           17 min     2, 5, 8, 10, 25 and 100, 103 (bench of ba4dd94)
mutants-6    20261225      26 of 30        18 of 20           17 min     3, 5, 22, 31 and 96, 99 (bench of 2680da1)
signoff-12   default       29 of 30        18 of 20           in run     23, and 96, 105 (control; release 1.2 RTL)
mutants-7    20261229      28 of 30        17 of 20           16 min     5, 7 and 93, 98, 102 (release 1.2 RTL, bench of 91e1094)
mutants-8    20261226      29 of 30        15 of 20           23 min     20 and 90, 101, 102, 104, 107 (release 1.2 RTL, bench of 91e1094)
mutants-9    20261226      29 of 30        16 of 20           20 min     20 and 90, 101, 102, 104 (release 1.2 RTL, bench of 7c16f87)
mutants-10   20261229      29 of 30        18 of 20           17 min     5 and 98, 102 (release 1.2 RTL, bench of 7c16f87)
mutants-11   20261230      25 of 30        18 of 20           23 min     4, 11, 19, 20, 29 and 96, 101 (release 1.2 RTL, bench of d4b5929)
mutants-12   20261226      29 of 30        17 of 20           29 min     20 and 90, 102, 104 (release 1.2 RTL, bench of d4b5929; redraw)
mutants-13   20261231      25 of 30        20 of 20           26 min     0, 3, 15, 23, 28 (release 1.2 RTL, bench of 2aeffb0)
mutants-14   20270102      26 of 30        18 of 20           27 min     5, 6, 9, 12 and 92, 106 (release 1.2 RTL, bench of 2aeffb0)
============ ============= =============== ================== ========== ========================================

In mutants-2 every survivor of the release 1.0 draw but 27 failed a run: 2, 3 and 6 in pins, 28 and 99 in test_mode,
91 and 94 in limits. Mutant 27 (V2C FIFO macro 0's write enable stuck at 1) survives, and the review table
gives the argument that it changes no output under the macro model, which returns the old word in a write
cycle. The check proved mutant 16 equivalent and set aside mutant 18 (an address bit of a state macro
inverted at every access), each redrawn by its own rules.

Mutants-3 fails the check: 23 of 30 is below the bar of 26, while 16 of 20 in control logic meets its bar
of 14. The check proved mutant 9 equivalent. Its survivors, in the check's words:

* 0: ``ahb_registers.sv`` line 144, bit 0 of the constant in ``LOAD_ERROR_WORD: read_value = load_error_count``
* 1: ``ldpc_app_memory.sv`` line 90, ``pin_hit[1]`` stuck at 1 in ``pin_hit[p] & pin_place[p][j]``
* 11: ``ldpc_issue.sv`` line 316, ``c_meta.slot == LAST_SLOT`` stuck at 1 in ``decision_pending``
* 12: ``load_unit.sv`` line 69, ``beat_col[5]`` inverted in ``beat_col == COL_BITS'(c)``
* 13: ``ldpc_state_memory.sv`` line 68, bit 0 of a constant inverted in the packing index of ``data_q``
* 14: ``status_counters.sv`` line 60, ``rescued_count[15]`` stuck at 0
* 18: ``ldpc_flip_memory.sv`` line 103, ``clear_mask[30]`` stuck at 1
* 92 (control): ``ldpc_issue.sv`` line 57, ``start`` stuck at 1 as the condition of the ``max_iter_q`` load
* 99 (control): ``ldpc_sequencer.sv`` line 199, ``run_success`` stuck at 1 as the condition of ``sts_trial``
* 100 (control): ``ldpc_writeback.sv`` line 140, ``sequence_q.valid | new_q.valid | add_q.valid`` stuck at 0
* 102 (control): ``crossing_reset.sv`` line 34, ``rst_n`` stuck at 1 in the dclk crossing's ``pending``

The three new runs answer the classes that the second draw showed, but the bench as a whole still leaves
places unchecked where no vector drives a value or no read observes it: a register read decode whose two
words hold equal values, a pin slot's polarity at lane positions that no rescue uses, and others that the
design review's rows for these mutants list.

Second round
------------

The survivors of mutants-3 were answered on the bench of commit ba4dd94: a stream of 1,024 load errors that
repeats each of columns 0 to 99 and sends each of 100 to 127, a read of every register address after traffic
that makes the counters distinct, pairs of short dclk resets, stored edge signs in lane 21, a second
candidate at lane position 30 and two pins sharing a lane position. ``make prove-mutants`` proves mutants 11
and 92 equivalent and mutant 99 different only while sts_valid is low. The redraw of seed 20261222
(mutants-4) then caught 0, 1, 12, 13 and 18 (load_errors, pins and limits) and passes the bar with 28 of 30.
Its survivors are two proved equivalent (11, 92), one proved to differ only in a payload the interface leaves
open (99), one argued equivalent (100), a counter bit reached only after 32,768 rescues (14) and a reset
crossing that only returns cmd_ready sooner (102).

The fresh draw mutants-5 on the same bench fails the bar with 25 of 30. Its survivors, in the check's words:

* 2: ``ldpc_issue.sv`` line 214, ``stage[298]`` stuck at 1 in ``kill & stage[1].fresh``
* 5: ``ldpc_scoreboard.sv`` line 27, ``clear_valid && clear_column == c`` stuck at 1 in ``pending_q``
* 8: ``ldpc_flip_memory.sv`` line 103, ``clear_mask[85]`` inverted
* 10: ``ldpc_app_memory.sv`` line 92, bit 0 of ``forced_negative[j] ? -6'sd31 : 6'sd31`` inverted
* 25: ``reset_sync.sv`` line 27, ``test_mode`` stuck at 1 at the dclk reset bypass
* 100 (control): ``ldpc_lane.sv`` line 112, ``min_valid`` of lane 36 stuck at 1 in ``new_layer`` of lane 40
* 103 (control): ``ldpc_v2c_fifo.sv`` line 47, ``read_capture_q`` stuck at 1 in the current-word clock gate

The bench of commit ba4dd94 passed ``--only lock,design,bench,coverage -j 8`` (its twelve runs in 27.0 s,
lines 99.8% and branches 99.6%) and ``--only gatesim -j 5`` (24 of 24, both netlists from three random
starts and all ones) on the layout of release 1.1. It has not been through a whole sign-off run.

Two fresh draws on two benches gave 23 and 25 of 30, so the bench did not yet catch 26 of 30 in an
arbitrary draw.

Third round
-----------

The survivors of mutants-5 were read one by one (rows M4.N of the design review). One is a real gap of a
class: the flag clear after a ranking pick was tested at five lane positions. Limits cases 17 to 32
(commit 2680da1) now meet it at every lane position, and scratch copies of the RTL with clear-mask faults
at lanes 85, 7 and 50 fail the limits run on them and pass on the vectors of commit ba4dd94. The others
change no output: mutant 2 is proved equivalent by ``make prove-mutants``, mutants 5, 100 and 103 are
equivalent by argument, with a scratch simulation of the twelve runs in which each mutant's register never
differed from the design's where the design reads it, and mutant 10 (pins of +30 and -32) is equivalent by
argument, with a scratch copy of the reference model that agreed with the design's in every output and
internal state over 55,053 words. Mutant 25, a dclk reset released without its synchronizer, only moves
cmd_ready's rise, which the interface bounds from above only, and stays an accepted survivor.

The fresh draw mutants-6, with seed 20261225, was then run once on the bench of commit 2680da1, with 8 jobs
and nothing else on the machine. It passes the bar::

    PASS  mutants      2 of 2 items passed, 989 s

with 26 of 30 caught and two more proved equivalent by the check, and 18 of 20 in control logic. Its
survivors, in the check's words:

* 3: ``ldpc_sequencer.sv`` line 199, ``sts_result[1]`` stuck at 0 in ``if (run_success) begin`` (the hold input)
* 5: ``ldpc_state_memory.sv`` line 68, bit 8 of a constant inverted in ``8*(g*GROUP_LANES + x) + 4*int'(op_parity)``
* 22: ``ldpc_scoreboard.sv`` line 25, ``set_column == COL_BITS'(c)`` stuck at 0
* 31: ``ldpc_lane.sv`` line 50, ``difference[6]`` of lane 82 stuck at 1 in ``value > 7'sd31``
* 96 (control): ``ldpc_lane.sv`` line 112, ``min_valid`` stuck at 1 in ``new_layer`` of lane 37
* 99 (control): ``ldpc_lane.sv`` line 116, ``new_layer`` of lane 18 stuck at 0 for ``base_min2``

Mutant 3 is proved by ``make prove-mutants`` to differ only while sts_valid is low, and 22 and 96 are
equivalent by the arguments of mutants-5's 5 and 100. Mutants 5 and 31 are faults of one lane in the two
classes that the bench samples only in a few lanes (stored edge signs and Q saturation, *Testbench*,
section Limits), and 99 needs a check whose 25 edges in lane 18 are all saturated. Those three stay open.

Not run: the mutants on the gate-level netlists, which the check does not draw.

Release 1.2
-----------

The RTL of release 1.2 adds a clock gate on every macro clock pin in the three macro wrappers, and the bench is
locked at commit 91e1094. The default draw moved by one number at its first survivor (23, the former 24, in
``crossing_reset.sv``), and caught 29 of 30 and 18 of 20 in signoff-12 and again in release-3.

The draw mutants-7, with seed 20261229, was made once for this release, with ``signoff run
signoff/ldpc_engine.toml --only mutants --seed 20261229 -j 8`` and nothing else on the machine, and is recorded
as it came out. It passes the bar::

    PASS  mutants      2 of 2 items passed, 951 s

with 28 of 30 caught, and 17 of 20 in control logic with one more proved equivalent by the check. Its survivors,
in the check's words:

* 5: ``ldpc_app_memory.sv`` line 84, ``pin_position[18]`` stuck at 0 in ``pin_position[p] == LANE_BITS'(j)``
  (bit 4 of 7 of the compare)
* 7: ``reset_sync.sv`` line 27, ``test_mode`` stuck at 1 at pin B2 of the dclk reset synchronizer's bypass
* 93 (control): ``ahb_registers.sv`` line 111, ``!write & snapshot_word`` stuck at 1 in ``snapshot_wait``
* 98 (control): ``unload_gearbox.sv`` line 54, ``group_next[2:0] == 3'd7`` stuck at 1 in ``beat_ends_next``
* 102 (control): ``ldpc_sequencer.sv`` line 282, ``pin_valid[2]`` stuck at 0 in ``if (planned == '0)``

None of them lies in the wrappers that this release changed. They were not analysed in this release, since the
bench is locked; their rows M7.N in *Athyrium-LDPC engine design review* are open.

Release 1.3: draws with seeds 20261226 and 20261229
---------------------------------------------------

The draw mutants-8, with seed 20261226, was made once on the RTL of release 1.2 and the bench of commit
91e1094, with ``signoff run signoff/ldpc_engine.toml --only mutants --seed 20261226 -j 4`` beside other work
on the machine, and is recorded as it came out. It passes the bar::

    PASS  mutants      2 of 2 items passed, 1390 s

with 29 of 30 caught (one of them by a hang) and 15 of 20 in control logic. Its survivors, in the check's
words:

* 20: ``ldpc_scoreboard.sv`` line 27, ``clear_valid && clear_column == COL_BITS'(c)`` inverted, in the logic
  of ``pending_q``
* 90 (control): ``ldpc_issue.sv`` line 90, ``advance && a_valid`` stuck at 1 as the condition of
  ``end else if (advance && a_valid) begin``, in the logic of ``a_layer``
* 101 (control): ``ldpc_issue.sv`` line 77, ``a_iteration[5]`` stuck at 0
* 102 (control): ``ldpc_issue.sv`` line 237, ``stage[311]`` stuck at 1 in ``stage[0].valid & stage[0].decode``,
  in the logic of ``sign_read``
* 104 (control): ``unload_gearbox.sv`` line 63, ``beat_ends_next`` stuck at 1 in ``!beat_ends_next``, in the
  logic of ``unl_ready``
* 107 (control): ``status_counters.sv`` line 88, ``status_transfer`` inverted as the condition of
  ``end else if (status_transfer) begin``, in the logic of ``last_result``

Mutant 25 of this draw (the clock pin of a V2C FIFO macro's clock gate stuck at 0) was caught by the clean
run. The rows M6.N of *Athyrium-LDPC engine design review* give each survivor's answer, and rows M7.7, M7.93
and M7.102 those of mutants-7. Three checks were added to the bench, each seen failing on a scratch copy of
the RTL with its mutant and passing on the RTL: LAST_STATUS while a status is held back (ahb, mutant 107),
dclk resets released beside an fclk edge with SYNC_STATUS read at the next one (reset_d, M7.7 and M4.25)
and plain register reads before the first snapshot after an fclk reset (reset_f, M7.93). ``make
prove-mutants`` proves M7.102 equivalent. Mutants 20, 90 and 102 are equivalent by argument, with a scratch
simulation of the twelve runs in which each mutant's register never differed from the design's where the
design reads it. Mutants 101 and 104, and M7.5 and M7.98, are in the classes of the lane-level and gearbox
work on the bench and were not analysed here.

The same draw on the bench of commit 7c16f87 (mutants-9, ``-j 4`` beside other work) caught 107 in ahb and passes with
29 of 30 and 16 of 20::

    PASS  mutants      2 of 2 items passed, 1229 s

The draw with seed 20261229 on the bench of commit 7c16f87 (mutants-10, ``-j 4`` beside other work) caught mutant 7 in
reset_d and 93 in reset_f, and passes with 29 of 30 and 18 of 20, with one more proved equivalent by the
check::

    PASS  mutants      2 of 2 items passed, 1039 s

Its survivors are 5 and 98, left to the lane-level and gearbox work, and 102, which ``make prove-mutants``
proves equivalent and the check's own proof did not settle.

With the new checks, bench checks took 37.0 s for the twelve runs at a load average of 4 to 7, and 44.3 and
43.6 s at 9 to 13, over the 40 s aim, against 32.7 and 38.5 s for the bench of commit 91e1094 in the same
conditions. The checks add about 4,100 dclk cycles, nearly all in ahb, and most of each difference lay in
runs that did not change. Not run: gate-level simulation of the new checks (no netlist in this build) and
coverage.

Release 1.3: fresh draws
------------------------

The lanes run is a project check, so the draws below run the twelve sign-off runs only. Each was made once,
beside other work on the machine, and is recorded as it came out. Seed 20261230 ran on the bench of commit
d4b5929, and seeds 20261231 and 20270102 on that of commit 2aeffb0, which adds the check that answers its
mutant 96.

Seed 20261230
~~~~~~~~~~~~~

The draw mutants-11, with seed 20261230, was made once on the RTL of release 1.2 and the bench of commit
d4b5929, with ``signoff run signoff/ldpc_engine.toml --only mutants --seed 20261230 -j 4``, and is recorded as it
came out. It fails the bar::

    FAIL  mutants      1 of 2 items passed, 1400 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

with 25 of 30 caught against 26, and 18 of 20 in control logic. The check set mutant 24 aside (the test enable
of a prefetch clock gate in the check-state register file) and redrew it. Its survivors, in the check's words:

* 4: ``ldpc_issue.sv`` line 197, ``stage[298]`` stuck at 1 (the fresh flag of issue stage 1)
* 11: ``ldpc_scoreboard.sv`` line 25, ``set_column == COL_BITS'(c)`` stuck at 0, in the logic of ``pending_q``
* 19: ``sram_sp_64x256.sv`` line 23, ``write_q`` stuck at 1 at pin we_in of V2C FIFO macro 0
* 20: ``ldpc_flip_memory.sv`` line 49, the value after ``read_q <= 1'b0;`` stuck at 1, in the logic of ``read_q``
* 29: ``sram_sp_256x128.sv`` line 23, ``write_q`` stuck at 1 at pin we_in of state macro 1
* 96 (control): ``status_counters.sv`` line 88, ``status_transfer`` inverted as the condition of
  ``end else if (status_transfer) begin``, in the logic of ``last_trial``
* 101 (control): ``crossing_reset.sv`` line 40, ``!peer_acknowledge_sync`` inverted, in the logic of the fclk
  half's ``request``

Only mutant 96 was a gap in the bench. The ahb run of commit 2aeffb0 holds back the status of a codeword rescued
by trial 2 behind one of trial 0, and fails on a scratch copy of the RTL with the mutant. None of the five
survivors over all modules changes an output under the macro models. ``make prove-mutants`` proves mutant 4
equivalent. Mutants 11 and 20 are equivalent by argument, and 19 and 29 are equivalent under the macro model,
which returns the old word in a write cycle. Each of the four was backed by a scratch simulation of the twelve
runs of commit 2aeffb0, in which the mutant's register or macro contents never differed from the design's where
the design reads them. Mutant 11 repeats M5.22, and 19 repeats release 1.0's mutant 27 behind the clock gate of
release 1.2. Mutant 101 changes behavior only after an frst_n pulse shorter than the interface's 7.5 ns minimum,
in the tail of the previous reset's handshake. After such a pulse the mutant's fclk half stays in reset. Rows
M11.N of *Athyrium-LDPC engine design review* give each answer.

Not run: a redraw of this seed on the bench of commit 2aeffb0. It could catch 96, which is in control logic, but
no test can catch the five survivors over all modules under the macro models, so that part stays at 25 of 30
unless the check's own proof settles one of them. It settled none in this draw.

Redraw of seed 20261226
~~~~~~~~~~~~~~~~~~~~~~~

The draw with seed 20261226 was made again on the bench of commit d4b5929 (mutants-12, ``-j 3``), to see the
lane-level and gearbox work on the mutants of mutants-8 that it answers. It passes::

    PASS  mutants      2 of 2 items passed, 1726 s

with 29 of 30 and 17 of 20. Mutant 101 (``a_iteration[5]`` stuck at 0) failed limits case 33, and 107 failed the
held status in ahb. Its survivors are 20, 90 and 102, equivalent by argument (rows M6.20, M6.90 and M6.102), and
104 (``beat_ends_next`` stuck at 1 in the gearbox's ``unl_ready``), which only delays decoded-data beats
(row M6.104).

Seed 20261231
~~~~~~~~~~~~~

The draw mutants-13, with seed 20261231, was made once on the RTL of release 1.2 and the bench of commit
2aeffb0, with ``signoff run signoff/ldpc_engine.toml --only mutants --seed 20261231 -j 3`` beside other work,
and is recorded as it came out. It fails the bar::

    FAIL  mutants      1 of 2 items passed, 1582 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

with 25 of 30 caught against 26. All 20 mutants in control logic were caught, and the check proved one more
equivalent there. It set mutant 25 aside (the test enable of the clock gate of V2C FIFO macro 4) and redrew
it. Its survivors, in the check's words:

* 0: ``ldpc_app_memory.sv`` line 84, ``pin_position[11]`` inverted in ``pin_position[p] == LANE_BITS'(j)``
  (bit 4 of c1's compare, for lane 95)
* 3: ``ahb_registers.sv`` line 188, ``!config_sent`` stuck at 0 in ``config_pending & !config_sent``
* 15: ``ldpc_scoreboard.sv`` line 27, ``clear_column[2]`` stuck at 0 in ``clear_column == COL_BITS'(c)``
  (the compare with column 42)
* 23: ``sram_1r1w_128x64.sv`` line 33, ``read_q`` stuck at 1 at pin ren_in of APP macro 0
* 28: ``crossing_reset.sv`` line 48, frst_n stuck at 1 as the condition of ``if (!rst_n) begin``, in the
  logic of the fclk half's ``crossing_hold``

Mutant 3 is a gap in the bench. It drops a CONFIG or COUNTER_CLEAR write that arrives while the previous copy
is in flight, and no sign-off run writes that fast. Two pairs of back-to-back writes in the ahb run, followed by
a decode with the second limit and by a counter check, fail on a scratch copy of the RTL with the mutant and pass
on the RTL. It was added to the ahb run after release 1.3, whose bench does not hold it. Mutant 0 is
killed by the lanes run, a project check that the draw does not run: the check's own build with this mutant
fails lanes_pins cases 30 and 46. ``make prove-mutants`` proves mutant 28 equivalent for resets that last two
edges or more, which the interface's 7.5 ns minimum gives. Mutant 15 is equivalent by the argument of M4.5, and
mutant 23 is equivalent in func mode under the macro model, because the read clock of the macro is gated by the
same enable. Scratch simulations of the twelve runs back both. Rows M13.N of *Athyrium-LDPC engine design
review* give each answer.

Not run: a redraw of this seed with the added ahb check. It could catch mutant 3, which would give 26 of 30.

Seed 20270102
~~~~~~~~~~~~~

The draw mutants-14, with seed 20270102, was made once on the same RTL and bench with ``-j 3``, and passes::

    PASS  mutants      2 of 2 items passed, 1626 s

with 26 of 30, one set aside (the test enable of another V2C FIFO clock gate), and 18 of 20 in control
logic with one more proved equivalent. Its survivors, in the check's words:

* 5: ``unload_gearbox.sv`` line 63, ``!beat_ends_next`` stuck at 0 in ``!beat_ends_next | !beat_full_next``
* 6: ``ldpc_app_memory.sv`` line 91, ``forced_negative[j] | (pin_hit[p] & pin_place[p][j] & pin_negative[p])``
  stuck at 0 (lane position 3, after pins c0 and c1)
* 9: ``ldpc_v2c_fifo.sv`` line 81, drst_n stuck at 1 in ``if (!rst_n) begin``, in the logic of
  ``read_issued_q``
* 12: ``ldpc_scoreboard.sv`` line 25, ``set_valid`` stuck at 0 in ``set_valid && set_column == COL_BITS'(c)``
  (the term for column 77)
* 92 (control): ``ldpc_issue.sv`` line 232, ``later_iteration`` stuck at 1
* 106 (control): ``ldpc_issue.sv`` line 90, ``a_slot[4]`` inverted in the hold of
  ``end else if (advance && a_valid) begin``

Mutant 6 is a gap in the bench, and one the lanes run does not close. It pins c0 and c1 to +31 where the
trial asks for -31 at lane position 3. The lanes run holds each pin slot at every lane position only with
trial 7, which pins all three to +31, and passes the mutant. A scratch pins suite of two turned cases (c0 at
-31 and c1 at -31 at lane position 3) fails on the mutant and passes on the RTL. It is proposed with a
negative-polarity set of turns for the lanes run and not added. Mutant 5 repeats M6.104 and only delays
decoded-data beats. Mutants 9, 12, 92 and 106 are equivalent by argument, 9 for resets of two edges or more.
The scratch simulation of the twelve runs backs 12, 92 and 106. No dclk reset of the bench falls in a decode,
so mutant 9 differed only in a scratch addition to the reset_d run with resets at 24 points of a decode, which
the design and a copy with the mutant both pass. Rows M14.N give each answer.
