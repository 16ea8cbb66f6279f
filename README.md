# Athyrium-LDPC engine

`ldpc_engine` is a soft-decision LDPC decoder for a QLC SSD controller, hardened as one flat ASAP7 macro.
It decodes the quasi-cyclic code of 12 x 100 circulants of size 96 (1,056 bytes of data) by layered offset
min-sum with 96 update lanes, and when a decode fails it ranks the oscillating bits in unsatisfied checks
and retries with up to three of them pinned, each trial from a replay of the channel LLRs. The block runs
its datapath on dclk at 1.4 GHz and its AHB-Lite registers on fclk at 400 MHz, and holds 20 SRAM macros.

![Placed layout](runs/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the notes for
chip integration. The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/README.rst) keeps the table and records of the layout runs.

## Targets and results

The layout figures are sign-off's, from the runs named in the last column, which are recorded in
[runs/](runs/README.rst): signoff-4 was built from commit 86432fd, signoff-6 from a990337 and pdn-2 from
1813db8 with the grid of ``flow/pdn.tcl`` now committed. The bench figures come from commit c78313b. Paths into the SRAM macros rest on their
typical-only timing views, and the power and IR drop on the specification's figure for each macro, so
those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| dclk | 1.4 GHz (714 ps), 20 ps setup uncertainty, SS 0.63 V 100 C, 5% OCV | setup +16.6 ps at SS; func and shift pass at SS, TT and FF | signoff-4 (route-7, 86432fd) |
| fclk | 400 MHz (2.5 ns), 60 ps setup uncertainty | passes at all corners | signoff-4 |
| Hold | 8 ps uncertainty, also at FF | +8.0 ps worst, at FF | signoff-4 |
| Scan shift | 200 MHz, 16 chains within 5% | 16 chains of 1,214 to 1,215 flops, 6 lockup latches; shift mode passes timing | route-7, signoff-4 |
| Port budgets | north 250 ps, command, status and replay 360 ps, AHB-Lite 1.0 ns in and 1.1 ns out | set against the mean clock arrival; port skew 23.5 ps of the 35.7 ps window | signoff-3, signoff-4 |
| Outline | 2:1, long edge north, 62% starting utilization | 302.94 x 151.47 um die, 61.92% | route-7 floorplan check |
| Pins | north in the buffer manager's order, west AHB-Lite and command/status, south clocks, reset, scan | 670 north in order, 126 west, 38 south | floorplan check |
| Layers | signals M1-M7, power M8-M9 | no signal above M7, supply pins on M9 | floorplan check, signoff-6 routing |
| SLVT | at most 32% of cells | 6.9% | floorplan check of the a990337 layout |
| Static IR drop | 3% per rail (2.5 mW a 1R1W macro, 3.5 mW a single-port macro) | VDD 3.39%, VSS 3.09% at 260 mW (17.4% and 14.4% before the denser grid) | pdn-2 (open) |
| Cells | about 82,000 (limit 164,000) | 68,501 after synthesis (19,430 flops), 95,489 after routing | route-7 |
| Iteration | at most 330 cycles | 304 cycles | bench workload run |
| Register file | flops and muxes, area and setup slack per port | 1,985.5 um2 with its input logic; R0 +234.1, R1 +194.6, R2 +187.9, W0 +492.4, W1 +470.9 ps at SS, extracted | `make report-rf` in CI's run of 1f9cd9e |
| Sign-off | SIGNOFF PASS | not signed off: IR drop open; DRC and LVS pass on route-9 (signoff-5), not yet on the denser grid of pdn-2 | signoff-5, signoff-6 |

## Status

The design is **not signed off**. What stands:

- Closed: the specification, the bit-exact reference model and its tests, the RTL (frozen at commit 51afdd0;
  later RTL changes need a reason from a report, a review or a failing test), the testbench (nine runs,
  iteration 304 cycles), coverage, mutants (29 of 30 and 18 of 20 caught), equivalence of the final netlist
  with the RTL, the floorplan and pin order, scan insertion and chain checks, the clock tree, routing with no
  violation, timing in both modes at all three corners, gate-level simulation, LVS by trace, and the hand-off
  views (`make views`: GDS, abstract LEF, Liberty for SS and FF, netlist, SPEF, SDC).
- Open, in [signoff/pending](signoff/pending): static IR drop (3.39% and 3.09% against 3% after the grid was made
  denser, run pdn-2, whose grid has not yet been through DRC), and the recorded run. The whole run of signoff-6 was stopped during its
  DRC step; DRC and LVS then passed on their own on route-9 (signoff-5), but not yet on the denser grid, and
  the mutant, clock, constraint and exception checks have no verdict from one whole run yet (the clock checks passed on their own in signoff-4, and CI's early run holds the constraints to the
  specification).
- The V2C FIFO unit bench (`make check-fifo`) fails on the committed FIFO, whose read side changed after the
  bench was written; it is listed in signoff/pending, and the top-level bench passes through that FIFO.
- Not built yet: a scripted ECO stage on the routed database.
- CI takes about an hour, not the 30 minutes aimed at: the full-size flow alone takes about 10 minutes and
  the mutant check about 15.

## Building and testing

The tools are the `signoff` command, the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Python 3 with pytest, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow to a routed and filled layout, the flow's slack, equivalence, early sign-off and the floorplan and project checks |
| `make final` | synthesis through routing, fill and GDS (about 10 minutes on 8 threads) |
| `make signoff` | rebuilds every stage and runs the whole sign-off and the project checks |
| `make checks` | scan shift through every chain, four-state reset check, register-file report, FIFO unit bench |

`.ci/run` installs what it needs and calls `make ci`.
