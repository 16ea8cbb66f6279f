# ISSUE LANES
# The longer proofs run k-induction in SBY with smtbmc and yices. Each writes NAME.sby in the output folder and
# passes only on SBY's own PASS line.
lanes_sby() {
  local name=$1 top=$2 depth=$3 options=$4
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
read_slang$reads --top $top $options
hierarchy -top $top
proc
flatten
memory
opt_clean
prep -top $top
zinit -all

[files]$files
EOF
  (cd "$out" && sby -f "$name.sby" > "$name.out" 2>&1) || true
}

lanes_pass() {
  grep -q "DONE (PASS" "$out/$1.out" && grep -q "successful proof by k-induction" "$out/$1.out"
}

# A control copy must fail, and with an induction step or a trace, not with a tool error.
lanes_control() {
  if lanes_pass "$1" || ! grep -q "failed assertion" "$out/$1.out"; then
    echo "FAIL: the control $1 was not seen failing, log $out/$1.out"
    exit 1
  fi
}

command -v sby > /dev/null || { echo "FAIL: sby not found"; exit 1; }

lanes_rtl="$root/rtl/ldpc_pkg.sv $root/rtl/ldpc_core_pkg.sv $root/rtl/ldpc_trial_scheduler.sv \
  $root/rtl/ldpc_sequencer.sv $root/rtl/ldpc_schedule_rom.sv $issue"

# NO FAILED LOOKUP
# The scoreboard never fails a lookup with this code table. The proof takes the issue control with the
# sequencer, the scoreboard and the write-back, and the rows below assume its result. The control copy never
# clears the pending bit of column 14, which the code table reads again at slots 220 and 278. It runs in the
# background beside the proofs that do not need it.
scoreboard=$out/issue_lanes_scoreboard.sv
writeback=$out/issue_lanes_writeback.sv
sed -e '/^  set_free : assert property/d' rtl/ldpc_scoreboard.sv > "$scoreboard"
sed -e '/^  sequence_single : assert property/d' rtl/ldpc_writeback.sv > "$writeback"
if grep -q 'assert property' "$scoreboard" "$writeback"; then
  echo "FAIL: $scoreboard or $writeback still holds a concurrent assertion"
  exit 1
fi
stuck=$out/issue_lanes_scoreboard_control.sv
sed -e "s/^\( *\)else if (clear_valid && clear_column == COL_BITS'(c))$/\1else if (clear_valid \&\& clear_column == COL_BITS'(c) \&\& c != 14)/" \
  "$scoreboard" > "$stuck"
mutant_lines "$scoreboard" "$stuck" 1

lanes_sby no_stall issue_lanes_no_stall 4 "" $lanes_rtl "$scoreboard" "$writeback" \
  "$root/tests/proofs/issue_lanes_no_stall.sv" &
no_stall_job=$!
lanes_sby no_stall_control issue_lanes_no_stall 4 "" $lanes_rtl "$stuck" "$writeback" \
  "$root/tests/proofs/issue_lanes_no_stall.sv" &
no_stall_control_job=$!

# SLOT BIT 4 INVERTED WHILE ISSUE WAITS
# The mutant inverts bit 4 of a_slot in every cycle in which it does not advance. A hold lasts four cycles and a
# failed lookup stops issue for two, so the bit is back at the next advance. The reach search shows the bit
# differing inside a run. The control sets the bit instead, which changes the next slot after a stall.
mutant=$out/ldpc_issue_slot.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^        a_layer <= (a_edge == LAST_EDGE)/{n;n;s/^    end$/    end else begin\n      a_slot[4] <= !a_slot[4];\n    end/}' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 3
prove issue_slot issue_lanes_slot slots_differ 20 4 $issue_design "$mutant" tests/proofs/issue_lanes_slot.sv
echo "PROOF slot bit 4 inverted while issue waits: equivalent"

