run,commit,stage,dclk_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
place-1,e8215b7,resize,29.2,0.0,-14.3,,,,,first full size; decoder RTL ahead of its commit; ideal clocks
place-2,bba7e5e,resize,37.6,0.0,-14.3,,,13484.9,83996,scan outputs gated by scan_en; decoder RTL ahead of its commit; ideal clocks
