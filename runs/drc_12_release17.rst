DRC run 12: the further draws of release 1.7's closing GDS
==========================================================

Both GDS files of release 1.7 are new (top dc66abee697e, tile be308ce3aaad), so the windows
of both levels were previewed again, on the build of eaf0906 from base run 06, whose GDS of
both levels is the closing run's byte for byte.

Previews and choice
-------------------

The draw with no seed, seeds 1 to 20 of the top and seeds 1 to 60 of the tile were
previewed with one thread each, two or three at a time. The top's previews were first
started beside the closing run and the release bars, and that start, with the bars, took
the memory that the closing run's SRAM derate report needed (verify run 24). They were
stopped, and run again once the report had been rerun, beside the end of the release bars.
The tile's previews ran beside the bars. After the sign-off draw and seed 1, which ``make
signoff`` draws, the greedy choice takes::

  drc seeds: spmv_cluster: seed 1, drawn already, reaches 452 of 1564 (28.9%)
  drc seeds: spmv_cluster:  1 seed 2 adds 118, 570 of 1564 (36.4%)
  drc seeds: spmv_cluster:  2 seed 6 adds 93, 663 of 1564 (42.4%)
  drc seeds: spmv_cluster:  3 seed 11 adds 81, 744 of 1564 (47.6%)
  drc seeds: spmv_cluster:  4 seed 14 adds 68, 812 of 1564 (51.9%)
  drc seeds: spmv_tile:  4 seed 3 adds 2, 77 of 77 (100.0%)
  drc seeds: spmv_tile: chosen seeds 12 24 15 3

The 20 previewed seeds of the top together with seed 1 reach 1,289 windows (82.4%), so the
goal of 80% is within reach of more draws than the four (``DRC_MOST_SEEDS``) that the
session's time allowed.

Draws
-----

The tile's four seeds were drawn on the closing build, four at a time with two threads
each, beside the release bars. The top's four seeds followed, side by side with three
threads each, once the bars had ended (46 minutes). The coverage checks ran on
the closing build::

  drc coverage: build/signoff/top-drc-seed2: drc pass, 313 windows, 118 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed6: drc pass, 313 windows, 93 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed11: drc pass, 313 windows, 81 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed14: drc pass, 313 windows, 68 not in an earlier draw, 0 markers
  drc coverage: 812 of 1564 windows (51.9%) in 6 draws of GDS dc66abee697e, 0 markers, 752 listed as left, 0 neither drawn nor listed, target 80% FAIL (51.9% drawn, below the target of 80%)
  drc coverage: 77 of 77 windows (100.0%) in 5 draws of GDS be308ce3aaad, 0 markers, 0 listed as left, 0 neither drawn nor listed, target 100% PASS

No draw found a marker of a judged rule. ``make drc-coverage`` fails, as it must, on the
top's 51.9% against its target of 80%. The 752 windows left are listed in ``tests/cases/drc_seeds/spmv_cluster_left.txt``:
383 over a tile and 35 at a tile's edge, whose tile windows the tile's draws all reach, 243
with logic cells of the top, 69 over SRAMs, 19 with filler alone and 3 empty. Further top
draws, about 40 minutes each at three threads, were not made.
