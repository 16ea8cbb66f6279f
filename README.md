# Athyrium-LDPC engine

`ldpc_engine` is a soft-decision LDPC decoder for a QLC SSD controller, hardened as one flat ASAP7 macro.
It decodes the quasi-cyclic code of 12 x 100 circulants of size 96 (1,056 bytes of data) by layered offset
min-sum with 96 update lanes, and when a decode fails it ranks the oscillating bits in unsatisfied checks
and retries with up to three of them pinned, each trial from a replay of the channel LLRs. The block runs
its datapath on dclk and its AHB-Lite registers on fclk at 400 MHz, and holds 20 SRAM macros. It comes in two
speed grades on one outline and pin plan: release 2.2 runs dclk at 1.6 GHz (625 ps), and release 1.3 at
1.4 GHz (714 ps). Release 2.2 is release 2.1's layout with a change of metal only that mends the clock
crossings' reset. Release 1.3 does not carry that mend.

![Release 2.0 layout, placed](runs/placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) has the notes for
chip integration. The review of the plan is in [doc/design_review.rst](doc/design_review.rst), and
[runs/](runs/README.rst) keeps the table and records of the layout runs. The picture shows release 2.0's placed
cells with a box around each spare group; [runs/metal.png](runs/metal.png) is its final layout and
[runs/congestion.png](runs/congestion.png) the congestion of a global route of it from scratch.

## Releases

A release is named by its commit and by the run that signed it off from a fresh clone. The repository carries
no tags. Releases 2.1 and 1.3 are the two speed grades that a top can use; their outline, pins and macros are
equal, so a top changes only its timing views and its clock between them.

