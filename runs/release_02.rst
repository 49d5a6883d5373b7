Release run 02: release 1.1 under the release bars
==================================================

On the build of the closing run (tile run 13, top run 15, commit ca1e489), the two runs of
``make release`` were made, the tile's with three threads beside the top's sign-off run and
the top's with four threads beside the flat timing, the power runs and DRC draws::

  signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j 3
  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j 4
  SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open: ``signoff/pending`` is empty, and the record check compared every figure
with the closing run's ``runs/signoff.csv`` (18 figures of the tile and 19 of the top). The
runs took under 40 minutes for the tile and about 70 minutes for the top. The DRC deck ran on
the same draw of windows as the closing run (36 of the tile's 77 and 313 of the top's
1,564). On the first closing run's build (commit 76e6822, the same layouts) the tile's
release run had also given SIGNOFF PASS with 28 checks passed.

The checkout of the build was then moved to commit bb363db, which holds the closing run's
generated tables, pictures and ``runs/signoff.csv`` as the run wrote them, with no
difference left in the tree, and ``make handoff HANDOFF_POWER=`` wrote the hand-off from the
same build, taking the flat power folders of the closing run as they stood (no layout stage
redone)::

  handoff: 40 files, 754.1 MB, in build/handoff from commit bb363db99339 PASS

``make handoff-selftest`` then failed on each of its five bad inputs.
