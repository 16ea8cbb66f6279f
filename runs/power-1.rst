Power by group on spares-2
==========================

Sign-off gives the power of the block as one figure (257.3 mW on spares-2, of which 58 mW is the
specification's fixed figure for the 20 macros). To see where it goes, ``make report-power``
(``scripts/report_power.tcl``) now splits the power at TT into groups of cells. It runs the testbench's
workload run on the ECO stage's netlist, dumps the activity of every net of the block, and reads that dump in
the router's OpenROAD shell on the ECO stage's database, with the TT Liberty of the LVT and SLVT cells, the
macros' own Liberty and the parasitics that the final stage's extraction rules give. Everything below is on
the spares-2 layout (the ECO database of release 1.1) with 4 threads.

Activity
--------

The workload run is ``+test=workload`` of the locked testbench, in four states, with the kit's cell models
and the project's macro models. The gate models of the other checks delay every flop output by 50 ps, and the
bench fails a handshake output that changes after its clock edge. The first attempt with those models stopped
after 40 such lines::

    BENCH FAIL [workload] t=51.815 ns: a dclk handshake output changed 0.050 ns after the last dclk edge: ...

The power run therefore takes a copy of the models without that delay (``map_cells.py --clock-to-output 0``
into ``build/checks/power/cells``). It passes the whole run, every decoded word compared::

    run workload: 18680 dclk cycles, 11 commands (8 offered early), 0 replays (0 answered ahead), 1100 beats taken (0 stale, 0 after a load closed), 0 errors
    BENCH PASS

The simulator's own activity file lists the nets of the block but not the pins of the cells, and
``read_saif`` annotated only the 6,760 pins of the ports and macros from it. The dump module
``sim/power_dump.sv`` therefore writes a VCD of the block's nets alone (level 1, 1.8 GB for the 13.3 us run),
and ``read_vcd -nets`` gives each net's signal to every pin on it::

    POWER activity workload.vcd, 335667 pins, 0 unannotated (limit 335), read in 120 s

The limit is 0.1% of the pins. A logic pin carries about 0.2 uW on average, so a gap of that size moves the
total by well under 0.1 mW. The clock and enable pins of the flops and macros are checked one by one, since a
macro clock pin alone is worth 3.8 mW.

The run has no cell delays, so glitches are not counted, as in sign-off's own run. Being four-state, it also
leaves some nets unknown until they are first written: 88,533 of the 92,717 nets in the dump are known within
500 ns of the start, but 1,998 stay unknown for more than 12 us. They lie behind registers such as
``u_decoder.u_unload.entries_q`` (384 flops), the ranking's pin and best-candidate registers and the unload
gearbox's held data, and none of them reaches a checked output. An unknown net counts no transitions.

Groups
------

Synthesis flattens the design. The registers, clock gates and macros keep the names of their RTL units, but
48,385 logic cells are named ``_N_`` and 440 more ``remapN`` by timing repair, so the unit patterns match no
logic cell at all. Every cell falls in exactly one group, by the first rule that holds:

======================================= ================================================================
Group                                   Rule
======================================= ================================================================
SRAM macros                             the 20 ``fake*`` macros
spare and tie cells                     named ``spare_*``, or a TIEHI or TIELO cell
clock tree buffers and gates            named ``clkbuf_*`` or ``macro_clock*``, an ICG cell, or a buffer
                                        or inverter whose input net comes from dclk or fclk through the
                                        tree (no cell beyond the first three kinds was found)
hold cells                              named ``hold`` and a number, the name that hold repair gives
flops                                   SDFH and DFFHQN flops and the DLLx1 lockup latches
port buffers                            named ``inputN``, ``outputN`` or ``*_portN``
repair buffers                          named ``rebufferN``, ``splitN``, ``load_slewN``, ``wireN`` or
                                        ``max_lengthN``
logic by unit                           a ``_N_`` or ``remapN`` cell takes the unit of every register,
                                        clock gate and macro that its outputs reach through logic and
                                        buffers; where these lie in several units it is shared, and where
                                        they lie outside the seven units, or at an output port, it is other
                                        logic
other logic                             any other named cell (scan output gates, reset synchronizer gates)
======================================= ================================================================

The units are lanes (``u_decoder.u_lanes*``), forward rotator (``u_decoder.u_rotator*``), inverse rotator
(``u_decoder.u_inverse_rotator*``), register file (``u_decoder.u_state_rf*``), ranking
(``u_decoder.u_ranking*``), FIFO and memory interfaces (``u_decoder.u_fifo*``, ``u_decoder.u_app*``,
``u_decoder.u_flip*``, ``u_decoder.u_state_memory*``) and AHB registers (``u_registers*``). The load unit,
unload, issue, scoreboard, write-back and sequencer fall under other logic.

All 7,268 cells named ``hold*`` are HB delay cells. The other 979 HB cells are port buffers from the resize
stage (``input*``, ``output*``) and repair buffers (``rebuffer*``, ``load_slew*``), which the hold repair
does not name that way, so they are counted as port and repair buffers.

A flop's clock-pin part is its internal power in a second pass in which every pin of the flop but CLK is
held still at its own duty. The rest of its internal power, its switching power (the output net) and its
leakage are flop data. Both flop rows describe the same 19,436 cells, which the total counts once. Fill and
tap cells (383,380) carry no power and are left out. The groups must add up to the design's own total within
0.01%.

Results
-------

``make report-power`` on spares-2::

    POWER group                                cells   area um2   internal  switching    leakage   total mW
    POWER SRAM macros                             20    15364.7    120.698      2.733      2.578    126.009
    POWER clock tree buffers and gates           878      171.2      3.509      8.056      0.003     11.568
    POWER flop clock pins                      19436     7116.7     22.483      0.000      0.000     22.483
    POWER flop data                            19436     7116.7      8.002      6.546      0.080     14.628
    POWER hold cells                            7268      471.2      0.515      1.356      0.002      1.874
    POWER spare and tie cells                   2232      187.4      0.262      0.000      0.001      0.263
    POWER lanes logic                          14164     1456.3      1.537      1.710      0.012      3.258
    POWER forward rotator logic                 4047      503.0      1.068      1.091      0.003      2.161
    POWER inverse rotator logic                 7337      883.2      1.840      2.549      0.012      4.400
    POWER register file logic                   1927       84.7      0.008      0.015      0.001      0.024
    POWER ranking logic                         2497      243.1      0.346      0.284      0.007      0.637
    POWER FIFO and memory interface logic       8271      705.2      0.954      3.101      0.012      4.067
    POWER AHB registers logic                   1494      133.1      0.001      0.001      0.005      0.007
    POWER logic shared by units                 3140      201.0      0.286      1.382      0.002      1.670
    POWER other logic                           5966      549.9      0.350      0.569      0.006      0.925
    POWER port buffers                          1550      125.6      0.357      0.265      0.001      0.623
    POWER repair buffers                        3537      295.6      0.728      5.179      0.012      5.919
    POWER total                                83764    28491.8    162.941     34.837      2.736    200.514

The table is also written to ``build/checks/power/power.csv``, and each cell's group and power to
``instances.csv`` beside it. The macros take 63% of the power. The flops' clock pins take 11%, more than the
logic of all units together (17.1 mW, or 23.7 mW with the port and repair buffers). The register-file logic
is nearly all inverters of very low activity, since its entries are written through clock gates and need no
input muxes. The macro figures rest on the macros' abstract Liberty and are estimates.

Macro clock pins
----------------

Every macro clock pin costs 1.345 pJ at each edge whatever its enable, where the macros' Liberty gives no
other pin more than 0.23 pJ a transition. The enable duty is the share of the run in which ``ren_in``,
``wen_in`` or ``ce_in`` is high, and the idle figure is each clock pin's power times the low share of its
enable. The clock-pin power is the internal power of a pass with every other macro pin held still, and a third
pass holds the write clock too, to split a register file's two clocks.

=============================== ====== ========== =========== ============= ==============
Macros                          Count  Power (mW) Clock pins  Enable duty   Idle edges
                                       each       (mW) each                 (mW) each
=============================== ====== ========== =========== ============= ==============
APP (fakeregfile_128x64)        9      7.69-8.02  7.535       0.836 / 0.894 1.236
flip (fakeregfile_128x64)       3      7.68-7.69  7.535       0.888 / 0.894 0.844
V2C FIFO (fakeram7_64x256)      5      3.95-4.20  3.768       0.835         0.622
state (fakeram_256x128)         3      3.95-4.06  3.768       0.612         1.462
all                             20     126.009    120.560                   21.147
=============================== ====== ========== =========== ============= ==============

The duties of the register files are read / write. The macros spend 95.7% of their power on clock edges and
16.8% on edges while the enable is low, 21.1 mW in all. The state memories idle longest. The duties agree
with sign-off's activity file to the third digit.

Correction
~~~~~~~~~~

The split of a register file's clock power between its read and write clocks above is wrong. The third pass,
with the write clocks held still, changed nothing, because the timer keeps a clock pin at its clock's
activity, so the whole clock power of each register file was counted against the read enable's duty. The
two clock pins cost the same energy an edge, and the report now splits them by their edge rates. Run again on
spares-2 (``make report-power``, commit of release 1.2) it gives 1.017 mW of idle edges for each APP macro and
0.821 mW for each flip macro, and 19.113 mW (15.2%) for all macros, in place of 21.147 mW. The group table is
unchanged. The macro clock gates of release 1.2 saved 19.1 mW (runs/power-2.rst).

Comparison with sign-off
------------------------

Sign-off's power check on spares-2 gave 257.29 mW, its per-instance table 199.29 mW, and the specification's
fixed 58 mW for the macros makes up the rest. Our total is 200.51 mW, and 258.51 mW with the same 58 mW, so
1.22 mW (0.6%) above sign-off. The table below sums sign-off's per-instance table by our groups (the two flop
rows together). A scratch run of the same report with sign-off's own SPEF in place of the extraction separates
the parasitics from the activity.

