==================================
Athyrium-LDPC engine design review
==================================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported
only faults they could show, each with its failing case. The plan was fixed for each of the nine
findings (1 to 9). A second reading of the plan against the requirements added five cases, numbered R5.1
to R5.5, and the specification settles each of them.

The last two columns name the test or run that covers each case and its status. A case is covered when
that test or run has passed on the design as built and fails when the fix is taken out. Where a run
exercises the case but cannot fail on it, the row says so, and a case whose record does not exist yet is
open. The status rests on these runs.

* The testbench's nine runs (*Testbench*, section Runs) all end with BENCH PASS on the RTL of commit
  a025c6f, with the testbench and vectors of commit f663d9a, in the two-state simulator that sign-off's
  bench check uses. The workload run gives FIGURE iteration_cycles 304.
* The reference model's tests (tests/test_model.py) pass, nine of nine.
* The RTL assertions ``turnaround``, ``port_single``, ``gap_even`` and ``port_shared`` are on in every
  run. ``turnaround`` fires on a copy of ``ldpc_writeback`` that starts the write-back two cycles late,
  ``port_single`` on an odd stall in the FIFO unit testbench, and the other two as the rows below give.
* The project checks (*Project checks*) include the unit testbench of the V2C FIFO.
* The run records are in runs/: place-1, place-2, route-1, route-11, hold-1 (with route-12), congestion-1,
  pdn-1 to pdn-3, eco-1, spares-1, mutants-1, signoff-1 to signoff-10 and release-1 and release-2, with the
  table of all runs in runs.csv.

Where a row says that a run fails on a broken copy, the copy changed one or two lines of the RTL module
named there and was built and run beside the project, not kept. In the four-state simulator the nine runs
also end with BENCH PASS, but ``port_shared`` and ``port_single`` report once at the first dclk edge,
while the synchronized reset is still unknown (*Project checks*, section Four-state reset), and the
simulator then exits with status 1.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - After a failed attempt, layer 11's write-backs land up to about 33 cycles after its last read. A
       replay or next command answered at once writes a column, and the old write-back then overwrites
       it. The load and the write-back also contend for the one APP write port.
     - high
     - llr_ready, rpl_valid and cmd_ready stay low until the scoreboard shows no pending APP write.
     - The assertion ``port_shared`` (a load and a write-back never share the APP write port), which
       fires on a copy of ``ldpc_sequencer`` that skips the unload and opens the next load at once. The
       trials and backpressure runs answer replays and commands at once with layer 11's columns first,
       and pass, but cannot fail on this case. With cmd_ready and rpl_valid no longer waiting for the
       write-backs they still pass, because the parity pass, the ranking and the unload drain the
       write-backs before any load opens.
     - covered by the assertion only
   * - 2
     - drst_n alone in mid-load. The buffer manager goes on offering the old codeword's remaining beats,
       which complete the next command's load as an error-free set. A replay taken as the reset begins
       delivers 100 stale beats, a reset in mid-unload leaves a frame without dec_last, and handshake
       flops with a plain synchronous reset let one transfer complete in the cycle the reset begins.
     - high
     - A tag on every LLR and data beat, beats of another tag taken and dropped, handshake outputs gated
       by the registered reset (as R5.5 settles it), and the partners' view of each reset specified.
     - reset_d run: drst_n in mid-load, mid-replay, mid-unload and with a status pending, then a new
       command, and a transfer offered in the first cycle after the reset. It passes, and fails when
       ``load_unit`` ignores the tag.
     - covered
   * - 3
     - A reset of one side of a toggle crossing leaves the halves disagreeing. After an even number of
       CONFIG writes a dclk reset leaves dclk on the defaults while AHB-Lite reads the new value. After an
       odd number dclk recaptures late, so a command just after the reset sees the default and one a few
       cycles later the new value.
     - high
     - Each reset, synchronized into the other domain, resets both halves of every crossing. After either
       reset the fclk side resends its whole configuration, and cmd_ready waits until it has landed.
     - reset_d and reset_f runs after an even and an odd number of CONFIG writes, with a command and an
       AHB-Lite access in the first cycle after each reset and the counters and candidates read back.
       Both pass, and both fail when ``ahb_registers`` does not send the configuration again after a
       reset.
     - covered
   * - 4
     - Two natural-order log shifters put about 2,280 wires across the middle of the die. With about
       576 wires of other traffic they fill the usable M4 and M6 tracks there, since the macros block M1
       to M4.
     - high
     - Bands across the full width and state macros beside their lanes. The rotators are built as
       natural-order log shifters, and their structure and the lane order are revisited first if a
       route overflows. A larger die only as a last resort, reported as a miss against the outline.
     - Global route at full size and the layout check's crossing count. Runs route-2 to route-12 routed
       with no router violation. Global routing left 1,307 (route-2), 1,226 (route-4) and 1,771
       (route-12) tracks above its capacity less the 25% it keeps back, all within the tracks that exist,
       over the middle of the die (congestion map in runs/). The two rotators with the APP read data hold
       59% of the tracks on those edges (runs/congestion-1.rst). In route-12, 756 signal wires cross the
       die's middle line on M4 (of 3,156 tracks), 1,078 on M6 (of 2,367, the supply straps included) and
       555 on M2. The runs pass, but no run was made with the fix taken out, so nothing shows them failing
       on this case.
     - exercised, cannot fail
   * - 5
     - The first floorplan put 17 macros and about 74,000 cells into the west two thirds, which gave 74.6%
       local utilization there against 36.5% in the east, near 80% once the halos are counted. The macros'
       hold buffers were not budgeted.
     - high
     - Every band spans the full width, and the hold buffers are budgeted within the 38% left at 62%
       starting utilization.
     - First placement and the layout check's density notes. Run place-1 recorded 61.95% starting and
       63.69% placed utilization, a global placement density overflow of 0.099 and no cell within the
       macro halos. In route-12 the cells fill 45.4%, 53.0% and 41.0% of the free area in the west,
       middle and east thirds, the densest 10 um bin with a quarter or more free is 84.4% full, and
       7,901 hold cells (against the 12,800 budgeted) bring the placed utilization to 65.2%, within the
       38% left. The floorplan
       check fails on a moved macro (finding 9), but the thirds are a note, not a check, so no run fails
       on this case.
     - exercised, cannot fail
   * - 6
     - A hold of odd length breaks the V2C FIFO's alternating write and read slots, so a pair write and a
       pair read need the single port in the same cycle. Reads that went on while flip-history writes
       were held would also overrun the flip-history write port.
     - medium
     - Every hold stops issue and is even (two cycles for a failed scoreboard verdict, exactly four at
       each iteration boundary), so the FIFO's writes and reads keep opposite cycle parities and a write
       never has to slip. RTL assertions check that every gap between two reads is even and that a FIFO
       read and write never meet.
     - The assertions ``gap_even`` and ``port_single`` in every run, the FIFO unit testbench and
       iteration_cycles from the workload run. The runs pass, and ``gap_even`` fires on a copy of
       ``ldpc_core_pkg`` with a hold of three cycles. The unit testbench passes three seeds with no
       meeting and fails on a single one-cycle stall (*Project checks*, section V2C FIFO). The workload
       run measures 304 cycles.
     - covered
   * - 7
     - The last iteration's read parities can all be 0 while the final hard decision is not a codeword,
       because a late write-back breaks a check that was already read. No check is unsatisfied, so there
       are no candidates and no trials.
     - medium
     - After a failed decode, a parity pass finds the final decision's unsatisfied checks before the
       ranking, in the model too.
     - tests/test_model.py (test_parity_pass_finds_checks_that_the_last_reads_missed), and trials case 3,
       whose last iteration's reads see no unsatisfied check while the final decision fails three. Both
       pass. Case 3 ends FAILED instead of RESCUED unless the ranking takes its checks from the final
       decision.
     - covered
   * - 8
     - A bit that flips and flips back within every iteration leaves no net flip, so its flag stays clear
       and it never becomes a candidate.
     - medium
     - A later read whose sign differs from the start sign sets the flag, and a bit oscillates when the
       flag is set or its final sign differs from its start sign.
     - tests/test_model.py (test_flip_and_back_inside_an_iteration_sets_the_flag), and trials case 8,
       whose rescuing candidate is flagged only by such a flip. Both pass, and the trials run fails on
       case 8 when a later read in ``ldpc_flip_memory`` no longer sets the flag.
     - covered
   * - 9
     - The state macros are 84 um tall, more than the south half of the core (about 74 um), so the
       planned region cannot hold them.
     - medium
     - They stand upright from the south edge, one at the middle of each third of the lanes.
     - The floorplan check, which holds the state macros upright on the south edge at the middles of
       the thirds and the other macros' positions and orientations. It passed 26 of 26 items in run
       place-1 and 28 of 28 in place-2, and failed on a copy of the placed design with one APP macro
       turned. The placed layout picture is in runs/.
     - covered
   * - R5.1
     - With N = 20 the last wrong bit is corrected in iteration 20, but a later read in that iteration sees
       a changed sign, so the iteration does not count as converged. The parity pass finds every check
       satisfied, no candidate exists, and a correct word is reported FAILED. A trial ending this way was
       lost too, since no parity pass followed a trial.
     - high
     - A parity pass follows every attempt that has not converged, trials included. When all its parities
       are 0, the attempt succeeds with the final hard decision.
     - tests/test_model.py (test_parity_pass_success_reports_decoded), and the trials run, whose case 4
       is decoded in its parity pass. Both pass, and the trials run fails when ``ldpc_sequencer`` ignores
       a parity pass's success.
     - covered
   * - R5.2
     - A bit read as +, -, + in iteration 19 of 20 sets its flag, but the first read of iteration 20
       overwrote the flag with the net flip (0). After iteration 20 the bit is no candidate, although it
       flipped in the previous iteration.
     - medium
     - The first reads of iteration N - 1 clear the flag, and the first reads of iteration N add the net
       flip to it instead of overwriting it.
     - tests/test_model.py (test_oscillation_in_the_previous_iteration_survives_the_last), and the trials
       run. Both pass. The trials run fails when ``ldpc_flip_memory`` sets the flag at the first reads of
       iteration N - 1 (case 2) or overwrites it at those of iteration N and the passes (case 1).
     - covered
   * - R5.3
     - During frst_n alone, and for about two cycles after the pin rises, AHB-Lite transfers completed with
       OKAY while the registers were held in reset. A write was lost and a read returned no real value,
       while firmware took its setting as made.
     - high
     - The address phase is captured by flops outside the reset. A transfer whose data phase falls in the
       reset is held with ahb_hreadyout low and completes once the registers have left it.
     - reset_f run with a write, a read and a byte write held through the reset, writes meeting the
       reset's arrival at four offsets and accesses in the first cycle after it, and the ahb run. Both
       pass, and reset_f fails when ``ahb_registers`` drives ahb_hreadyout without the reset hold.
     - covered
   * - R5.4
     - The first beat of tag 6 arrives one cycle before the command with tag 6 is taken. It is dropped as
       stale, and the load waits forever for its 100th beat.
     - high
     - llr_ready is low unless a load is open, so early beats wait. The buffer manager offers a codeword's
       beats only after the previous codeword's status.
     - load_errors run, with a load offered 80 cycles before its command, none of whose beats may be
       taken. It passes, and fails when ``load_unit`` raises llr_ready with no load open.
     - covered
   * - R5.5
     - drst_n falls alone just before a dclk edge during unload. The asynchronously gated dec_valid falls
       inside the setup window of the running buffer manager, which may take half a beat or go
       metastable, and the other handshake outputs carry the same risk. Timing analysis cannot see the
       path and simulation shows a clean value.
     - high
     - The assertion of each reset is synchronized too, and one registered reset gates the handshake
       outputs and resets the logic in the same cycle, so the outputs change only at clock edges.
     - The reset checks of every run (handshake outputs low by the third dclk edge after drst_n falls,
       no change between clock edges). They pass, and reset_d fails when ``ldpc_engine`` gates cmd_ready
       with the drst_n pin. Port timing of the gated outputs in run place-1, where placement repaired
       the path from the reset synchronizer to sts_valid, and in run signoff-1, where functional setup
       met at all three corners.
     - covered

Findings after release 1.0
--------------------------

