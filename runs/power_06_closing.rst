Power run 06: the closing run of release 1.1, three loads measured flat
=======================================================================

``make signoff`` measured the cluster of top run 15 and tile run 13 as one netlist (``make
flat-power``): the top's final netlist with the eight tiles' netlists and typical SPEF in
place, each load's activity from one gate-level run of the bench over the window that the
run prints, at the typical corner. It also ran each level's own power at two tiles and
idle, whose sum is printed beside the flat figures. The run's lines::

  power ratio: flat, cells and tree   idle/full   2.0%   partial/full  28.8%
  power ratio: sum of levels          idle/full   2.2%   partial/full  30.7%
  power ratio: idle/full 2.0% (limit 12%) PASS
  power ratio: partial/full 28.8% (limit 38%) PASS

========================== ============ ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle         Idle, 1.0
========================== ============ ============ ============ ============
Standard cells, no tree    75.54        20.17        0.56         0.51
Clock tree                 22.60        8.07         1.38         1.52
Cells and tree             98.14        28.23        1.94         2.03
SRAMs (estimate)           40.30        12.03        2.32         20.62
Total                      138.43       40.26        4.26         22.65
Share of full load         100%         28.8%        2.0%         2.1%
Limit                                   38%          12%
Sum of levels              91.66        28.11        1.99
========================== ============ ============ ============ ============

Against release 1.0 (power run 04: 98.79, 29.36 and 2.03 mW of cells and tree; 44.24, 43.82
and 20.62 mW of SRAMs), the SRAMs draw 2.32 instead of 20.62 mW at idle and 12.03 instead
of 43.82 mW at two tiles, since each macro is now clocked only in cycles that read or
write it. The top's own cells draw 31.07 mW at full load (32.53 in release 1.0) and 1.06
mW at idle (1.31). The clock tree at idle, which now holds the eighteen SRAM gates, draws
1.38 mW against 1.52.

The flat full load is 7.1% above the sum of the levels, because the tile's own run
measures tile 0, which heads the chain and receives no carries (7.65 mW against 8.42 to
8.60 mW for tiles 1 to 7). At two tiles the active tiles 0 and 1 draw 7.77 and 8.14 mW,
and the idle ones 0.11 to 0.22 mW. The SRAM figures rest on the kit's placeholder Liberty
and are estimates, and glitches are not counted, since the activity comes from zero-delay
runs.
