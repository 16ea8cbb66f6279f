==================================
Athyrium-LDPC engine specification
==================================

The engine decodes the codewords that the SSD controller's hard-decision decoders give up on, and the
controller carries four of them. An engine takes one codeword of the quasi-cyclic code at a time as 4-bit
channel LLRs, decodes it by layered offset min-sum (offset 1) and returns the 8,448 data bits with a
status. When the decode fails, the engine ranks the bits that oscillated and sit in unsatisfied checks,
and retries with up to three of them pinned, each trial starting from a replay of the channel LLRs.

One block column of 96 variables moves through the datapath in every dclk cycle. The 96 update lanes work
in check order, so the APP word passes a circulant rotator on its way in and the inverse rotator on its
way out. An iteration visits the 12 layers in order, 25 block columns each.

The block is one hardened level, ``ldpc_engine``, with about 82,000 cells and 20 SRAM macros in ASAP7 at
1.4 GHz. It is kept flat. The main loop (APP read, rotator, lanes, check-state register file, inverse
rotator, APP write) crosses the whole block in every cycle, so any partition boundary would cut it.

The sizing parameter ``LANES`` in ``ldpc_pkg`` is 96, its highest value. A 48-lane fold (two passes per
block column, 600 issue cycles per iteration) is the fallback in case the first synthesis lands far above
the cell estimate. It is not built unless the count calls for it, and until then any other value stops
elaboration.

Data flow
=========

A codeword goes through these steps:

* **Load.** An accepted command opens a load. Each LLR beat (one block column) passes a port register and
  a fan-out register in the north band and is written into the APP memory, together with the start signs
  of its variables in the flip history.
* **Read.** In each issue cycle the schedule ROM gives a block column and its shift. The column's APP word
  and flip history are read in natural variable order, and the flip tracker beside the macros updates
  the history.
* **Forward rotation.** Two register stages rotate the APP word into check order.
* **Check update.** Each lane subtracts the old check message to get Q, stores Q in the variable-to-check
  (V2C) FIFO and the new edge sign in the state memory, and updates its running minimum.
* **Layer end.** The lane accumulators move into the check-state register file. The finished state is
  stored in the state memory, and the next layer's old state is fetched from it.
* **Write-back.** Q from the FIFO plus the new check message gives the new APP value. The inverse rotator
  returns the word to natural order and it is written back, with the pin override.
* **Decision.** The lanes form the parity of every check, and at each iteration boundary the control
  decides whether the iteration has converged.
* **Passes and trials.** An attempt that has not converged runs a parity pass. After a failed base decode,
  ranking passes pick the candidates, one a pass, and the trial scheduler runs the trials.
* **Unload.** The start signs of block columns 0 to 87 are read from the flip history into a four-entry
  FIFO, one 96-bit group a cycle, and packed into 33 beats of 256 bits, followed by the status.

The control (sequencer, scoreboard, convergence decision, passes, ranking and trial scheduler) sits in the
dclk domain with the command, status and replay ports. The AHB-Lite registers sit in the fclk domain.
What the partners see at the ports is specified in *Athyrium-LDPC engine interface*.

Code
====

Z = 96, and the base matrix has 12 layers (block rows) by 100 block columns, with column weight 3 and row
weight 25. Block columns 0 to 87 carry the 8,448 data bits (1,056 bytes) and block columns 88 to 99 the
parity. Variable v = 96c + j is lane position j of block column c, and data bit d is variable d. The
table below is the one source of the shifts and of the column order per layer. The schedule ROM and the
reference model's tables are generated from it by one script.

.. include:: code_table.rst

Arithmetic
==========

The arithmetic is bit exact against the reference model. sat31(x) stands for x limited to [-31, +31],
and the hard decision of a value x is 1 if x < 0 and 0 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - quantity
     - format
     - range
   * - channel LLR
     - 4-bit two's complement
     - -8 to +7, positive means bit 0
   * - APP
     - 6-bit two's complement, saturating
     - -31 to +31 (-32 never occurs)
   * - Q
     - 6-bit two's complement, saturating
     - -31 to +31
   * - edge magnitude m
     - 4 bits
     - 0 to 15
   * - check state
     - min1 (4), min2 (4), idx (5), sgn (1)
     - 14 bits per check and layer
   * - check message R
     - sign and 4-bit magnitude
     - -14 to +14

At load, APP = the sign-extended LLR. A pinned variable gets APP = +31 (pinned to bit 0) or -31 (pinned
to bit 1) from its load to the end of the trial, and the write-back leaves it at that value.

For each layer, in the layer's column order (edges k = 0 to 24), every check of the layer processes its
edge k as follows:

#. Q = sat31(APP - R_old), with edge sign s_k = (Q < 0) and magnitude m_k = min(\|Q\|, 15).
#. The running state starts at min1 = 15, min2 = 15, idx = 0 and sgn = 0. If m_k < min1, then min2 takes
   the old min1, min1 = m_k and idx = k. Otherwise, if m_k < min2, then min2 = m_k. In both cases
   sgn = sgn XOR s_k. Ties therefore keep the earlier edge as idx, and two equal minima give min2 = min1.
#. After edge 24 the state is finished. The message for edge k is formed from a state and the stored edge
   sign s_k: mag = min2 if k = idx, else min1, then r = max(mag - 1, 0), and R = -r if sgn XOR s_k is 1,
   else R = r.
#. The write-back gives APP_new = sat31(Q + R_new), where R_new comes from the state just finished and
   from s_k of this layer.

R_old comes from the state and edge signs that the same layer stored in the previous iteration. In the
first iteration of an attempt (the base decode or a trial), R_old = 0 for every edge, and a flag carried
with each slot makes the lanes ignore the state memory.

The layered order is layers 0 to 11, and the columns of each layer in the code table's order. The
hardware overlaps layers only where the result is identical to this sequential order, which the
scoreboard guarantees.

Iterations and convergence
==========================

