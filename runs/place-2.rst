Scan outputs gated in functional mode
=====================================

Run place-1's early sign-off failed because the functional constraints gave the scan ports a delay that the
locked limits do not budget, and cutting them instead left them without a delay. This run holds ``scan_in``
low by case analysis in functional mode, and ``flow/scan_stitch.tcl`` ends each chain in an AND gate with
scan_en before ``scan_out``. In functional mode the scan outputs are then constants, as the RTL's tie-low has
them, and shift mode times both.

=================================== =========== ===========
Figure                              place-1     place-2
=================================== =========== ===========
early sign-off                      FAIL (sdc)  PARTIAL
exceptions                          10          11
dclk setup, ideal clocks            +29.2 ps    +37.6 ps
dclk hold, ideal clocks             -14.3 ps    -14.3 ps
cells after repair (without taps)               83,996
cell area after repair                          13,484.9 um2
floorplan check                     26 of 26    28 of 28
=================================== =========== ===========

The early run now passes ``lock``, ``placement`` (taps), ``exceptions``, ``constrained`` and ``sdc`` in both
modes at all three corners. The floorplan check gained two items, the SLVT share (9.2% of 83,996 cells after
repair) and the gating of every scan output by scan_en.
