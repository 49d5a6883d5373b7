Throughput run 03: rows of four with long rows among them
=========================================================

Release 1.6 met 7,600 nonzeros per thousand cycles on mixes A and B but not on rows of four,
or of four to nine, with a long row among every twenty or fifty. Five such mixes (C to G,
rows up to 78,000 nonzeros, the NoC and x block of throughput run 01) now stand in the
throughput cases. This run finds why the tiles still ran out of contexts on them, mends it
in the tile, and adds the mixes to ``make throughput``.

Cause
-----

The bench's probes (``+probe``) and counters in a scratch copy of the bench, over the job on
release 1.6, mix C (rows of 4, one in fifty of 48 or 49)::

  PROBE mix_c operand held for a free context, by tile: 0 186 329 604 860 881 913 935
  PROBE mix_c no stream credit, by tile: 0 44 44 152 343 228 135 130
  head part waiting for its folds, by tile:      2029 1715 1577 1450 1459 1474 1437 1388
  chosen fold waiting for the adder, by tile:       0 2757 2875 3162 3330 3165 3086 3193
  FIGURE mix_c nnz_per_kcycle 7025

On rows of four every record is a part of its own, so the final passes, one a cycle in part
order, have no spare rate. A final pass with a carry took the adder ahead of a fold, and
three parts in four carry, so a long part's fold waited for a free adder cycle before each
of its five steps. The long part reached its final pass late, the parts behind it kept
their contexts, and tiles 3 to 7 ran out of all 32.

Mix E (rows of 4, one in twenty of 16 or 17) has no long part, and its loss lies at the
result port::

  PROBE mix_e res_ready low with a message, by tile: 804 467 149 1087 289 26 7 189
  head part held for room in the result queue:   576 202 50 746 174 18 0 111
  FINISHED row of tile 3 waiting behind an older one: 1007
  FIGURE mix_e nnz_per_kcycle 7449

The collector takes at most two rows a cycle into its word pairs, and one of them while a
joined row is due, so on rows of four it has no spare rate either. A tile whose rows are
taken late filled its result queue of six, counted from the adder's first stage, stopped
its final passes and kept its contexts.

Mends
-----

1. A fold of a part of four or more phases takes the adder ahead of a final pass with a
   carry. A part of two or three phases keeps the old order, because each of its folds would
   take a cycle from the final passes, which have none to spare. All folds first gave mix E
   7,309, folds of parts of three or more phases 7,399.
2. The tile holds up to twelve results, counted from the adder's first stage, in place of
   six. Nine gave mix E 7,605 and fifteen 7,716.

Neither alone is enough:

=========================================== ====== ====== ====== ====== ====== ====== ====== ======
RTL                                         A      B      W      C      D      E      F      G
=========================================== ====== ====== ====== ====== ====== ====== ====== ======
release 1.6                                 7,833  7,697  7,930  7,025  7,494  7,449  7,541  7,551
results 12 alone                            7,833  7,697  7,930  7,073  7,498  7,683  7,553  7,551
long folds first alone                      7,833  7,924  7,934  7,657  7,813  7,449  7,901  7,857
both (commit 6bb5736)                       7,833  7,924  7,934  7,742  7,814  7,683  7,899  7,857
=========================================== ====== ====== ====== ====== ====== ====== ====== ======

After the mends, on mix C the tiles wait for no context and the dealer does not stall. On
mix E tiles 3 to 7 still wait for a context in 53 to 63 cycles, and the dealer stalls in 64.

Ten draws
---------

The committed draw and draws 1 to 9 (``make_throughput_cases.py --draw N``, run with
``+cases``), lowest and highest over the job:

============================================ =============== ===============
mix                                          release 1.6     commit 6bb5736
============================================ =============== ===============
A: rows of 4 to 9                            7,825 to 7,837  7,825 to 7,837
B: A with one row in 20 of 48 or 49          7,679 to 7,744  7,922 to 7,933
workload mix                                 7,923 to 7,933  7,929 to 7,936
C: rows of 4, one in 50 of 48 or 49          6,984 to 7,126  7,723 to 7,761
D: rows of 4, one in 20 of 48 or 49          7,427 to 7,551  7,786 to 7,852
E: rows of 4, one in 20 of 16 or 17          7,369 to 7,487  7,633 to 7,698
F: rows of 6 to 9, one in 50 of 48 or 49     7,485 to 7,556  7,889 to 7,904
G: rows of 4 to 9, one in 50 of 48 or 49     7,527 to 7,590  7,847 to 7,886
rows of 4                                    7,727           7,727
rows of 8                                    7,925           7,925
rows of 13 to 40                             7,910 to 7,919  7,912 to 7,919
rows of 4 to 9, one tile                     996 to 997      996 to 997
rows of 4 to 9, two tiles                    1,987 to 1,988  1,987 to 1,988
============================================ =============== ===============

The last five rows come from the further mixes (``--further``): rows up to 78,000 nonzeros
on eight tiles, and 24,000 on one and two. Mix E keeps the least margin, 0.4% in its lowest
draw.

The figures of the specification's table by C come from the committed draw with CONTEXTS
set to 27, 28, 30 and 32 in a scratch copy of the RTL. With the mends, every mix but E and
F lies within 6 of its figure at C = 32, and E and F lose 36 and 34 at C = 27.

Checks
------

On commit eaf0906 ``make throughput`` passes its eight mixes with an empty list of misses,
and mixes C to G fail it on release 1.6's RTL. ``make unit`` passed 58 of 58 runs, the
sign-off command's lock, design and bench steps passed on the cluster (16 of 16 bench runs,
workload figure 7,990), and the tile's synthesis gave 27,791 cells against 26,901, 70.7% of
the frozen core at the start and 82.9% after placement.

Not checked here: layout, timing and power, which the closing run of release 1.7 gives.