An attempt runs iterations n = 1 to N, with N = cmd_max_iter (0 is taken as 1). With cmd_fixed_iter = 1
it runs exactly N iterations. Otherwise it stops after the first iteration that has converged.

The parity of check i of layer l in an iteration is the XOR of the hard decisions of its 25 variables as
they are read in layer l, before their update. Iteration n has converged when all 1,152 parities are 0
and no later read in n (below) saw a sign that differs from the variable's start sign S. Every read in
the iteration then saw the same hard decision, which is a codeword, and the decoded word is S.

Flip tracking
=============

The flip history holds two bits per variable, the start sign S and the flag F. The sign of a read is the
hard decision of the APP value as read. The load writes S = hard decision of the loaded APP (pinned
values included) and F = 0.

The first read of a variable in an iteration is its read in the first of its three layers in the schedule
order, which the schedule ROM marks. In iteration n of an attempt with N iterations, the first read
updates the history as follows, and then sets S = sign:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - iteration
     - F at the first read
   * - n = N
     - F = F OR (sign != S)
   * - n = N - 1
     - F = 0
   * - any other n
     - F = (sign != S)

The rule for the last two iterations keeps a flip from iteration N - 1 in F, including a flip that
returned within that iteration. At N = 1 only the first row applies.

At each later read in the same iteration, a sign that differs from S sets F = 1. A bit that flips and
flips back within an iteration is therefore caught, and that iteration cannot converge.

After an attempt, a variable oscillates when osc(v) = F OR (final sign != S). The parity pass below
evaluates this.

End of an attempt
=================

An attempt that has converged (an early stop, or a fixed run whose last iteration converged) ends in
success, and the decoded word is S.

An attempt that has not converged after N iterations lets its write-backs drain. A parity pass then reads
every layer in schedule order with updates off. At the first read of each column in the pass, the tracker
sets F = F OR (sign != S) and then S = sign, so S holds the final hard decision and osc(v) = F. The pass
computes the 1,152 parities of the final hard decision.

* All parities 0: success, and the decoded word is S.
* Otherwise a base decode goes on to ranking and trials, and a trial goes on to the next trial. With
  cmd_no_trials = 1 or a trial limit of 0, the base decode ends as FAILED with no ranking pass, and the
  candidate list keeps its previous contents.

Ranking and trials
==================

After the base decode's failed parity pass, a candidate is a variable with osc(v) = 1 that sits in at
least one unsatisfied check of the parity pass. The candidates are ranked by (\|APP_final\|, v)
ascending, where APP_final is the APP value after the base decode, and the first 8 are kept, so ties go
to the lower variable index and each variable appears once. The list (a count of 0 to 8 and 8 entries)
is readable over AHB-Lite. A ranking empties it when it starts and fills it pass by pass (below), so a
read during a ranking can return a partial list. The finished list stays until the next ranking or a
dclk reset.

The ranking runs as a series of passes, each reading all 12 layers with updates off in about 300 issue
cycles, and each pass picks one candidate. The passes end after 8 picks or with the first pass that finds
none, so there are at most nine. With updates off, a check's sign product in the pass is the parity of
the final hard decision, and the write-back returns it beside \|APP\| as the check's unsatisfied flag.
A tree on the inverse rotator's output register takes the smallest (\|APP\|, v) of the column among the
variables with F set and the flag set, and the pass keeps its smallest. At the end of the pass that
variable is appended to the list, and its F bit is cleared in the flip history so that the next pass
skips it.

Trials pin the first candidates breadth first. Level L pins c0 to c(L-1), and the levels that exist are
those with L <= min(3, count). Level L holds the trials 2^L - 1 to 2^(L+1) - 2. In trial t of level L,
with k = t - (2^L - 1), candidate c_j is pinned to +31 if bit (L - 1 - j) of k is 0, and to -31 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12

   * - trial
     - level
     - c0
     - c1
     - c2
   * - 1
     - 1
     - +31
     -
     -
   * - 2
     - 1
     - -31
     -
     -
   * - 3
     - 2
     - +31
     - +31
     -
   * - 4
     - 2
     - +31
     - -31
     -
   * - 5
     - 2
     - -31
     - +31
     -
   * - 6
     - 2
     - -31
     - -31
     -
   * - 7
     - 3
     - +31
     - +31
     - +31
   * - 8
     - 3
     - +31
     - +31
     - -31
   * - 9
     - 3
     - +31
     - -31
     - +31
   * - 10
     - 3
     - +31
     - -31
     - -31
   * - 11
     - 3
     - -31
     - +31
     - +31
   * - 12
     - 3
     - -31
     - +31
     - -31
   * - 13
     - 3
     - -31
     - -31
     - +31
   * - 14
     - 3
     - -31
     - -31
     - -31

The trials run in this order. Their number is min(T, limit), where T is 0, 2, 6 or 14 for 0, 1, 2 or at
least 3 candidates, and limit is the configuration's trial_limit sampled at command acceptance (values
above 14 act as 14).

Each trial requests a replay, loads the 100 beats of the active tag with the pins applied, and decodes
from a zero check state with the command's N and fixed flag. The first trial that succeeds, in its
iterations or in its own parity pass, ends the search. A failed trial does not rank again. When all
trials fail, or none is allowed, the codeword ends as FAILED with no data.

Status
======

Every codeword ends with one status transfer. Decoded data (33 beats) is sent only for DECODED and
RESCUED, and the status follows the transfer of the last data beat.

.. list-table::
   :header-rows: 1
   :widths: 10 16 28 30 16

   * - sts_result
     - outcome
     - sts_trial
     - sts_iterations
     - data
   * - 0
     - DECODED
     - 0
     - iterations of the base decode (1 to N)
     - 33 beats
   * - 1
     - RESCUED
     - the successful trial (1 to 14)
     - iterations of that trial (1 to N)
     - 33 beats
   * - 2
     - FAILED
     - trials run (0 to 14)
     - N
     - none
   * - 3
     - LOAD_ERROR
     - 0
     - 0
     - none

