========================================
Athyrium-LDPC engine integration notes
========================================

The engine is delivered as a hard macro, ``ldpc_engine``, of 302.94 x 151.47 um in ASAP7 with its long
edge north. The controller places four of them, each abutting a buffer manager on its north edge. The block
holds its own 20 SRAM macros, clock trees and scan chains, routes its signals on M1 to M7 and brings its
supply out on M9. It comes in two speed grades. Release 2.2 runs dclk at 625 ps (1.6 GHz). It is release
2.0's layout (run chain-5), a full layout of every stage that passed the whole sign-off in runs signoff-15 and
signoff-16, with a change of metal only that mends the crossings' reset (run crossing-1, whole sign-off
signoff-17). Its outline, pins, cells, placement and clock tree are release 2.0's; 30 nets and 12 spare cells
differ, so a top that took release 2.0's views takes release 2.2's GDS, netlist, SPEF and LEF. Release 1.3 runs
dclk at 714 ps (1.4 GHz); its layout (run metal-3) is release 1.2's with a change of metal only and passed in
run signoff-13. Both have release 1.1's outline and pins, and the same 20 macros at the same places and
orientations, so a top that has placed one takes the other by changing only its timing views and its clock
(see Clocks and resets). fclk, scan shift and every port budget are the same in both. Each holds its own groups
of spare cells for metal-only changes (see Metal-only changes). Figures below are release 2.0's unless they
name release 1.3. Release 2.2's sign-off figures equal release 2.0's but for 262 um more wire. Release 1.3 does
not carry release 2.2's mend.

The ports and their behaviour are specified in *Athyrium-LDPC engine interface*. These notes cover what
the chip team needs to place, connect, time and test the block.

Hand-off views
==============

``make views`` puts every view into ``build/views``. It writes the LEF, netlist, SPEF and Liberty from the
metal stage's database, each in a tool session of its own, copies the GDS and the metal stage's SDC beside
them, and fails when any of the eight files is missing or empty. It does not run the flow, so ``make metal``
comes first after any change. A view is written again only when the metal stage's database or GDS, the views
script, the flow's settings or the constraints change. The release run release-6 wrote release 2.0's set of
eight files with ``make views`` from the metal stage's database, and release-4 wrote release 1.3's. In both the
netlist is the metal stage's netlist, byte for byte, and the GDS is a copy of the metal stage's.

.. list-table::
   :header-rows: 1
   :widths: 14 24 16 46

   * - view
     - written by
     - corner and mode
     - what the top does with it
   * - GDS
     - the metal stage, after fill, copied as it is
     -
     - merges it at stream-out. It holds the standard cells, taps and filler cells. The 20 SRAM macros are
       empty cells of their own names, since the kit has only abstract views of them
   * - LEF
     - the views script, an abstract of the metal stage's database
     -
     - places the block and routes to its pins, keeps its own wires off the blockage and connects its grid
       to the M9 supply pins (see Power)
   * - Liberty
     - the views script, one session for each corner with only that corner's libraries
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C), func
     - times the ports at the top, setup at SS and hold at FF, and takes the clock insertion from the
       clock tree path arcs
   * - sign-off netlist
     - the views script, from the metal stage's database without taps and fillers
     -
     - flat timing, gate-level simulation and the top's LVS. It contains the scan chains, the clock trees
       and the 20 macros by name
   * - SPEF
     - the views script, an extraction of the metal stage's database
     - every corner (the kit has one set of extraction rules)
     - flat timing, read onto the block's instance with the netlist
   * - SDC
     - the metal stage's copies of the block's constraints
     - func and shift
     - gives the budgets that the block was closed to, and the constraints for flat timing of its paths

The Liberty views model functional mode only. Shift mode is timed flat, from the netlist, the SPEF and the
shift SDC. A timing model counts the clock pin's driving cell into every arc, which would make hold at the
top read better than flat timing does. The Liberty views are therefore written from a copy of the functional
SDC without its set_driving_cell line, and the top's own driver takes its place.

