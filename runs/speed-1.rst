Speed grade: dclk at 625 ps
===========================

Release 2.0 runs dclk at 625 ps on release 1.3's outline, pins and macros. These runs found where 625 ps fails
and closed it, each one a full layout but the first. Sign-off's figures come from ``signoff run --only timing``
(``--only power,ir`` where named), each with its own ``--out``. The flow's figures are the ECO stage's.

Release 1.3 at 625 ps (speed-1)
-------------------------------

Release 1.3's routed layout, timed by sign-off under the constraints at 625 ps. Only func at SS fails; TT, FF and
shift pass. ``scripts/path_classes.py`` counts the failing endpoints by class from sign-off's endpoint table and
splits the worst path of each class:

=================== ======= ======== ========= ===== ======= ====== ======= ======= ====== =====
class               failing worst ps TNS ps    cells cell ps wire ps launch  capture skew   CRPR
=================== ======= ======== ========= ===== ======= ====== ======= ======= ====== =====
ranking tree        36      -42.7    -1,147    23    606.7   3.4    336.9   294.1   -42.9  30.2
ports               32      -41.7    -600      8     210.9   10.4   (reference register)
inverse rotator     584     -37.2    -6,200    19    604.4   2.1    331.7   290.0   -41.7  29.2
issue control       1       -36.3    -36       19    596.4   5.3    333.7   292.9   -40.7  22.8
status counters     12      -34.7    -155      22    598.4   4.9    331.3   288.2   -43.1  30.0
lane loop           14      -10.7    -78       13    554.4   7.8    333.5   288.4   -45.1  14.4
=================== ======= ======== ========= ===== ======= ====== ======= ======= ====== =====

The rotator (+1.2 ps), the register-file read (+70.3) and write (+409.7), the APP and FIFO macro paths (+28.9)
and the crossings (+356.3) do not fail. Cell delay includes the launching flop's clock-to-output, and the timer
puts a wire's load into the delay of the cell that drives it, so the wire column holds only the wires' own RC.
The ranking tree's worst path has 20 logic levels of AO and OA gates, the inverse rotator's six full adders of
the Q plus R sum and three multiplexer levels. The 5% derate on a 300 ps clock tree costs each register path
41 to 45 ps before reconvergence credit. The plan that follows from the table is in the specification, section
*Speed grade of release 2.0*.

Runs
----

================= ========= ====== ====== ======= ======= ======== ======== ====== =====================================
run               flow      setup  hold   hold    cells   overflow overflow power  change
                  setup ps  SS ps  FF ps  cells           (router) (scratch) mW
================= ========= ====== ====== ======= ======= ======== ======== ====== =====================================
speed-2           +5.4      +8.8   +3.7   3,661   82,059  385      -        -      constraints at 625 ps, RTL and flow
                                                                                   as release 1.3
speed-3           +4.9      +5.5   +3.0   2,703   80,503  257      323      264.5  ranking tree compares every pair,
                                                                                   SLVT clock buffers
speed-4           +11.4     +20.9  +4.4   3,375   81,677  662      610      -      port handshakes chosen last in the
                                                                                   sequencer, hold repaired to 7 ps
speed-5           +11.4     +20.4  +5.3   3,487   81,789  662      -        -      speed-4's layout with the north
                                                                                   inputs held 3 ps tighter in the
                                                                                   ECO stage
speed-6           +15.0     +17.3  +4.8   3,192   81,432  452      425      -      the command port closes with the
                                                                                   synchronized fclk reset request
speed-7           +15.0     +17.0  +6.5   3,208   81,448  452      361      264.8  speed-6's layout with the macro
                                                                                   clock pins held 2 ps tighter in
                                                                                   the ECO stage
================= ========= ====== ====== ======= ======= ======== ======== ====== =====================================

Overflow (router) is the global route that the detailed router follows, in tracks over the adjusted capacity;
speed-2 ran before the route stage printed it, and the figure is the router's own warning (GRT-1276). Overflow
(scratch) is ``make report-congestion``, a global route of the finished layout from scratch.

speed-2. The flow alone closes most classes at 625 ps: the inverse rotator, issue control, status counters and
lane loop all come above +25 ps at SS, since repair now has a period to work to. The port paths remain, with
cmd_valid into the sequencer state at +8.8 ps, and hold at FF is +3.7 ps on an APP to register-file path.

speed-3. The ranking tree's pick compares every pair and selects one-hot, and the clock tree uses SLVT buffers.
The dclk insertion at the port registers fell from 284 to 254 ps (late, SS), and the flow's worst setup after
the tree from -12.0 to -5.3 ps. Sign-off's worst became sts_ready into the sequencer state (+5.5 ps), with every
other class above +27 ps. Power was 264.5 mW and IR drop passed (``--only power,ir``).

