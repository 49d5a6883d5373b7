Top run 11: the closing run, SIGNOFF PASS
=========================================

In the same ``make signoff`` as tile run 11, the top was built from RTL to GDS in its
frozen outline with the routed tile's views, and ``signoff run
signoff/spmv_cluster.toml --record -j 8`` ran after the tile's run, in 66 minutes beside
other runs::

  PASS  size         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 322 of the die's 1610 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The size check passes against the locked planned size of the frozen netlist, and both
pending rows are gone. The RTL differs from top run 09 in the tile's 27 contexts and the
collector's join queue and window rules; the floorplan takes the frozen outline and
creates the keep-out once.

================================ ============ ============
Figure                           Run 09       Run 11
================================ ============ ============
Verdict                          OPEN (size)  PASS
Top's own cells, synthesized     61,449       61,819
Setup slack, func, SS            +27.0 ps     +41.7 ps
Setup slack, shift, SS           +7,276 ps    +7,266 ps
Hold slack, FF                   +10.2 ps     +7.5 ps
Clock slew, worst                34.5 ps      35.8 ps
Static IR drop                   1.25%        1.23%
Power (workload, TT, with SRAMs) 219.1 mW     220.0 mW
Die area                         155,886 um2  155,886 um2
Workload figure (nnz/kcycle)     7,708        7,746
Mutant survivors of 150          6            6
================================ ============ ============

The six survivors of the top's draw are those of top run 09 (11, 15, 18, 28, 102, 109),
listed in the specification. Four further draws of the DRC windows (seeds 1 to 4) found no
marker; the five draws cover 706 of the 1,610 windows (43.9%), see DRC run 02.
