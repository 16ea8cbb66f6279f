Flow slack against sign-off on spares-2
=======================================

On the released layout spares-2 the ECO stage reads its worst setup slack as +19.8 ps, on extracted wires with
both corners and both modes in one session, while sign-off (signoff-10) reads +34.4 ps at SS. Both point at the
same paths, from ``sts_ready`` into ``u_decoder.u_sequencer.state_q[*]``. We set the flow's slack of every
endpoint that matters beside sign-off's, separated the causes by experiment, and moved the one cause that lies
in the flow.

``scripts/compare_slack.tcl`` opens a database in the layout tool as the ECO stage does and prints the slack of
listed endpoints, or of the N worst, for every scene. ``scripts/compare_slack.py`` lists sign-off's worst
endpoints from the ``sta.tsv`` files of its timing folder and sets the two side by side. ``make compare-slack
SIGNOFF_TIMING=FOLDER`` runs both on the ECO database. Environment variables change the session for an
experiment (``COMPARE_CORNERS``, ``COMPARE_ORDER``, ``COMPARE_SPEF``, ``COMPARE_SOURCE``). Each session took
about 30 s on 4 threads.

The endpoints are sign-off's 20 worst setup endpoints at SS and hold endpoints at FF in each mode, the flow's
own 20 worst, and the 5 worst from input ports and to output ports. Every session ran on the released ECO
database and sign-off's timing folder of that layout.

Setup at SS
-----------

"Flow" is the ECO stage's session as released, "flow after" the same with the change below. A cause is the
slack that the flow loses against sign-off (negative) or gains, measured by taking that cause away in an
experiment. The rest is what the three experiments leave, about 1 ps where the flow's reference register is
not sign-off's.

