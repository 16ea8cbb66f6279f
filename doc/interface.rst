==============================
Athyrium-LDPC engine interface
==============================

The engine sits between the controller's buffer manager, which abuts its north edge, and the controller's
decode scheduler and firmware on its west edge. The buffer manager delivers a codeword's channel LLRs one
block column per beat, resends them when the engine asks for a replay, and takes the decoded data. The
scheduler issues one command per codeword and takes one status back. Firmware sets the trial limit and
reads counters, the last status and the candidate list over AHB-Lite.

All ports except AHB-Lite are on dclk. The decoding behaviour behind them (arithmetic, trials, outcomes)
is specified in *Athyrium-LDPC engine specification*.

Ports
=====

Budgets are the external input and output delays against the mean clock arrival at the block's
registers. A static input is held by the mode (scan_en and test_mode low in func mode and high in shift
mode) and is not timed, so it may change only while both clocks are stopped.

.. list-table::
   :header-rows: 1
   :widths: 17 7 6 7 7 13 43

   * - port
     - width
     - dir
     - clock
     - edge
     - budget (ps)
     - meaning
   * - llr_valid
     - 1
     - in
     - dclk
     - north
     - 250
     - an LLR beat is offered
   * - llr_ready
     - 1
     - out
     - dclk
     - north
     - 250
     - the engine takes the beat (only while a load is open)
   * - llr_tag
     - 8
     - in
     - dclk
     - north
     - 250
     - tag of the codeword that the beat belongs to
   * - llr_col
     - 7
     - in
     - dclk
     - north
     - 250
     - block column c of the beat (0 to 99 valid)
   * - llr_data
     - 384
     - in
     - dclk
     - north
     - 250
     - bits [4j+3:4j] hold the LLR of variable 96c + j
   * - rpl_valid
     - 1
     - out
     - dclk
     - north
     - 360
     - the engine asks for the active codeword's beats again
   * - rpl_ready
     - 1
     - in
     - dclk
     - north
     - 360
     - the buffer manager takes the request
   * - dec_valid
     - 1
     - out
     - dclk
     - north
     - 250
     - a decoded-data beat is offered
   * - dec_ready
     - 1
     - in
     - dclk
     - north
     - 250
     - the buffer manager takes the beat
   * - dec_tag
     - 8
     - out
     - dclk
     - north
     - 250
     - the command's tag
   * - dec_last
     - 1
     - out
     - dclk
     - north
     - 250
     - the 33rd and last beat of the codeword
   * - dec_data
     - 256
     - out
     - dclk
     - north
     - 250
     - decoded data bits (see Unload format)
   * - cmd_valid
     - 1
     - in
     - dclk
     - west
     - 360
     - a command is offered
   * - cmd_ready
     - 1
     - out
     - dclk
     - west
     - 360
     - the engine takes the command
   * - cmd_tag
     - 8
     - in
     - dclk
     - west
     - 360
     - tag of the codeword
   * - cmd_max_iter
     - 6
     - in
     - dclk
     - west
     - 360
     - iterations per attempt N (0 is taken as 1)
   * - cmd_fixed_iter
     - 1
     - in
     - dclk
     - west
     - 360
     - run exactly N iterations, with no early stop
   * - cmd_no_trials
     - 1
     - in
     - dclk
     - west
     - 360
     - no ranking and no trials after a failed base decode
   * - sts_valid
     - 1
     - out
     - dclk
     - west
     - 360
     - a status is offered
   * - sts_ready
     - 1
     - in
     - dclk
     - west
     - 360
     - the scheduler takes the status
   * - sts_tag
     - 8
     - out
     - dclk
     - west
     - 360
     - the command's tag
   * - sts_result
     - 2
     - out
     - dclk
     - west
     - 360
     - outcome code
   * - sts_trial
     - 4
     - out
     - dclk
     - west
     - 360
     - trial number or number of trials run
   * - sts_iterations
     - 6
     - out
     - dclk
     - west
     - 360
     - iterations of the attempt that decided the outcome
   * - ahb_hsel
     - 1
     - in
     - fclk
     - west
     - 1000
     - slave select
   * - ahb_haddr
     - 12
     - in
     - fclk
     - west
     - 1000
     - byte address
   * - ahb_htrans
     - 2
     - in
     - fclk
     - west
     - 1000
     - transfer type
   * - ahb_hwrite
     - 1
     - in
     - fclk
     - west
     - 1000
     - write when high
   * - ahb_hsize
     - 3
     - in
     - fclk
     - west
     - 1000
     - transfer size (only 2, a word, is supported)
   * - ahb_hwdata
     - 32
     - in
     - fclk
     - west
     - 1000
     - write data
   * - ahb_hready
     - 1
     - in
     - fclk
     - west
     - 1000
     - the previous transfer on the bus has completed
   * - ahb_hreadyout
     - 1
     - out
     - fclk
     - west
     - 1100
     - the engine completes the transfer in its data phase
   * - ahb_hresp
     - 1
     - out
     - fclk
     - west
     - 1100
     - ERROR when high
   * - ahb_hrdata
     - 32
     - out
     - fclk
     - west
     - 1100
     - read data
   * - dclk
     - 1
     - in
     -
     - south
     -
     - decoder clock, 714 ps
   * - fclk
     - 1
     - in
     -
     - south
     -
     - register clock, 2.5 ns, asynchronous to dclk
   * - drst_n
     - 1
     - in
     - none
     - south
     -
     - dclk domain reset, active low, asynchronous
   * - frst_n
     - 1
     - in
     - none
     - south
     -
     - fclk domain reset, active low, asynchronous
   * - scan_en
     - 1
     - in
     - both
     - south
     - static
     - scan shift enable, 0 in func mode
   * - test_mode
     - 1
     - in
     - both
     - south
     - static
     - reset synchronizer bypass, 0 in func mode
   * - scan_in
     - 16
     - in
     - both
     - south
     - 1500 (shift)
     - scan chain inputs
   * - scan_out
     - 16
     - out
     - both
     - south
     - 1500 (shift)
     - scan chain outputs

