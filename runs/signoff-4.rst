Sign-off of route-7: clocks pass, scan-enable slew
==================================================

``signoff run signoff/ldpc_engine.toml --only slack,electrical,clocks,routing,macros,grid,placement`` on run
route-7, built in a clean clone, took 45 minutes (the clock audit 40 of them)::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 15 pins over; worst scan_out_gate_1/B 0.3737 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    figures: die_area_um2=45886 core_area_um2=43942 cell_area_um2=14214 wire_length_um=8.7598e+05
      period_ns=0.714 setup_slack_ns=0.016593 hold_slack_ns=0.007966

The macro clock buffers of run route-7 cleared the clock slew of run signoff-3, and the port buffers cleared
``port_buffers``. The clock and port-skew items all passed, and sign-off setup came out at +16.6 ps, hold at
+8.0 ps.

The 15 slow pins all hang on the scan-enable tree: the B inputs of the scan output gates and the SE pin of the
dclk reset synchronizer. Case analysis holds scan_en in both modes, and the flow's timer then leaves the slews
of that tree out, while sign-off counts them. With the case analysis taken off, the flow read the same pins at
up to 367 ps. The resize and routing stages now repair the tree with the case analysis off for the while
(``repair_scan_enable`` in ``flow/settings.tcl``), and the final stage reports slew and load limits the same
way. In run route-8 the routing stage found five slow nets and buffered them, and the final report lists no
violation. Sign-off of route-8 is in record signoff-5.
