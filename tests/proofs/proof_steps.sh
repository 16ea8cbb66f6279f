# PROOF STEPS
# Each one is proved beside the original in a wrapper of tests/proofs, after a bounded search has shown
# that the mutant's own signal can differ, so that the proof is not empty. Registers start at zero.
prove() {
  local name=$1 top=$2 differ=$3 reach=$4 steps=$5
  shift 5
  local design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $* --top $top; \
    hierarchy -top $top; proc; flatten; memory; opt_clean; chformal -lower; dffunmap"

  if ! "$yosys" -q -l "$out/${name}_reach.log" -p "$design; \
    chformal -remove; sat -seq $reach -set-init-zero -prove $differ 0 -falsify" > /dev/null; then
    echo "FAIL: no sequence of $reach cycles makes $differ of the $name mutant differ, log $out/${name}_reach.log"
    exit 1
  fi

  if ! "$yosys" -q -l "$out/$name.log" -p "$design; \
    sat -tempinduct -prove-asserts -set-init-zero -maxsteps $steps -verify" > /dev/null; then
    echo "FAIL: $name mutant not proved equivalent, log $out/$name.log"
    exit 1
  fi
  grep -q 'Induction step proven: SUCCESS' "$out/$name.log" || {
    echo "FAIL: no induction result in $out/$name.log"
    exit 1
  }
}

mutant_lines() {
  local changed
  changed=$(diff "$1" "$2" | grep -c '^>' || true)
  if [ "$changed" -ne "$3" ]; then
    echo "FAIL: the mutant $2 changed $changed lines of $1 instead of $3"
    exit 1
  fi
}

