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

## Releases

A release is named by its commit and by the run that signed it off from a fresh clone. The repository carries
no tags.

| Release | Commit | Layout | Sign-off run | Result |
|---|---|---|---|---|
| 1.0 | 0bfe579 | route-12 (flow commit ff5f671) | release-1 ([runs/release-1.rst](runs/release-1.rst)) | SIGNOFF PASS under the release bars, project checks and views, 56 minutes; CI 19 min 11 s |
| 1.1 | 1f9c2bd | spares-2 (flow commit 4b3a8fb), route-12 with 76 spare groups | release-2 ([runs/release-2.rst](runs/release-2.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 41 min 30 s |
| 1.2 | 0b8908a | recover-10 (flow commit 3debd5d), macro clock gates, hold and congestion recovery | release-3 ([runs/release-3.rst](runs/release-3.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 56 min 44 s |

For each release, `make signoff` in a fresh clone with an empty `build/` rebuilt every stage to the ECO
stage's GDS, passed the whole sign-off under the release bars (its figures within the record tolerance of
`runs/signoff.csv`), passed the project checks and built the views. Release 1.1 adds spare cells for
metal-only changes and three bench runs to release 1.0, with the RTL unchanged. Its layout is spares-2's,
byte for byte, and its sign-off figures are those of signoff-10, which recorded them. Release 1.2 recovers
power and area on release 1.1's outline with the bench locked: a clock gate on every macro clock pin, hold
repair without padding and a floorplan that clears the congestion. Its layout is recover-10's, byte for byte,
and its sign-off figures are those of signoff-12. Release 1.1's commit is unchanged, and it was not rebuilt in
this release. Its bench differs from the one that the lock now holds, so a sign-off of it beside the present
lock was not expected to pass, and none was run. CI passed on release
1.0's commit in a clean clone with an empty HOME, with the function checks and the layout side by side, on
main at commit 3b4a8f5 in 17 min 38 s, and on release 1.2's commit 0b8908a in 26 min 51 s (`.ci/run` with an
empty HOME in a clean clone; the function checks, mutants included, beside the layout, then the project
checks with the power report).

The hand-off views are built by `make views` into `build/views`: the GDS of the ECO stage with fill, the
abstract LEF with the M9 supply pins, the sign-off netlist, SPEF, the SDC of the func and shift modes, and
Liberty for SS and FF, each corner written in a session of its own. [doc/integration.rst](doc/integration.rst)
says which stage wrote each view and what a top must do with it. What is open or known is listed under
Status below.

## Targets and results

The layout of release 1.2 is that of run recover-10, which the flow builds from commit 3debd5d: the RTL with a
clock gate on every macro clock pin (commit 29c0ac9), hold repair that pads only endpoints below the margin and
takes out hold cells that the routed wires do not need, and the floorplan of
[runs/congestion-2.rst](runs/congestion-2.rst). The whole sign-off run signoff-12 ended in SIGNOFF PASS on it
([runs/signoff-12.rst](runs/signoff-12.rst)) and wrote `runs/signoff.csv`. The bench is the one locked at commit
91e1094. The recovery against release 1.1 (spares-2, signoff-10) is in
[runs/power-2.rst](runs/power-2.rst), [runs/hold-2.rst](runs/hold-2.rst) and
[runs/congestion-2.rst](runs/congestion-2.rst). Paths into the SRAM macros rest on their typical-only timing
views, and the power and IR drop on their typical Liberty power plus the specification's figure for each
macro, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| dclk | 1.4 GHz (714 ps), 20 ps setup uncertainty, SS 0.63 V 100 C, 5% OCV; release 1.2 at least +25 ps at SS | setup +46.3 ps at SS, between two ranking registers; func and shift pass at SS, TT and FF | signoff-12 |
| fclk | 400 MHz (2.5 ns), 60 ps setup uncertainty | passes at all corners | signoff-12 |
| Hold | 8 ps uncertainty, also at FF; release 1.2 at least +5 ps at FF | +3.0 ps worst, at FF, on the input llr_data[226]; below the 5 ps aim, cause in signoff-12 | signoff-12 |
| Power | release 1.2 at most 245 mW at TT on the workload run | 238.4 mW (257.3 mW in release 1.1) | signoff-12 (estimate) |
| Hold cells | release 1.2 at most 4,500, under 5% of each class on endpoints that keep hold without them | 3,508; at most 1.3% of a class keep +5 ps without their cells | `make report-hold` on recover-10 |
| Congestion | release 1.2 at most 500 tracks over the adjusted capacity, no router violation | 486 in a global route of the finished layout from scratch (1,316 for spares-2), 381 before detailed routing; 0 router violations | `make report-congestion`, recover-10 |
| Wire length and cell area | release 1.2 below spares-2's 871,712 um and 13,127.1 um2 | 882,443 um (1.2% above, open) and 13,007.6 um2 | signoff-12 |
| Scan shift | 200 MHz, 16 chains within 5% | 16 chains of 1,214 to 1,215 flops, 6 lockup latches; shift mode passes timing | recover-10 layout check, signoff-12 |
| Port budgets | north 250 ps, command, status and replay 360 ps, AHB-Lite 1.0 ns in and 1.1 ns out | set against the mean clock arrival; dclk port skew at most 8.6 ps in func, of the 35.7 ps window | signoff-12 |
| Outline | 2:1, long edge north, 62% starting utilization, die area at most 45,900 um2 | 302.94 x 151.47 um die (45,886 um2), 61.93% | signoff-12 goals, recover-10 layout check |
| Pins | north in the buffer manager's order, west AHB-Lite and command/status, south clocks, reset, scan; release 1.2 the pins of release 1.1 | 670 north in order, 126 west, 38 south; the 38 south pins 49.68 um east of release 1.1's (open) | recover-10 layout check, release-3 |
| Layers | signals M1-M7, power M8-M9 | no signal above M7, supply pins on M9 | signoff-12 routing |
| SLVT | at most 32% of cells | 6.2% (4,988 of 80,389) | recover-10 layout check |
| Static IR drop | 3% per rail (2.5 mW a 1R1W macro, 3.5 mW a single-port macro) | VDD 1.45%, VSS 1.60% at 238.4 mW | signoff-12 (estimate) |
| Cells | about 82,000 (limit 164,000) | 68,139 after synthesis (19,430 flops), 80,389 after routing, 3,508 of them hold cells and 1,264 spare and tie cells | recover-10 |
| Spare cells | a group within a few ps of wire of any flop (specification, section Floorplan) | 79 groups, 1,106 spare cells of 141.7 um2; farthest flop 22.1 um from its group (limit 25 um) | `make report-spares` on recover-10 |
| Iteration | at most 330 cycles | 304 cycles | signoff-12 bench |
| Register file | flops and muxes, area and setup slack per port | 1,646.7 um2 with its input logic; R0 +145.7, R1 +121.6, R2 +86.0, W0 +305.6, W1 +308.5 ps at SS, extracted | `make report-rf` on recover-10 |
| Mutants | sign-off's bar, 26 of 30 and 14 of 20 in control logic | default draw 29 and 18 (signoff-12, release-3); fresh seed 20261229 28 and 17 on the locked bench (mutants-7); earlier draws in runs/mutants-1.rst | signoff-12, mutants-7 |
| Bench time | the twelve runs within 40 s together | 47 s by the bench check's note in signoff-12, beside the other checks; 34.9 s one after another at light load (signoff-11) | signoff-12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, 6 not applicable | signoff-12 |

## Status

Closed: the specification, the bit-exact reference model and its tests, the RTL (frozen at commit 51afdd0 but
for the macro clock gates of commit 29c0ac9, whose reason is the power report's figure; later RTL changes need a
reason from a report, a review or a failing test), the testbench (twelve runs, iteration 304 cycles, locked at
commit 91e1094), coverage, mutants in the default draw (29 of 30 and 18 of 20), equivalence of the final netlist
with the RTL, the floorplan and pin order, the outline goal, scan insertion and chain checks, the clock tree,
spare cells for metal-only changes ([runs/spares-1.rst](runs/spares-1.rst)), routing with no violation, timing in
both modes at all three corners, the power grid (IR drop), DRC and LVS, gate-level simulation, the ECO stage on
the routed database, the hand-off views (`make views`), and for release 1.2 the power report by group
(`make report-power`, [runs/power-1.rst](runs/power-1.rst)), the recovery plan and its steps
([runs/power-2.rst](runs/power-2.rst)), the hold cells by class before and after
([runs/hold-2.rst](runs/hold-2.rst)), the congestion ([runs/congestion-2.rst](runs/congestion-2.rst)) and the
flow's slack against sign-off's ([runs/slack-1.rst](runs/slack-1.rst)). [signoff/pending](signoff/pending) is
empty.

Open:

- The 38 south pins (clocks, resets, test controls and scan) moved 49.68 um east with the middle state macro,
  since the floorplan places them by that macro, where release 1.2 was to keep release 1.1's pins. The north
  and west pins and the supply pins are unchanged. Placing the south pins by the die's centre needs another
  layout and release run ([runs/release-3.rst](runs/release-3.rst), review row P10).
- Hold at FF is +3.0 ps on the input llr_data[226], below the +5 ps that release 1.2 aimed to keep. The flow
  repairs hold to 5 ps on its own timing and reads that path 2.1 ps better than sign-off, and release 1.1's
  padding of endpoints that met the margin, which hid such differences, is gone. A larger margin on the port
  paths was not tried (runs/signoff-12.rst).
- Wire length is 882,443 um, 1.2% above spares-2's 871,712 um. On spares-2's floorplan the gated netlist routed
  849,769 um but left 917 tracks over before detailed routing (recover-4), and the floorplan that brings the
  congestion under 500 costs this wire with it (runs/congestion-2.rst).
- The route stage's last incremental global route reads 2,349 tracks over after the hold cells that the routed
  wires do not need are taken out, where the router's memory still holds obsolete routes. A global route of the
  finished layout from scratch reads 486, and 381 before detailed routing.
- The fresh mutant draws pass, some only narrowly (seed 20261225: 26 of 30 on the bench of commit 2680da1, run
  mutants-6; seed 20261229: 28 of 30 and 17 of 20 on the locked bench and release 1.2's RTL, mutants-7). The
  survivors of mutants-7 (5, 7, 93, 98, 102) were not analysed, since the bench is locked (review rows M7.N),
  and three of mutants-6's are faults of one lane in classes that the bench samples in a few lanes only.

Known limits, not failures:

- DRC runs the deck on a sample of the die's windows, 100 of 496 in signoff-10 and signoff-12, drawn by the
  run's seed.
  A draw of 100 other windows with seed 20261223 on release 1.1's layout found no violation either
  ([runs/release-2.rst](runs/release-2.rst)); release 1.0's layout passed a draw with seed 20261221.
- The hold cells of release 1.2 (3,508) answer the macros' 50 ps hold time, the interface's zero minimum input
  delay, the clock tree's skew between leaves on functional paths and the chain steps that still change leaf
  buffer. At 0 ps rather than the +5 ps target, 604 of the 679 flop D cells and 135 of the 254 scan input cells
  sit on endpoints that would meet hold without them, with less than the 5 ps margin (runs/hold-2.rst). A
  tighter clock tree was not tried.
- The flow reads setup 7 to 14 ps lower than sign-off on most endpoints, from its extraction's 8% more wire
  capacitance and from tied gate inputs that its timer switches together; the flow keeps its figure
  (runs/slack-1.rst).
- One clock pin is above 60 ps of slew at SS in the flow's count (36.6 ps worst at TT in sign-off, whose limit
  of 60 ps is at TT).
- Review findings 4 and 5 are measured (wires across the middle of the die, density by thirds) but no run
  fails on them; finding 1 is covered by an RTL assertion only. See
  [doc/design_review.rst](doc/design_review.rst).
- Mutant survivors: 24 (`crossing_reset.sv`, 23 in signoff-12's draw) changes only latencies that the interface leaves open, 96
  (`load_unit.sv`) is proved equivalent by `make prove-mutants`, 105 (`ldpc_lane.sv`) and 27
  (`sram_sp_64x256.sv`, equivalent under the macro model) are equivalent by argument only. Of the fresh draw with seed 20261222, mutants
  11 and 92 are proved equivalent and 99 proved to change only a payload the interface leaves open
  (`make prove-mutants`), 100 is equivalent by argument, 14 needs 32,768 rescues and 102 only returns
  cmd_ready sooner. Of seed 20261224, mutant 2 is proved equivalent, 5, 10, 100 and 103 are equivalent by
  argument and 25 only moves cmd_ready's rise; of seed 20261225, mutant 3 is proved to change only a
  payload, 22 and 96 are equivalent by argument, and 5, 31 and 99 are not covered
  ([runs/mutants-1.rst](runs/mutants-1.rst), review rows M4 and M5).
  Faults of the same kind in lanes and pin positions that no vector reaches can pass (*Testbench*, Limits).
- The metal-only change procedure ([doc/integration.rst](doc/integration.rst)) has not been tried on a real
  change.
- Paths into and out of the SRAM macros, the power and the IR drop rest on the macros' typical-only views, so
  they are estimates.

## Building and testing

The tools are the `signoff` command, the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Python 3 with pytest, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then sign-off's lock, design, bench, coverage and mutant checks beside the flow to a routed, filled and repaired layout, the flow's slack, equivalence, early sign-off and the floorplan and project checks |
| `make eco` | synthesis through routing, fill, the ECO stage and GDS (about 7 minutes on 8 threads) |
| `make signoff` | rebuilds every stage, runs the whole sign-off under the release bars and the project checks, and builds the views |
| `make views` | the hand-off views into `build/views` from the ECO stage's database |
| `make checks` | scan shift through every chain, four-state reset check, register-file, clock-tree, hold-cell, spare-cell and power reports, FIFO unit bench, proofs of six mutants that change no output or only a payload the interface leaves open |
| `make report-congestion`, `make compare-slack` | a global route of the finished layout from scratch; the flow's slack of the worst endpoints beside a sign-off run's |

`.ci/run` installs what it needs and calls `make ci`.