Every port input is registered before any logic of depth. Every port output comes from a register, at
most followed by an AND with the registered reset, with two exceptions. ahb_hreadyout and ahb_hresp are
formed by a few gates from registers only (the response registers, the data-phase flag and the
registered fclk reset), so they too change only at fclk edges. Each scan_out bit is the last flop of its
chain ANDed with scan_en, so it is low in func mode.

Handshakes
==========

A transfer takes place at a clock edge where valid and ready are both high. The rules are the same on
every valid/ready port:

* As a source (rpl, dec, sts), the engine keeps valid high and the payload stable from the cycle it
  raises valid until the transfer. Only a reset of the dclk domain withdraws an offer (see Resets).
* As a sink (llr, cmd), the engine takes a beat only at valid and ready, and does not rely on the partner
  holding valid. Its ready may be high without valid, and it never depends on valid in the same cycle.
* Ready and valid outputs come from registers, so they change only at dclk edges.

A codeword runs through these steps in normal operation:

#. cmd_ready is high while the engine is idle, no APP write-back is pending and a configuration copy has
   landed in dclk since the last reset of either domain. A command is taken at cmd_valid and cmd_ready,
   and cmd_ready is low from the next cycle until the codeword's status has been transferred.
#. The command opens a load for its tag, the active tag. llr_ready rises and 100 beats of that tag are
   taken (see Load rules).
#. The engine decodes. For each trial it raises rpl_valid, and the transfer at rpl_valid and rpl_ready
   opens another load of the active tag.
#. For DECODED and RESCUED the engine sends 33 data beats with dec_last on the 33rd. The status is
   offered after the transfer of that beat. For FAILED and LOAD_ERROR it offers the status directly.
#. The status transfer ends the codeword, and the engine returns to idle.

Throughput
==========

Let T(N) be the number of dclk cycles from the command transfer to the status transfer of a clean
codeword decoded with cmd_fixed_iter = 1 and cmd_max_iter = N, with the partners answering at once. For
N1 < N2, (T(N2) - T(N1)) / (N2 - N1) is at most 330.

Load rules
==========

* A load opens at a command transfer or a replay transfer, and llr_ready is low whenever no load is open.
* An accepted beat whose llr_tag equals the active tag is counted. A beat with any other tag is taken and
  dropped without being counted (a stale beat). Stale and counted beats may come in any interleaving.
* Columns may come in any order. A counted beat with llr_col above 99, or with a column already seen in
  this load, marks a load error. It still counts as one of the 100 and is not written.
