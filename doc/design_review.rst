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
  pdn-1 to pdn-3, eco-1 and signoff-1 to signoff-9, with the table of all runs in runs.csv.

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
changes and by a reading of the records. The columns are those of the table above.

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
     - A second draw of the mutant check (``--only mutants --seed 20261221``) catches 25 of 30 mutants,
       below the bar of 26, and 17 of 20 control mutants.
     - high
     - New testbench runs for the behavior that the survivors point at (D2).
     - open
     - open
   * - D2
     - Survivors of the default draw (24, 96, 105) and of the second draw (2, 3, 6, 27, 28, 91, 94, 99):
       the iteration limit, negative saturation in every lane, the polarity of each pinned bit, the
       FIFO's contents between writes, the resets in test mode, the lanes' stored signs under stalls,
       snapshot reads around a reset, the reset crossing's request, the column mask's reset and a lane's
       sign buffer in bubble cycles.
     - high
     - open
     - open
     - open
   * - D3
     - The layout has no spare cells, so a functional change after hand-off needs every layer again.
     - medium
     - open
     - open
     - open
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
