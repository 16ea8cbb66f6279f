Runs
====

``runs.csv`` has one row for each run of the flow at full size, and each run that decided something has a
record here. Slacks are the flow's own, from the stage named: ideal clocks after placement, global-route
estimates in the routing stage before detailed routing, and extracted wires in the final and ECO stages. Sign-off's
figures are in the records where it was run.

=============== ==========================================================================================
Column          Meaning
=============== ==========================================================================================
commit          HEAD of the repository at the run; ``*`` marks a run made with changes not yet committed
                (the decoder's RTL was being written beside the flow)
dclk_wns_ps     worst dclk setup slack
setup_tns_ps    total negative setup slack
hold_wns_ps     worst dclk hold slack
overflow        tracks that global routing left above the capacity less the 25% kept back, all within
                the tracks that exist, at the route stage's last global route; from recover-1 on that
                route follows the removal of hold cells and overstates the layout (congestion-2.rst), and
                from speed-3 on it is the global route that the detailed router follows
drc             violations left by the detailed router
cell_area_um2   area of the standard cells without macros, taps and fillers
=============== ==========================================================================================

The pictures are ``placed.png`` (the placed design with a box around each group of spare cells, ``make
picture``) and ``congestion.png`` (the gcell edges that a global route of the finished layout from scratch,
``make report-congestion``, leaves above the adjusted capacity, yellow for one track to red for five and more,
over the macros in grey).
