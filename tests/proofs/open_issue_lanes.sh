#!/usr/bin/env bash
set -euo pipefail

# The script runs alone with an output folder, or is sourced by prove_mutants.sh with $out set.
root=${root:-$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)}
if [ -z "${out:-}" ]; then
  out=$(mkdir -p "${1:?usage: open_issue_lanes.sh OUTPUT_FOLDER}" && cd "$1" && pwd)
fi
cd "$root"

command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

# EDGE-SIGN BUFFER WRITTEN IN BUBBLES
# The mutant writes the edge-sign buffer of lane 82 whatever sub_valid is. The proof assumes the no-stall result
# of prove_issue_lanes.sh and compares the buffer where the state memory stores it. The base case holds for ten
# cycles, but no invariant has been found that closes the induction step.
issue=$out/ldpc_issue.sv
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$issue"
mutant=$out/ldpc_lane_sign.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e '/^      sign_buffer_q\[sub_parity\]\[sub_slot\] <= q_value\[APP_BITS-1\];$/d' \
    -e 's/^    q_q <= q_value;$/&\n    sign_buffer_q[sub_parity][sub_slot] <= q_value[APP_BITS-1];/' \
    rtl/ldpc_lane.sv > "$mutant"
if [ "$(diff rtl/ldpc_lane.sv "$mutant" | grep -c '^>' || true)" -ne 2 ]; then
  echo "FAIL: the edge-sign mutant $mutant does not change exactly 2 lines"
  exit 1
fi

cat > "$out/lane_sign.sby" <<EOT
[options]
mode prove
depth 10

[engines]
smtbmc yices

[script]
read_slang ldpc_pkg.sv ldpc_core_pkg.sv ldpc_trial_scheduler.sv ldpc_sequencer.sv ldpc_schedule_rom.sv ldpc_issue.sv ldpc_lane.sv ldpc_lane_array.sv ldpc_lane_sign.sv issue_lanes_sign.sv --top issue_lanes_sign
hierarchy -top issue_lanes_sign
proc
flatten
memory
opt_clean
prep -top issue_lanes_sign
zinit -all

[files]
$root/rtl/ldpc_pkg.sv
$root/rtl/ldpc_core_pkg.sv
$root/rtl/ldpc_trial_scheduler.sv
$root/rtl/ldpc_sequencer.sv
$root/rtl/ldpc_schedule_rom.sv
$issue
$root/rtl/ldpc_lane.sv
$root/rtl/ldpc_lane_array.sv
$mutant
$root/tests/proofs/issue_lanes_sign.sv
EOT
(cd "$out" && sby -f lane_sign.sby > lane_sign.out 2>&1) || true
if grep -q "DONE (PASS" "$out/lane_sign.out"; then
  echo "PROOF edge-sign buffer of lane 82 written in bubbles: equivalent under no failed lookup"
  exit 0
fi
if grep -q "returned FAIL for basecase" "$out/lane_sign.out"; then
  echo "FAIL: the edge-sign mutant differs within ten cycles, log $out/lane_sign.out"
  exit 1
fi
echo "UNDECIDED edge-sign buffer of lane 82 written in bubbles: k-induction to depth 10, log $out/lane_sign.out"
exit 1
