DRC run 10: the further draws of release 1.5's closing GDS
=========================================================

The top's GDS of release 1.5 (f4fae4d6a431) is new, so its windows were previewed again. The
tile's GDS is release 1.4's (c38a7c4d30bb), so its seed table and choice stand.

Previews and choice
-------------------

The draw with no seed and 60 seeds were previewed with one thread each, three at a time, on
base run 04's build, whose top GDS is the closing run's byte for byte: seeds 1 to 40 and the
24 seeds chosen on release 1.4's GDS (61 previews, about 100 minutes beside the closing
run). The greedy choice after the sign-off draw and seed 1 (452 windows, 28.9%) would reach
the goal of 80% with 13 seeds and 93.7% with 24::

  drc seeds: spmv_cluster:  1 seed 155 adds 123, 575 of 1564 (36.8%)
  drc seeds: spmv_cluster:  2 seed 43 adds 103, 678 of 1564 (43.4%)
  ...
  drc seeds: spmv_cluster: 13 seed 85 adds 31, 1278 of 1564 (81.7%)
  drc seeds: spmv_cluster: 24 seed 4 adds 9, 1465 of 1564 (93.7%)

Draws
-----

Eight seeds were first started three at a time beside the release bars and the closing
run's last draw. With the machine loaded to about 30 threads a draw advanced by two windows a
minute, and a stop of the queue's make ended its three running draws, which were started
again. The choice was then cut to the first two seeds, 155 and 43, which ran in about 85
minutes each beside the release bars::

  drc coverage: build/signoff/top-drc-seed155: drc pass, 313 windows, 123 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed43: drc pass, 313 windows, 103 not in an earlier draw, 0 markers
  drc coverage: 678 of 1564 windows (43.4%) in 4 draws of GDS f4fae4d6a431, 0 markers, 886 listed as left, 0 neither drawn nor listed, target 80% FAIL (43.4% drawn, below the target of 80%)

The tile's four seeds (26, 25, 3 and 1) were drawn again on the closing build, since the
tile's GDS is unchanged but the draws of DRC run 09 are not on this build::

  drc coverage: 77 of 77 windows (100.0%) in 5 draws of GDS c38a7c4d30bb, 0 markers, 0 listed as left, 0 neither drawn nor listed, target 100% PASS

No draw found a marker of a judged rule. ``make drc-coverage`` fails, as it must, on the
top's 43.4% against its target of 80%. The 886 windows left are listed in
``tests/cases/drc_seeds/spmv_cluster_left.txt``: 425 over a tile and 40 at a tile's edge,
whose tile windows the tile's draws all reach, 314 with logic cells of the top, 86 over
SRAMs, 18 with filler alone and 3 with the top's wires alone. The 11 further draws that the
goal needs, about 40 minutes each at four threads with four side by side, were not made.
