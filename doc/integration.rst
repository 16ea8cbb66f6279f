========================================
Athyrium-LDPC engine integration notes
========================================

The engine is delivered as a hard macro, ``ldpc_engine``, a 2:1 rectangle near 300 x 150 um in ASAP7
with its long edge north. The controller places four of them, each abutting a buffer manager on its
north edge. The block holds its own 20 SRAM macros, clock trees and scan chains, routes its signals on
M1 to M7 and brings its supply out on M9. The die size is planned, and the first floorplan in runs/
confirms it.

The ports and their behaviour are specified in *Athyrium-LDPC engine interface*. These notes cover what
the chip team needs to place, connect, time and test the block.

Hand-off views
==============

The Makefile builds every view from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - corner or mode
     - content
   * - GDS
     -
     - layout of the block with the standard cells merged in. The kit has only abstract and typical
       timing views of the fakeram macros, so they stay empty cells of the same name
   * - LEF
     -
     - abstract with the outline, the signal pins on their edges, the VDD and VSS pins on M9, and
       obstructions over the block on M1 to M7
   * - Liberty
     - SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - timing model of the ports against the dclk and fclk pins, extracted from the routed block with its
       clock insertion delay
   * - sign-off netlist
     -
     - Verilog of the routed block, with scan, the clock trees and the 20 macros by name
   * - SPEF
     -
     - parasitics of the routed block (the kit has one set of extraction rules)
   * - SDC
     - func and shift
     - the block's constraints per mode, with the reason for each exception beside it

Every timing figure that involves a macro rests on the macros' typical-only models and is an estimate.
This holds for the Liberty views too.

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
     - active low, with no timing relation to either clock. Low for at least 7.5 ns with both clocks
       running.
   * - frst_n
     - as drst_n. The two resets may be asserted together or apart.
   * - scan_en, test_mode
     - both 0 in func and both 1 in shift.

The block's clock pins sit at the south centre, where the roots of its dclk and fclk trees start. The top
drives each pin from one buffer. No divided or generated clock enters the block.

The north port budgets count from the mean dclk arrival at the block's port registers. The top must
therefore balance the dclk arrival at the buffer manager's flops against the arrival at the block's dclk
pin plus the block's mean insertion delay, which the Liberty views carry and runs/ records.

The resets are synchronized inside the block, both at assertion and at release. A reset of one domain
alone is legal at any time, and *Athyrium-LDPC engine interface*, section Resets, gives what the partners
see. The partners are not assumed to be reset with the engine.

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
     - command and status at the north end, AHB-Lite below them
   * - south
     - 38
     - clocks and resets at the centre, scan_en, test_mode, scan_in and scan_out beside them
   * - east
     - 0
     -

Every bus runs with its bit 0 first, eastward on the north edge. The north pins are spread evenly along
the edge, about 0.44 um apart, on a vertical layer. The pin script places them in this order from the
port list, and a floorplan check in CI holds the sides and the order. The layers and positions are
recorded with the first floorplan in runs/.

Power
=====

The block's grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, and M7 straps under an M8 and M9 mesh
every 10.8 um. The VDD and VSS pins are the M9 straps of that mesh, and the top connects its own grid to them
along their length.

The limit on static IR drop is 3% of the supply per rail, and it covers the sum of the top's drop down to
the block's M9 pins and the block's own drop below them. The block's drop is analysed from ideal sources
at its M9 pins, with 2.5 mW per 1R1W macro and 3.5 mW per single-port macro (58 mW for the 20 macros) and
the cells' power from the workload run's activity. runs/ records the figure per rail, and the top's grid
must hold its own drop at the block's pins within 3% less that figure. The block's own drop is 1.64% on VDD
and 1.68% on VSS (run signoff-8), which leaves the top 1.32%. The figure rests on the macros' typical-only
power and is an estimate.

Scan
====

The block has 16 scan chains, balanced within 5%, on scan_in[15:0] and scan_out[15:0]. Shift runs at
200 MHz with scan_en = 1 and test_mode = 1, with dclk and fclk both driven from the tester clock. In shift,
scan_en opens every clock gate, and test_mode lets the reset pins drive the resets directly. A DLLx1
lockup latch sits wherever a chain passes from one clock tree to the other. The chains are stitched by
location after global placement, and runs/ records their lengths. All ports carry a 1.5 ns budget in
shift.

Port budgets
============

The budgets are external delays against the mean clock arrival at the block's port registers, with
BUFx4_ASAP7_75t_L as the driver and 5 fF as the load. Inside, the port registers sit under their pins and
within the sign-off port-skew window (about 30 ps of the mean arrival). Every input is registered before
any logic of depth, and every output comes from a register, at most followed by an AND with the registered
reset. The exceptions are ahb_hreadyout and ahb_hresp, a few gates on registers only, which still change
only at fclk edges, and scan_out, each bit its chain's last flop ANDed with scan_en. The time left inside
is the period less the budget and the setup uncertainty, before the port register's setup or
clock-to-output.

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
   * - all ports in shift
     - dclk, fclk
     - 1500
     - 1500
     - 3480 (dclk), 3440 (fclk)
     - 3480 (dclk), 3440 (fclk)

Partners
========

The block assumes the following of the chip around it:

* The buffer manager abuts the north edge with its pins in the order above, and closes its side of the
  north paths within the same budgets.
* It offers a codeword's LLR beats only after the previous codeword's status has been transferred, sends
  exactly 100 beats of the command's tag per load in any column order, and resends them all for each
  replay request. It may offer stale beats of other tags.
* After a dclk reset of the engine, the scheduler does not reuse the tag of the abandoned codeword while
  the buffer manager may still offer beats of it.
* The scheduler issues one command at a time and takes every status. It treats a codeword without a
  status after a dclk reset as abandoned.
* The AHB-Lite master uses word accesses, waits on ahb_hreadyout, and accepts the ERROR response. Firmware
  reads SYNC_STATUS.config_pending as 0 before it relies on a new trial limit, and treats the counters and
  lists as snapshots up to 2 us old.
* The AHB-Lite interconnect drives ahb_hready high whenever no data phase is under way, during the first
  reset too. The flops of the engine's address phase have no reset and no defined state at power-up. A
  single-slave system that loops ahb_hreadyout straight back into ahb_hready can therefore see one
  phantom transfer after the first reset, a read or a write of an undefined register with whatever
  ahb_hwdata holds.
* The top provides the clocks and resets above, holds scan_en and test_mode at 0 in func, and keeps its
  own IR drop within the share above.
