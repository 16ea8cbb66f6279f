# SCOREBOARD CLEARS OF ONE COLUMN
# Three mutants change the clear of a single pending bit. Column 23 is cleared by every clear and column 22 is
# kept only in the cycle after its set, so their bits are among the design's and the wrapper of the scoreboard
# group serves as it is, as it does for a lookup that is never busy. Column 83 is cleared by the clear of
# column 19 instead of its own (bit 6 of the compare inverted). Every read of 83 (slots 24, 125 and 262) is
# followed by a read of 19 (slots 85, 144 and 274) before 83 comes back, so the bit is held longer but never
# looked up. For it the wrapper's subset invariant is replaced by the exact late window, taken from the slot
# that the write-back has just passed.
command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

rm -f "$out"/survivors_*.status
survivors_scoreboard=$out/survivors_ldpc_scoreboard.sv
survivors_writeback=$out/survivors_ldpc_writeback.sv
survivors_issue=$out/survivors_ldpc_issue.sv
sed -e '/^  set_free : assert property/d' rtl/ldpc_scoreboard.sv > "$survivors_scoreboard"
sed -e '/^  sequence_single : assert property/d' rtl/ldpc_writeback.sv > "$survivors_writeback"
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$survivors_issue"
if grep -q 'assert property' "$survivors_scoreboard" "$survivors_writeback" "$survivors_issue"; then
  echo "FAIL: a copy in $out still holds a concurrent assertion"
  exit 1
fi

survivors_copy() {
  local name=$1 module=$2 source=$3 edit=$4 lines=$5
  sed -e "s/^module $module\$/module ${module}_mutant/" -e "$edit" "$source" > "$out/$name.sv"
  mutant_lines "$source" "$out/$name.sv" "$lines"
}

clear_term="else if (clear_valid \&\& clear_column == COL_BITS'(c))"
survivors_copy survivors_writeback_plain ldpc_writeback "$survivors_writeback" '' 1
survivors_copy survivors_clear_23 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& ((c == 23) ? 1'b1 : clear_column == COL_BITS'(c)))/" 2
survivors_copy survivors_keep_23 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& ((c == 23) ? 1'b0 : clear_column == COL_BITS'(c)))/" 2
survivors_copy survivors_clear_83 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& clear_column == COL_BITS'((c == 83) ? 19 : c))/" 2
survivors_copy survivors_hold_22 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if ((c == 22) ? 1'b1 : clear_valid \&\& clear_column == COL_BITS'(c))/" 2
survivors_copy survivors_keep_22 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if ((c == 22) ? 1'b0 : clear_valid \&\& clear_column == COL_BITS'(c))/" 2
# The lookup mutant makes lookup_busy 0. The design's is 0 for every valid slot, as the wrapper proves, and no
# search found it 1 for an empty one either (16 cycles from zero, one converging decode), so its proof has no
# reach step.
survivors_copy survivors_lookup_none ldpc_scoreboard "$survivors_scoreboard" \
  "s/^  assign lookup_busy = (lookup_column < COL_BITS'(COLUMNS)) ?/  assign lookup_busy = 1'b0 ?/" 2
survivors_copy survivors_clear_115 ldpc_scoreboard "$survivors_scoreboard" \
  "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& clear_column == COL_BITS'((c == 83) ? 115 : c))/" 2

# The late window of column 83 holds while the slot aged 35 lies between a read of 83 and the next read of 19.
late_window='line[OLDEST].valid \&\& line[OLDEST].decode \&\& ((line[OLDEST].slot >= 24 \&\& line[OLDEST].slot <= 84) || (line[OLDEST].slot >= 125 \&\& line[OLDEST].slot <= 143) || (line[OLDEST].slot >= 262 \&\& line[OLDEST].slot <= 273))'
late_wrapper=$out/survivors_scoreboard_83.sv
sed -e "s/^  logic                      youngest_valid;$/&\n  logic                      late_83;\n\n  assign late_83 = $late_window;/" \
    -e "s/^    assert ((u_scoreboard_mutant.pending_q \& ~u_scoreboard.pending_q) == '0);$/    assert (u_scoreboard_mutant.pending_q == (u_scoreboard.pending_q | (COLUMNS'(late_83) << 83)));/" \
    tests/proofs/scoreboard_equivalence.sv > "$late_wrapper"
