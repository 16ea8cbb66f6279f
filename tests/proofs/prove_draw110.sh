# UNLOAD PUSH INTO A FULL FIFO
# The mutant never takes start_signs into entry 3 when a push meets a pop at a count of 4. Credits, arrivals and
# entries always add up to the depth, so a full FIFO has no arrival in flight and that push never happens. The
# bounded search shows that a full FIFO is popped, so the proof covers the mutated case. The control drops the
# same push at a count of 3 into entry 2, which a burst with the port ready makes visible at unl_bits.
rm -f "$out"/draw110_*.log
mutant=$out/draw110_unload_full.sv
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' \
    -e "s/^        if (push \&\& count_q == 3'(i + 1))$/        if (push \&\& count_q == 3'(i + 1) \&\& i != 3)/" \
    rtl/ldpc_unload.sv > "$mutant"
mutant_lines rtl/ldpc_unload.sv "$mutant" 2
control=$out/draw110_unload_control.sv
sed -e 's/^module ldpc_unload$/module ldpc_unload_mutant/' \
    -e "s/^        if (push \&\& count_q == 3'(i + 1))$/        if (push \&\& count_q == 3'(i + 1) \&\& i != 2)/" \
    rtl/ldpc_unload.sv > "$control"
mutant_lines rtl/ldpc_unload.sv "$control" 2

unload_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_unload.sv"
if "$yosys" -q -l "$out/draw110_unload_control.log" -p "$unload_design $control tests/proofs/draw110_unload.sv \
  --top draw110_unload_equivalence; hierarchy -top draw110_unload_equivalence; proc; flatten; opt_clean; \
  chformal -lower; dffunmap; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 12 -verify" > /dev/null 2>&1 \
   || ! grep -q 'model found for base case: FAIL' "$out/draw110_unload_control.log"; then
  echo "FAIL: the proof did not fail on the control that drops the push into entry 2, log $out/draw110_unload_control.log"
  exit 1
fi
prove draw110_unload draw110_unload_equivalence full_pop 12 6 rtl/ldpc_unload.sv "$mutant" \
  tests/proofs/draw110_unload.sv
echo "PROOF unload push into entry 3 of a full FIFO dropped: equivalent"

# PIN POLARITY AT A RANKING WITH NO TRIAL
# The mutant also loads pin_negative when a ranking ends with no trial planned. That ranking always belongs to
# trial 0, whose pins were cleared at the command, and every later write of pin_valid writes pin_negative too.
# The app memory reads pin_negative only through pin_valid, so the wrapper compares it only where pin_valid is
# set. The mutant's own register differs only after an earlier command has left a negative pin behind, so the
# bounded search needs two commands. The control inverts c0 whenever trials are planned.
mutant=$out/draw110_pins_rank.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e '/^        RANK_END: begin$/,/^        REPLAY: begin$/s/^\( *\)sts_trial <= '"'"'0;$/&\n\1pin_negative <= next_pin_negative;/' \
    rtl/ldpc_sequencer.sv > "$mutant"
mutant_lines rtl/ldpc_sequencer.sv "$mutant" 2
control=$out/draw110_pins_control.sv
sed -e 's/^module ldpc_sequencer$/module ldpc_sequencer_mutant/' \
    -e '/^        RANK_END: begin$/,/^        REPLAY: begin$/s/^\( *\)pin_negative <= next_pin_negative;$/\1pin_negative <= next_pin_negative ^ 3'"'"'b001;/' \
    rtl/ldpc_sequencer.sv > "$control"
mutant_lines rtl/ldpc_sequencer.sv "$control" 2

pins_design="read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv"
if "$yosys" -q -l "$out/draw110_pins_control.log" -p "$pins_design $control tests/proofs/draw110_pins.sv \
  --top draw110_pins_equivalence; hierarchy -top draw110_pins_equivalence; proc; flatten; memory; opt_clean; \
  chformal -lower; dffunmap; sat -tempinduct -prove-asserts -set-init-zero -maxsteps 14 -verify" > /dev/null 2>&1 \
   || ! grep -q 'model found for base case: FAIL' "$out/draw110_pins_control.log"; then
  echo "FAIL: the proof did not fail on the control that inverts c0, log $out/draw110_pins_control.log"
  exit 1
fi
prove draw110_pins draw110_pins_equivalence negatives_differ 32 6 rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv \
  "$mutant" tests/proofs/draw110_pins.sv
echo "PROOF pin polarity loaded at a ranking with no trial: equivalent where pin_valid is set"