====================================================== ======== ===== ========== ========== ========== =========================================================
Endpoint                                               Sign-off Flow  Difference Flow after Difference Causes (ps)
====================================================== ======== ===== ========== ========== ========== =========================================================
``u_decoder.u_sequencer.state_q[3]$_SDFFE_PP0P_/D``    +34.4    +21.2 -13.1      +23.9      -10.4      reference -2.7, wires -3.9, tied inputs -7.8, rest +1.3
``u_decoder.u_sequencer.state_q[2]$_SDFFE_PP0P_/D``    +34.5    +21.2 -13.3      +23.9      -10.6      reference -2.7, wires -4.1, tied inputs -8.0, rest +1.4
``u_decoder.u_sequencer.state_q[1]$_SDFFE_PP0P_/D``    +36.5    +19.8 -16.7      +22.5      -14.0      reference -2.7, wires -3.9, tied inputs -11.3, rest +1.3
``u_decoder.u_inverse_rotator.first_q[126]$_DFF_P_/D`` +36.7    +31.4 -5.3       +31.4      -5.3       wires -5.2
``u_decoder.u_inverse_rotator.first_q[312]$_DFF_P_/D`` +37.2    +30.2 -7.0       +30.2      -7.0       wires -6.9
``u_decoder.u_inverse_rotator.first_q[324]$_DFF_P_/D`` +38.5    +31.2 -7.3       +31.2      -7.3       wires -7.0
``u_decoder.u_inverse_rotator.first_q[168]$_DFF_P_/D`` +38.5    +33.0 -5.6       +33.0      -5.6       wires -5.4
``u_decoder.u_inverse_rotator.first_q[342]$_DFF_P_/D`` +38.6    +30.8 -7.8       +30.8      -7.8       wires -7.6
``u_decoder.u_inverse_rotator.first_q[174]$_DFF_P_/D`` +38.7    +33.7 -5.0       +33.7      -5.0       wires -4.9
``u_decoder.u_inverse_rotator.first_q[354]$_DFF_P_/D`` +38.7    +31.4 -7.4       +31.4      -7.4       wires -7.1
``u_decoder.u_inverse_rotator.first_q[150]$_DFF_P_/D`` +39.0    +32.7 -6.2       +32.7      -6.2       wires -6.1
``u_decoder.u_inverse_rotator.first_q[138]$_DFF_P_/D`` +39.3    +32.8 -6.5       +32.8      -6.5       wires -6.4
``u_decoder.u_inverse_rotator.first_q[222]$_DFF_P_/D`` +39.4    +32.4 -7.0       +32.4      -7.0       wires -6.8
``u_decoder.u_ranking.trio_q[22]$_DFF_P_/D``           +40.1    +33.2 -6.8       +33.2      -6.8       wires -5.7, tied inputs -1.1
``u_decoder.u_inverse_rotator.first_q[198]$_DFF_P_/D`` +40.1    +35.9 -4.2       +35.9      -4.2       wires -4.1
``u_decoder.u_inverse_rotator.first_q[180]$_DFF_P_/D`` +40.1    +34.8 -5.3       +34.8      -5.3       wires -5.1
``u_decoder.u_inverse_rotator.first_q[192]$_DFF_P_/D`` +40.6    +36.2 -4.4       +36.2      -4.4       wires -4.2
``u_decoder.u_inverse_rotator.first_q[216]$_DFF_P_/D`` +40.6    +33.1 -7.5       +33.1      -7.5       wires -4.2, tied inputs -1.5, rest -1.8
``u_decoder.u_inverse_rotator.first_q[162]$_DFF_P_/D`` +41.0    +34.8 -6.1       +34.8      -6.1       wires -6.0
``u_decoder.u_inverse_rotator.first_q[144]$_DFF_P_/D`` +41.1    +36.1 -5.0       +36.1      -5.0       wires -4.9
``u_decoder.u_sequencer.state_q[0]$_SDFFE_PP0P_/D``    +42.4    +29.1 -13.3      +31.7      -10.7      reference -2.7, wires -4.0, tied inputs -7.8, rest +1.2
``u_decoder.u_ranking.branch_q[310]$_DFF_P_/D``        +44.6    +33.3 -11.3      +33.3      -11.3      wires -9.7, tied inputs -1.4
``u_decoder.u_ranking.branch_q[309]$_DFF_P_/D``        +45.3    +34.0 -11.3      +34.0      -11.3      wires -9.8, tied inputs -1.4
``u_decoder.u_inverse_rotator.first_q[300]$_DFF_P_/D`` +50.7    +32.0 -18.7      +32.0      -18.7      wires -8.0, tied inputs -10.7
``u_decoder.u_inverse_rotator.first_q[306]$_DFF_P_/D`` +51.0    +33.4 -17.6      +33.4      -17.6      wires -7.0, tied inputs -10.7
====================================================== ======== ===== ========== ========== ========== =========================================================

Paths at the ports, setup at SS:

============================================== ======== ===== ========== ========== ========== ===================================================
Endpoint                                       Sign-off Flow  Difference Flow after Difference Causes (ps)
============================================== ======== ===== ========== ========== ========== ===================================================
``u_decoder.u_sequencer.tag_q[4]$_DFFE_PP_/D`` +41.3    +34.9 -6.4       +37.5      -3.7       reference -2.7, wires -4.5, rest +1.2
``sts_valid``                                  +87.2    +61.0 -26.1      +67.0      -20.2      reference -5.9, wires +2.4, output reference -22.6
``cmd_ready``                                  +88.2    +62.2 -26.0      +68.1      -20.2      reference -5.9, wires +2.5, output reference -22.6
``rpl_valid``                                  +91.3    +61.8 -29.6      +67.7      -23.7      reference -5.9, output reference -22.7
``sts_result[1]``                              +93.3    +60.4 -32.9      +74.1      -19.2      reference -13.8, wires -3.1, output reference -16.1
``sts_result[0]``                              +116.2   +83.8 -32.4      +97.6      -18.6      reference -13.8, wires -2.5, output reference -16.1
============================================== ======== ===== ========== ========== ========== ===================================================

Hold at FF
----------

The 20 worst hold endpoints are scan inputs of the snapshot register, in functional and shift mode alike:
sign-off reads the same endpoints and figures in both modes (+6.9 ps), and so does the flow (+7.0 ps). Shift
mode gets no table of its own for that reason.

