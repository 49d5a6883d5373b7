Collector run 01: buffer area
=============================

Release 1.0 (commit 43cbdf8) spent most of the top's own logic in the collector's join and
pending-pair buffers: 64 entries each, held in flops, written from several grant slots and
searched in parallel by row tag and by y word. The aim was the collector at 20,000 cells
or fewer and the top's own logic at 45,000 or fewer, bit-exact, with the workload figure
at 7,600 or more and every locked bench run passing. Each attempt was judged at synthesis
with hierarchy kept (cells per module, submodules excluded, clock gates counted apart),
with the locked bench (``--only lock,design,bench``) and the collector unit bench, before
any layout.

Three attempts, each on the one before:

1. The pending-pair buffer is indexed by the low six bits of the y word, with two write
   ports and one read port that reads the waiting row as its word is written to the bank.
   Every message is admitted only within 64 words of the oldest unwritten word, which keeps
   both deadlock rules in that buffer by construction and removes its threshold and probe.
   The join buffer keeps 48 entries searched by a 7-bit tag and reads its waiting part
   once, as the join issues.
2. The join buffer is split into a tail part of 32 entries, written only by the TAIL slot
   and searched only by HEADs, and a head part of 8, so entries need no write multiplexer.
   The waiting part goes through an operand register before the adder, because in attempt
   1 the read lay in front of the adder's first stage on the latest path.
3. Two 256-bit completion maps are replaced by a 64-bit map of written words from the
   oldest unwritten word, and the span test compares blocks of 64 words instead of
   subtracting. The arbiter's round-robin loop, which counted grants tile by tile, is
   written as priority picks on request vectors rotated to the pointer, with a fourth
   pick dropped. A scratch bench drove both arbiter forms with the same random traffic
   for 200,000 cycles with no difference, and the locked bench's cycle counts did not
   change.

================== ======== ========= ========= =========
module             1.0      attempt 1 attempt 2 attempt 3
================== ======== ========= ========= =========
collector_join     13,516   7,599     4,189     4,166
collector_pairs    12,663   6,088     5,921     5,953
collector_ybanks   5,340    5,240     4,985     2,522
collector_inputs   4,024    4,524     4,002     3,478
collector_write    1,781    1,854     1,799     1,823
collector          418      395       388       387
fp32_add           1,371    1,441     1,324     1,348
clock gates        172      156       149       149
collector total    39,285   27,297    22,757    19,826
workload nnz/kcyc  7,746    7,746     7,751     7,751
windows run        pass     pass      pass      pass
slack, kept        -113 ps  +10 ps    -45 ps    +7 ps
================== ======== ========= ========= =========

The slack is the synthesis estimate at 1,176 ps with hierarchy kept, which is pessimistic
against the flat top. The flat top of attempt 3 (``make top-synth``) counts 41,180 cells
against 61,822 and meets the clock by 5 ps in the estimate, where release 1.0 missed it by
32 ps. Its latest path now lies in the gather::

  [FLOW-040] 41180 cells, 12649 of them registers, area 62179.6; the clock of 1176 ps is
  met with 5 ps to spare, by an estimate of the layout

The windows run passes with no added dealer stall in every attempt::

  windows: 3584 added waves took 3584 added cycles, 0 added dealer stall cycles

Attempt 2 missed the estimate by 45 ps on the grant path, where the span subtraction and
the oldest-word test lay between the input buffers' read pointers and the grant slots'
clock-gate enables. Attempt 3 moved that path back inside the clock. Before its arbiter
was rewritten, attempt 3 gave 20,475 cells with 4,090 in the inputs. Attempt 3 is kept.

Sizes were tried on the locked bench before they were fixed. A single join buffer of 24
entries, 18 of them usable above the threshold, fell to 2,611 nonzeros per thousand cycles
and failed the windows run, because at full rate about 28 tails wait at once. With the
split buffer, a tail part of 24 entries kept 7,751 and one of 16 fell to 5,268, and a head
part of 6 gave 7,745. A span of 32 words also kept 7,751 and passed the windows run, so
the locked runs do not reach the derived span of 64 words. The sizes of 64 words and 32
tails follow the bounds derived in the specification, not these runs.

The collector is 19,826 cells with its adder and clock gates, and 18,329 without them,
and the top's own logic is 41,180, both inside the aim. What limits the collector now is
the pending-pair buffer, 64 entries of 32 bits with two write ports (about 5,950 cells),
whose size follows from the span. Next come the tail part of the join buffer, set by the
28-cycle skew of tails ahead of heads, the sixteen input-buffer entries and four message
registers, and the join adder. The workload figure is set by the tiles and the dealer, as
before, and did not move.

Coverage and mutants pass on attempt 3 (lines 99.3%, branches 98.8%, 27 of 30 and 18 of
20 mutants caught, every one of the nine collector mutants among them), and no collector
line is left uncovered.
Not checked here: timing after placement, power, equivalence and the signoff checks past
the bench. The unit bench's ``late`` run fails on its third job's pending-pair bar, which
was the free-entry threshold of the searched buffer and has no counterpart in the indexed
one, and stays in as a listed miss.

Lone last row
-------------

The span bench's ``wrap`` run found that the last row of a job with an odd ROW_COUNT was
recognised by its 12-bit row tag alone. The tag recurs every 4,096 rows, so in an 8,193-row
job row 0 matched, completed word 0 with a zero partner half, and the job never ended.
Release 1.0 has the same rule and wrote a wrong y word instead. The pending-pair buffer now
takes a tag match as the last row only while the oldest unwritten word lies in the job's last
window or the one before it. The span keeps every open row within the oldest word's window
or the next, so in that case the match can only be the last row. The flag comes from
equality tests of the drain's window count against the job's window count less one, two
and three, chosen by whether the oldest word is a window ahead of the drain. Its inputs are
all registers, and it joins the tag compare at one AND gate.

================== =========== ===========
flat top           attempt 3   lone fix
================== =========== ===========
cells              41,180      40,864
estimated slack    +5 ps       +8 ps
workload nnz/kcyc  7,751       7,751
bench runs         16 of 16    16 of 16
unit runs passing  34 of 36    35 of 36
================== =========== ===========

The unit count is of the merged runs list, with ``wrap`` failing before the fix. The remaining
miss is ``late``. The latest path of the estimate has moved from the gather to the
collector's grant path::

  [FLOW-040] 40864 cells, 12649 of them registers, area 62163.4; the clock of 1176 ps is
  met with 8 ps to spare, by an estimate of the layout
  [FLOW-046] the latest path runs from u_collector.u_ybanks.oldest_word[6]$_DFFE_PP_/QN
  to u_collector.u_inputs.u_gate_head.u_cell/ENA

The fix adds logic, yet the top synthesizes 316 cells smaller. The figures of attempt 3 were
reproduced from the commit before the fix on the same build, so the difference comes from
how synthesis structures the changed logic, which was not traced further. Coverage and
mutants pass (lines 99.27%, branches 98.82%, 27 of 30 and 18 of 20 mutants caught, every
collector mutant of the draw among them). The per-module figures with hierarchy kept were
not rerun.
