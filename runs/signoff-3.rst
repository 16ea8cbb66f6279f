Sign-off of the layout: port buffers and clock slew
===================================================

A whole ``signoff run`` on run route-5, from a clean clone, was ended by the machine running out of memory while
other sign-off runs shared it, so the layout's groups were run alone afterwards:
``signoff run signoff/ldpc_engine.toml --only macros,grid,routing,clocks,electrical`` (44 minutes, of which the
clock audit took 28).

=========== ================ =====================================================================
Check       Result           Items
=========== ================ =====================================================================
grid        pass             7 of 7
macros      pass             15 of 15
routing     pass             6 of 6: the router's checker run afresh, opens, shorts, wires inside
electrical  fail             12 of 13: 14 ports meet logic with no buffer
clocks      fail             14 of 16: clock-pin slew at TT, 214 of 19,436 pins above 60 ps
=========== ================ =====================================================================

Port skew passed: the dclk port registers lie within 23.5 ps of the mean arrival at SS (limit 35.7 ps), and the
fclk ones within 3.4 ps.

Port buffers
------------

::

    fail port_buffers: 14 ports meet logic with no buffer or pad between: frst_n, scan_out[10], scan_out[11],
      scan_out[12], scan_out[13] and 9 more

``buffer_ports`` leaves out inputs held by case analysis and outputs that are constant in functional mode, which
the gated scan outputs are, and the buffer it had put on ``frst_n`` was gone after repair. ``flow/resize.tcl``
now gives every port whose net does not meet exactly one buffer its own, and marks all port buffers so that
repair keeps them (run route-6).

Clock slew
----------

::

    fail slew/func/TT: 112.75 ps (at most 60), u_decoder.u_lanes.g_lane[95].u_lane.old_magnitude_q[2]$_DFF_P_/CLK;
      214 of 19436 pins over

The slow pins were the flops on the leaf nets to which ``flow/cts.tcl`` had hung the macros' clock pins after
the tree. Each macro clock pin loads 25 fF against some 0.4 fF for a flop, so the leaf that took A8 and F2
(four pins) drove 100 fF more than the tree builder had sized it for. Each macro now gets a buffer of its own,
of the leaf buffer's size, fed from the net that feeds that leaf buffer, so that it is clocked with the nearest
flops (run route-7).

==================================================== =========== ===========
Figure                                               route-5     route-7
==================================================== =========== ===========
ports without a buffer                               14          0
clock pins above 60 ps at the slow corner (flow)     not counted 0
dclk setup, extracted (flow)                         +36.7 ps    +24.5 ps
dclk hold, extracted (flow)                          +5.1 ps     +8.2 ps
cells (no taps or fill)                              101,325     95,489
==================================================== =========== ===========

Route-7 was built from a later RTL (72,080 cells after placement against 74,503). Sign-off of its electrical
and clock checks is recorded in the table of runs once it has been run.
