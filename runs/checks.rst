Project checks
==============

The sign-off command does not trace scan chains, run the design in four states from unknown flops, report the
check-state register file or the clock trees' insertion, or exercise the V2C FIFO on its own. The project's
own short checks cover these, each from a make target in ``scripts/checks.mk``. The block has one level, so flat timing
across a hierarchy has nothing to run; the port budgets and the register-file report stand in its place. A check reads what the flow has already written (the latest
stitched database, the synthesized netlist) and fails when that is missing, when its tool stops with an error,
or when its last line is not a pass.

=========================== ============================================ ==========================================
Target                      Runs                                         Reads
=========================== ============================================ ==========================================
``check-scan``              ``tb/scan_shift_tb.sv``, four-state, gates   netlist written from the latest stitched
                                                                         database
``check-reset-x``           ``tb/reset_x_tb.sv``, four-state, RTL        ``design.json`` sources, macro models
``check-reset-x-gates``     ``tb/reset_x_tb.sv``, four-state, gates      synthesized netlist
``report-rf``               ``scripts/report_rf.tcl``                    latest stitched database, functional SDC
``report-clock``            ``scripts/report_clock.tcl``                 latest stitched database, functional SDC
``report-hold``             ``scripts/report_hold.tcl``, once a mode     latest stitched database, each mode's SDC
``check-fifo``              ``tb/unit/v2c_fifo_tb.sv``, three seeds      FIFO and write-back RTL
``check-lanes``             ``tb/ldpc_engine_tb.sv``, runs clean,        ``design.json`` sources, vectors and their
                            trials, limits, pins and lanes, four-state,  reach files
                            RTL
=========================== ============================================ ==========================================

Gate simulations use the kit's RVT cell models renamed to the LVT and SLVT cells at run time
(``scripts/map_cells.py``), without timing blocks. Flops and latches get 50 ps behind their outputs and every
other cell none, so that a flop behind a deeper clock tree cannot take its neighbour's new value.

``make checks`` passed every check on the build of commit ff5f671 (run route-12), reading the ECO stage's
database and the synthesized netlist, in 1 minute 33 seconds with 4 threads.

Scan shift
----------

Both clocks run from one 200 MHz clock with scan_en and test_mode high. A random bit stream twice the
longest allowed chain plus 64 bits long goes into every scan input. A chain's length is the one delay at
which every bit out equals the bit sent that many shifts earlier, inverted once per flop, since the scan flops
have only QN and the lockup latches and the output AND gates keep the polarity. The lengths must add up to the
scan flops in the netlist, and the longest and shortest chain may differ by 5% of the longest.

=================================== ==========================================
Figure                              ECO stage's database, route-12
=================================== ==========================================
scan flops in the netlist           19,430
chains                              16, all intact
chain lengths                       1,214 to 1,215 shifts
spread                              0.08% of the longest
bits compared per chain             3,705 or 3,706
=================================== ==========================================

The six chains of 1,215 flops have an odd length, and their outputs are the inverse of the bits sent.

Four-state reset
----------------

Both resets are held from time 0 for 20 fclk cycles and released together. Every input is driven to a known
value, and ahb_hready is high unless a data phase is under way, when it follows ahb_hreadyout. After the
release the bench reads and writes six registers, starting in the first fclk cycle, and sends one command,
whose load then stays open. Each control output (llr_ready, cmd_ready, rpl_valid, dec_valid, dec_last,
sts_valid and scan_out on dclk, ahb_hreadyout and ahb_hresp on fclk) is sampled at every falling edge of its
clock from the third rising edge on, by which the two synchronizer flops and the synchronous reset have acted.

=================================== =============== =============== ===============
Figure                              RTL             synthesized     routed netlist
=================================== =============== =============== ===============
judged from                         1,785 ps        1,785 ps        1,785 ps
dclk and fclk cycles judged         3,065 and 874   3,065 and 874   3,065 and 874
outputs ever unknown                0               0               0
cmd_ready after release             29 cycles       29 cycles       29 cycles
llr_ready after release             31 cycles       31 cycles       31 cycles
=================================== =============== =============== ===============

The routed netlist was run by hand with scan_en and test_mode low; it has no target of its own.

The design's assertions use ``disable iff (!rst_n)``, which does not hold them off while the synchronized
reset is still unknown. Left on, ``port_shared`` in ``ldpc_app_memory`` and ``port_single`` in
``ldpc_v2c_fifo`` fail at the first dclk edge (357 ps). The bench therefore switches the assertions on with its
own checks, at 1,785 ps.

Register file
-------------

