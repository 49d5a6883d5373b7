Power run 02: the cluster's standard-cell power at three loads, top run 09
=========================================================================

As in power run 01, the top's own cells were measured at the three loads and the tile's
from its own configuration, and ``make power-ratio`` adds eight tiles to the top's own
figures, the six idle tiles of the partial run at the idle run's tile figure. Full load
comes from the whole runs (top run 09, tile run 09), the partial and idle loads from
``signoff run ... --only power -D power_run=test=partial`` and ``test=idle`` on the same
layouts::

  make power-ratio POWER_FULL=build/signoff/spmv_cluster TILE_POWER_FULL=build/signoff/spmv_tile
  power ratio: top's own cells full 32.331 mW, partial 13.425 mW, idle 1.163 mW (partial/full 41.5%, idle/full 3.6%)
  power ratio: one tile full 7.453 mW, active at partial load 7.672 mW, idle 0.101 mW
  power ratio: standard-cell power full 91.957 mW, partial 29.378 mW, idle 1.974 mW
  power ratio: idle/full 2.1% (limit 12%), partial/full 31.9% (limit 38%) PASS

================================ ============ ============ ============
Standard-cell power              Full load    Two tiles    Idle
================================ ============ ============ ============
Top's own cells                  32.33 mW     13.43 mW     1.16 mW
Tiles, eight                     59.62 mW     15.95 mW     0.81 mW
Cluster                          91.96 mW     29.38 mW     1.97 mW
Share of full load               100%         31.9%        2.1%
Limit                                         38%          12%
================================ ============ ============ ============

The top's own cells drew 0.55 mW less at full load than in power run 01, after the x
load address moved into the configuration block. The same limits of run 01 apply: the
idle tiles of the partial run are taken at the idle run's figure, power is at the
typical corner without glitches, and the SRAMs are left out.
