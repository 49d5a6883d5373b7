Tile run 15: the closing run of release 1.2, SIGNOFF PASS
=========================================================

The closing run of release 1.2 is one ``make signoff`` on a fresh clone of commit b1c717c
with an empty build folder. It built the tile from RTL to GDS in its frozen outline, now
with 16 spare groups on a 4 by 4 grid of its core, and ran ``signoff run
signoff/spmv_tile.toml --record -j 8`` beside the top's flow::

  PASS  equiv        5 of 5 items passed, 87 s
          note: compared only with scan_en = 0, test_mode = 0, spare_*_gate/SE = 1
  PASS  slack        30 of 30 items passed, 135 s
  PASS  constrained  19 of 19 items passed, 451 s
  PASS  bench        15 of 15 items passed, 549 s
  PASS  drc          3 of 3 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 846 s
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's RTL and constraints of the logic are those of release 1.1. The layout and
figures equal those of tile run 14, the first closing run at commit bfb3b61 (top run 17),
to the last digit; its DEF and GDS are the same. Its base layers
equal the committed digest (``make base-check``), which was written from a fresh build of
commit 6c81cec with the same flow inputs. The tile's spare flops are compared with their
gates' test enables held open, and its constraints time the spare gates as open in shift
mode and hold the spare flops in function (top run 16).

================================ ============ ============
Figure                           Run 13       Run 15
================================ ============ ============
Verdict                          PASS         PASS
Synthesized cells                24,190       24,190
Cells after routing, fill and    29,469       29,774, 272 of them
taps aside                                    spares
Cell area after routing          4,977 um2    5,005 um2
Setup slack, func, SS            +47.5 ps     +37.4 ps
Setup slack, shift, SS           +3,664 ps    +3,633 ps
Hold slack, FF                   +9.1 ps      +10.4 ps
Clock slew, worst                36.9 ps      35.2 ps
Static IR drop                   0.26%        0.20%
Power (workload, TT)             7.64 mW      7.63 mW
Wire length                      176 mm       179 mm
Timing exceptions                2            4
================================ ============ ============

The setup slack moved with a placement that the fixed spare groups changed, on paths of
the tile's own logic. The two new exceptions are the case analysis on the spare gates and
flops, which the command's record takes as widened and, run with ``--record``, writes.
The tile's mutant score is that of release 1.1 (86.7%), with the same RTL and draw.