The report opens the database in the router's shell with the functional SDC, extracts a routed database and
times the slow corner. The register file is found by its instance name ``u_decoder.u_state_rf``. Synthesis
flattens it, so only its flops and clock gates keep that name, and the report adds the cells whose every load
lies in the register file. The store mux of R2 shares its cells with the edge-sign path into the state
memory's write register and is not counted. The figures below are from the layout of run route-12 (commit
ff5f671), on extracted parasitics with propagated clocks. Before commit dab85b0 the report's extraction did not
reach the timer, and its figures were read without wires.

============ =========================================================== ================
Port         Paths                                                       Worst slack
============ =========================================================== ================
R0           from the OLD entry to the lanes                             159.4 ps
R1           from the FIN entry to the lanes                             132.3 ps
R2           from FIN and the issue stage's select into the state        95.1 ps
             memory's write register
W0           into NEXT, its enable registers and clock gates             326.0 ps
W1           into FIN, its enable registers and clock gates              264.9 ps
copy         into OLD from NEXT, its enable registers and clock gates    289.4 ps
============ =========================================================== ================

Paths from the reset port and the reset synchronizers are left out of the write ports. The cells under the
instance name are 4,068 (1,481.6 um2), and 5,571 cells of input logic (333.9 um2) serve only them, for
1,815.5 um2 in all. The input logic counts the hold cells on those paths too.

Clock trees
-----------

The report opens the database with both corners and the functional SDC, extracts it, and gives for each clock
the insertion delay at the clock pins of its flops and latches and at the port registers, those that capture a data input or
launch an output of the clock's interfaces (llr, cmd, rpl, dec and sts on dclk, ahb on fclk). It fails when the
database is missing, extraction fails or a clock has no register or port register. On route-12:

========== ========= ========================== ================= ========== ===========================
Clock      Pins      Insertion at SS            Insertion at FF   Skew, SS   Port registers, SS
========== ========= ========================== ================= ========== ===========================
dclk       19,021    264.2 to 299.2 ps, mean    130.9 to 155.0 ps 35.0 ps    727, 271.1 to 287.9 ps,
                     281.8                                                   spread 16.8 ps
fclk       415       212.8 to 228.7 ps, mean    109.7 to 118.7 ps 15.9 ps    54, 220.3 to 227.8 ps,
                     226.8                                                   spread 7.5 ps
========== ========= ========================== ================= ========== ===========================

The port registers' spread stays inside the window of 5% of the period that the port budgets allow for
(35.7 ps on dclk, 125 ps on fclk). The clock gates' own clock pins arrive earlier, as
the tree builder balances the gated branches behind them, and are left out of the figures.

Hold cells
----------

The report opens the database once for each mode, at both corners, extracts it and reads hold at the fast
corner. It follows each hold cell's fan-out to its timing endpoints, classes each endpoint (scan input, macro
data, address or enable pin, clock gate enable, lockup latch, flop D behind an input port, other flop D,
output port) and gives for each class the cells, their area and the medians of the library hold time, the
launch and capture clock arrivals, the common-path credit and the slack with and without the hold cells'
delay. It fails when the database is missing or extraction fails. Route-12 has 7,901 hold cells, and
runs/hold-1.rst gives the classes, their causes and the runs that changed them.

V2C FIFO
--------

The bench drives the FIFO together with the write-back sequence that reads it, as the decoder wires them.
Slots reach issue stage 5 one a cycle, with random stalls of 2 to 8 cycles and a hold of exactly four cycles at
each iteration boundary, over three runs of four iterations. Every slot carries random Q and idle cycles carry
fresh data that must not be taken. When a layer's last slot leaves stage 5 in cycle t, the Q of its edge k is
summed in cycle t + 3 + k, as the specification's write-back table gives. In that cycle ``q_back`` must equal
the slot's Q, in issue order and each slot once, and the write-back's rank read, one cycle earlier, must
mark the same cycles. A cycle with a pair write and a pair read fails.

====== =========== =============== ========================= ===================== ===============
Seed   Stalls (%)  Slots summed    Stalls (cycles)           Pair writes and reads Meetings
====== =========== =============== ========================= ===================== ===============
1      15          3,600 of 3,600  548 (2,822)               1,800 and 1,800       0
2      40          3,600 of 3,600  1,433 (7,116)             1,800 and 1,800       0
3      70          3,600 of 3,600  2,505 (12,392)            1,800 and 1,800       0
====== =========== =============== ========================= ===================== ===============

The bench follows the FIFO and write-back ports of the working RTL (scan_en, odd_next, q_back,
fifo_odd_next), which the earlier committed versions lack.

Failures on bad inputs
----------------------

Each check was run once on an input made wrong on purpose, in the build folder, and failed as it should.