mutant_lines tests/proofs/scoreboard_equivalence.sv "$late_wrapper" 4

survivors_files="$root/rtl/ldpc_pkg.sv $root/rtl/ldpc_core_pkg.sv $root/rtl/ldpc_trial_scheduler.sv \
  $root/rtl/ldpc_sequencer.sv $root/rtl/ldpc_schedule_rom.sv $survivors_issue $survivors_scoreboard $survivors_writeback"

# Each check leaves its status in a file, since the jobs run apart from this shell.
survivors_status() {
  local name=$1
  shift
  if "$@" > /dev/null 2>&1; then echo 0 > "$out/survivors_$name.status"; else echo 1 > "$out/survivors_$name.status"; fi
}

survivors_job() {
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n || true
  done
  "$@" &
}

# One converging decode must stop at the reach assertion alone (0 pending bits, 3 outputs).
survivors_simulation() {
  local name=$1 copy=$2 wrapper=$3 target=$4 label=$5 keep=$6 cycles=$7
  "$yosys" -q -l "$out/survivors_${name}_reach.log" -p "read_slang $survivors_files $copy $out/survivors_writeback_plain.sv \
    $wrapper tests/proofs/scoreboard_reach.sv --top scoreboard_reach -G TARGET=$target; \
    hierarchy -top scoreboard_reach; proc; $keep flatten; memory; opt_clean; chformal -lower; dffunmap; \
    sim -clock clk -zinit -n $cycles -assert" > /dev/null 2>&1 || true
  grep -q "Assertion scoreboard_reach\.$label .* failed" "$out/survivors_${name}_reach.log" \
    && [ "$(grep -c '^Failed assertion' "$out/survivors_${name}_reach.log")" -eq 1 ]
}

# Undefined constants are left free in every cycle, and registers start at zero.
survivors_sby() {
  local name=$1 top=$2 depth=$3
  shift 3
  cat > "$out/survivors_$name.sby" << EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang $survivors_files $* --top $top
hierarchy -top $top
proc
flatten
memory
opt_clean
setundef -anyseq
setundef -zero -init
EOF
  rm -rf "${out:?}/survivors_$name"
  timeout 900 sby -f "$out/survivors_$name.sby" > "$out/survivors_$name.out" 2>&1 || true
}

survivors_result() {
  local name=$1 text=$2
  if ! grep -q 'DONE (PASS, rc=0)' "$out/survivors_$name.out" \
     || ! grep -q 'successful proof by k-induction' "$out/survivors_$name.out"; then
    echo "FAIL: $name mutant not proved equivalent, log $out/survivors_$name.out"
    exit 1
  fi
  echo "PROOF $text: equivalent"
}

survivors_control() {
  local name=$1
  if grep -q 'DONE (PASS' "$out/survivors_$name.out" || ! grep -q 'Temporal induction failed' "$out/survivors_$name.out"; then
    echo "FAIL: the proof did not fail on the control $name, log $out/survivors_$name.out"
    exit 1
  fi
}

# ISSUE ACTIVE WITHOUT ITS FIRST STAGES
# The mutant's issue control leaves the pending slots and stages 0 to 2 out of its active. The issue control is
# active only in the sequencer's state of its own run, where the sequencer does not read write_idle, so the
# wrapper compares a second sequencer fed by the mutant's write_idle with the design's, inside the loop of the
# scoreboard wrapper. The control holds active at 1, so that cmd_ready never rises.
active_term='assign active = a_valid | b_meta.valid | c_meta.valid | stage\[0\].valid | stage\[1\].valid | stage\[2\].valid'
survivors_copy survivors_issue_active ldpc_issue "$survivors_issue" "s/^  $active_term\$/  assign active = 1'b0/" 2
survivors_copy survivors_issue_busy ldpc_issue "$survivors_issue" \
  "/^  $active_term\$/{N;s/^  assign active = .*;\$/  assign active = 1'b1;/}" 2
survivors_copy survivors_scoreboard_plain ldpc_scoreboard "$survivors_scoreboard" '' 1