DECODED also covers a base decode that succeeds in its parity pass, and RESCUED a trial that does. Both
then report N iterations. LOAD_ERROR applies when a load error is seen in the command's
load or in any trial's replay, and the codeword then ends without a decode. sts_tag is always the
command's tag.

Pipeline
========

Cycles count from the cycle in which a column's APP read address stands at the macros (cycle 0). The
issue control registers the schedule ROM word and the scoreboard verdict ahead of that cycle, and its
decision to issue loads the read address registers of the APP and flip-history macros.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - cycle
     - work
   * - RD
     - 0
     - APP and flip-history read address at the macros
   * -
     - 1
     - macro outputs into their output registers, scoreboard bit of the column set
   * - ROT1
     - 2
     - first rotator stage (shifts by 8, 16, 32 and 64 lanes), flip tracker
   * - ROT2
     - 3
     - second rotator stage (shifts by 1, 2 and 4 lanes), and beside it R_old from the OLD entry and the
       stored edge sign, flip-history write
   * - SUB
     - 4
     - Q = sat31(APP - R_old), parity, new edge sign into the lane's sign buffer
   * - MIN
     - 5
     - running min1, min2, idx and sgn, a single-cycle loop in each lane, Q into the FIFO staging register

Counted from a layer's first read, in a layer without holds, the last read comes at cycle 24 and the
write-back runs as below. Edge k is the k-th column of the layer, and the write-back itself never
stops.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - stage
     - cycle
     - work
   * -
     - 29
     - MIN of the last edge, write-back sequence starts
   * -
     - 30
     - the finished state goes into the FIN entry at the end of the cycle
   * - WB
     - 31 + k
     - R_new of edge k from FIN
   * - IROT1
     - 32 + k
     - Q of edge k from the FIFO output register, APP_new = sat31(Q + R_new), first inverse-rotator stage
       (shifts by 1, 2 and 4 lanes)
   * - IROT2
     - 33 + k
     - second inverse-rotator stage (shifts by 8, 16, 32 and 64 lanes), scoreboard bit cleared
   * - WR
     - 34 + k
     - load or write-back select and pin override into the APP write register
   * -
     - 35 + k
     - APP write at the macros

The first write of a layer reaches the macros in cycle 35, 11 cycles after the layer's last read,
against the 12 allowed. One stage is spare. The RTL assertion ``turnaround`` checks the bound.

A column is never in two cyclically adjacent layers, so the next layer never waits for the current one's
write-back. In the code table's order, a column shared by layers l and l + 2 is read in l + 2 at a
position no earlier than in l. Where l + 2 is layer 0 or 1 of the next iteration it can be up to three
positions earlier, which the four hold cycles at the iteration boundary cover. Every such read therefore
follows the write from l by at least 15 cycles, and would still follow it by 14 with the spare stage in
use.

A scoreboard of columns with a pending write holds issue on any read-after-write hazard that the schedule
leaves. A read sets its column's bit in cycle 1, and the write-back clears it in cycle 33 + k, two cycles
before the write lands, because a read whose verdict sees the cleared bit reaches the macros after the
write. With this code table the scoreboard never holds issue. STALL_CYCLES counts the cycles in which it
does, and the testbench's ahb and workload runs read it as 0 after their decodes.

A failed verdict holds issue for two cycles, after which the verdict is taken again. A hold stops issue
only, write-back keeps draining, and every stage carries a valid bit. Every hold lasts an even number of
cycles (two for each failed verdict, four at an iteration boundary), which keeps the V2C FIFO's write and
read slots on opposite cycle parities (below). The RTL assertion ``gap_even`` checks that every gap
between two reads of a run is even. The stall event to the counters (ev_stall) comes from a register, one
cycle after the hold cycle it marks, and is high for as many cycles.

An iteration takes 300 issue cycles plus exactly 4 cycles of hold at the iteration boundary, plus any
scoreboard holds, which is 304 cycles against the 330 allowed. The testbench's workload run measures 304
at the ports (FIGURE iteration_cycles 304). The convergence decision of the finished iteration comes
6 cycles after its last read, when the hold is over and the next iteration's first two reads have been
issued. If the iteration has converged, those two reads are dropped in their cycles 1 and 0, before they
set a pending bit or write the flip history, so the start signs of the converged word stay as they were.
The RTL assertion ``fresh_dropped`` checks this.

A new load (command or replay) writes APP through the write-back's port. llr_ready, rpl_valid and
cmd_ready therefore stay low until the scoreboard shows no pending APP write and the write-back has
ended, which is about 35 cycles after the last read of the finished attempt. The RTL assertion
``port_shared`` checks that a load and a write-back never use the port in the same cycle.

Memories
========

All 20 macros sit behind the wrappers ``sram_1r1w_128x64``, ``sram_sp_64x256`` and ``sram_sp_256x128``.
The project writes its own simulation model of each macro, because the shipped ones are empty or have the
wrong ports. Every macro has only a typical timing view, so every timing figure that involves a macro is
an estimate.

Each wrapper clocks its macro through a clock gate on every clock pin, opened by that port's enable (read
and write enable of a register file, chip enable of a single-port macro). The macros draw their clock
energy on every edge, enabled or not, and the gates save the edges of the idle cycles (section Power). A
macro does nothing on an edge with its enable low, so the gates change no output.

.. list-table::
   :header-rows: 1
   :widths: 14 20 24 42

   * - memory
     - macros
     - word
     - port use
   * - APP
     - 9 fakeregfile_128x64 (1R1W)
     - 576 bits, one block column in natural variable order, address = block column
     - read at RD (300 per iteration and per pass), written in cycle 35 + k (300 per iteration) and by the
       load (100)
   * - flip history
     - 3 fakeregfile_128x64 (1R1W)
     - 192 bits, S and F of 96 variables, same address as APP
     - read at RD, beside the write-back of a ranking pass, for the flag clear of each ranking pick and by
       the unload (88 columns), written by the load, the tracker and the flag clear
   * - V2C FIFO
     - 5 fakeram7_64x256 (single port)
     - 1,280 bits holding the Q of two columns (1,152 bits)
     - one write and one read every two cycles, on opposite cycle parities
   * - edge signs and layer state
     - 3 fakeram_256x128 (single port)
     - 384 bits, each macro serving 32 lanes
     - one edge-sign read and one edge-sign write every four slots, four state reads and four state
       writes a layer