========================================================= ======== ==== ========== ========== ========== ===============
Endpoint                                                  Sign-off Flow Difference Flow after Difference Causes (ps)
========================================================= ======== ==== ========== ========== ========== ===============
``u_registers.u_snapshot_send.held_data[201]$_DFF_P_/SI`` +6.9     +7.0 +0.1       +7.0       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[66]$_DFF_P_/SI``  +7.0     +7.1 +0.1       +7.1       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[213]$_DFF_P_/SI`` +7.0     +7.2 +0.2       +7.2       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[284]$_DFF_P_/SI`` +7.0     +7.1 +0.1       +7.1       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[275]$_DFF_P_/SI`` +7.1     +7.2 +0.2       +7.2       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[52]$_DFF_P_/SI``  +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[24]$_DFF_P_/SI``  +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[255]$_DFF_P_/SI`` +7.1     +7.2 +0.2       +7.2       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[252]$_DFF_P_/SI`` +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[261]$_DFF_P_/SI`` +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[90]$_DFF_P_/SI``  +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[326]$_DFF_P_/SI`` +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[146]$_DFF_P_/SI`` +7.1     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[97]$_DFF_P_/SI``  +7.1     +7.3 +0.2       +7.3       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[292]$_DFF_P_/SI`` +7.2     +7.2 +0.1       +7.2       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[18]$_DFF_P_/SI``  +7.2     +7.4 +0.2       +7.4       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[268]$_DFF_P_/SI`` +7.2     +7.3 +0.2       +7.3       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[240]$_DFF_P_/SI`` +7.2     +7.3 +0.2       +7.3       +0.2       none above 1 ps
``u_registers.u_snapshot_send.held_data[282]$_DFF_P_/SI`` +7.2     +7.3 +0.1       +7.3       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[199]$_DFF_P_/SI`` +7.2     +7.3 +0.1       +7.3       +0.1       none above 1 ps
``u_registers.u_snapshot_send.held_data[162]$_DFF_P_/SI`` +7.2     +7.3 +0.1       +7.3       +0.1       none above 1 ps
========================================================= ======== ==== ========== ========== ========== ===============

Paths at the ports, hold at FF:

=================================================== ======== ===== ========== ========== ========== ======================================
Endpoint                                            Sign-off Flow  Difference Flow after Difference Causes (ps)
=================================================== ======== ===== ========== ========== ========== ======================================
``u_registers.u_ahb_registers.word[1]$_DFFE_PP_/D`` +15.2    +17.0 +1.8       +16.0      +0.8       reference +1.0
``u_registers.u_ahb_registers.word[0]$_DFFE_PP_/D`` +15.3    +17.1 +1.8       +16.1      +0.8       reference +1.0
``u_load_unit.beat_data[10]$_DFF_P_/D``             +15.3    +19.8 +4.4       +15.8      +0.4       reference +4.0, wires +1.6, rest -1.1
``ahb_hrdata[25]``                                  +52.5    +41.3 -11.3      +42.6      -10.0      reference -1.3, output reference -10.5
``ahb_hrdata[3]``                                   +54.7    +43.5 -11.2      +44.8      -9.9       reference -1.3, output reference -10.5
``ahb_hrdata[2]``                                   +55.7    +44.6 -11.0      +46.0      -9.7       reference -1.3, output reference -10.5
=================================================== ======== ===== ========== ========== ========== ======================================

Causes
------

- **Reference of the port budgets.** ``at_mean_arrival`` picks the register whose clock arrival is nearest the
  mean, and it does so when the constraints are read. The ECO stage read them before extracting, so the pick
  was made on bare wires. On extracted wires the register it chose, ``u_decoder.u_fifo.waiting_q[516]``, sits
  3.1 ps after the dclk mean at the slow corner and 4.1 ps after it at the fast one::

      SLACK reference dclk slow u_decoder.u_fifo.waiting_q[516]$_DFF_P_/CLK early 263.66 late 302.11, mean of the registers 279.81 ps
      SLACK reference dclk fast u_decoder.u_fifo.waiting_q[516]$_DFF_P_/CLK early 156.30 late 178.68, mean of the registers 163.41 ps

  Sign-off reads the SPEF before the constraints and picks ``first_q[87]`` at SS (281.47 ps, the mean) and
  ``flip_q[27]`` at FF. The late pick cost the input paths 2.7 ps of setup and gave input hold up to 4.0 ps
  that sign-off does not see (``u_load_unit.beat_data[10]`` read +19.8 ps against +15.3 ps). This is the
  flow's own doing and is fixed below.
