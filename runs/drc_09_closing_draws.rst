DRC run 09: the further draws of release 1.4's closing GDS
=========================================================

The further DRC draws were chosen and run on the kept build of release 1.4's closing run
(commit 9e05249; top GDS f3198fac034a, tile GDS c38a7c4d30bb), under the sign-off
configurations of that commit, which the later commits do not change.

Previews
--------

The top's draw with no seed and seeds 1 to 220 were previewed on the closing GDS with one
thread each (``make drc-seed-tables``): seeds 2 to 59, 100 to 147 and 189 to 220 two at a
time in the session of the closing run, seeds 60 to 99 and 148 to 188 nine at a time in this
one (81 previews in about 40 minutes, beside two tile draws). The sign-off draw's and seed
1's lines were taken from the closing run's own draws. The tile's 60 previews of DRC run 07
were made on the same tile GDS and stand. Every window of the top is in some previewed draw,
and none in one seed alone.

Choice
------

``make drc-seed-choice`` now starts from the sign-off draw and seed 1, which ``make signoff``
draws on every GDS before its previews exist (453 windows, 29.0%)::

  drc seeds: spmv_cluster: 24 seeds and the draw with no seed, seeds 1 drawn already reach 1465 of 1564 windows (93.7%), goal 80% reached, 1465 drawn and 99 left PASS
  drc seeds: spmv_tile: 4 seeds and the draw with no seed reach 77 of 77 windows (100.0%), 77 drawn and 0 left PASS

===== ====== ===== ============== ===== ====== ===== ==============
step  seed   adds  drawn          step  seed   adds  drawn
===== ====== ===== ============== ===== ====== ===== ==============
0     none   313   313 (20.0%)    12    106    33    1,238 (79.2%)
0     1      140   453 (29.0%)    13    128    30    1,268 (81.1%)
1     155    128   581 (37.1%)    14    10     28    1,296 (82.9%)
2     43     103   684 (43.7%)    15    63     27    1,323 (84.6%)
3     37     90    774 (49.5%)    16    86     22    1,345 (86.0%)
4     64     78    852 (54.5%)    17    90     20    1,365 (87.3%)
5     68     69    921 (58.9%)    18    45     19    1,384 (88.5%)
6     149    60    981 (62.7%)    19    91     17    1,401 (89.6%)
7     85     54    1,035 (66.2%)  20    208    16    1,417 (90.6%)
8     94     49    1,084 (69.3%)  21    202    14    1,431 (91.5%)
9     153    44    1,128 (72.1%)  22    78     13    1,444 (92.3%)
10    26     41    1,169 (74.7%)  23    121    11    1,455 (93.0%)
11    168    36    1,205 (77.0%)  24    12     10    1,465 (93.7%)
===== ====== ===== ============== ===== ====== ===== ==============

The goal of 80% is passed at the 13th seed; the 24 seeds were all drawn.

Draws and coverage
------------------

The tile's four draws ran two side by side at four threads (387 to 433 s each) and the top's
24 with ``make -j 4 top-drc-draws`` at four threads each, four side by side, 40 to 50
minutes a round (deck 2,246 to 2,976 s). Each top draw keeps 2.3 GB of window files, which the
coverage check reads. In the fifth round the disk filled: seed 90's deck left a report that
could not be read, seeds 91 and 208 stopped before their deck with no space left, and seed
45's draw was stopped with the shell that had started it. The four folders were removed,
older build folders outside this build deleted, and the four drawn again from the start with
the last four seeds (``make -j 4 top-drc-seed-N``). No draw that ended found a marker of a
judged rule, and every draw reached the windows that its preview gave.

``make drc-coverage tile-drc-coverage`` over the sign-off draw, seed 1 and the 24 (top) and
the sign-off draw and the four (tile)::

  drc coverage: 1465 of 1564 windows (93.7%) in 26 draws of GDS f3198fac034a, 0 markers, 99 listed as left, 0 neither drawn nor listed, target 80% PASS
  drc coverage: 77 of 77 windows (100.0%) in 5 draws of GDS c38a7c4d30bb, 0 markers, 0 listed as left, 0 neither drawn nor listed, target 100% PASS

Windows left
------------

``make drc-windows-left`` lists the 99 windows that the draws leave, with what each holds on
the final layout: 67 over a tile and 6 at a tile's edge, 17 with logic cells of the top (91
cells in all, 1 to 22 per window, with their filler and wires), 7 over SRAM macros (three of
the feeder's stream buffers and one gather bank), 1 with filler alone and 1 with the top's
wires alone. Every window over a tile or at its edge lies over tile windows that the tile's
own draws reach, all 77 of them, so the tile's shapes there were checked at the tile level;
the top's M7 to M9 straps over the tiles and its wires across a tile's edge were not checked
in those windows. The 17 spine windows and the 7 SRAM windows were not checked at all.

Selftests
---------

``make drc-coverage-selftest`` on these draws: the good list passed, and a draw of another
GDS, a draw with two markers, a list with one window taken out and a list of another GDS each
failed with its own message. ``make drc-seed-choice-selftest``: other seeds than the choice,
a table of another GDS, a drawn seed that was not previewed, a tile table that leaves
windows out and an unparsed line each failed with its own message.
