Whole sign-off run on the full layout
=====================================

The run was ``signoff run signoff/ldpc_engine.toml -j 3`` on the layout that ``make final`` built from commit
a990337 (68,501 cells after synthesis, 94,706 after routing, 0 router violations, flow slack +24.9 ps setup
and +5.3 ps hold). The run took 80 minutes beside other work and was stopped in its DRC step, after 68 of
the deck's windows, to free memory for other runs. The mutant, clock, constraint and exception checks had not
reported by then, so this record gives no verdict for them.

================= ======== ==================================================================================
Check             Result   Items and figures
================= ======== ==================================================================================
lock              pass     2 of 2
design            pass     14 of 14
size              pass     68,353 logic cells of the 164,000 allowed
structure         pass     7 of 7, with the 6 lockup latches and 29 unread bus bits listed
placement         pass     4 of 4
grid              pass     7 of 7
crossings         fail     4 of 6, see below
equiv             pass     6 of 6, final netlist against synthesis, scan_en and test_mode at 0
rtl               pass     6 of 6, final netlist against the RTL
lvs               pass     7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
coverage          pass     3 of 3
routing           pass     6 of 6
electrical        fail     12 of 13: 15 ports meet logic with no buffer (rpl_ready, scan_out)
parasitics        pass     3 of 3
slack             pass     36 of 36, func and shift at SS, TT and FF
corners           pass     11 of 11
bench             pass     13 of 13, iteration cycles 304
power             pass     4 of 4, 262 mW at TT on the workload run (an estimate: the SRAMs' power is the
                           specification's 2.5 and 3.5 mW a macro)
ir                fail     0 of 2: VDD 17.4%, VSS 14.4% against 3%
macros            pass     15 of 15
gatesim           pass     18 of 18, synthesized and final netlists from three random starts and all ones
drc               not run  stopped after 68 windows
================= ======== ==================================================================================

Crossings
---------

::

    fail synchroniser/...: u_registers.u_snapshot_send.request to u_registers.u_snapshot_receive.u_sync_request.meta:
      stage 1 of 2 must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_1, ...
    fail reset/drst_n: frst_n to u_reset_sync_fclk.u_sync.meta: stage 1 of 2 ... feeds scan_lockup_8_5, ...

Two scan chains passed from one clock tree to the other right after a synchronizer's first flop, so a lockup
latch hung on that flop's output. ``flow/scan_stitch.tcl`` now swaps such a flop with the nearest flop of
its own clock that is no first stage (commit f81c509). In the stitched database of the next build the six
lockup latches take their data from a snapshot register, a held-data register, two register-file flops, a
synchronizer's second stage and the fclk reset synchronizer's second stage.

The run before this one (on the layout of commit 78661dd) had also reported drst_n reaching 1,540 dclk
registers. Synthesis had built the reset synchronizer's test-mode bypass as an OA222 with a consensus term,
through which drst_n still reached the logic with test_mode held at 0. The bypass is now an AO22 and an
inverter instantiated from the kit (commit 51afdd0), and this run found the reset clean.

Electrical
----------

The missing port buffers were mended in the flow by commit 638fe48 (run route-6), after this layout was built.

IR drop
-------

::

    fail drop/VDD: 17.446 % (at most 3), 122 mV at u_decoder.u_app.g_macro[5].u_regfile.u_macro (167.314, 120.624)
    fail drop/VSS: 14.411 % (at most 3), 101 mV at u_decoder.u_app.g_macro[4].u_regfile.u_macro (135.778, 120.24)

The block draws 262 mW, about 5.7 W per mm2, so the grid must carry some 370 mA. The supply pins are the M9
straps over their whole length, so M9 is an ideal source here, and the drop builds up below it. Binned by
30 um, the worst drop is 90 to 122 mV across the whole north band (the APP row and the LLR and decoded-data
registers), 60 to 93 mV in the band under it, and 17 to 50 mV in the middle. The path from M9 to the rails
runs through M8 straps at a 21.6 um pitch and 0.12 um M5 straps at a 10.8 um pitch, which is too sparse for
this current density. Run pdn-1 (``runs/pdn-1.rst``) tries a denser grid.
