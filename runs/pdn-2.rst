Denser grid with M7 straps
==========================

Run pdn-1 had halved the pitch of the M5 straps and of the M8 and M9 mesh, which took the drop from 17.4% to
6.3%, but its via stacks from M5 straight to M8 left M6 pads that break the deck's width rule (M6.W.2), and
commit 7e281cf replaced them with narrow M7 straps at the first grid's pitches. Run pdn-2 keeps the M7
straps and gives them, M8 and M9 a 10.8 um pitch, with 0.216 um M5 straps every 5.4 um. It was built from
commit 1813db8 in a clone: 0 router violations, flow slack +26.5 ps setup and +5.3 ps hold. Then
``signoff run signoff/ldpc_engine.toml --only power,ir``::

    fail drop/VDD: 3.3854 % (at most 3), 23.7 mV at u_decoder.u_app.g_macro[2].u_regfile.u_macro (67.522, 120.624)
    fail drop/VSS: 3.0853 % (at most 3), 21.6 mV at u_decoder.u_flip.g_macro[1].u_regfile.u_macro (185.458, 120.24)
    figures: power_mw=260.26

============================ ============ ============ ============
Figure                       signoff-6    pdn-1        pdn-2
============================ ============ ============ ============
VDD drop                     17.4%        6.3%         3.39%
VSS drop                     14.4%        5.8%         3.09%
worst place                  APP row      FIFO macro 4 APP row
dclk setup, flow             +24.9 ps     +23.9 ps     +26.5 ps
============================ ============ ============ ============

The drop is still above 3%, now at the register-file macros of the APP row, whose supply pins join the
core grid only through the macro grid's M5 straps and the core's M6 straps. Joining the macro grid to M8
directly broke VDD's connectivity in a trial. DRC has not been run on this grid.
