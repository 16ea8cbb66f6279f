# STATE MEMORY SCHEDULE
# The proofs take the sequencer, the original and the mutant issue control, a state memory behind each with
# one-word macro models, and the lanes. They run k-induction in SBY with smtbmc and yices and pass only on
# SBY's own PASS line. A run reaches its last slot 300 cycles after its start, so the mutant's difference and
# a control's are each shown by simulating one codeword.
schedule=$out/schedule
mkdir -p "$schedule"
rm -rf "${schedule:?}"/*

command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

schedule_issue=$schedule/ldpc_issue.sv
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$schedule_issue"
if grep -q 'assert property' "$schedule_issue"; then
  echo "FAIL: $schedule_issue still holds a concurrent assertion"
  exit 1
fi

# The macro models gate themselves with ce_in, so tests/proofs/schedule_gate.sv stands in for the clock gate.
schedule_rtl="$root/rtl/ldpc_pkg.sv $root/rtl/ldpc_core_pkg.sv $root/rtl/ldpc_trial_scheduler.sv \
  $root/rtl/ldpc_sequencer.sv $root/rtl/ldpc_schedule_rom.sv $schedule_issue $root/rtl/ldpc_state_memory.sv \
  $root/rtl/sram_sp_256x128.sv $root/tests/proofs/memories_word_models.sv $root/tests/proofs/schedule_gate.sv \
  $root/rtl/ldpc_lane.sv $root/rtl/ldpc_lane_array.sv"

schedule_sby() {
  local name=$1 top=$2 depth=$3
  shift 3
  local files="" reads="" file
  for file in "$@"; do
    files="$files"$'\n'"$file"
    reads="$reads $(basename "$file")"
  done
  cat > "$schedule/$name.sby" <<END
[options]
mode prove
depth $depth

[engines]
smtbmc yices

[script]
read_slang$reads --top $top
hierarchy -top $top
proc
flatten
memory
opt_clean
opt -full
peepopt
wreduce
opt -full
prep -top $top
zinit -all

[files]$files
END
  (cd "$schedule" && timeout 600 sby -f "$name.sby" > "$name.out" 2>&1) || true
}

schedule_pass() {
  grep -q "DONE (PASS" "$schedule/$1.out" && grep -q "successful proof by k-induction" "$schedule/$1.out"
}

# A simulation must end at the named assertion and at no other.
schedule_reach() {
  local name=$1 top=$2 cycles=$3 assertion=$4
  shift 4
  local files="$*"
  if "$yosys" -q -l "$schedule/$name.log" -p "read_slang $files --top $top; hierarchy -top $top; proc; flatten; \
    memory; opt_clean; chformal -lower; dffunmap; sim -clock clk -zinit -n $cycles -assert" > /dev/null 2>&1; then
    echo "FAIL: $assertion not reached in $cycles steps, log $schedule/$name.log"
    exit 1
  fi
  if ! grep -q "Assertion $top\.$assertion .* failed" "$schedule/$name.log" \
     || [ "$(grep -c '^Failed assertion' "$schedule/$name.log")" -ne 1 ]; then
    echo "FAIL: the simulation of $schedule/$name.log did not end at $assertion alone"
    exit 1
  fi
}

# EDGE-SIGN READ IN PASSES
# The mutant also reads sign word 0 at the last slot of a parity or ranking pass. The lanes' R_old buffers
# then differ, but the next decode reads R_old only from its second iteration, after the design's own read
# at the last slot of the first has loaded them again. The proof compares the issue outputs, the prefetch as
# the register file takes it and one lane beside its copy in every cycle. The lanes are alike, and the
# simulation runs every lane. The control drops the read at the last slot, so that the second iteration
# starts on stale buffers.
mutant=$schedule/ldpc_issue_sign.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e 's/^\(    sign_read = stage\[0\]\.valid & \)stage\[0\]\.decode\( & (position == 2'"'"'d3)\)/\11'"'"'b1\2/' \
    "$schedule_issue" > "$mutant"
mutant_lines "$schedule_issue" "$mutant" 2
control=$schedule/ldpc_issue_sign_control.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e 's/^\(    sign_read = stage\[0\]\.valid & stage\[0\]\.decode & (position == 2'"'"'d3) & \)((stage\[0\]\.slot == LAST_SLOT) | later_iteration);$/\1later_iteration;/' \
    "$schedule_issue" > "$control"
mutant_lines "$schedule_issue" "$control" 2

schedule_sby sign_read schedule_sign_read 8 $schedule_rtl "$mutant" "$root/tests/proofs/schedule_sign_read.sv" &
sign_read_job=$!
schedule_sby sign_read_control schedule_sign_read 8 $schedule_rtl "$control" "$root/tests/proofs/schedule_sign_read.sv" &
sign_control_job=$!

schedule_reach sign_read_reach schedule_reach 1400 read_reached $schedule_rtl "$mutant" \
  tests/proofs/schedule_sign_read.sv tests/proofs/schedule_reach.sv
schedule_reach sign_read_control_reach schedule_control_reach 1400 outputs_reached $schedule_rtl "$control" \
  tests/proofs/schedule_sign_read.sv tests/proofs/schedule_reach.sv -DOUTPUTS_ONLY

wait $sign_read_job $sign_control_job
schedule_pass sign_read || { echo "FAIL: edge-sign read in passes not proved, log $schedule/sign_read.out"; exit 1; }
if schedule_pass sign_read_control || ! grep -q "failed assertion" "$schedule/sign_read_control.out"; then
  echo "FAIL: the control sign_read_control was not seen failing, log $schedule/sign_read_control.out"
  exit 1
fi
echo "PROOF edge-sign read at the last slot of every pass: equivalent"
