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

For each release, `make signoff` in a fresh clone with an empty `build/` rebuilt every stage to the ECO
stage's GDS, passed the whole sign-off under the release bars (its figures within the record tolerance of
`runs/signoff.csv`), passed the project checks and built the views. Release 1.1 adds spare cells for
metal-only changes and three bench runs to release 1.0, with the RTL unchanged. Its layout is spares-2's,
byte for byte, and its sign-off figures are those of signoff-10, which recorded them. CI passed on release
1.0's commit in a clean clone with an empty HOME, with the function checks and the layout side by side, and
on main at commit 3b4a8f5, with main's bench, in 17 min 38 s on a newly set-up machine (the function checks,
mutants included, and the layout side by side; the project checks, `make checks`, passed there too).

The hand-off views are built by `make views` into `build/views`: the GDS of the ECO stage with fill, the
abstract LEF with the M9 supply pins, the sign-off netlist, SPEF, the SDC of the func and shift modes, and
Liberty for SS and FF, each corner written in a session of its own. [doc/integration.rst](doc/integration.rst)
says which stage wrote each view and what a top must do with it. What is open or known is listed under
Status below.

## Targets and results

The block is signed off at release 1.1: the whole sign-off run signoff-10 ended in SIGNOFF PASS on the layout
that the flow builds from commit 4b3a8fb (run spares-2, route-12's netlist and placement with 76 groups of
spare cells), and `runs/signoff.csv` holds its figures. The release run of release 1.1 is in the release
table above. The bench was extended after the release (commits ba4dd94 and 2680da1), and main's bench
passed a whole sign-off run on the release 1.1 layout, signoff-11 at commit add63fb
([runs/signoff-11.rst](runs/signoff-11.rst)), with every recorded figure equal to signoff-10's. Paths into the SRAM macros rest on their typical-only timing views, and the power and IR drop on
their typical Liberty power plus the specification's figure for each macro, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| dclk | 1.4 GHz (714 ps), 20 ps setup uncertainty, SS 0.63 V 100 C, 5% OCV | setup +34.4 ps at SS, sts_ready into the sequencer; func and shift pass at SS, TT and FF | signoff-10 |
| fclk | 400 MHz (2.5 ns), 60 ps setup uncertainty | passes at all corners | signoff-10 |
| Hold | 8 ps uncertainty, also at FF | +6.9 ps worst, at FF | signoff-10 |
| Scan shift | 200 MHz, 16 chains within 5% | 16 chains of 1,214 to 1,215 flops, 6 lockup latches; shift mode passes timing | spares-2 layout check, signoff-10 |
| Port budgets | north 250 ps, command, status and replay 360 ps, AHB-Lite 1.0 ns in and 1.1 ns out | set against the mean clock arrival; dclk port skew 16.4 ps of the 35.7 ps window | signoff-10 |
| Outline | 2:1, long edge north, 62% starting utilization, die area at most 45,900 um2 | 302.94 x 151.47 um die (45,886 um2), 61.92% | signoff-10 goals, spares-2 layout check |
| Pins | north in the buffer manager's order, west AHB-Lite and command/status, south clocks, reset, scan | 670 north in order, 126 west, 38 south | spares-2 layout check |
| Layers | signals M1-M7, power M8-M9 | no signal above M7, supply pins on M9 | signoff-10 routing |
| SLVT | at most 32% of cells | 6.5% (5,443 of 83,744) | spares-2 layout check |
| Static IR drop | 3% per rail (2.5 mW a 1R1W macro, 3.5 mW a single-port macro) | VDD 1.63%, VSS 1.68% at 257.3 mW | signoff-10 (estimate) |
| Cells | about 82,000 (limit 164,000) | 68,481 after synthesis (19,430 flops), 83,744 after routing, 7,268 of them hold cells and 1,216 spare and tie cells | spares-2 |
| Spare cells | a group within a few ps of wire of any flop (specification, section Floorplan) | 76 groups, 1,064 spare cells of 136.3 um2; farthest flop 22.5 um from its group (limit 25 um) | `make report-spares` on spares-2 |
| Iteration | at most 330 cycles | 304 cycles | signoff-10 bench |
| Register file | flops and muxes, area and setup slack per port | 1,735.6 um2 with its input logic; R0 +176.9, R1 +137.0, R2 +60.1, W0 +298.8, W1 +262.7 ps at SS, extracted | `make report-rf` on spares-2 |
| Mutants | sign-off's bar, 26 of 30 and 14 of 20 in control logic | default draw 29 and 18 (signoff-10, signoff-11); seed 20261221 29 and 20; fresh seed 20261222 23 and 16, then 28 and 16 on the extended bench; fresh seed 20261224 25 and 18, below the bar; fresh seed 20261225 26 and 18 on main's bench, at the bar | signoff-10, signoff-11, mutants-2 to mutants-6 |
| Bench time | the twelve runs within 40 s together | 34.9 s run one after another at light load; 44 s by the bench check's note in signoff-11, beside the other checks | signoff-11 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, 6 not applicable | signoff-10, signoff-11 |