* The load closes on its 100th counted beat. llr_ready is high in the cycle after the transfer of the
  99th counted beat, and every later transfer is followed by a cycle with llr_ready low, so the engine
  never takes a beat in the cycle after the 100th, and a stale beat taken at that point costs one cycle.
  From the 100th counted beat on, llr_ready stays low until the next load opens.
* A load with an error ends the codeword with LOAD_ERROR after its 100th counted beat, with no decode and
  no data. This holds for a trial's replay too.
* In a replay, the buffer manager resends the same 100 beats of the active tag, in any column order. The
  engine applies the trial's pins itself.
* llr_ready, rpl_valid and cmd_ready stay low while any APP write-back is pending, so a load never meets
  a write-back on the APP write port.

The buffer manager offers a codeword's beats only after the previous codeword's status has been
transferred, and withdraws by then any beat it offered ahead of a replay request that did not come.

Unload format
=============

Data beat b (b = 0 to 32) carries data bits 256b to 256b + 255, with bit k of dec_data equal to data bit
256b + k. Data bit d is variable d, in block columns 0 to 87, and a 1 means the decoded bit is one. The
33 beats hold exactly the 8,448 data bits. dec_tag is the command's tag on every beat, dec_last is high
on beat 32 only, and dec_valid may be low between beats.

Status port
===========

sts_result, sts_trial and sts_iterations take the values of *Athyrium-LDPC engine specification*,
section Status. sts_tag is the command's tag. For DECODED and RESCUED, sts_valid rises no earlier than the
cycle after the transfer of the beat with dec_last.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - LLR beats offered before the command or replay transfer that opens their load, including beats of
       the next codeword's tag
     - they wait at the port until a load opens. A beat still offered when its codeword ends is taken by
       the next load, and counted there if that load has its tag.
   * - a command offered while a codeword is active
     - it waits until the status has been transferred and the write-backs have drained
   * - a load against a pending APP write-back
     - cannot happen, since the load opens only after the write-backs have drained
   * - a replay against a pending APP write
     - rpl_valid rises only after the write-backs have drained
   * - stale beats during an open load
     - taken and dropped, in any order relative to the counted beats
   * - a command taken while a configuration copy is in flight
     - it uses the copy that has landed in dclk at its acceptance, old or new
   * - a CONFIG write while a copy is in flight
     - the register takes the value at once, and one more copy with the newest value follows the current
       one
   * - a counter clear that lands in the cycle of a status transfer
     - the clear applies first and the transfer is counted, so that counter reads 1
   * - a register read while a snapshot lands
     - the value read comes from one snapshot, either the old or the new
   * - an AHB-Lite transfer during an fclk reset
     - held with ahb_hreadyout low and completed after the reset (see Resets)
   * - an AHB-Lite transfer during a dclk reset
     - completed normally (see Resets)

Registers
=========

The registers sit on fclk behind a 32-bit AHB-Lite slave with a 12-bit byte address. A transfer is taken
in its address phase at an fclk edge where ahb_hsel, ahb_hready and ahb_htrans[1] are high. IDLE and BUSY
get an OKAY response with no wait state.

* Only word accesses are supported (ahb_hsize = 2 with ahb_haddr[1:0] = 0). Any other access gets the
  two-cycle ERROR response (ahb_hresp high in both cycles, ahb_hreadyout low in the first), and a write
  with ERROR changes nothing.
* Writes complete with no wait state and reads with one, except for the waits during and after a reset
  described below.
* A read returns the value of the last completed write to the same register, also when it directly
  follows that write.
* Unmapped addresses read 0 and ignore writes, with OKAY. Writes to read-only registers are ignored with
  OKAY, and reserved bits read 0.
