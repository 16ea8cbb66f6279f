# Athyrium-LDPC engine

`ldpc_engine` is a soft-decision LDPC decoder for a QLC SSD controller, hardened as one flat ASAP7 macro.
It decodes the quasi-cyclic code of 12 x 100 circulants of size 96 (1,056 bytes of data) by layered offset
min-sum with 96 update lanes, and when a decode fails it ranks the oscillating bits in unsatisfied checks
and retries with up to three of them pinned, each trial from a replay of the channel LLRs. The block runs
its datapath on dclk at 1.4 GHz and its AHB-Lite registers on fclk at 400 MHz, and holds 20 SRAM macros.

![Release 1.3 layout, with the wires that its metal-only change routed again](runs/metal.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the notes for
chip integration. The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/README.rst) keeps the table and records of the layout runs. The picture above shows release 1.3's
cells with a box around each spare group and only the 69 nets that its metal stage routed again;
[runs/placed.png](runs/placed.png) is the placed design, which release 1.3 keeps.

## Releases

A release is named by its commit and by the run that signed it off from a fresh clone. The repository carries
no tags.

| Release | Commit | Layout | Sign-off run | Result |
|---|---|---|---|---|
| 1.0 | 0bfe579 | route-12 (flow commit ff5f671) | release-1 ([runs/release-1.rst](runs/release-1.rst)) | SIGNOFF PASS under the release bars, project checks and views, 56 minutes; CI 19 min 11 s |
| 1.1 | 1f9c2bd | spares-2 (flow commit 4b3a8fb), route-12 with 76 spare groups | release-2 ([runs/release-2.rst](runs/release-2.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 41 min 30 s |
| 1.2 | 0b8908a | recover-10 (flow commit 3debd5d), macro clock gates, hold and congestion recovery | release-3 ([runs/release-3.rst](runs/release-3.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 56 min 44 s |
| 1.3 | 6651e78 | metal-3, as the flow builds it from commit 2f324a1: recover-10 with release 1.1's south pins and 23 hold pads from spare cells, by a metal-only change | release-4 ([runs/release-4.rst](runs/release-4.rst)) | SIGNOFF PASS under the release bars (30 checks, frozen among them), project checks with the pin check and the lane count, and views, 68 min 11 s; metal DEF and GDS byte-identical to signoff-13's |

For each release, `make signoff` in a fresh clone with an empty `build/` rebuilt every stage to the last
stage's GDS, passed the whole sign-off under the release bars, passed the project checks and built the views.
Release 1.1 adds spare cells for metal-only changes and three bench runs to release 1.0, with the RTL
unchanged. Release 1.2 recovers power and area on release 1.1's outline: a clock gate on every macro clock
pin, hold repair without padding and a floorplan that clears the congestion. Release 1.3 is release 1.2's
layout with a change of metal only: the 38 south pins back at release 1.1's places, from a pin plan generated
from release 1.1's layout, and the north input hold paths that the longer clock root shortened padded from
spare cells ([runs/metal-1.rst](runs/metal-1.rst)). Its bench reaches every lane with each lane-level class.
Releases 1.1 and 1.2 stay buildable from their commits and were not rebuilt in this release. After release
1.3's commit, main adds one check to the ahb run (a CONFIG write right behind another, review row M13.3), a
proof to `make prove-mutants` and the records of the release run and the fresh mutant draws; its layout and
constraints are the release's. A DRC draw of 100 other windows with seed 20261233 on release 1.3's GDS found no violation
([runs/release-4.rst](runs/release-4.rst)). CI passed on commit 9f74fde, which holds release 1.3's layout and the ahb
check added after it, in 26 min 48 s (`.ci/run` with an empty HOME in a clean clone: the function checks, the
default mutant draw included, beside the flow to the metal stage, then the project checks with the pin check
and the lane count).

The hand-off views are built by `make views` into `build/views`: the GDS of the metal stage with fill, the
abstract LEF with the M9 supply pins, the sign-off netlist, SPEF, the SDC of the func and shift modes, and
Liberty for SS and FF, each corner written in a session of its own. [doc/integration.rst](doc/integration.rst)
says which stage wrote each view and what a top must do with it. What is open or known is listed under
Status below.

## Targets and results

The figures below are those of the whole sign-off run signoff-13 ([runs/signoff-13.rst](runs/signoff-13.rst)),
made with `--record` on the metal stage's output at commit 2aeffb0, unless a row names another run. The metal
change against release 1.2 (recover-10, signoff-12) is in [runs/metal-1.rst](runs/metal-1.rst). Paths into the
SRAM macros rest on their typical-only timing views, and the power and IR drop on their typical Liberty power
plus the specification's figure for each macro, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| dclk | 1.4 GHz (714 ps), 20 ps setup uncertainty, SS 0.63 V 100 C, 5% OCV; at least +25 ps at SS | setup +46.3 ps at SS, between two ranking registers; func and shift pass at SS, TT and FF | signoff-13 |
| fclk | 400 MHz (2.5 ns), 60 ps setup uncertainty | passes at all corners | signoff-13 |
| Hold | 8 ps uncertainty, also at FF; release 1.3 not below release 1.2's +3.0 ps at FF (aim +5 ps) | +3.2 ps worst, at FF, on an internal register-file path; every port path above +4 ps | signoff-13 |
| Pins | release 1.3: all 836 pins equal release 1.1's | 836 of 836 equal to the pin plan and to spares-2 (0 moved); north 670 in order, west 126, south 38 | `make check-pins`, `scripts/compare_pins.py`, signoff-13 frozen |
| Metal-only change | no cell added, moved or resized except spare cells that a fix or a pin net uses | `[frozen]` passes with ports, netlist (but 31 spares in use and the 23 flops behind them), clock tree, logic, placement, base layers, pin order and outline kept; 0 cells added, removed, resized or moved, 135 nets rerouted. The 31 spares pad 23 input paths behind their port buffers, not the moved pins' own nets, for the hold that the longer clock root took (runs/metal-1.rst) | signoff-13 |
| Power | at most 245 mW at TT on the workload run | 238.4 mW (238.4 mW in release 1.2) | signoff-13 (estimate) |
| Clock insertion | port budgets set against the mean clock arrival | dclk mean arrival at the port registers 313.1 ps at SS and 185.5 ps at FF (308.6 and 183.1 in release 1.2); dclk port skew at most 8.6 ps in func, of the 35.7 ps window | signoff-13, runs/metal-1.rst |
| Hold cells | at most 4,500, under 5% of each class on endpoints that keep hold without them | 3,508, as release 1.2 | `make report-hold` |
| Congestion | at most 500 tracks over the adjusted capacity, no router violation | release 1.2's 486 in a global route from scratch (recover-10, not repeated: the placement is unchanged); 0 router violations in the metal stage | recover-10, metal-3 |
| Wire length and cell area | below spares-2's 871,712 um and 13,127.1 um2 | 883,535 um (1.4% above, open) and 13,007.6 um2 | signoff-13 |
| Scan shift | 200 MHz, 16 chains within 5% | 16 chains of 1,214 to 1,215 flops, 6 lockup latches; shift mode passes timing | `make check-scan`, signoff-13 |
| Port budgets | north 250 ps, command, status and replay 360 ps, AHB-Lite 1.0 ns in and 1.1 ns out | set against the mean clock arrival | signoff-13 |
| Outline | 2:1, long edge north, 62% starting utilization, die area at most 45,900 um2 | 302.94 x 151.47 um die (45,886 um2), 61.93% | signoff-13 goals |
| Layers | signals M1-M7, power M8-M9 | no signal above M7, supply pins on M9 | signoff-13 routing |
| SLVT | at most 32% of cells | 6.2% (4,988 of 80,389) | recover-10 layout check |
| Static IR drop | 3% per rail (2.5 mW a 1R1W macro, 3.5 mW a single-port macro) | VDD 1.45%, VSS 1.60% at 238.4 mW | signoff-13 (estimate) |
| Cells | about 82,000 (limit 164,000) | 68,139 after synthesis (19,430 flops), 80,389 after routing, 3,508 of them hold cells and 1,264 spare and tie cells | signoff-13 |
| Spare cells | a group within a few ps of wire of any flop | 79 groups, 1,106 spare cells, 31 of them in use; farthest flop 22.1 um from its group (limit 25 um) | `make report-spares` |
| Iteration | at most 330 cycles | 304 cycles | signoff-13 bench |
| Register file | flops and muxes, area and setup slack per port | 1,646.7 um2 with its input logic; R0 +145.7, R1 +121.7, R2 +85.9, W0 +305.5, W1 +309.1 ps at SS, extracted | `make report-rf` on metal-3 |
| Lane coverage | each lane-level class in every lane and at every lane position | every class at every one of its items: edge sign 384 of 384 lanes and slots, Q above +31 and below -31 96 and 96, all-saturated second minimum 96, pin slot by position 288, iteration past 32, 33 unload beats | `make check-lanes` |
| Mutants | default draw and three fresh seeds each at least 28 of 30 and 16 of 20 in control logic | default draw 29 of 30 and 18 of 20 (signoff-13); fresh seeds 20261230 25 of 30 and 18 of 20 (mutants-11) and 20261231 25 of 30, with 2 more proved equivalent by the check, and 20 of 20 (mutants-13), both below 28 and below the check's own bar of 26 over all modules, and 20270102 26 of 30 and 18 of 20 (mutants-14), at the bar but below 28 (open) | signoff-13, mutants-11, -13, -14 |
| Bench time | the sign-off runs within 40 s together, alone | 37.4 s for the twelve sign-off runs, beside two mutant draws; the lanes run (763 us simulated, 17 s) is a project check | signoff-13, `make check-lanes` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, frozen among them; not applicable: antenna (the kit has no antenna rules), rebuilt (no `[[rebuilt]]` view is listed), levels (no macro is a hardened block with a GDS and no netlist), faults (no `[[fault]]` is listed), record (the figures were written, not compared) | signoff-13 |

## Status

Closed: the specification, the bit-exact reference model and its tests, the RTL (frozen at commit 51afdd0 but
for the macro clock gates of commit 29c0ac9; later RTL changes need a reason from a report, a review or a
failing test, and none was needed in release 1.3), the testbench (twelve sign-off runs and the lanes run,
iteration 304 cycles), coverage, lane coverage (`make check-lanes`), mutants, equivalence of the final netlist
with the RTL, the floorplan and pin order, the pins against the pin plan (`make check-pins`), the outline
goal, scan insertion and chain checks, the clock tree, spare cells and their first use in a metal-only change
([runs/metal-1.rst](runs/metal-1.rst)), routing with no violation, timing in both modes at all three corners,
the power grid (IR drop), DRC and LVS, gate-level simulation, the ECO and metal stages on the routed database,
the hand-off views (`make views`), and the power, hold-cell, congestion and slack reports of release 1.2.
[signoff/pending](signoff/pending) is empty.

Open:

- Hold at FF is +3.2 ps, not below release 1.2's +3.0 ps, on an internal register-file path, but below the +5 ps
  that release 1.2 aimed to keep (review row P8). The flow repairs hold to 5 ps on its own timing and reads
  port paths about 2 ps better than sign-off, whose port budgets are set against a reference register without
  common path credit (runs/metal-1.rst). A larger margin needs another layout.
- Wire length is 883,535 um, 1.4% above spares-2's 871,712 um (review row P9). The metal change adds 1,092 um to
  release 1.2's 882,443 um.
- The lanes run that reaches every lane is a project check (`make check-lanes`), not a sign-off run, since it
  simulates 763 us against the sign-off runs' 502 us and would take the bench past its 40 s. The sign-off mutant
  check therefore does not run it, and lane-level mutants that only it kills survive a sign-off draw
  (*Testbench*, section Runs).
- The fresh draws with seeds 20261230 and 20261231 catch 25 of 30 over all modules, below this release's aim of 28
  and below the check's own bar of 26, and seed 20270102 catches 26; all three meet 16 of 20 in control logic
  (18, 20 and 18). Most survivors change no output: of the 14 over all modules, `make prove-mutants` proves two,
  eight are equivalent by argument or under the macro model with scratch simulations (one of them, M13.23, in
  func mode only), one only delays decoded-data beats, one is killed by the lanes run alone and two are bench
  gaps (review rows M11.N, M13.N, M14.N). No test can raise seed 20261230's draw for that reason. Three
  survivors in all were bench gaps: mutant 96 of seed 20261230 (last_trial), answered in the release's ahb run; mutant 3 of
  seed 20261231 (config_pending with a copy in flight), answered in the ahb run after the release commit; and
  mutant 6 of seed 20270102, a pin's negative polarity at one lane position, still open, since the lanes run
  holds each pin slot at every position with +31 only (a negative-polarity set of turns is proposed). Mutant 0
  of seed 20261231 is killed by the lanes run, which the draws do not run.
- The route stage's last incremental global route reads 2,349 tracks over after the hold cells that the routed
  wires do not need are taken out, where the router's memory still holds obsolete routes. A global route of
  release 1.2's finished layout from scratch reads 486, and 381 before detailed routing.

Known limits, not failures:

- DRC runs the deck on a sample of the die's windows, 100 of 496 in each whole sign-off, drawn by the run's
  seed.
- The floorplan stage still places the south pins by the middle state macro, and only the metal stage puts them
  where the pin plan has them. A later full layout must take its south pins from the plan (*Athyrium-LDPC engine
  specification*, section Floorplan).
- The hold cells (3,508) answer the macros' 50 ps hold time, the interface's zero minimum input delay, the clock
  tree's skew between leaves on functional paths and the chain steps that still change leaf buffer. At 0 ps
  rather than the +5 ps target, 604 of the 679 flop D cells and 135 of the 254 scan input cells sit on endpoints
  that would meet hold without them (runs/hold-2.rst). A tighter clock tree was not tried.
- The flow reads setup 7 to 14 ps lower than sign-off on most endpoints, from its extraction's 8% more wire
  capacitance and from tied gate inputs that its timer switches together (runs/slack-1.rst).
- One clock pin is above 60 ps of slew at SS in the flow's count (36.6 ps worst at TT in sign-off, whose limit
  of 60 ps is at TT).
- Review findings 4 and 5 are measured (wires across the middle of the die, density by thirds) but no run
  fails on them; finding 1 is covered by an RTL assertion only. See
  [doc/design_review.rst](doc/design_review.rst).
- Mutant survivors that change no output or only what the interface leaves open are listed with their proof or
  argument in [runs/mutants-1.rst](runs/mutants-1.rst) and the review rows M3 to M7; `make prove-mutants` proves
  seven of them.
- The pin alias class (a pin that would also land on a lane one compare bit away) is reached at 1,087 of its
  1,824 items and is printed as a figure, not checked (*Testbench*, section Limits).
- Paths into and out of the SRAM macros, the power and the IR drop rest on the macros' typical-only views, so
  they are estimates.

## Building and testing

The tools are the `signoff` command, the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Python 3 with pytest, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then sign-off's lock, design, bench, coverage and mutant checks beside the flow to a routed, filled and repaired layout, the flow's slack, equivalence, early sign-off and the floorplan and project checks |
| `make metal` | synthesis through routing, fill, the ECO stage and the metal stage with its GDS (about 12 minutes on 8 threads) |
| `make signoff` | rebuilds every stage, runs the whole sign-off under the release bars and the project checks, and builds the views |
| `make views` | the hand-off views into `build/views` from the metal stage's database |
| `make checks` | the pins against the pin plan, scan shift through every chain, four-state reset check, register-file, clock-tree, hold-cell, spare-cell and power reports, FIFO unit bench, the lane count of the bench, proofs of mutants that change no output or only a payload the interface leaves open |
| `make report-congestion`, `make compare-slack` | a global route of the finished layout from scratch; the flow's slack of the worst endpoints beside a sign-off run's |

`.ci/run` installs what it needs and calls `make ci`.