- **Extracted wires.** The flow's extraction gives 163.5 pF of wire capacitance where sign-off's SPEF gives
  151.1 pF on the same 86,580 nets (+8.2%, median +9.3% a net), with 1.6% less resistance. Register paths
  lose 4 to 10 ps of setup to it, and hold at FF gains 0.1 to 0.2 ps. With sign-off's SPEF read in place of the
  extraction, the register endpoints of the table come within 0.3 ps of sign-off, except where tied inputs
  (next item) add to it. Both extractors work from the same rules file, and nothing here tells which one is
  right, so the flow keeps the more pessimistic figure.
- **Inputs tied together.** Synthesis tied two or three inputs of some AO33, AO332 and OA332 cells to one net
  (``_077743_`` A1 and B1, ``_098699_`` A1 and B1, ``_118106_`` A1, B1 and C1). The flow's timer times such
  inputs as switching together, sign-off's (OpenSTA) one at a time by the Liberty arcs. On the path into
  ``first_q[300]`` the two stages read::

      flow      57.65 ps  _077743_/B1 v -> Y v (AO33x2_ASAP7_75t_L), 50.77 ps  _098699_/A1 v -> Y v (AO332x1_ASAP7_75t_L)
      sign-off  51.36 ps                                             46.50 ps

  with the same wires, slews and loads, 10.7 ps in all. The ``state_q`` paths lose 7.8 to 11.3 ps the same
  way. The Liberty has no arc for two inputs switching at once, and two series devices that turn on together
  are slower than one, so the flow keeps its figure.
- **Reference at the outputs.** For an output delay against a reference pin, the flow's timer counts the
  reference as the capturing clock: its early arrival for setup and its late one for hold, with credit for the
  clock path that it shares with the launching register. Sign-off takes the late arrival for setup and the
  early one for hold, with no credit. At ``sts_valid`` the required times are, in session H below and in a
  scratch OpenROAD session on sign-off's own database, SPEF and libraries::

      flow      975.94 ps clock at u_decoder.u_state_rf.fin_q[424], +16.69 ps common path credit
      sign-off 1014.27 ps clock at u_decoder.u_inverse_rotator.first_q[87], no credit

  Outputs read 16 to 23 ps less setup in the flow and 10.5 ps less hold. The port budgets stand for registers
  outside the block, so which view is right is not settled here. The flow keeps the more pessimistic one. Its
  outputs keep at least 60.4 ps of setup (``sts_result[1]``) and, after the change, 42.6 ps of hold
  (``ahb_hrdata[25]``).

No other cause showed. Derates and uncertainty are the constraints' own in both (0.95 and 1.05, 0.90 and 1.10
on the macros, 20, 60 and 8 ps). The design has no generated clock, and register paths read the same slack to
0.1 ps with one corner or two in the session. A single-corner session moves only the port paths, and only
because it picks another reference register on bare wires. A session built as sign-off's (one corner,
sign-off's SPEF, constraints read between two reads of it, tied inputs one at a time) gave every endpoint of
the tables but the outputs within 0.9 ps of sign-off, +33.7 ps against +34.4 ps for the worst setup, and
+6.9 ps of hold as sign-off.

Experiments
-----------

Every session ran on the released ECO database with both modes, and the stage's own database written with
the change gave the same figures as session E, line for line. Slacks are in ps, setup at the slow corner
and hold at the fast one.

======= =========================================== ======== ======== ======== ======== ========= ========= =========
Session Setting                                     Worst    state_q  first_q  first_q  sts_valid beat_data Worst
                                                    setup    [1]      [312]    [300]    setup     [10] hold hold
