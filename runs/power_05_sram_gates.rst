Power run 05: three loads with the SRAM clocks gated
====================================================

``make flat-power-load-idle``, ``flat-power-load-full`` and ``flat-power-load-partial`` (two
threads each) measured the cluster of top run 13 flat, as in power run 04. The levels' own
power was not run again, so the ratio against the sum of the levels was not taken.

========================== ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle
========================== ============ ============ ============
Standard cells, no tree    76.86        20.76        0.56
Clock tree                 23.63        9.00         1.56
Cells and tree             100.49       29.77        2.13
SRAMs (estimate)           40.38        12.06        2.32
Total                      140.87       41.82        4.45
Share of full load         100%         29.6%        2.1%
Limit                                   38%          12%
========================== ============ ============ ============

Against power run 04, the SRAMs draw 20.62 to 2.32 mW at idle and 43.82 to 12.06 mW at two
tiles, since a macro is now clocked only in cycles that read or write it. At full load they
draw 40.38 mW against 44.24 mW. The idle clock tree, which now holds the eighteen gates,
rises from 1.52 to 1.56 mW. The SRAM figures rest on the kit's placeholder model and are
estimates.
