DRC run 04: further draws on the release 1.2 GDS
================================================

On the GDS of the closing run of release 1.2 (top run 18, tile run 15) further draws were
run beside the closing run's later steps and the release runs, with ``make
top-drc-seed-N`` and ``make tile-drc-seed-N``, and counted with ``scripts/drc_coverage.py``
(``make drc-coverage`` and ``make tile-drc-coverage``). The tile's GDS of the first closing
run (commit bfb3b61) is the same file as the closing run's, so its four tile draws count
with the closing run's own; the top's first GDS carried the time of its merge and differed,
so its draws were stopped and drawn again on the closing run's GDS::

  drc coverage: 582 of 1564 windows (37.2%) in 3 draws of GDS ee304a3ced92, 0 markers, target 75% FAIL
  drc coverage: 72 of 77 windows (93.5%) in 5 draws of GDS c38a7c4d30bb, 0 markers, target 75% PASS

=============== ======== ============ ============== ========
level, draw     windows  new windows  covered        markers
=============== ======== ============ ============== ========
top, sign-off   313      313          313 (20.0%)    0
top, seed 1     313      147          460 (29.4%)    0
top, seed 2     313      122          582 (37.2%)    0
tile, sign-off  36       36           36             0
tile, seeds 1-4 144      36           72 (93.5%)     0
=============== ======== ============ ============== ========

No draw found a marker of a judged rule; the markers of the rules that stock blocks break
too were not judged. The top's draws are weighted to the spine's logic, where the spare
groups stand, so most windows over the tiles were not reached, and the rest of the top was
not checked at the top level. The top's share is below the 46.6% of release 1.1, which had
five draws: the top's first GDS of this release lost its draws to the time stamps, and the
closing run left time for two further draws; a third was stopped to give the top's release run the machine. A top draw took about 50 minutes at three
threads beside other runs.