* ahb_hrdata is valid in the cycle in which a read completes.

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - offset
     - register
     - access
     - content
   * - 0x000
     - ID
     - RO
     - block identifier
   * - 0x004
     - CONFIG
     - RW
     - trial limit
   * - 0x008
     - SYNC_STATUS
     - RO
     - state of the crossings
   * - 0x00C
     - COUNTER_CLEAR
     - WO
     - counter clear request
   * - 0x010
     - DECODED_COUNT
     - RO
     - codewords with status DECODED
   * - 0x014
     - RESCUED_COUNT
     - RO
     - codewords with status RESCUED
   * - 0x018
     - FAILED_COUNT
     - RO
     - codewords with status FAILED
   * - 0x01C
     - LOAD_ERROR_COUNT
     - RO
     - codewords with status LOAD_ERROR
   * - 0x020
     - STALL_CYCLES
     - RO
     - dclk cycles in which the scoreboard held issue
   * - 0x024
     - LAST_STATUS
     - RO
     - the most recent status
   * - 0x040 + 4k
     - CANDIDATE_k (k = 0 to 7)
     - RO
     - ranked candidate k
   * - 0x060
     - CANDIDATE_COUNT
     - RO
     - number of candidates

The counters, LAST_STATUS and the candidate registers read a snapshot of the dclk side (see Crossings).
A reset of either domain clears the fclk copy. Until the first snapshot after the reset has landed, a
read of one of them goes as follows.

* While SYNC_STATUS.dclk_reset reads 1, the read completes with its usual wait state and returns 0. In
  the first two fclk cycles after dclk_reset has risen it can still return the last snapshot from before
  the reset.
* Otherwise the read is held with ahb_hreadyout low until the snapshot lands, well under 1 us after the
  later reset has ended, and then returns it.

A read therefore never returns a value that the dclk side did not hold.

ID (0x000)
----------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 31:0
     - id
     - 0x4C445043
     - constant, "LDPC" in ASCII

CONFIG (0x004)
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 3:0
     - trial_limit
     - 14
     - most trials after a failed base decode, 0 for none, and 15 acts as 14 (it reads back as 15)
   * - 31:4
     - reserved
     - 0
     -

A write queues a configuration copy to dclk. A command uses the trial limit of the copy that has landed
at its acceptance.

SYNC_STATUS (0x008)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - config_pending
     - 1
     - 1 unless the dclk side holds the current CONFIG value and no counter clear is waiting to land
   * - 1
     - dclk_reset
     - see meaning
     - 1 while the dclk side is in reset, as synchronized into fclk
   * - 31:2
     - reserved
     - 0
     -

While both domains are out of reset, config_pending returns to 0 within 1 us of the last write to CONFIG
or COUNTER_CLEAR. Firmware reads it as 0 before relying on a new trial limit.

COUNTER_CLEAR (0x00C)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - clear
     - 0
     - writing 1 clears the five counters when the next configuration copy lands, writing 0 does
       nothing, and reads return 0
   * - 31:1
     - reserved
     - 0
     -

Counters (0x010 to 0x020)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 31:0
     - count
     - 0
     - 32-bit count that wraps

DECODED_COUNT, RESCUED_COUNT, FAILED_COUNT and LOAD_ERROR_COUNT count status transfers (sts_valid and
sts_ready) with their result. STALL_CYCLES counts the dclk cycles in which the scoreboard held issue.
A dclk reset and COUNTER_CLEAR clear all five.

LAST_STATUS (0x024)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 7:0
     - tag
     - 0
     - sts_tag of the most recent status transfer
   * - 9:8
     - result
     - 0
     - its sts_result
   * - 15:12
     - trial
     - 0
     - its sts_trial
   * - 21:16
     - iterations
     - 0
     - its sts_iterations
   * - 31
     - valid
     - 0
     - 1 once a status has been transferred since the last dclk reset
   * - others
     - reserved
     - 0
     -

CANDIDATE_k (0x040 + 4k)
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 13:0
     - variable
     - 0
     - variable index v of candidate c_k
   * - 20:16
     - magnitude
     - 0
     - its \|APP\| after the base decode
   * - 31
     - valid
     - 0
     - 1 when k is below the candidate count
   * - others
     - reserved
     - 0
     -

An entry with k at or above the count reads 0.

CANDIDATE_COUNT (0x060)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - bits
     - field
     - reset
     - meaning
   * - 3:0
     - count
     - 0
     - candidates of the last ranking (0 to 8)
   * - 31:4
     - reserved
     - 0
     -

A ranking empties the list when it starts and appends one entry at the end of each pass that picks a
candidate, so a read during a ranking can return a partial list (*Athyrium-LDPC engine specification*,
sections End of an attempt and Ranking and trials). Between rankings only a dclk reset changes the list,
and it clears it.

Crossings
=========

