Spare cells for metal-only changes
==================================

The released layout (route-12) held no spare cells, so any later fix would have needed new base masks. A new
layout stage, ``flow/spares.tcl``, runs between scan stitching and the resize stage and places groups of spare
cells on the globally placed design, with their settings in the SPARES section of ``flow/settings.tcl``. Each
group holds two INVx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, two AO22x1, an XOR2x1, a BUFx2 and two
DFFHQNx1, with a TIEHIx1 and a TIELOx1 for their inputs. The specification's section Floorplan gives the plan.
All runs below start from route-12's synthesized netlist and placement, on 8 threads, in a build folder of
their own.

Run spares-0, with an earlier version of the stage that placed 88 groups, tied the spare flops' clock pins
low like their D pins. The resize stage's ``check_setup`` then listed every one of them as an unclocked
register pin (``There are 176 unclocked register/latch pins``), where sign-off's constrained check wants
``check_setup`` clean, and the run was stopped during routing. The flops have been clocked from dclk since then.

In spares-1 the spare flops hung on dclk from the spares stage on, so the tree builder took them as 152 more
sinks. Its tree came out with 1,554 buffers where route-12's had 996. Only 17,494 of the 19,407 successive
chain pairs then shared a leaf, against 18,110 in route-12, and the layout took 9,160 hold cells, 1,259 more
than route-12.

In spares-2 the clock-tree stage takes the spare flops' clock pins off before the tree and, once it is built,
connects each one to the leaf net of the nearest flop clocked straight from dclk. That is the layout kept::

    SPARES 76 groups, 58 on a 12 x 6 grid of 24.9 x 24.5 um and 18 near far flops, 1064 spare cells of 136.3 um2, 152 tie cells
    CLOCK 152 spare flops on the leaf nets of their nearest flops
    SCAN reordered by leaf: 10588 to 18333 of 19407 successive flop pairs share a leaf, 4 buffers removed
    ROUTE 0 router violations, 0 wiring faults
    ECO nothing to repair: setup 19.8 to 19.8 ps, hold 7.0 to 7.0 ps, 0 to 0 slew and capacitance violations

============================== ========== ========== ==========
Figure                         route-12   spares-1   spares-2
============================== ========== ========== ==========
spare and tie cells            0          1,216      1,216
cells after routing            83,498     86,557     83,744
cell area (um2)                13,047.2   13,356.3   13,127.1
placed utilization             65.22%     not taken  65.40%
hold cells                     7,901      9,160      7,268
dclk setup, flow (ps)          +28.9      +22.5      +19.8
worst hold, flow (ps)          +6.8       +7.1       +7.0
global-route overflow          1,771      1,136      1,876
router violations              0          0          0
farthest flop from a group     no groups  22.5 um    22.5 um
setup, sign-off at SS (ps)     +35.0      not run    +34.4
hold, sign-off at FF (ps)      +6.7       not run    +6.9
============================== ========== ========== ==========

The flow's slacks are on extracted wires at the ECO stage. The density by thirds is 45.7%, 53.6% and 41.0% of
the free area from west to east (route-12: 45.4%, 53.0% and 41.0%), and the densest 10 um bin 87.2% (84.4%).
Every spare and tie cell stands in the ECO stage's DEF at the place and orientation that the spares stage gave
it.

``make report-spares`` on spares-2::

    SPARES all                    |  1064 |   136.3, in 76 groups with 152 tie cells
    SPARES 2204 inputs, 0 not tied to a tie cell; 152 flop clock pins, 0 not from dclk; 0 outputs connected; 0 cells not fixed or not dont_touch
    SPARES 19430 flops, mean distance to the nearest group 10.4 um, largest 22.5 um (limit 25.0 um)
    SPARES report done

The check failed on route-12's ECO database (``SPARES FAIL: no spare cells named spare_* in ...``), with
``SPARE_REACH=15`` in the environment on spares-2 (``a flop lies 22.5 um from its nearest group, beyond
15.0 um``), and on a copy of spares-2 in which one NAND2 input was moved from its tie net onto an inverter's
output and the NAND2 was left PLACED, which failed on the untied input, the connected output and both cells.

The setup loss comes from the tree. The tree builder saw the same 19,021 sinks as in route-12, slightly moved
by legalization around the fixed groups, and built a tree with 793 buffers whose insertion at the port
registers is 305.3 ps at SS against route-12's 282.5 ps (``make report-clock``). The worst path runs from the
input ``sts_ready``, whose budget counts from that mean arrival, to the sequencer's ``state_q[1]``, whose leaf
clocks 40 ps before it. No spare cell lies on the path. The dclk skew is 34.5 ps at SS (route-12: 35.0 ps).

Sign-off ran on spares-2 in two parts with ``-j 6``, each with its own output folder, and both ended in
SIGNOFF PARTIAL with every check that ran passed. The first ran ``--only
structure,equiv,crossings,placement,constrained,clocks,slack,electrical``::

    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed

The second ran ``--only lvs,routing,antenna``::

    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

The configuration needed no entry for the spares: the structure check raised no constant output or unread
input for them, and equivalence with the synthesized netlist held with the 152 spare flops in the final one.
The worst setup path at SS is ``sts_ready`` to the sequencer's ``state_q[3]`` (+34.4 ps), utilization 65.40%,
the dclk port skew 16.4 ps of the 35.7 ps window (signoff-9: 8.1 ps) and the clock slew at TT 43.0 ps
against 60 (signoff-9: 30.8 ps). The larger slew is the tree's, whose largest slew at a register rose from
32.6 to 39.0 ps in the builder's own report, before the spare flops joined it. The early sign-off run on the
resize stage's DEF passed lock, placement, exceptions, constrained and sdc, and the project's equivalence check
proved the routed netlist equal to the RTL. ``make check``, ``check_routed``, ``flow_slack``, ``check-scan``,
``report-rf``, ``report-clock`` and ``report-hold`` passed. The register file's worst port, R2, has +60.1 ps at
SS (route-12: +95.1 ps).

By class in shift mode, the hold cells on macro pins rose from 2,094 to 2,420, on scan inputs from 765 to 784
and on flop D pins behind a port from 1,111 to 1,251, and those on other flop D pins fell from 3,930 to 2,813. The macros now clock 7.8 ps after the flops that write
them (median, route-12: 4.1 ps), since the macro clock buffers hang from a different tree.

Not checked on spares-2: the whole sign-off, DRC, gate-level simulation, power and IR drop, the hand-off
views, and the checks that do not read the layout (bench, coverage, mutants, the four-state reset and FIFO
benches). The spare flops' clock power is the timer's figure at TT with its default activity, not the
workload's. No metal-only change has been made on the groups yet, so the procedure in the integration notes
is untried.
