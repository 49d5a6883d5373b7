Base run 06: base and layer digests of release 1.7
==================================================

Release 1.7 changes the tile's RTL (a long part's folds go ahead of carried final passes,
and the tile holds twelve results), so both levels are laid out again as a full-layer
revision, and their base digests and GDS layer digests were written again.

A fresh clone of commit eaf0906 was built with an empty build folder by ``make tile-all``
and ``make top-all`` at the default of four threads. Against release 1.6's digests the top
failed, as a new layout must::

  base digest spmv_cluster.digest: FAIL (743 differences between build/spmv_cluster/final/spmv_cluster.def and the base layers of release 1.6)

``make base-digest BASE_RELEASE=1.7`` and ``make layer-digest BASE_RELEASE=1.7`` then wrote
the digests of both levels from that build, and ``make base-check layer-check`` passed on
it::

  base digest spmv_tile.digest: 65632 instances in 238 rows and 0 blocks match the base layers of release 1.7 PASS
  base digest spmv_cluster.digest: 326234 instances in 745 rows and 26 blocks match the base layers of release 1.7 PASS
  layer check spmv_tile.layers: PASS (36 layers and the placements, layers that may change: none, build/spmv_tile/final/spmv_tile.gds against release 1.7, 10 s)
  layer check spmv_cluster.layers: PASS (45 layers and the placements, layers that may change: none, build/spmv_cluster/final/spmv_cluster.gds against release 1.7, 51 s)

The later commits of the release change the specification, run records, mutant jobs and
the top's extra bench, none of which the layout reads, so the closing run must rebuild the
same layers.

A first build of the tile at eight threads gave the same cells, utilization and flow slacks,
and it was set aside, since the release is built at the default of four.

=============================== ============== ==============
Figure                          tile           top
=============================== ============== ==============
GDS (SHA-256)                   be308ce3aaad   dc66abee697e
Instances in the base digest    65,632         326,234 (332,684 in 1.6)
Placements in the layer digest  65,632         391,866 (403,980 in 1.6)
Synthesized cells               27,791         41,437
Final cells (flow report)       33,839         100,685
Cell utilization of the core    87.0%          56.7%
Setup and hold slack (flow)     +23.3, +8.3 ps +20.1, +10.1 ps
=============================== ============== ==============

The tile has fewer instances than in release 1.6 (71,296) because its larger logic leaves
fewer filler cells in the frozen outline. Its starting utilization is 70.7% of the frozen
core of 102.8 x 64.3 um, against 58% in the plan.
