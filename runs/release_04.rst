Release run 04: release 1.3 under the release bars, and its hand-off
====================================================================

On the build of the closing run (tile run 16, top runs 20 and 21), the three runs of
``make release`` were made in the order of commit b1a92b7, the tile's beside the base
top's sign-off, the base top's after it and the changed top's last::

  signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j 5
  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j 5
  SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  signoff run signoff/spmv_cluster_irq.toml --release --out build/signoff/release-irq -j 5
  FAIL  goals        6 of 7 items passed, 0 s
          fail cells_added: 1 (at most 0) [open: tool: ...]
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL spmv_cluster_irq (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

The tile and release 1.2's top pass the bars, their records equal to the closing run's
figures. The changed top fails them on the one item that is pending
with a 'tool:' reason, the command's count of the used group's tie-high as an added cell
(top run 19), since the bars allow nothing open; its 30 other checks pass, the record
among them, which compared its figures with the closing run's. Its DRC deck drew the same
313 windows as the closing run.

The hand-off was written from the same build, with a second checkout at commit 8b1e982,
which holds the closing run's records, ``runs/signoff.csv``, the picture and the
integration tables as the hand-off wrote them, with no difference left in the tree; it
took the changed top's flat power folder as it stood (no layout stage redone)::

  handoff: release 1.3, 49 files, 977.3 MB, in build/handoff from commit 8b1e9826edf4 PASS

It holds the tile's views and the changed top's routed database, GDS, netlist, SPEF and
Liberty at three corners, SDC by mode and LEF, the changed top's flat power at three loads
with its activity, the base digests and layer digests of release 1.2, and the changed
layers; its manifest names release 1.2 as the base, with the digests' hashes, and M1 to M7
and V1 to V6 as the layers changed. The changed top's database holds its 324,467 instances
on release 1.2's base layers, as its base digest says.
