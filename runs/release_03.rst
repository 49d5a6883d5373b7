Release run 03: release 1.2 under the release bars
==================================================

On the build of the closing run (tile run 15, top run 18, commit b1c717c), the two runs of
``make release`` were made, the tile's as soon as its sign-off run had ended, beside the
top's::

  signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j 8
  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j 12
  SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's release run was first started beside the flat timing, the power runs and two
DRC draws, and the kernel stopped it for lack of memory after its first 14 checks had
passed. It was run again alone on the same build, with the checkout at commit 9fb66b3,
which differs from the closing commit only in documents, run records and generated tables.

Nothing was open: ``signoff/pending`` is empty, and the record check compared every figure
with the closing run's ``runs/signoff.csv``. The DRC deck ran on the same draw of windows
as the closing run (36 of the tile's 77 and 313 of the top's 1,564).

The checkout of the build was then moved to commit 9fb66b3, which holds the closing run's
records, ``runs/signoff.csv`` and the integration tables as the hand-off wrote them, with no
difference left in the tree, and ``make handoff HANDOFF_POWER=`` wrote the hand-off from the
same build, taking the flat power folders of the closing run as they stood (no layout stage
redone)::

  handoff: 43 files, 1036.4 MB, in build/handoff from commit 9fb66b3bf1a1 PASS

The three files that release 1.1's hand-off did not hold are the routed databases of both
levels and the generated spare table; the manifest names each database's schema and the
base digest that its DEF matched.
``make handoff-selftest`` then failed on each of its eight bad inputs.