The V2C FIFO runs at full port use. Column slots are packed two to a word across layer boundaries, an
even slot with the odd slot after it, since a layer's 25 columns are an odd number. Two staging
registers, one for the even and one for the odd slot, drive the macros' write data directly, and a pair
is written in the cycle after its odd slot's MIN stage. Since every hold is even, writes and reads keep
opposite cycle parities through any stall, so a write never has to slip and the write side needs no
second staging slot. On the read side the even column goes straight into the output register that feeds
the sum, and the odd column waits one slot in a second register, which leaves one 2:1 multiplexer
between the macro output and the sum. Without stalls a Q value is summed 28 cycles after its SUB stage.
The RTL assertion ``port_single`` checks that a pair write and a pair read never meet.

The state memory keeps the edge signs by issue slot, four consecutive slots of the iteration to a word,
in 75 words at addresses 0 to 74. The finished state of each layer takes four words of eight checks per
macro (112 of the 128 bits) at addresses 75 to 122. In every four slots the port serves one edge-sign
read, which fetches the word of the next four slots, and one edge-sign write, which stores the word of
the slots eight earlier. The other two slots of every four are open for a state prefetch and a state
store. Each layer prefetches the next layer's old state from its third slot on and stores the previous
layer's finished state from its seventh slot on, four words of each. Every operation is tied to cycle 0
of its slot, so no hold can make two of them meet. From the second iteration on the port is busy in 246
of the 300 slots of an iteration. In the first iteration of an attempt the memory is read only at the
iteration's end, for the second iteration's first edge-sign word and layer 0's old state.

Check-state register file
=========================

``check_state_rf`` stores in flip-flops and selects with multiplexers, with no storage latch, SRAM or
timing exception on any port. Each lane owns three entries of 14 bits, which is 4,032 flops in all. The
running minimum of the current layer stays in the lane's loop register. At a layer boundary three states
are live: the prefetched old state of layer l + 1, the finished state of layer l and the finished state
of layer l - 1, whose write-back is still draining. The entries keep fixed roles.

* NEXT takes the next layer's old state from the state memory, one word of eight checks in each third of
  the lanes (24 checks) a cycle.
* OLD copies NEXT at the end of cycle 2 of the next layer's first read, just before its first R_old is
  formed.
* FIN takes the lane accumulators of all 96 checks at the end of cycle 30 of a layer. Without holds the
  previous layer's last R_new reads FIN in that same cycle, so FIN is overwritten exactly as its last
  write-back read ends. A hold only delays the overwrite.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - port
     - entry and width
     - role
   * - R0
     - OLD, all 96 lanes
     - R_old in cycle 3
   * - R1
     - FIN, all 96 lanes
     - R_new in cycle 31 + k
   * - R2
     - FIN, 8 checks in each third of the lanes
     - finished state to the state memory
   * - W0
     - NEXT, 8 checks in each third of the lanes
     - prefetch of the next layer's old state
   * - W1
     - FIN, all 96 checks at once
     - lane accumulators at the end of a layer
   * - copy
     - OLD from NEXT, all 96 checks at once
     - old state of the next layer

Each read port therefore reads one fixed entry. R0 and R1 have no entry select, and no select net fans
out to the lanes. R2 is a 4:1 multiplexer of 336 bits over the four state words of FIN. Each entry has a
single write source, so its flops take their data with no hold multiplexer. The write enables are
registered once per group of 32 lanes, and for NEXT once per state word of eight checks, and they gate
the entries' clocks through 18 clock gates (three for OLD, three for FIN and twelve for NEXT). Every
layout reports the register file's area and its worst setup slack per port in runs/.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - clock
     - period
     - setup and hold uncertainty
     - domain
   * - dclk
     - 714 ps (1.4 GHz)
     - 20 ps and 8 ps
     - datapath, macros, LLR, replay, decoded data, command and status
   * - fclk
     - 2.5 ns (400 MHz)
     - 60 ps and 8 ps
     - AHB-Lite registers

The two clocks are asynchronous. Configuration crosses from fclk to dclk as held data under a toggle
handshake and is sampled at command acceptance. Counters, the last status and the candidate list cross
back the same way as held snapshots. Synchronizers are two flops behind ``sync_2ff``.