active_design="read_slang $survivors_files $out/survivors_scoreboard_plain.sv $out/survivors_writeback_plain.sv \
  tests/proofs/scoreboard_equivalence.sv tests/proofs/survivors_issue_active.sv"
active_steps="hierarchy -top issue_active_equivalence; proc; flatten; memory; opt_clean; chformal -lower; dffunmap"
survivors_job survivors_status issue_active_reach "$yosys" -q -l "$out/survivors_issue_active_reach.log" -p \
  "$active_design $out/survivors_issue_active.sv --top issue_active_equivalence; $active_steps; chformal -remove; \
  sat -seq 8 -set-init-zero -prove active_differ 0 -falsify"
survivors_job survivors_status issue_busy_reach "$yosys" -q -l "$out/survivors_issue_busy_reach.log" -p \
  "$active_design $out/survivors_issue_busy.sv --top issue_active_equivalence; $active_steps; \
  sat -seq 6 -set-init-zero -prove-asserts -verify"

scoreboard_wrapper=$root/tests/proofs/scoreboard_equivalence.sv
outputs_only='chformal -remove t:$check c:g_outputs.outputs_agree %d;'
survivors_job survivors_status clear_23_reach survivors_simulation clear_23 "$out/survivors_clear_23.sv" \
  "$scoreboard_wrapper" 0 g_pending.pending_reached '' 400
survivors_job survivors_status clear_83_reach survivors_simulation clear_83 "$out/survivors_clear_83.sv" \
  "$late_wrapper" 0 g_pending.pending_reached '' 400
survivors_job survivors_status keep_23_reach survivors_simulation keep_23 "$out/survivors_keep_23.sv" \
  "$scoreboard_wrapper" 3 g_outputs.outputs_agree "$outputs_only" 800
survivors_job survivors_status clear_115_reach survivors_simulation clear_115 "$out/survivors_clear_115.sv" \
  "$late_wrapper" 3 g_outputs.outputs_agree "$outputs_only" 800
plain_writeback=$out/survivors_writeback_plain.sv
survivors_job survivors_sby issue_active issue_active_equivalence 1 "$out/survivors_scoreboard_plain.sv" "$plain_writeback" \
  "$out/survivors_issue_active.sv" "$scoreboard_wrapper" "$root/tests/proofs/survivors_issue_active.sv"
survivors_job survivors_sby clear_23 scoreboard_equivalence 1 "$out/survivors_clear_23.sv" "$plain_writeback" "$scoreboard_wrapper"
survivors_job survivors_sby clear_83 scoreboard_equivalence 1 "$out/survivors_clear_83.sv" "$plain_writeback" "$late_wrapper"
survivors_job survivors_status hold_22_reach survivors_simulation hold_22 "$out/survivors_hold_22.sv" \
  "$scoreboard_wrapper" 0 g_pending.pending_reached '' 400
survivors_job survivors_status keep_22_reach survivors_simulation keep_22 "$out/survivors_keep_22.sv" \
  "$scoreboard_wrapper" 3 g_outputs.outputs_agree "$outputs_only" 800
survivors_job survivors_sby hold_22 scoreboard_equivalence 1 "$out/survivors_hold_22.sv" "$plain_writeback" "$scoreboard_wrapper"
survivors_job survivors_sby keep_22 scoreboard_equivalence 1 "$out/survivors_keep_22.sv" "$plain_writeback" "$scoreboard_wrapper"
survivors_job survivors_sby lookup_none scoreboard_equivalence 1 "$out/survivors_lookup_none.sv" "$plain_writeback" "$scoreboard_wrapper"
survivors_job survivors_sby keep_23 scoreboard_equivalence 1 "$out/survivors_keep_23.sv" "$plain_writeback" "$scoreboard_wrapper"
survivors_job survivors_sby clear_115 scoreboard_equivalence 1 "$out/survivors_clear_115.sv" "$plain_writeback" "$late_wrapper"
wait

for name in clear_23 clear_83 keep_23 clear_115 issue_active hold_22 keep_22; do
  if [ "$(cat "$out/survivors_${name}_reach.status" 2> /dev/null)" != 0 ]; then
    echo "FAIL: the $name copy did not reach its difference, log $out/survivors_${name}_reach.log"
    exit 1
  fi