=============== ======================================================== ===========================================
Check           Bad input                                                Result
=============== ======================================================== ===========================================
scan shift      SI of ``u_decoder.u_app.app_q[0]`` disconnected in a     chain 11: "the pattern came out intact at 0
                copy of the database                                     delays", BENCH FAIL
scan shift      netlist copy in which that flop's SI takes the SI of     chain 8 one shift short, "the chains hold
                the flop before it, so one flop leaves the chain         19,236 flops and the netlist 19,237",
                                                                         BENCH FAIL
scan shift      no stitched database under BUILD                         "no stitched database", make fails
reset, RTL      ``unload_gearbox.sv`` copy with the reset of dec_last    dec_last unknown in 3,065 samples from
                removed                                                  2 ns, BENCH FAIL
reset, RTL      bench copy with ahb_hready tied to ahb_hreadyout         ahb_hreadyout unknown in 20 samples
                                                                         during the reset, BENCH FAIL
reset, gates    no synthesized netlist under BUILD                       "no synthesized netlist", make fails
register file   database copy without the OLD entry's 1,344 flops        "an entry of the register file is
                                                                         missing", exit 1
register file   database path that does not exist                        the router's shell stops, exit 1
clock trees     database path that does not exist                        "no database", exit 1
hold cells      database path that does not exist                        "no database" in both modes, make fails
V2C FIFO        one stall of one cycle, given as                         9 meetings, 18 slots wrong, the design's
                ``FIFO_PLUSARGS=+odd_stall_at=100``                      port_single assertion, BENCH FAIL
V2C FIFO        FIFO copy whose even column takes the odd half of the    1,800 slots wrong, BENCH FAIL
                word read
V2C FIFO        FIFO copy that reads the odd column from the macro in    1,042, 661 and 449 slots wrong (seeds
                its own slot, without the waiting register               1, 2, 3), BENCH FAIL
V2C FIFO        FIFO copy that captures the pair a cycle early           3,600 slots wrong, BENCH FAIL
V2C FIFO        write-back copy whose rank read comes a cycle early      0 slots wrong, 284 timing differences,
                                                                         BENCH FAIL
=============== ======================================================== ===========================================

The reset bench with hready tied to hreadyout shows why an interconnect must drive it. The address-phase flops
of the registers have no reset, and their data phase cannot end while hready itself is unknown.

Lanes reached
-------------

The bench prints, for every case that passes, the lanes, slots and pin positions at which the reference model
shows its outcome depending on each lane step (*Testbench*, section Lanes reached). The check counts them over
five runs, the sign-off runs clean, trials, limits and pins and the lanes run, which is not a sign-off run. It
fails on any item that no case reaches, except those of the alias class, whose count it prints as a figure.
Its run of 23.6 s with 4 threads read::

    LANES sign: 384 of 384 reached, fewest cases at one item 26, most 43
    LANES high: 96 of 96 reached, fewest cases at one item 1, most 6
    LANES low: 96 of 96 reached, fewest cases at one item 1, most 3
    LANES min2: 96 of 96 reached, fewest cases at one item 1, most 4
    LANES pin: 288 of 288 reached, fewest cases at one item 1, most 3
    LANES alias: 1087 of 1824 reached, fewest cases at one item 0, most 3 (reported, not checked)
    LANES iteration: 1 of 1 reached, fewest cases at one item 1, most 1
    LANES unload: 33 of 33 reached, fewest cases at one item 1, most 1
    LANES every checked class reached at every lane, slot and position

The lanes run alone reaches every item but Q below -31 in lane 26, which pins case 7 reaches. The four
sign-off runs alone reach 315 of the 384 edge-sign items, 3 lanes each for Q above +31 and below -31, no lane
for the all-15 second minimum and 22 of the 288 pin items.

With the REACH lines of lanes_pins case 98 (cluster seed 80559 turned by 70 lanes) taken out of the lanes log,
the check failed::

    LANES pin: 286 of 288 reached, fewest cases at one item 0, most 3
    FAIL: pin: 2 items reached by no case: c1 position 51, c2 position 30

It failed as well, each tried once on an edited copy of the lanes log, on a missing log (``No such file or
directory``), on a REACH line it cannot read (``unparsed line``) and on a run without REACH lines (``no REACH
line``).

What is not checked
-------------------

- The scan check shifts with both clocks in phase, as the tester drives them. Shift timing and the lockup
  latches' margin belong to the shift-mode timing of the sign-off command.
- The reset check starts both resets together. Resets of one domain alone in mid-traffic are runs of the
  top-level testbench.
- The register-file report does not count the R2 mux, and its slack rests on placement estimates until the
  routed layout extracts.