Clock gates use ``clock_gate``, an ICG whose test enable is scan_en, so shift opens every one of them.
There are 58 of them. The decoder core has 54, which are the register file's 18, four in the V2C FIFO
(on the even and odd staging registers, the output register and the odd column's waiting register) and
the 32 of the macros, one on every macro clock pin. Each half of the two held-data crossings has one on
its held or captured data.

The resets drst_n (dclk) and frst_n (fclk) are active low. Each passes a ``reset_sync``, which
synchronizes both its assertion and its release through two flops, and test_mode bypasses it. All logic
resets synchronously from the synchronized reset, since the kit's scan flops have no asynchronous reset.
The dclk handshake outputs (llr_ready, cmd_ready, rpl_valid, dec_valid and sts_valid) are gated by the
same registered reset in the same cycle. ahb_hreadyout and ahb_hresp are formed from registers only,
among them the registered fclk reset, and hold a data phase that falls in the reset. All of them change
only at edges of their own clock, and no transfer completes while the logic behind the port is in reset.
The one exception is the second cycle of an AHB-Lite ERROR response whose first cycle was shown before
the reset, which completes because it touches no register.

Each domain's synchronized reset is synchronized again into the other domain, where it resets that side's
half of every crossing, and the other domain acknowledges it. A sending half clears its request toggle only
while the receiving half is held in that crossing reset: at a reset of the receiving domain, and at a reset of
the sending domain once the receiving side has acknowledged it. A reset of the sending domain therefore never
lands a held copy a second time. A reset of one domain alone does the following:

* dclk alone returns the dclk side to idle. The active codeword is abandoned without a status, counters
  and the candidate list clear, and the configuration returns to defaults until the fclk side's copy has
  landed again. cmd_ready stays low until then.
* fclk alone returns the registers to defaults, and the fclk side then sends its whole configuration (the
  defaults) again. A decode in progress keeps the configuration it sampled.

The partners' view of each reset, and the AHB-Lite transfers during an fclk reset, are specified in
*Athyrium-LDPC engine interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - mode
     - scan_en
     - test_mode
     - use
   * - func
     - 0
     - 0
     - normal operation at the clocks above
   * - shift
     - 1
     - 1
     - scan shift, with dclk and fclk both driven from one 200 MHz tester clock and timed together

Sixteen scan chains, balanced within 5%, are stitched by location after global placement. A DLLx1 lockup
latch sits wherever a chain passes from one clock tree to the other.

Floorplan
=========

The die is a 2:1 rectangle with the long edge north, sized for 62% starting utilization. Starting
utilization is the scan-inserted netlist's cell area plus the macro area, over the core, at the
floorplan. The macro areas come from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 20 20

   * - macro
     - count
     - size (um)
     - area each (um2)
     - area (um2)
   * - fakeregfile_128x64
     - 12
     - 8.36 x 33.60
     - 280.9
     - 3,370.8
   * - fakeram7_64x256
     - 5
     - 33.25 x 46.80
     - 1,556.1
     - 7,780.5
   * - fakeram_256x128
     - 3
     - 16.72 x 84.00
     - 1,404.5
     - 4,213.4
   * - all macros
     - 20
     -
     -
     - 15,364.7

With the planned 12,000 um2 of standard cells (82,000 cells at about 0.146 um2 each), cells and macros
take 27,365 um2. At 62% the core is 44,140 um2, which as a 2:1 rectangle is about 298 x 148 um, and the
die with its core margin is near 300 x 150 um. The 38% left (about 16,800 um2) takes the macro hold
buffers and the growth from timing repair.

Every band spans the full width, so that the local density stays near the average. From north to south:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - band
     - height (um)
     - contents
   * - north band
     - 6
     - LLR port registers and the fan-out stage that carries each lane to its place in the APP row, with
       the decoded-data registers and the unload gearbox under the dec_data pins in the east
   * - APP and flip row
     - 36
     - A0 A1 A2 F0 A3 A4 A5 F1 A6 A7 A8 F2 from the west, the tracker and the write multiplexers in the
       channels
   * - APP read band
     - 1.35
     - the APP read register, in a region of five rows under the row's halo
   * - lane band
     - 48
     - the 96 lanes with their register file, lane 0 at the west, about 3.1 um per lane, and the control
       and fclk logic at the west end
   * - south row
     - 49
     - the five FIFO macros and the three state macros, with the FIFO and state logic

The APP row holds 12 macros of 8.36 um in six pairs at a pitch of about 50 um. In each pair the west
macro is R0 and the east one MY, so the two stand back to back and each one's pins face the channel
beside it. The channels, about 33 um wide, take the load and write-back wiring. Each group of three APP
macros and one flip macro serves 32 lanes, so each flip macro sits by the APP macros of its lanes.

The state macros are 84 um tall, more than half the core height, so they stand upright from the south
edge and reach into the lane band. Each stands under a gap between two pairs of the APP and flip row, so that
no column is closed to M2 and M4 both above and below the strip under the row. The west and east ones stand
under the first and fifth gaps (x near 50 and 248 um), at the middle of the lanes they serve. The middle one
stands under the fourth gap (x near 201 um), at the east end of its 32 lanes, because the middle of the die is
where both rotators' east-west wiring crosses (runs/congestion-2.rst). Each has a register stage toward its
lanes. The five FIFO macros (46.8 um tall) fill the south row between them in lane order, in the order
FIFO0, STATE0, FIFO1, FIFO2, FIFO3, STATE1, STATE2, FIFO4 from the west. The FIFO macros and the state macros
take 216 um of the 298 um width. All macros are upright (R0 or MY) and get halos for pin access, with their
hold buffers just outside.

The rotators are not held to a band. Held in a band across the width as first planned, the placer split the
band between them and stretched each over half the width, and global routing left 4,720 tracks over, 8,821 with
every register in its lane's segment, against 1,876 for the free clusters. The APP read register, which feeds
only the forward rotator, is held in a band under the APP row, where the read data leave the macros. Its long
east-west wires then run below the row on M2, M4 and M6 rather than over the macros on M6 alone.

The fakeram views block M1 to M4 over each macro. Long east-west wires therefore cross a macro only on M6,
and use M2, M4 and M6 beside it. The two rotators are the largest east-west demand. A log shifter in
natural lane order has stages that rotate by 1, 2, 4 up to 64 lanes, and the stage of a rotates
2 x min(a, 96 - a) lanes across the middle of the die. That is 190 lanes of 6 bits, or 1,140 wires per
rotator, against a minimum of 576 (96 lanes of 6 bits) for a rotation by 48.

A cut through the middle of the die crosses the middle state macro. There M6 offers about 2,310 tracks over
the full height and M4 about 1,290 over the 62 um above the macro, which is about 3,600 tracks. The plan counts
80% of them usable after the power straps and local routing, about 2,900. The RTL builds both rotators as
log shifters in natural lane order. With about 576 wires of state, load and unload traffic they need about
2,860 tracks at the middle, close to the 2,900. Runs route-2 to route-4 routed this structure with no router
violation. Global routing left about 1,200 to 1,300 tracks above its capacity less the 25% it keeps back,
all within the tracks that exist, and the congestion map in runs/ shows them over the middle of the APP row
and the middle state macro. The crossing count has not been taken from a route. If a later route overflows,
the rotator structure and the lane order are revisited first (a folded order, for example, comes near the
minimum with about 1,730). A larger die is the last resort, and is reported as a miss against the outline
target.

The macros have 2,566 inputs driven by logic (the FIFO's 128 spare data bits and the register files'
write masks are tied). At about five hold buffers an input, which the macros' 50 ps hold time (typical
view) calls for at the fast corner, that is about 12,800 buffers of 0.058 um2 (HB1xp67), or about
750 um2. This was the plan's estimate. Measured, the layout of run route-12 held 7,901 hold cells of
510 um2 in all, 2,094 of them on macro inputs, once each macro was clocked with the flops that write it and
each scan chain was ordered by leaf buffer after the clock tree (``make report-hold``, runs/hold-1.rst). The
layout with spare cells, run spares-2, holds 7,268 of 471 um2, 2,420 of them on macro inputs. Release 1.2 pads
only the endpoints below the hold margin and takes out the cells that the routed wires do not need, and holds
3,508 of 286 um2, 2,050 of them on macro inputs (runs/hold-2.rst). The hold budget is 4,500 cells.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - pins
     - ports
   * - north
     - 670
     - LLR input (401), replay (2) and decoded data (267) in the buffer manager's order
   * - west
     - 126
     - AHB-Lite (86), command (18) and status (22)
   * - south
     - 38
     - clocks, resets, scan_en, test_mode and the 32 scan pins at x = 143 to 165 um (releases 1.1, 1.3 and
       2.0; 193 to 215 um in release 1.2)
   * - east
     - 0
     -

