M6 straps at half the pitch
===========================

Run pdn-2 left the static drop at 3.39% on VDD and 3.09% on VSS, at the register files of the APP row. Each of
them draws about 10.4 mW in the workload run (7.7 to 8.0 mW from its Liberty view and 2.5 mW added by the
specification), about 15 mA. Their supply pins run east-west on M4 and join the grid only through the macro
grid's M5 straps, which meet the core's M6 straps every 10.8 um. Over a register file (8.36 by 33.6 um) that
makes about 12 crossings a net, each a via of V5 cuts at 11.8 ohm a cut in sign-off's resistances. Those vias
were taken for the bottleneck, and grids that add to them were tried.

The candidate grids were tried on the routed layout of commit 64fa841, whose DEF is the one run pdn-2 analysed.
A script outside the repository removed the supply wiring, built the candidate grid with the commands of
``flow/pdn.tcl``, checked it with ``check_power_grid`` and wrote a DEF, which
``signoff run signoff/ldpc_engine.toml --only power,ir`` then judged (260 mW on the workload in each).

=============================================== ============ ============ ====================================
Grid                                            VDD drop     VSS drop     worst place
=============================================== ============ ============ ====================================
pdn-2 (M5 every 5.4 um, M6 every 10.8 um)       3.39%        3.09%        APP macro 2, flip macro 1
macro grid's M5 straps 0.216 um wide, not 0.12  3.06%        2.77%        APP macro 2, flip macro 1
core M6 every 5.4 um                            1.63%        1.68%        APP macro 2, flip macro 1
both                                            1.54%        1.65%        macro clock buffers
macro grid with its own M6 every 2.7 um         no result    no result    VDD cut off at APP macros 1 and 2
=============================================== ============ ============ ====================================

The macro grid's own M6 straps replace the core's M6 over each macro, and two APP macros have no VDD strap of
M7 over them, so that grid left them unconnected. Halving the core's M6 pitch halves the drop on its own, and
the wider macro straps add little, so ``flow/pdn.tcl`` takes only the M6 change (commit 249789c). The M6
straps now take about 14% of the M6 tracks instead of 7%.

The flow was then run in full with that grid (run route-10 in runs.csv): detailed routing ended with no
violation, the flow's extracted slack is +11.0 ps setup and +6.2 ps hold, and the ECO stage found nothing to
repair. Sign-off on that layout is in run signoff-7. The drop figures rest on the macros' typical-only
Liberty power and are estimates.