speed-4. The sequencer takes the state that a handshake at cmd_valid, rpl_ready or sts_ready brings last, and
hold is repaired to 7 ps. Ports rose to +20.9 ps. Hold rose to +4.4 ps, on llr_data[2]: its register clocks
27 ps after the port budgets' reference register, and sign-off reads the north inputs 2.6 ps and more below the
flow. The global route from scratch reads 610 tracks over, against 323 in speed-3 on the same floorplan. Of
those, 264 lie over the lower half of the middle state macro, where FIFO3's and the lanes' wires cross it on M6
(speed-3: 25). Without any hold cell the same placement reads 544, so the placement, not the hold repair, makes
the difference.

speed-5. The ECO stage repairs the north inputs against a minimum input delay 3 ps below the constraints' and
sets it back for its reports. It added 112 cells, and hold at FF is +5.3 ps on a FIFO macro input, every port
above +6.6 ps. A first version that also held the control inputs tighter padded cmd_valid and took the flow's
setup from +11.4 to +2.0 ps, so the control inputs keep their constraint.

speed-6. The RTL change for the bench at 625 ps (below) gave a new netlist and placement. Setup is +17.3 ps at SS
on cmd_valid into the sequencer, and the global route from scratch reads 425 tracks over. Hold at FF is +4.8 ps
on one endpoint, a FIFO macro's write data, where the flow reads +7.0 ps.

speed-7. The ECO stage also gives the macros' clock pins 2 ps more hold uncertainty while it repairs, which
added 16 cells. Sign-off reads setup +17.0 ps at SS and hold +6.5 ps at FF in both modes. The stages before the
ECO are speed-6's, and the global route from scratch reads 361 tracks over, 64 fewer than on speed-6 with 16
more cells, which shows how much the figure moves from one route to the next. This is release 2.0's layout, and
its whole sign-off is signoff-14 (runs/signoff-14.rst).

Checks seen to fail. ``scripts/path_classes.py`` stops on an endpoint table without slack lines and on a slack
line of other than seven fields. The floorplan check's new outline item fails on a copy of the placed DEF
whose die is 303.48 x 151.74 um (the aspect item passes on it). The power report stopped on the first workload
run of release 2.0, which ran at the bench's 714 ps against the constraints' 625 ps, and passes with the period
from design.json. ``make equivalence-reference`` against release 1.3's RTL passes on the netlist of commit
da27478 and fails at cmd_ready on that of commit af35ffe.

Hold cells by cause (``make report-hold``, func): 2,176 on macro data, 431 behind ports, 285 on flop D pins
and 296 on scan inputs. The flop D cells sit where the capture clock comes a median 24 ps after launch, and
175 of them, with 80 of the scan input cells, would not be needed for a margin of 5 ps. The clock tree was not
tightened for them.

The bench at 625 ps
-------------------

The sign-off bench check runs the bench at the constraints' period, and at 625 ps its reset_f and test_mode
runs fail on release 1.3's RTL: cmd_ready is still high 16 dclk edges (10 ns) after frst_n falls (3 and 1
misses). The fclk reset reaches the command port through the fclk reset synchronizer, the crossing reset's
request, its dclk synchronizer, the crossing hold, the configuration's valid bit and cmd_ready's register, up to
7.5 ns and five dclk edges, which fit in 16 edges at 714 ps and not at 625 ps. The configuration's valid bit
now also falls with the synchronized request, two edges earlier, and both runs pass at 625 and 714 ps.

A metal-only change on release 2.0 (metal-4)
--------------------------------------------

To show that the metal-only procedure stays usable, a scratch copy of the metal stage with two flops in its
``hold_pads`` ran on speed-7's ECO database, and a scratch configuration with a ``[frozen]`` table (start: that
ECO DEF, the integration notes' keep list, the two spares and two flops under ``except``) judged it::

    METAL hold pad on u_load_unit.beat_data[2]$_DFF_P_ from spare_1_5_5 (BUFx2_ASAP7_75t_L), 12.0 um from the flop
    METAL hold pad on u_decoder.u_sequencer.tag_q[0]$_DFFE_PP_ from spare_6_5_5 (BUFx2_ASAP7_75t_L), 4.5 um from the flop
    METAL 4 nets routed again
    METAL cells: 0 added, 0 removed, 0 moved or changed
    METAL 0 router violations, 0 wiring faults
    PASS  frozen       9 of 9 items passed, 329 s

Neither copy is kept, and the change's timing was not signed off.