Both SDCs source the SDC helper of the sign-off command to place each budget at the clock's mean arrival
(``at_mean_arrival``), so a flat run at the top needs that helper too.

Pin placement
=============

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - pins
     - order
   * - north
     - 670
     - fixed by the buffer manager, from the west corner: llr_data lanes 0 to 95 (the four bits of lane j
       together, bit 4j first), llr_col, llr_tag, llr_valid, llr_ready, rpl_valid, rpl_ready, then
       dec_data bits 0 to 255, dec_tag, dec_valid, dec_ready and dec_last
   * - west
     - 126
     - from the north: cmd_valid, cmd_ready, cmd_tag, cmd_max_iter, cmd_fixed_iter, cmd_no_trials,
       sts_valid, sts_ready, sts_tag, sts_result, sts_trial, sts_iterations, then the AHB-Lite ports
       ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout,
       ahb_hresp and ahb_hrdata
   * - south
     - 38
     - from the west: scan_in 0 to 15, scan_out 0 to 15, dclk, fclk, drst_n, frst_n, scan_en and test_mode
   * - east
     - 0
     -

Every bus runs with its bit 0 first, eastward on the north and south edges and southward on the west edge.
A floorplan check in CI holds the sides and the order. From release 1.3 on, every pin's layer, shape and place
come from the pin plan ``flow/pin_plan.txt``, which was generated from release 1.1's layout, and
``make check-pins`` compares the final DEF with it. Release 1.3's 836 pins equal release 1.1's, and the
positions below are theirs.

* North pins alternate between M5 and M7, 335 on each, from x = 2.35 um to 300.58 um, about 0.446 um
  apart.
* West pins alternate between M4 and M6, 63 on each, from y = 101.44 um (cmd_valid) down to 51.17 um
  (ahb_hrdata[31]). Command and status take the part above y = 85.8 um, AHB-Lite the part below.
* South pins are on M5, from x = 143.52 um (scan_in[0]) to 165.26 um (test_mode). dclk is at x = 162.29 um
  and fclk at 162.86 um.

Release 1.2 is the one deviation. Its floorplan placed the 38 south pins by the middle state macro, so they
stood 49.68 um east of these (x = 193.20 to 214.94 um, dclk at 211.97 um) when that macro moved to the fourth
gap of the APP row. Its north, west and supply pins are those of the other releases. A top that took release
1.2's LEF moves its south connections back for release 1.3.

Power
=====

The block's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M7 straps under an M8 and M9 mesh
every 10.8 um. Its VDD and VSS pins are the M9 straps of that mesh. In the abstracts of runs release-4 and
release-6 they are:

* 27 VDD straps and 28 VSS straps, each 1.6 um wide, running north to south from y = 2.151 um to
  149.319 um;
* VSS with its west edge at x = 6.76 + 10.8k um (k = 0 to 27), and VDD 3.2 um east of each, at
  x = 9.96 + 10.8k um (k = 0 to 26).

The abstract blocks M1 to M9 over the whole outline, as well as the threshold-voltage layers, since it is
written with ``write_abstract_lef -bloat_occupied_layers``. M1 to M7 carry the block's signals and M8 and M9
its own mesh, so the top routes nothing over the block. The M9 blockage covers the gaps between the straps
too, and the VDD and VSS pins lie inside it. The top's grid connects to the pin shapes themselves and must
reach every strap along its length, and none of its own M8 or M9 may cross the block elsewhere.

