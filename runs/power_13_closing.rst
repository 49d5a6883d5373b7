Power run 13: the closing run of release 1.7, three loads measured flat
=======================================================================

``make signoff`` at commit 6a04c15 measured the cluster of top run 25 and tile run 20 as one
netlist (``make flat-power``), each load's activity from one gate-level run of the bench, at
the typical corner::

  power ratio: full        77.388    24.453    41.658   143.499     101.840    90.591  +11.250 mW  +12.4%
  power ratio: partial     20.374     9.189    12.081    41.645      29.563    29.424   +0.139 mW   +0.5%
  power ratio: idle         0.520     2.138     2.320     4.977       2.657     2.705   -0.048 mW   -1.8%
  power ratio: idle/full 2.6% (limit 12%) PASS
  power ratio: partial/full 29.0% (limit 38%) PASS

============================ ============ ============ ============
mW, typical corner           Full load    Two tiles    Idle
============================ ============ ============ ============
Standard cells, no tree      77.39        20.37        0.52
Clock tree                   24.45        9.19         2.14
Cells and tree               101.84       29.56        2.66
Cells and tree, release 1.6  103.70       30.29        2.74
SRAMs (estimate)             41.66        12.08        2.32
Share of full load           100%         29.0%        2.6%
Share in release 1.6         100%         29.2%        2.6%
Limit                                     38%          12%
============================ ============ ============ ============

The full load draws 1.8% less than release 1.6's cells and tree. Nearly all of it is in the
top's own cells, 32.31 against 34.06 mW, after a placement with 3.7% less cell area. The
eight tiles draw 69.54 against 69.64 mW, tile 0 7.38 mW (7.40 in release 1.6) and each of
tiles 1 to 7 between 8.81 and 8.99 mW, within 0.02 mW of its release 1.6 figure, so the
tile's changes leave its power at full load where it was. The workload's job takes 8,441
cycles where it took 8,440. At idle the tiles draw 0.160 to 0.161 mW each against 0.154, and
the top's own cells 1.37 against 1.51 mW. The sum of the levels' own runs now falls 12.4%
below the flat figure at full load (12.1% in release 1.6). The SRAM figures rest on the
kit's placeholder power and are estimates.
