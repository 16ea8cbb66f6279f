Equivalence of the netlists with the RTL
========================================

``make equivalence`` and ``make equivalence-synth`` prove the synthesized netlist and the netlist of the last
layout stage equal to the RTL of ``ldpc_engine``, read from the file list of ``design.json``. ``make equivalence`` writes the netlist of the newest layout
database under ``BUILD``, leaving out taps and fillers, and checks it. ``make equivalence-synth`` checks the
synthesized netlist. Each prints one line with the exit code, the time and the peak memory, and fails unless
the checker's exit code is 0. A run that gives no answer within the budget (exit 2) fails like a difference.
The job template and the script that fills it in are in ``tools/``.

Set-up
------

- The reference is the RTL read flat by synthesis's reference writer, with ``scan_out`` removed. In a copy of
  the netlist ``scan_out`` becomes an internal wire, so both sides have the same 324 outputs.
- Functional mode: scan_en and test_mode are held at 0.
- Both clocks, dclk and fclk, are listed. Registers are matched by behaviour, not one to one, and every
  power-up state of the netlist must act as some power-up state of the RTL.
- The 20 macros are black boxes, compared at their 3,494 input pins.
- Unknown values of the RTL (case statements without a default value, indexed reads past the end of a vector)
  stay free, so the netlist must agree whatever they hold.
- Synthesis writes its inner stages beside the netlist, and they guide the search. Nothing in them is taken
  on trust.
- The checker refuses paths through a symbolic link, and ``build`` is one, so it runs in the resolved build
  folder with its inputs one folder below.

Results
-------

Both commits were built with ``make final`` in a build folder of their own, on 8 threads. The flow of
a990337 ended with 0 router violations and +24.9 ps dclk setup and +5.3 ps hold slack.

========================== =========== ========== ====== ====== ======= ===========
Netlist                    Commit      Cells      Exit   Wall   CPU     Peak memory
========================== =========== ========== ====== ====== ======= ===========
synthesized                a990337     68,501     0      23 s   63 s    1.9 GB
final layout               a990337     94,706     0      24 s   69 s    2.0 GB
synthesized                a016990     77,731     0      23 s   68 s    2.2 GB
final layout               a016990     98,120     0      26 s   81 s    2.1 GB
========================== =========== ========== ====== ====== ======= ===========

The layout counts leave out taps and fillers. Writing the netlist and the reference adds about 4 s, so
``make equivalence`` took 29 s in all. In every final netlist all 32 macro clock pins are on dclk through
buffers only.

Deliberate mismatch
-------------------

In a copy of the final netlist of a990337, the A1 and B inputs of the OA21 gate that drives ahb_hresp were
swapped. The check ended with exit 1 after 104 s and named ahb_hresp as the output that differs, and make
failed. The same swap on the final netlist of a016990 gave exit 1 after 91 s.

A difference that first reaches a register is found far less quickly. Swapping two inputs of the AO32 gate
in front of the dec_data[100] register (a016990) ended with exit 2 after 991 s, with no difference named. The
check still fails, but the answer takes a quarter of an hour and does not point at the fault.

Clock tree fault
----------------

The first check of a routed netlist ran on the flow's full-size build, whose decoder RTL was ahead of commit
d01bf3e. Its synthesized netlist passed, and its final netlist failed with exit 1 after 151 s. Six macro clock
pins were on gated clocks: rclk and wclk of APP macro 1 behind the clock gate of the status snapshot sender,
FIFO macros 0 and 3 behind the FIFO's current-slot gate, and FIFO macros 1 and 2 behind its waiting-slot gate.

The clock tree script takes the macro clock pins off before the tree is built and then hangs each on the leaf
net of the nearest flop of the same clock. It traced a leaf's clock through clock gates as well, so a gated
leaf qualified. The script now follows only the tree's own cells back to the macro's net (commit da41203).
The clock tree, routing and final stages were rerun from the same placed database with a change of the same
kind, which follows buffers only. All 32 macro clock pins were then on dclk, and the check passed in 26 s.

=============================== ================ ================
Figure                          Before the fix   After the fix
=============================== ================ ================
macro clock pins behind a gate  6                0
exit code                       1                0
wall time                       151 s            26 s
=============================== ================ ================

Not checked
-----------

- Glitches on clocks and resets, and the crossings between dclk and fclk. The guard against pulses on clocks
  and resets is off, since with it the check gave no answer after 532 s (exit 2). The crossings are judged by
  sign-off's crossing check.
- Shift mode, the scan chains and the six lockup latches, which only the scan path reads. The scan shift
  simulation covers them.
- The inside of the macros, timing, and the order in which the resets act.
- A difference that shows only after many cycles from a register can end in exit 2 rather than exit 1, as
  above.
