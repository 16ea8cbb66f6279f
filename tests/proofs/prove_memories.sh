# MEMORIES
# The clock gates are latches, which the SAT proof does not take. A proof that needs a gated clock runs on the
# netlist from clk2fflogic under memories_clock, where every step is half a dclk cycle. A proof that compares
# only registers on dclk leaves the gated datapath out, and the gate proof below shows that a gated register is
# a register on dclk with the gate's enable. Macros run as the one-word models of memories_word_models.sv.
memories=$out/memories
mkdir -p "$memories"
rm -f "$memories"/*.log

memories_issue=$memories/ldpc_issue.sv
memories_writeback=$memories/ldpc_writeback.sv
memories_fifo=$memories/ldpc_v2c_fifo.sv
sed -e '/^  gap_even : assert property/d' -e '/^  fresh_dropped : assert property/,+1d' rtl/ldpc_issue.sv > "$memories_issue"
sed -e '/^  sequence_single : assert property/d' rtl/ldpc_writeback.sv > "$memories_writeback"
sed -e '/^  port_single : assert property/d' rtl/ldpc_v2c_fifo.sv > "$memories_fifo"
if grep -q 'assert property' "$memories_issue" "$memories_writeback" "$memories_fifo"; then
  echo "FAIL: a copy in $memories still holds a concurrent assertion"
  exit 1
fi

memories_gates="sim/ICGx2_ASAP7_75t_L.v rtl/clock_gate.sv"

memories_clocked() {
  local top=$1
  shift
  echo "read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $memories_gates $* --top $top; \
    read_verilog -formal -sv -DTOP=$top tests/proofs/memories_clock.sv; hierarchy -top memories_clock; proc; \
    flatten; setundef -undriven -anyseq; opt_clean; chformal -lower; clk2fflogic; opt -fast"
}

memories_flat() {
  local top=$1
  shift
  echo "read_slang rtl/ldpc_pkg.sv rtl/ldpc_core_pkg.sv $memories_gates $* --top $top; hierarchy -top $top; \
    proc; flatten; memory; opt_clean; select -assert-none t:\$dlatch; chformal -lower; dffunmap"
}

memories_prove() {
  local name=$1 design=$2 steps=$3
  if ! "$yosys" -q -l "$memories/$name.log" -p "$design; \
    sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps $steps -verify" > /dev/null; then
    echo "FAIL: $name not proved, log $memories/$name.log"
    exit 1
  fi
  grep -q 'Induction step proven: SUCCESS' "$memories/$name.log" || {
    echo "FAIL: no induction result in $memories/$name.log"
    exit 1
  }
}

# A control must end with a counterexample, not merely without a proof.
memories_refute() {
  local name=$1 design=$2 steps=$3
  if "$yosys" -q -l "$memories/$name.log" -p "$design; \
    sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps $steps -verify" > /dev/null 2>&1; then
    echo "FAIL: control $name was proved, log $memories/$name.log"
    exit 1
  fi
  grep -q 'model found for base case: FAIL' "$memories/$name.log" || {
    echo "FAIL: control $name gave no counterexample, log $memories/$name.log"
    exit 1
  }
}

memories_counter() {
  local name=$1 design=$2 cycles=$3
  if "$yosys" -q -l "$memories/$name.log" -p "$design; \
    sat -seq $cycles -prove-asserts -set-assumes -set-init-zero -verify" > /dev/null 2>&1; then
    echo "FAIL: control $name gave no counterexample in $cycles cycles, log $memories/$name.log"
    exit 1
  fi
  grep -q 'model found: FAIL' "$memories/$name.log" || {
    echo "FAIL: no counterexample in $memories/$name.log"
    exit 1
  }
}

memories_reach() {
  local name=$1 design=$2 cycles=$3 signal=$4
  if ! "$yosys" -q -l "$memories/${name}_reach.log" -p "$design; chformal -remove -assert; \
    sat -seq $cycles -set-assumes -set-init-zero -prove $signal 0 -falsify" > /dev/null; then
    echo "FAIL: no sequence of $cycles steps makes $signal of $name differ, log $memories/${name}_reach.log"
    exit 1
  fi
}

# CLOCK GATE AS AN ENABLE
# A register on the gated clock equals a register on dclk that loads when enable or test_enable is high, with
# all three inputs free at every half cycle. The control drops the enable.
design=$(memories_clocked memories_gate tests/proofs/memories_gate.sv)
memories_prove gate "$design" 6
design=$(memories_clocked memories_gate -DNO_ENABLE tests/proofs/memories_gate.sv)
memories_refute gate_control "$design" 6
echo "PROOF clock gate taken as an enable on dclk: equivalent"

# APP MACRO READ ENABLE
# The mutant ties ren_in of the register file to 1. Its read clock passes only the edges of read_en in func mode,
# so the pin matters only with scan_en high, which the second run shows.
mutant=$memories/sram_1r1w_128x64_mutant.sv
sed -e 's/^module sram_1r1w_128x64 (/module sram_1r1w_128x64_mutant (/' \
    -e "s/^\( *\.ren_in *\)(read_en),$/\1(1'b1),/" rtl/sram_1r1w_128x64.sv > "$mutant"
mutant_lines rtl/sram_1r1w_128x64.sv "$mutant" 2
control=$memories/sram_1r1w_128x64_control.sv
sed -e 's/^module sram_1r1w_128x64 (/module sram_1r1w_128x64_mutant (/' \
    -e "s/^\( *\.ren_in *\)(read_en),$/\1(1'b0),/" rtl/sram_1r1w_128x64.sv > "$control"
mutant_lines rtl/sram_1r1w_128x64.sv "$control" 2

app="rtl/sram_1r1w_128x64.sv tests/proofs/memories_word_models.sv"
design=$(memories_clocked memories_app_read $app "$mutant" tests/proofs/memories_app_read.sv)
memories_reach app_read "$design" 4 u_top.pins_differ
memories_prove app_read "$design" 8
design=$(memories_clocked memories_app_read -DSHIFT_MODE $app "$mutant" tests/proofs/memories_app_read.sv)
memories_refute app_read_shift "$design" 8
design=$(memories_clocked memories_app_read $app "$control" tests/proofs/memories_app_read.sv)
memories_refute app_read_control "$design" 8
echo "PROOF read enable of an APP macro held at 1: equivalent in func mode under the macro model"

# V2C FIFO READ FLAG WITHOUT ITS RESET
# The mutant takes read_next into read_issued_q at the edges inside a reset. Only read_capture_q reads it, so
# the registers that steer the datapath are compared, with the issue control and the write-back that form
# read_next. The first read comes 33 cycles after a run start, so the searches run 36 cycles. A reset of one
# edge gives a counterexample there, and a reset value of 1 fails the proof.
mutant=$memories/ldpc_v2c_fifo_reset.sv
sed -e 's/^module ldpc_v2c_fifo$/module ldpc_v2c_fifo_mutant/' \
    -e "s/^      read_issued_q <= 1'b0;$/      read_issued_q <= read_next;/" "$memories_fifo" > "$mutant"
mutant_lines "$memories_fifo" "$mutant" 2
control=$memories/ldpc_v2c_fifo_reset_control.sv
sed -e 's/^module ldpc_v2c_fifo$/module ldpc_v2c_fifo_mutant/' \
    -e "s/^      read_issued_q <= 1'b0;$/      read_issued_q <= 1'b1;/" "$memories_fifo" > "$control"
mutant_lines "$memories_fifo" "$control" 2

fifo_control="rtl/sram_sp_64x256.sv sim/fakeram7_64x256.v $memories_issue rtl/ldpc_schedule_rom.sv $memories_writeback \
  $memories_fifo"
design=$(memories_flat memories_fifo_reset $fifo_control "$mutant" tests/proofs/memories_fifo_reset.sv)
memories_reach fifo_reset "$design" 36 issued_differ
memories_prove fifo_reset "$design" 6
design=$(memories_flat memories_fifo_reset $fifo_control "$control" tests/proofs/memories_fifo_reset.sv)
memories_refute fifo_reset_control "$design" 6
design=$(memories_flat memories_fifo_reset -DSHORT_RESET $fifo_control "$mutant" tests/proofs/memories_fifo_reset.sv)
memories_counter fifo_reset_short "$design" 36
echo "PROOF V2C FIFO read flag without its reset: equivalent for resets of two edges or more"

# V2C FIFO CURRENT WORD GATE ALWAYS ENABLED
# The mutant enables the gate of current_q in every cycle. The proof shows that both gates are enabled in the
# cycle before each add stage of the write-back, where the lanes take q_back. The control drops odd_next from
# the enable, so that an odd slot meets a stale word.
mutant=$memories/ldpc_v2c_fifo_current.sv
sed -e 's/^module ldpc_v2c_fifo$/module ldpc_v2c_fifo_mutant/' \
    -e "s/^\(    \.enable      (\)read_capture_q | odd_next),$/\11'b1 | odd_next),/" "$memories_fifo" > "$mutant"
mutant_lines "$memories_fifo" "$mutant" 2
control=$memories/ldpc_v2c_fifo_current_control.sv
sed -e 's/^module ldpc_v2c_fifo$/module ldpc_v2c_fifo_mutant/' \
    -e "s/^\(    \.enable      (\)read_capture_q | odd_next),$/\1read_capture_q | 1'b0),/" "$memories_fifo" > "$control"
mutant_lines "$memories_fifo" "$control" 2

fifo_back="rtl/sram_sp_64x256.sv sim/fakeram7_64x256.v rtl/ldpc_schedule_rom.sv $memories_writeback $memories_fifo"
design=$(memories_flat memories_current_gate $fifo_back "$mutant" tests/proofs/memories_current_gate.sv)
memories_reach current_gate "$design" 4 gates_differ
memories_prove current_gate "$design" 6
design=$(memories_flat memories_current_gate $fifo_back "$control" tests/proofs/memories_current_gate.sv)
memories_refute current_gate_control "$design" 6
echo "PROOF V2C FIFO current word gate always enabled: equivalent at every use of q_back"

# FLIP MEMORY READ FLAG SET IN RESET
# The mutant resets read_q to 1, so that the flip-history macros are also read at the edges in a reset and at
# the first edge after it. The proof covers the sequencer, issue control, write-back and unload, whose reads
# and uses of the flip register are compared. The control drops the tracker's read request.
mutant=$memories/ldpc_flip_memory_reset.sv
sed -e 's/^module ldpc_flip_memory$/module ldpc_flip_memory_mutant/' \
    -e "/^    if (!rst_n)$/{n;s/^      read_q <= 1'b0;$/      read_q <= 1'b1;/}" rtl/ldpc_flip_memory.sv > "$mutant"
mutant_lines rtl/ldpc_flip_memory.sv "$mutant" 2
control=$memories/ldpc_flip_memory_control.sv
sed -e 's/^module ldpc_flip_memory$/module ldpc_flip_memory_mutant/' \
    -e 's/^      read_q <= track_read_next | rank_read_next | other_read_next;$/      read_q <= rank_read_next | other_read_next;/' \
    rtl/ldpc_flip_memory.sv > "$control"
mutant_lines rtl/ldpc_flip_memory.sv "$control" 2

flip="rtl/sram_1r1w_128x64.sv sim/fakeregfile_128x64.v rtl/ldpc_trial_scheduler.sv rtl/ldpc_sequencer.sv \
  rtl/ldpc_schedule_rom.sv $memories_issue $memories_writeback rtl/ldpc_unload.sv rtl/ldpc_flip_memory.sv"
if ! grep -q '^    FLAG_CLEAR,$' rtl/ldpc_sequencer.sv \
   || [ "$(sed -n '/typedef enum logic \[3:0\] {/,/} state_t;/p' rtl/ldpc_sequencer.sv | grep -n '^    FLAG_CLEAR,$' | cut -d: -f1)" -ne 10 ]; then
  echo "FAIL: FLAG_CLEAR is no longer state 8 of ldpc_sequencer, as memories_flip_read.sv takes it"
  exit 1
fi
design=$(memories_flat memories_flip_read $flip "$mutant" tests/proofs/memories_flip_read.sv)
memories_reach flip_read "$design" 4 reads_differ
memories_prove flip_read "$design" 6
design=$(memories_flat memories_flip_read $flip "$control" tests/proofs/memories_flip_read.sv)
memories_counter flip_read_control "$design" 12
echo "PROOF flip memory read flag set in reset: equivalent at every use of the flip register"

# SINGLE-PORT MACRO WRITE ENABLE HELD AT 1
# The mutants write at every access of a V2C FIFO macro and of a state macro. Under the macro model the read
# data after a read agrees, provided that no word is read twice without a write in between. The order itself is
# proved, or left open, by tests/proofs/open_memories.sh. The second run of each drops the order and the
# control writes at reads alone.
for macro in sram_sp_64x256:fifo sram_sp_256x128:state; do
  wrapper=${macro%%:*}
  kind=${macro##*:}
  mutant=$memories/${wrapper}_mutant.sv
  sed -e "s/^module $wrapper (/module ${wrapper}_mutant (/" \
      -e "s/^\( *\.we_in *\)(write_en),$/\1(1'b1),/" "rtl/$wrapper.sv" > "$mutant"
  mutant_lines "rtl/$wrapper.sv" "$mutant" 2
  control=$memories/${wrapper}_control.sv
  sed -e "s/^module $wrapper (/module ${wrapper}_mutant (/" \
      -e "s/^\( *\.we_in *\)(write_en),$/\1(!write_en),/" "rtl/$wrapper.sv" > "$control"
  mutant_lines "rtl/$wrapper.sv" "$control" 2

  models="rtl/$wrapper.sv tests/proofs/memories_word_models.sv"
  design=$(memories_clocked "memories_${kind}_macro" $models "$mutant" "tests/proofs/memories_${kind}_macro.sv")
  memories_reach "${kind}_macro" "$design" 6 u_top.words_differ
  memories_prove "${kind}_macro" "$design" 8
  design=$(memories_clocked "memories_${kind}_macro" -DANY_ORDER $models "$mutant" "tests/proofs/memories_${kind}_macro.sv")
  memories_refute "${kind}_macro_order" "$design" 8
  design=$(memories_clocked "memories_${kind}_macro" $models "$control" "tests/proofs/memories_${kind}_macro.sv")
  memories_refute "${kind}_macro_control" "$design" 8
  echo "PROOF write enable of a $kind macro held at 1: equivalent under the macro model and its read order"
done
