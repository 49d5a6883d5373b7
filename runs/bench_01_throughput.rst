Bench run 01: workload throughput
=================================

The first workload run on the complete RTL printed 6,611 nonzeros per thousand cycles
against the goal of 7,600, at C = 16. Every other run passed.

Counters over the dealer and the tiles' issue logic, in a copy of the bench outside the
repository, showed where the 2,557 cycles above the ideal 8,000 went::

  dealer stalled for stream credit   1,125 cycles
  dealer frozen by set conflicts       800 cycles
  tile operand ready, no context     853 to 1,584 cycles a tile

Every record costs one pass of its tile's merge adder, so at the goal the adder must be
busy about 95% of the time. The adder sat idle about 1,700 cycles a tile: the oldest part
was waiting for its own FMA or fold result, for its folds, or for its carry, and held its
contexts meanwhile. The dealer's set conflicts came from odd-length gaps in the read
stream and in credit stalls, which flip the parity of the unpacker against the dealer.

The tile now folds the oldest part first, picks a fold a cycle before its operands are
written and takes them from the write-back, and lets the final pass enter in the cycle
its sum is written. The unpacker holds a row that meets the dealer's set for one cycle
in a row register and writes both sets in one cycle when it can. C = 24 already meets the
goal. C = 25 was chosen because it also meets it and its tile synthesizes nearest 23,000
cells (22,651, against 21,958 at 24 and 23,666 at 26).

==================================== ========= ======== ======== ==========
Change                               nnz/kcyc  cycles   stalls   conflicts
==================================== ========= ======== ======== ==========
C = 16, first RTL                    6,611     10,557   1,125    800
set conflicts removed                6,608     10,561   1,673    0
oldest part's folds first            6,832     10,243   1,352    0
fold chosen a cycle early            7,045     9,959    1,070    0
final pass as its sum is written     7,332     9,603    716      0
C = 24                               7,683     9,205    309      0
C = 25 (chosen)                      7,708     9,177    280      0
==================================== ========= ======== ======== ==========

The figure is 1.4% above the goal, from one run. Two unit runs still fail and are listed
as misses: rows of 40 to 49 nonzeros stall the dealer for three cycles in the tile's own
bench, and the collector's bench takes 9% too long on misaligned rows of four with
joins. Neither shows in the workload, whose rows are mostly 4 to 12 long.