control=$out/ldpc_issue_slot_control.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^        a_layer <= (a_edge == LAST_EDGE)/{n;n;s/^    end$/    end else begin\n      a_slot[4] <= 1'"'"'b1;\n    end/}' \
    "$issue" > "$control"
mutant_lines "$issue" "$control" 3
slot_control="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $issue_design $control tests/proofs/issue_lanes_slot.sv \
  --top issue_lanes_slot; hierarchy -top issue_lanes_slot; proc; flatten; memory; opt_clean; chformal -lower; dffunmap"
if "$yosys" -q -l "$out/issue_slot_control.log" -p "$slot_control; \
  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify" > /dev/null 2>&1; then
  echo "FAIL: the slot control was proved equivalent, log $out/issue_slot_control.log"
  exit 1
fi
if ! "$yosys" -q -l "$out/issue_slot_control_ports.log" -p "$slot_control; \
  chformal -remove; sat -seq 24 -set-init-zero -prove outputs_differ 0 -falsify" > /dev/null; then
  echo "FAIL: the slot control shows no port difference in 24 cycles, log $out/issue_slot_control_ports.log"
  exit 1
fi

# MIN LOOP STARTED BY A BUBBLE
# The mutant starts a new layer on every slot with the layer-first flag, valid or not. It is proved in lanes 40
# and 37, each beside the lane of the lane array that it replaces, with the data inputs of the lanes free. The
# control also restarts the loop on a bubble without the flag, which stall bubbles inside a layer carry.
mutant=$out/ldpc_lane_min.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e 's/^  assign new_layer = min_valid & min_first;$/  assign new_layer = 1'"'"'b1 \& min_first;/' \
    rtl/ldpc_lane.sv > "$mutant"
mutant_lines rtl/ldpc_lane.sv "$mutant" 2
control=$out/ldpc_lane_min_control.sv
sed -e 's/^module ldpc_lane$/module ldpc_lane_mutant/' \
    -e 's/^  assign new_layer = min_valid & min_first;$/  assign new_layer = min_valid ? min_first : !min_first;/' \
    rtl/ldpc_lane.sv > "$control"
mutant_lines rtl/ldpc_lane.sv "$control" 2

lane_design="rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv rtl/ldpc_schedule_rom.sv $issue rtl/ldpc_lane.sv \
  rtl/ldpc_lane_array.sv"
if ! "$yosys" -q -l "$out/lane_min_reach.log" -p "read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $lane_design \
  $mutant tests/proofs/issue_lanes_min.sv --top issue_lanes_min; hierarchy -top issue_lanes_min; proc; flatten; \
  memory; opt_clean; chformal -remove; dffunmap; sat -seq 16 -set-init-zero -prove accumulators_differ 0 -falsify" \
  > /dev/null; then
  echo "FAIL: no sequence of 16 cycles makes the accumulator of the lane mutant differ, log $out/lane_min_reach.log"
  exit 1
fi

lane_files="$lanes_rtl $root/rtl/ldpc_lane.sv $root/rtl/ldpc_lane_array.sv"
for lane in 40 37; do
  lanes_sby "lane_min_$lane" issue_lanes_min 10 "-G LANE=$lane" $lane_files "$mutant" \
    "$root/tests/proofs/issue_lanes_min.sv"
  lanes_pass "lane_min_$lane" || { echo "FAIL: lane $lane min loop mutant not proved, log $out/lane_min_$lane.out"; exit 1; }
  echo "PROOF min loop started by a bubble in lane $lane: equivalent"
done
lanes_sby lane_min_control issue_lanes_min 10 "-G LANE=40" $lane_files "$control" \
  "$root/tests/proofs/issue_lanes_min.sv"
lanes_control lane_min_control

# LAYER NUMBER STEPPED WHILE ISSUE WAITS
# The mutant updates a_layer in every cycle, advancing or not. With no failed lookup, issue waits only in a
# hold, at an edge that is not a layer's last. Without that assumption a failed lookup at a layer's last edge
# makes the number step, which the reach search shows and which also makes the proof fail. The control steps
# the number in every cycle in which issue waits.
mutant=$out/ldpc_issue_layer.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^        a_layer <= (a_edge == LAST_EDGE)/{n;n;s/^    end$/    end else begin\n      a_layer <= (a_slot == LAST_SLOT) ? '"'"'0 : (a_edge == LAST_EDGE) ? a_layer + LAYER_BITS'"'"'(1) : a_layer;\n    end/}' \
    "$issue" > "$mutant"
mutant_lines "$issue" "$mutant" 3
control=$out/ldpc_issue_layer_control.sv
sed -e 's/^module ldpc_issue$/module ldpc_issue_mutant/' \
    -e '/^        a_layer <= (a_edge == LAST_EDGE)/{n;n;s/^    end$/    end else begin\n      a_layer <= a_layer + LAYER_BITS'"'"'(1);\n    end/}' \
    "$issue" > "$control"
mutant_lines "$issue" "$control" 3

layer_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $issue_design $mutant tests/proofs/issue_lanes_layer.sv \
  --top issue_lanes_layer; hierarchy -top issue_lanes_layer; proc; flatten; memory; opt_clean; chformal -lower; dffunmap"
if ! "$yosys" -q -l "$out/issue_layer_reach.log" -p "$layer_design; \
  chformal -remove; sat -seq 36 -set-init-zero -prove layers_differ 0 -falsify" > /dev/null; then
  echo "FAIL: no failed lookup in 36 cycles makes a_layer of the mutant differ, log $out/issue_layer_reach.log"
  exit 1
fi
if "$yosys" -q -l "$out/issue_layer_free.log" -p "$layer_design; \
  chformal -remove -assume; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 4 -verify" > /dev/null 2>&1; then
  echo "FAIL: the layer mutant was proved without the no-stall assumption, log $out/issue_layer_free.log"
  exit 1
fi
if ! "$yosys" -q -l "$out/issue_layer.log" -p "$layer_design; \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 -verify" > /dev/null; then
  echo "FAIL: layer mutant not proved equivalent, log $out/issue_layer.log"
  exit 1
fi
grep -q 'Induction step proven: SUCCESS' "$out/issue_layer.log" || {
  echo "FAIL: no induction result in $out/issue_layer.log"
  exit 1
}
if "$yosys" -q -l "$out/issue_layer_control.log" -p "${layer_design/$mutant/$control}; \
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 4 -verify" > /dev/null 2>&1; then
  echo "FAIL: the layer control was proved equivalent, log $out/issue_layer_control.log"
  exit 1
fi

# The layer proof stands only with the no-stall proof, which has run in the background meanwhile.
wait "$no_stall_job" || true
wait "$no_stall_control_job" || true
lanes_pass no_stall || { echo "FAIL: lookups not proved free, log $out/no_stall.out"; exit 1; }
echo "PROOF no failed scoreboard lookup with this code table"
lanes_control no_stall_control
echo "PROOF layer number stepped while issue waits: equivalent under no failed lookup"