| Release | Commit | Layout | Sign-off run | Result |
|---|---|---|---|---|
| 1.0 | 0bfe579 | route-12 (flow commit ff5f671) | release-1 ([runs/release-1.rst](runs/release-1.rst)) | SIGNOFF PASS under the release bars, project checks and views, 56 minutes; CI 19 min 11 s |
| 1.1 | 1f9c2bd | spares-2 (flow commit 4b3a8fb), route-12 with 76 spare groups | release-2 ([runs/release-2.rst](runs/release-2.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 41 min 30 s |
| 1.2 | 0b8908a | recover-10 (flow commit 3debd5d), macro clock gates, hold and congestion recovery | release-3 ([runs/release-3.rst](runs/release-3.rst)) | SIGNOFF PASS under the release bars (29 checks), project checks and views, 56 min 44 s |
| 1.3 (1.4 GHz grade) | 6651e78 | metal-3, as the flow builds it from commit 2f324a1: recover-10 with release 1.1's south pins and 23 hold pads from spare cells, by a metal-only change | release-4 ([runs/release-4.rst](runs/release-4.rst)) | SIGNOFF PASS under the release bars (30 checks, frozen among them), project checks with the pin check and the lane count, and views, 68 min 11 s; metal DEF and GDS byte-identical to signoff-13's |
| 2.0 | 2a0836a | chain-5 (flow commit 0128b50), a full layout at 625 ps on release 1.3's outline, pins and macros ([runs/speed-1.rst](runs/speed-1.rst), [runs/chain-1.rst](runs/chain-1.rst)) | release-6 ([runs/release-6.rst](runs/release-6.rst)) | SIGNOFF PASS under the release bars (29 checks, record among them), project checks with the pin check, the lane count and nine mutant proofs, and views, 27 min 27 s; metal DEF and GDS byte-identical to signoff-15's |
| 2.1 | d14f763 | chain-5, release 2.0's layout rebuilt from the same flow; views from the same layout, scripts and constraints | release-7 ([runs/release-7.rst](runs/release-7.rst)) | SIGNOFF PASS under the release bars (29 checks, record among them), project checks with 40 mutant proofs (check-lanes, check-lanes-all and prove-mutants-open failing as signoff/pending lists them), and views, 47 min 18 s; metal DEF and GDS byte-identical to signoff-16's |
| 2.2 (1.6 GHz grade) | ded372d | crossing-1, release 2.1's layout with the crossings' request toggles driven from 12 spare cells by the metal stage ([runs/crossing-1.rst](runs/crossing-1.rst)) | release-8 ([runs/release-8.rst](runs/release-8.rst)), after signoff-17 ([runs/signoff-17.rst](runs/signoff-17.rst)) | SIGNOFF PASS under the release bars (30 checks, frozen and faults among them), project checks with prove-crossing, and views, 94 min 18 s; metal DEF and GDS byte-identical to signoff-17's |

For each release, `make signoff` in a fresh clone with an empty `build/` rebuilt every stage to the last
stage's GDS, passed the whole sign-off under the release bars, passed the project checks and built the views.
Release 1.1 adds spare cells for metal-only changes and three bench runs to release 1.0, with the RTL
unchanged. Release 1.2 recovers power and area on release 1.1's outline. Release 1.3 is release 1.2's layout
with a change of metal only that puts the 38 south pins back at release 1.1's places
([runs/metal-1.rst](runs/metal-1.rst)). Release 2.0 is a new layout of every stage at 625 ps, with release 1.1's
outline and pins placed by the floorplan from the pin plan and the same 20 macros at the same places. Its RTL
changes three things, each named by a report or a failing run: the ranking tree compares every pair at once
and the sequencer chooses a port handshake's state last (both equivalent to release 1.3's RTL cycle for cycle,
`make equivalence-reference`), and the command port closes two dclk edges earlier in an fclk reset, which the
bench's reset_f and test_mode runs need at 625 ps (review row G4). Its bench was release 1.3's. Release 1.3 stays
buildable from its commit and stays the 1.4 GHz grade's hand-off; it was not rebuilt in this release. Release
2.0's clock tree stage orders each scan chain's leaves by the tree, so that its steps need 96 hold cells in place
of 296 (review row G9); its first candidate, commit 2148ad4 with layout speed-7 (release-5), passed too and was
replaced by it. A DRC draw of 100 other windows with seed 20261222 on release 2.0's GDS found no violation
([runs/release-6.rst](runs/release-6.rst)). Release 2.1 keeps release 2.0's RTL, constraints, flow and layout and
strengthens the testbench: the sign-off runs reach every lane of the stored edge sign, Q saturation and the
all-15 second minimum, pins at -31 at lane position 3, and 40 mutants are proved equivalent
([runs/mutants-2.rst](runs/mutants-2.rst)). Its bench also passes on release 1.3's RTL at 714 ps (run grade-1),
and a DRC draw with seed 20261223 beside release-7 found no violation. CI passed on the release commit d14f763
in 23 min 57 s.

Release 2.2 mends the clock crossings' reset (review row X1) by a change of metal only. The stages up to the
ECO stage rebuild release 2.1's layout from its RTL, the design's RTL with `eco/crossing.patch` taken out,
and the metal stage drives the two request toggles from 12 spare cells; sign-off compares the result with the
design's own RTL and synthesis and holds everything else to the base with its `[frozen]` table. It is the
1.6 GHz grade's hand-off, and its views come from the metal stage of crossing-1. Its whole sign-off, signoff-17,
ran in the working build with `--record`, and its release run release-8 (`make signoff` in a fresh clone of
ded372d) passed with the project checks and views. CI had not run on it when this was written. Release 1.3 stays the 1.4 GHz grade's hand-off and does not carry the mend.

The hand-off views are built by `make views` into `build/views`: the GDS of the metal stage with fill, the
abstract LEF with the M9 supply pins, the sign-off netlist, SPEF, the SDC of the func and shift modes, and
Liberty for SS and FF, each corner written in a session of its own. [doc/integration.rst](doc/integration.rst)
says which stage wrote each view and what a top must do with it. What is open or known is listed under
Status below.

## Targets and results

Release 2.2's figures are those of the whole sign-off run signoff-17 ([runs/signoff-17.rst](runs/signoff-17.rst)),
made with `--record` at commit 2348d0d on layout crossing-1, release 2.1's layout rebuilt from its committed
flow with the metal stage's change, unless a row names another run. Its figures equal signoff-16's, release
2.1's ([runs/signoff-16.rst](runs/signoff-16.rst)), but for the wire length (+262 um) and the synthesized cells,
which sign-off now counts on the design's own synthesis. Release 1.3's are those of signoff-13
([runs/signoff-13.rst](runs/signoff-13.rst)). Paths into the SRAM macros rest on their typical-only timing
views, and the power and IR drop on their typical Liberty power plus the specification's figure for each
macro, so those figures are estimates.

| Target | Specification | Release 2.2, 1.6 GHz | Release 1.3, 1.4 GHz | Run (2.2) |
|---|---|---|---|---|
| dclk | 2.0: 625 ps, 1.3: 714 ps; 20 ps setup uncertainty, SS 0.63 V 100 C, 5% OCV; 2.0 at least +10 ps at SS | setup +19.6 ps at SS, on cmd_valid into the sequencer; func and shift pass at SS, TT and FF | +46.3 ps at SS, between two ranking registers | signoff-17 |
| fclk | 400 MHz (2.5 ns), 60 ps setup uncertainty | passes at all corners | passes | signoff-17 |
| Hold | 8 ps uncertainty, also at FF; 2.0 at least +5 ps at FF | +5.9 ps at FF, on a scan step between two FIFO registers | +3.2 ps at FF | signoff-17 |
| Hold cells | at most 4,500 | 3,164: 2,178 on macro data, 429 behind ports, 441 on flop D, 96 on scan inputs (296 in the first layout, speed-7) | 3,508 | `make report-hold` |
| Power | 2.0: at most 286 mW at TT on the workload run (1.3's energy per cycle at 1.6 GHz plus 5%); 1.3: at most 245 mW | 264.8 mW (3,099 nJ over the 11.7 us run), against the limit of 286 mW | 238.4 mW | signoff-17 (estimate) |
| Static IR drop | 3% per rail (2.5 mW a 1R1W macro, 3.5 mW a single-port macro) | VDD 1.60%, VSS 1.71% | VDD 1.45%, VSS 1.60% | signoff-17 (estimate) |
| SLVT | at most 32% of cells | 14.2% (11,584 of 81,681 cells), 0.137 mW of leakage at TT against 0.084 mW in the LVT cells | 6.2% | `make report-power` |
| Pins | all 836 pins equal the pin plan and release 1.1's | 836 of 836 equal to the plan, to spares-2 and to release 1.3 (0 moved), placed by the floorplan | 836 of 836, by a metal-only change | `make check-pins`, `scripts/compare_pins.py` |
| Outline and macros | 302.94 x 151.47 um (45,886 um2), the same 20 macros | equal to release 1.3's: die, and every macro's master, place and orientation; starting utilization 62.20% | 45,886 um2, 61.93% | `check_floorplan` (29 of 29), signoff-16 |
| Clock insertion | port budgets set against the mean clock arrival | dclk mean arrival at the port registers 240.6 ps at SS, 182.4 at TT and 150.6 at FF; port skew at most 10.5 ps (window 31.25 ps); tree skew 27.1 ps; clock slew 36.3 ps at TT | dclk mean 313.1 ps at SS, 185.5 at FF | signoff-17, `make report-clock` |
| Congestion | at most 500 tracks over the adjusted capacity from scratch, no router violation | 411 tracks from scratch (344 in the global route that the detailed router follows); 0 router violations | 486 | chain-5, the base of crossing-1, `make report-congestion` |
| Wire length and cell area | reported against release 1.3 | 896,171 um (1.4% above release 1.3) and 13,098.9 um2 (0.7% above) | 883,535 um and 13,007.6 um2 | signoff-17 |
| Register file | flops and muxes, area and setup slack per port at 625 ps, every port positive | 1,633.8 um2 with its input logic; R0 +77.4, R1 +68.5, R2 +41.3, W0 +251.4, W1 +221.6 ps at SS (release-6) | 1,646.7 um2; R0 +145.7, R1 +121.7, R2 +85.9, W0 +305.5, W1 +309.1 ps | `make report-rf` |
| Scan shift | 200 MHz, 16 chains within 5% | 16 chains of 1,214 to 1,215 flops, 6 lockup latches; shift passes timing | the same | `make check-scan`, signoff-17 |
| Port budgets | north 250 ps, command, status and replay 360 ps, AHB-Lite 1.0 ns in and 1.1 ns out | unchanged, against the mean clock arrival | the same | signoff-17 |
| Iteration | at most 330 cycles; a layer's first APP write-back within 12 cycles of its last APP read | 304 cycles; no stage added to the loop, and the turnaround assertion holds in every bench run | 304 | signoff-17 bench |
| Cells | about 82,000 (limit 164,000) | 69,857 in the design's synthesis and 69,584 in the base layout's (19,430 flops), 81,681 after routing, 3,164 of them hold cells and 1,184 spare and tie cells | 68,139 after synthesis, 80,389 after routing | signoff-17 |
| Spare cells | a group within 25 um of every flop | 74 groups, 1,036 spare cells, 12 in use for the crossings' request toggles; farthest flop 22.6 um | 79 groups, 31 cells in use; 22.1 um | `make report-spares` |
| Bench time | the sign-off runs within 40 s together, alone; aim 20 s | 74 s for the twelve runs (1,033,159 dclk cycles) in signoff-17 beside its other checks, 28.6 s in signoff-16; release 2.1's bench took 29.7 s alone at a load average near 5; not measured alone in this release | 37.4 s, with the machine shared | `tb/README.rst`, signoff-17 |
| Mutants | the default draw at the sign-off bar; fresh draws at least 28 of 30 and 18 of 20 | default 29 of 30 and 18 of 20 in signoff-17 (survivors 23, on the new request_clear term, 96 and 105); in release 2.1 fresh seeds 20270110, 20270111, 20270112: 28, 29, 28 of 30 and 16, 18, 16 of 20 | 29 of 30 and 18 of 20 | signoff-17, [runs/mutants-2.rst](runs/mutants-2.rst) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, frozen (10 of 10) and faults (the old toggle clear fails the bench) among them; not applicable: antenna, rebuilt, levels, record (the figures were written, not compared) | SIGNOFF PASS, 29 checks | signoff-17 |

## Status

Closed in release 2.2: a reset of a crossing's sending domain no longer lands its held copy a second time, so
an fclk reset alone after a landed COUNTER_CLEAR keeps the counters (review row X1). The bench's reset_f run
catches the old behaviour, sign-off's faults check plants it, and `make prove-crossing` proves both crossings
against it. The change is made in the metal layers of release 2.1's layout from 12 spare cells
([runs/crossing-1.rst](runs/crossing-1.rst)), and its documents answer five questions of the interface and code
table (the column order, the candidate list during a ranking, the 99th beat, beats offered ahead of a replay
that never comes, and a master reset with the engine).

Closed in release 2.1: the bench reaches the stored edge sign, Q saturation in both signs and the all-15 second
minimum in every lane from the sign-off runs alone, and holds pins at -31 where it matters at lane position 3
(review row M14.6), at 79 positions in all, and at +31 at all 96. The known lane faults M5.5, M5.31, M5.99,
M7.5 and M13.0 fail a sign-off run, the fclk half of the crossing reset meets a reset seen at two edges (M11.101),
and a ranking tree that ORs a leaf pair fails limits case 60 (D112.5). Of the 22 survivors that the review
table answered by argument, 16 are proved by `make prove-mutants`, and the survivors of the six draws of this
release are answered in the review table ([runs/mutants-2.rst](runs/mutants-2.rst)). Closed in release 2.0 and
kept: timing at 625 ps in both modes at SS, TT and FF with +19.6 ps setup at SS and +5.9 ps hold at FF, the pins
and outline of release 1.1 placed by the floorplan, the same macros, the register file at 625 ps, power and IR
drop within their limits, hold cells, SLVT, congestion from scratch, spare cells, the iteration, the scan chain
steps' hold cells (review row G9), the whole sign-off and the default mutant draw. Closed before and kept: the
specification, the bit-exact reference model and its tests, coverage, equivalence of the final netlist with the
RTL, scan insertion and chain checks, DRC and LVS, gate-level simulation, the ECO and metal stages and the
hand-off views (`make views`).

Open, each listed in [signoff/pending](signoff/pending) as a project check that fails, which CI and the release
run let pass:

- `make check-lanes` fails on pin items by slot. The sign-off runs reach 96 of the 288 pin items by slot and
  lane position (c0 at 79 positions, c1 at 11, c2 at 6), 83 of the 288 negative and 100 of the 288 positive
  items, and a pin at -31 where it matters at 79 of the 96 lane positions (any slot). Every slot at every position needs at least 96 rescues at level 3, about 690,000 dclk
  cycles, which the bench's time does not allow (*Testbench*, section Limits). `make check-lanes-all`, with
  the lanes run, fails on the -31 classes, since the lanes run's turned rescues pin every slot at +31.
- `make prove-mutants-open` fails on the proofs that did not decide: the edge-sign buffer written in bubbles
  (M105, k-induction to depth 10) and the read order behind the macro write enable rows M27, M11.19 and M11.29
  (abc pdr, 1,500 s by hand and 120 s in the check).

Open, not listed as a failing check:

- Release 1.3, the 1.4 GHz grade's hand-off, does not carry the crossing mend: its fclk reset alone can still
  clear the counters after a landed COUNTER_CLEAR, and its dclk reset alone can land the last snapshot again.
- Resets of the two domains that follow each other within a few cycles can still end a crossing reset round on
  the acknowledge of the round before and land a copy twice (review row X2); `make prove-crossing` assumes that
  a domain's reset begins again only after both halves have left crossing reset, and the interface sets no such
  spacing. Its power-up case holds the fclk reset for three edges (row X3).
- Mutant 23 of the default draw ('request & peer_acknowledge_sync' stuck at 0 in the dclk half's
  request_clear) survives the bench. `make prove-crossing` fails on it (a counterexample in each crossing when
  the term is stuck in both halves, run by hand), but no bench case catches it.
- eqcheck gave no answer on the metal stage's netlist against the design's RTL in any of its modes; sign-off's
  equiv and rtl checks prove it register by register, and eqcheck proves the base layout and the design's
  synthesis ([tools/README.rst](tools/README.rst)).
- Four survivors rest on an argument with no proof: M14.92 and D110.93 (extra state memory operations in
  iteration 1), M4.10 (pins of +30 and -32) and D112.91 (the iteration count written before a run ends). The
  redraw's control mutant D102.106 (the dclk half's crossing hold cleared in reset) leaves crossing_rst low for
  one cycle after a reset, and its effect at the ports was not assessed.
- Fresh draws: seeds 20270110, 20270111 and 20270112 caught 28, 29 and 28 of 30 and 16, 18 and 16 of 20, so two
  of three meet the aim of 28 and 18 in all modules and one in control logic. Redrawn with limits case 60, seed
  20270112 catches 29 of 30. A survivor that a project proof
  shows equivalent still counts as a survivor in the check. The redraw of seed 20261230 stays at 25 of 30, below
  the bar, with five survivors that no input can reach or that are proved (runs/mutants-2.rst).
- Bench time: the twelve runs took 74 s in signoff-17 beside its other checks, against the aim of 20 s and
  sign-off's 40 s. Release 2.1's bench took 29.7 s alone on this machine (load average near 5), 28.6 s in
  signoff-16 and 34.2 s in release-7; release 2.2's was not measured alone. Release 2.0's bench took 19.7 s
  here, against 11.2 s on the machine of release 2.0.
- Hold cells on flop D pins still pad where skew and the derates are the cause: 441 cells, whose capture clock
  comes a median 24.8 ps after launch, derates included, and 439 of which cover ends that meet hold at 0 ps
  without them (`make report-hold`, review row G10). A tree skew limit of 20 ps in place of 30 cost 21 ps of
  setup (run chain-2), and their count ranged from 280 to 441 over runs with no change to functional paths
  ([runs/chain-1.rst](runs/chain-1.rst)). The 96 scan input cells that remain were not traced to their steps.
- The congestion from scratch varies with the placement on one floorplan, from 323 to 610 tracks over in the
  speed runs and from 344 to 508 in the global routes of the chain runs, where FIFO3's and the lanes' wires cross
  the lower half of the middle state macro on M6 (review row G6). Release 2.0's 411 is within the target, but
  no run made the crossing impossible.
- Wire length, against release 1.3's 883,535 um and spares-2's 871,712 um (review row P9): release 2.0 has 895,909
  um, 1.4% above release 1.3 and 2.8% above spares-2, and 13,098.9 um2 of cells, from the repair at 625 ps and
  the scan steps that reach past the nearest leaf.
- The flow reads hold 1.5 to 2.6 ps better than sign-off and setup several ps worse, from its extraction; the
  flow's hold margin of 7 ps and the ECO stage's tighter port and macro holds cover the difference
  (runs/speed-1.rst), not its cause.

The figures in this README come from the runs that each names: signoff-17 at commit 2348d0d (its figures
committed in ded372d), release-8 at commit ded372d, signoff-16 at commit d7b4cf1, release-7 at commit d14f763, and the draws of
runs/mutants-2.rst at commits d7b4cf1 and 88e4dcc.

Known limits, not failures:

- DRC runs the deck on a sample of the die's windows, 100 of 496 in each whole sign-off, drawn by the run's
  seed.
- The pin alias class (a pin that would also land on a lane one compare bit away) is reached at 370 of its
  1,824 items by the sign-off runs and 1,173 with the lanes run, and is printed as a figure, not checked
  (*Testbench*, section Limits).
- Paths into and out of the SRAM macros, the power and the IR drop rest on the macros' typical-only views, so
  they are estimates.
- Review findings 4 and 5 are measured (wires across the middle of the die, density by thirds) but no run
  fails on them; finding 1 is covered by an RTL assertion only. See
  [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The tools are the `signoff` command, the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, Yosys with SBY, Yices and ABC for the mutant
proofs, Python 3 with pytest, and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then sign-off's lock, design, bench, coverage and mutant checks beside the flow to a routed, filled and repaired layout, the flow's slack, equivalence, early sign-off and the floorplan and project checks |
| `make metal` | synthesis through routing, fill, the ECO stage and the metal stage with its GDS (about 22 minutes on 8 threads) |
| `make signoff` | rebuilds every stage, runs the whole sign-off under the release bars and the project checks (`make project-checks`), and builds the views |
| `make views` | the hand-off views into `build/views` from the metal stage's database |
| `make checks` | the pins against the pin plan, scan shift through every chain, four-state reset check, register-file, clock-tree, hold-cell, spare-cell and power reports, FIFO unit bench, the lane count of the twelve sign-off runs (`check-lanes`) and with the lanes run (`check-lanes-all`), proofs of mutants that change no output or only a payload the interface leaves open (`prove-mutants`) and the undecided ones (`prove-mutants-open`); it fails on any of them |
| `make project-checks` | the same checks, failing only on one that signoff/pending does not list; CI and `make signoff` run it |
| `make report-congestion`, `make compare-slack` | a global route of the finished layout from scratch; the flow's slack of the worst endpoints beside a sign-off run's |
| `make equivalence-reference EQ_REFERENCE=COMMIT` | the synthesized netlist against the RTL of another commit, for an RTL change meant to keep the function cycle for cycle |

`.ci/run` installs what it needs and calls `make ci`.
