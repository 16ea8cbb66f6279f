Denser power grid
=================

Run signoff-6 dropped 17.4% on VDD and 14.4% on VSS against the 3% allowed, with the worst drop across the
north band. The block draws 261 mW on the workload, and from the M9 pins the current had to reach the rails
through M8 straps every 21.6 um and 0.12 um M5 straps every 10.8 um.

Run pdn-1 halves the pitch of the M8 and M9 mesh to 10.8 um, and puts 0.216 um M5 straps every 5.4 um
(``flow/pdn.tcl``). The M8 straps keep their 5.4 um offset, which holds their via stacks clear of the M6
straps; at a 2.7 um offset the VSS stacks met the M6 straps and VSS was cut off from its pins. The layout was
built from commit 2dcfca7 in a clone, and ``signoff run signoff/ldpc_engine.toml --only power,ir`` judged it::

    FAIL  ir           0 of 2 items passed, 876 s
            fail drop/VDD: 6.3109 % (at most 3), 44.2 mV at u_decoder.u_fifo.g_macro[4].u_ram.u_macro (283.871, 25.632)
            fail drop/VSS: 5.7857 % (at most 3), 40.5 mV at u_decoder.u_fifo.g_macro[4].u_ram.u_macro (283.871, 25.248)
    figures: power_mw=260.75

=============================== ============== ==============
Figure                          signoff-6      pdn-1
=============================== ============== ==============
VDD drop                        17.4%          6.3%
VSS drop                        14.4%          5.8%
worst place                     APP row        FIFO macro 4
router violations               0              0
dclk setup, extracted (flow)    +24.9 ps       +23.9 ps
dclk hold, extracted (flow)     +5.3 ps        +6.3 ps
=============================== ============== ==============

The worst drop has moved to the south-east FIFO macro, whose supply pins reach the core grid only through
the macro grid's M5 straps and the M6 straps. Its via stacks from M5 to M8 later proved to break the deck's M6 width rule (run signoff-5), and run
pdn-2 carries the denser pitches over to the M7 straps that replaced them.