done
if [ "$(cat "$out/survivors_issue_busy_reach.status" 2> /dev/null)" != 1 ] \
   || ! grep -q 'model found: FAIL' "$out/survivors_issue_busy_reach.log"; then
  echo "FAIL: no sequence of 6 cycles breaks the wrapper's assertions with the issue active held at 1, log $out/survivors_issue_busy_reach.log"
  exit 1
fi
survivors_control keep_23
survivors_control keep_22
survivors_control clear_115
survivors_result clear_23 "scoreboard bit of column 23 cleared by every clear"
survivors_result clear_83 "scoreboard bit of column 83 cleared by the clear of column 19"
survivors_result hold_22 "scoreboard bit of column 22 held only in the cycle after its set"
survivors_result lookup_none "scoreboard lookup never busy"
survivors_result issue_active "issue active without its pending slots and first three stages"

# UNLOAD ARRIVALS WITHOUT THEIR RESET
# The mutant shifts arrive_q through a reset instead of clearing it. The read requests stop at the first edge
# of a reset, so the register is empty from the fourth edge on. The wrapper assumes resets of four edges or
# more, and a bounded search with three-edge resets must find a stale push at the unload port.
mutant=$out/survivors_unload_arrivals.sv
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' \
    -e "/^      arrive_q <= '0;$/d" \
    -e '/^      arrive_q <= {arrive_q\[LATENCY-2:0\], read_next};$/d' \
    -e 's/^\(    if (!rst_n) begin\)$/    arrive_q <= {arrive_q[LATENCY-2:0], read_next};\n\1/' \
    rtl/ldpc_unload.sv > "$mutant"
mutant_lines rtl/ldpc_unload.sv "$mutant" 2
control=$out/survivors_unload_control.sv
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' -e "s/^      arrive_q <= '0;$/      arrive_q <= 3'b100;/" \
    rtl/ldpc_unload.sv > "$control"
mutant_lines rtl/ldpc_unload.sv "$control" 2

unload_design() {
  echo "read_slang rtl/ldpc_pkg.sv rtl/ldpc_unload.sv $1 tests/proofs/survivors_unload.sv \
    --top unload_reset_equivalence -G RESET_EDGES=$2; hierarchy -top unload_reset_equivalence; proc; flatten; \
    opt_clean; chformal -lower; dffunmap"
}

if ! "$yosys" -q -l "$out/survivors_unload_reach.log" -p "$(unload_design "$mutant" 4); \
  chformal -remove -assert; sat -seq 8 -set-init-zero -set-assumes -prove arrivals_differ 0 -falsify" > /dev/null; then
  echo "FAIL: no sequence of 8 cycles makes arrive_q of the mutant differ, log $out/survivors_unload_reach.log"
  exit 1
fi
if ! "$yosys" -q -l "$out/survivors_unload_short.log" -p "$(unload_design "$mutant" 3); \
  chformal -remove -assert; sat -seq 12 -set-init-zero -set-assumes -prove outputs_differ 0 -falsify" > /dev/null; then
  echo "FAIL: three-edge resets gave no difference at the unload port, log $out/survivors_unload_short.log"
  exit 1
fi

if "$yosys" -q -l "$out/survivors_unload_control.log" -p "$(unload_design "$control" 4); \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8 -verify" > /dev/null 2>&1 \
   || ! grep -q 'model found for base case: FAIL' "$out/survivors_unload_control.log"; then
  echo "FAIL: the proof did not fail on the control that resets arrive_q to 3'b100, log $out/survivors_unload_control.log"
  exit 1
fi

if ! "$yosys" -q -l "$out/survivors_unload.log" -p "$(unload_design "$mutant" 4); \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8 -verify" > /dev/null; then
  echo "FAIL: unload arrivals mutant not proved equivalent, log $out/survivors_unload.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/survivors_unload.log" || {
  echo "FAIL: no induction result in $out/survivors_unload.log"
  exit 1
}
echo "PROOF unload arrivals kept through a reset: equivalent for resets of four edges or more"

