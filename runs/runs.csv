run,commit,stage,dclk_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
place-1,e8215b7*,resize,29.2,0.0,-14.3,,,,,first full size; ideal clocks
place-2,bba7e5e*,resize,37.6,0.0,-14.3,,,13484.9,83996,scan outputs gated by scan_en; ideal clocks
route-1,d40f052*,route,11.2,0.0,4.8,425,1067,14178.4,94675,violations at three register files; global-route estimates
route-2,d40f052*,route,7.9,0.0,5.0,1307,0,14516.1,98774,macros on the 0.432 um grid; global-route estimates; hold -6.0 once extracted
route-3,b8c0158*,final,10.0,0.0,5.4,,0,14699.7,101159,hold repaired on extracted wires; netlist not equivalent
route-4,da41203*,final,19.3,0.0,5.1,1226,0,14618.6,99490,macro clocks off gated leaves; equivalent to the RTL
route-5,78661dd,final,36.7,0.0,5.1,883,0,14661.4,101325,shift mode repaired from the tree on; sign-off slack passes (setup +31.6 ps; hold +3.5 ps)
route-6,638fe48,final,30.2,0.0,5.2,1009,0,14352.3,97460,every port buffered and its buffer kept through repair
route-7,86432fd,final,24.5,0.0,8.2,1026,0,14214.4,95489,macro clocks on buffers of their own; no clock pin above 60 ps at the slow corner
route-8,1f9cd9e,final,9.2,0.0,6.1,1007,0,14176.0,95339,scan-enable tree repaired with its case analysis off
pdn-1,2dcfca7,final,23.9,0.0,6.3,,0,14164.3,95241,M5 at 5.4 um and the M8 and M9 mesh at 10.8 um; IR drop 6.3% VDD and 5.8% VSS
route-9,7e281cf,final,4.9,0.0,7.0,1715,0,14265.6,96065,M7 straps under the mesh; sign-off drc, lvs, grid, electrical and slack pass
pdn-2,1813db8,final,26.5,0.0,5.3,,0,14055.5,94410,M5 at 5.4 um and M7 to M9 at 10.8 um; IR drop 3.39% VDD and 3.09% VSS
route-10,2d72f26,eco,11.0,0.0,6.2,2297,0,14056.5,93657,M6 straps at 5.4 um; ECO stage finds nothing; SIGNOFF PASS (signoff-7)
route-11,93ac939,eco,31.7,0.0,7.1,2891,0,13573.6,90470,HB delay cells free for hold repair; 14,780 hold buffers against 18,819
hold-1,4555074*,eco,8.0,0.0,7.2,1253,0,13040.8,83184,chains reordered by leaf after the tree; macro clock two levels above its leaf; dclk skew 58.5 ps
hold-2,4555074*,eco,16.9,0.0,7.3,1020,0,13029.6,83125,as hold-1 with hold repair keeping 25 ps of setup
hold-3,4555074*,eco,16.9,0.0,7.3,1959,0,13081.5,84016,as hold-2 with the routed repair aiming for 25 ps of setup
hold-4,92dea15*,eco,26.5,0.0,7.0,2015,0,13242.6,85885,as hold-3 with the macro clock at its old place; 7 threads
route-12,ff5f671,eco,28.9,0.0,6.8,1771,0,13047.2,83498,as hold-3 with the macro clock one level above its leaf; 7,901 hold cells
release-1,0bfe579,eco,28.9,0.0,6.8,1771,0,13047.2,83498,fresh clone of the release commit; make signoff under the release bars; SIGNOFF PASS, layout equal to route-12's
spares-0,f2907cf*,cts,22.4,0.0,6.1,,,13020.8,82085,88 spare groups with the spare flops' clock pins tied low; 176 unclocked register pins; stopped during routing
spares-1,f2907cf*,eco,22.5,0.0,7.1,1136,0,13356.3,86557,76 spare groups; spare flops clocked as sinks of the tree builder; 9160 hold cells
spares-2,f2907cf*,eco,19.8,0.0,7.0,1876,0,13127.1,83744,as spares-1 with the spare flops put on leaf nets after the tree; 7268 hold cells
signoff-10,4b3a8fb,eco,34.4,0.0,6.9,1876,0,13127.1,83744,whole sign-off of spares-2 with --record; SIGNOFF PASS; bench of ff09135
release-2,1f9c2bd,eco,19.8,0.0,7.0,1876,0,13127.1,83744,fresh clone of the release 1.1 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to spares-2's
recover-1,91e1094*,eco,19.8,0.0,5.0,1874,0,12903.3,79181,macro clock gates beside their pins with 84 ps of clock slew; hold padding off; 2884 hold cells
recover-2,91e1094*,eco,25.6,0.0,5.1,2554,0,12954.4,79539,gates beside their tree drivers a level above the leaf; 3190 hold cells
recover-3,d6317d1*,eco,52.0,0.0,2.8,2294,0,12897.0,78770,gates two levels above the leaf; the ECO stage reads the port reference on extracted wires; 2059 hold cells
recover-4,75b03dd*,eco,52.1,0.0,5.1,2328,0,12899.4,78811,the route stage reads the port reference on extracted wires; 2100 hold cells; 181.3 mW in the power report
recover-5,75b03dd*,route,28.6,0.0,5.1,2083,0,12968.0,79860,middle state macro under gap 4 and APP read band; stopped on a wiring ring
recover-6,75b03dd*,eco,28.6,0.0,5.1,2083,0,12968.0,79860,as recover-5 with the nets of wiring faults routed again
recover-7,75b03dd*,eco,29.1,0.0,5.1,2428,0,13007.2,80472,a buffer on each gate's clock pin; 3386 hold cells; 182.1 mW in the power report
recover-8,75b03dd*,eco,32.1,0.0,5.1,2137,0,13032.3,80738,far-flop groups also at the seed; a flop 29.4 um from its group after legalization
recover-9,75b03dd*,resize,42.7,0.0,-14.4,,,12608.0,76206,setup repair without cell moves; the resize database came out the same, so no later stage ran
recover-10,3debd5d,eco,38.9,0.0,5.1,2349,0,13007.6,80389,spare groups found on the legalized placement; 3508 hold cells; 486 tracks over in a global route from scratch; release 1.2 layout
signoff-12,3debd5d,eco,46.3,0.0,3.0,2349,0,13007.6,80389,whole sign-off of recover-10 with --record; SIGNOFF PASS; 238.4 mW; bench locked at 91e1094
release-3,0b8908a,eco,38.9,0.0,5.1,2349,0,13007.6,80389,fresh clone of the release 1.2 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to recover-10's
metal-1,31a61e0*,metal,38.9,0.0,4.9,,0,13007.6,80389,release 1.1's south pins on recover-10 by a metal-only change; sign-off hold +2.2 ps at FF
metal-2,31a61e0*,metal,38.9,0.0,5.0,,0,13007.6,80389,six input hold paths padded from spare cells; sign-off hold +2.7 ps at FF
metal-3,31a61e0*,metal,38.9,0.0,5.1,,0,13007.6,80389,23 input hold paths padded from 31 spare cells; sign-off hold +3.2 ps at FF; frozen passes
signoff-13,2aeffb0,metal,38.9,0.0,5.1,,0,13007.6,80389,whole sign-off of metal-3 with --record; SIGNOFF PASS; frozen passes; hold +3.2 ps at FF; 238.4 mW
release-4,6651e78,metal,38.9,0.0,5.1,,0,13007.6,80389,fresh clone of the release 1.3 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to signoff-13's
speed-1,0b796ae*,metal,,,,,,13007.6,80389,release 1.3's layout timed by sign-off at 625 ps; 679 setup endpoints miss at SS in func (worst -42.7 ps; ranking tree; ports; inverse rotator)
speed-2,0b796ae*,eco,5.4,0.0,5.1,385,0,13218.9,82059,flow at 625 ps with release 1.3's RTL; pins from the plan; sign-off setup +8.8 ps at SS; hold +3.7 ps at FF; 3661 hold cells
speed-3,0b796ae*,eco,4.9,0.0,5.0,257,0,13137.0,80503,ranking tree compares every pair; SLVT clock buffers; sign-off setup +5.5 ps; hold +3.0 ps; 323 tracks over from scratch; 264.5 mW
speed-4,0b796ae*,eco,11.4,0.0,7.1,662,0,13200.4,81677,port handshakes chosen last; hold repaired to 7 ps; sign-off setup +20.9 ps; hold +4.4 ps; 610 tracks over from scratch
speed-5,0b11ef8*,eco,11.4,0.0,7.1,662,0,13206.9,81789,speed-4 with the north inputs held 3 ps tighter in the ECO stage; sign-off setup +20.4 ps; hold +5.3 ps
speed-6,9c43e6d,eco,15.0,0.0,7.0,452,0,13099.4,81432,command port closes with the synchronized fclk reset request; sign-off setup +17.3 ps; hold +4.8 ps; 425 tracks over from scratch
speed-7,af35ffe,metal,15.0,0.0,7.0,452,0,13100.3,81448,speed-6 with the macro clock pins held 2 ps tighter in the ECO stage; sign-off setup +17.0 ps; hold +6.5 ps; 3208 hold cells
signoff-14,af35ffe,metal,15.0,0.0,7.0,452,0,13100.3,81448,whole sign-off of speed-7 with --record; SIGNOFF PASS; setup +17.0 ps at SS; hold +6.5 ps at FF; 264.8 mW
release-5,2148ad4,metal,15.0,0.0,7.0,452,0,13100.3,81448,fresh clone of the release 2.0 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to signoff-14's
chain-1,9303c77*,eco,6.8,0.0,7.1,368,0,13085.8,81542,speed-7 with each chain's next leaf the nearest that clocks no more than 4 ps later; 296 to 246 hold cells on scan inputs; 3134 hold cells
chain-2,9303c77*,eco,-6.3,-46.6,7.1,508,0,13087.3,81728,speed-7 with the tree's skew limit at 20 ps in place of 30; setup missed by the flow; 3301 hold cells; not kept
chain-3,9303c77*,eco,9.8,0.0,7.0,391,0,13090.3,81620,next leaf the one that meets the current leaf fewest tree levels up; 106 hold cells on scan inputs; sign-off setup +23.2 ps; hold +6.2 ps
chain-4,9303c77*,metal,17.5,0.0,7.1,344,0,13098.0,81665,chain-3's order without its timing session before the reorder; 96 hold cells on scan inputs; sign-off setup +19.9 ps; hold +5.6 ps on an APP macro's write data
chain-5,0128b50,metal,17.5,0.0,7.1,344,0,13098.9,81681,chain-4 with the macro clock pins held 3 ps tighter in the ECO stage; sign-off setup +19.6 ps; hold +5.9 ps; 3164 hold cells
signoff-15,0128b50,metal,17.5,0.0,7.1,344,0,13098.9,81681,whole sign-off of chain-5 with --record; SIGNOFF PASS; setup +19.6 ps at SS; hold +5.9 ps at FF; 264.8 mW
release-6,2a0836a,metal,17.5,0.0,7.1,344,0,13098.9,81681,fresh clone of the release 2.0 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to signoff-15's
respin-1,5623a28*,metal,15.1,0.0,7.1,1122,0,13268.9,84014,a full layout of the RTL with the crossing toggle change; 1856 tracks over from scratch; sign-off setup +20.9 ps; hold +4.6 ps; not taken further
crossing-1,e5df049,metal,17.5,0.0,7.1,344,0,13098.9,81681,release 2.1's layout rebuilt from the base RTL with the toggles' D logic from 12 spare cells in the metal stage; 30 nets routed again
release-8,ded372d,metal,17.5,0.0,7.1,344,0,13098.9,81681,fresh clone of the release 2.2 commit; make signoff under the release bars; SIGNOFF PASS, layout equal to signoff-17's
