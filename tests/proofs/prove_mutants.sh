#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:?usage: prove_mutants.sh OUTPUT_FOLDER}" && cd "$1" && pwd)
yosys=${YOSYS:-yosys}
cd "$root"

command -v "$yosys" > /dev/null || { echo "FAIL: $yosys not found"; exit 1; }

source tests/proofs/proof_steps.sh

# UNDECIDED PROOFS
# With PROOFS_OPEN set, only the proofs that did not decide within their bound run, and each of them fails.
if [ -n "${PROOFS_OPEN:-}" ]; then
  open=$(ls tests/proofs/open_*.sh 2> /dev/null || true)
  if [ -z "$open" ]; then
    echo "no undecided proofs"
    exit 0
  fi
  status=0
  for script in $open; do
    YOSYS=$yosys bash "$script" "$out" || status=1
  done
  exit $status
fi

# COLUMN MASK WITHOUT ITS RESET
# The mutant drops !rst_n from the clear of column_mask and error_seen in load_unit. It is equivalent only
# together with the sequencer, which raises load_start with load_open, so it is proved on the pair with
# every other input free. Registers start at zero, as in the sign-off check.
mutant=$out/load_unit_mutant.sv
rm -f "$out"/column_mask*.log
sed -e 's/^module load_unit$/module load_unit_mutant/' \
    -e "s/if (!rst_n || load_start) begin/if (1'b0 || load_start) begin/" \
    rtl/load_unit.sv > "$mutant"