Configuration goes from fclk to dclk, and a copy holds the trial limit and a counter clear request. The
fclk side sends one copy at a time as held data under a toggle handshake, and the dclk side takes a copy
as a whole. A write to CONFIG, or a 1 written to COUNTER_CLEAR, queues a copy. A write during a copy in
flight queues one more with the newest value, sent after the acknowledgment. A clear request clears the
counters in the cycle its copy lands. A command samples the trial limit that has landed at its
acceptance, and keeps it for its whole decode and all its trials.

Snapshots go from dclk to fclk and hold the five counters, the last status and the candidate list. The
dclk side sends them one after another under a toggle handshake. While both domains are out of reset, a
value read reflects every event that happened more than 2 us before the read.

Resets
======

Both the assertion and the release of a reset pin pass two flops of its own clock. The synchronized reset
takes effect at the second or third edge after the pin changes. From that edge the dclk handshake
outputs are low and ahb_hreadyout holds any pending data phase. The logic is reset at the following
edge, so a transfer that completed before that edge is a normal transfer and none completes after it.
The one exception is the second cycle of an AHB-Lite ERROR response, described under frst_n alone.
Release works the same way. Each pin must stay low for at least 7.5 ns (three fclk cycles) with both
clocks running. In shift mode (test_mode = 1) the pins drive the resets directly.

After both resets the engine is idle with the defaults. The fclk side sends the configuration, and
cmd_ready rises once that copy has landed, within 1 us after the later reset ends. A domain's reset
reaches the other domain within 20 ns of its pin.

The flops of the AHB-Lite address phase have no reset, so their state at power-up is undefined. An
interconnect that drives ahb_hready high whenever no data phase is under way clears the data-phase flag
at the first fclk edge at which no transfer is addressed to the engine. A single-slave system that loops
ahb_hreadyout straight back into ahb_hready can instead see one phantom transfer after the first reset, a
read or a write of an undefined register with whatever ahb_hwdata holds.

drst_n alone
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - partner
     - what it sees
   * - buffer manager, LLR
     - llr_ready is low until the next load opens. Beats of the abandoned codeword that are still offered
       wait, and are dropped as stale once a load for another tag opens.
   * - buffer manager, replay
     - rpl_valid may fall without a transfer.
   * - buffer manager, data
     - dec_valid may fall without a transfer, so the frame may end without dec_last. No further beat of
       that codeword follows.
   * - scheduler, command
     - cmd_ready is low during the reset and until the configuration copy sent after it has landed.
   * - scheduler, status
     - sts_valid may fall without a transfer. The abandoned codeword never gets a status.
   * - AHB-Lite master
     - transfers complete normally. Once the reset has reached fclk, SYNC_STATUS reads dclk_reset = 1 and
       config_pending = 1, and the counters, LAST_STATUS and the candidate registers read 0. CONFIG keeps
       its value, which is sent again when the dclk side leaves reset.

After a dclk reset the scheduler must not reuse the tag of the abandoned codeword while the buffer manager
may still offer beats of it, or those beats would join the new load.

frst_n alone
------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - partner
     - what it sees
   * - AHB-Lite master
     - the address phase of a transfer is captured by flops outside the reset. A transfer whose data phase
       falls while the registers are in reset, its first cycle included, is held with ahb_hreadyout low
       and completes once they have left reset. A word access completes with OKAY, so a write lands in
       the default registers and a read returns the value after the reset. Any other access completes
       with the two-cycle ERROR response after the reset. An ERROR response whose first cycle was already
       shown when the reset took effect completes its second cycle inside the reset, since it touches no
       register. With no data phase pending ahb_hreadyout is high. A master that is reset with the engine
       must show IDLE at the first fclk edge after frst_n falls, as one reset by frst_n itself does. If it
       does not, a write it leaves held completes after the reset with the ahb_hwdata then driven. After
       the reset CONFIG reads 14, unless a held write has changed it, and a read of a snapshot register
       waits for the first snapshot (see Registers).
   * - scheduler, command
     - cmd_ready is low from the cycle the fclk reset reaches dclk until the default configuration copy
       has landed.
   * - all dclk partners
     - nothing else changes. A codeword in progress completes with the configuration it sampled, and
       the counters keep counting.

A counter clear that has not landed when frst_n is asserted is lost.
