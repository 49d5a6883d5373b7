Release run 01: release 1.0 under the release bars
==================================================

On the build of the closing run (tile run 11, top run 11, commit 4d1dfc4), the two runs of
``make release`` were made with four threads each, the tile's beside the top's sign-off
run and the top's afterwards, and ``make handoff`` wrote the hand-off views::

  signoff run signoff/spmv_tile.toml --release --out build/signoff/release-tile -j 4
  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  signoff run signoff/spmv_cluster.toml --release --out build/signoff/release-top -j 4
  SIGNOFF PASS spmv_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  make handoff
  handoff: 39 files, 893.6 MB, in build/handoff from commit 4d1dfc48ca44 with changed sources PASS

Nothing was open: ``signoff/pending`` is empty, and the record check compared every
figure with the closing run's ``runs/signoff.csv``. The runs took 45 minutes for the tile
and 91 minutes for the top beside other runs. The DRC deck ran on the same draw of
windows as the closing run (36 of the tile's 77 and 322 of the top's 1,610).

``make handoff`` ran the flat power again and gave the figures of power run 04 to the
last digit. Its manifest named commit 4d1dfc4 with changed sources, the files that ``make
signoff`` regenerates in the checkout (the pictures, the generated integration tables and
``runs/signoff.csv``), and its integration notes still lacked the power figures. The
checkout was then moved to commit 209dd2c, which holds those files as the run wrote them
and the filled notes, with no difference left in the tree, and the hand-off was written
again from the same build, taking the power folders as they stood (``make handoff
HANDOFF_POWER=``, 39 files, 893.6 MB, no layout stage redone). Its manifest names commit
209dd2c with no changed source.
