#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:?usage: open_memories.sh OUTPUT_FOLDER}" && cd "$1" && pwd)
bound=${PDR_SECONDS:-1500}
cd "$root"

command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

# READ ORDER OF THE SINGLE-PORT MACROS
# The write enable mutants of the V2C FIFO and state macros are equivalent under the macro model only if no word
# is read twice without a write in between (tests/proofs/prove_memories.sh). These runs check that order on the
# control that drives the macros, with a watched word left free, by property-directed reachability.
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$out/ldpc_issue.sv"
sed -e '/^  sequence_single : assert property/d' rtl/ldpc_writeback.sv > "$out/ldpc_writeback.sv"
sed -e '/^  port_single : assert property/d' rtl/ldpc_v2c_fifo.sv > "$out/ldpc_v2c_fifo.sv"
sed -e '/^  set_free : assert property/d' rtl/ldpc_scoreboard.sv > "$out/ldpc_scoreboard.sv"
if grep -q 'assert property' "$out"/ldpc_*.sv; then
  echo "FAIL: a copy in $out still holds a concurrent assertion"
  exit 1
fi

order() {
  local name=$1 top=$2
  shift 2
  local files=("rtl/ldpc_pkg.sv" "rtl/ldpc_core_pkg.sv" "sim/ICGx2_ASAP7_75t_L.v" "rtl/clock_gate.sv"
               "rtl/ldpc_trial_scheduler.sv" "rtl/ldpc_sequencer.sv" "rtl/ldpc_schedule_rom.sv" "$@")
  local config=$out/$name.sby
  {
    printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\n'
    printf 'read_slang'
    for file in "${files[@]}"; do
      printf ' %s' "$(basename "$file")"
    done
    printf ' --top %s\nhierarchy -top %s\nproc\nflatten\nmemory\nopt_clean\n' "$top" "$top"
    printf 'select -assert-none t:$dlatch\nsetundef -undriven -init -zero\n\n[files]\n'
    for file in "${files[@]}"; do
      case $file in
        /*) printf '%s\n' "$file" ;;
        *)  printf '%s\n' "$root/$file" ;;
      esac
    done
  } > "$config"

  rm -rf "${out:?}/$name"
  local status=0
  timeout "$bound" sby -f "$config" > "$out/$name.log" 2>&1 || status=$?
  if grep -q 'DONE (PASS' "$out/$name.log"; then
    echo "PROOF $name: holds"
  elif grep -q 'DONE (FAIL' "$out/$name.log"; then
    echo "FAIL: $name has a counterexample, $out/$name/engine_0/trace.vcd"
    return 1
  else
    echo "UNDECIDED $name: abc pdr for $bound s (exit $status), log $out/$name.log"
    return 1
  fi
}

result=0
order state_order memories_state_order rtl/sram_sp_256x128.sv sim/fakeram_256x128.v "$out/ldpc_issue.sv" \
  rtl/ldpc_state_memory.sv tests/proofs/memories_state_order.sv || result=1
order fifo_order memories_fifo_order rtl/sram_sp_64x256.sv sim/fakeram7_64x256.v "$out/ldpc_issue.sv" \
  "$out/ldpc_scoreboard.sv" "$out/ldpc_writeback.sv" "$out/ldpc_v2c_fifo.sv" tests/proofs/memories_fifo_order.sv \
  || result=1
exit $result
