Top run 09: whole sign-off run, SIGNOFF OPEN on size alone
==========================================================

The layout of top run 08 (``make top-all`` at commit 2435e19, unchanged in content by
the later SDC guard for the timing views), with the tile of tile run 09 and the bench's
1,500-row case, was taken through the whole sign-off run with ``--record``
(``signoff run signoff/spmv_cluster.toml``, 40 minutes on eight threads, beside two
power runs). The verdict is SIGNOFF OPEN: 28 checks passed, size is open as
``signoff/pending`` lists it, and frozen, antenna, rebuilt, faults and record are not
applicable::

  OPEN  size    cells: 61335 cells (at most 54000), buffers and ties aside; 36000 planned
  PASS  drc     3 of 3 items passed
                note: the deck ran on 322 of the die's 1610 windows; --seed draws others
  PASS  levels  1 of 1 items passed
  PASS  mutants 2 of 2 items passed (six survivors of 150, see the plan's table)

A second DRC run of the same GDS with another draw of 322 windows
(``--only drc --seed 7``) also passed, so about 40% of the die's windows have been
checked with no marker of a judged rule. Mutant 105, which survived run 08, is caught
by the rows run's 1,500-row case.

================================== ============ ============
Figure (sign-off)                  Run 08       Run 09
================================== ============ ============
Verdict                            FAIL         OPEN
Setup slack, func, SS              +27.0 ps     +27.0 ps
Hold slack, FF                     +10.2 ps     +10.2 ps
Setup slack, shift, SS             +7,276 ps    +7,276 ps
Clock-pin slew, TT                 34.5 ps      34.5 ps
Port skew, core_clk, SS            18.9 ps      18.9 ps
IR drop, VDD / VSS                 1.25 / 1.05% 1.25 / 1.05%
Power (workload, TT)               214.0 mW     219.1 mW
Cells (size check)                 61,335       61,335
Mutant survivors                   7            6
================================== ============ ============

The power differs only by the tiles, which the top counts with their own run's figure:
6.82 mW a tile from tile run 08 and 7.45 mW from tile run 09.
