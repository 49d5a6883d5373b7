DRC run 02: windows covered on the release GDS
==============================================

Beside the release runs, further draws of the top's DRC windows were run on the GDS of top
run 11 (``signoff run signoff/spmv_cluster.toml --only drc --seed N``, ``make
top-drc-draws``), and of the tile's on the GDS of tile run 11 (``make tile-drc-draws``).
No draw found a marker of a judged rule. ``make drc-coverage`` and ``make
tile-drc-coverage`` counted the windows together::

  drc coverage: build/signoff/spmv_cluster: 322 windows, 322 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed1: 322 windows, 131 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed2: 322 windows, 109 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed3: 322 windows, 76 not in an earlier draw, 0 markers
  drc coverage: build/signoff/top-drc-seed4: 322 windows, 68 not in an earlier draw, 0 markers
  drc coverage: 706 of 1610 windows (43.9%) in 5 draws of GDS ec876aa7dec8, 0 markers, target 75% FAIL

  drc coverage: 72 of 77 windows (93.5%) in 5 draws of GDS 042d3f5332fc, 0 markers, target 75% PASS

Each new draw of the top adds fewer windows than the last, because the draw favours the
spine's logic and the SRAM rows (76 and 68 new windows in the last two), and one draw takes
about 25 minutes on seven threads. The top's coverage stays short of three quarters: 904
of its windows, most of them over the tiles, were not checked at the top level. The tile's own layout was checked at the tile
level in 72 of its 77 windows; the top's M7 to M9 grid above the tiles is checked only in
the top's drawn windows.
