Tile run 11: the closing run, SIGNOFF PASS
==========================================

The closing run is one ``make signoff`` on a fresh clone of commit 4d1dfc4 with an empty
build folder. It built the tile from RTL to GDS in its frozen outline with 27 contexts and
ran ``signoff run signoff/spmv_tile.toml --record -j 8`` beside the top's flow, in 23
minutes::

  PASS  slack        30 of 30 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 77 windows; --seed draws others
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The layout and figures are those of tile run 10, which the closing run rebuilt exactly,
with the bench of commit 4d1dfc4 (the rows run's ``rows_contexts`` case and the windows
run). The release bars (``signoff run signoff/spmv_tile.toml --release``, on the same
build) gave SIGNOFF PASS with 28 checks passed, record included.

================================ ============ ============
Figure                           Run 09       Run 11
================================ ============ ============
Verdict                          PASS         PASS
Contexts                         25           27
Synthesized cells                22,657       24,338
Setup slack, func, SS            +57.1 ps     +38.6 ps
Setup slack, shift, SS           +3,627 ps    +3,641 ps
Hold slack, FF                   +8.3 ps      +9.6 ps
Clock slew, worst                             37.2 ps
Static IR drop                   0.23%        0.27%
Power (workload, TT)             7.45 mW      7.56 mW
Die area                         6,789 um2    6,789 um2
Mutant survivors of 150                       6
DRC windows checked, all draws                72 of 77
================================ ============ ============

The six survivors are those listed in the specification; mutant 92 is caught since tile
run 10. Four further draws of the tile's DRC windows (``make tile-drc-draws``, seeds 1 to
4) on the same GDS found no marker, and with the run's own draw they cover 72 of the 77
windows (``make tile-drc-coverage``). The other five windows were not checked.