=============================== =========== =========== ========= =================== =========
Group                           Ours (mW)   Sign-off    Ours -    Ours with sign-off  Against
                                            (mW)        sign-off  SPEF (mW)           sign-off
=============================== =========== =========== ========= =================== =========
SRAM macros                     126.009     125.879     +0.1%     125.880             0.0%
clock tree buffers and gates    11.568      11.254      +2.8%     11.255              0.0%
flops, clock and data           37.110      36.912      +0.5%     36.758              -0.4%
hold cells                      1.874       1.850       +1.3%     1.850               0.0%
spare and tie cells             0.263       0.262       +0.1%     0.262               0.0%
lanes logic                     3.258       3.205       +1.7%     3.201               -0.1%
forward rotator logic           2.161       2.112       +2.3%     2.112               0.0%
inverse rotator logic           4.400       4.307       +2.2%     4.307               0.0%
register file logic             0.024       0.023       +4.0%     0.023               0.0%
ranking logic                   0.637       0.626       +1.6%     0.627               0.0%
FIFO and memory interface logic 4.067       3.956       +2.8%     3.933               -0.6%
AHB registers logic             0.007       0.006       +1.3%     0.006               +0.7%
logic shared by units           1.670       1.615       +3.4%     1.616               0.0%
other logic                     0.925       0.899       +3.0%     0.900               +0.1%
port buffers                    0.623       0.606       +2.8%     0.606               0.0%
repair buffers                  5.919       5.779       +2.4%     5.780               0.0%
total                           200.514     199.292     +0.6%     199.115             -0.1%
=============================== =========== =========== ========= =================== =========