The limit on static IR drop is the specification's 3% of the supply per rail. It covers the sum of the top's
drop down to the block's M9 pins and the block's own drop below them. The block's drop is analysed from
ideal sources at its M9 pins, with 2.5 mW per 1R1W macro and 3.5 mW per single-port macro (58 mW for the 20
macros) and the cells' power from the workload run's activity, 264.8 mW at TT in all for release 2.0 at
625 ps. In run signoff-15 the block's own drop was 1.60% on VDD (11.2 mV) and 1.71% on VSS (12.0 mV), both at
flip macro 1 by the middle of the APP row. This leaves the top 1.40% on VDD and 1.29% on VSS at the block's pins.
Release 1.3 drew 238.4 mW and dropped 1.45% and 1.60% (signoff-13). The figures rest on the macros'
typical-only power and are estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - pin
     - what the top provides
   * - dclk
     - 714 ps (1.4 GHz) in func, with jitter and skew to the partners within the 20 ps setup and 8 ps hold
       uncertainty. 5 ns in shift.
   * - fclk
     - 2.5 ns (400 MHz) in func, asynchronous to dclk, within 60 ps setup and 8 ps hold uncertainty.
       5 ns in shift, from the same tester clock as dclk.
   * - drst_n
     - active low, with no timing relation to either clock in func. Low for at least 7.5 ns with both
       clocks running.
   * - frst_n
     - as drst_n. The two resets may be asserted together or apart.

The roots of the block's dclk and fclk trees start at their pins. No divided or generated clock enters
the block. The block was closed with a BUFx4_ASAP7_75t_L driving every input, the clock pins included.

The port budgets count from each clock's mean arrival at the block's registers. The top must therefore
balance the clock at its partners' flops against the arrival at the block's clock pin plus this mean, at
each corner. The table gives the insertion from an ideal edge at the pin on extracted wires, with the SDC's
5% derates, as the release runs measured it in the session of each timing view: release-6 for release 2.0 and
release-4 for release 1.3. The mean lies midway between early and late arrival. The clock tree path range is
that of the Liberty view's rising arcs at 0 ps transition at the pin, and it grows with the transition. For release 2.0 the path ranges are
those of its first layout (speed-7, release-5), whose tree the final layout keeps; they were not read again.

.. list-table::
   :header-rows: 1
   :widths: 18 19 19 22 22

   * - clock
     - mean arrival, SS (ps)
     - mean arrival, FF (ps)
     - clock tree path, SS (ps)
     - clock tree path, FF (ps)
   * - dclk, release 2.0
     - 219.2
     - 141.4
     - 185.1 to 264.2
     - 117.1 to 155.2
   * - fclk, release 2.0
     - 158.9
     - 105.8
     - 148.1 to 163.6
     - 98.4 to 109.1
   * - dclk, release 1.3
     - 296.9
     - 177.5
     - 260.2 to 337.8
     - 152.6 to 191.7
   * - fclk, release 1.3
     - 206.4
     - 130.7
     - 186.4 to 214.6
     - 117.4 to 135.5

Sign-off takes the same mean from the functional SDC as it stands, with the BUFx4_ASAP7_75t_L driving the
clock pins, whereas the views' sessions leave that driving cell out (see Hand-off views). The driving cell
accounts for part of the difference between sign-off's means below and the views' above. Sign-off also holds
the port registers within 5% of the period of the mean at every corner (31.25 ps on dclk in release 2.0, 35.7 ps
in release 1.3, and 125 ps on fclk) and the clock slew at TT within 60 ps. Run signoff-15 passed both checks on
release 2.0, with a clock slew of 36.3 ps at TT, and signoff-13 on release 1.3 with 36.6 ps. Release 2.0's tree
is built of SLVT buffers, so its dclk arrives 72 ps earlier at SS than release 1.3's, and a top that switches
grades must balance its clock again.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - clock
     - mean arrival, SS, TT and FF (ps)
     - port register skew, SS, TT and FF (ps)
   * - dclk, release 2.0
     - 240.6, 182.4 and 150.6
     - 8.3, 9.1 and 9.3 (window 31.25)
   * - fclk, release 2.0
     - 190.5, 145.0 and 120.2
     - 0.9, 1.1 and 1.0 (window 125)
   * - dclk, release 1.3
     - 313.1, 232.0 and 185.5
     - 7.4, 8.2 and 8.6 (window 35.7)
   * - fclk, release 1.3
     - 226.5, 172.0 and 141.0
     - 7.4, 5.6 and 3.4 (window 125)

