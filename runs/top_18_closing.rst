Top run 18: the closing run of release 1.2, SIGNOFF PASS
========================================================

In the same ``make signoff`` as tile run 15 (commit b1c717c, fresh clone, empty build
folder), the top was built from RTL to GDS in the outline of release 1.1, with 60 spare
groups placed by coverage of its two clock domains and a second ECO round in shift mode,
and ``signoff run signoff/spmv_cluster.toml --record -j 8`` ran after the tile's run,
beside the tile's release run and a DRC draw::

  PASS  equiv        6 of 6 items passed, 315 s
  PASS  slack        36 of 36 items passed, 343 s
  PASS  constrained  19 of 19 items passed, 1300 s
  PASS  ir           2 of 2 items passed, 1443 s
  PASS  mutants      2 of 2 items passed, 2318 s
  PASS  drc          3 of 3 items passed, 2340 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The RTL is that of release 1.1. The DEF and figures equal those of top run 17, the first
closing run, to the last digit, and the GDS differs from that run's only in the time
stamps that its merge then wrote. The flow's figures at each stage equal those of a fresh
build of commit 6c81cec at four threads and of the development build at eight threads, and
the base layers equal the committed digest. The routed wires do not: the top's final DEF of
this run equals that of the fresh build at four threads, and differs in its wires from the
build at eight, which gives the same cells in the same places.

================================ ============ ============
Figure                           Run 15       Run 18
================================ ============ ============
Verdict                          PASS         PASS
Top's own cells, synthesized     40,696       40,702
Cells after routing, fill and    93,710       96,562, 1,020 of them
taps aside                                    spares
Cell area after routing          11,497 um2   11,409 um2
Setup slack, func, SS            +71.9 ps     +41.7 ps
Setup slack, shift, SS           +7,280 ps    +7,298 ps
Hold slack, FF, func / shift     +8.2 ps      +9.6 / +4.1 ps
Clock slew, worst                34.4 ps      33.8 ps
Static IR drop                   1.18%        1.19%
Power (workload, TT, with SRAMs  214.9 mW     213.9 mW
and tiles)
Die area                         151,129 um2  151,129 um2
Wire length                      995 mm       978 mm
Workload figure (nnz/kcycle)     7,751        7,751
Mutant survivors of 150          4            4
Timing exceptions                4            6
================================ ============ ============

The shift-mode hold of +4.1 ps at FF is the margin that the shift ECO round left at
sign-off's extraction (8 ps at the router's). The survivors are those of release 1.1 (10,
17, 103 and 110), which verify run 15 proved or checked. Further DRC draws are in DRC run
04.