The 670 north pins leave about 0.44 um per pin along the edge, about nine M5 tracks each.

From release 1.3 on, the pin plan ``flow/pin_plan.txt`` is the source of every pin's layer, shape and place.
It is generated by ``flow/pin_plan.py`` from release 1.1's layout (spares-2), and the project check
``make check-pins`` compares the final DEF with it. Release 1.3 moved the south pins to the plan in its metal
stage. From release 2.0 on, the floorplan stage places all 834 signal pins from the plan, and the power grid
stage draws the 55 M9 shapes of VDD and VSS that the plan also lists, so no pin moves after placement and the metal stage
finds nothing to move. The floorplan also fixes the die at release 1.1's 545 rows (302.94 x 151.47 um), since
the controller top has placed that outline, and the starting utilization follows from the cells.

The power grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M7 straps under an M8 and M9 mesh
every 10.8 um, with the block's supply pins on M9. Signals route on M1 to M7. Static IR drop stays within 3% per rail, with 2.5 mW per 1R1W
macro and 3.5 mW per single-port macro added (58 mW for the 20 macros). LVT is the base library and SLVT
is held to 32% of the cells.

The sizes above are planned from the architecture's estimates. The first synthesis and placement confirm
them, and runs/ records the figures.

.. list-table::
   :header-rows: 1
   :widths: 38 28 34

   * - figure
     - planned
     - confirmed by
   * - cells and cell area
     - 82,000 and 12,000 um2
     - first synthesis
   * - die
     - near 300 x 150 um
     - first floorplan
   * - local density (10 um bins)
     - near the 62% average in every band
     - first placement
   * - hold buffers after repair
     - about 12,800 (estimate); 7,901 measured in route-12, 7,268 in spares-2, 3,508 in release 1.2
     - every layout (``make report-hold``)
   * - rotator crossings at the middle
     - about 1,140 per rotator, as built
     - a count from a global route (not yet taken)
   * - global route overflow
     - none
     - first global route
   * - iteration cycles
     - 304
     - workload run
   * - register file area and slack per port
     - 4,032 flops, positive slack on every port
     - every layout
   * - static IR drop
     - within 3% per rail (estimate)
     - power grid analysis
   * - spare groups within reach of every flop
     - at most 25 um
     - every layout (``make report-spares``)

Spare cells
-----------

The block is released, so a later functional fix has to be made in the metal and via layers alone, with
cells that the base layers already hold. In this design such a fix is most likely one or two gates of
control logic in the sequencer, the scheduler or the registers, an enable inverted or gated, a flop that
delays a signal by one cycle, or a multiplexer on a field of a register. One group of spare cells holds
enough for one such fix:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - serves
   * - INVx2_ASAP7_75t_L
     - 2
     - an inverted enable, the select of the multiplexer
   * - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - a gated enable, one or two gates of control logic
   * - AOI21x1_ASAP7_75t_L, OAI21x1_ASAP7_75t_L
     - 1 each
     - a term with an enable
   * - AO22x1_ASAP7_75t_L
     - 2
     - a multiplexer on two bits of a field
   * - XOR2x1_ASAP7_75t_L
     - 1
     - a bit inverted on a condition, a compare
   * - BUFx2_ASAP7_75t_L
     - 1
     - a longer wire
   * - DFFHQNx1_ASAP7_75t_L
     - 2
     - a one-cycle delay
   * - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - the levels of the unused inputs

A group is 14 spare cells with 1.79 um2 in all, and two tie cells. It stands in four abutting rows, about
1.8 by 1.1 um, or in eight rows 1.1 um wide where it has to fit a gap between the south macros.

The groups go where the flops and their logic are. A grid of 12 by 6 squares of about 25 um covers the
core, and each square with at least 150 logic cells after global placement gets a group near the centroid
of that logic, on the least crowded free place within 5 um (the search widens in steps of 5 um where the
centroid falls on a macro). Flops that are then still more than 22.5 um from every group, in the channels
of the APP row and the gaps of the south row, get groups near their own centroids. No group stands on a
macro or its 2 um halo, on a tap or in the 12 um north band under the pins. The limit is 25 um, Manhattan,
from the centre of any flop to the centre of its nearest group. Run spares-2 placed 76 groups, 58 on the
grid and 18 for far flops, and on the routed layout the farthest flop lies 22.5 um from its nearest group,
the mean 10.4 um.