The project's clock report (``make report-clock``) gives the spread of the trees on the database of release 2.0's
first layout (speed-7) with extracted wires. On the final layout (release-6) it gives dclk 237.6 to 274.9 ps at SS
(mean 258.1), 128.1 to 150.0 ps at FF, skew 37.3 ps, and the 729 port registers a spread of 16.3 ps. It reads the functional SDC, driving cell included, and takes each register
clock pin's latest rising arrival at SS and earliest at FF. The clock gates' own clock pins are left out.

.. list-table::
   :header-rows: 1
   :widths: 9 10 17 13 9 9 17 16

   * - clock
     - register clock pins
     - insertion, SS (ps)
     - insertion, FF (ps)
     - skew, SS (ps)
     - port registers
     - port registers, SS (ps)
     - port register spread, SS (ps)
   * - dclk
     - 19,169
     - 238.1 to 273.4 (mean 257.7)
     - 127.7 to 149.6
     - 35.4
     - 729
     - 250.3 to 265.0 (mean 259.6)
     - 14.7 of 31.2
   * - fclk
     - 415
     - 185.6 to 196.6 (mean 195.4)
     - 102.3 to 109.1
     - 11.0
     - 54
     - 193.5 to 195.6
     - 2.1 of 125

The resets are synchronized inside the block, both at assertion and at release. A reset of one domain
alone is legal at any time, and *Athyrium-LDPC engine interface*, section Resets, gives what the partners
see. The partners are not assumed to be reset with the engine. The SDC bounds each reset pin's wire inside
the block to one dclk period and gives the pins no external budget in func.

Port budgets
============

The budgets are external delays against the clock's mean arrival (see Clocks and resets), with
BUFx4_ASAP7_75t_L as the driver of every input and 5 fF as the load on every output. Every input is
registered before any logic of depth, and every output comes from a register, at most followed by an AND
with the registered reset. The exceptions are ahb_hreadyout and ahb_hresp, a few gates on registers only,
which still change only at fclk edges, and scan_out, each bit its chain's last flop ANDed with scan_en. The
time left inside is the period less the budget and the setup uncertainty, before the port register's setup
or clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 15 15

   * - interface
     - clock
     - input (ps)
     - output (ps)
     - left inside for inputs (ps)
     - left inside for outputs (ps)
   * - LLR input and decoded data
     - dclk
     - 250
     - 250
     - 444
     - 444
   * - replay, command and status
     - dclk
     - 360
     - 360
     - 334
     - 334
   * - AHB-Lite
     - fclk
     - 1000
     - 1100
     - 1440
     - 1340
   * - all data ports and resets in shift
     - dclk, fclk
     - 1500
     - 1500
     - 3480 (dclk), 3440 (fclk)
     - 3480 (dclk), 3440 (fclk)

Every minimum input and output delay is 0. Release 2.0 met these budgets in run signoff-15 at 625 ps. Its worst
setup path at SS (+19.6 ps) runs from cmd_valid into the sequencer, so the command, status and replay inputs
have the least margin of any path in the block. Release 1.3 met them in signoff-13 with +46.3 ps.

Hold at the top
===============

The worst hold slack of release 2.0 is +5.9 ps at FF in run signoff-15, on a scan step between two FIFO
registers (even_q[29] to odd_q[4]), and every input port path keeps at least +6.7 ps at FF (cmd_tag[7]), which the Liberty views carry as the pins' hold constraints. Release
1.3's worst is +3.2 ps at FF (signoff-13). The Liberty views carry the port paths only, so the block's inner
paths are timed at the top by a flat run with the netlist and the SPEF. No such run has been made, so these
figures hold for the block alone with the BUFx4_ASAP7_75t_L on its clock pins. A flat run can read hold a few ps
worse than the block alone, because the top's clock driver, its wire to the block's pins and the common-path
credit differ from the block's own constraints, so the top's flat run at FF must confirm the margin.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 54

   * - mode
     - scan_en
     - test_mode
     - scan_in
     - clocks
   * - func
     - 0
     - 0
     - 0
     - dclk and fclk as above
   * - shift
     - 1
     - 1
     - chain data
     - dclk and fclk both from one 200 MHz tester clock

