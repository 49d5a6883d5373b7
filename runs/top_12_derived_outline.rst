Top run 12: the outline derived again, and the generated bump sources
=====================================================================

The top's outline is now derived from its synthesized netlist by ``make top-outline``
instead of being typed into the floorplan, and the IR analysis's supply sources are
generated from it by ``make bump-sources``. This run took release 1.0's RTL through the
derived outline with ``make tile-all`` and ``make top-all`` on four threads, then ran
``signoff run signoff/spmv_cluster.toml --only grid,ir -j 4`` on the final top::

  top outline: core 449.604 x 343.440 um (154412 um2), die 451.764 x 345.600 um (156130 um2)
  top outline: spine 212.760 um, starting utilization 52.99%
  PASS  grid         7 of 7 items passed, 178 s
  PASS  ir           2 of 2 items passed, 634 s
          note: static, with ideal supplies: VDD at the 378 points of power.sources; VSS at the 324 points of power.sources

The netlist of release 1.0 (61,819 own cells with the routed tile's views) needs 1,272
rows at 53%, two more than the frozen core of 1,270, because the top grew after the
freeze. Its die is 130 um2 over the goal of 156,000 um2. The derivation is meant for the
recovered collector: with the standard-cell area scaled to 45,000 cells it gives a core of
449.604 x 332.910 um, a spine of 202.23 um and a die of 151,373 um2, and that outline
was taken through floorplan, placement and the floorplan check by hand, with every target
held (starting utilization 54.7% with the present netlist in it).

The generated sources equal the hand list of release 1.0 but for 18 VSS points at
x = 339.08 um. The hand list fed three straps under each VSS pad centred at x = 331.08 um,
whose east edge falls exactly on that strap, and two under every other pad. The same
layout analysed with the hand list read the same drops, so those points carried no
current that mattered.

============================= ============== ============================
Figure                        Run 11         This run
============================= ============== ============================
Core                          449.604 x      449.604 x 343.440 um
                              342.900 um
Die area                      155,886 um2    156,130 um2
Setup slack, func, SS         +41.7 ps       +44.8 ps (final stage)
Hold slack, FF                +7.5 ps        +10.7 ps (final stage)
Router violations             0              0
IR drop, VDD / VSS            1.23% (worst)  1.25 / 1.43%
IR drop with the hand list    not run        1.25 / 1.43%
============================= ============== ============================

The worst VSS drop is at (136.8, 191.2) um among the stream buffers, not near the points
that the generated list leaves out. Why VSS reads 1.43% against the closing run's 1.23%
was not traced; both are within the top's 2.2% share. Only the grid and IR checks ran;
timing, DRC, LVS and the rest of the sign-off were not run on this layout, and the slack
figures are the flow's own after its final stage.
