#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:?usage: prove_mutants.sh OUTPUT_FOLDER}" && cd "$1" && pwd)
yosys=${YOSYS:-yosys}
cd "$root"

command -v "$yosys" > /dev/null || { echo "FAIL: $yosys not found"; exit 1; }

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