In func the SDC holds scan_en, test_mode and every scan_in bit at 0, so the top must tie or drive them low
in functional use. scan_out is then low. Neither SDC times a change of scan_en or test_mode, so the top
should switch them only while both clocks are stopped.

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0], of 1,214 and 1,215 flops, with 6 DLLx1
lockup latches where a chain passes from one clock tree to the other, in release 2.0 (chain-5) as in release 1.3. In shift, scan_en opens
every clock gate, and test_mode lets the reset pins drive the resets directly, so drst_n and frst_n are
timed against the tester clock in shift like any other input. The shift SDC times dclk and fclk as one
clock, with no skew between their pins, so any skew between them at the top comes out of the shift
margins. In runs signoff-15 and signoff-13 shift mode passed at SS, TT and FF.

Metal-only changes
==================

The base layers hold 79 groups of spare cells (see *Athyrium-LDPC engine specification*, section Floorplan),
so a later change can be made in the metal and via layers alone, without a new set of base masks. A group
holds inverters, NAND2, NOR2, AOI21, OAI21, AO22 and XOR2 gates, a buffer and two DFFHQNx1 flops. The gate
inputs and flop D pins are tied to the group's TIEHI and TIELO cells, the outputs are open, and the flop clock
pins are on dclk leaf nets. Every spare and tie cell is fixed and untouchable.

Release 1.3 was made this way. The metal stage (``flow/metal.tcl``, ``make metal``) reads the ECO stage's
routed database of release 1.2 and:

#. Moves every pin whose shapes differ from the pin plan to the plan's layer, shape and place. A supply pin or
   a pin with more than one shape that differs stops the stage.
#. Pads the listed flops' D paths from spare cells. For each flop it queries the database for the nearest
   group within the spares' reach of 25 um that has a free spare buffer, then two inverters, an AO22, two
   NAND2 or two NOR2 gates, in that order. Every input of the spare leaves its tie net for the signal, its
   output drives a new net, and the flop's D pin moves onto that net. The spare keeps its place and stays fixed.
#. Removes the wires of every net whose pins changed (the nets of moved pins, the signal nets of the pads and
   the tie nets that lost pins) inside an incremental global route, and the detailed router connects them among
   the wires that stay. In release 1.3 that was 69 nets, and the router touched 135 in all, with no violation,
   in about four minutes on eight threads.
#. Stops if any cell other than a spare was added, removed, moved or changed, then extracts the wires, times
   both modes at both corners, and writes the database, DEF, GDS with fill, netlist and the SDC of both modes.

Sign-off judged release 1.3 by a ``[frozen]`` table in ``signoff/ldpc_engine.toml``. Its start was the ECO
stage's DEF, and it kept the ports, netlist, clock tree, logic, placement, base layers, pin order and outline,
except for the spare cells used and the flops behind them, each listed by name. ``make check-pins`` holds every
pin to the plan. Run metal-1 shows why a pin move needs timing care: the longer clock root cost 0.8 ps of hold
on the north inputs, which the pads repaired (runs/metal-1.rst).

Release 2.0 is a new layout, and its metal stage moves no pin and lists no pad. Release 2.0 holds its own spare
groups, placed for its layout (``make report-spares``). A trial of the procedure on release 2.0's first layout
(run metal-4 on speed-7, a scratch copy of the stage and of the configuration, not kept) padded two flops,
beat_data[2] and the sequencer's tag_q[0], from spare buffers 12.0 and 4.5 um away, routed 4 nets again with no
violation and no cell added or moved, and passed sign-off's frozen check, 9 of 9 with the 4 listed changes.

