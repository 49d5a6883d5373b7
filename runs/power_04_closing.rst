Power run 04: the closing run's power at three loads, measured flat
===================================================================

``make signoff`` measured the cluster of top run 11 and tile run 11 as one netlist
(``make flat-power``): the top's final netlist with the eight tiles' netlists and typical
SPEF in place, each load's activity from one gate-level run of the bench over the window
that the run prints, at the typical corner. It also ran each level's own power at two
tiles and idle (``signoff run ... --only power -D power_run=test=partial`` and
``test=idle``), whose sum is printed beside the flat figures. The run's lines::

  power ratio: flat, cells and tree   idle/full   2.1%   partial/full  29.7%
  power ratio: sum of levels          idle/full   2.2%   partial/full  32.0%
  power ratio: idle/full 2.1% (limit 12%) PASS
  power ratio: partial/full 29.7% (limit 38%) PASS

========================== ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle
========================== ============ ============ ============
Standard cells, no tree    75.77        20.58        0.51
Clock tree                 23.02        8.78         1.52
Cells and tree             98.79        29.36        2.03
SRAMs (estimate)           44.24        43.82        20.62
Total                      143.04       73.18        22.65
Share of full load         100%         29.7%        2.1%
Limit                                   38%          12%
Sum of levels              92.83        29.68        2.08
========================== ============ ============ ============

======================== ============ ============= ============== =====================
Load                     Bench run    Window (ns)   Simulation     Top's own cells, flat
======================== ============ ============= ============== =====================
Full                     workload     901 to 10609  121 s          32.53 mW
Two tiles                partial      897 to 5572   about 40 s     12.99 mW
Idle                     idle         339 to 2691   about 20 s     1.31 mW
======================== ============ ============= ============== =====================

The flat full load is 6.4% above the sum of the levels, because the tile's own run
measures tile 0, which heads the chain and receives no carries (7.57 mW against 8.32 to
8.50 mW for tiles 1 to 7). At two tiles the active tiles 0 and 1 draw 7.69 and 8.05 mW, and
the idle ones 0.09 mW each. The limits judge standard cells with the clock tree. The SRAM
figures rest on the kit's placeholder Liberty and are estimates, and glitches are not
counted, since the activity comes from zero-delay runs. Each load's report, activity and
run description are in ``build/power/flat`` and are copied into the hand-off.
