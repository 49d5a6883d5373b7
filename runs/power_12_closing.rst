Power run 12: the closing run of release 1.6, three loads measured flat
======================================================================

``make signoff`` at commit a9655bb measured the cluster of top run 24 and tile run 19 as one
netlist (``make flat-power``), each load's activity from one gate-level run of the bench,
at the typical corner::

  power ratio: full        78.339    25.362    41.597   145.298     103.701    92.483  +11.218 mW  +12.1%
  power ratio: partial     20.615     9.675    12.069    42.360      30.291    30.207   +0.084 mW   +0.3%
  power ratio: idle         0.620     2.124     2.320     5.065       2.744     2.807   -0.063 mW   -2.2%
  power ratio: idle/full 2.6% (limit 12%) PASS
  power ratio: partial/full 29.2% (limit 38%) PASS

========================== ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle
========================== ============ ============ ============
Standard cells, no tree    78.34        20.62        0.62
Clock tree                 25.36        9.68         2.12
Cells and tree             103.70       30.29        2.74
Release 1.5                97.99        28.83        2.71
SRAMs (estimate)           41.60        12.07        2.32
Share of full load         100%         29.2%        2.6%
Limit                                   38%          12%
========================== ============ ============ ============

The full load draws 5.8% more than release 1.5's cells and tree: 2.8 mW in the eight tiles
(69.64 against 66.89 mW) and 3.0 mW in the top's own cells (34.06 against 31.10 mW). The
workload's job takes 8,440 cycles where it took 8,688, so its activity falls into a shorter
time. Tile 0, whose parts never carry a sum in, fell from 7.65 to 7.40 mW, since its final
passes now go round the adder, while tiles 1 to 7 rose by 0.36 to 0.50 mW each. The sum of
the levels' own runs counts tile 0's activity for every tile, so it now falls 12.1% below
the flat figure at full load (6.9% in release 1.5). The SRAM figures rest on the kit's
placeholder power and are estimates.
