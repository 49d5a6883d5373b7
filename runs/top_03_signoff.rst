Top run 03: routed top with the enlarged tile, sign-off timing and layout
=========================================================================

The tile's routed views grew to 103.9 x 65.3 um while run 01 was made, so the top was
floorplanned again from them (61,069 synthesized cells) and taken to GDS in 4.5 minutes
on four threads, from synthesis on. The die is now 451.8 x 344.5 um. A first sign-off run
was stopped, because it had started on a top that was floorplanned with the older tile
views while the configuration pointed at the new ones.

The tree ends at 340 to 629 ps at SS (estimate), the timer puts the flops of
``core_clk`` 144 ps apart, and the leaves that drive flops average 648 ps. The tiles'
clock pins arrive at 357 to 371 ps, so with the tile's insertion delay of 194 to 250 ps
their flops sit 30 to 40 ps ahead of that mean. Hold repair after the tree added 10,107
buffers, most of them on scan inputs between neighbouring flops of a chain and on the
tile ports. Global routing left no gcell over its real capacity (606 edges over the 25%
adjusted capacity, all with free tracks), and the router ended with no violation. The
extracted routed top missed setup by 16.6 ps and hold by 7.4 ps, and the ECO stage
repaired both and routed again without a violation.

======================================= ============ ============ ============
Figure (SS setup, FF hold)              Clock tree   Global route After ECO
======================================= ============ ============ ============
Setup WNS                               +9.4 ps      +18.7 ps     +4.5 ps
Hold WNS                                +1.1 ps      +10.0 ps     +8.6 ps
Overflow over real capacity                          0
Router violations                                                 0
Cells (fill aside)                                                127,926
Cell area                                                         15,142.5 um2
Utilization (cells, SRAMs, tiles)                                 57.0%
SLVT share                                                        5.3%
======================================= ============ ============ ============

The crossings check passed with the two reset entries (``signoff run --only crossings``,
4 of 4 items). In the sign-off run (``--only timing,layout``) placement passed, and the
router's rules check found 25 markers on M2 in one window near (66, 211) um
(end-of-line keep-out, corner and metal spacing), which the flow's own router did not
report.

Sign-off's own extraction read, from its timing reports (func mode)::

  func/SS/setup.rpt   worst slack +0.0292 ns
  func/FF/hold.rpt    worst slack +0.0075 ns
  func/TT/hold.rpt    worst slack +0.0174 ns
  shift/FF/hold.rpt   worst slack +0.0075 ns

Not yet judged when this record was written: the verdicts of the timing checks (slack,
clocks, electrical, sdc, constrained, exceptions), routing, macros, power and IR drop,
and the shift mode at SS. DRC and LVS were left out of this run.
