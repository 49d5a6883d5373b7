Power run 01: the cluster's standard-cell power at three loads
==============================================================

Top run 06 measured the top's own standard cells at three loads and found the two-tile
figure at 42.4% of full load. At the top, each tile counts as a macro with the power of
its own sign-off run at every load, so that figure leaves out the tiles' cells, which are
most of the cluster's standard cells. The tile's power was therefore measured from its
own configuration with the same three bench runs (``-D power_run=test=workload``,
``partial`` and ``idle``, the steady-state window that each run prints, tile
``u_tile_0``), and ``make power-ratio`` adds eight tiles to the top's own figures: at
partial load two active tiles and six idle ones, each idle tile taken at the idle run's
figure.

::

  power ratio: top's own cells full 32.882 mW, partial 13.956 mW, idle 1.276 mW (partial/full 42.4%, idle/full 3.9%)
  power ratio: one tile full 7.453 mW, active at partial load 7.672 mW, idle 0.101 mW
  power ratio: standard-cell power full 92.508 mW, partial 29.909 mW, idle 2.087 mW
  power ratio: idle/full 2.3% (limit 12%), partial/full 32.3% (limit 38%) PASS

================================ ============ ============ ============
Standard-cell power              Full load    Two tiles    Idle
================================ ============ ============ ============
Top's own cells                  32.88 mW     13.96 mW     1.28 mW
Tiles, eight                     59.63 mW     15.95 mW     0.81 mW
Cluster                          92.51 mW     29.91 mW     2.09 mW
Share of full load               100%         32.3%        2.3%
Limit                                         38%          12%
================================ ============ ============ ============

The idle tiles of the partial-load run were not measured in that run: the idle run's
tile figure stands for them, which leaves out the stray activity of an idle tile's
inputs while the others stream. Power is at the typical corner, without glitches, and
the SRAMs are not standard cells and are left out.
