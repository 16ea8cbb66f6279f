#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${1:?usage: prove_crossing.sh OUTPUT_FOLDER}" && cd "$1" && pwd)
yosys=${YOSYS:-yosys}
bound=${PDR_SECONDS:-1200}
cd "$root"

command -v "$yosys" > /dev/null || { echo "FAIL: $yosys not found"; exit 1; }
command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

# CROSSING MODEL
# Both crossings with both crossing reset halves run on one time base of half dclk cycles, under the clocks,
# resets and synchronizer of tests/proofs/crossing_copy.sv. Its flops on step are the time base's own, and
# clk2fflogic turns every other flop, latch and clock gate into logic on it. Each run writes NAME.sby in the
# output folder, and its log is NAME.log.
crossing_sby() {
  local name=$1 mode=$2 engine=$3 depth=$4 extra=$5 send=$6
  local files=(sim/ICGx2_ASAP7_75t_L.v rtl/clock_gate.sv rtl/crossing_reset.sv "$send" rtl/crossing_receive.sv
               tests/proofs/crossing_copy.sv)
  local file
  {
    printf '[options]\nmode %s\ndepth %s\n\n[engines]\n%s\n\n[script]\nread_slang' "$mode" "$depth" "$engine"
    for file in "${files[@]}"; do
      printf ' %s' "$(basename "$file")"
    done
    printf ' --top crossing_copy\nhierarchy -top crossing_copy\nproc\nflatten\n%s\n' "$extra"
    printf 'formalff -clk2ff w:step %%co:+[CLK] w:step %%d\nselect -assert-none w:step %%co:+[CLK] w:step %%d\n'
    printf 'setundef -undriven -anyseq\nclk2fflogic\nopt_clean\n\n[files]\n'
    for file in "${files[@]}"; do
      case $file in
        /*) printf '%s\n' "$file" ;;
        *)  printf '%s\n' "$root/$file" ;;
      esac
    done
  } > "$out/$name.sby"
  rm -rf "${out:?}/$name"
  (cd "$out" && timeout "$bound" sby --yosys "$yosys" -f "$name.sby" > "$name.log" 2>&1) || true
}

rm -f "$out"/*.log
status=0

# CONTROL
# The control clears the request toggle at every edge of the crossing reset, so that the toggle cleared at the
# first edge of a reset of the sending domain reaches the receiving half ahead of the reset request.
control=$out/crossing_send_control.sv
sed -e "s/^    if (request_clear)$/    if (crossing_rst)/" rtl/crossing_send.sv > "$control"
changed=$(diff rtl/crossing_send.sv "$control" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "FAIL: the control changed $changed lines of rtl/crossing_send.sv instead of 1"
  status=1
fi

# RUNS
# The two crossings are proved apart by property-directed reachability, side by side with the control and the
# cover run.
start=$(date +%s)
crossing_sby config prove "abc pdr" 1 "chformal -cover -remove; chformal -remove crossing_copy/snapshot_*" \
  rtl/crossing_send.sv &
crossing_sby snapshot prove "abc pdr" 1 "chformal -cover -remove; chformal -remove crossing_copy/config_*" \
  rtl/crossing_send.sv &
if [ "$changed" -eq 1 ]; then
  crossing_sby control prove "abc pdr" 1 "chformal -cover -remove; chformal -remove crossing_copy/snapshot_*" \
    "$control" &
fi
crossing_sby reach cover "smtbmc yices" 160 "chformal -assert -remove" rtl/crossing_send.sv &
wait
seconds=$(( $(date +%s) - start ))

# RESULTS
elapsed() {
  sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$/\1/p' "$out/$1.log" | head -1
}

for name in config snapshot; do
  if grep -q 'DONE (PASS' "$out/$name.log" && grep -q 'engine_0 (abc pdr) returned PASS' "$out/$name.log"; then
    echo "PROOF $name crossing: no copy lands twice or unsent, and each lands its held data ($(elapsed $name) s)"
  elif grep -q 'DONE (FAIL' "$out/$name.log"; then
    echo "FAIL: $name crossing has a counterexample, $out/$name/engine_0/trace.vcd"
    status=1
  else
    echo "FAIL: $name crossing gave no result within $bound s, log $out/$name.log"
    status=1
  fi
done

if [ "$changed" -ne 1 ]; then
  :
elif grep -q 'DONE (FAIL' "$out/control.log" \
     && grep -q 'failed assertion crossing_copy.config_single' "$out/control.log"; then
  echo "CONTROL toggle cleared at the first edge of the crossing reset: a configuration copy lands twice" \
    "($(elapsed control) s)"
else
  echo "FAIL: the control gave no second configuration copy, log $out/control.log"
  status=1
fi

covers="config_lands config_after_fclk_reset config_after_dclk_reset snapshot_lands snapshot_after_dclk_reset
  snapshot_after_fclk_reset config_exposed_lands snapshot_exposed_lands"
for cover in $covers; do
  step=$(sed -n "s/.*Reached cover statement in step \([0-9]*\) at crossing_copy: $cover\$/\1/p" "$out/reach.log" \
    | head -1)
  if [ -n "$step" ]; then
    echo "REACH $cover in $step steps"
  else
    echo "FAIL: cover $cover not reached, log $out/reach.log"
    status=1
  fi
done

echo "crossing runs took $seconds s"
exit $status
