Top run 04: fill with decap cells, widest first
===============================================

The routed top of run 03 was filled with ``FILLER`` and ``FILLERxp5`` alone, the two
narrowest masters, so its free rows held 1,844,773 fill instances. The final DEF was
291 MB, and the sign-off grid check, which reads every instance's supply pins, took
26 minutes.

The fill list now holds the platform's fill masters of every flavour, widest first:
``DECAPx10``, ``DECAPx6``, ``DECAPx4``, ``DECAPx2``, ``DECAPx1``, ``FILLER`` and
``FILLERxp5`` (``fill_masters`` in ``flow/top_read.tcl``). The filler placement takes the
widest master that fits each gap and matches the implant of its neighbours, so a row of
22 free sites now takes one ``DECAPx10`` in place of eleven ``FILLER`` cells. The decap
cells carry M1 shapes inside, so the route and ECO stages place the fill before detailed
routing, and the router keeps its pin access clear of them. The hand-off netlist leaves
out the decap cells as it leaves out the fillers.

The top was rebuilt on the collector's deadlock fix and the clock gates' test pins on
``test_mode``. The ECO stage repaired setup on the extracted wires (-27.3 ps to +5.6 ps),
so it removed the fill and placed it again::

  [INFO DPL-0001] Placed 247208 filler instances.

========================================= ============== ===============
Figure                                    Run 03         This run
========================================= ============== ===============
Fill instances                            1,844,773      247,208
Largest fill master                       FILLER         DECAPx10
Final DEF                                 291 MB         156 MB
Sign-off grid check                       1,563 s        129 s
Sign-off router rules check               25 markers     0 markers
Setup WNS, sign-off (func, SS)            +29.2 ps       +31.9 ps
Hold WNS, sign-off (func, FF)             +7.5 ps        +9.2 ps
========================================= ============== ===============

The 25 router-rule markers of run 03 on M2 near (66, 211) um did not come back in the
rebuilt layout, so no local reroute was needed. The same sign-off run
(``--only timing,layout``) failed on the static IR drop (9.3% on VDD) and on the clock
slew at 16 pins (121 ps at TT), both taken up in run 05.

Not checked in this run: DRC and LVS of the filled GDS. The whole sign-off run of run 06
later passed LVS, but its DRC windows show ``GCUT.AUX.1`` markers where two decap cells
abut, so the decap fill is not yet DRC clean.