These findings were raised on release 1.0 (commit 0bfe579) by a second mutant draw, by the plan for late
changes and by a reading of the records. The columns are those of the table above. Rows M2 to M105 are the
survivors of the two draws, by mutant number. Their status rests on the twelve bench runs of commit
ff09135, which pass in the sign-off bench check of signoff-10, and on the mutant draws of runs/mutants-1.rst.
A run named as failing on a mutant failed in that draw's own simulation of it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - A second draw of the mutant check (``--only mutants --seed 20261221``) caught 25 of 30 mutants,
       below the bar of 26, and 17 of 20 control mutants.
     - high
     - Bench runs limits, pins and test_mode for the behavior that the survivors point at (rows M2 to
       M99).
     - The same draw with the twelve bench runs of commit ff09135 catches 29 of 30 and 20 of 20 (run
       mutants-2, *Mutant draws* in runs/mutants-1.rst). A third draw with seed 20261222, which was not
       run while the new runs were written, is recorded there as it came out: 23 of 30, below the bar, and 16 of 20 (run mutants-3).
       Fresh draws after two more rounds of runs gave 25 of 30 with seed 20261224 (mutants-5, bench of
       commit ba4dd94) and 26 of 30 and 18 of 20 with seed 20261225 (mutants-6, bench of commit 2680da1),
       which passes.
     - covered; the last fresh draw passes at the bar
   * - M2
     - The flip rule of the last two iterations is inverted (``ldpc_issue.sv`` line 142,
       ``a_iteration == max_iter_q``), so a flip that returns within iteration N - 1 is dropped from F
       and its candidate is lost.
     - medium
     - Failed base decodes at max_iter 2 to 5 whose rescuing candidate is flagged only by such a flip,
       with the candidate list read after each.
     - Runs limits and pins. The redraw's mutant 2 fails in pins; limits cases 0 to 3 give another
       CANDIDATE_COUNT and list on it.
     - covered
   * - M3
     - In lane 26 a Q below -31 saturates to -1 instead of -31 (``ldpc_lane.sv`` line 53, bit 0 of the
       constant of ``-6'sd31``, which also sets bits 4 to 1).
     - low
     - Decodes in which Q saturates at -31 in lane 26 and three other lanes, made by turning the words
       of a case through the lanes.
     - Run pins (cases 5 and 6), which fails on the redraw's mutant 3. Q passes -31 in 12 of the 96
       lanes and +31 in 15 over all suites, so the same fault in most other lanes is not caught
       (*Testbench*, section Limits).
     - covered in lane 26, sampled elsewhere
   * - M6
     - The pin override loses the -31 polarity of pin slot 0 at lane position 5 (``ldpc_app_memory.sv``
       line 90, ``pin_hit[0]`` stuck at 0).
     - medium
     - Rescues by trials that pin c0 to -31 and to +31, c0 and c1 to each pair of polarities, and c0 to
       c2 to +31, -31 and +31.
     - Run pins (case 0 gives FAILED for RESCUED), which fails on the redraw's mutant 6. Pins are
       exercised at 13 lane positions for c0, 6 for c1 and 3 for c2.
     - covered at those positions
   * - M27
     - The write enable of V2C FIFO macro 0 is stuck at 1, so each FIFO read also writes the staged word
       at the address being read.
     - none
     - None needed. The macro model returns the old word in a write cycle, so the read data is
       unchanged, and the pair that the extra write overwrites has just been read; it is written again
       before it is next read, since reads follow writes in order and fewer than 64 pairs wait.
     - Proved in two parts. ``make prove-mutants`` (memories_fifo_macro.sv) proves the wrapper with we_in at 1
       equal to the original after every read, under the macro model reduced to one word at a free address and on
       the netlist from clk2fflogic, provided that no word is read twice without a write in between. Without that
       order, and on a control that writes only in read cycles, the proof gives a counterexample. The order
       itself, together with no FIFO write and read in one cycle, is checked on the sequencer, issue control,
       scoreboard, write-back and FIFO pointers (memories_fifo_order.sv) by open_memories.sh with abc pdr, which
       did not decide it within 1500 s.
     - open, undecided (read order, abc pdr for 1500 s)
   * - M28
     - With test_mode = 1 the dclk reset no longer bypasses its synchronizer (``reset_sync.sv`` line 22,
       ``test_mode`` stuck at 0), so the reset and the gated handshake outputs follow drst_n two dclk
       edges late.
     - medium
     - In test mode, drst_n alone while each of the five dclk handshake outputs is high, frst_n during a
       write and during a read, and both resets, each output checked at the first edge.
     - Run test_mode, which fails on the redraw's mutant 28 and on the same fault in the fclk
       synchronizer in a local copy.
     - covered
   * - M91, M94
     - Lane 1 (inverted) or lane 23 (stuck at 1) reloads its old edge-sign buffer outside the sign-load
       cycle (``ldpc_lane.sv`` line 64), so R_old signs of that lane are wrong from iteration 2 on.
     - low
     - Failed base decodes whose candidate lists depend on the edge signs stored in lanes 1 and 23.
     - Run limits (cases 9 to 12), which fails on the redraw's mutants 91 and 94. Other lanes are
       covered only where a case happens to depend on them.
     - covered in lanes 1 and 23
   * - M99
     - Reads of DECODED_COUNT to LAST_STATUS are no longer held after a reset until the first snapshot
       lands (``ahb_registers.sv`` line 109, ``word <= LAST_STATUS_WORD`` stuck at 0), so a read right
       after frst_n returns the cleared copy.
     - medium
     - Every snapshot word, nonzero, read before an frst_n pulse, inside it and in the first cycle after
       it, and inside and after a drst_n pulse.
     - Run test_mode, which fails on the redraw's mutant 99.
     - covered
   * - M24
     - After frst_n alone, the fclk half of the crossings leaves its reset at the first fclk edge after
       the release instead of after its own reset round (``crossing_reset.sv`` line 52,
       ``pending | request`` stuck at 0). cmd_ready returns 3 to 11 dclk cycles earlier and
       SYNC_STATUS bit 0 falls earlier.
     - low
     - None. The interface leaves these latencies open (cmd_ready within 1 us, a command uses the copy
       that has landed at its acceptance), so no test written from it can fail on the change.
     - Not equivalent: a scratch simulation showed cmd_ready back after 95, 133 and 175 dclk cycles
       against 98, 140 and 186, with no other output changed.
     - open: survivor of the default draw
   * - M96
     - The column mask and error flag of ``load_unit`` no longer clear on reset (``load_unit.sv`` line
       95, ``!rst_n`` stuck at 0).
     - none
     - None needed. The sequencer raises load_start in the cycle that load_open rises, and a beat is
       checked two cycles later at the earliest, so the first load after any reset clears both.
     - Equivalent, proved by ``make prove-mutants`` (tests/proofs/prove_mutants.sh): an induction on the
       sequencer with the design's and the mutant's load unit, every other input free and registers
       from zero. The script first shows that the mutant's mask can differ, and fails on a mask that
       no longer accumulates columns. The sign-off check's own proof cuts the sequencer away, and with
       load_open free it finds a difference at step 5.
     - covered, equivalent
   * - M105
     - The edge-sign buffer of lane 82 is also written in bubble cycles (``ldpc_lane.sv`` line 88,
       ``sub_valid`` stuck at 1).
     - none
     - None needed. A bubble carries the fields of the slot waiting to issue and writes the entry that
       slot writes next. A stored entry could only be lost with five or more bubbles in front of a slot
       at word position 0, and the only holds are the four-cycle hold at an iteration boundary, whose
       first bubble writes at the edge that stores the word, and scoreboard stalls, which this code
       table never produces.
     - tests/proofs/open_issue_lanes.sh on tests/proofs/issue_lanes_sign.sv: the mutant lane beside lane 82 of
       the lane array, driven by the issue control and the sequencer under the no-stall result of M6.90, with the
       sign buffer compared where the state memory stores it. The base case holds for 10 cycles, but k-induction
       to depth 10 in SBY does not close, because no invariant bounding the entries in which the two buffers
       differ has been found.
     - open, undecided (k-induction to depth 10)
   * - D3
     - The layout had no spare cells, so a functional change after hand-off needed every layer again.
     - medium
     - 76 groups of 14 spare cells with tied inputs, fixed and untouchable, within 25 um of every flop
       (*Athyrium-LDPC engine specification*, section Floorplan), and a metal-only change procedure
       (*Athyrium-LDPC engine integration notes*, section Metal-only changes).
     - ``make report-spares`` on the layout (1,064 spare cells of 136.3 um2, the farthest flop 22.5 um
       from its group), seen failing on route-12's database, with a lower limit and on a doctored copy
       (run spares-2, runs/spares-1.rst). Sign-off passes with them (signoff-10). The procedure is
       untried until the first real change.
     - covered
   * - D4
     - The README said that release 1.0 was tagged, but the repository carries no tag.
     - low
     - The README names each release by its commit and sign-off run in a release table, and claims no tag.
     - The README's release table.
     - covered
   * - D5
     - Several records were written in the first person (runs/congestion-1.rst, runs/hold-1.rst,
       runs/release-1.rst, runs/signoff-6.rst to signoff-9.rst, runs/pdn-3.rst, runs/eco-1.rst,
       runs/equivalence.rst, runs/checks.rst, tests/cases/README.rst, scripts/gen_cases.py and
       doc/specification.rst).
     - low
     - Each record says what the run, the script or the check did, in the impersonal voice.
     - A search of the records for first-person words finds none but "us" as a unit (microseconds).
     - covered

Survivors of the fresh draw
---------------------------

The draw with seed 20261222 (run mutants-3) was made on the twelve bench runs of commit ff09135, after the
rows above were closed, and caught 23 of 30. The same draw on the bench of commit ba4dd94 (run mutants-4)
catches 28 of 30 and 16 of 20; its survivors are M3.11, M3.14, M3.92, M3.99, M3.100 and M3.102. A further
fresh draw with seed 20261224 on that bench (run mutants-5) catches 25 of 30, below the bar, and 18 of 20,
and its survivors have rows of their own in the next section. The mutant numbers repeat those of the other
draws, so the rows here are M3.N for mutant N of the draw with seed 20261222. The bench runs named below are those of commit ba4dd94, and a run named
as failing on a mutant failed in that draw's own bench binary with the mutant on.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M3.0
     - LOAD_ERROR_COUNT reads with bits 11 and 10 at 0 (``ahb_registers.sv`` line 144, bit 0 of the
       constant of ``LOAD_ERROR_WORD`` inverted). Synthesis gives each slice of the read multiplexer its
       own compare, and the mutated one serves only bits 11:10, so the register reads wrong only from
       1024 load errors on. FAILED_COUNT is unaffected.
     - low
     - 1024 LOAD_ERROR codewords without a dclk reset or counter clear, then one read of
       LOAD_ERROR_COUNT (0x400 expected). The loads cost about 110,000 dclk cycles, 107 a codeword, or
       about 5 to 9 s of bench time at the rates measured in the draw's runs.
     - Run load_errors, whose stream of 1,024 load errors reads LOAD_ERROR_COUNT 0x403 and fails on a
       stream of that length with the fault (0x003 read). The redraw of
       seed 20261222 on this bench (run mutants-4) caught mutant 0 in load_errors.
     - covered
   * - M3.1
     - Pin slot 1 forces -31 on every pin at lane position 8 when c1 is pinned to -31 there
       (``ldpc_app_memory.sv`` line 90, ``pin_hit[1]`` stuck at 1 in ``forced_negative``), so a trial
       whose c0 or c2 shares c1's lane position repeats another trial's pins.
     - medium
     - Rescues in which two pinned candidates share a lane position, turned to position 8: channel word
       sigma 0.39, seed 300000, max_iter 3, turned by 11 lanes (c0 1256 and c1 3752, RESCUED by trial 6),
       and sigma 0.40, seed 402857, turned by 20 lanes (c1 872 and c2 8744, RESCUED by trial 10).
     - Run pins, cases 7 and 8 (two pins sharing lane position 8), which fail on the mutant (rescue at
       trials 4 and 9 for 6 and 10). Other shared positions are not exercised. The redraw of
       seed 20261222 on this bench (run mutants-4) caught mutant 1 in pins.
     - covered
   * - M3.11
     - decision_pending is set by every decode slot of an iteration below N, not only by its last
       (``ldpc_issue.sv`` line 316, ``c_meta.slot == LAST_SLOT`` stuck at 1), so more slots carry the
       fresh flag.
     - none
     - None needed. Only a kill reads the flag, and at a kill every valid slot in stages 0 to 2 was
       issued after the iteration's last slot, which the design marks fresh too.
     - Equivalent, proved by ``make prove-mutants``: an induction on the sequencer with the design's
       and the mutant's issue control, every other input free, all outputs equal in every cycle (the
       fresh flag, read only inside the module, masked). The script first shows that the mutant's flag
       can differ; the proof fails on a copy that sets the flag at an iteration's first slot.
     - covered, equivalent
   * - M3.12
     - A repeated column 17 is not a load error (``load_unit.sv`` line 69, ``beat_col[5]`` inverted in
       the compare for column 17, which then matches column 49), so the second beat overwrites the
       first and the codeword is decoded with one column missing.
     - high
     - A load in which column 17 comes twice: load_error case 0 with beat 57 sent as column 17
       (column 72 missing), expected LOAD_ERROR.
     - Run load_errors, whose stream repeats each of columns 0 to 99 and sends each of 100 to 127, and
       fails on the mutant (the load repeating column 17 ends FAILED). The redraw of
       seed 20261222 on this bench (run mutants-4) caught mutant 12 in load_errors.
     - covered
   * - M3.13
     - In lane 21 the edge sign stored for slot position 3 of each word is that of position 2
       (``ldpc_state_memory.sv`` line 68, bit 0 of the constant ``b`` inverted), so R_old of that lane
       has the wrong sign from iteration 2 on where the two differ.
     - low
     - Failed base decodes whose outcome depends on lane 21's stored signs: limits case 2 turned by 87
       lanes (FAILED after 1 trial) and trials case 5 turned by 58 lanes (FAILED after 2 trials).
     - Run limits, cases 13 and 14, which fail on the mutant. Other lanes and slot positions stay
       covered only where a case depends on them. The redraw of
       seed 20261222 on this bench (run mutants-4) caught mutant 13 in limits.
     - covered
   * - M3.14
     - RESCUED_COUNT bit 15 is stuck at 0 (``status_counters.sv`` line 60), so the count wraps at 32,768.
     - low
     - None in the bench. 32,768 rescues take at least 59 million dclk cycles (about 1,800 each: a
       failed one-iteration decode, its parity pass, two ranking passes, a replay, a one-iteration trial
       and the data), roughly 2,900 s of simulation at the trials run's rate, and no register presets a
       counter.
     - Not covered; the counters beyond bit 14 are listed with the 32-bit wrap in *Testbench*, section
       Limits.
     - open, accepted survivor
   * - M3.18
     - A ranking pick also clears F of lane position 30 in the picked block column
       (``ldpc_flip_memory.sv`` line 103, ``clear_mask[30]`` stuck at 1), so a later candidate there is
       lost from the list.
     - medium
     - Two candidates in one block column, the later one at lane position 30: trials case 10 turned by
       46 lanes (candidates 2740 and 2718 of column 28, seven candidates in all).
     - Run limits, cases 15 and 16, which read CANDIDATE_COUNT 6 for 7 on the mutant. The redraw of
       seed 20261222 on this bench (run mutants-4) caught mutant 18 in limits.
     - covered
   * - M3.92
     - The issue control loads max_iter_q in every cycle instead of at a run start (``ldpc_issue.sv``
       line 57, ``start`` stuck at 1 for max_iter_q).
     - none
     - None needed. The sequencer's value changes only at a command acceptance, which waits for the
       issue control to be idle, and the next run start loads the same value.
     - Equivalent, proved by ``make prove-mutants`` with the same wrapper as M3.11 (the flip rule
       compared only for valid slots). The script first shows that the copies can differ; the proof
       fails on a copy that loads the limit only at parity-pass starts.
     - covered, equivalent
   * - M3.99
     - sts_trial is also written when a decode run fails (``ldpc_sequencer.sv`` line 199,
       ``run_success`` stuck at 1 for sts_trial), so the port shows the trial number while sts_valid is
       low.
     - none
     - None needed. Every path from a failed decode to a status writes sts_trial again, and the
       interface leaves the payload open while its valid is low.
     - Proved by ``make prove-mutants``: the design's and the mutant's sequencer, every input free,
       agree on every output in every cycle, sts_trial compared while sts_valid is high. The proof fails
       on a copy whose load-error status also reports the trial.
     - covered, equivalent at the interface
   * - M3.100
     - The write-back's active leaves out its first three stages (``ldpc_writeback.sv`` line 140), so
       write_idle could rise while a layer's sequence is starting.
     - none
     - None needed. In those three cycles the issue control is still active, or the layer's columns are
       still pending in the scoreboard (decode runs), or the previous layer's last two stages are still
       busy (parity and ranking passes, which never stall).
     - Proved by ``make prove-mutants`` (wrapper ``tests/proofs/scoreboard_equivalence.sv``): beside the design's
       sequencer, issue control, scoreboard and write-back, every other input free, the mutant's write-back gives
       the same write_idle and the same other outputs in every cycle, by k-induction in SBY. A simulation of one
       decode first shows the mutant's active differing, at the start of the first layer's write-back. The proof
       fails on a copy whose active keeps only the rotate stage, and that copy's write_idle differs from the
       design's when the same decode ends.
     - covered, proved equivalent
   * - M3.102
     - A dclk reset no longer sets pending in the dclk half's crossing reset (``crossing_reset.sv`` line
       34), so a second drst_n pulse that falls entirely in the tail of the first one's handshake gets
       no handshake of its own.
     - low
     - None. The dclk side takes the copy that the fclk sender still holds, and cmd_ready returns 7 dclk
       cycles after the second release instead of 17 to 32; the interface allows any return within
       1 us. The configuration, config_pending and the counters behave the same afterwards.
     - Not equivalent: a scratch simulation of pairs of 7.5 ns pulses 0 to 30 ns apart shows the
       earlier cmd_ready at gaps near 2.5 ns and no other difference.
     - open, accepted survivor

