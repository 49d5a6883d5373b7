Verify run 17: the tile's mutant 106 and the top's mutant 10 caught by unit benches
===================================================================================

Verify run 15 left two survivors of release 1.1's draws without a test. The tile's mutant 106
holds a record that needs no x while the tile has no gather credit, and differs only where a
gather response comes ahead of its credit. The top's mutant 10 holds bank 5's read enable on
and was not decided. Both now fail a unit bench run, and both runs pass on the RTL as written.
Neither the RTL nor the locked cluster bench was changed.

Tile mutant 106
---------------

The tile's port table leaves the order of ``gat_req_credit`` and ``gat_rsp_valid`` free. The
spine gives the credit a cycle ahead of its response (``gather_response``), so in the cluster
a response never comes first, and the tile bench's gather model granted, credited and
answered in the same order. The model now takes ``+credit_lag=N``, which pulses each credit
N cycles after its response, and the bench counts the cycles in which a record that needs no x
waits at the gather's input with room in the operand queue and no credit left. Such a record
must not be held. A new unit run, ``tile_unit +case=tests/cases/tile_unit/mixed
+credit_lag=12``, requires at least one such cycle and none held.

The mutant changes neither a result nor the run's length by much, so no bar on the ports
would have caught it. The check reads the gather's record valid, operand-queue full, pop and
credit counter inside each tile, as the bench already reads the root gate and the queues.

=========================================== ============ ============ =============
credit 12 cycles after its data             cycles met   cycles held  verdict
=========================================== ============ ============ =============
RTL as written                              21           0            BENCH PASS
mutant 106 (``record_pop`` without
``needs_x``)                                62           62           BENCH FAIL
=========================================== ============ ============ =============

With the mutant the six other tile runs pass, as before. At 4, 12 and 30 cycles of lag the run
with the mutant took 1,973, 2,514 and 4,569 cycles from the first record to the last result,
against 2,001, 2,540 and 4,569 on the RTL as written.

Top mutant 10
-------------

The specification's verdict on mutant 10 (the read data is used only when granted, and the
bank's clock gate only stays open) missed a second load of the read enable. In
``gather_arbiter`` it also opens the clock gate of the round-robin pointer, so with the
enable held on, the pointer takes ``winner_below`` in every cycle. In a cycle without a
request that is 0, and the pointer falls back to tile 0, where the RTL as written keeps it past
the last winner. The next conflict on bank 5 is then won by another tile, which changes the
order of the responses and the replay count (``gather_replay_inc``, read as REPLAY_COUNT).

A job at bank 5's arbiter, without the read enable that the mutant changes by definition
(``tests/mutants/top_10_pointer.txt``), decides it. The equivalence checker reports the two
arbiters as not equivalent in 1 s, and the bounded check finds the difference in the first
conflict after an idle cycle. Before the new case, the gather bench's random traffic counted
1,835 replays with the mutant against 1,781, which no check compared. A new directed case in the
gather bench lets tile 3 alone win each bank, idles the bank, and then sends tiles 1 and 6 to
two words of the same bank. Tile 6 must be answered first, with one replay. The case passes on
the RTL as written and fails with the mutant, at bank 5 only.

The report's lines::

  PASS tile_unit_tb +case=tests/cases/tile_unit/mixed +credit_lag=12 (0 s, build/verify/unit/tile_unit_8.log)
  selftest unit-credit-order: failed as it must: FAIL (exit 1) tile_unit_tb +case=tests/cases/tile_unit/mixed +credit_lag=12
  RECORD HELD cycle 168 tile 6: needs no x, operand queue has room, 0 gather credits
  ERROR: tests/unit/gather_tb.sv:119: bank 5 idle after tile 3 won: tile 6 answered at 798, tile 1 at 797, 1 replays, expected tile 6 first
  selftest unit-idle-pointer: failed as it must: FAIL (exit 1) gather_tb
  mutant top_10_pointer: NOT-EQUIVALENT (exit 1)
  bounded top_10_pointer: difference at step 35

``make unit`` passes 42 runs with the one listed miss (``collector +test=late``), against
41 in verify run 16. ``verify-selftest`` applies each mutant to a copy of its file and
requires the run to fail for the mutant's reason. Its two new entries were run by hand with
the commands that make prints. The whole target was not run, since it needs the placed
netlists of a build.

================================= ========================= =============================
survivor                          after verify run 15       now
================================= ========================= =============================
tile 106                          differs only with a       caught by the tile bench's
                                  response ahead of its     ``+credit_lag=12`` run
                                  credit, no test
top 10                            not decided               not equivalent, caught by the
                                                            gather bench's idle-pointer
                                                            case
================================= ========================= =============================

Not checked: both survivors are caught by unit benches only. The sign-off command draws the
top's and the tile's mutants with the locked cluster bench, which keeps the spine's order and
does not compare REPLAY_COUNT, so a new draw that picks either again will still report it as
surviving. The tile's bounded job ``tile_106_tile`` keeps the credit-first environment and
still shows no difference in 12 cycles, and the equivalence jobs ``tile_106``,
``tile_106_tile`` and ``top_10`` still end without a proof, as ``mutant-proofs-open``
requires.
