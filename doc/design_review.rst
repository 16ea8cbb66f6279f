==================================
Athyrium-LDPC engine design review
==================================

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported
only faults they could show, each with its failing case. The plan was fixed for each of the nine
findings (1 to 9). A second reading of the plan against the requirements added five cases, numbered R5.1
to R5.5, and the specification settles each of them.

The last column names the test or run that covers each case. A case stays open until that test or run
has passed, and runs/ then records it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 24 23 6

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
     - trials and backpressure runs, with replays and commands answered at once and layer 11's early
       columns sent first
     - open
   * - 2
     - drst_n alone in mid-load. The buffer manager goes on offering the old codeword's remaining beats,
       which complete the next command's load as an error-free set. A replay taken as the reset begins
       delivers 100 stale beats, a reset in mid-unload leaves a frame without dec_last, and handshake
       flops with a plain synchronous reset let one transfer complete in the cycle the reset begins.
     - high
     - A tag on every LLR and data beat, beats of another tag taken and dropped, handshake outputs gated
       by the registered reset (as R5.5 settles it), and the partners' view of each reset specified.
     - reset_d run: drst_n in mid-load, mid-replay, mid-unload and with a status pending, then a new
       command, and a transfer offered in the first cycle after the reset
     - open
   * - 3
     - A reset of one side of a toggle crossing leaves the halves disagreeing. After an even number of
       CONFIG writes a dclk reset leaves dclk on the defaults while AHB-Lite reads the new value. After an
       odd number dclk recaptures late, so a command just after the reset sees the default and one a few
       cycles later the new value.
     - high
     - Each reset, synchronized into the other domain, resets both halves of every crossing. After either
       reset the fclk side resends its whole configuration, and cmd_ready waits until it has landed.
     - reset_d and reset_f runs after an even and an odd number of CONFIG writes, with a command and an
       AHB-Lite access in the first cycle after each reset and the counters and candidates read back
     - open
   * - 4
     - Two natural-order log shifters put about 2,280 wires across the middle of the die. With about
       576 wires of other traffic they fill the usable M4 and M6 tracks there, since the macros block M1
       to M4.
     - high
     - Rotator structure and lane order chosen near the minimum of 576 wires per rotator, bands across the
       full width and state macros beside their lanes. A larger die only as a last resort, reported as a
       miss against the outline.
     - first global route in runs/ (congestion map, overflow and crossing count)
     - open
   * - 5
     - The first floorplan put 17 macros and about 74,000 cells into the west two thirds, which gave 74.6%
       local utilization there against 36.5% in the east, near 80% once the halos are counted. The macros'
       hold buffers were not budgeted.
     - high
     - Every band spans the full width, and the hold buffers are budgeted within the 38% left at 62%
       starting utilization.
     - first placement in runs/ (density map in 10 um bins, utilization per region, hold buffers after
       repair)
     - open
   * - 6
     - A hold of odd length breaks the V2C FIFO's alternating write and read slots, so a pair write and a
       pair read need the single port in the same cycle. Reads that went on while flip-history writes
       were held would also overrun the flip-history write port.
     - medium
     - Every hold is even, issue holds exactly 4 cycles at each iteration boundary, a second staging slot
       lets a write slip one cycle, and an RTL assertion checks that a FIFO read and write never meet.
     - the FIFO assertion in every bench run, a unit bench of the FIFO stage with random even holds, and
       iteration_cycles from the workload run
     - open
   * - 7
     - The last iteration's read parities can all be 0 while the final hard decision is not a codeword,
       because a late write-back breaks a check that was already read. No check is unsatisfied, so there
       are no candidates and no trials.
     - medium
     - After a failed decode, a parity pass finds the final decision's unsatisfied checks before the
       ranking, in the model too.
     - tests/test_model.py (test_parity_pass_finds_checks_that_the_last_reads_missed), trials run
     - open
   * - 8
     - A bit that flips and flips back within every iteration leaves no net flip, so its flag stays clear
       and it never becomes a candidate.
     - medium
     - A later read whose sign differs from the start sign sets the flag, and a bit oscillates when the
       flag is set or its final sign differs from its start sign.
     - tests/test_model.py (test_flip_and_back_inside_an_iteration_sets_the_flag), trials run with a case
       rescued by pinning such a bit
     - open
   * - 9
     - The state macros are 84 um tall, more than the south half of the core (about 74 um), so the
       planned region cannot hold them.
     - medium
     - They stand upright from the south edge, one at the middle of each third of the lanes.
     - first floorplan in runs/ (picture and macro positions), floorplan check in CI
     - open
   * - R5.1
     - With N = 20 the last wrong bit is corrected in iteration 20, but a later read in that iteration sees
       a changed sign, so the iteration does not count as converged. The parity pass finds every check
       satisfied, no candidate exists, and a correct word is reported FAILED. A trial ending this way was
       lost too, since no parity pass followed a trial.
     - high
     - A parity pass follows every attempt that has not converged, trials included. When all its parities
       are 0, the attempt succeeds with the final hard decision.
     - tests/test_model.py (test_parity_pass_success_reports_decoded), noisy and trials runs
     - open
   * - R5.2
     - A bit read as +, -, + in iteration 19 of 20 sets its flag, but the first read of iteration 20
       overwrote the flag with the net flip (0). After iteration 20 the bit is no candidate, although it
       flipped in the previous iteration.
     - medium
     - The first reads of iteration N - 1 clear the flag, and the first reads of iteration N add the net
       flip to it instead of overwriting it.
     - tests/test_model.py (test_oscillation_in_the_previous_iteration_survives_the_last), trials run
     - open
   * - R5.3
     - During frst_n alone, and for about two cycles after the pin rises, AHB-Lite transfers completed with
       OKAY while the registers were held in reset. A write was lost and a read returned no real value,
       while firmware took its setting as made.
     - high
     - The address phase is captured by flops outside the reset. A transfer whose data phase falls in the
       reset is held with ahb_hreadyout low and completes once the registers have left it.
     - reset_f run with writes and reads during the reset and in the first cycle after it, ahb run
     - open
   * - R5.4
     - The first beat of tag 6 arrives one cycle before the command with tag 6 is taken. It is dropped as
       stale, and the load waits forever for its 100th beat.
     - high
     - llr_ready is low unless a load is open, so early beats wait. The buffer manager offers a codeword's
       beats only after the previous codeword's status.
     - backpressure run with beats offered ahead of their command
     - open
   * - R5.5
     - drst_n falls alone just before a dclk edge during unload. The asynchronously gated dec_valid falls
       inside the setup window of the running buffer manager, which may take half a beat or go
       metastable, and the other handshake outputs carry the same risk. Timing analysis cannot see the
       path and simulation shows a clean value.
     - high
     - The assertion of each reset is synchronized too, and one registered reset gates the handshake
       outputs and resets the logic in the same cycle, so the outputs change only at clock edges.
     - reset_d and reset_f runs (handshake outputs change only at clock edges), port timing of the gated
       outputs in the first placement record
     - open