Survivors of the draw with seed 20261224
----------------------------------------

The draw with seed 20261224 (run mutants-5) was made on the bench of commit ba4dd94 and caught 25 of 30 and
18 of 20. Its rows are M4.N for mutant N of that draw. Three of them were followed in a scratch simulation
of the twelve runs of commit 2680da1, in which a copy of the RTL computed each mutant's register beside the design's and
counted the cycles in which the two differ where the design reads them. Each count is nonzero on a copy
whose shadow is deliberately wrong (the lane accumulator reset at every slot, the FIFO word loaded from the
macro in every cycle, write_idle without the write-back's active), and the scratch copy is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M4.2
     - At a kill, the scoreboard set of stage 1 is dropped whether or not its slot is fresh
       (``ldpc_issue.sv`` line 214, ``stage[1].fresh`` stuck at 1 in ``kill & stage[1].fresh``).
     - none
     - None needed. A kill follows the decision on an iteration's last slot, and every valid slot behind it
       in stages 0 to 2 was issued after that slot, so the design marks it fresh and drops its set too.
     - Equivalent, proved by ``make prove-mutants`` with the wrapper of M3.11. A kill lies 300 slots from
       a start, beyond the bounded search, so the script shows the mutant's condition differing by
       simulating one converging decode of the pair. The proof fails on a copy whose sets ignore the kill.
     - covered, equivalent
   * - M4.5
     - A scoreboard bit is cleared in every cycle in which it is not set (``ldpc_scoreboard.sv`` line 27,
       the clear condition stuck at 1), so a column reads as pending for one cycle only.
     - none
     - None needed. The mutant's pending bits are a subset of the design's. With this code table the
       design's issue never meets a pending column (*Athyrium-LDPC engine specification*, section
       Pipeline), so lookup_busy stays 0 in both. In write_idle, any_pending is covered by the issue
       control's and the write-back's active, since a bit is set while its slot is in the issue pipeline
       and cleared by the write-back, which starts before the layer's last slot leaves it.
     - Proved by ``make prove-mutants`` (wrapper ``tests/proofs/scoreboard_equivalence.sv``): with the design's
       sequencer, issue control and write-back, every other input free, the mutant's scoreboard gives the same
       write_idle in every cycle and the same lookup_busy whenever the looked-up slot is valid, by k-induction in
       SBY. The proof also shows that the design's pending bits are exactly the columns of the decode slots
       between their set and their clear, that lookup_busy is never 1 for a valid slot, and that the mutant's
       bits are a subset of the design's. A bounded search first shows the mutant's bits differing. The proof
       fails on a copy that never clears column 42, whose lookup_busy differs when slot 200 reads column 42 again
       in the same decode.
     - covered, proved equivalent
   * - M4.8
     - A ranking pick's flag clear also flips F of lane position 85 in the picked block column
       (``ldpc_flip_memory.sv`` line 103, ``clear_mask[85]`` inverted): a pick elsewhere in the column
       clears a later candidate at lane 85, and a pick at lane 85 leaves its own flag set.
     - medium
     - The flag clear tested at every lane position rather than at a few: limits cases 17 to 32 are
       one-iteration decodes of words noisy in one block column, each listing six or seven candidates
       after an earlier one of their column, turned so that the limits suite has, at every lane position,
       a candidate picked after an earlier pick of its column and a pick that another pass follows. The
       generator stops if a position is missed.
     - Run limits. On scratch copies of the RTL, the limits run fails with ``clear_mask[85]`` inverted
       (case 26, variable 6901 dropped from the list), ``clear_mask[7]`` stuck at 1 (case 19) and
       ``clear_mask[50]`` stuck at 0 (case 24, variable 5906 listed twice), and passes with each on the
       vectors of commit ba4dd94.
     - covered
   * - M4.10
     - Every pinned APP is written as +30 or -32 instead of +31 or -31 (``ldpc_app_memory.sv`` line 92,
       bit 0 of ``forced_negative[j] ? -6'sd31 : 6'sd31`` inverted).
     - none
     - None needed. The signs, and with them the start signs, parity and flip history, are unchanged. A
       pinned variable's Q is at least 16 in magnitude in both (Q saturates at 31 and -31, and \|R_old\| is
       at most 15), so the min loop sees it as 15 either way, and the check states and every R agree.
       The pinned variable's own write-back is overwritten by the pin, and the ranking, the one place
       where \|APP\| is read, runs before any pin is set.
     - Equivalent by argument, no tool proof. A scratch copy of the reference model with pins of +30 and
       -32 gave the same outputs and the same decoder state after every attempt in the 41 cases of the
       trials, limits and pins suites and in 55,053 searched words (145,654 pinned trial attempts). A
       control copy that lets -32 reach Q unsaturated differs in 11 of the 41 cases.
       No proof was attempted. An honest scope needs the pinned APP value through the lane and the ranking,
       beyond the lane-level wrappers of tests/proofs.
     - open, equivalent by argument, not proved
   * - M4.25
     - In functional mode the dclk reset bypass passes drst_n straight on as well (``reset_sync.sv``
       line 27, ``test_mode`` stuck at 1 at the AO22's B2), so the dclk logic leaves reset at the first
       edge after the pin rises, without the synchronizer. Assertion is unchanged, since the synchronized
       input still falls later than the pin.
     - medium
     - None in the bench. At the ports the release one or two dclk edges early only moves the rise of
       cmd_ready, which the interface bounds from above only (*Athyrium-LDPC engine interface*, section
       Resets). The hazard is an unsynchronized release, which a zero-delay simulation cannot show.
     - From release 1.3, run reset_d checks the release through SYNC_STATUS and fails on this mutant (row
       M7.7). The synchronizer is also declared to sign-off's crossing check (the reset entry for drst_n
       and frst_n), which reads the design and not the mutants.
     - covered (M7.7)
   * - M4.100
     - In lane 40 the min loop starts a new layer on every slot that carries the layer-first flag, valid
       or not (``ldpc_lane.sv`` line 112, ``min_valid`` stuck at 1 in ``new_layer``), so a bubble carrying
       the flag resets the accumulator.
     - none
     - None needed. A bubble carries the fields of the slot waiting at issue, so one that carries the
       flag follows the last slot of a layer. The finished state is captured at the edge at which the first
       slot after the last one updates the accumulator, so it always holds the last valid slot's result,
       and a reset by a bubble is overwritten by the next layer's first slot.
     - Proved in make prove-mutants on tests/proofs/issue_lanes_min.sv with LANE = 40. The mutant lane sits
       beside lane 40 of the lane array, both on the array's group registers, which the issue control and the
       sequencer drive, with lookups, layer_bad and all lane data free. fifo_data, the sign buffers, app_new and
       the layer parity agree in every cycle, and the accumulator agrees where the register file takes it, in the
       cycle after a layer's last slot leaves stage 5 (the capture of check_state_rf is modelled in the wrapper).
       k-induction of 10 steps in SBY. A bounded search of 16 cycles shows the accumulators differing. A control
       copy that restarts the loop on a bubble without the flag fails the induction. No bounded search has yet
       shown the control's outputs differing (40 cycles found none).
     - covered, proved equivalent
   * - M4.103
     - The clock gate of the V2C FIFO's current word is always enabled (``ldpc_v2c_fifo.sv`` line 47,
       ``read_capture_q`` stuck at 1 in its enable), so the word also loads the waiting odd column between
       reads.
     - none
     - None needed. The write-back sum reads the word only in a cycle after a capture or an odd-slot
       load, which are the gate's enables, and a write-back sequence never stalls.
     - Proved by ``make prove-mutants`` (memories_current_gate.sv) on the FIFO and its mutant with the
       write-back, whose stage 5 input is left free like every other input. Both gates of current_q are enabled
       in the cycle before every add stage of the write-back, where the lanes take q_back, so current_q loads the
       same word in both copies before each use. The gated clock is taken as an enable on dclk, which
       memories_gate.sv proves on the netlist from clk2fflogic (a control without the enable fails). A control
       that drops odd_next from the gate's enable fails the proof with a counterexample.
     - covered, proved equivalent at every use of q_back

Survivors of the draw with seed 20261225
----------------------------------------

