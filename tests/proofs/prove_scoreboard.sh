# SCOREBOARD AND WRITE-BACK ACTIVE
# The scoreboard mutants change only the pending bits and the write-back mutant only its active. Both reach
# the ports through lookup_busy and write_idle alone, so each mutant is proved beside the design with the
# sequencer, the issue control and the write-back closing the loop, every other input free. The wrapper's
# invariants reach back 35 cycles of issue, and the SAT induction above took over 5 minutes to close them for
# one mutant, so these proofs run as SMT k-induction in SBY, three at a time.
command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

rm -f "$out"/*_reach.status
scoreboard=$out/ldpc_scoreboard.sv
writeback=$out/ldpc_writeback.sv
sed -e '/^  set_free : assert property/d' rtl/ldpc_scoreboard.sv > "$scoreboard"
sed -e '/^  sequence_single : assert property/d' rtl/ldpc_writeback.sv > "$writeback"
if grep -q 'assert property' "$scoreboard" "$writeback"; then
  echo "FAIL: $scoreboard or $writeback still holds a concurrent assertion"
  exit 1
fi

# Each copy is renamed for the wrapper, so a plain copy changes one line and a mutant two.
scoreboard_copy() {
  local name=$1 edit=$2 lines=$3
  sed -e 's/^module ldpc_scoreboard$/module ldpc_scoreboard_mutant/' -e "$edit" "$scoreboard" > "$out/$name.sv"
  mutant_lines "$scoreboard" "$out/$name.sv" "$lines"
}

writeback_copy() {
  local name=$1 edit=$2 lines=$3
  sed -e 's/^module ldpc_writeback$/module ldpc_writeback_mutant/' -e "$edit" "$writeback" > "$out/$name.sv"
  mutant_lines "$writeback" "$out/$name.sv" "$lines"
}

clear_term="else if (clear_valid \&\& clear_column == COL_BITS'(c))"
set_term="if (set_valid \&\& set_column == COL_BITS'(c))"
active_term='assign active = sequence_q.valid | new_q.valid | add_q.valid | rotate_q.valid | write_q.valid;'

scoreboard_copy scoreboard_plain '' 1
scoreboard_copy scoreboard_clear "s/^\( *\)$clear_term$/\1else if (1'b1)/" 2
scoreboard_copy scoreboard_own_clear "s/^\( *\)$clear_term$/\1else if (!(clear_valid \&\& clear_column == COL_BITS'(c)))/" 2
scoreboard_copy scoreboard_clear_42 \
  "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& ((c == 42) ? {clear_column[6:3], 1'b0, clear_column[1:0]} : clear_column) == COL_BITS'(c))/" 2
scoreboard_copy scoreboard_set_47 "s/^\( *\)$set_term$/\1if (set_valid \&\& set_column == COL_BITS'(c) \&\& c != 47)/" 2
scoreboard_copy scoreboard_set_77 "s/^\( *\)$set_term$/\1if (((c == 77) ? 1'b0 : set_valid) \&\& set_column == COL_BITS'(c))/" 2
scoreboard_copy scoreboard_keep_42 "s/^\( *\)$clear_term$/\1else if (clear_valid \&\& clear_column == COL_BITS'(c) \&\& c != 42)/" 2
scoreboard_copy scoreboard_set_76 \
  "s/^\( *\)$set_term$/\1if (set_valid \&\& (set_column == COL_BITS'(c) || (c == 77 \&\& set_column == 7'd76)))/" 2
writeback_copy writeback_plain '' 1
writeback_copy writeback_late "s/^  $active_term$/  assign active = rotate_q.valid | write_q.valid;/" 2
writeback_copy writeback_rotate "s/^  $active_term$/  assign active = rotate_q.valid;/" 2

scoreboard_files="$root/rtl/ldpc_pkg.sv $root/rtl/ldpc_core_pkg.sv $root/rtl/ldpc_trial_scheduler.sv \
  $root/rtl/ldpc_sequencer.sv $root/rtl/ldpc_schedule_rom.sv $issue $scoreboard $writeback"

# MUTANT REACHED
# A bounded search from zero shows a pending bit of the mutant differing where that comes within 16 cycles of
# the start. The later ones are shown by simulating one converging decode, which must stop at the reach
# assertion alone (0 pending bits, 1 a clear of column 46, 2 write-back active). A clear of column 46 never
# meets a pending bit of 42, whose slot 200 clears two cycles before slot 202 of 46, so for that mutant the
# simulation shows the mutated term taken rather than a bit differing.
scoreboard_search() {
  local name=$1 copy=$2
  "$yosys" -q -l "$out/${name}_reach.log" -p "read_slang $scoreboard_files $out/$copy.sv $out/writeback_plain.sv \
    tests/proofs/scoreboard_equivalence.sv --top scoreboard_equivalence; hierarchy -top scoreboard_equivalence; \
    proc; flatten; memory; chformal -remove; opt_clean; dffunmap; \
    sat -seq 16 -set-init-zero -prove pending_differ 0 -falsify" > /dev/null 2>&1
}

scoreboard_simulation() {
  local name=$1 copies=$2 target=$3 label=$4 keep=$5 cycles=$6
  "$yosys" -q -l "$out/${name}_reach.log" -p "read_slang $scoreboard_files $copies \
    tests/proofs/scoreboard_equivalence.sv tests/proofs/scoreboard_reach.sv --top scoreboard_reach -G TARGET=$target; \
    hierarchy -top scoreboard_reach; proc; $keep flatten; memory; opt_clean; chformal -lower; dffunmap; \
    sim -clock clk -zinit -n $cycles -assert" > /dev/null 2>&1 || true
  grep -q "Assertion scoreboard_reach\.$label .* failed" "$out/${name}_reach.log" \
    && [ "$(grep -c '^Failed assertion' "$out/${name}_reach.log")" -eq 1 ]
}

# PROOF RUNS
# Undefined constants are left free in every cycle, and registers start at zero.
scoreboard_sby() {
  local name=$1 copies=$2 depth=$3
  cat > "$out/$name.sby" << EOF
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang $scoreboard_files $copies $root/tests/proofs/scoreboard_equivalence.sv --top scoreboard_equivalence
hierarchy -top scoreboard_equivalence
proc
flatten
memory
opt_clean
setundef -anyseq
setundef -zero -init
EOF
  rm -rf "${out:?}/$name"
  timeout 900 sby -f "$out/$name.sby" > "$out/$name.out" 2>&1 || true
}

scoreboard_job() {
  while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
    wait -n || true
  done
  "$@" &
}

# Each check leaves its status in a file, since the jobs run apart from this shell.
scoreboard_status() {
  local name=$1
  shift
  if "$@"; then echo 0 > "$out/$name.status"; else echo 1 > "$out/$name.status"; fi
}

for name in clear own_clear set_47; do
  scoreboard_job scoreboard_status "${name}_reach" scoreboard_search "$name" "scoreboard_$name"
done
scoreboard_job scoreboard_status clear_42_reach scoreboard_simulation clear_42 \
  "$out/scoreboard_clear_42.sv $out/writeback_plain.sv" 1 g_clear.clear_reached '' 400
scoreboard_job scoreboard_status set_77_reach scoreboard_simulation set_77 \
  "$out/scoreboard_set_77.sv $out/writeback_plain.sv" 0 g_pending.pending_reached '' 400
scoreboard_job scoreboard_status writeback_late_reach scoreboard_simulation writeback_late \
  "$out/scoreboard_plain.sv $out/writeback_late.sv" 2 g_active.active_reached '' 400

# The controls must differ at lookup_busy or write_idle in the same decode, with the wrapper's own assertions
# left out.
outputs_only='chformal -remove t:$check c:g_outputs.outputs_agree %d;'
scoreboard_job scoreboard_status keep_42_reach scoreboard_simulation keep_42 \
  "$out/scoreboard_keep_42.sv $out/writeback_plain.sv" 3 g_outputs.outputs_agree "$outputs_only" 800
scoreboard_job scoreboard_status set_76_reach scoreboard_simulation set_76 \
  "$out/scoreboard_set_76.sv $out/writeback_plain.sv" 3 g_outputs.outputs_agree "$outputs_only" 800
scoreboard_job scoreboard_status writeback_rotate_reach scoreboard_simulation writeback_rotate \
  "$out/scoreboard_plain.sv $out/writeback_rotate.sv" 3 g_outputs.outputs_agree "$outputs_only" 800

# A bit cleared unless its own clear arrives needs two steps: one to see that a clear never meets it.
scoreboard_job scoreboard_sby scoreboard_own_clear "$out/scoreboard_own_clear.sv $out/writeback_plain.sv" 2
for name in clear clear_42 set_47 set_77; do
  scoreboard_job scoreboard_sby "scoreboard_$name" "$out/scoreboard_$name.sv $out/writeback_plain.sv" 1
done
scoreboard_job scoreboard_sby writeback_late "$out/scoreboard_plain.sv $out/writeback_late.sv" 1
scoreboard_job scoreboard_sby scoreboard_keep_42 "$out/scoreboard_keep_42.sv $out/writeback_plain.sv" 1
scoreboard_job scoreboard_sby scoreboard_set_76 "$out/scoreboard_set_76.sv $out/writeback_plain.sv" 1
scoreboard_job scoreboard_sby writeback_rotate "$out/scoreboard_plain.sv $out/writeback_rotate.sv" 1
wait

# RESULTS
for name in clear own_clear set_47 clear_42 set_77 writeback_late keep_42 set_76 writeback_rotate; do
  if [ "$(cat "$out/${name}_reach.status" 2>/dev/null)" != 0 ]; then
    echo "FAIL: the $name copy did not reach its difference, log $out/${name}_reach.log"
    exit 1
  fi
done

scoreboard_result() {
  local name=$1 text=$2
  if ! grep -q 'DONE (PASS, rc=0)' "$out/$name.out" || ! grep -q 'successful proof by k-induction' "$out/$name.out"; then
    echo "FAIL: $name mutant not proved equivalent, log $out/$name.out"
    exit 1
  fi
  echo "PROOF $text: equivalent"
}

for name in scoreboard_keep_42 scoreboard_set_76 writeback_rotate; do
  if grep -q 'DONE (PASS' "$out/$name.out" || ! grep -q 'Temporal induction failed' "$out/$name.out"; then
    echo "FAIL: the proof did not fail on the control $name, log $out/$name.out"
    exit 1
  fi
done

scoreboard_result scoreboard_clear "scoreboard bit cleared in every cycle it is not set"
scoreboard_result scoreboard_set_47 "scoreboard never sets column 47"
scoreboard_result scoreboard_own_clear "scoreboard bit cleared in every cycle its own clear does not arrive"
scoreboard_result scoreboard_clear_42 "clear of column 46 also clears column 42"
scoreboard_result scoreboard_set_77 "scoreboard never sets column 77"
scoreboard_result writeback_late "write-back active without its first three stages"