Release 2.2 is release 2.1's layout (chain-5) with a change of function made the same way. The design's RTL
differs from release 2.1's in the two crossings' request toggles, and ``eco/crossing.patch`` holds that
difference. ``make`` synthesizes the base layout from the RTL with the patch taken out again, so the stages up
to the ECO stage rebuild release 2.1's layout byte for byte, and the metal stage then:

#. Builds, for each changed flop, the new D logic from the free spares of the nearest group that holds all of
   it (``logic_changes`` in ``flow/metal.tcl``). Each gate input joins the net of a named register or cell pin,
   the output of an earlier gate, or the group's tie level. The flop's D pin moves onto the last gate's output.
#. Routes again only the nets that gained or lost a pin, as for a pad, and stops on anything but spare cells.

Each request toggle takes six spares (an inverter, XOR2, two NOR2, AOI21 and AO22) that compute
!request_clear & (request ^ sent) from the QN pins of the toggle and of four flops of its crossing reset, and
from the enable of the held data's clock gate (run crossing-1). Sign-off's ``files.synth`` names a synthesis of
the design's own RTL (``make resynth``), so that the equivalence and gate-level checks compare the layout with
the RTL as it now stands, and its ``[frozen]`` table, whose start is the ECO stage's DEF, lets only the twelve
spares and the two flops differ. A spare flop for an fclk register would need its clock pin moved to the leaf
net of a nearby fclk flop, and a change that the groups within reach cannot hold needs a base-layer change
instead. The stage does not handle a detailed route that stops on pin access of an untouched net; that was not
met in releases 1.3 and 2.2.

Partners
========

The block assumes the following of the chip around it:

* The buffer manager abuts the north edge with its pins in the order above, and closes its side of the
  north paths within the same budgets.
* It offers a codeword's LLR beats only after the previous codeword's status has been transferred, and
  withdraws by then any beat it offered ahead of a replay request that did not come. It sends exactly 100
  beats of the command's tag per load in any column order, and resends them all for each replay request.
  It may offer stale beats of other tags.
* After a dclk reset of the engine, the scheduler does not reuse the tag of the abandoned codeword while
  the buffer manager may still offer beats of it.
* The scheduler issues one command at a time and takes every status. It treats a codeword without a
  status after a dclk reset as abandoned.
* The AHB-Lite master uses word accesses, waits on ahb_hreadyout, and accepts the ERROR response. If it is
  reset with the engine, it shows IDLE at the first fclk edge after frst_n falls, as one reset by frst_n
  itself does. Firmware reads SYNC_STATUS.config_pending as 0 before it relies on a new trial limit, and
  treats the counters and lists as snapshots up to 2 us old.
* The AHB-Lite interconnect drives ahb_hready high whenever no data phase is under way, during the first
  reset too. The flops of the engine's address phase have no reset and no defined state at power-up. A
  single-slave system that loops ahb_hreadyout straight back into ahb_hready can therefore see one
  phantom transfer after the first reset, a read or a write of an undefined register with whatever
  ahb_hwdata holds.
* The top provides the clocks and resets above, holds scan_en, test_mode and scan_in at 0 in func, and
  keeps its own IR drop within the share above.

Estimates
=========

The SRAM macros have typical-only views, which stand in at SS and FF with a 10% derate. Figures that rest
on them are estimates:

* the power and static IR drop (signoff-15 and signoff-13), which use the macros' typical Liberty power plus the specification's
  2.5 and 3.5 mW a macro;
* any timing figure on a path into or out of a macro, and any arc of the Liberty views that passes a
  macro's model.

No port path passes a macro, since every port is registered at the block's edge. Neither the worst setup path
nor the worst hold path of signoff-15 quoted above passes a macro. The next hold path, +6.2 ps at FF into a FIFO
macro's write data, is an estimate.