The flow estimates signal wires at 32.3 ohm and 0.173 fF per um (the kit's wire RC). A wire of 25 um
therefore has R = 808 ohm and C = 4.33 fF. Its own delay is R C / 2 = 1.8 ps, and 0.8 ps more into a 1 fF
pin at its end, so about 2.6 ps. The larger cost is the load on the driver: an x1 NAND2 at SS takes about
5.1 ps per fF (from its Liberty table), 22 ps for the 4.33 fF, and an INVx2 or BUFx2 about 2.6 ps per fF,
11 ps. A change that goes to a group and back has two such wires. At the mean distance the wire costs
0.6 ps and an x1 driver about 9 ps, so a change on a path with less slack than that drives the wire from a
spare INVx2 or BUFx2.

The inputs of the spare gates are tied to the group's TIEHI and the D pins of its flops to its TIELO, and
every spare output is open. The cells and the tie nets are placed FIXED and set dont_touch, so no repair
removes, moves or sizes them. The spare flops are clocked from dclk, because the timer counts a register
whose clock pin is tied as an unclocked register, and sign-off's constrained check wants none (run spares-0
had 176 of them). They are kept out of the tree builder, which spreads its leaves around extra sinks (run
spares-1: 1,259 more hold cells), and after the tree each one's clock pin joins the leaf net of the nearest
flop clocked straight from dclk. Only then are they set dont_touch, because that stage moves their clock
pins. With a constant D no path ends at them, so they need no hold cell. Their 152 clock pins cost about
0.3 mW at TT, 1.7 uW of internal power for each flop at 1.4 GHz (from the timer) and about 0.05 mW to charge
the pins, or 0.1% of the block's power. A change takes a spare flop with its clock already wired, and checks
its hold against that leaf like any other path. An fclk register needs its clock pin moved to a nearby fclk
leaf.

The spare flops are DFFHQNx1, which have no scan input, and they are inserted after the chains are
stitched, so a chain never passes them. A flop that a change takes is therefore not scanned.

The groups add 1,216 cells of 142.9 um2 with their ties, 1.1% of the cell area. In run spares-2 the cell
area rose by only 79.9 um2 over route-12, to 13,127.1 um2, and the placed utilization from 65.22% to 65.40%,
since that layout took 633 fewer hold cells.

Timing budget
=============

A dclk stage has 625 ps in release 2.0, the 1.6 GHz grade, and 714 ps in release 1.3. After 20 ps setup
uncertainty, about 70 ps clock-to-output and 15 ps setup (the DFFHQNx1 flop at SS with a moderate load), 520 ps
remain, and the 5% derate leaves about 495 ps for logic and wire (580 ps at 714 ps). A path out of a macro
starts after the macro's 218 ps access time, derated by 10% as an instance with only a typical view, which
leaves about 335 ps (420 ps). A path into a macro ends 50 ps before the edge, which leaves about 460 ps
(545 ps). The macro figures are estimates. The table gives the budgets at 625 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - stage
     - budget (ps)
     - what fits in it
   * - RD (0)
     - 460 (estimate)
     - read address and enable from their registers to the 12 macros, wire and buffers only
   * - 1
     - 335 (estimate)
     - macro read data into the output registers beside the macros
   * - ROT1 (2)
     - 495
     - four rotator levels near the macros, and the flip tracker's compare
   * - ROT2 (3)
     - 495
     - three rotator levels and the wire to the lanes, up to about 300 um, and beside them the R0 read
       and R_old
   * - SUB (4)
     - 495
     - subtraction, saturation, clipping and parity
   * - MIN (5)
     - 495
     - comparison with min1 and min2 and the update, a loop within one lane
   * - WB (31 + k)
     - 495
     - R1 read and R_new
   * - IROT1 (32 + k)
     - 495
     - the saturating addition with Q from the register behind the FIFO macros, and three inverse-rotator
       levels
   * - IROT2 (33 + k)
     - 495
     - four inverse-rotator levels across the die
   * - WR (34 + k)
     - 495
     - load or write-back select and pin override into the APP write register
   * - 35 + k
     - 460 (estimate)
     - write data from its register into the APP macros

The issue control takes the ROM word and the scoreboard verdict from registers ahead of RD, so the read
address registers drive the macros with wire and buffers only. The rotator's seven multiplexer levels
are split over two stages each way, and one more stage is free within the write-back turnaround if the
wire needs it. The port budgets are given in *Athyrium-LDPC engine integration notes*, section Port
budgets.

Speed grade of release 2.0
--------------------------

Release 2.0 runs dclk at 625 ps (1.6 GHz) on release 1.3's outline, pins, macros and function, with fclk, scan
shift and every port budget unchanged. We first timed release 1.3's layout under the 625 ps constraints (run
speed-1, sign-off's timing checks only) and counted the failing setup endpoints by path class with
``scripts/path_classes.py``. Only func at SS fails, 679 of 42,022 endpoints. TT, FF and shift pass.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - class
     - failing
     - worst (ps)
     - TNS (ps)
     - worst path
   * - ranking tree
     - 36
     - -42.7
     - -1,147
     - branch_q to trio_q, 21 logic cells
   * - ports
     - 32
     - -41.7
     - -600
     - cmd_valid into the sequencer's tag_q
   * - inverse rotator
     - 584
     - -37.2
     - -6,200
     - a lane's Q plus R into first_q, six full adders and three multiplexer levels
   * - issue control
     - 1
     - -36.3
     - -36
     - max_iter_q into c_ok
   * - status counters
     - 12
     - -34.7
     - -155
     - status_result into the 32-bit failed_count
   * - lane loop (min and second min)
     - 14
     - -10.7
     - -78
     - old magnitude into q_q
   * - rotator, register-file read and write, APP and FIFO macros, crossings
     - 0
     - +1.2 and above
     - 0
     -

The worst register paths are almost all cell delay: 554 to 607 ps of cells against 2 to 8 ps of net delay as
the timer splits it, with the wire's load inside the cell delays. Each launches at 331 to 337 ps and captures
at 288 to 294 ps, so the 5% derate on the clock tree's 300 ps of insertion costs 41 to 45 ps, of which
reconvergence credit gives back 14 to 30 ps. The port paths pay the derate on the whole insertion, since their
reference register shares no branch with the capture register.

