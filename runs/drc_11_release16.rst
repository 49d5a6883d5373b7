DRC run 11: the further draws of release 1.6's closing GDS
=========================================================

Both GDS files of release 1.6 are new (top 892df448804b, tile 8ea1f4e34005), so the windows
of both levels were previewed again, on the build of b5f0016 from base run 05, whose GDS of
both levels is the closing run's byte for byte.

Previews and choice
-------------------

The draw with no seed, seeds 1 to 20 of the top and seeds 1 to 60 of the tile were
previewed with one thread each, three at a time, beside the closing run (about 55 minutes).
After the sign-off draw and seed 1, which ``make signoff`` draws, the greedy choice takes::

  drc seeds: spmv_cluster: seed 1, drawn already, reaches 443 of 1564 (28.3%)
  drc seeds: spmv_cluster:  1 seed 2 adds 111, 554 of 1564 (35.4%)
  drc seeds: spmv_cluster:  2 seed 14 adds 92, 646 of 1564 (41.3%)
  drc seeds: spmv_cluster:  3 seed 10 adds 78, 724 of 1564 (46.3%)
  drc seeds: spmv_cluster:  4 seed 12 adds 64, 788 of 1564 (50.4%)
  drc seeds: spmv_tile:  4 seed 3 adds 1, 77 of 77 (100.0%)
  drc seeds: spmv_tile: chosen seeds 12 9 25 3

With 20 previews, every further seed of the top together reaches 79.7%, short of the goal
of 80%; release 1.5's 61 previews reached it at 13 seeds. ``DRC_MOST_SEEDS`` is 4.

Draws
-----

The top's seeds 2 and 14 were drawn with three threads each and the tile's four seeds two
at a time with two threads each, on the same build, beside the closing run and the release
bars (about 47 minutes for a top draw and 12 for a tile draw). Seeds 10 and 12 followed,
side by side with four threads each once the release bars had ended (34 minutes). Their
folders were copied into the closing build, and the coverage checks ran there::

  drc coverage: build/signoff/top-drc-seed2: drc pass, 313 windows, 111 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed14: drc pass, 313 windows, 92 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed10: drc pass, 313 windows, 78 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed12: drc pass, 313 windows, 64 not in an earlier draw, 0 markers
  drc coverage: 788 of 1564 windows (50.4%) in 6 draws of GDS 892df448804b, 0 markers, 776 listed as left, 0 neither drawn nor listed, target 80% FAIL (50.4% drawn, below the target of 80%)
  drc coverage: 77 of 77 windows (100.0%) in 5 draws of GDS 8ea1f4e34005, 0 markers, 0 listed as left, 0 neither drawn nor listed, target 100% PASS

No draw found a marker of a judged rule. ``make drc-coverage`` fails, as it must, on the
top's 50.4% against its target of 80%. The 776 windows left are listed in
``tests/cases/drc_seeds/spmv_cluster_left.txt``: 403 over a tile and 38 at a tile's edge,
whose tile windows the tile's draws all reach, 221 with logic cells of the top, 88 over
SRAMs, 23 with filler alone and 3 empty. More previews and further top draws, about 45
minutes each at three or four threads, were not made.