# STATUS TRIAL DURING A PARITY PASS
# The mutant writes sts_trial in every cycle of the parity state as if the pass had ended, always with trial_q,
# which changes only when the pass ends. It differs only while sts_valid is low, so the wrapper of the status
# trial serves. The control never writes sts_trial at the end of a pass, so a failure reports a stale trial, and a
# bounded search must find that.
parity_trial="s/^        PARITY: begin\$/&\n          if (run_success || !(trial_q == '0 \&\& !no_trials_q \&\& limit_q != '0) \&\& !(trial_q != '0 \&\& more_trials))\n            sts_trial <= trial_q;/"
mutant=$out/survivors_parity_trial.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' -e "$parity_trial" rtl/ldpc_sequencer.sv > "$mutant"
mutant_lines rtl/ldpc_sequencer.sv "$mutant" 3
control=$out/survivors_parity_stale.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e '/^        PARITY: begin$/,/^        RANK_WAIT: begin$/{/^ *sts_trial <= trial_q;$/d}' \
    rtl/ldpc_sequencer.sv > "$control"
mutant_lines rtl/ldpc_sequencer.sv "$control" 1
if [ "$(diff rtl/ldpc_sequencer.sv "$control" | grep -c '^<')" -ne 3 ]; then
  echo "FAIL: the control $control did not drop the two writes of sts_trial in the parity state"
  exit 1
fi

status_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv"
if "$yosys" -q -l "$out/survivors_parity_stale.log" -p "$status_design $control tests/proofs/status_trial.sv \
  --top status_trial_equivalence; hierarchy -top status_trial_equivalence; proc; flatten; memory; opt_clean; \
  chformal -lower; dffunmap; sat -seq 30 -set-init-zero -prove-asserts -verify" > /dev/null 2>&1 \
   || ! grep -q 'model found: FAIL' "$out/survivors_parity_stale.log"; then
  echo "FAIL: no sequence of 30 cycles breaks the wrapper's assertions on the control $control, log $out/survivors_parity_stale.log"
  exit 1
fi

prove survivors_parity_trial status_trial_equivalence trials_differ 25 6 \
  rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv "$mutant" tests/proofs/status_trial.sv
echo "PROOF status trial written through a parity pass: equivalent while sts_valid is high"

# UNLOAD ENTRY 3 AT A PUSH THAT MEETS A POP
# The mutant no longer writes entry 3 when a push meets a pop with four entries held. Credits, arrivals and
# entries add up to the depth, so no push arrives then, and the unload wrapper proves that sum. Since the term
# is never taken, no search can show a difference; the control drops the same write for entry 2 instead.
mutant=$out/survivors_unload_entry_3.sv
control=$out/survivors_unload_entry_2.sv
push_term='if (push \&\& count_q == 3'"'"'(i + 1))'
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' -e "s/^\( *\)$push_term\$/\1if (push \&\& count_q == 3'(i + 1) \&\& i != 3)/" \
    rtl/ldpc_unload.sv > "$mutant"
mutant_lines rtl/ldpc_unload.sv "$mutant" 2
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' -e "s/^\( *\)$push_term\$/\1if (push \&\& count_q == 3'(i + 1) \&\& i != 2)/" \
    rtl/ldpc_unload.sv > "$control"
mutant_lines rtl/ldpc_unload.sv "$control" 2

if "$yosys" -q -l "$out/survivors_unload_entry_2.log" -p "$(unload_design "$control" 1); \
  chformal -remove -assert; sat -seq 12 -set-init-zero -set-assumes -prove outputs_differ 0 -verify" > /dev/null 2>&1 \
   || ! grep -q 'model found: FAIL' "$out/survivors_unload_entry_2.log"; then
  echo "FAIL: no sequence of 12 cycles makes the control's unload port differ, log $out/survivors_unload_entry_2.log"
  exit 1
fi

if ! "$yosys" -q -l "$out/survivors_unload_entry_3.log" -p "$(unload_design "$mutant" 1); \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 8 -verify" > /dev/null; then
  echo "FAIL: unload entry 3 mutant not proved equivalent, log $out/survivors_unload_entry_3.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/survivors_unload_entry_3.log" || {
  echo "FAIL: no induction result in $out/survivors_unload_entry_3.log"
  exit 1
}
echo "PROOF unload entry 3 not written at a push that meets a pop: equivalent"