The causes are these:

- **Parasitics.** Internal power agrees (162.94 against 163.06 mW) and leakage exactly, but our switching
  power is 34.84 mW against sign-off's 33.50 mW (+4.0%). The final stage's extraction gives 163.5 pF of net
  capacitance in all, sign-off's SPEF 151.1 pF (+8.2%, with coupling entries where ours has none). The groups
  above 2% are those with a large switching share (43% for the port buffers, up to 87% for the repair
  buffers). With sign-off's SPEF every group comes within 0.7% of sign-off, and all but the flops, the memory
  interfaces and the AHB registers' 6 uW within 0.1%.
- **Activity.** Sign-off's activity file, summed over all 329,813 pins that both name, is within 0.15% of
  ours. Of the 11,386 pins that differ by more than 1%, 7,511 lie on nets that are unknown for more than
  100 ns in our four-state run, and they hold 99.6% of the difference in transitions. The others differ by a
  few transitions at the start, where sign-off's two-state run begins from drawn values. The cells on the
  1,998 nets that stay unknown carry 0.17 mW more in sign-off's table (0.15 mW in flops, 0.02 mW in the memory
  interfaces), which is the remaining gap of the scratch run.
- **Macro power.** The same in both (120.70 mW internal, 2.58 mW leakage). The 0.13 mW between the first two
  columns is the switching of the macros' output nets, again parasitics.

Run times
---------

The machine was shared, with a load average between 6 and 8 during the make runs.

=============================== =============== =============== ===============
Step                            First run       Empty group     Last run
=============================== =============== =============== ===============
workload run with the dump      163 s           185 s           195 s
report session                  143 s           not taken       154 s
of which ``read_vcd``           120 s           126 s           130 s
whole ``make report-power``     5 min 7 s       5 min 34 s      5 min 51 s
=============================== =============== =============== ===============

The run with the empty group stops near the end of the report session. The same workload run without the
dump took 61 and 72 s in two runs, so the dump costs about 100 s of simulation and two minutes of reading,
most of the target. The simulation and the report session each use 4 threads. The target stays under 6
minutes at this load, but with little to spare.

Failing on bad input
--------------------

The report was seen failing on each of these:

- a missing dump, with the report step run as the target runs it but ``CHECK_ACTIVITY`` naming a file that
  does not exist::

      POWER FAIL: no activity file .../build/checks/power/missing.vcd

  Through make, ``POWER_ACTIVITY=/nonexistent/workload.vcd`` does not get that far. The simulator only warns
  that it cannot open the dump and then ran far slower than with it, and we stopped it after 731 s, which
  failed the target (``FAIL: simulator exit 143``).

- a unit pattern that matches nothing, with ``POWER_UNITS='lanes u_decoder.u_lane_array*' make
  report-power``, which moved the lanes' 14,164 logic cells to other logic::

      POWER FAIL: groups without cells: lanes logic

- a log of a run that did not pass (the first attempt above), given to the report step::

      POWER FAIL: the workload run did not pass, log .../build/checks/power/scratch/delayed_models.log

Not checked
-----------

Glitch power, which a run without cell delays cannot show. The activity of the 1,998 nets that stay unknown.
Corners other than TT. The report runs in CI among the project checks (``PROJECT_CHECKS`` in the
Makefile), after the layout.