## Status

Closed: the specification, the bit-exact reference model and its tests, the RTL (frozen at commit 51afdd0;
later RTL changes need a reason from a report, a review or a failing test), the testbench (twelve runs,
iteration 304 cycles; release 1.1 has those of commit ff09135, main those of 2680da1), coverage, mutants in the default draw (29 of 30 and 18 of 20), in the draw with seed
20261221 (29 of 30 and 20 of 20) and in the fresh draw with seed 20261225 (26 of 30 and 18 of 20;
[runs/mutants-1.rst](runs/mutants-1.rst)), equivalence of the final netlist
with the RTL, the floorplan and pin order, the outline goal, scan insertion and chain checks, the clock tree,
spare cells for metal-only changes ([runs/spares-1.rst](runs/spares-1.rst)), routing with no violation, timing
in both modes at all three corners, the power grid (IR drop), DRC and LVS, gate-level simulation, the ECO
stage on the routed database (run eco-1), the hold cells by class with a cause for each
([runs/hold-1.rst](runs/hold-1.rst)), the cause of the congestion at the middle of the die
([runs/congestion-1.rst](runs/congestion-1.rst)) and the hand-off views (`make views`: GDS, abstract LEF,
Liberty for SS and FF, netlist, SPEF, SDC of both modes). [signoff/pending](signoff/pending) is empty.

Open: the fresh mutant draws pass only narrowly. Seed 20261222 caught 23 of 30 on the bench of commit
ff09135 (run mutants-3), seed 20261224 25 of 30 on that of ba4dd94 (mutants-5), and seed 20261225, drawn
once the survivors of both were answered, 26 of 30 on that of 2680da1 (mutants-6), at the bar. Three of its
survivors are faults of one lane in classes that the bench samples in a few lanes only (an edge sign stored
for R_old, Q above +31, and a check whose edges in one lane are all saturated), so another draw can still
fall below the bar. The sign-off configuration draws the default seed, which passes, so signoff/pending
lists nothing.

Known limits, not failures:

- DRC runs the deck on a sample of the die's windows, 100 of 496 in signoff-10, drawn by the run's seed.
  A draw of 100 other windows with seed 20261223 on release 1.1's layout found no violation either
  ([runs/release-2.rst](runs/release-2.rst)); release 1.0's layout passed a draw with seed 20261221.
- The flow places 7,268 hold cells (spares-2). They answer the macros' 50 ps hold time, the interface's zero
  minimum input delay, the clock tree's skew between leaves on functional paths and the chain steps that still
  change leaf buffer. On route-12, more than half of the 2,899 flop D endpoints behind hold cells on functional
  paths would have met hold on the routed wires without them; removing that padding was not tried.
- Global routing leaves 1,876 tracks above its capacity less the 25% it keeps back, all within the tracks that
  exist, most of them where the two rotators and the APP read data converge (spares-2).
- The flow's own setup slack is +19.8 ps on extracted wires, below the 25 ps that its repair aims for, on the
  input sts_ready into the sequencer; sign-off reads +34.4 ps on the same layout (signoff-10).
- Review findings 4 and 5 are measured (wires across the middle of the die, density by thirds) but no run
  fails on them; finding 1 is covered by an RTL assertion only. See
  [doc/design_review.rst](doc/design_review.rst).
- Mutant survivors: 24 (`crossing_reset.sv`) changes only latencies that the interface leaves open, 96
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
| `make eco` | synthesis through routing, fill, the ECO stage and GDS (about 5 minutes on 8 threads) |
| `make signoff` | rebuilds every stage, runs the whole sign-off under the release bars and the project checks, and builds the views |
| `make views` | the hand-off views into `build/views` from the ECO stage's database |
| `make checks` | scan shift through every chain, four-state reset check, register-file, clock-tree, hold-cell and spare-cell reports, FIFO unit bench, proofs of six mutants that change no output or only a payload the interface leaves open |

`.ci/run` installs what it needs and calls `make ci`.
