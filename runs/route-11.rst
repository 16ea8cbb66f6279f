Hold repair with the HB delay cells
===================================

Route-10 signed off with 18,819 hold buffers, against the 11,000 to 12,800 that the plan budgeted. All of them
were BUFx2 and BUFx4, since the flow bars the kit's fractional-drive cells (``*xp*``) from repair, and with them
the HB delay cells. Traced from each buffer's output on route-10, 10,478 drove another hold buffer, 3,897 a scan
input, 1,990 a flop's D and 161 a macro pin, so most hold paths needed a string of two or three buffers.

Commit 93ac939 frees the HB cells for repair in every stage and changes nothing else. The flow then placed
14,780 hold cells (10,019 HB1xp67, 1,941 HB2xp67, 890 HB3xp67, 1,924 HB4xp67 and 6 others), of which only 4,844
drive another hold cell.

=============================== ============== ==============
Figure                          route-10       route-11
=============================== ============== ==============
hold buffers                    18,819         14,780
cells after routing             93,657         90,470
cell area                       14,056.5 um2   13,573.6 um2
placed utilization              67.5%          66.4%
densest 10 um bin               98.0%          87.7%
dclk setup, flow, extracted     +11.0 ps       +31.7 ps
worst hold, flow, extracted     +6.2 ps        +7.1 ps
global-route overflow           2,297          2,891
router violations               0              0
SLVT share                      7.0%           6.0%
=============================== ============== ==============

The hold buffers are still about 2,000 over the plan's budget. Global routing left more tracks above its
adjusted capacity, all within the tracks that exist, and detailed routing closed with no violation. Both
layouts come from the same synthesized netlist and the same 8 threads, and the flow gave the same figures in a
separate clone. Sign-off of route-11 is run signoff-8.
