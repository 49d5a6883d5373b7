Throughput run 02: rows of 4 to 9 at full rate
==============================================

Release 1.5 reached 7,557 nonzeros per thousand cycles over the job on mix A (rows of 4 to 9)
and 7,030 on mix B (the same with one row in twenty of 48 or 49), against 7,600, and both
stood as listed misses of ``make throughput`` (throughput run 01). The mixes, the NoC and the
figure are those of throughput run 01. This run finds the cause in the tiles and the
collector, mends both, and takes both mixes off the list.

Cause
-----

The bench's probes (``+probe``) on release 1.5, over the job::

  PROBE mix_a res_ready low with a message, by tile: 2 20 57 140 280 647 799 368
  PROBE mix_a TAIL at the head, the TAIL slot taken, by tile: 58 374 756 1228 1772 2079 2194 0 (8461)
  PROBE mix_a operand held for a free context, by tile: 0 0 2 18 65 118 182 364
  PROBE mix_a no stream credit, by tile: 0 0 0 0 1 2 24 333
  PROBE mix_b operand held for a free context, by tile: 107 947 1147 1252 1425 1516 1549 1513
  PROBE mix_b no stream credit, by tile: 1 208 227 142 233 242 279 329

Counters added to a scratch copy of the bench showed why the tiles ran short. On rows of 4
to 9 nearly every part holds one record, and every part took a final pass on the merge
adder, so the adder took one pass per record and had no cycle to spare at one record a
cycle. On mix A the high tiles' final passes waited for late carries and for ``res_ready``,
and a tile that falls behind never caught up. On mix B the head part of every tile waited
for its folds in 2,900 to 4,200 cycles of 14,466: a long part's five folds follow one another
on the three-stage adder, the parts behind it wait in part order, and the adder then had to
make up every pass of the queue with no spare rate.

At the collector the round-robin pointer put the high tiles, whose messages come from the
oldest waves, behind the low ones. Tile 7 sends a message in nearly every wave, so each
cycle that it waits ends as a dealer stall.

Mends
-----

1. Final pass round the adder. A final pass of a part without a carry would add -0, so
   phase 0 now passes through three registers beside the adder and leaves in the cycle in
   which an adder pass would. The bits and the order of the final passes are unchanged, and
   the adder takes a fold in that cycle. Tiles 1 to 7 then take 0.85 adder passes per record
   on mix A and 0.88 on mix B, tile 0 0.03 and 0.24.
2. Grant order. HEADs and TAILs are taken from tile 7 down. Taking FINISHED rows in tile
   order too starved the low tiles on short rows (below), so the two FINISHED slots take the
   rows nearest the oldest unwritten word.
3. Contexts. With 1 and 2, mix B is still limited by contexts, and C goes to 32, the
   largest value that the requirements accept.

Figures over the job on the committed mixes, nonzeros per thousand cycles and STALL_COUNT:

============================================ ============ ============ ===========
RTL                                          A            B            W
============================================ ============ ============ ===========
release 1.5 (C = 27, round-robin)            7,557    360 7,030  1,624 7,673  417
tile 7 down alone                            7,584    325 7,030  1,628 7,673  417
final pass round the adder alone             7,702        7,417        7,923
both, C = 27                                 7,833      0 7,421    869 7,928    7
both, C = 28                                 7,833        7,481        7,927
both, C = 30                                 7,833        7,600        7,931
both, C = 32                                 7,833      0 7,697    368 7,930    0
both, C = 32, FINISHED oldest first          7,833      0 7,697    368 7,930    0
============================================ ============ ============ ===========

On release 1.5 and on the last row (commit b5f0016), five further draws of each mix
(``make_throughput_cases.py --draw 1`` to ``5``, run with ``+cases``):

======= =================== ===================
draw    A, 1.5 then 1.6     B, 1.5 then 1.6
======= =================== ===================
1       7,573    7,837      7,059    7,714
2       7,565    7,825      7,112    7,722
3       7,559    7,827      7,089    7,744
4       7,569    7,831      7,059    7,679
5       7,561    7,837      7,061    7,719
======= =================== ===================

Other row lengths, drawn the same way in scratch folders (12,000 rows each, 3,000 for the
last three), show where the grant order matters. Rows of 2 and 3 are limited by the
collector's two FINISHED slots, and there tile order alone gave 3,892 against 4,135 for
round-robin and 4,315 for FINISHED oldest first:

=============================== ============ ============
rows                            release 1.5  commit b5f0016
=============================== ============ ============
4                               7,568        7,568
8                               7,943        7,943
4 to 12                         7,840        7,926
4 to 9, one in ten of 48        7,383        7,900
2 and 3                         4,135        4,315
1 to 9                          6,172        6,797
13 to 40                        7,917        7,916
16                              7,879        7,879
=============================== ============ ============

Rows of 4 run with no stall, and their figure over the job falls below 7,600 only by the
job's fixed start and end, about 340 cycles, which weigh more in a job of 48,000 nonzeros.

After the mends, on mix B::

  PROBE mix_b operand held for a free context, by tile: 0 58 144 226 283 326 349 368
  PROBE mix_b no stream credit, by tile: 0 7 17 36 48 62 89 111

Tiles 1 to 7 still hold all 32 contexts at times, behind the long parts' folds.

Checks
------

On commit b5f0016 ``make throughput`` passes its three mixes with an empty list of misses,
and fails on release 1.5's RTL, as listed in throughput run 01. ``make unit`` passed 57 of
57 runs after a job was added to the collector span bench (the grant order no longer lined
up two rows of one word in its ``oldest`` run), and the locked bench passed 16 of 16 runs
with a workload figure of 7,991 (7,751 in release 1.5). ``make model`` passed with the chain
model's collector taking the lanes in the new order.

Not checked here: layout, timing and power, which the closing run of release 1.6 gives.
