Base run 02: GDS layer digests of release 1.2, and a rebuild held to them
=========================================================================

The layer digests hold the masks of release 1.2's wiring, as the base digests hold its cells
and places. They were written by ``make layer-digest BASE_RELEASE=1.2`` from copies of the
closing build's GDS files (tile run 15 and top run 18, commit b1c717c), whose SHA-256 matched
the originals, and committed as ``signoff/base/spmv_tile.layers`` and
``signoff/base/spmv_cluster.layers``::

  layer digest spmv_tile.layers: 36 layers and 87449 placements of spmv_tile written in 9 s
  layer digest spmv_cluster.layers: 45 layers and 411916 placements of spmv_cluster written in 56 s

=============================== ============== ==============
Figure                          tile           top
=============================== ============== ==============
GDS (SHA-256)                   c38a7c4d30bb   ee304a3ced92
Layers                          36             45
Placements, vias left out       87,449         411,916
Shapes on V1, vias included     796,086        7,633,370
Shapes on M2                    423,589        1,318,594
Digest size                     81 lines       116 lines
Time and memory                 9 s            56 s, 2.0 GB
=============================== ============== ==============

The top's count includes the tile's cell once, with its own shapes, and the top's placements
include the eight tiles. One layer of the top, 31/0, is in neither of the platform's layer
files and is named by its numbers; it holds one 25 um square in the top cell.

Both levels were then rebuilt in the worktree, whose flow, RTL and constraints are those of
b1c717c, with ``make tile-gds`` (about 4 minutes) and ``make tile-views top-gds`` (about 5
minutes), three threads in every stage, beside other sessions' runs. Both GDS files came out
byte for byte equal to the closing build's (the same SHA-256), and both checks passed::

  layer check spmv_tile.layers: PASS (36 layers and the placements, layers that may change: none, build/spmv_tile/final/spmv_tile.gds against release 1.2, 9 s)
  layer check spmv_cluster.layers: PASS (45 layers and the placements, layers that may change: none, build/spmv_cluster/final/spmv_cluster.gds against release 1.2, 56 s)
  base digest spmv_tile.digest: 87449 instances in 238 rows and 0 blocks match the base layers of release 1.2 PASS
  base digest spmv_cluster.digest: 324467 instances in 745 rows and 26 blocks match the base layers of release 1.2 PASS

``make layer-check-selftest`` ran on both levels (``LAYER_SELFTEST_LEVEL=spmv_cluster`` for
the top, about 10 minutes). With M2 allowed to change, the copy with one M2 wire moved passed,
and the same copy with an M3 wire or a buffer moved as well failed, each on that entry alone::

  layer check base.layers: M3 (30/0): differs, 1067983 shapes in release selftest, 1067983 now (in spmv_cluster 723270 to 723270) FAIL
  layer check base.layers: instances: differ, 411916 placements in release selftest, 411916 now (in spmv_cluster 324467 to 324467) FAIL

M2 listed but unchanged, an unknown layer name, an empty list and a missing digest failed as
well. Two cases were added after that run and tried on the tile alone: a GDS cut short and a
digest with a line it cannot read both fail. ``make eco-layer-check`` was not run, since the changed top does not exist yet, and
``eco/error_irq/layers.txt`` is a placeholder that names no layer, which fails.
