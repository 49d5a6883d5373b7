Throughput run 01: rows of 4 to 9 nonzeros
==========================================

The workload figure of 7,600 nonzeros per thousand cycles was measured on one mix, rows of 4
to 12 with 3% of 13 to 40. Rows of 4 to 9 fell short of it on release 1.4, so three mixes now
run in the project's own throughput bench (``make throughput``), each as the second job after
one that loads the x block:

* A: 12,000 rows of 4 to 9 nonzeros drawn uniformly (78,042 nonzeros).
* B: the same with one row in twenty of 48 or 49 (101,662).
* W: the workload's mix (102,438).

Every record in slot j has a column congruent to j modulo 8, TILE_COUNT is 8 and
X_LOAD_BEATS 0. The NoC answers reads 10 to 20 cycles after AR with ARREADY at 1, holds
AWREADY and WREADY at 1 and returns B 2 to 10 cycles after the last W. The figure is 1000
NONZERO_COUNT / CYCLE_COUNT over the job, and the bench fails below 7,600. It also prints the
figure over the y beats, as the cluster testbench does, and checks every y word against the
reference model. ``make throughput-selftest`` showed it failing on one wrong y word and below
its floor.

Release 1.4
-----------

=== ========== =========== =========== ============
mix nnz/kcycle STALL_COUNT CYCLE_COUNT y-beat figure
=== ========== =========== =========== ============
A   6,881      1,426       11,341      6,939
B   7,030      1,624       14,461      7,077
W   7,673      417         13,349      7,731
=== ========== =========== =========== ============

The locked bench's workload run gave 7,751 on the same RTL, over its y beats.

Cause
-----

The bench's probes (``+probe``) count, without a change to the RTL, why each message at the
head of a collector input buffer waits, how full the two parts of the join buffer are, and
which tiles wait for a free context or a stream credit. On mix A over the job::

  PROBE mix_a res_ready low with a message, by tile: 237 438 1107 2773 4407 4667 3941 1381
  PROBE mix_a TAIL at the head, the TAIL slot taken, by tile: 107 713 1606 2708 3826 4229 3915 0 (17104)
  PROBE mix_a TAIL at the head, tail part closed, by tile: 1273 1439 1839 2211 2309 2213 1820 0 (13104)
  PROBE mix_a HEAD of tile 7 waiting: head part closed 1014, join queue closed 23, window or span 0
  PROBE mix_a head part fill mean 2.0
  PROBE mix_a no stream credit, by tile: 0 0 0 17 105 166 103 1047
  PROBE mix_a tail part fill mean 27.0 peak 30

The defect list's account holds in part. TAILs do wait for the one TAIL slot and for the
closed tail part, and tiles 3 to 6 do see ``res_ready`` low. The dealer's stall, however,
comes mostly from tile 7. About 85% of waves of mix A carry a join, and the tail part held
27 of its 32 entries on average, so it was closed much of the time. TAILs held at the input
buffers let their HEADs arrive first, which filled the head part and closed it too. Tile 7's
HEADs then passed only on the probe, one tile a cycle. With eight tiles, tile 7 sends either
a HEAD or the row that ends in lane 7 in every wave, so it has no spare cycle, and each cycle
in which its message waits ends as a dealer stall (1,047 cycles without stream credit).

The HEADs trail their TAILs longer than the 7h = 28 cycles that sized the tail part, because
the tiles that pass the head carries also wait for contexts. With the tail part unbounded (48
entries) the tails waiting averaged 25 and reached 40. Mix B is not limited by the collector.
Its tail part never closed, ``res_ready`` was low under 200 cycles a tile, and tiles 1 to 7
held an operand for want of a free context in 947 to 1,549 cycles each, because the rows of
48 and 49 keep contexts open in every tile. The tail part's size does not move B (7,030 with
32 to 40 entries).

Candidates
----------

Each candidate is a commit on the one before, except that the second TAIL slot was taken
out again before the larger tail part was tried.

1. Exact count of owed entries. A part stayed open while four entries would be free, which
   counts a grant in the message register in every cycle. It now stays open while three
   will be free after the present cycle's grant, where there is one, so TAILs may take one
   more entry after a cycle without a TAIL grant. The two entries kept for the rows of O
   and both deadlock rules are as before.
2. A second TAIL grant slot on 1: two TAILs a cycle into the tail part, a join queue of
   seven, and a second TAIL only while the tail part has room for two.
3. A tail part of 36 entries on 1.
4. Tile 7 first on 3: its FINISHED row takes the first row lane and its pick is never the
   one left out of four.

