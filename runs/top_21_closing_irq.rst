Top run 21: the changed top in the closing run of release 1.3, SIGNOFF OPEN
===========================================================================

In the closing run (commit 6440658, fresh clone, empty build folder), ``make signoff``
held the rebuilt top of release 1.2 to its base digest, laid the change on it by the ECO
stage and started ``signoff run signoff/spmv_cluster_irq.toml --record -j 7`` beside the
base top's run (top run 20). After 20 minutes the kernel killed it for memory::

  Out of memory: Killed process 18784 (python3) total-vm:14644332kB, anon-rss:10012956kB
  make[1]: *** [Makefile:112: signoff-irq] Killed

The killed process was the sign-off command's own, which holds 10 to 15 GB on a top; two
of them with their tools did not fit in 48 GB. Commit 06abc55 runs the two tops one after
the other. On the same build, ``make signoff-irq`` then ran the changed top's run alone.
It rebuilt nothing, since every stage's inputs were unchanged::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 194 of 41730 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2715 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        6 of 7 items passed, 0 s
  SIGNOFF OPEN spmv_cluster_irq (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

The open item is ``cells_added``, which the command counts as 1 for the used group's
tie-high: its start netlist holds that cell, unused in the base, without a pin. The item
is listed as pending with a 'tool:' reason (top run 19), and ``make irq-base-check`` holds
every instance of the changed top to the base digest in its place (verify run 19).
``nets_rerouted`` is 42, the table's count, and no cell was added, removed, resized or
moved by the command's other counts. The frozen layers V7, M8, V8, M9, V9 and Pad report
no change. The 194 points that rest on random cycles are the collector's y bank write
data, as for release 1.2.

================================ ============ ============
Figure                           Run 20       Run 21
================================ ============ ============
Verdict                          PASS         OPEN (goals)
Synthesized cells                40,702       40,618
Registers                        12,649       12,651
Timed endpoints                  58,325       58,333
Wire length                      977,581 um   977,925 um
Vias                             801,730      801,978
Setup slack, func, SS            +41.7 ps     +41.6 ps
Setup slack, shift, SS           +7,298 ps    +7,299 ps
Hold slack, FF, func / shift     +9.6 / +4.1  +9.6 / +4.1 ps
Power, full load                 213.91 mW    213.91 mW
Static IR drop                   1.19%        1.19%
Mutants caught, all / control    93.3% / 90%  93.3% / 90%
Line / branch coverage           99.3 / 98.8% 99.3 / 98.8%
================================ ============ ============

The mutant draw on the patched copy is that of release 1.2, with the same four survivors
and none in the new logic. The synthesized cell count is the patched RTL's, the reference
of ``equiv``, not the layout's.
