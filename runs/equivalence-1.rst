Equivalence: macro clocks behind clock gates
============================================

The first equivalence check of a final netlist against the RTL (``make equivalence``, run route-3) ended::

    Found difference for PO: u_decoder.u_fifo.g_macro[1].u_ram.u_macro.clk (index 0)
    diagnosis: points that differ (6): u_decoder.u_app.g_macro[1].u_regfile.u_macro.rclk,
      u_decoder.u_app.g_macro[1].u_regfile.u_macro.wclk, u_decoder.u_fifo.g_macro[0].u_ram.u_macro.clk ...
    diagnosis: suspect: u_registers.u_snapshot_send.u_gate.u_icg (ICGx2_ASAP7_75t_L) net _021665_
    Verdict: NOT-EQUIVALENT (exit 1)

Before the clock tree, ``flow/cts.tcl`` takes the macros' clock pins off dclk and afterwards hangs each on the
leaf net of the nearest flop of the same clock, so that the macros are clocked with their flops and not on a
tree of their own. It matched the clock by the port that a leaf comes from, through clock gates too, so macros
next to gated flops were hung behind a gate: A1's read and write clocks behind the snapshot crossing's gate,
FIFO 0 and 1 behind the FIFO's own gate. Sign-off's timing would not have shown it.

The stage now follows a leaf back through tree buffers and inverters only, and takes a leaf whose source is
the macro's own net from the RTL (dclk for all 20). The check then passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers
    free (not paired one to one), assuming inputs held at constants: scan_en=0; ... golden_x: dont_care;
    control_rule: off; boxes, compared at their pins alone: 20

================================ ============== ==================
Figure                           route-3        route-4
================================ ============== ==================
equivalence                      not equal      equal
dclk latency at flops            not recorded   280.7 to 303.1 ps
dclk skew (tree builder)         not recorded   22.4 ps
hold buffers at the tree         not recorded   13,291
dclk setup, extracted            +10.0 ps       +19.3 ps
dclk hold, extracted             +5.4 ps        +5.1 ps
router violations                0              0
cells (no taps or fill)          101,159        99,490
cell area                        14,699.7 um2   14,618.6 um2
================================ ============== ==================

The check holds scan_en at 0 and pairs registers freely; it does not check the scan chains, whose shift is
simulated by the project's scan check.