======= =========================================== ======== ======== ======== ======== ========= ========= =========
A       ECO stage as released                       +19.8    +19.8    +30.2    +32.0    +61.0     +19.8     +7.0
B       A with sign-off's SPEF                      +23.8    +23.8    +37.1    +40.0    +58.7     +18.2     +6.9
C       A with one corner a session                 +30.2    +31.6    +30.2    +32.0    +48.2     +19.8     +7.0
D       A with tied inputs timed one at a time      +29.0    +31.2    +30.3    +42.6    +61.0     +19.8     +7.0
E       constraints read on extracted wires         +22.5    +22.5    +30.2    +32.0    +67.0     +15.8     +7.0
F       E with one corner a session                 +23.4    +23.4    +30.2    +32.0    +68.2     +15.7     +7.0
G       E with B and D                              +33.4    +35.6    +37.2    +50.6    +66.9     +14.9     +6.9
H       G with one corner a session                 +33.7    +35.8    +37.2    +50.6    +67.0     +15.1     +6.9
\-      sign-off, signoff-10                        +34.4    +36.5    +37.2    +50.7    +87.2     +15.3     +6.9
======= =========================================== ======== ======== ======== ======== ========= ========= =========

Session E is the change below. Session C picked
``u_decoder.u_lanes.g_lane[32].u_lane.old_magnitude_q[0]`` on bare wires, 9.2 ps before the slow mean, which
gave the input paths 11.8 ps more setup than session A for no reason in the layout. Sessions E and F pick on
extracted wires, and the two-corner pick (``u_decoder.u_app.write_data_q[32]``) lies within 0.15 ps of the mean
at both corners, so the second corner in the session costs nothing.

Change
------

``flow/eco.tcl`` reads the constraints after the extraction and extracts again, because the shift scenes only
come with the constraints (a session that extracted once read -23.0 ps of hold in shift mode, with no wires on
those scenes)::

     open_stage final
     set ::clock_tree_built 1
    -read_constraints {func shift}
    ...
     set_extraction_rules_file $platform/rcx_patterns.rules
     extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    +read_constraints {func shift}
    +extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

The stage was run with the change on the released final database, in a build folder of its own::

    ECO found setup 22.5 ps, hold 7.0 ps, 0 slew and capacitance violations
    ECO nothing to repair: setup 22.5 to 22.5 ps, hold 7.0 to 7.0 ps, 0 to 0 slew and capacitance violations

=============================== ========== ========== ==========
Figure                          before     after      sign-off
=============================== ========== ========== ==========
worst setup, flow (ps)          +19.8      +22.5      +34.4
worst hold, all modes (ps)      +7.0       +7.0       +6.9
fclk setup (ps)                 +899.6     +898.7
input hold, beat_data[10] (ps)  +19.8      +15.8      +15.3
output setup, sts_valid (ps)    +61.0      +67.0      +87.2
layout                          spares-2   unchanged
=============================== ========== ========== ==========

The worst figures still differ by 11.9 ps. On ``state_q[1]``, the flow's worst endpoint, the 14.0 ps that
remain are the wires (3.9 ps) and the tied inputs (11.3 ps), less the 1.3 ps by which the flow's reference
register lies before sign-off's. Both causes stay, since the flow is the more pessimistic there and nothing
shows it to be wrong.

Not done
--------

- Sign-off was not run again. The stage found nothing to repair, so the layout and sign-off's figures are
  those of signoff-10.
- The final, routing and tree stages also read the constraints before their parasitics. They were left as they
  are, and the reference that their repairs aimed at was not measured.
- Which extraction is nearer the silicon was not judged.
- ``compare_slack.py`` stops on a log that does not end in ``SLACK report done``, on a listed endpoint without
  a flow slack and on a ``sta.tsv`` slack line of the wrong shape, and ``compare_slack.tcl`` on an endpoint
  that is not in the design. Each was seen failing on such an input (a truncated log, a log without
  ``state_q[3]``, a slack line of five fields, and ``u_decoder.no_such_flop/D``).