The plan for each class follows from those paths. None adds a cycle, because the bench requires the iteration
of 304 cycles with no scoreboard hold, and a stage in the write-back would lengthen the hold at the iteration
boundary.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - class
     - change
     - cost
   * - every class
     - timing repair at 625 ps, with SLVT where slack needs it, within the 32% bound
     - cells and leakage (reported by ``make report-power``)
   * - ranking tree
     - each four-to-one and eight-to-one pick compares every pair at once and selects one-hot, which gives the
       same pick as the tree of two-way compares, ties and an empty set included
     - 28 five-bit compares for each eight-to-one pick in place of 7
   * - ports
     - the sequencer chooses the state that a handshake at cmd_valid, rpl_ready or sts_ready brings last,
       behind the next state of the other conditions
     - none
   * - clock tree
     - SLVT buffers, which shorten the insertion and the derate on it
     - leakage of about 1,000 buffers
   * - inverse rotator, issue control, status counters, lane loop
     - timing repair only. The min and second-min update stays a single-cycle loop in its lane, and the first
       three inverse-rotator levels stay ahead of first_q, so that a layer's first APP write-back still lands
       within 12 cycles of its last APP read
     - cells
   * - hold
     - repair to 7 ps for a 5 ps target, since sign-off reads 1.5 to 2 ps less than the flow, and the north
       inputs 3 ps tighter still in the ECO stage, since their registers clock 27 ps after the port budgets'
       reference register, and the macro clock pins 3 ps tighter there, since sign-off reads macro data up to
       3.4 ps below the flow
     - hold cells (at most 4,500)
   * - scan chain steps
     - between two leaves, the next leaf is the one that meets the current leaf fewest tree levels up, since a
       step pays the derate of both branches below their common net (runs/chain-1.rst)
     - a few um of scan wire a step, within 10 um of the nearest leaf

Both RTL changes keep the function cycle for cycle: the netlist synthesized from the new RTL is equivalent to
release 1.3's RTL (``tools/equivalence.py`` with the earlier RTL as reference). The runs that followed are in
runs/speed-1.rst, and release 2.0's figures are in the README.

Power
=====

Power is judged at TT on the activity of the workload run, a stream of eleven decodes in 18,680 dclk cycles.
On release 1.1 (run spares-2) sign-off reads 257.3 mW, of which 58 mW is the fixed figure of the 20 macros
(2.5 mW a 1R1W macro, 3.5 mW a single-port macro) and 199.3 mW comes from Liberty. The project's own report
(``make report-power``, runs/power-1.rst) splits the Liberty part by group on the ECO stage's database:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - group
     - mW
     - cells
     - note
   * - SRAM macros
     - 126.0
     - 20
     - 120.6 mW on clock edges, 21.1 mW of it while the port's enable is low
   * - flop clock pins
     - 22.5
     - 19,436
     - 12,517 flops clocked in every cycle
   * - flop data
     - 14.6
     - 19,436
     -
   * - clock tree buffers and gates
     - 11.6
     - 878
     - 8.1 mW of it switching on the clock nets
   * - repair buffers
     - 5.9
     - 3,537
     -
   * - combinational logic of the units
     - 17.1
     - 48,843
     - inverse rotator 4.4, FIFO and memory interfaces 4.1, lanes 3.3, forward rotator 2.2
   * - hold cells
     - 1.9
     - 7,268
     -
   * - the rest (ports, spares, ties)
     - 0.9
     - 3,782
     -

Leakage is 2.7 mW, 2.6 mW of it in the macros, so threshold voltage does not count at TT. The macro models
charge 1.345 pJ for every clock edge whether the port is enabled or not, and the ports are enabled in 61 to
89% of the cycles of the workload.

Recovery plan for release 1.2
-----------------------------

Release 1.2 keeps the outline, pins, macros, spare groups and function of release 1.1 and aims at 245 mW.
Each step below has its cause in the report and the saving it should bring, estimated before any run for it.
The figures of the runs are in runs/power-2.rst.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - step
     - cause
     - mW
     - um2
   * - a clock gate on every macro clock pin, opened by the port's own enable (RTL)
     - 21.1 mW of clock edges while the enable is low (APP 11.1, state 4.4, FIFO 3.1, flip 2.5). The
       models do nothing on such an edge, so no output changes.
     - -21, less about 0.2 for the 32 gates
     - +5 (32 ICGx2 in place of 20 macro clock buffers)
   * - hold repair that pads only the ends that miss the margin
     - the route stage of spares-2 added 3,941 hold cells where 66 ends missed the margin, and 4,331 of the
       7,268 cells sit on ends that meet hold without them (``make report-hold``)
     - -1.1
     - -280
   * - hold cells taken out where the routed wires keep the margin without them
     - what the tree stage's repair on placement estimates leaves; on spares-2 this rule would take out
       4,403 cells (part of the line above)
     - in the line above
     - in the line above
   * - the rotator band enforced by a placement region
     - the placer clusters both rotators and the APP read register at the middle of the die, and global
       routing leaves 1,876 tracks over (runs/congestion-1.rst); the rotators' logic takes 6.6 mW, 3.6 of
       it switching
     - -0.3 (wire)
     - 0
   * - flow timing read as sign-off reads it
     - the flow's setup is +19.8 ps where sign-off reads +34.4 ps, so repair spends cells on margin
       sign-off does not see; repair buffers take 5.9 mW and 296 um2
     - small
     - small

Not pursued: threshold voltage and downsizing, because standard-cell leakage is 0.16 mW at TT and SLVT is 6.5%
of the cells; clock gates on flop banks, because no bank that holds its value is worth 2% of the total (the
lanes' 1,728 enabled flops draw about 2 mW on their clock pins). Together the steps should bring the block to
about 235 mW.

The report behind the first step counted a register file's whole clock power against its read enable. Its
corrected figure for the idle edges is 19.1 mW, which is what the gates saved (runs/power-2.rst).
