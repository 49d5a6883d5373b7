Top run 07: first whole sign-off run of the top
===============================================

The top of run 05, with the routed tile of tile run 08 in its eight places, was taken
through the whole sign-off run (``signoff run signoff/spmv_cluster.toml``, 42 minutes on
eight threads). 27 checks passed, among them bench, coverage, mutants, gatesim, equiv,
rtl, crossings, slack, clocks, electrical, power, ir, lvs and levels, which confirms that
the tile's own whole run passed on the same GDS and RTL. Two checks are open and one
failed::

  OPEN  size    cells: 61281 cells (at most 54000), buffers and ties aside; 36000 planned
  OPEN  drc     rule/V6.S.1-2-3: 64887 of 'Min. spacing between V6 : 45nm' at (371.37, 166.59) ...
                note: the deck ran on 322 of the die's 1610 windows
  ERROR record  runs/signoff.csv has no row for spmv_cluster: run once with --record

The top's own logic synthesizes to 61,281 cells, above the 54,000 that the size bar allows
and more than three times the plan's 18,000; nothing is added or cut to reach a size. The
V6 markers lie in the grid's via arrays between M6 and M7, where the cuts stand closer
than 45 nm, and the check itself points at a wider ``-cut_pitch`` on those connects. The
other markers seen in run 06's partial draw, the decap abutment among them, belong to the
16 rules that stock blocks break too (474,802 markers), which are not judged. The record row was written by a second run with ``--record`` on the
same layout (``--only`` the timing, layout, bench, size and power checks).

====================================== ==================
Figure (sign-off)                      Run 07
====================================== ==================
Setup slack, func, SS                  +36.5 ps
Hold slack, func, FF                   +9.0 ps
Setup slack, shift, SS                 +7,296 ps
Clock skew, clock-pin slew at TT       49.8 ps, 34.8 ps
Port skew                              27.1 ps
Synthesized cells (logic)              61,428 (61,281)
Placed cells (fill aside)              112,965
Cell area, macro area                  14,679 um2, 72,567 um2
Die                                    155,886 um2
Power (workload, TT)                   214.6 mW, of which 181.8 mW macros
IR drop                                1.29%
Router violations                      0
Cells over all levels                  242,153
====================================== ==================

Not tried: the wider cut pitch on the M6 to M7 connects, and a second window draw of the
DRC deck.
