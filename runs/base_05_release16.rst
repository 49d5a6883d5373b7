Base run 05: base and layer digests of release 1.6
=================================================

Release 1.6 changes the RTL of both levels (the tile's final passes without a carry go round
the merge adder and the tile has 32 contexts, the collector grants FINISHED rows oldest first
and HEADs and TAILs from tile 7 down), so it is a full-layer revision of both, and their base
digests and GDS layer digests were written again.

A fresh clone of commit 939bfa8, whose collector took every kind from tile 7 down, was first
built with an empty build folder by ``make tile-all`` and ``make top-all`` at the default of
four threads. Against release 1.5's digests both levels failed, as new netlists must::

  base digest spmv_tile.digest: FAIL (238 differences between build/spmv_tile/final/spmv_tile.def and the base layers of release 1.5)
  base digest spmv_cluster.digest: FAIL (744 differences between build/spmv_cluster/final/spmv_cluster.def and the base layers of release 1.5)
  layer check spmv_tile.layers: FAIL (28 of 37 entries, layers that may change: none, build/spmv_tile/final/spmv_tile.gds against release 1.5, 16 s)
  layer check spmv_cluster.layers: FAIL (35 of 46 entries, layers that may change: none, build/spmv_cluster/final/spmv_cluster.gds against release 1.5, 78 s)

Digests were written from that build (commit 7a0bc7e). The collector then changed again
(commit b5f0016), so a fresh clone of b5f0016 was built the same way. Its tile matched the
digests of 939bfa8's build, as the tile's inputs had not changed, and its top did not::

  base digest spmv_tile.digest: 71296 instances in 238 rows and 0 blocks match the base layers of release 1.6 PASS
  layer check spmv_tile.layers: PASS (36 layers and the placements, layers that may change: none, build/spmv_tile/final/spmv_tile.gds against release 1.6, 20 s)
  base digest spmv_cluster.digest: FAIL (744 differences between build/spmv_cluster/final/spmv_cluster.def and the base layers of release 1.6)

``make base-digest BASE_RELEASE=1.6`` and ``make layer-digest BASE_RELEASE=1.6`` then wrote
the digests of both levels from the build of b5f0016, and ``make base-check layer-check``
passed on it::

  base digest spmv_tile.digest: 71296 instances in 238 rows and 0 blocks match the base layers of release 1.6 PASS
  base digest spmv_cluster.digest: 332684 instances in 745 rows and 26 blocks match the base layers of release 1.6 PASS

The later commits of the release change the model, the benches, the checks and the
documents, none of which the layout reads, so the closing run must rebuild the same layers.

The figures are those of the build of b5f0016.

=============================== ============== ==============
Figure                          tile           top
=============================== ============== ==============
GDS (SHA-256)                   8ea1f4e34005   892df448804b
Instances in the base digest    71,296         332,684 (325,724 in 1.5)
Placements in the layer digest  71,296         403,980 (413,173 in 1.5)
Synthesized cells               26,901         41,378
Final cells (flow report)       32,673         104,251
Cell utilization of the core    84.2%          57.0%
Setup and hold slack (flow)     +26.4, +8.0 ps +17.7, +10.1 ps
=============================== ============== ==============

The tile has fewer instances than in release 1.5 (87,449) because its larger logic leaves
fewer filler cells in the frozen outline. Its starting utilization is 68.6% of the frozen
core of 102.8 x 64.3 um, against 58% in the plan.
