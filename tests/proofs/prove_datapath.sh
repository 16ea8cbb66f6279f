# DATAPATH
# SBY runs write NAME.sby in the output folder and pass only on SBY's own PASS line with a k-induction proof.
datapath_sby() {
  local name=$1 top=$2 depth=$3 extra=$4
  shift 4
  local files="" reads="" file
  for file in "$@"; do
    files="$files"$'\n'"$file"
    reads="$reads $(basename "$file")"
  done
  cat > "$out/$name.sby" <<EOF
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
prep -top $top
zinit -all
$extra

[files]$files
EOF
  (cd "$out" && sby -f "$name.sby" > "$name.out" 2>&1) || true
}

datapath_pass() {
  grep -q "DONE (PASS" "$out/$1.out" && grep -q "successful proof by k-induction" "$out/$1.out"
}

command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

# MIN INDEX KEPT ACROSS A NEW LAYER
# The mutant starts the index of the minimum at a new layer from the previous layer's instead of 0. The index
# is kept only while every edge of the layer so far is at MAG_TOP, where both minima are 15 and the index
# selects nothing. The wrapper compares the accumulator as its readers see it, which is the two minima, the
# sign product and the index wherever the minima differ. The lane is taken alone with every input free, so the
# proof holds for lane 66 and every other lane. The control also clears the index when no new layer starts.
mutant=$out/ldpc_lane_index.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e "s/^    base_index = new_layer ? 5'd0 : accumulator_q\[5:1\];$/    base_index = 1'b0 ? 5'd0 : accumulator_q[5:1];/" \
    rtl/ldpc_lane.sv > "$mutant"
mutant_lines rtl/ldpc_lane.sv "$mutant" 2
prove lane_index datapath_lane_index indices_differ 4 4 rtl/ldpc_lane.sv "$mutant" tests/proofs/datapath_lane_index.sv
echo "PROOF min index kept across a new layer: equivalent"

control=$out/ldpc_lane_index_control.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e "s/^    base_index = new_layer ? 5'd0 : accumulator_q\[5:1\];$/    base_index = 1'b1 ? 5'd0 : accumulator_q[5:1];/" \
    rtl/ldpc_lane.sv > "$control"
mutant_lines rtl/ldpc_lane.sv "$control" 2
index_control="read_slang rtl/ldpc_pkg.sv rtl/ldpc_lane.sv $control tests/proofs/datapath_lane_index.sv \
  --top datapath_lane_index; hierarchy -top datapath_lane_index; proc; flatten; memory; opt_clean; chformal -lower; dffunmap"
if "$yosys" -q -l "$out/lane_index_control.log" -p "$index_control; \
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify" > /dev/null 2>&1; then
  echo "FAIL: the index control was proved equivalent, log $out/lane_index_control.log"
  exit 1
fi
if ! "$yosys" -q -l "$out/lane_index_control_ports.log" -p "$index_control; \
  chformal -remove; sat -seq 6 -set-init-zero -prove outputs_differ 0 -falsify" > /dev/null; then
  echo "FAIL: the index control shows no output difference in 6 cycles, log $out/lane_index_control_ports.log"
  exit 1
fi

# LAYER PARITY WRITTEN IN BUBBLES
# The mutant writes parity_q of lane 6 in every cycle, bubbles included. layer_bad reads the layer parity only
# while a layer's last slot is in the sub stage, and without a failed lookup a bubble reaches the sub stage
# only ahead of a layer's first slot, which takes its parity from the APP alone. The wrapper assumes the
# no-stall result of the issue lanes group, shows the registers differing under it, and fails without it.
# The control does not take the parity at a layer's first slot.
issue=$out/ldpc_issue.sv
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$issue"
if grep -q 'assert property' "$issue"; then
  echo "FAIL: $issue still holds a concurrent assertion"
  exit 1
fi
mutant=$out/ldpc_lane_parity.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e '/^      parity_q <= layer_parity;$/d' \
    -e 's/^    q_q <= q_value;$/&\n    parity_q <= layer_parity;/' \
    rtl/ldpc_lane.sv > "$mutant"
mutant_lines rtl/ldpc_lane.sv "$mutant" 2
control=$out/ldpc_lane_parity_control.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e '/^      parity_q <= layer_parity;$/d' \
    -e 's/^    q_q <= q_value;$/&\n    if (sub_valid \&\& !sub_first) parity_q <= layer_parity;/' \
    rtl/ldpc_lane.sv > "$control"
mutant_lines rtl/ldpc_lane.sv "$control" 2

parity_rtl="rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv rtl/ldpc_schedule_rom.sv \
  $issue rtl/ldpc_lane.sv rtl/ldpc_lane_array.sv"
if ! "$yosys" -q -l "$out/lane_parity_reach.log" -p "read_slang $parity_rtl $mutant tests/proofs/datapath_lane_parity.sv \
  --top datapath_lane_parity; hierarchy -top datapath_lane_parity; proc; flatten; memory; opt_clean; chformal -lower; \
  dffunmap; chformal -remove -assert; sat -seq 10 -set-init-zero -set-assumes -prove parities_differ 0 -falsify" \
  > /dev/null; then
  echo "FAIL: no sequence of 10 cycles makes parity_q of the lane mutant differ, log $out/lane_parity_reach.log"
  exit 1
fi

parity_files=""
for file in $parity_rtl; do
  case $file in
    /*) parity_files="$parity_files $file" ;;
    *) parity_files="$parity_files $root/$file" ;;
  esac
done
datapath_sby lane_parity datapath_lane_parity 2 "" $parity_files "$mutant" "$root/tests/proofs/datapath_lane_parity.sv"
datapath_pass lane_parity || { echo "FAIL: lane 6 parity mutant not proved, log $out/lane_parity.out"; exit 1; }
echo "PROOF layer parity of lane 6 written in bubbles: equivalent under no failed lookup"

datapath_sby lane_parity_free datapath_lane_parity 2 "chformal -remove -assume" $parity_files "$mutant" \
  "$root/tests/proofs/datapath_lane_parity.sv"
if datapath_pass lane_parity_free || ! grep -q "failed assertion" "$out/lane_parity_free.out"; then
  echo "FAIL: the parity mutant was not seen failing without the no-stall assumption, log $out/lane_parity_free.out"
  exit 1
fi
datapath_sby lane_parity_control datapath_lane_parity 2 "" $parity_files "$control" \
  "$root/tests/proofs/datapath_lane_parity.sv"
if datapath_pass lane_parity_control || ! grep -q "failed assertion" "$out/lane_parity_control.out"; then
  echo "FAIL: the parity control was not seen failing, log $out/lane_parity_control.out"
  exit 1
fi
if ! "$yosys" -q -l "$out/lane_parity_control_ports.log" -p "read_slang $parity_rtl $control \
  tests/proofs/datapath_lane_parity.sv --top datapath_lane_parity; hierarchy -top datapath_lane_parity; proc; flatten; \
  memory; opt_clean; chformal -lower; dffunmap; chformal -remove -assert; \
  sat -seq 40 -set-init-zero -set-assumes -prove outputs_differ 0 -falsify" > /dev/null; then
  echo "FAIL: the parity control shows no output difference in 40 cycles, log $out/lane_parity_control_ports.log"
  exit 1
fi