changed=$(diff rtl/load_unit.sv "$mutant" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "FAIL: the column mask mutant changed $changed lines of rtl/load_unit.sv instead of 2"
  exit 1
fi

read_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv \
  rtl/load_unit.sv $mutant tests/proofs/column_mask.sv --top column_mask_equivalence; \
  hierarchy -top column_mask_equivalence; proc; flatten; opt_clean; chformal -lower; dffunmap"

# The mutant must reach a state in which its mask differs, or the proof below would say nothing.
if ! "$yosys" -q -l "$out/column_mask_reach.log" -p "$read_design; \
  chformal -remove; sat -seq 12 -set-init-zero -prove masks_differ 0 -falsify" > /dev/null; then
  echo "FAIL: no sequence of 12 cycles makes the mutant's column mask differ, log $out/column_mask_reach.log"
  exit 1
fi

# The outputs agree in every cycle, by induction over the assertions of the wrapper.
if ! "$yosys" -q -l "$out/column_mask.log" -p "$read_design; \
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 6 -verify" > /dev/null; then
  echo "FAIL: column mask mutant not proved equivalent, log $out/column_mask.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/column_mask.log" || {
  echo "FAIL: no induction result in $out/column_mask.log"
  exit 1
}
echo "PROOF column mask without its reset: equivalent"

# STATUS TRIAL AFTER A FAILED DECODE
# The mutant writes sts_trial at every end of a decode run, failed ones too. Every path from there to a
# status writes sts_trial again, so the port differs only while sts_valid is low, where the interface
# leaves the payload open. The wrapper compares sts_trial only while sts_valid is high.
mutant=$out/ldpc_sequencer_mutant.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e '/^        DECODE: begin$/,/^        end$/ s/^\( *\)sts_iterations <= run_iterations;$/&\n\1end else begin\n\1  sts_trial <= trial_q;/' \
    rtl/ldpc_sequencer.sv > "$mutant"
mutant_lines rtl/ldpc_sequencer.sv "$mutant" 3
prove status_trial status_trial_equivalence trials_differ 25 6 \
  rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv "$mutant" tests/proofs/status_trial.sv
echo "PROOF status trial after a failed decode: equivalent while sts_valid is high"

# STATUS RESULT AFTER A FAILED DECODE
# The mutant clears bit 1 of sts_result when a decode run fails. The same paths write sts_result again before
# any status, so the wrapper above, which compares the payload only while sts_valid is high, serves it too.
mutant=$out/ldpc_sequencer_result.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e "/^        DECODE: begin$/,/^        end$/ s/^\( *\)sts_iterations <= run_iterations;$/&\n\1end else begin\n\1  sts_result[1] <= 1'b0;/" \
    rtl/ldpc_sequencer.sv > "$mutant"
mutant_lines rtl/ldpc_sequencer.sv "$mutant" 3
prove status_result status_trial_equivalence results_differ 25 6 \
  rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv "$mutant" tests/proofs/status_trial.sv
echo "PROOF status result cleared after a failed decode: equivalent while sts_valid is high"

# FIRST TRIAL'S THIRD PIN
# The mutant clears bit 2 of the pins that the sequencer takes when a ranking ends with trials planned. That is
# always trial 1, which pins c0 alone, so the bit is 0 there in the original too and no register can differ.
# The bounded search therefore shows that the mutated path is taken, not that a signal differs.
mutant=$out/ldpc_sequencer_pins.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e "/^        RANK_END: begin$/,/^        REPLAY: begin$/s/^\( *\)pin_valid <= next_pin_valid;$/\1pin_valid <= {1'b0, next_pin_valid[1:0]};/" \
    rtl/ldpc_sequencer.sv > "$mutant"
mutant_lines rtl/ldpc_sequencer.sv "$mutant" 2
prove rank_end_pins rank_end_pins_equivalence first_trial_set 12 6 \
  rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv "$mutant" tests/proofs/rank_end_pins.sv
echo "PROOF third pin cleared at the first trial: equivalent"

# ISSUE CONTROL
# The concurrent assertions of ldpc_issue are beyond the proof's front end, so both the original and the
# mutants are read from copies without them.
issue=$out/ldpc_issue.sv
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$issue"
if grep -q 'assert property' "$issue"; then
  echo "FAIL: $issue still holds a concurrent assertion"
  exit 1
fi
issue_design="rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv rtl/ldpc_schedule_rom.sv $issue"

# The first mutant loads max_iter_q in every cycle instead of at a run start.
mutant=$out/ldpc_issue_settings.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^      max_iter_q <= max_iter;$/d' \
    -e '/^      fixed_q <= fixed_iter;$/{n;s/$/\n    max_iter_q <= max_iter;/}' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 2
prove issue_settings issue_equivalence settings_differ 6 4 $issue_design "$mutant" tests/proofs/issue_equivalence.sv
echo "PROOF iteration limit loaded in every cycle: equivalent"

# The second mutant sets decision_pending at every decode slot it issues, not only at an iteration's last.
mutant=$out/ldpc_issue_decision.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e 's/else if (fire && c_meta.slot == LAST_SLOT && c_meta.decode/else if (fire \&\& c_meta.decode/' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 2
prove issue_decision issue_equivalence pending_differ 12 4 $issue_design "$mutant" tests/proofs/issue_equivalence.sv
echo "PROOF decision flag set by every slot: equivalent"

# The third mutant drops the fresh flag from the scoreboard set at a kill, so that a kill stops every set.
# Only a kill reads the flag, and at a kill every valid slot in stage 1 was issued after the iteration's last
# slot, so the original stops it too. A kill is 300 slots from a start, beyond a bounded search of the pair,
# so the mutant's difference is reached by simulating one converging decode instead.
mutant=$out/ldpc_issue_kill.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e 's/^\(  assign set_valid = stage\[1\].valid & stage\[1\].decode & !(kill & \)stage\[1\].fresh);$/\11'"'"'b1);/' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 2

kill_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $issue_design $mutant tests/proofs/issue_equivalence.sv"
if "$yosys" -q -l "$out/issue_kill_reach.log" -p "$kill_design tests/proofs/issue_reach.sv --top issue_reach; \
  hierarchy -top issue_reach; proc; flatten; memory; opt_clean; chformal -lower; dffunmap; \
  sim -clock clk -zinit -n 400 -assert" > /dev/null 2>&1; then
  echo "FAIL: no kill with a stale stage 1 in 400 cycles of one decode, log $out/issue_kill_reach.log"
  exit 1
fi
if ! grep -q 'Assertion issue_reach.kill_reached .* failed' "$out/issue_kill_reach.log" \
   || [ "$(grep -c '^Failed assertion' "$out/issue_kill_reach.log")" -ne 1 ]; then
  echo "FAIL: the decode of $out/issue_kill_reach.log did not end at the kill alone"
  exit 1
fi

if ! "$yosys" -q -l "$out/issue_kill.log" -p "$kill_design --top issue_equivalence; \
  hierarchy -top issue_equivalence; proc; flatten; memory; opt_clean; chformal -lower; dffunmap; \
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify" > /dev/null; then
  echo "FAIL: issue_kill mutant not proved equivalent, log $out/issue_kill.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/issue_kill.log" || {
  echo "FAIL: no induction result in $out/issue_kill.log"
  exit 1
}
echo "PROOF scoreboard set stopped by every kill: equivalent"

# The fourth mutant holds the fresh flag of stage 1 at 1, so that a kill drops the slot in stage 1 from both the
# scoreboard set and stage 2. The flag goes on down the pipeline, where nothing reads it. The copy sets the flag at
# every edge, reset included, which differs from the stuck register only at the zero start, where stage 1 is
# empty. As for the third mutant, one converging decode shows a kill that meets stage 1 unmarked.
mutant=$out/ldpc_issue_fresh.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^        stage\[s\] <= stage\[s-1\];$/{n;s/$/\n    stage[1].fresh <= 1'"'"'b1;/}' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 2

fresh_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $issue_design $mutant tests/proofs/issue_equivalence.sv"
if "$yosys" -q -l "$out/issue_fresh_reach.log" -p "$fresh_design tests/proofs/issue_reach.sv --top issue_reach; \
  hierarchy -top issue_reach; proc; flatten; memory; opt_clean; chformal -lower; dffunmap; \
  sim -clock clk -zinit -n 400 -assert" > /dev/null 2>&1; then
  echo "FAIL: no kill with stage 1 unmarked in 400 cycles of one decode, log $out/issue_fresh_reach.log"
  exit 1
fi
if ! grep -q 'Assertion issue_reach.flag_reached .* failed' "$out/issue_fresh_reach.log" \
   || [ "$(grep -c '^Failed assertion' "$out/issue_fresh_reach.log")" -ne 1 ]; then
  echo "FAIL: the decode of $out/issue_fresh_reach.log did not end at the kill alone"
  exit 1
fi

if ! "$yosys" -q -l "$out/issue_fresh.log" -p "$fresh_design --top issue_equivalence; \
  hierarchy -top issue_equivalence; proc; flatten; memory; opt_clean; chformal -lower; dffunmap; \
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify" > /dev/null; then
  echo "FAIL: issue_fresh mutant not proved equivalent, log $out/issue_fresh.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/issue_fresh.log" || {
  echo "FAIL: no induction result in $out/issue_fresh.log"
  exit 1
}
echo "PROOF fresh flag of stage 1 held at 1: equivalent"

# CROSSING HOLD WITHOUT ITS RESET
# The mutant takes crossing_hold from pending, request and the peer's reset at the edges inside a reset too,
# rather than setting it. It then differs only after the first edge of a reset, while rst_n still drives
# crossing_rst and acknowledge, and pending is set from that edge on. The wrapper assumes that a reset lasts
# two edges or more, which the reset pins' minimum length gives, so both searches take its assumptions.
mutant=$out/crossing_reset_mutant.sv
sed -e 's/^module crossing_reset (/module crossing_reset_mutant (/' \
    -e "s/^\( *\)crossing_hold <= 1'b1;$/\1crossing_hold <= pending | request | peer_in_reset;/" \
    rtl/crossing_reset.sv > "$mutant"
mutant_lines rtl/crossing_reset.sv "$mutant" 2

hold_design="read_slang rtl/sync_2ff.sv rtl/crossing_reset.sv $mutant tests/proofs/crossing_hold.sv \
  --top crossing_hold_equivalence; hierarchy -top crossing_hold_equivalence; proc; flatten; opt_clean; \
  chformal -lower; dffunmap"

if ! "$yosys" -q -l "$out/crossing_hold_reach.log" -p "$hold_design; \
  chformal -remove -assert; sat -seq 6 -set-init-zero -set-assumes -prove holds_differ 0 -falsify" > /dev/null; then
  echo "FAIL: no sequence of 6 cycles makes crossing_hold of the mutant differ, log $out/crossing_hold_reach.log"
  exit 1
fi

if ! "$yosys" -q -l "$out/crossing_hold.log" -p "$hold_design; \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 6 -verify" > /dev/null; then
  echo "FAIL: crossing hold mutant not proved equivalent, log $out/crossing_hold.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/crossing_hold.log" || {
  echo "FAIL: no induction result in $out/crossing_hold.log"
  exit 1
}
echo "PROOF crossing hold set only from pending in reset: equivalent for resets of two edges or more"

# FURTHER GROUPS
# The groups run side by side, each in a folder of its own, and each must end with status 0.
groups="scoreboard issue_lanes memories schedule survivors datapath draw110"
for group in $groups; do
  test -s "tests/proofs/prove_$group.sh" || { echo "FAIL: tests/proofs/prove_$group.sh is missing"; exit 1; }
  mkdir -p "$out/$group"
  ( out="$out/$group"; source "tests/proofs/prove_$group.sh" ) > "$out/$group/group.log" 2>&1 &
  eval "pid_$group=$!"
done

status=0
for group in $groups; do
  pid_name="pid_$group"
  if wait "${!pid_name}"; then
    cat "$out/$group/group.log"
  else
    cat "$out/$group/group.log"
    echo "FAIL: proof group $group, log $out/$group/group.log"
    status=1
  fi
done
exit $status