The draw with seed 20261225 (run mutants-6) was made once the rows above were written, on the bench of
commit 2680da1, and was not looked at before. It caught 26 of 30, at the bar, with two more proved
equivalent by the check itself, and 18 of 20 in control logic, so it passes. Its rows are M5.N for mutant
N of that draw.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M5.3
     - Bit 1 of sts_result is cleared when a decode run fails (``ldpc_sequencer.sv`` line 199, the hold
       input of the ``run_success`` multiplexer), so the port shows another result while sts_valid is low.
     - none
     - None needed. Every path from a failed decode to a status writes sts_result again, and the
       interface leaves the payload open while its valid is low.
     - Proved by ``make prove-mutants`` with the wrapper of M3.99, which now compares sts_result, like
       sts_trial, only while sts_valid is high. The proof fails on a copy that clears the bit in a FAILED
       status.
     - covered, equivalent at the interface
   * - M5.5
     - For one lane and slot position, the edge sign stored for R_old is taken from the lane 32 positions
       away (``ldpc_state_memory.sv`` line 68, bit 8 of the packing index's constant inverted). The
       check's note does not name the lane.
     - low
     - None needed in the RTL. Limits cases 34 to 37, cluster words trapped for 8 and 10 iterations and turned by
       17, 73, 87 and 18 lanes, reach the class in every lane and at every slot of the edge-sign word in a
       sign-off run.
     - The limits run (384 of 384 lanes and slots in the twelve sign-off runs, ``make check-lanes``). Scratch
       copies in which one lane and slot takes the sign of the lane 32 away fail the sign-off runs: lane 40 slot
       3 (from lane 8) fails limits case 34 (candidate list) and backpressure (trials_turned case 2, FAILED for
       RESCUED), and lane 55 slot 2 (from lane 23) fails limits case 34. The RTL passes all twelve runs.
     - covered
   * - M5.22
     - The scoreboard never sets the pending bit of one column (``ldpc_scoreboard.sv`` line 25,
       ``set_column == COL_BITS'(c)`` stuck at 0).
     - none
     - None needed, by the argument of M4.5: the mutant's pending bits are a subset of the design's.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5 for column 47, the column of slot 0. A bounded
       search shows the mutant's bit differing. The wrapper holds nothing specific to the column, so the copy for
       any other column is the same script with another number. Columns 14 and 92 were also proved that way by
       hand. The proof fails on a copy in which a set of column 76 also sets 77, whose lookup_busy differs when
       slot 115 reads column 77.
     - covered, proved equivalent
   * - M5.31
     - In lane 82, Q above +31 is not saturated (``ldpc_lane.sv`` line 50, the sign bit of the difference
       stuck at 1 in ``value > 7'sd31``), so it wraps to a negative value.
     - medium
     - None needed in the RTL. Limits cases 38 to 59, cluster words decoded in four iterations and turned, put Q
       above +31 and below -31 in every lane where the outcome depends on it.
     - The limits run (96 of 96 lanes for Q above +31 and below -31 in the twelve sign-off runs, ``make
       check-lanes``). A scratch copy whose lane 82 wraps Q above +31 fails limits case 50, which then finds no
       status within the bench's 23,200 cycles for a decoded case, because the wrapped value sends the decode
       into trials. The RTL passes all twelve runs.
     - covered
   * - M5.96
     - In lane 37 the min loop starts a new layer on every slot that carries the layer-first flag
       (``ldpc_lane.sv`` line 112, ``min_valid`` stuck at 1 in ``new_layer``).
     - none
     - None needed, by the argument of M4.100, which holds in every lane.
     - Proved in make prove-mutants on tests/proofs/issue_lanes_min.sv with LANE = 37, as for M4.100 (same
       wrapper, same bound, same control).
     - covered, proved equivalent
   * - M5.99
     - In lane 18 a new layer keeps the previous layer's second minimum as the bound for its own
       (``ldpc_lane.sv`` line 116, ``new_layer`` stuck at 0 for ``base_min2``). The check's state is wrong
       only when all 25 of its edges have magnitude 15, and its first edge then gets R of the stale minimum
       less the offset instead of 14.
     - low
     - None needed in the RTL. Limits cases 34 to 37 have checks whose 25 edges all have magnitude 15 after a
       check with a smaller second minimum, in every lane, and the reference model's candidate list changes with
       the stale value.
     - The limits run (96 of 96 lanes in the twelve sign-off runs, ``make check-lanes``). A scratch copy with the
       fault in lane 18 fails limits cases 35 and 37 (candidate lists). The RTL passes all twelve runs.
     - covered

Findings of the recovery for release 1.2
----------------------------------------

These findings come from the power report of release 1.1 (runs/power-1.rst), the hold report, the flow's
slack against sign-off's (runs/slack-1.rst) and the congestion count (runs/congestion-1.rst), and from the runs
of the recovery itself. The bench is locked at commit 91e1094, so no row adds a test. Rows P1 to P7 are numbered
in the order of the specification's recovery plan (section Power).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The 20 macros draw 1.345 pJ at every clock edge whatever their enable, and the workload run enables
       their ports in 61 to 89% of the cycles: 19.1 mW of 200.5 mW goes on idle edges (the report's corrected
       figure, runs/power-1.rst).
     - medium
     - A clock gate on every macro clock pin in the wrappers (RTL, commit 29c0ac9), opened by the port's
       read, write or chip enable, with scan_en as the test enable.
     - The locked bench's twelve runs pass on the gated RTL (sign-off bench check), the equivalence of the
       routed netlist with it and the whole sign-off of release 1.2 (runs/signoff-12.rst). The power report
       of the new layout reads 0.0 mW on idle edges and 105.7 mW for the macros, against 126.0 mW.
     - covered
   * - P2
     - Hold repair padded endpoints that met the 5 ps margin, for coupling and variation that sign-off does
       not count: 3,941 cells in spares-2's route stage, and 3,394 of its 7,268 cells sat on endpoints that
       keep +5 ps without them.
     - low
     - Hold repair pads only endpoints below the margin, and the route stage takes out every hold cell whose
       endpoints keep the margin on extracted wires.
     - ``make report-hold`` on release 1.2: 3,508 hold cells, 17 of them (0.5%) on endpoints that keep +5 ps
       without them; hold +5.1 ps in the flow (runs/hold-2.rst).
     - covered
   * - P3
     - A macro clock gate beside its macro pin, on a tree net whose driver stood 50 to 75 um away, saw
       84 ps of clock slew at SS (run recover-1), above sign-off's 60 ps limit at TT after derating.
     - medium
     - Each gate stands beside its tree driver with a buffer of its own on its clock pin, and a buffer like
       the leaf buffer drives the macro pin.
     - The flow's count of clock pins above 60 ps at SS and sign-off's clock-slew check of release 1.2.
     - covered
   * - P4
     - The rotator band of the floorplan is not enforced, and global routing left 1,876 tracks above the
       adjusted capacity (spares-2). Enforced as planned, the band raised that to 4,720 and 8,821.
     - medium
     - The plan is changed to what the flow enforces: the middle state macro under the fourth gap of the APP
       row, and the APP read register in a band of five rows under the row (runs/congestion-2.rst).
     - ``make report-congestion``: a global route of the finished layout from scratch leaves 486 tracks over,
       against 1,316 for spares-2. The flow's floorplan check places the state macros by the settings' gaps.
     - covered; the router's last incremental figure is not a measure (congestion-2)
   * - P5
     - The flow read the port budgets' reference register before extraction, 3 to 4 ps off the mean clock
       arrival, so its setup was 2.7 ps low and its input hold 4 ps high against sign-off.
     - low
     - The ECO stage, the repair on extracted wires and the hold report read the constraints once the wires
       are extracted.
     - ``make compare-slack`` on spares-2 (runs/slack-1.rst): the worst setup endpoint from +19.8 to +22.5 ps,
       the input hold within 0.5 ps of sign-off.
     - covered
   * - P6
     - Legalization moved a FIFO output flop 19 um from where the spares stage had found its group, and it
       ended 29.4 um from the nearest group, beyond the 25 um reach (run recover-8).
     - medium
     - The spares stage finds its groups on the legalized placement, and a far flop whose cluster has no room
       near its centroid gets a group near itself.
     - ``make report-spares`` on release 1.2: farthest flop 22.1 um from its group.
     - covered
   * - P7
     - The route stage stopped on a ring in one net's wires (``check_wiring``), which the router does not
       count as a violation (run recover-5).
     - low
     - The route stage routes every net that ``check_wiring`` names again before its final count.
     - Run recover-6 routed the net again and ended with no wiring fault.
     - covered
   * - P8
     - Sign-off reads hold at FF +3.0 ps on the input llr_data[226] of release 1.2, where the flow repaired to
       +5 ps and reads +5.1 ps. Release 1.1's padding of endpoints that met the margin had kept +6.9 ps.
     - low
     - None in this release. Hold is met, and a larger margin on the port paths needs another layout and sign-off.
     - Whole sign-off signoff-12 (hold met at every corner in both modes). Release 2.0 repairs to 7 ps and reads
       +5.9 ps at FF in signoff-15 (row G5).
     - open in release 1.3 (+3.2 ps), covered in release 2.0
   * - P9
     - Wire length of release 1.2 is 882,443 um, 1.2% above release 1.1's 871,712 um, where the recovery aimed
       below it. The floorplan that brings the congestion under 500 tracks costs wire with the gated netlist.
     - low
     - None in this release (runs/congestion-2.rst).
     - Whole sign-off signoff-12. Release 2.0 has 895,909 um after repair at 625 ps (signoff-15).
     - open
   * - P10
     - The floorplan places the 38 south pins by the middle state macro, so moving that macro to the fourth gap
       of the APP row moved them 49.68 um east (dclk from x = 162.29 to 211.97 um), where release 1.2 was to
       keep release 1.1's pins. The floorplan check holds sides and order, not positions, and passed.
     - medium
     - Release 1.3 moves the 38 pins back to release 1.1's places by a metal-only change on release 1.2's
       layout (the metal stage), from a pin plan generated from spares-2's DEF. The floorplan still places
       them by the macro, and the specification's floorplan section names the pin plan as their source.
     - ``make check-pins``, which fails on release 1.2's DEF (38 pins differ) and passes on the metal stage's;
       ``scripts/compare_pins.py`` against spares-2's DEF finds 0 moved (runs/metal-1.rst).
     - covered
   * - P11
     - The pins of P10, put back on release 1.2's layout, lengthen the dclk root by about 5 um. The capture
       clock of an input flop then comes about 2 ps later at FF, and the port budgets' reference register,
       launched without common path credit, moves by less, so sign-off read hold on north inputs down to
       +2.2 ps (run metal-1), below release 1.2's +3.0 ps.
     - medium
     - The metal stage pads the 23 input paths that read below 4.5 ps from spare cells of the nearest groups
       (buffers, inverter pairs and gates with every input on the signal), with no cell added or moved.
     - Sign-off's slack and frozen checks on run metal-3: hold +3.2 ps at FF on an internal path, every port
       path above +4.0 ps, frozen 9 of 9 with the 54 listed changes (runs/metal-1.rst).
     - covered

Survivors of the draw with seed 20261229
----------------------------------------

The draw with seed 20261229 (run mutants-7) was made once on the RTL of release 1.2 and the locked bench of
commit 91e1094, and was not looked at before. It caught 28 of 30 and 17 of 20 in control logic, with one more
proved equivalent by the check, so it passes. Its rows are M7.N for mutant N of that draw. With the bench locked,
none was analysed in release 1.2. Release 1.3 answers each of them (rows below, and runs/mutants-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M7.5
     - Bit 4 of one pin position's compare in the APP pin override is stuck at 0 (``ldpc_app_memory.sv`` line
       84), so a pin at some positions would land on another lane or on none.
     - low
     - None needed in the RTL. Pins case 11, cluster seed 84115 turned by 61 lanes, puts c1 at lane position 95
       and c2 at 84 in a rescue by trial 9. Other positions of c1 and c2 stay covered by the lanes run only
       (*Testbench*, section Limits).
     - The pins run. A scratch copy whose c2 compare for lane 84 never matches fails pins case 11 (FAILED after
       14 trials, expected RESCUED by trial 9), and the RTL passes all twelve runs. The lanes run, in ``make
       check-lanes-all``, holds every slot at every lane position at +31.
     - covered for c2 at lane position 84; the class by slot is open in the sign-off runs
   * - M7.7
     - In func mode the dclk reset bypass passes drst_n on as well (``reset_sync.sv`` line 27,
       ``test_mode`` stuck at 1 at pin B2 of the bypass), so the dclk logic leaves reset at the first edge
       after the pin rises, without the synchronizer. Assertion is unchanged. This is the mutant of M4.25.
     - medium
     - The release that *Athyrium-LDPC engine interface*, section Resets, specifies (two flops, taking
       effect at the second or third edge after the pin), seen through SYNC_STATUS. Four dclk resets are
       released where an fclk edge falls between the first and second dclk edges after the pin, and
       SYNC_STATUS read from the next fclk edge must still show dclk_reset.
     - Run reset_d, which fails on a scratch copy of the RTL with the mutant at all four releases
       (SYNC_STATUS 0x00000001) and passes on the RTL. It answers M4.25 as well. The redraw of
       seed 20261229 on the bench of commit 7c16f87 (mutants-10) caught mutant 7 in reset_d.
     - covered
   * - M7.93
     - Every access whose data phase waits is held until the first snapshot after a reset has landed, not
       only a read of a snapshot register (``ahb_registers.sv`` line 111, ``!write & snapshot_word`` stuck
       at 1 in ``snapshot_wait``). A read of ID, CONFIG or SYNC_STATUS soon after an fclk reset takes extra
       wait states.
     - low
     - Eight reads of ID, CONFIG and SYNC_STATUS back to back from the fourth fclk edge after an frst_n
       pulse, each of which must take its one wait state (*Athyrium-LDPC engine interface*, section
       Registers).
     - Run reset_f, which fails on a scratch copy of the RTL with the mutant (the first read takes 4 wait
       states) and passes on the RTL. The redraw of seed 20261229 on the bench of commit 7c16f87 (mutants-10) caught mutant
       93 in reset_f.
     - covered
   * - M7.98
     - ``group_next[2:0] == 3'd7`` stuck at 1 in the unload gearbox's ``beat_ends_next``
       (``unload_gearbox.sv`` line 54), so unl_ready falls whenever the output register is full, also before
       a group that does not end a beat.
     - none
     - None needed. The gearbox only takes groups later, the credit FIFO of the unload holds them, and no
       group or beat is lost. The interface fixes no latency for the decoded-data beats.
     - Not killed. Clean case 0 unloaded with dec_ready held low for 12 cycles at each of its 33 beats
       stalls the gearbox at every beat phase. A scratch copy with the fault passes all twelve sign-off
       runs. The clean run, a sign-off run, fails copies with the phase 7, phase 2 or phase 5 term stuck
       at 0, which load a beat into a full output register (the runs of commit 31a61e0 also caught those).
     - open, accepted survivor
   * - M7.102
     - When a ranking ends with trials planned, the sequencer takes the pins of trial 1 with bit 2 of
       pin_valid cleared (``ldpc_sequencer.sv`` line 282, ``pin_valid[2]`` stuck at 0 at the false input
       of the ``planned == '0`` multiplexer).
     - none
     - None needed. Trial 1 pins c0 alone, so that bit is 0 in the design too.
     - Equivalent, proved by ``make prove-mutants``: the design's and the mutant's sequencer, every input
       free, agree on every output in every cycle, by induction with trial 0 holding no pin and the ranking
       states holding trial 0. A bounded search first shows the mutated path taken (12 cycles), and the
       proof fails on copies that clear bit 0 or set bit 2 there. The check's own proof did not settle it,
       and it survives the redraw mutants-10.
     - covered, equivalent

Survivors of the draw with seed 20261226
----------------------------------------

The draw with seed 20261226 was made on the RTL of release 1.2 and the bench of commit 91e1094 (run mutants-8),
and caught 29 of 30 (one by a hang) and 15 of 20 in control logic. Its rows are M6.N for mutant N of that draw.
Redrawn on the bench of commit d4b5929 (mutants-12), it caught 101 in limits and 107 in ahb, and 20, 90, 102 and
104 survive. Three of them were followed in a scratch simulation of the twelve runs of the bench of commit
7c16f87 (689,996 dclk cycles out of reset), in which a copy of the RTL computed each
mutant's register beside the design's and counted the cycles in which the two differ where the design
reads them. Each count is nonzero for a shadow that is deliberately wrong, and the scratch copy is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M6.20
     - A scoreboard bit is cleared in every cycle in which its own clear does not arrive
       (``ldpc_scoreboard.sv`` line 27, ``clear_valid && clear_column == c`` inverted), so it lasts one
       cycle after its set, and longer only if the clear comes in the very next cycle.
     - none
     - None needed, by the argument of M4.5. A column's clear comes from its write-back, many cycles after
       its set, so the mutant's pending bits are a subset of the design's. lookup_busy stays 0 in both,
       and write_idle is covered by the issue control's and the write-back's active.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5, by k-induction of two steps, the second showing
       that a column's clear never arrives in the cycle after its set. A bounded search first shows the mutant's
       bits differing. The proof fails on a copy that never clears column 42.
     - covered, proved equivalent
   * - M6.90
     - The layer number of the slot at issue is also updated in cycles in which issue does not advance or
       no run is active (``ldpc_issue.sv`` line 90, ``advance && a_valid`` stuck at 1 for a_layer).
     - none
     - None needed. The number changes only at a layer's last edge, and clears at a run's last slot. Issue
       is held only at an iteration boundary, while the third slot of the next iteration waits, because
       the scoreboard never holds it (M4.5). A run stops at its last slot, which clears the number, or at
       a kill during that hold. The mutant's number therefore never differs from the design's.
     - Proved in make prove-mutants on tests/proofs/issue_lanes_layer.sv. The design's and the mutant's issue
       control run side by side behind the sequencer, with every other input free, and agree at every output in
       every cycle by k-induction of 4 steps. The state memory address is compared while op_valid is high, and
       the layer number of empty slots is not compared, because after a reset in the middle of a run the mutant's
       number can step while no run is active and nothing reads the layer of an empty slot. The proof assumes
       that no scoreboard lookup fails. That assumption is proved on tests/proofs/issue_lanes_no_stall.sv, which
       takes the sequencer, the issue control, the scoreboard and the write-back: the pending slots form a window
       of at most 32 slots behind the slot looked up, and two slots of one column in this code table are at least
       47 slots apart (k-induction of 4 steps). Without the assumption a bounded search of 36 cycles makes the
       mutant's a_layer differ at a failed lookup on a layer's last edge, and the induction fails. A control copy
       that steps the number in every waiting cycle is not proved, and a scoreboard copy that never clears column
       14 fails the no-stall proof.
     - covered, proved equivalent under no failed scoreboard lookup
   * - M6.102
     - The edge-sign read is also made for the slots of parity and ranking passes (``ldpc_issue.sv`` line
       237, ``stage[0].decode`` stuck at 1 in ``sign_read``). A pass has one iteration, so this is one
       more read of sign word 0 at its last slot, which every lane then loads into its R_old sign buffer.
     - none
     - None needed. A pass never reads R_old. The next decode reads it only from its second iteration, and
       its own read at the last slot of the first iteration loads the buffers again before that. The extra
       read takes slot position 3 of the four-slot cycle, which no other operation on the state macros
       uses, and leaves their contents unchanged.
     - Proved in make prove-mutants on tests/proofs/schedule_sign_read.sv. The sequencer drives the design's and
       the mutant's issue control side by side, each with its own state memory on one-word models of the state
       macros (a free tracked address, zero at the start in both), with lookups, layer_bad, flip_diff, the
       memory's write data and all lane data free. The design's lane array runs on the original memory and a
       mutant lane sits beside lane 45 on the mutant's loads. The issue outputs, the prefetch where the register
       file takes it and that lane's outputs agree in every cycle (fifo_data where the FIFO writes it), by
       k-induction of 8 steps in SBY. The strengthening follows the design's own sign read from issue to the
       lanes' load register, so that a buffer changed by an extra read is loaded again before a slot with R_old
       reaches the lane. A simulation of a failed one-iteration decode and its parity pass shows the mutant's
       sign_read differing at the pass's last slot. A control copy that drops the read at an iteration's last
       slot fails the induction, and a simulation of a two-iteration decode shows its lane outputs differing at
       the start of the second iteration.
     - covered, proved equivalent
   * - M6.107
     - LAST_STATUS.result follows the status result in every cycle but a status transfer
       (``status_counters.sv`` line 88, ``status_transfer`` inverted for last_result). It shows a
       codeword's result once the sequencer has decided it, before the status is transferred, beside the
       tag, trial and iterations of the status before.
     - low
     - A DECODED codeword after a LOAD_ERROR, with its status held back by the scheduler for 2.1 us, longer
       than the snapshot bound, and LAST_STATUS read before the transfer (*Athyrium-LDPC engine
       interface*, section LAST_STATUS).
     - Run ahb, which fails on a scratch copy of the RTL with the mutant (LAST_STATUS 0x8000000c for
       0x8000030c) and passes on the RTL. The same draw on the bench of commit 7c16f87
       (mutants-9) caught mutant 107 in ahb.
     - covered
   * - M6.101
     - Bit 5 of the issue control's iteration count ``a_iteration`` stuck at 0 (``ldpc_issue.sv`` line 77),
       so no attempt counts past iteration 31 and a decode with max_iter above 32 never ends.
     - medium
     - None needed in the RTL. Limits case 33 runs a noisy codeword for exactly 33 iterations.
     - The limits run, a sign-off run, so the sign-off mutant check sees it. A scratch copy with the bit
       stuck at 0 fails limits case 33 (no status within 66,400 cycles), passes the other eleven sign-off
       runs, and passed all twelve runs on the vectors of commit 31a61e0. Stuck at 1, the count jumps past
       32 after the first iteration, and the old runs already failed it (noisy case 0 reports 34 iterations
       for 2).
     - covered; the redraw mutants-12 caught mutant 101 in limits
   * - M6.104
     - ``beat_ends_next`` stuck at 1 in the unload gearbox's ``!beat_ends_next`` (``unload_gearbox.sv`` line 63,
       the logic of unl_ready), so unl_ready falls whenever the output register will be full, also before a
       group that does not end a beat.
     - none
     - None needed. As with M7.98, the gearbox only takes groups later, the unload's credit FIFO holds them,
       and no group or beat is lost. The interface fixes no latency for the decoded-data beats.
     - Not killed: the redraw mutants-12 ran the twelve sign-off runs on it, among them the clean run with
       dec_ready held low at each of the 33 beats, and every beat and status was checked and passed.
     - open, accepted survivor (latency only)

Survivors of the draw with seed 20261230
----------------------------------------

The draw with seed 20261230 (run mutants-11) was made once on the RTL of release 1.2 and the bench of commit
d4b5929, and caught 25 of 30, below the bar of 26, with one more set aside by the check, and 18 of 20 in control
logic. Its rows are M11.N for mutant N of that draw. Five of them were followed in a scratch simulation of the
twelve runs of the bench of commit 2aeffb0 (709,328 dclk cycles out of reset), in which a copy of the RTL computed
each mutant's register or macro contents beside the design's and counted the cycles in which the two differ where
the design reads them. Each count is nonzero for a shadow that is deliberately wrong, and the scratch copy is not
kept.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M11.4
     - The fresh flag of issue stage 1 is stuck at 1 (``ldpc_issue.sv`` line 197, ``stage[298]``), so a kill
       drops the slot in stage 1 from the scoreboard set and from stage 2 whether or not it is fresh, and
       stages 2 to 6 carry the flag set. M4.2 had the same bit stuck only where set_valid reads it (line 214),
       so this mutant is analysed on its own.
     - none
     - None needed. A kill follows the decision on an iteration's last slot, and every valid slot in stages 0
       to 2 was issued after that slot, so the design marks it fresh and drops it too. Nothing reads the flag
       in stages 2 to 6.
     - Equivalent, proved by ``make prove-mutants`` with the wrapper of M3.11: all outputs and every stage field
       but the flag (and the flip rule of an empty slot) agree in every cycle. A simulation of one converging decode first shows a kill that meets
       stage 1 empty and unmarked, where the mutant's flag differs. The proof fails on a copy that holds the
       flag at 0, which keeps a valid stage-1 slot through the kill of a two-iteration decode that converges
       after its first and so changes set_valid. In the scratch simulation stage 1 held a valid slot at 51 of
       the 62 kills, each of them fresh, and was empty at the other 11.
     - covered, equivalent
   * - M11.11
     - The scoreboard never sets the pending bit of one column (``ldpc_scoreboard.sv`` line 25,
       ``set_column == COL_BITS'(c)`` stuck at 0). This is the mutant of M5.22, on the same line and signal.
       Neither draw's note names the column.
     - none
     - None needed, by the argument of M4.5 and M5.22. The mutant's pending bits are a subset of the design's,
       lookup_busy stays 0 in both, and write_idle is covered by the issue control's and the write-back's
       active.
     - Proved by ``make prove-mutants`` as M5.22, the same mutant (column 47 in the script, columns 14 and 92 by
       hand). The wrapper holds nothing specific to the column. The proof fails on a copy in which a set of
       column 76 also sets 77.
     - covered, proved equivalent
   * - M11.19
     - The write enable of V2C FIFO macro 0 is stuck at 1 (``sram_sp_64x256.sv`` line 23, pin we_in), so each
       FIFO read also writes the staged word into the pair being read. This is the fault of mutant 27 of the
       release 1.0 draw (row M27), now behind the wrapper's clock gate, which opens in exactly the cycles of
       the chip enable.
     - none
     - None needed, by the argument of M27. The macro model returns the old word in a write cycle, and the pair
       that the extra write overwrites has just been read. It is written again before its next read, since
       reads follow writes in order, fewer than 64 pairs wait and a run start sets both pointers to 0.
     - Proved in two parts. ``make prove-mutants`` (memories_fifo_macro.sv) proves the wrapper with we_in at 1
       equal to the original after every read, under the macro model reduced to one word at a free address and on
       the netlist from clk2fflogic, provided that no word is read twice without a write in between. Without that
       order, and on a control that writes only in read cycles, the proof gives a counterexample. The order
       itself, together with no FIFO write and read in one cycle, is checked on the sequencer, issue control,
       scoreboard, write-back and FIFO pointers (memories_fifo_order.sv) by open_memories.sh with abc pdr, which
       did not decide it within 1500 s.
     - open, undecided (read order, abc pdr for 1500 s)
   * - M11.20
     - The reset value of the flip memory's read_q is 1 (``ldpc_flip_memory.sv`` line 49), so the three
       flip-history macros are read at every dclk edge in reset and at the first edge after it, at whatever
       column the read address register holds.
     - none
     - None needed. A read changes no macro contents. Every user of the flip register (the tracker at issue
       stage 2, a flag clear, the ranking and the unload) takes it two cycles after a read of its own, which
       replaces the extra read's data.
     - Proved by ``make prove-mutants`` (memories_flip_read.sv) on the flip memory and its mutant with the
       sequencer, issue control, write-back and unload that issue its reads and take the flip register, every
       other input free. In both copies a read is issued three cycles before every use (the tracker at issue
       stage 2, a flag clear, the ranking at the write-back's write stage and the unload's push), and the read
       and write port registers agree, so the flip register and the macro contents agree wherever they are used.
       The flip register and the macros are the same logic in both copies and are left out, with the read clock
       gate taken as an enable (memories_gate.sv). A bounded search shows read_q differing after a reset edge,
       and a control that drops the tracker's read request gives a counterexample within 12 cycles.
     - covered, proved equivalent at every use of the flip register
   * - M11.29
     - The write enable of state macro 1 is stuck at 1 (``sram_sp_256x128.sv`` line 23, pin we_in), so each
       edge-sign read and state prefetch for lanes 32 to 63 also writes the word that the data register holds
       into the word being read.
     - none
     - None needed. The macro model returns the old word in a write cycle, and every word that is read is
       written again before its next read. An edge-sign word is written 9 slots after its read (words 73 and
       74 at slots 0 and 4 of the next iteration), and a layer's state words are prefetched in the layer
       before it and stored in the layer after it. In a run's first iteration no word is read before it is
       written there.
     - Proved in two parts. ``make prove-mutants`` (memories_state_macro.sv) proves the wrapper with we_in at 1
       equal to the original after every read, under the macro model reduced to one word at a free address and on
       the netlist from clk2fflogic, provided that no word is read twice without a write in between. Without that
       order, and on a control that writes only in read cycles, the proof gives a counterexample. The order
       itself is checked on the sequencer, issue control and state memory registers (memories_state_order.sv) by
       open_memories.sh with abc pdr, which did not decide it within 1500 s.
     - open, undecided (read order, abc pdr for 1500 s)
   * - M11.96
     - LAST_STATUS.trial follows the status trial in every cycle but a status transfer (``status_counters.sv``
       line 88, ``status_transfer`` inverted for last_trial). It shows a held-back status's trial beside the
       tag and result of the status before. This is the fault of M6.107 in the trial field. The held-back
       status of the ahb run was a DECODED codeword, whose trial 0 matched the status before.
     - low
     - A codeword rescued by trial 2 behind a status of trial 0, its status held back at sts_ready for longer
       than the snapshot bound (2 us), and LAST_STATUS read before the transfer (*Athyrium-LDPC engine
       interface*, section LAST_STATUS).
     - Run ahb from commit 2aeffb0, which fails on a scratch copy of the RTL with the mutant (LAST_STATUS
       0x8001200d for 0x8001000d) and passes on the RTL. No draw has run on that bench yet.
     - covered
   * - M11.101
     - In the fclk half of the crossing reset, a round left pending by a reset starts only while the dclk
       acknowledge, as synchronized into fclk, is still high (``crossing_reset.sv`` line 40,
       ``!peer_acknowledge_sync`` inverted). The redraw of seed 20261230 on commit 88672d1 has it as mutant
       102. A reset that the fclk half sees at exactly the two edges after its handshake ends meets that
       acknowledge still high at both, so the half leaves reset with the round pending and no request.
       The mutant then never raises the request. The fclk half of every crossing stays in reset until the
       next frst_n, SYNC_STATUS reads 0x00000001, a CONFIG write never reaches dclk and a read of a snapshot
       word never completes, while the design starts the round once the acknowledge falls.
     - medium
     - None in the RTL, since line 40 is the design's handling of this case. The reset is legal. A 7.5 ns
       frst_n pulse whose fall and rise both land in the aperture of the reset synchronizer's first flop
       can be sampled low at two edges only, because each change takes effect at the second or third edge
       (*Athyrium-LDPC engine interface*, section Resets), which is the two-edge minimum that M13.28
       assumes. The failing sequence is a first frst_n pulse of six fclk cycles or more, then a second pulse
       falling just after the first fclk edge after the pin rose and rising 7.5 ns later, with both samples
       near the edges resolved high. The reset_f run gains that case, with a pulse of 2.2 fclk cycles
       standing in for the two-edge outcome because simulation has no metastability, followed by a CONFIG
       write in the first cycle, SYNC_STATUS read until config_pending is 0, and a trials case run with
       the new limit.
     - The reset_f run with the two-edge case, which fails on a scratch copy of the RTL with the mutant in
       the fclk half ("SYNC_STATUS still 0x00000001 1020 ns after a configuration write or reset") at
       625 and 714 ps and passes on the RTL (36,298 dclk cycles instead of 34,457). The twelve runs without
       the case pass the mutant, as the draw found. A two-clock search of both halves, design beside mutant
       (not kept), finds the outputs differing after 40 steps when the synchronized frst_n may be low for
       two edges. With three edges or more and three dclk edges or more inside each fclk cycle, abc pdr
       proves them equal, and with three edges and only two dclk edges per fclk cycle the outputs differ
       again. The same inversion in the dclk half as well fails the reset_d run.
     - covered

Survivors of the draws with seeds 20261231 and 20270102
-------------------------------------------------------

The draws with seeds 20261231 (run mutants-13) and 20270102 (run mutants-14) were each made once on the RTL of
release 1.2 and the bench of commit 2aeffb0. Mutants-13 caught 25 of 30, below the bar of 26, and 20 of 20 in
control logic. Mutants-14 caught 26 of 30 and 18 of 20, which passes. Their rows are M13.N and M14.N for mutant
N of each draw. The place of a mutant that the check's note leaves open (the lane of M13.0, M14.6, the column
of M13.15 and M14.12) was read from the check's mutated netlist. Most rows rest on a scratch simulation of
the twelve runs (709,314 dclk cycles out of reset), in which a copy of the RTL computed each mutant's register
or macro output beside the design's and counted the cycles in which the two differ where the design reads
them. Its bench is that of commit 2aeffb0 except in the ahb run, where two single writes are each followed by
a read of ID. For M13.15, M13.23, M14.12 and M14.106 a control copy that is deliberately wrong shows that the
count sees a difference. M14.9 and M14.92 had no control. The scratch copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M13.0
     - Bit 4 of pin c1's position is inverted in its compare with lane 95 (``ldpc_app_memory.sv`` line 84,
       ``pin_position[11]``), so c1 at lane position 79 is also placed on lane 95, and c1 at position 95
       is not placed at all. This is the class of M7.5 (bit 4 of c2's compare for lane 84).
     - low
     - None needed in the RTL. Pins case 11 puts c1 at lane position 95 in a rescue by trial 9.
     - The pins run. A scratch copy with the mutant fails pins case 11 (FAILED after 14 trials, expected RESCUED
       by trial 9), and the RTL passes all twelve runs. c1 at lane position 79, the other position that the
       mutant moves, is not held by a sign-off case.
     - covered
   * - M13.3
     - SYNC_STATUS.config_pending falls one cycle after a write or after the fclk crossing reset ends,
       whether or not the copy was sent (``ahb_registers.sv`` line 188, ``!config_sent`` stuck at 0). A
       CONFIG or COUNTER_CLEAR write that arrives while the previous copy is in flight is then never sent.
       config_pending reads 0 once the earlier copy lands, while dclk keeps the older trial limit, and a
       counter clear waits for the next write. After a reset the copy is sent in the first cycle out of the
       crossing reset in both, so only a write that meets a copy in flight differs, also one made while
       the copy of a reset is in flight.
     - medium
     - Two writes back to back, the second while the copy of the first is in flight, then SYNC_STATUS read
       until config_pending is 0 and the second value used (*Athyrium-LDPC engine interface*, sections CONFIG
       and SYNC_STATUS). In the ahb run, CONFIG 1 then CONFIG 15 before the trials case run with limit 15,
       and CONFIG then COUNTER_CLEAR in place of the single clear write.
     - The ahb run after release 1.3 (the bench on main, not that of the release commit). In the twelve runs
       of release 1.3 no write met a copy in flight. A scratch copy of the bench with the two pairs
       fails the ahb run on a copy of the RTL with the mutant ("trials case 0 with CONFIG 15 written right
       behind CONFIG 1: sts_result FAILED, expected RESCUED", sts_trial 1 for 2, and "after COUNTER_CLEAR,
       DECODED_COUNT: 0x010 reads 0x00000005, expected 0x00000000"). Each pair fails alone, and the ahb
       run with neither passes the mutant. The design passes with both pairs (37,346 dclk cycles in the
       ahb run). The mutant also passes reset_d, reset_f and test_mode. The bench's ahb run with the pairs
       fails again on a copy with the mutant (sts_result FAILED for RESCUED) and passes on the RTL.
     - covered after release 1.3
   * - M13.15
     - A clear of column 46 also clears the pending bit of column 42 (``ldpc_scoreboard.sv`` line 27, bit 2
       of ``clear_column`` stuck at 0 in the compare with 42).
     - none
     - None needed, by the argument of M4.5 and M6.20. The mutant only clears a bit early, so its pending
       bits are a subset of the design's. lookup_busy stays 0 in both, and write_idle is covered by the
       issue control's and the write-back's active.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5. The mutant's bits never differ from the
       design's, because column 42's slot 200 clears two cycles before slot 202 of column 46 and its other slots
       are far from 46's. A simulation of one decode therefore shows only that a clear of column 46 reaches the
       mutated term. The proof fails on a copy that never clears column 42.
     - covered, proved equivalent
   * - M13.23
     - The read enable pin of APP macro 0 is stuck at 1 (``sram_1r1w_128x64.sv`` line 33, pin ren_in).
     - none
     - None needed. The read clock of the macro comes from the wrapper's clock gate, which opens exactly in
       the cycles of read_en in func mode, so the pin differs only at edges that the macro never sees. In
       shift mode (scan_en high) the gate opens at every edge and the mutant's macro reads each time. A
       capture would then take other read data, which the interface leaves open (*Athyrium-LDPC engine
       interface*, section Ports, scan_en).
     - Proved equivalent in func mode by ``make prove-mutants`` (memories_app_read.sv). The wrapper macro and its
       mutant run side by side with scan_en held at 0 and every other input free, with the macro model reduced to
       one word at a free address (memories_word_models.sv) and on the netlist from clk2fflogic, so that the
       latch of the read clock gate is modelled as it is. The induction closes at length 1, and a bounded search
       shows the mutant's ren_in differing. The same proof gives a counterexample with scan_en free, and on a
       control that ties ren_in to 0.
     - covered, proved equivalent under scan_en held at 0 (func mode) and the macro model
   * - M13.28
     - In the fclk half of the crossing reset, crossing_hold takes pending, request and the peer's reset at
       the edges inside a reset too, rather than being set (``crossing_reset.sv`` line 48, frst_n stuck at 1
       in the logic of crossing_hold). The acknowledge keeps its reset. M24 and the default draw's 23
       changed the same register at line 52, outside reset, so this mutant is analysed on its own.
     - none
     - None needed. The mutant differs only after the first edge of a reset, where all three are 0. rst_n
       still holds crossing_rst and the acknowledge there, and pending is set from that edge on. A reset
       seen at a single edge would leave crossing_rst low for one cycle after it. That needs an frst_n pulse
       below the 7.5 ns minimum (*Athyrium-LDPC engine interface*, section Resets).
     - Equivalent for resets of two edges or more, proved by ``make prove-mutants`` (tests/proofs,
       crossing_hold.sv), which assumes that length. A bounded search first shows crossing_hold differing.
       The proof fails without the assumption (crossing_rst 0 for 1 after a one-edge reset), and on a copy
       that resets crossing_hold to 0. In the scratch simulation 76 fclk resets made the mutant's
       crossing_hold differ at 74 first edges, with rst_n still low at the next edge each time.
     - covered, equivalent under the reset minimum
   * - M14.5
     - ``!beat_ends_next`` stuck at 0 in the unload gearbox's unl_ready (``unload_gearbox.sv`` line 63), so
       unl_ready falls whenever the output register will be full. This is the mutant of M6.104, on the same
       line and term.
     - none
     - None needed, by the argument of M6.104 and M7.98. The gearbox only takes groups later, and no group
       or beat is lost. The interface fixes no latency for the decoded-data beats.
     - Not killed. The draw ran the twelve sign-off runs on it, among them the clean run with dec_ready held
       low at each of the 33 beats, and every beat and status passed.
     - open, accepted survivor (latency only)
   * - M14.6
     - At lane position 3 the negative polarity of pins c0 and c1 is lost (``ldpc_app_memory.sv`` line 91,
       ``forced_negative[3]`` stuck at 0 after pins c0 and c1), so they are pinned to +31. c2 keeps its
       polarity there. A rescue that needs c0 or c1 at -31 in lane position 3 then fails.
     - medium
     - Pins cases 9 and 10: pins case 0 (seed 1007) turned by 62 lanes, which puts c0 at lane position 3 for the
       rescue by trial 2 (-31), and pins case 3 (seed 1957) turned by 6 lanes, which puts c1 at lane position 3
       for trial 4 (-31). Pins cases 12 to 71 hold c0 at -31 at 60 further positions.
     - The pins run. A scratch copy with the mutant fails pins case 9 (sts_result FAILED, expected RESCUED) and
       case 10 (sts_trial 6, expected 4), and the RTL passes all twelve runs. The sign-off runs hold a pin at -31
       where it matters at 79 of the 96 lane positions (any slot) and at 83 of the 288 slot positions
       (*Testbench*, section Lanes reached).
     - covered
   * - M14.9
     - The V2C FIFO's read_issued_q has no reset (``ldpc_v2c_fifo.sv`` line 81, drst_n stuck at 1 in the
       logic of read_issued_q), so it takes read_next at the edges inside a dclk reset.
     - none
     - None needed. Only read_capture_q reads it, and that register keeps its reset. read_next comes from
       the write-back's and the issue control's registers, which the first reset edge clears, so from the
       second edge read_issued_q is 0 in both. A dclk reset lasts at least 10 edges (*Athyrium-LDPC engine
       interface*, section Resets).
     - Proved by ``make prove-mutants`` (memories_fifo_reset.sv) on the FIFO and its mutant, with the issue
       control and the write-back that form read_next and every other input free, for dclk resets of two edges or
       more (*Athyrium-LDPC engine interface*, section Resets, gives at least 10). The registers that steer the
       FIFO datapath agree in every cycle, and the datapath is the same logic in both copies, so q_back agrees. A
       36-cycle search shows read_issued_q differing inside a reset. Without the reset length the same search
       finds a reset of one edge that changes read_capture_q, and a control with read_issued_q reset to 1 fails
       the proof with a counterexample.
     - covered, proved equivalent under a dclk reset of two edges or more
   * - M14.12
     - The scoreboard never sets the pending bit of column 77 (``ldpc_scoreboard.sv`` line 25, set_valid
       stuck at 0 in the term for 77). This is the effect of M5.22 and M11.11 on the same line, reached
       through set_valid.
     - none
     - None needed, by the argument of M4.5 and M5.22. The mutant's pending bits are a subset of the
       design's, lookup_busy stays 0 in both, and write_idle is covered by the issue control's and the
       write-back's active.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5. A simulation of one decode first shows the
       mutant's bit of column 77 differing when slot 115 is set. The proof fails on a copy in which a set of
       column 76 also sets 77, whose lookup_busy differs when slot 115 reads column 77.
     - covered, proved equivalent
   * - M14.92
     - The issue control takes every iteration as a later one for the state memory schedule
       (``ldpc_issue.sv`` line 232, later_iteration stuck at 1). In iteration 1 the mutant adds the
       edge-sign reads at each fourth slot, the edge-sign writes of slots 0 and 4 (words 73 and 74), the
       state prefetches of layers 0 to 10 and the stores of layer 0.
     - none
     - None needed. The extra operations take the same slot positions and addresses as in later
       iterations, so no two meet on the port. Iteration 1 reads no R_old. The design's own sign read at
       its last slot and its prefetches in its last layer and in every later layer load the buffers again
       before their first use. Each word that an extra write fills is written again before the design
       reads it, since the design reads no word in a run before writing it.
     - Equivalent by argument under the macro model, no tool proof. In the scratch simulation the mutant
       made 38,822 extra reads and 1,974 extra writes. The design never read a word whose last write was
       an extra one, and no slot with R_old reached issue in iteration 1.
       A proof was tried on the state memory scope of M6.102 and not finished: a bounded search in that scope
       fails at step 8 on the assertion that both memories take the same writes, as the mutant adds writes in
       iteration 1, and a proof needs a last-writer invariant for words 73 and 74 and the layer 11 state words.
     - open, equivalent by argument, not proved
   * - M14.106
     - Bit 4 of the slot number at issue inverts in every cycle in which it does not advance
       (``ldpc_issue.sv`` line 90, ``a_slot[4]`` inverted in the hold of ``advance && a_valid``). The ROM
       reads its own copy, rom_slot.
     - none
     - None needed. While a run is active, issue stops only for the four-cycle hold at an iteration boundary
       or for a failed lookup, which stops it for two cycles, so the bit has returned at the next advance.
       A kill ends the run without the flip, and a run start clears the number. Empty entries carry the
       flipped bit, but the lanes take slot bits 1:0 only and every other reader of a slot is gated by its
       valid bit.
     - Proved in make prove-mutants on tests/proofs/issue_lanes_slot.sv. The design's and the mutant's issue
       control run side by side behind the sequencer, with every other input free (failed lookups included), and
       agree at every output in every cycle by k-induction of 4 steps. Bit 4 of the slot number of an empty slot
       is not compared, since the lanes take bits 1:0 of it, the FIFO bit 0, and every other reader is gated by
       valid. A bounded search of 20 cycles shows the mutant's bit differing inside a run, at a failed lookup. A
       control copy that sets the bit instead of inverting it is not proved, and a search of 24 cycles finds its
       outputs differing.
     - covered, proved equivalent

Findings of the 1.6 GHz grade
-----------------------------

These findings were raised while release 2.0 was taken to 625 ps on release 1.3's outline, pins and macros.
The runs are in runs/speed-1.rst and runs/chain-1.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - Release 1.3's layout at 625 ps misses setup at SS on 679 endpoints, worst -42.7 ps in the ranking tree,
       then the ports (-41.7), the inverse rotator (-37.2), issue control, status counters and lane loop.
     - high
     - Timing repair at 625 ps, the ranking and sequencer changes of G2 and G3, SLVT clock buffers (see the
       specification, section *Speed grade of release 2.0*).
     - Run speed-1 (the class count) and the slack check of each later run; release 2.0's whole sign-off.
     - covered
   * - G2
     - The ranking tree's eight-to-one pick runs through 20 logic levels, -42.7 ps at SS (speed-1).
     - medium
     - Each pick compares every pair at once and selects one-hot, with the same result as the tree, ties and
       an empty set included.
     - Equivalence of the netlist synthesized from the new RTL against release 1.3's RTL passes; the ranking
       class is above +31 ps at SS in speed-3 and later.
     - covered
   * - G3
     - cmd_valid, rpl_ready and sts_ready reach the sequencer state through the enable and next-state logic of
       every state, +5.5 ps at SS after the flow's repair (speed-3), under the 360 ps input budget.
     - medium
     - The state that a handshake brings is chosen last, behind the next state of the other conditions.
     - Equivalence against release 1.3's RTL passes; the port class is +20.9 ps at SS in speed-4.
     - covered
   * - G4
     - At 625 ps the bench's reset_f and test_mode runs find cmd_ready high 16 dclk edges (10 ns) into an fclk
       reset on release 1.3's RTL, since the reset takes up to 7.5 ns in the fclk domain and five dclk edges
       after it.
     - high
     - The configuration's valid bit falls with the synchronized request of the fclk half's crossing reset,
       two edges before the crossing hold, and closes the command port.
     - reset_f and test_mode, which fail on release 1.3's RTL at 625 ps (3 and 1 misses) and pass on the new
       RTL at 625 and 714 ps; sign-off's bench check at 625 ps.
     - covered
   * - G5
     - Sign-off reads hold at FF 1.5 to 2 ps below the flow on macro and register-file paths, and 2.6 ps and
       more below it on the north inputs, whose registers clock 27 ps after the port budgets' reference register
       (speed-3: +3.0 ps; speed-4: +4.4 ps on llr_data[2]).
     - medium
     - The flow repairs hold to 7 ps, and the ECO stage repairs the north inputs 3 ps tighter still.
     - Run speed-5: hold +5.3 ps at FF in both modes, every port above +6.6 ps; release 2.0's whole sign-off.
     - covered
   * - G6
     - The global route from scratch varies with the placement on one floorplan: 323 tracks over in speed-3 and
       610 in speed-4 (544 without hold cells), 264 of them where FIFO3's and the lanes' wires cross the lower
       half of the middle state macro on M6.
     - medium
     - None beyond the placement of release 2.0 (see the README for its figure).
     - ``make report-congestion`` on each layout.
     - see the README
   * - G7
     - The route stage printed the overflow of its last incremental global route, 2,349 tracks in release 1.3,
       where routes in memory were stale after the hold cells were taken out.
     - low
     - The stage's figure is the global route that the detailed router follows; the later incremental routes
       write no report.
     - The route stage's ROUTE line beside ``make report-congestion`` in each speed run.
     - covered
   * - G8
     - The floorplan placed the south pins by the middle state macro, and the outline followed the cells, so a
       full layout would not keep release 1.1's pins or outline.
     - high
     - The floorplan places all 834 signal pins from the pin plan and fixes the die at 545 rows; the floorplan
       check holds the outline.
     - ``make check-pins`` on the metal stage's DEF, which fails on release 1.2's DEF; ``check_floorplan``'s
       outline item; the metal stage of every speed run moves no pin.
     - covered
   * - G9
     - Release 2.0's first layout (speed-7) held 296 hold cells on scan inputs, on chain steps from one leaf to
       the next. At FF the two flops of such a step clock within 5 ps of each other, but their leaves meet
       near the root, and the derate on both branches below the common net calls for the cells (chain-1).
     - low
     - The clock tree stage takes next the leaf that meets the current leaf fewest tree levels up, within
       10 um of the nearest.
     - ``make report-hold``: 96 scan input cells in chain-5 against 296 in speed-7; the stage's SCAN line counts
       6,093 steps between leaves that meet above their parents before the order and 331 after it.
     - covered
   * - G10
     - The flop D hold cells pay for the flow's 7 ps margin on paths whose capture clock comes a median 24.8 ps
       after launch, derates included: in chain-5, 439 of 441 cover ends that meet hold at 0 ps without them.
       Their count ranges from 280 to 441 over runs chain-1 to chain-5 with no change to functional paths.
     - low
     - None in this release. A tree skew limit of 20 ps in place of 30 (chain-2) cost 21 ps of setup in the flow.
     - ``make report-hold`` on each layout (runs/chain-1.rst).
     - open

Survivors of release 2.1's draws
--------------------------------

The draws with seeds 20270110 (mutants-18), 20270111 (mutants-19) and 20270112 (mutants-20) were made once on
release 2.0's RTL and the bench of commit d7b4cf1, and the redraws of seeds 20261230 (mutants-21), 20261231
(mutants-22) and 20270102 (mutants-23) on the same bench (runs/mutants-2.rst). Their rows are D110.N, D111.N and
D112.N for mutant N of the three fresh draws, and D230.N and D102.N for mutants of the redraws of seeds 20261230
and 20270102 that have no row of their own. The redraws' other survivors repeat rows above (M11.N, M13.N and
M14.N). Each proof named here is in ``make prove-mutants``, with a bounded search or a simulation that shows
the mutant's own signal differing and a control copy that the same proof rejects.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D110.13
     - The fclk half of the configuration crossing sends a pending copy also while the previous copy is in
       flight (``crossing_send.sv`` line 27, ``!busy`` stuck at 1 in sent of u_config_send). A CONFIG or
       COUNTER_CLEAR write that meets a copy in flight toggles the request again at once and changes the held
       data before the acknowledgment, and config_pending falls as soon as the request has toggled. At the
       interface's clocks every request level lasts a whole fclk cycle, which is longer than the three dclk
       edges the receiving half needs to take it, so every copy lands and the newest lands last. The ports
       differ only in SYNC_STATUS.config_pending, which falls earlier and can read 0, 1 and 0 again while the
       older copy's acknowledgment returns. CONFIG 1 and CONFIG 15 written back to back, one idle cycle and a
       read of SYNC_STATUS give 0 on the mutant and 1 on the design, and the mutant's dclk side holds 15
       before that read completes.
     - low
     - None needed in the RTL. The interface fixes only that config_pending returns to 0 within 1 us of the
       last write and that a 0 means the newest copy has landed (*Athyrium-LDPC engine interface*, sections
       SYNC_STATUS and Crossings). The mutant keeps both at the specified clocks, so no bench check can fail it
       honestly. Note that it breaks the crossing's rule that held data stays stable while requested. Copies
       are then lost only with a dclk period longer than the fclk period, where both toggles can fall between
       two dclk samples, and held data can change while it is taken when three dclk edges exceed an fclk cycle
       or a synchronizer resolves an edge late. Neither is within the interface's clocks.
     - Not killed. A scratch simulation of the register block with the mutant in u_config_send beside the design
       (fclk at 2.5 ns, dclk at 714 ps and 625 ps, three dclk phases) wrote CONFIG 1 and CONFIG 15 back to back
       and read SYNC_STATUS after 0 to 4 idle cycles. After 1, 3 or 4 idle cycles the mutant read 0 and the
       design 1, and after 0 or 2 both read 1. In every case the mutant's dclk side held 15 before the read
       completed, and both held 15 afterwards. With dclk at 3 ns, outside the interface, the same writes left
       the mutant's dclk side at 14 for good while SYNC_STATUS read 0, and the design's took 15.
     - open, accepted survivor (latency only)
   * - D110.22
     - The pending bit of column 22 is kept only in the cycle after its set (``ldpc_scoreboard.sv`` line 26, the
       held value stuck at 0 for column 22).
     - none
     - None needed, by the argument of M4.5. The mutant's bits are a subset of the design's.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5, by k-induction of one step in SBY. A simulation
       of one decode first shows the mutant's bit differing. The proof fails on a control that never clears
       column 22, whose lookup_busy differs in the same decode when slot 177 reads 22 again.
     - covered, proved equivalent
   * - D110.90
     - The sequencer also loads pin_negative when a ranking ends with no trial planned (``ldpc_sequencer.sv``
       line 313, ``planned == '0`` stuck at 0 in the logic of pin_negative). That ranking belongs to trial 0,
       so the scheduler gives the polarity of trial 1, which is 0, and a negative pin that an earlier command
       left behind is cleared. pin_valid is 0 there, since the command cleared it.
     - none
     - None needed. Every later write of pin_valid writes pin_negative too, and the app memory reads
       pin_negative only through pin_hit, which holds pin_valid.
     - Proved in make prove-mutants on tests/proofs/draw110_pins.sv. The design's and the mutant's sequencer
       with their trial schedulers run side by side with every other input free, and agree at every output in
       every cycle by k-induction of 6 steps, pin_negative where pin_valid is set. A bounded search of 32 cycles
       shows the mutant's pin_negative differing after two commands, the first of which leaves c0 negative. A
       control copy that inverts c0 whenever trials are planned fails the base case.
     - covered, proved equivalent
   * - D110.93
     - The issue control prefetches the next layer's state in every layer of iteration 1, not only in the last
       (``ldpc_issue.sv`` line 240, ``stage[0].layer == LAST_LAYER`` stuck at 1 in prefetch). It adds the
       state reads of layers 1 to 11 during layers 0 to 10 of iteration 1, at the slots and prefetch counts
       that later iterations use. This is the prefetch part of M14.92 alone, without its extra writes.
     - none
     - None needed. The extra operations are reads, so no word of the state macros changes. They take slot
       position 1, where no other operation issues, so none meets a sign read, sign write or store on the port,
       and prefetch_count counts the same in both. They load NEXT in the check-state register file, which OLD
       copies at each layer start, but every slot of iteration 1 has old_valid low and the lanes take no R_old.
       The design's own prefetches in layer 11 of iteration 1 and in every layer after it load all four
       subsets of NEXT again before a slot with old_valid reads OLD.
     - Equivalent by argument under the macro model, no tool proof. The twelve runs of the draw passed the
       mutant. The last-writer invariant that stopped the proof of M14.92 is not needed here, as the mutant adds
       no write. A proof needs the state memory scope of M6.102 with the check-state register file, comparing
       OLD only where old_valid is set.
     - open, equivalent by argument, not proved
   * - D110.94
     - The scoreboard lookup is never busy (``ldpc_scoreboard.sv`` line 33, ``lookup_column < COLUMNS`` stuck
       at 0).
     - none
     - None needed. With this code table the design's issue never meets a pending column (*Athyrium-LDPC engine
       specification*, section Pipeline), so lookup_busy is 0 for every valid slot in both.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5, which compares lookup_busy for valid slots and
       proves the design's lookup_busy 0 for them, by k-induction of one step in SBY. No search found the
       mutant's lookup_busy differing even for an empty slot (a bounded search of 16 cycles and a simulation
       of one converging decode), so the proof has no reach step. The controls of D110.22 and D112.10 show
       that the wrapper sees a lookup_busy that differs for a valid slot.
     - covered, proved equivalent
   * - D110.106
     - In the unload's credit FIFO a push that meets a pop at a count of 4 no longer writes entry 3
       (``ldpc_unload.sv`` line 69, ``count_q == 3'(i + 1)`` stuck at 0 for i = 3).
     - none
     - None needed. Credits, reads in flight and entries always add up to the depth of 4, so a full FIFO has
       no read in flight and no push, and the mutated term is never true.
     - Proved in make prove-mutants on tests/proofs/draw110_unload.sv. The design's and the mutant's unload run
       side by side with every input free, reset included, and read_next, read_column, unl_valid and, while
       unl_valid is high, unl_bits agree in every cycle by k-induction of 6 steps, with the credit sum and the
       live entries as strengthening. As the mutant's registers cannot differ, the bounded search of 12 cycles
       shows instead that a full FIFO is popped. A control copy that drops the same push at a count of 3 into
       entry 2 fails the base case.
     - covered, proved equivalent
   * - D111.13
     - A clear of column 19 clears the pending bit of column 83, and the clear of 83 itself no longer does
       (``ldpc_scoreboard.sv`` line 27, bit 6 of the constant inverted in ``clear_column == 83``). The bit of 83
       stays set from its own write-back until the next write-back of 19.
     - none
     - None needed. Every read of column 83 (slots 24, 125 and 262) is followed by a read of 19 (slots 85, 144
       and 274) before 83 is read again or the iteration ends, so the late bit is never looked up, and while it
       is set the slots between are pending in the design too, so write_idle is the same.
     - Proved by ``make prove-mutants`` (tests/proofs/prove_survivors.sh) with the wrapper of M4.5, in which the
       subset invariant is replaced by the exact late window of column 83, taken from the slot aged 35 in the
       wrapper's line of issued slots. Beside the design's sequencer, issue control and write-back, every other
       input free, the mutant's scoreboard gives the same write_idle in every cycle and the same lookup_busy
       for every valid slot, by k-induction of one step in SBY. A simulation of one decode first shows the
       mutant's bit differing. The proof fails on a control that compares with 115 (bit 5 inverted), which
       never clears column 83, and the same decode shows that control's lookup_busy differing.
     - covered, proved equivalent
   * - D111.90
     - The read-arrival register of the unload keeps shifting through a dclk reset instead of being cleared
       (``ldpc_unload.sv`` line 32, rst_n stuck at 1 for arrive_q). A read request in the cycle before a reset
       can then push a stale FIFO entry after it.
     - none
     - None needed. The read requests stop at the first edge of a reset, so arrive_q is empty from the fourth
       edge on. A reset pin stays low for at least 7.5 ns, which is twelve dclk edges at 1.6 GHz
       (*Athyrium-LDPC engine interface*, section Resets).
     - Proved by ``make prove-mutants`` (wrapper ``tests/proofs/survivors_unload.sv``): the design's and the
       mutant's unload with start, start_signs and unl_ready free agree on read_next, read_column and
       unl_valid in every cycle, and on unl_bits while unl_valid is high, by k-induction, assuming resets of
       four edges or more. A bounded search first shows arrive_q differing. With resets of three edges a
       bounded search of 12 cycles finds unl_valid rising in the mutant alone after the reset, and the proof
       fails on a control that resets arrive_q to 3'b100.
     - covered, proved equivalent under resets of four edges or more
   * - D111.107
     - sts_trial is written in every cycle of the parity state as if the pass had ended (``ldpc_sequencer.sv``
       line 270, run_done stuck at 1 for sts_trial), so the port shows the trial number early while sts_valid
       is low.
     - none
     - None needed. The value written is trial_q, which changes only when the pass ends, and every path from
       there to a status writes sts_trial again. The interface leaves the payload open while its valid is low.
     - Proved by ``make prove-mutants`` with the wrapper of M3.99 (tests/proofs/status_trial.sv): the design's
       and the mutant's sequencer, every input free, agree on every output in every cycle, sts_trial compared
       while sts_valid is high. A bounded search first shows sts_trial differing. On a control that never
       writes sts_trial at the end of a pass, a bounded search of 30 cycles breaks the wrapper's assertions.
     - covered, proved equivalent at the interface
   * - D112.5
     - In the first stage of the ranking tree the leaf at lane position 16 is no longer beaten by a smaller
       valid leaf at position 17 and is beaten by an equal or greater one instead (``ldpc_ranking.sv`` line 63,
       ``!no_greater[i][j]`` inverted for leaves 0 and 1 of branch 4). Where position 16 loses, no leaf may win
       and the first leaf is returned, which is the design's pick. But when both are flagged in an unsatisfied
       check, \|APP\| at 16 is above that at 17 and neither 18 nor 19 is valid below position 16's value, both
       leaves win and the one-hot select ORs them. The branch then passes position 17 with the OR of the two
       magnitudes, which is greater than \|APP\| at 17.
     - low
     - Limits case 60: limits case 24's word turned by 82 lanes instead of 81, which puts candidate 5873 (\|APP\|
       0) at lane position 17 beside variable 5872 (\|APP\| 1) at position 16, both flagged in an unsatisfied
       check.
     - The limits run. A scratch copy of the RTL with the mutant in branch 4 alone fails limits case 60
       (CANDIDATE_1 reads variable 5858 with magnitude 1, expected 5873 with magnitude 0) and passes the other
       eleven runs, and the RTL passes all twelve. A bounded search on the design's and the mutant's ranking side
       by side, every input free, makes the candidate list differ within 6 cycles. The reference model finds 31
       picks of this kind at other lane positions in the limits and lanes suites, so the same fault in another
       branch pair can pass. The redraw of seed 20270112 on the bench with limits case 60 (mutants-24)
       caught mutant 5 in limits.
     - covered
   * - D112.10
     - The pending bit of column 23 is cleared by the clear of any column (``ldpc_scoreboard.sv`` line 27,
       ``clear_column == 23`` stuck at 1 in ``clear_valid && clear_column == 23``).
     - none
     - None needed, by the argument of M4.5. The mutant only clears the bit early, so its pending bits are a
       subset of the design's, lookup_busy stays 0 in both, and write_idle is covered by the issue control's
       and the write-back's active.
     - Proved by ``make prove-mutants`` with the wrapper of M4.5, by k-induction of one step in SBY. A simulation
       of one decode first shows the mutant's bit differing. The proof fails on a control that never clears
       column 23, whose lookup_busy differs in the same decode when slot 183 reads 23 again.
     - covered, proved equivalent
   * - D112.91
     - In the decode state, sts_iterations takes run_iterations in every cycle in which the issue control is
       not done and its last verdict was good, and no longer at the end of the run (``ldpc_sequencer.sv``
       line 253, done inverted as the condition of ``if (run_success)`` for sts_iterations).
     - none expected
     - None yet. In a converging decode the verdict of slot 298 is good whenever that of slot 299 is, since
       layer_bad is raised only at a layer's last slot and the other terms only accumulate, and both slots
       carry the same iteration, so the last write before the end gives the same value. Failed decodes write
       sts_iterations again in the parity state.
     - No proof was made. The argument needs the lane array's timing of layer_bad beside the issue control and
       the sequencer, and was not written in the time given.
     - open, not attempted
   * - D112.96
     - In lane 6 the layer parity register is also written in bubble cycles (``ldpc_lane.sv`` line 88,
       ``sub_valid`` stuck at 1 for ``parity_q``), so a bubble inside a layer would change the parity that
       layer_bad checks at the layer's last slot.
     - none
     - None needed. layer_bad reads the parity only while a layer's last slot is in the sub stage. Without a
       failed scoreboard lookup, issue stops only in the hold after an iteration's last slot, at a kill and
       between runs. Every bubble therefore reaches the sub stage ahead of a layer's first slot, which takes its
       parity from the sign of its APP alone, or after the last slot of a run.
     - Proved in make prove-mutants on tests/proofs/datapath_lane_parity.sv, under the no-stall result of M6.90.
       The mutant lane sits beside lane 6 of the lane array, both driven by the issue control and the sequencer,
       with lookups, layer_bad and all lane data free. The accumulator, fifo_data, the sign buffers and app_new
       agree in every cycle, and the layer parity agrees in every cycle in which layer_bad takes it. k-induction
       of 2 steps in SBY (about 10 s). The invariants state that every bubble from slot B to the sub stage is
       followed by a layer's first slot or by no valid slot, that valid slots are consecutive in the run, and
       that the slots issued after an iteration's last slot are fresh, so that a kill drops them all. A bounded
       search of 10 cycles shows the parity registers differing. Without the no-stall assumption the induction
       fails. A control copy that does not take the parity at a layer's first slot fails the induction, and a
       bounded search of 40 cycles shows its layer_bad input differing.
     - covered, proved equivalent under no failed scoreboard lookup
   * - D112.100
     - The issue control's active leaves out its pending slots and stages 0 to 2 (``ldpc_issue.sv`` line 340,
       the first six terms stuck at 0), so write_idle can rise while a run starts.
     - none
     - None needed. The issue control is active only in the sequencer's state of its own run (decode, parity
       or ranking), where the sequencer does not read write_idle. It leaves that state at done, when a kill
       has dropped every slot after the decision or none was issued.
     - Proved by ``make prove-mutants`` (wrapper ``tests/proofs/survivors_issue_active.sv``): inside the loop of
       M4.5, a second sequencer fed by the mutant's write_idle gives the same outputs as the design's in every
       cycle, every other input free, by k-induction of one step in SBY. The wrapper also proves that the issue
       control is active only in its run's state and that slots follow an iteration's last slot only in a decode
       that may go on. A bounded search first shows the mutant's active differing. On a control that holds
       active at 1, a bounded search of 6 cycles finds cmd_ready differing.
     - covered, proved equivalent
   * - D112.110
     - In lane 66 the index of the minimum is not cleared at a new layer (``ldpc_lane.sv`` line 117,
       ``new_layer`` stuck at 0 in ``base_index``), so it starts from the previous layer's index.
     - none
     - None needed. An edge below MAG_TOP writes its own edge index, so the kept index survives only while
       every edge of the layer so far is at MAG_TOP. Both minima are 15 then, and R is the same whichever
       minimum the index selects. The register file and the state memory only move the state, and the lanes
       read it only through R and the sign product.
     - Proved in make prove-mutants on tests/proofs/datapath_lane_index.sv. The design's and the mutant's lane
       run side by side with every input free, so the proof holds for lane 66 and every other lane. fifo_data,
       the sign buffers, app_new and the layer parity agree in every cycle. The accumulators agree in both minima
       and the sign product, and in the index wherever the two minima differ. k-induction of 4 steps (under a
       second). A bounded search of 4 cycles shows the indices differing. A control copy that also clears the
       index when no new layer starts fails the induction, and a bounded search of 6 cycles shows its state
       differing.
     - covered, proved equivalent
   * - D230.4
     - The fresh flag of stage 1 is held at 1 (``ldpc_issue.sv`` line 197, bit 298 of the stage register, read
       from the check's netlist as stage[1].fresh, since both its readers are ``kill & stage[1].fresh``).
     - none
     - None needed, by the argument of M4.2. Only a kill reads the flag, and every valid slot in stage 1 at a
       kill was issued after the decision.
     - The same change as the fourth issue mutant of ``make prove-mutants`` (fresh flag of stage 1 held at 1),
       whose copy sets the flag at every edge and differs from the stuck register only at the zero start,
       where stage 1 is empty.
     - covered, proved equivalent
   * - D102.106
     - The dclk half's crossing_hold is cleared by a dclk reset instead of set (``crossing_reset.sv`` line 48,
       bit 0 of the constant inverted), so crossing_rst falls in the first cycle after the reset ends, one
       cycle before pending and request set it again.
     - not assessed
     - Not assessed at the ports. This is the control of M13.28, not its mutant.
     - Not covered by crossing_hold.sv, whose proof fails on exactly this change. A bounded search with the
       wrapper of M13.28 finds crossing_rst 0 instead of 1 in the first cycle after a two-edge reset (request
       1 in both). Whether the crossing's receiver or sender can act in that cycle was not examined.
     - open, not equivalent at the crossing reset

