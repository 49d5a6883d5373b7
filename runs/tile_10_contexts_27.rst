Tile run 10: 27 contexts and the merged final pass
==================================================

The tile unit bench's ``rate_long`` run stalled the dealer for 3 cycles in 1,506 waves at
25 contexts. Its cycle trace showed the tiles holding their operand queue head for lack of
a context, all 25 taken, with 13 to 19 parts in the part table, while the carry queues held
at most 6 carries and the part table never filled. Short parts were waiting behind the
final pass of a long part, whose folds run one after another at the adder's latency. The
specification derives the bound (20 waiting parts, 6 phases of the next long part and
one), and the tile now has 27 contexts. The last fold of the oldest part without a carry
is made its final pass, which takes about a tenth of tile 0's passes away.

======================================== ============== ==============
Stall cycles of the dealer               C = 25         C = 27, merged
======================================== ============== ==============
``rate_long`` (1,506 waves)              3              0
six longer streams of the same mix       9 to 22        0
======================================== ============== ==============

The tile was then rebuilt in its frozen outline and signed off in a development run
(``signoff run signoff/spmv_tile.toml --out build/signoff/dev-tile -j 4``, 36 minutes, at
commit ea58e4d with the bench of that commit). Every check passed except record, whose
figures moved with the larger tile and are renewed by the closing run::

  PASS  slack        30 of 30 items passed
  PASS  bench        14 of 14 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  record       14 of 18 items passed
          fail synth_cells: 24338, recorded as 22657 (within 453)

================================ ============ ============
Figure                           Run 09       Run 10
================================ ============ ============
Synthesized cells                22,657       24,338
Starting utilization, frozen     58.0%        61.6%
core
Setup slack, func, SS            +57.1 ps     +38.6 ps
Hold slack, FF                   +8.3 ps      +9.6 ps
Power (workload, TT)             7.45 mW      7.55 mW
Workload figure (nnz/kcycle)     7,708        7,743
Mutant survivors of 150          not listed   7
================================ ============ ============

Of the seven survivors, mutant 92 (free contexts 19 to 26 not counted) was answered with the
rows run's ``rows_contexts`` case, which requires no stall; the other six are listed in the
specification. A mix of mostly short rows with fewer long ones (80% of 4 to 9 nonzeros,
about 7% of 16 and 17, about 3% of 48 and 49) still stalled the dealer for 50 cycles at
27 contexts and for 23 at 32, in a scratch bench that was not committed, so part of that
cost is not the contexts.