Figures on mix A, B and W over the job (nonzeros per thousand cycles, then STALL_COUNT), and
the top synthesized with the flow's synthesis script (cells, and the estimated slack at
1,176 ps):

===================== ============ ============ =========== ======== ======= ==========
RTL                   A            B            W           A y-beat cells   slack (ps)
===================== ============ ============ =========== ======== ======= ==========
release 1.4           6,881  1,426 7,030  1,624 7,673  417  6,939    40,847  +7
1 exact count         7,395    629 7,030  1,624 7,673  417  7,465    40,809  +16
2 second TAIL slot    7,243    826 7,028  1,634 7,678  414  7,305    43,496  +1
3 tail part of 36     7,557    360 7,030  1,624 7,673  417  7,628    41,238  +2
4 tile 7 first        7,592    318 7,030  1,628 7,673  417  7,660    41,157  +6
===================== ============ ============ =========== ======== ======= ==========

Two further draws of each mix (``make_throughput_cases.py --draw 1`` and ``--draw 2``, run
with ``+cases``) vary by up to 400 on mix A for release 1.4 and by under 30 for candidates
3 and 4:

===================== ============= ============= =============
RTL                   A, draws 1, 2 B, draws 1, 2 W, draws 1, 2
===================== ============= ============= =============
release 1.4           7,229  7,297  7,059  7,112  7,701  7,681
1 exact count         7,350  7,323  7,059  7,112  7,701  7,681
2 second TAIL slot    7,457  7,517  7,057  7,110  7,699  7,683
3 tail part of 36     7,573  7,565  7,059  7,112  7,701  7,681
4 tile 7 first        7,582  7,573  7,058  7,110  7,701  7,681
===================== ============= ============= =============

The second TAIL slot made mix A worse. With two slots the tail part fills sooner and
closes, and the tail part, not the slot, is what holds the short rows. With a tail part of
48 entries the second slot still gave 7,480 against 7,561 for one slot, because its extra
picks took the place of tile 7's message. It was taken out again (commit af40353).

Before candidate 3, the tail part's size was tried from 32 to 48 entries on candidate 1:
7,395, 7,535 at 34, 7,557 at 36, 7,557 at 40 and 7,561 at 48, so 36 entries take nearly all
of the gain. The collector unit bench's ``late`` run, a listed miss since collector run 01,
meets its bar with 36 entries (15 pending-pair entries left free in its third job, the bar
being fewer than 16) and left the list of misses.

With candidate 4, mix A's remaining 318 stall cycles come from the tiles. The collector's
inputs hold no tile for long, and tiles 4 to 7 wait for a free context in 113 to 322 cycles::

  PROBE mix_a operand held for a free context, by tile: 0 0 12 56 113 193 264 322
  PROBE mix_a no stream credit, by tile: 0 0 0 3 6 9 63 239

A copy with 32 contexts a tile, outside the project, gave 7,616 on A, 7,277 on B and 7,767
on W with candidate 4, against 6,037, 7,275 and 7,770 with release 1.4's collector. The tile's
RTL is not part of this revision.

Checks
------

On every candidate the locked testbench's runs passed (``signoff run
signoff/spmv_cluster.toml --only design,bench``, 16 of 16, workload figure 7,751) and every
collector unit run passed, the listed ``late`` run failing as listed until candidate 3. For
candidate 2 the span bench was taught to read both TAIL message registers. ``make
function-ci`` on candidate 4 passed design, bench, coverage (lines 99.27%, branches 98.83%)
and mutants (28 of 30 and 18 of 20, the survivors 10, 17, 103 and 110 as on release 1.4).

Not checked: timing after placement (the slack is synthesis's estimate), power, and
equivalence. The chain model still arbitrates round-robin alone, so tile 7's priority rests
on the specification's span argument and was not model-checked.

Result
------

Neither mix meets 7,600 over the job. Mix A reaches 7,592 with candidates 1, 3 and 4
(7,660 over the y beats) for 310 cells more than release 1.4, and misses by the tiles'
contexts. Mix B stays at 7,030 on every candidate, a miss caused by the tiles' contexts alone.

Choice
------

Candidates 1 and 3 are taken into the RTL of the next layout: 7,557 on mix A, 7,030 on B and
7,673 on W. Candidate 4 was taken out again, since its gain of 35 on mix A does not reach
7,600 and the chain model, which proves the collector's deadlock rules, does not arbitrate
with a priority. Both mixes stand as listed misses of ``make throughput``
(``tests/throughput/misses.txt``), which passes while they fail as listed, and ``make ci``
runs it.