Findings of release 2.1's bench
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - T1
     - The pin classes by slot cannot be complete in the sign-off runs. c2 is pinned only at level 3 and a case
       shows one lane position for each slot, so every slot at every position needs at least 96 rescues at
       level 3 of about 7,200 dclk cycles each, some 690,000 cycles, and both polarities of every slot need
       rescues at trial 14 or pairs of rescues, about 1.2 million. A fault of the pin compare or polarity of c1
       or c2 at a position that no case holds passes every sign-off run.
     - medium
     - The sign-off runs hold every lane at +31 and 79 lanes at -31 (any slot), c0 at 79 positions, and the
       positions of the known faults (M7.5, M13.0, M14.6). The lanes run holds every slot at every position at
       +31.
     - ``make check-lanes``, which fails on the 192 pin items, 205 negative and 188 positive items by slot that
       no sign-off case reaches, as signoff/pending lists.
     - open
   * - T2
     - The twelve sign-off runs take 29.7 s alone on this machine at a load average near 5 and 34.2 s in the
       release run beside its other checks, against the aim of 20 s and the 40 s that sign-off allows. Release
       2.0's bench took 19.7 s here and 11.2 s on release 2.0's machine.
     - low
     - None in this release. The additions are 305,000 dclk cycles, most of them the 60 turned rescues of pins
       cases 12 to 71 (*Testbench*, section Running).
     - The bench check of each whole sign-off run, and the per-run times in *Testbench*.
     - open

