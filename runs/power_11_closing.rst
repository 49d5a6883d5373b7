Power run 11: the closing run of release 1.5, three loads measured flat
======================================================================

``make signoff`` at commit 027a0ac measured the cluster of top run 23 and tile run 18 as one
netlist (``make flat-power``), each load's activity from one gate-level run of the bench,
at the typical corner::

  flat power: full: standard cells 74.781 mW, clock tree 23.206 mW, SRAMs 40.429 mW, total 138.416 mW
  power ratio: partial     19.944     8.882    12.065    40.891      28.826    28.818   +0.008 mW   +0.0%
  power ratio: idle         0.607     2.100     2.320     5.027       2.707     2.768   -0.062 mW   -2.2%

========================== ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle
========================== ============ ============ ============
Standard cells, no tree    74.78        19.94        0.61
Clock tree                 23.21        8.88         2.10
Cells and tree             97.99        28.83        2.71
Release 1.4                97.56        28.68        2.71
SRAMs (estimate)           40.43        12.07        2.32
Share of full load         100%         29.4%        2.8%
Limit                                   38%          12%
========================== ============ ============ ============

The full load draws 0.4% more than release 1.4's cells and tree, with the join buffer's four
more tail entries and a new placement; the SRAM figures rest on the kit's placeholder power
and are estimates.
