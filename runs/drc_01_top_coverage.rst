DRC run 01: windows covered by the top's draws
==============================================

The DRC deck runs on a draw of a fifth of the top's 1,610 windows of 10 um. Top run 09
stated that its draw and a second one (``--seed 7``) covered about 40% of the die. The
new ``make drc-coverage`` (scripts/drc_coverage.py) knows each window by the extent of its
clipped shapes on every layer, checks that every draw read the same GDS and passed, and
counts the windows of all draws together::

  drc coverage: build/signoff/spmv_cluster: 322 windows, 322 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed7: 322 windows, 133 not in an earlier draw, 0 markers
  drc coverage: 455 of 1610 windows (28.3%) in 2 draws of GDS f0d0fb471c39, 0 markers, target 75% FAIL

The two draws covered 28.3%, not 40%. The draws are not independent: 189 of the second
draw's 322 windows were in the first, and a map of the windows shows both draws gathered
in the spine's logic and along the SRAM rows, with few windows over the tiles. Reaching
three quarters of the die therefore needs many more draws than five, each about 35
minutes on four threads. The share reached on the closing run's GDS is given in its own
record.