Findings after release 2.1
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 21 32 8

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - X1
     - After a COUNTER_CLEAR whose copy has landed and four clean decodes, frst_n alone for 8 to 80 ns leaves
       DECODED_COUNT at 0 instead of 4 whenever the clear ends an odd number of copies since the last crossing
       reset (the copy sent after a reset included). The fclk half cleared its request toggle at the first edge of its own
       reset, the dclk half saw the toggle fall one edge before its crossing reset rose, and it landed the held
       copy, clear bit included, a second time. Gating the clear with the synchronized reset request would not
       mend it, since the two synchronizers can resolve an edge apart. A dclk reset alone lands the last
       snapshot again in the same way.
     - high
     - A sending half clears its request toggle only on request_clear of its crossing reset, while the
       receiving half is held in crossing reset (``crossing_reset.sv``, section REQUEST CLEAR). Release 2.2 makes
       the change in the metal layers from 12 spare cells (*Integration notes*, section Metal-only changes).
     - reset_f's counter clears before an fclk reset, after three and after two copies: the run fails on
       release 2.1's RTL at 625 and 714 ps (DECODED_COUNT reads 0, expected 4) and passes on the design's RTL,
       on release 2.2's final netlist and in sign-off's gate-level check. Sign-off's faults check plants release
       2.1's toggle clear and sees the bench fail. ``make prove-crossing`` proves that neither crossing lands a
       copy twice or one that was not sent (abc pdr), and its control with release 2.1's toggle clear fails.
     - covered
   * - X2
     - Resets of the two domains that follow each other within a few cycles can end a crossing reset round on
       the acknowledge of the round before. In the proof's trace, a dclk reset begins again as its first round
       ends, while an fclk reset is under way. The fclk half, back out of reset, still sees the first round's
       request and raises its acknowledge again, and that ends the second round before the fclk half has seen
       it. The dclk half leaves crossing reset while the fclk half clears its toggle under a copy it has just
       sent, and that copy lands twice.
     - medium
     - None in this release. ``make prove-crossing`` assumes that a domain's reset begins again only after both
       resets have ended and both halves have left crossing reset. The interface sets no spacing between
       resets.
     - ``tests/proofs/crossing_copy.sv`` with its parameter RESET_SPACING at 0, whose proof fails on the design's
       RTL in 13 to 30 s in both directions.
     - open
   * - X3
     - Under the proof's synchronizer model, in which a change can be taken one edge late at any edge, a
       power-up whose fclk reset is seen at two edges only, with every flop in any state, can end with the
       halves disagreeing. The model is more pessimistic than a real synchronizer, which resolves late only
       for a change near the edge.
     - low
     - None. The proof holds the fclk reset at power-up for three edges.
     - ``make prove-crossing``, under that assumption.
     - open
   * - X4
     - Mutant 23 of sign-off's default draw holds the term request & peer_acknowledge_sync of the dclk half's
       request_clear at 0. The snapshot toggle then stays set through a dclk reset alone, and the fclk half can
       take the last snapshot again once its crossing reset ends. No bench run reads a snapshot register in the
       few cycles where that copy stands.
     - low
     - None in the RTL.
     - ``make prove-crossing`` with the term held at 0 in both halves finds a counterexample in each crossing
       (run by hand, 109 s). The bench does not catch it.
     - open
