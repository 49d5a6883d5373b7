Tile run 01: first route to GDS
===============================

The tile went from its placed database through the clock tree, routing, the ECO stage
and the final views in about a minute on eight threads, and the sign-off run's timing,
layout and deck groups were run on it (``--only timing,layout,decks``).

Timing passed in both modes at every corner. The tree has 353 buffers for 5,148 flops
behind the root gate and 906 stage gates, with 32 ps of skew, 35 ps of clock-pin slew at
the typical corner and 13 ps of port skew. Hold repair added 815 buffers after the tree
and 260 more on the global routes, most of them on scan paths and on the input ports,
whose minimum delay of 0 counts from the mean clock arrival. The router finished with no
violations, and the ECO stage found nothing to repair.

Three checks failed, none of them in the layout itself::

  FAIL  lvs   fail gds/cells: 77004 cells differ between the GDS and the database:
              FILLER_101_1007 (FILLER_ASAP7_75t_L) is not at its place in the GDS, ...
  FAIL  drc   fail gds/cells: 77004 cells differ ...
              fail rule/LIG.LISD.S.9A: 82511 of 'Min. vertical spacing between LIG and GATE ...'
  ERROR power the bench does not build: %Error-MODMISSING: rtl/sram_256x64.sv:10:3:
              Cannot find file containing module: 'fakeram_256x64'

The GDS merge gave KLayout only the technology LEF, so the cells were read as dummy
macros without a size, and every cell in a flipped (FS) row landed one row off its site.
The DRC markers all follow from that. The merge now reads the cells' LEF files too. The
tile's sign-off bench is the cluster's, so it needs the SRAM models as ``[[macro]]``
entries, which the tile's configuration now has.

================================= ============
Figure                            Run 01
================================= ============
Setup slack, SS                   +51.5 ps
Hold slack, FF                    +7.8 ps
Router violations                 0
Cell area                         3,724.5 um2
Utilization                       71.0%
Clock skew, clock-pin slew (TT)   32 ps, 35 ps
DRC (GDS)                         not valid
================================= ============

Power, IR drop, DRC and LVS were left unjudged by this run.
