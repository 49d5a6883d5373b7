DRC run 03: further draws on the release 1.1 GDS
================================================

The DRC deck checks a draw of windows of the die (a fifth of the top's, 36 of the tile's
77), weighted by each level's own signal wires, and ``--seed`` draws others. On the GDS of
the closing run of release 1.1 (top run 15, tile run 13) further draws were run beside the
release runs, with ``make top-drc-seed-N`` and ``make tile-drc-seed-N`` at two or three
threads each, and counted with ``make drc-coverage`` and ``make tile-drc-coverage``::

  drc coverage: 729 of 1564 windows (46.6%) in 5 draws of GDS 945368a8790d, 0 markers, target 75% FAIL
  drc coverage: 71 of 77 windows (92.2%) in 5 draws of GDS 7b52022a6c1f, 0 markers, target 75% PASS

=============== ======== ============ ============== ========
level, draw     windows  new windows  covered        markers
=============== ======== ============ ============== ========
top, sign-off   313      313          313 (20.0%)    0
top, seed 1     313      140          453 (29.0%)    0
top, seed 2     313      115          568 (36.3%)    0
top, seed 3     313      89           657 (42.0%)    0
top, seed 4     313      72           729 (46.6%)    0
tile, sign-off  36       36           36             0
tile, seeds 1-4 144      35           71 (92.2%)     0
=============== ======== ============ ============== ========

No draw found a marker of a judged rule; the markers of the rules that stock blocks break
too were not judged. The outline is 10.5 um lower than release 1.0's, so the top has 1,564
windows instead of 1,610. The draws are weighted to the spine's logic and overlap more
with each draw (140, 115, 89, then 72 new windows), so most windows over the tiles were not
reached; the rest of the top was not checked at the top level. A top draw took about 45
minutes beside other runs. The first closing run's GDS, with the same layout but other
time stamps, had one further top draw (seed 1, no marker), which is not counted here.
