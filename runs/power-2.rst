Power and area recovery for release 1.2
========================================

The specification's recovery plan (section Power) was drawn from the power report of spares-2
(runs/power-1.rst) before any run for it. This record gives each step's measured gain. Every layout below was
built by the flow from its own synthesis on 8 threads, and the power figures are ``make report-power`` on the
ECO database, at TT on the workload run's activity, without the specification's fixed 58 mW for the macros. The
macro figures rest on the macros' typical-only Liberty and are estimates.

Steps and gains
---------------

=============================================== ========== ========== ========= ==================================
Group (mW)                                      spares-2   recover-4  recover-10 Step that moved it
=============================================== ========== ========== ========= ==================================
SRAM macros                                     126.009    106.785    105.726   clock gates; read band (switching)
clock tree buffers and gates                    11.568     11.868     12.080    32 gates and their buffers
flop clock pins                                 22.483     22.556     22.493
flop data                                       14.628     14.628     15.010
hold cells                                      1.874      0.872      1.409     padding off, removal
repair buffers                                  5.919      6.453      6.762
logic of the units, ports, spares and ties      18.033     18.092     18.117
total                                           200.514    181.254    181.597
cells                                           83,764     78,831     80,409
cell area without macros (um2, flow)            13,127.1   12,899.4   13,007.6
=============================================== ========== ========== ========= ==================================

Recover-4 has the macro clock gates and the hold recovery on spares-2's floorplan. Recover-10 adds the floorplan
of runs/congestion-2.rst and is the layout of release 1.2 (commit 3debd5d).

- **Macro clock gates (RTL, commit 29c0ac9).** The plan gave 21 mW less about 0.2 mW for the gates. The macros'
  clock-edge power fell from 120.56 to 101.46 mW (19.1 mW), and the clock pins now spend 0.015 mW on edges
  while their enable is low. The gap to the plan is an error of the report that the plan was drawn from: it
  counted a register file's whole clock power against its read enable, where each of the two clocks has half
  of it and its own enable. Corrected, the report gives 19.1 mW of idle edges on spares-2 (runs/power-1.rst,
  Correction), which is what the gates saved. The 32 gates, the 32 buffers on their clock pins and the 32
  buffers at the macro pins (in place of 20 macro clock buffers) add 0.3 to 0.5 mW and 8 to 17 um2 to the
  clock tree group.
- **Hold padding off and removal.** Planned at 1.1 mW and 280 um2. On spares-2's floorplan (recover-4) the hold
  cells fell from 7,268 to 2,100, 1.00 mW and 305 um2 less. On the floorplan of release 1.2 they are 3,508, 0.47
  mW and 186 um2 less, because the clock tree of that floorplan clocks the macros 17.8 ps after the flops that
  write them where recover-4 had 3.0 ps (runs/hold-2.rst).
- **APP read band and the middle state macro.** Planned at 0.3 mW of wire. The macros' output switching fell
  from 2.73 to 1.55 mW, since the read data now run a few um to registers under the row. The forward rotator's
  logic rose by 0.2 mW and the repair buffers by 0.3 mW against recover-4. Its main gain is the congestion (486
  tracks over against 1,316 in a global route of the finished layout, runs/congestion-2.rst).
- **Flow timing read as sign-off reads it.** No power was planned for it. The flow's worst setup endpoint went
  from +19.8 to +22.5 ps on spares-2 with the reference register read on extracted wires (runs/slack-1.rst),
  and recover-10 reads +38.9 ps in the flow. The repair buffers did not fall (6.76 against 5.92 mW), because the
  repair aims for 25 ps on every endpoint and the release 1.2 netlist has more of them near that bound.

The report's total fell from 200.5 to 181.6 mW, 18.9 mW. With the fixed 58 mW this predicts about 239 mW for
sign-off, against the plan's 235 mW and the target of 245 mW. Sign-off's own figure for release 1.2 is in
runs/signoff-12.rst.

Runs
----

================ ===================================================================================== ========
Run              What changed                                                                           Report
================ ===================================================================================== ========
recover-1        macro clock gates beside their macro pins, hold padding off, removal with 2 ps        not run
                 kept on top of the margin
recover-2        gates beside their tree drivers a level above the leaf, a buffer at each macro pin   not run
recover-3        gates two levels above the leaf, removal down to the margin, the ECO stage reads      181.243
                 the reference register on extracted wires
recover-4        the route stage reads it too                                                          181.254
recover-5, -6    the floorplan of congestion-2, the nets of wiring faults routed again                not run
recover-7        a buffer of its own on each gate's clock pin                                          182.078
recover-8        far-flop spare groups also at the seed                                                not run
recover-9        setup repair without cell moves (same resize database, so stopped)                   not run
recover-10       spare groups found on the legalized placement                                         181.597
================ ===================================================================================== ========

Recover-1 put each gate beside its macro pin, 50 to 75 um from the tree driver of its net, and the gates' clock
pins saw 84 ps of slew at SS. Recover-2 moved each gate beside its driver, with a buffer like the leaf buffer at
the macro pin, but from a level above the leaf the macros clocked 18.9 ps after the flops that write them.
From two levels above the leaf the upper tree's own slew, 80 ps at SS, reached the gates' clock pins, and
recover-7 gave each gate a BUFx4 of its own beside the driver: one clock pin above 60 ps at SS remains in
recover-10, against none in spares-2. Recover-8 and recover-10 mend the spare groups' reach (22.1 um in
recover-10, limit 25 um).

Not pursued
-----------

Threshold voltage and downsizing, as planned: standard-cell leakage is 0.15 mW at TT, and SLVT is 6.2% of the
cells in recover-10. Clock gates on flop banks, as planned: the lanes' enabled flops draw about 2 mW on their
clock pins, under 2% of the total. A tighter clock tree, which would take out the flop D cells that hold the
margin between leaves, was not tried.

Unchecked
---------

- Each configuration ran once, and the clock tree moves hold and slack by more than the differences between
  recover-7, -8 and -10.
- The report runs in four states, so 1,998 nets that stay unknown for most of the run count no transitions, as
  in power-1.
