Top run 15: the closing run of release 1.1, SIGNOFF PASS
========================================================

In the same ``make signoff`` as tile run 13 (commit ca1e489, fresh clone, empty build
folder), the top was built from RTL to GDS in the outline derived from its recovered
netlist, with the routed tile's views, and ``signoff run signoff/spmv_cluster.toml
--record -j 8`` ran after the tile's run, in 33 minutes beside the tile's release run and a
DRC draw::

  PASS  size         2 of 2 items passed, 31 s
  PASS  slack        36 of 36 items passed, 263 s
  PASS  bench        16 of 16 items passed, 537 s
  PASS  drc          3 of 3 items passed, 2064 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2108 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The RTL differs from release 1.0 in the recovered collector, the SRAM clock gates and the
tiles' links without row tags. The layout and figures equal those of top run 14, the first
closing run, to the last digit (the same DEF), whose flat timing failed on a fault of its
own check.

================================ ============ ============
Figure                           Run 11       Run 15
================================ ============ ============
Verdict                          PASS         PASS
Top's own cells, synthesized     61,819       40,696
Cell area after routing          14,832 um2   11,497 um2
Setup slack, func, SS            +41.7 ps     +71.9 ps
Setup slack, shift, SS           +7,266 ps    +7,280 ps
Hold slack, FF                   +7.5 ps      +8.2 ps
Clock slew, worst                35.8 ps      34.4 ps
Static IR drop                   1.23%        1.18%
Power (workload, TT, with SRAMs  220.0 mW     214.9 mW
and tiles)
Die area                         155,886 um2  151,129 um2
Wire length                      1,132 mm     995 mm
Workload figure (nnz/kcycle)     7,746        7,751
Mutant survivors of 150          6            4
================================ ============ ============

The four survivors (10, 17, 103 and 110) change no output, by the reasons in the
specification's coverage section; none is proved. A stream buffer's SRAM enable held on
(mutant 28) was set aside by the command, since it changes only a RAM's idle pins. The IR
drop is read at the 378 VDD and 324 VSS points that ``make bump-sources`` generated from
the outline. Further DRC draws are in DRC run 03.
