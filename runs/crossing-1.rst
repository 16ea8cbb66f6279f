Metal-only change: the crossings' request toggles from spare cells (runs respin-1 and crossing-1)
=================================================================================================

Release 2.1's configuration crossing landed its held copy a second time when the fclk side was reset alone.
The fclk half cleared its request toggle at the first edge of its reset, and the dclk half saw the toggle fall
through its own synchronizer one edge before the reset request raised its crossing reset. After a landed
COUNTER_CLEAR that ended an odd number of copies, frst_n alone for 8 to 80 ns cleared all five counters.
The snapshot crossing did the same after drst_n alone, with no effect at the ports. The design now clears a
sending half's toggle only on request_clear of its crossing reset, crossing_hold & peer_in_reset |
request & peer_acknowledge_sync, while the receiving half is held in crossing reset (review row X1).

The RTL change needs a layout. A new layout of every stage (respin-1) came out far worse than release 2.1's, so
release 2.2 makes the change in the metal layers of release 2.1's layout from spare cells (crossing-1).

A new layout (respin-1)
-----------------------

``make metal`` on the changed RTL rebuilt every stage. The two toggles' D logic alone changed, but synthesis
took another course from there (69,877 cells against 69,584), and the placement that followed is a worse one.
``signoff run --only slack,electrical`` read it as below.

=========================================== ================== ==================
Figure                                      chain-5            respin-1
=========================================== ================== ==================
cells after synthesis                       69,584             69,877
global placement HPWL                       765,037 um         825,690 um
routing estimate, top 5% horizontal         1.038              1.202
router's global route, tracks over          344                1,122
global route from scratch, tracks over      411                1,856
cells and cell area after the metal stage   81,681, 13,098.9   84,014, 13,268.9
sign-off setup at SS, hold at FF            +19.6, +5.9 ps     +20.9, +4.6 ps
=========================================== ================== ==================

The router left no violation, but the congestion from scratch is almost four times the aim of 500 tracks,
over the APP macros' row and beside the middle FIFO macro, and hold at FF is below the aim of +5 ps. The run
was not taken further.

The metal-only change (crossing-1)
----------------------------------

``eco/crossing.patch`` holds the RTL change. Synthesis of the base layout applies it in reverse, and the base
stages rebuilt release 2.1's layout: the ECO stage's DEF has the SHA-256 digest 905df339...86a4 of signoff-16's
metal DEF, since release 2.1's metal stage changed nothing. The metal stage then drives each toggle's D pin with
!request_clear & (request ^ sent) from six spares of the nearest group, and routes 30 nets again::

    METAL logic change on u_registers.u_config_send.request from group spare_0_4, 16.1 um from the flop: spare_0_4_9 (INVx2_ASAP7_75t_L), spare_0_4_6 (XOR2x1_ASAP7_75t_L), spare_0_4_2 (NOR2x1_ASAP7_75t_L), spare_0_4_8 (NOR2x1_ASAP7_75t_L), spare_0_4_7 (AOI21x1_ASAP7_75t_L), spare_0_4_10 (AO22x1_ASAP7_75t_L)
    METAL logic change on u_registers.u_snapshot_send.request from group spare_0_3, 22.0 um from the flop: spare_0_3_13 (INVx2_ASAP7_75t_L), spare_0_3_6 (XOR2x1_ASAP7_75t_L), spare_0_3_8 (NOR2x1_ASAP7_75t_L), spare_0_3_2 (NOR2x1_ASAP7_75t_L), spare_0_3_7 (AOI21x1_ASAP7_75t_L), spare_0_3_10 (AO22x1_ASAP7_75t_L)
    METAL 2 flops driven by 12 spare cells
    METAL 30 nets routed again
    METAL cells: 0 added, 0 removed, 0 moved or changed
    TIMING dclk setup 17.5, dclk hold 7.1, fclk setup 849.3, fclk hold 7.8 ps (func), worst setup 17.5, worst hold 7.1 ps (all modes), setup TNS 0.0 ps, hold TNS 0.0 ps, 81681 cells, 13098.9 um2
    METAL 0 router violations, 0 wiring faults

The stage took 43 s on 8 threads. Two builds of it gave the same DEF. On the extracted wires the new paths end
well clear of both limits:

================================= ================ ================
Toggle D pin                      setup at SS      hold at FF
================================= ================ ================
configuration (fclk)              +1,831.1 ps      +58.1 ps
snapshot (dclk)                   +114.6 ps        +44.8 ps
================================= ================ ================

Equivalence
-----------

eqcheck proves the ECO stage's netlist equal to the base RTL (26 s) and the design's synthesis equal to the
design's RTL (25 s). On the metal stage's netlist against the design's RTL it gave no answer: exit 2 after 844 s
in mode replace with the base synthesis's stages and after 815 s with the design synthesis's stages, unmatched
registers in mode strict, and a spent budget after 778 s in mode settled. Mode replace follows synthesis's
stages, which the spare logic does not come from. Sign-off's equiv and rtl checks, which compare register by
register, prove it instead.

The bench's reset_f and reset_d runs also passed on the metal stage's netlist in the four-state simulator with
the kit's cell models, reset_f in 47,212 dclk cycles with its two counter clears before an fclk reset.

Sign-off
--------

The whole sign-off signoff-17 passed on crossing-1 with 30 checks ([frozen] 10 of 10, equiv and rtl 6 of 6
each, gatesim 24 of 24, faults 1 of 1), setup +19.6 ps at SS and hold +5.9 ps at FF (runs/signoff-17.rst).
The release run release-8 rebuilt the same layout from a fresh clone and passed with the project checks and
views (runs/release-8.rst). The mend was not made on release 1.3's layout.
