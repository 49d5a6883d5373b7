Tile run 13: the closing run of release 1.1, SIGNOFF PASS
=========================================================

The closing run of release 1.1 is one ``make signoff`` on a fresh clone of commit ca1e489
with an empty build folder. It built the tile from RTL to GDS in its frozen outline, now
without the four link row ports, and ran ``signoff run signoff/spmv_tile.toml --record
-j 8`` beside the top's flow and a DRC draw, in 25 minutes::

  PASS  slack        30 of 30 items passed, 110 s
  PASS  bench        15 of 15 items passed, 546 s
  PASS  mutants      2 of 2 items passed, 725 s
  PASS  drc          3 of 3 items passed, 562 s
          note: the deck ran on 36 of the die's 77 windows; --seed draws others
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's logic is that of release 1.0 less the row tags on its links, which nothing
read: 48 pins and 148 synthesized cells fewer. The layout and figures equal those of tile
run 12, the first closing run at commit 76e6822 (top run 14), to the last digit; its DEF
and GDS are the same. The release bars on this build are in release run 02.

================================ ============ ============
Figure                           Run 11       Run 13
================================ ============ ============
Verdict                          PASS         PASS
Synthesized cells                24,338       24,190
Setup slack, func, SS            +38.6 ps     +47.5 ps
Setup slack, shift, SS           +3,641 ps    +3,664 ps
Hold slack, FF                   +9.6 ps      +9.1 ps
Clock slew, worst                37.2 ps      36.9 ps
Static IR drop                   0.27%        0.26%
Power (workload, TT)             7.56 mW      7.64 mW
Die area                         6,789 um2    6,789 um2
Mutant survivors of 150          6            6
================================ ============ ============

The six survivors (1, 9, 14, 24, 106 and 110) change no output that the bench samples, by
the reasons in the specification's coverage section; none is proved. The tile's DRC draw
covered 36 of its 77 windows; further draws are in DRC run 03.
