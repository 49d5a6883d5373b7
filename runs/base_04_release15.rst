Base run 04: base and layer digests of release 1.5
=================================================

Release 1.5 is a full-layer revision of the top, so its base digests and GDS layer digests
were written again. A fresh clone of commit 0d53d37 (the mended write master, configuration
registers, job control and join buffer in the RTL) was built with an empty build folder by
``make tile-all`` and ``make top-all`` at the default of four threads. On that build the tile
was first held to release 1.4's committed digests, and both passed::

  base digest spmv_tile.digest: 87449 instances in 238 rows and 0 blocks match the base layers of release 1.4 PASS
  layer check spmv_tile.layers: PASS (36 layers and the placements, layers that may change: none, build/spmv_tile/final/spmv_tile.gds against release 1.4, 10 s)

The top against release 1.4's digests failed, as a new netlist must::

  base digest spmv_cluster.digest: FAIL (742 differences between build/spmv_cluster/final/spmv_cluster.def and the base layers of release 1.4)
  layer check spmv_cluster.layers: FAIL (35 of 46 entries, layers that may change: none, build/spmv_cluster/final/spmv_cluster.gds against release 1.4, 62 s)

``make base-digest BASE_RELEASE=1.5`` and ``make layer-digest BASE_RELEASE=1.5`` then wrote
the digests of both levels from that build, and ``make base-check layer-check`` passed on
it. The tile's new files differ from release 1.4's in their header and release lines alone,
and its GDS is byte for byte release 1.4's, so the tile's layout is still release 1.2's.

=============================== ============== ==============
Figure                          tile           top
=============================== ============== ==============
GDS (SHA-256)                   c38a7c4d30bb   f4fae4d6a431
Instances in the base digest    87,449         325,724 (323,602 in 1.4)
Placements in the layer digest  87,449         413,173 (411,051 in 1.4)
Final cells (flow report)       unchanged      100,351
=============================== ============== ==============

The flow's final report of this build gives a setup slack of +10.0 ps over its corners, on a
path of the feeder's read address adder whose data pin carries two hold buffers, and a hold
slack of +10.1 ps. The closing run signs the same layout off.
