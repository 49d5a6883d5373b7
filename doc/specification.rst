olesno-spmv specification
=========================

The cluster computes y = A x for one column block of a sparse matrix that is read as a
stream of CSR nonzero records. Eight identical tiles multiply and accumulate, a central
gather unit serves them entries of the x block, and a collector writes finished rows back
over the NoC. The design is hardened in ASAP7 at 850 MHz in two levels: the tile
``spmv_tile``, placed eight times as ``u_tile_0`` to ``u_tile_7``, and the top
``spmv_cluster``, which holds the feeder, the gather, the collector, the configuration
block, 18 SRAMs and the tiles. Ports, registers and the ordering rules seen at the ports
are given in the interface specification. Notes for chip integration are in the
integration notes.

Function and data flow
----------------------

Software writes the job registers over AXI4-Lite and sets START. The core captures the job
registers into its own flops at the core clock edge that sees the start pulse, so a job
always runs on its own copy. A register write takes effect at the ``cfg_clk`` edge that
raises its ``bvalid``. The x load address X_BASE + 4 x COLUMN_BASE, taken modulo 2^40, is
added in the ``cfg_clk`` cycle after a write to X_BASE_LO, X_BASE_HI or COLUMN_BASE and
held in a register, which the core captures. A write's response comes no earlier than that
cycle, so the sum is ready before any later write can set START. A job has three phases:

#. The x load. X_LOAD_BEATS beats (at most 256) are read from X_BASE + 4 x COLUMN_BASE.
   Beat k is written to word k of all eight x banks at once. A value of 0 keeps the x
   banks of the previous job.
#. Dealing. ceil(RECORD_COUNT / 8) record beats are read from MATRIX_BASE, unpacked into
   the stream buffers and dealt to the active tiles. Dealing starts only after the last
   x load beat has been written.
#. Collection. Finished rows are paired into y words, written into the y banks and
   drained to Y_BASE + 4 x row.

The job ends when every row below ROW_COUNT has been written, every B response has been
received and the feeder is idle. The feeder condition matters only for a job without rows,
which therefore ends after its x load and not before.

The feeder's read master issues INCR bursts of 64-byte beats with one ID and reserves
stream-buffer space before each read, so ``rd_axi_rready`` stays high outside reset. The
unpacker holds one beat back to see the next, numbers rows by counting row-end flags, and
writes the row tag and the reduction roles into each slot's spare bits. It writes each
beat into one row of four 256x128 macros (two slots per macro). The 512 buffer rows
alternate between two sets of four macros, even rows in set A and odd rows in set B.

The dealer reads at most one set in a cycle, and at full rate it reads set A and set B in
alternate cycles. The dealer has priority on the macros. A row that the unpacker finishes
in a cycle in which the dealer reads that row's set waits one cycle in a row register,
and is written in the next cycle while the dealer reads the other set. A waiting row and the unpacker's
next row always belong to different sets, so both can be written in one cycle. The dealer
waits a cycle only when the next row arrives while the waiting row's set is still being
read.

A buffer row is one wave of eight records. The dealer reads macro i of a row 2h = 8
cycles after macro i-1 and passes the odd slot of each macro through four more registers,
so lane j of a wave reaches its tile j x h cycles after lane 0, which is when the carry
from lane j-1 arrives. The dealer stalls every lane together, its skew registers
included, when any active tile has no stream credit left, so the skew between lanes is
kept through a stall. TILE_COUNT selects 1, 2 or 8 active tiles. With fewer tiles the
dealer reads the four macros of a row at once and hands the row's records to the active
tiles in chain order over eight or four cycles, lane 1's records passing the same four
registers.

Each tile sends one gather request per record that needs x. The tile keeps the record's
value in its operand queue until x returns, so only the 12-bit column crosses the spine.
Records are issued to the FMA in arrival order. A tile accumulates its part of a row with
fused multiply-add over P = 6 phase contexts and merges the phases on its merge adder.
Parts are then reduced along the chain (see the reduction order), and finished rows, head
carries and tail carries leave on the tile's result port.

The configuration block reports a job's end, normal or aborted, in IRQ_STATUS bit 0 and an
error in bit 1 (ERROR), and ``cfg_irq`` is registered, the OR over both bits of IRQ_STATUS
and IRQ_ENABLE. ERROR is set in the ``cfg_clk`` cycle in which STATUS.COLUMN_ERROR or
STATUS.RESPONSE_ERROR rises from 0 to 1. The core signals each error of the running job as
an event that lasts two ``core_clk`` cycles, so that a ``cfg_clk`` edge samples it, and
every sampled event sets its STATUS bit. The event sets ERROR when the bit is 0 or is
cleared by a write in the same cycle, so no error is lost after software clears the bit or
after a ``cfg_rst_n`` reset during the job. An accepted START clears STATUS and wins over an
event in the same cycle. Assertions in ``cfg_regs``
hold that every sampled event leaves its STATUS bit at 1 and that every rise of a STATUS
error bit sets ERROR, so that a later change that breaks either fails the RTL runs of the
testbench. ERROR is cleared by writing 1, a set wins over a clear in the same cycle, and
``cfg_rst_n`` clears it while an accepted START does not, as for bit 0.

Record format
-------------

A slot is 64 bits. A beat of 512 bits carries slots 0 to 7, slot j at bits
[64j+63:64j].

============ ========= ==================================================================
bits         field     meaning
============ ========= ==================================================================
[31:0]       value     FP32 matrix value
[47:32]      column    column offset from COLUMN_BASE
[48]         row-end   last record of its row
[49]         valid     slot holds a record
[63:50]      zero      written as 0, ignored on read
============ ========= ==================================================================

========= ======= ===============================================================
valid     row-end slot
========= ======= ===============================================================
1         0 or 1  nonzero record, dealt, counted in NONZERO_COUNT
0         1       empty-row record: a row with no nonzeros, result +0
0         0       padding, only in the last beat beyond RECORD_COUNT, never dealt
========= ======= ===============================================================

An empty-row record counts as a row, takes a lane like any record, makes no gather
request, and its part is +0 (0x00000000). A column offset of 4096 or more sets
STATUS.COLUMN_ERROR, and the record is processed with x = 0x7fc00000 and no gather
request, so its row reads as NaN. The column field of an empty-row record and of padding
is ignored. Rows are numbered from 0 by counting row-end flags, and the records of one row
are consecutive slots. The outcome of a stream whose last valid slot lacks the row-end
flag, or whose row-end count differs from ROW_COUNT, is undefined.

Arithmetic
----------

The FMA (a x b + c) and the adder (a + b) are bit-exact to the following rules, applied
in this order:

#. A subnormal operand is read as a zero of the same sign.
#. A NaN operand, inf x 0, or inf - inf gives 0x7fc00000.
#. The exact result R is formed without rounding.
#. R = +inf or -inf (from an infinite operand) gives that infinity.
#. R = 0 exactly gives -0 only if both summands are zeros of sign minus, otherwise +0
   (the IEEE rule for round to nearest).
#. 0 < \|R\| < 2^-126 gives a zero with the sign of R. The flush is decided on the exact
   R before rounding, so 2^-126 - 2^-150 gives zero even though it would round to 2^-126.
#. Otherwise R is rounded to nearest, ties to even, to 24 significant bits. Overflow
   gives the infinity of R's sign.

Phase contexts, carries and the collector's join all start from -0, which is the identity
of the adder for every value including +0 and -0.

Reduction order
---------------

The reduction order is fixed by the slot positions alone, so the reference model and the
RTL give the same bits. Let W be the number of active tiles (1, 2 or 8) and number every
dealt slot of the job n = 0, 1, 2, ... Slot n goes to lane (n mod W) in wave (n div W),
and lane j is tile j.

For a row in slots a to b let s = lane(a), e = lane(b), wa = wave(a) and wb = wave(b).

Part
   The part of lane j is the row's records in lane j in slot order, numbered
   k = 0, 1, 2, ... Record k is accumulated into phase k mod 6 by phase = fma(value, x,
   phase), every phase starting at -0. The part is ph0 + ph1 + ph2 + ..., a left fold on
   the adder over the phases that received a record. The part of an empty-row record is
   +0.
Runs
   If wa = wb, or e = W-1, the row has one run over lanes s..e (wa = wb) or 0..e.
   Otherwise it has a tail run over lanes 0..e and a head run over lanes h0..W-1, where
   h0 = e+1 if wb - wa >= 2 and h0 = max(s, e+1) if wb - wa = 1.
Run sum
   The carry starts as the part of the run's first lane. Each later lane j forms
   carry = carry + part(j), carry first.
Result
   A one-run row's y is the carry at its last lane. A two-run row's y is head + tail,
   formed in the collector with the head first.

The unpacker marks the last record of the row in each lane with ``part_end`` and writes
the roles of lane j's part into that record only. On every other record ``carry_in`` and
``dest`` are 0, and the tile takes a part's roles from its last record. The unpacker sees
one beat ahead, which is not enough to know where a long row ends while its earlier waves
are unpacked.

============== ====== =============================================================
field          width  value
============== ====== =============================================================
``part_end``   1      last record of the row in this lane
``carry_in``   1      1 if lane j is not the first lane of its run
``dest``       2      0 LINK: pass the carry to lane j+1
                      1 FINISHED: y, sent on the result port
                      2 TAIL: tail carry, sent on the result port
                      3 HEAD: head carry from lane W-1, sent on the result port
============== ====== =============================================================

Every wave boundary is crossed by at most one row, so at most one row a wave needs the
collector's join. Every tile makes exactly one merge-adder pass per part for the carry
(an identity add of -0 where carry_in is 0), plus one pass per extra phase.

Examples with W = 8:

================================= ============== ====================================
slots of the row                  runs           result
================================= ============== ====================================
0..3 (s 0, e 3, one wave)         0..3           FINISHED from tile 3
6..9 (s 6, e 1, wb - wa = 1)      6..7 and 0..1  HEAD from 7, TAIL from 1, y = H + T
5..20 (wb - wa = 2, e 4)          5..7 and 0..4  HEAD from 7 (lanes 5..7), TAIL from 4
4..15 (e 7)                       0..7           FINISHED from tile 7
================================= ============== ====================================

In the third example lanes 5 to 7 also hold records of wave 1, which belong to their
parts, so h0 = e+1 = 5 covers every lane exactly once.

Tile
----

A record passes the tile's stores in the order of the table. The link input register, the
stream input register and the register of the root gate's enable are clocked ahead of the
tile's root clock gate.

===================== ======== ==========================================================
store                 entries  contents
===================== ======== ==========================================================
stream input register 1        the record on ``str_*``
stream queue          8        records in arrival order (S = 8, one per stream credit)
operand queue         8        records from their gather request to their FMA issue
                               (O = 8)
x queue               8        gather responses not yet used, bypassed when empty
contexts              C = 32   phase sums of open parts
part table            C = 32   parts from their first FMA issue to their final pass
carry queue           59       carries that arrived before their part was ready
result queue          12       results for the result port, the oldest driving ``res_*``
link input register   1        the carry on the chain-side link input
===================== ======== ==========================================================

Records move from the stream queue into the operand queue one a cycle in arrival order,
and a record that needs x sends its gather request as it moves. The tile returns one
``str_credit`` pulse for every record that leaves the stream queue. Records issue to the
FMA from the head of the operand queue in record order, once their x has arrived and a
context is free. An empty-row record issues as 0 x 0 + 0, which gives its part of +0.

The FMA (``fp32_fma``) has five stages. Consecutive records of one part rotate over P = 6
phases, so a phase is issued again six cycles after its previous record at the earliest,
one cycle after that record's result was written, and a record never waits for its own
phase. A context is taken when the first record of a phase issues.

The merge adder (``fp32_add``, three stages, one issue a cycle) makes two kinds of pass.
A fold adds phase k (k = 1 to 5) of a closed part into its phase 0, in phase order, and
frees phase k's context. The final pass adds the incoming carry and the part (carry
first), frees phase 0's context and the part's table entry, and sends the sum to the link
output or the result queue. A part whose ``carry_in`` is 0 has no carry to add. If its
last fold is chosen while it is the oldest part, that fold is its final pass, which frees
both contexts and sends the sum on, so the part takes one pass per phase. Otherwise, and
for a part of one phase, the final pass would add -0 to phase 0, so it skips the adder.
Phase 0 then passes through three registers beside the adder and leaves in the cycle in
which an adder pass issued with it would leave, and the adder is free for a fold in that
cycle. Both give the bits of the adder, because the part is already an adder or FMA
result and -0 is the adder's identity. Final passes are made strictly in part order, one
a cycle, so carries on the link and results on the result port leave in row order.
Folds go to the oldest part that has one ready. A fold is chosen a cycle before its
operands are written and takes them from the write-back, and a final pass may enter in the
cycle its sum is written. A final pass with a carry has priority over a fold, except over a
fold of a part of four or more phases, which goes first (see Contexts). A final pass to the
result port is made only while fewer than twelve results are held in the adder, the
registers beside it and the result queue, so the adder never stalls.

A part waits for its carry when the carry is late, and a carry waits in the carry queue
when its part is late. The hop latency h, from a carry entering tile j's link input
register to the carry entering tile j+1's link input register, is 4 cycles when the part
is ready: the final pass issues in the cycle the carry is in the link input register, the
adder takes three stages, and its output register drives the link output.

A record or carry that reaches a sleeping tile is held in the registers ahead of the root
gate, and a held record, carry, context, gather response or result counts as work that
opens the gate.

Main sizes and margins
----------------------

Gather latency
~~~~~~~~~~~~~~

Counted in core cycles from the tile's request register, without a bank conflict:

====== ========================================================= =====================
cycle  stage                                                     main delay (estimate)
====== ========================================================= =====================
0      request register at the tile's spine edge                 clock to output
1      replay-queue input register in the spine                  wire up to 330 um,
                                                                 about 165 ps
2      arbitration and request crossbar into the SRAM inputs     8:1 arbiter, 8:1 mux
3      SRAM read, half select, response crossbar into the        218 ps x 1.625 = 354 ps
       response register                                         plus about 150 ps
4      response wire to the tile's input register                wire up to 330 um
5      isolation mux and FMA operand register                    inside the tile
====== ========================================================= =====================

The operand reaches the FMA six cycles after the request register, against the limit of
seven. The spare cycle is kept for a repeater register on the longest tile routes. If the
floorplan needs it, it is added at cycle 1 or cycle 4, and the replay queue's credit loop
grows by one cycle, which the eight entries still cover.

Replay queue and its credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile spends a credit when a request enters its request register (edge 0). The request
is in the replay-queue input register at edge 1 and at the queue head at edge 2. A grant
pops it at edge 3, when the spine's credit register pulses. The pulse is in the tile's
credit input register at edge 4, and the tile can issue a new request on that credit at
edge 5. A credit therefore returns five cycles after it was spent, and a tile issuing one
request a cycle needs five credits. Eight entries leave three cycles of slack, so a tile
can lose its arbitration three times in a row before it stops issuing. A four-entry queue
would limit a tile to 0.8 requests a cycle without any conflict.

Without a conflict a record spends six cycles in the operand queue, from its request to
its FMA issue, so O = 8 keeps a tile at one record a cycle with two entries to spare.
Under bank conflicts the operand queue and the eight gather credits limit the tile
together.

Stream credits
~~~~~~~~~~~~~~

The dealer spends a tile's credit when it loads the tile's ``str_`` register. The record
is in the tile's stream input register one edge later and in its stream queue one edge
after that, and it can leave the queue in that cycle. The credit pulse is registered in
the tile and again in the dealer, and the dealer's stall register looks at the count that
each cycle leaves. A credit therefore returns six cycles after it was spent, and eight
credits (S = 8) leave two cycles of slack for a tile that holds its queue head, for
example while a gather is replayed.

Contexts
~~~~~~~~

A part of k records that issue one a cycle holds its contexts for the cycles in the table,
counted from the issue of each phase's first record to the cycle its context is freed.
The folds run one after the other on the three-stage adder, because each adds into phase
0, and the first waits until both phase 0 and phase 1 are written.

======== ============== ================================
records  context-cycles contexts at one record a cycle
======== ============== ================================
1        6              6
2        16             8
6        72             12
7        102            14.6
8        108            13.5
13       138            10.6
======== ============== ================================

A part of seven records is the worst case, because its phase 0 takes the seventh record
and holds up every fold until five cycles after that record issues. A carry that arrives
up to three cycles after its part is ready holds phase 0 for three more cycles. The
minimum for full rate is therefore 105 / 7 = 15 contexts.

The table assumes that every pass enters the adder as soon as its operands are written,
and that the parts in a tile are of one length. Rows of four to twelve nonzeros give parts
of one or two records. A part needs an adder pass only to add a carry or to fold a phase,
and the first part of every run has no carry, so tiles 1 to 7 take about 0.85 adder
passes per record on rows of four to nine and 0.88 on the workload, and tile 0 almost
none. The spare adder cycles let a tile catch up after its final passes wait in part order
behind an older part whose carry is late. A late final pass makes the next tile's carry
late in turn, so contexts are held longer than the table gives.

The largest demand comes from long rows among short ones. A row of 48 or 49 nonzeros
gives every tile a part of six or seven records, and the short rows around it give parts
of one or two. A part of seven records with an incoming carry reaches its final pass L =
20 cycles after its last record issues: its phase 0 takes that record and is written 5
cycles later, and its five folds follow one another at the adder's 3 cycles. Every record
that issues in those 20 cycles takes a context, and each part behind the long one keeps
its context until its own final pass, which follows the long part's in part order. The
next long part then has its six phases open while the queue is still long, so a tile holds
at least L + P + 1 = 20 + 6 + 1 = 27 contexts, one for each waiting part, the P phases of
the next long part and phase 0 of the part at the head.

On rows of four every record is a part of its own, so the final passes have no spare rate
and the queue behind a long part does not drain while the short rows last. Two rules keep
it short:

* A fold of a part of four or more phases takes the adder ahead of a final pass with a
  carry. Its folds then follow one another at the adder's latency, where they would
  otherwise wait for the cycles that the carried final passes of the parts ahead leave
  free. A part of two or three phases has one or two folds, and its fold waits, because
  taking a final pass's cycle costs a cycle of the final passes.
* A tile holds up to twelve results for its result port, counted from the adder's first
  stage. The collector takes at most two rows a cycle into its word pairs, which rows of
  four fill, so a tile whose rows are taken late would otherwise stop its final passes and
  keep its contexts.

A shortage of one or two contexts for a few cycles is taken up by the operand queue and
the stream credits, and a longer one stalls the dealer. The throughput bench's mixes (see
throughput cases) gave these figures over the job at each C, in nonzeros per thousand
cycles (throughput run 03):

============================================ ====== ====== ====== ======
mix                                          C = 27 C = 28 C = 30 C = 32
============================================ ====== ====== ====== ======
A: rows of 4 to 9                            7,833  7,833  7,833  7,833
B: A with one row in 20 of 48 or 49          7,920  7,918  7,924  7,924
workload mix                                 7,935  7,934  7,934  7,934
C: rows of 4, one in 50 of 48 or 49          7,742  7,742  7,742  7,742
D: rows of 4, one in 20 of 48 or 49          7,814  7,814  7,814  7,814
E: rows of 4, one in 20 of 16 or 17          7,647  7,655  7,679  7,683
F: rows of 6 to 9, one in 50 of 48 or 49     7,865  7,875  7,884  7,899
G: rows of 4 to 9, one in 50 of 48 or 49     7,854  7,856  7,856  7,857
============================================ ====== ====== ====== ======

C is 32, the largest value that the requirements accept. The RTL accepts CONTEXTS from 8
to 32. Values below 32 lower the figures of mixes E and F, and values below 15 cost
throughput on parts of six to eight records alone.

Carry buffer
~~~~~~~~~~~~

Carries arrive on the link without back-pressure and in row order. A carry is held while
its part has not reached its final pass. Every held carry belongs to a distinct row whose
part in this tile is in one of: the dealer's skew stage between lanes j-1 and j (h waves
plus two register stages), the stream input register and queue (S), the operand queue
(O), or the part table (C). The queue therefore needs at most
h + 2 + S + O + C = 4 + 2 + 8 + 8 + 32 = 54 entries. It has C + O + S + 11 = 59, and the
tile asserts that it never overflows. The chain model found the overflow of a smaller
buffer: with rows of two records in lanes 0 and 1 alternating with empty rows, and tile
1's gathers answered late for five cycles, tile 0 sends three carries before tile 1's
first part is ready.

Collector
~~~~~~~~~

Each tile's result port feeds a two-entry input buffer in the collector. ``res_ready`` is
registered, and is 1 for the next cycle while the buffer will keep a free entry after the
present cycle's transfer and grant. An arbiter looks at the head of every input buffer and
grants up to three messages a cycle, at most two FINISHED rows, one HEAD and one TAIL.
FINISHED rows go oldest first, by the distance of their row from the first row of the
oldest unwritten word O, which the span rule keeps within seven bits. HEADs and TAILs go
in a fixed order from tile 7 down to tile 0: the dealer skews lane j by jh cycles, so a
higher tile's message comes from an older wave, and tile 7 sends a message in nearly every
wave with no cycle to spare. Where four messages qualify, the younger FINISHED row waits.
Granted messages wait one cycle in a message register for each grant slot. The order is not
needed for deadlock freedom. A tile whose HEAD or TAIL keeps losing holds its own results
until the dealer stalls for its stream credits, after which the higher tiles run dry and it
is granted.

Rows are measured against the oldest unwritten y word O, the lowest word of the job not
yet written to its bank. Every message, of any kind, is granted only if both hold:

* Window rule. Its row lies in the window being drained or in the next one, or in the
  window after that once the drain has freed the row's y word (see the y windows below).
* Span rule. Its y word w = row / 2 lies within the span of SPAN = 64 words from O, that is
  (w - O) mod 2048 < 64, which is 128 rows. The span is derived under the join and
  pending-pair bounds.

FINISHED rows are granted only while the word queue holds at most two words, and only one
is granted in a cycle whose grants reach the pending-pair buffer together with a joined
row. HEADs and TAILs are granted only while the join queue holds at most three joins, and
each needs one of the join admissions under deadlock freedom.

================== ======== ========================================================
buffer             entries  found by
================== ======== ========================================================
input buffer       2 a tile FIFO order
join buffer, tails 36       searched by tag (row mod 128), written by the TAIL slot
join buffer, heads 8        searched by tag (row mod 128), written by the HEAD slot
join queue         5        FIFO order
pending-pair       64       indexed by y word mod 64, written by both row slots
word queue         6        FIFO order
written-word map   64 bits  indexed by y word mod 64
================== ======== ========================================================

**Join.** A HEAD searches the tail part of the join buffer and a TAIL the head part, each
by the row's tag. A HEAD or TAIL whose other part is found completes a join without a new
entry. Any other takes the first free entry of its own part. When a HEAD and a TAIL of one
row are granted together, the TAIL takes an entry of the tail part and the HEAD completes
the join with it. A completed join enters the join queue with the arriving part's value,
its row, its kind and the entry number of the waiting part. The join queue issues one join
a cycle. At issue the waiting part is read from its entry, which is freed in that cycle,
and both parts go to an operand register and then to the join adder (``fp32_add``, head +
tail, three stages). A joined row thus reaches the pending-pair buffer four cycles after
its join issues. An entry stays taken, and can still be found by its tag, from its store
to its issue. The span rule keeps that safe, because every row open in the collector is
unwritten and so lies within 128 rows of 2O, where no two rows share a tag.

The join queue's limit is registered, so two cycles of grants are in flight when it
closes, and they add at most four joins while two leave for the adder. A limit of three
therefore fills the five entries exactly. A lower limit leaves the adder idle for a cycle
after a HEAD and a TAIL both complete joins in one cycle, and at two rows a cycle with
joins the adder has no idle cycle to spare.

**Pairing.** FINISHED rows arrive on lane 0 and lane 1, and a joined row takes lane 1. A
row whose pending-pair entry (index w mod 64) is valid completes its word and clears the
entry. Two rows of one word on both lanes complete it together, lane 0 writing its value
into the entry without setting it valid. Any other row writes its value into its entry and
sets it valid. If ROW_COUNT is odd, the last row completes its word with a zero partner
half. It is recognised by its 12-bit tag only while O lies in the last window of the job or
the one before it, because the tag recurs every eight windows and the span keeps every open
row within O's window or the next. A completed word enters the word queue with the completing row's value, its half and
whether its partner waits in the pending-pair buffer. That partner is read from its entry
when the word is written to its bank, so the buffer has two write ports and one read port.
The entry keeps its value until then, because the next word with the same index, w + 64,
lies outside the span until w has been written.

**Oldest unwritten word.** The written-word map has one bit for each word from O to
O + 63 by the word's low six bits. A bank write sets its word's bit. O moves on one word
a cycle while its own bit is set, clearing that bit. It starts at 0 at each job, never
falls behind the drain and is at most one window ahead of it. Every word below O is
written, and the span rule keeps every written word above O within the map.

Deadlock freedom
~~~~~~~~~~~~~~~~

Deadlock freedom must not rest on the buffer sizes. Two rules give it:

* A message that completes a join or a y word needs no new entry, and is taken whatever
  the occupancy of the buffers.
* The last free entries of each buffer are kept for the oldest unwritten word.

In the pending-pair buffer both rules hold by construction. Every word within the span has
an entry of its own, so a row is never refused for room there, and O always lies within the
span. In the join buffer the collector keeps them in this form:

* HEADs and TAILs of the rows of O are admitted whatever the occupancy. So is a HEAD or
  TAIL whose other part waits in the join buffer. The collector learns the last by a probe
  that looks at one tile's head message a cycle, only while a part of the join buffer is
  closed and only for a message within the span. It searches the tail part on the HEAD
  slot's port and the head part on the TAIL slot's port, each while that port carries no
  message, and holds the answer until that message is granted.
* Other HEADs are admitted while at least three entries of the head part will be free
  once a message granted in the present cycle has taken its entry, and other TAILs
  likewise in the tail part, which they thus fill to 34 of its 36 entries (the HEADs fill
  6 of 8). A part takes at most one new entry a cycle, so the entries owed are one for
  the grant of the present cycle, where there is one, and one for a grant in the next
  cycle, which leaves two entries for the rows of O, one for each row. The limit is
  registered, so it is set from the free count after the present cycle's stores and from
  whether the arbiter granted a message of that kind in the present cycle.

The oldest row not yet received, R, reaches the heads of its tiles' input buffers,
because tiles send in row order and every older row has been taken. Its word is O,
because every older word is either written or has both rows in flight and completes
without admission. R's word is within the span, its first part takes a kept entry or needs
none, and its other part needs none, so R is received and, by induction, every row is.
If R lies two windows ahead of the drain, every word of the two windows before it is
written, so the drain reaches R's word without waiting for a row and R is then admitted.
While a part is closed, its HEADs or TAILs are admitted at about the probe's rate, so a
case beyond the sizes below is slowed, not stopped.

The chain model, brought up to the indexed pending-pair buffer, the span rule and the
tagged join buffer before their RTL, passes in all three of its configurations and reports
every seeded fault (see protocol models). It found these rules:

* Two entries must be kept for O, not one. Both rows of O can be two-run rows. With one
  kept entry, the TAIL of row 2O+1 takes it, and the HEAD and TAIL of row 2O, shown in
  one cycle by two tiles, can then neither take an entry nor complete a join, so every
  tile waits (rows of five, two, two and two records on three lanes, one usable entry).
* Without the span rule, the rows of the next word reach the pending-pair index of a word
  still open (five empty rows on three lanes).
* The span rule must cover HEADs and TAILs as well as FINISHED rows, because the join tags
  rely on it and a joined row enters the pending-pair buffer without admission. With HEADs
  and TAILs exempt, a part beyond the span met the waiting part of an older row under its
  tag (rows of two, five, none, two and two records).

The earlier findings still hold in this form. A HEAD and a TAIL of one row shown in one
cycle must be treated as completing together. A row that completes a word or a join must
not be treated as needing an entry. Rows that finish early in lane 0 must not take the
room of the older word in lanes 1 and 2, which the indexed pending-pair buffer now gives
by construction. Taking the kept join entries away found no deadlock at the model's sizes.
The ``collector_span`` unit bench turns each finding into a run at the RTL's sizes: kept
(both rows of O two-run, the tail part held full by younger tails), edge (a row of word
O + 64 waits until O is written) and tags (parts 128 rows past an open row with the same
tag wait until that row's word is written). The model checks a span of one or two words,
frees a join entry as its join enters the adder, and knows without a probe whether a
message completes a join.

Join and pending-pair bounds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The span is set by the time from a row's grant to its word's write, and by the rows
granted meanwhile. At full rate the arbiter takes two rows a cycle, one y word a cycle,
so a word can trail the youngest word granted by one word for each cycle of its last
row's delay. That delay is the sum of:

==================================================== =======
cause                                                cycles
==================================================== =======
head carry from lane 7 after the tail from lane 0      28
one tile lagging (S + O + 6 waves)                     22
HEAD's message register                                 1
join queue, at most four joins ahead                    4
operand register and join adder                         4
word queue, at most three words ahead                   3
written-word map to O, and O to the arbiter             2
total                                                  64
==================================================== =======

The word queue holds at most two words when FINISHED rows are granted, and at most two
more arrive from the grants in flight while one is written, so a completed word waits
behind at most three.

The span is therefore 64 words, which is 128 rows, and the pending-pair buffer has one
entry for each. The join buffer's tags cover the same 128 rows. The arbiter refuses a row
beyond the span, and ``collector_pairs`` asserts that every row it receives lies within
SPAN words of O, so a delay longer than the table's slows the collector and cannot corrupt
a word. The locked bench runs also pass with a span of 32 words (collector run 01), so
none of them reaches this bound.

The tail normally arrives first, by up to 7h = 28 cycles, and at most one join opens a
wave, so at full rate at most 28 tails wait while the chain keeps pace. Rows of four to
nine nonzeros hold a join in about 85% of waves, and their HEADs trail further, because the
tiles that pass the head carries also wait for free contexts. With the tail part unbounded,
such rows kept 25 tails waiting on average and up to 40 (throughput run 01). A closed tail
part holds TAILs back at the input buffers, so their HEADs arrive first, fill the head part
and close it too. Tile 7 sends a message in every wave, either a HEAD or the row ending in
lane 7, so every cycle in which its message waits ends as a dealer stall. The tail part
therefore holds 36 entries, at which rows of four to nine run within 0.1% of the rate of an
unbounded part, and two of them are kept for O. A HEAD waits only while its tail's tile
lags, up to 22 waves, and the head part of 8 entries takes a lag of four waves at full rate.
A longer lag, or more tails than 34, closes that part, and its messages then pass on the
probe or as rows of O. The collector asserts that neither part takes an entry when it has
none free.

The workload and ``windows`` runs keep their full figures with 24 entries in the tail
part, and the workload falls to 5,268 nonzeros per thousand cycles with 16 (collector run
01).

Y windows and the drain
~~~~~~~~~~~~~~~~~~~~~~~

Rows 512n to 512n+511 form window n and go to y bank n mod 2, word (row mod 512) / 2.
A word is complete when it lies below the oldest unwritten word, or is that word with its
bit set in the written-word map. The drain reads the window being
drained in word order, one word a cycle as soon as the next word is complete, and packs
four words into a 256-bit beat. Two beat buffers are filled and sent in turn, so the drain
goes on while the write master still holds the previous beat. A word's write into a bank
takes the port before a drain read in the same cycle.

Every y word is written once and read once, so at two rows a cycle both banks' ports are
busy in every cycle, one taking the writes of window n+1 while the other is read for
window n. A port cycle left idle is not made up later. Where the drain passes from one
window to the next, the last rows of the new window are still being written into its
bank, and the other bank waits for the rows of the window after next. Two rules keep the
ports busy there:

* Window n+2 reuses window n's bank. A row of window n+2 is admitted from the cycle after
  the drain of window n has read the word 236 words beyond the row's own word, so rows of
  window n+2 arrive during the last 20 words of that drain and only into words already
  drained. The lead is bounded because their writes take the port before the drain. With
  no bound, window n+2 would fill the bank while the drain of window n waits, and both
  banks would run at half rate. The lead of 20 words is about the mean delay from a
  joined row's grant to its word's write. A longer lead lets more writes land while the
  drain still reads the bank, and a shorter one leaves the bank idle after the drain.
* While the drain reads the last beat of window n, the first four words of window n+1
  are read early from the other bank into the other beat buffer, in cycles in which that
  bank takes no write, and only once the oldest unwritten word has passed them. The drain
  of window n+1 then goes on after the words read early. No word is read early from the
  last window when that window holds four words or fewer.

Tiles send in row order, so a row that waits for its window never holds an older row
behind it. With joins on misaligned rows of four, about seven cycles are still lost at
each window change, against none with aligned rows.

Delay to the error interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An error reaches ``cfg_irq`` through registers in both clock domains. In ``core_clk`` it
passes the port's edge registers and the unit that finds it, and raises the error event
(``core_response_error`` or ``core_column_error``) for two ``core_clk`` cycles. The event
rises a fixed number of ``core_clk`` edges after the port event that starts it, counting the
edge of that event as edge 0:

============================= ========================================================== =====
error kind                    registers, from the start event's edge                     edges
============================= ========================================================== =====
read response error           R edge registers, the read master's error pulse, the event 2
write response error          B edge registers, the write master's error pulse, the      3
                              collector's output register, the event
column error                  R edge registers of the next record beat, the unpacker's   2
                              error pulse as it writes the held beat, the event
column error in the job's     R edge registers, the held beat, the unpacker's error      3
last record beat              pulse, the event
============================= ========================================================== =====

The unpacker holds each record beat until the next one arrives, so that it can see the
row ends of the following beat, and it checks a beat's columns only when it writes the beat
to the stream buffers. The last beat of a job is written in the cycle after it is held,
without waiting. A column error therefore has no bound from the beat that holds it. After
the last beat of a burst, the next beat comes when the NoC answers the next read, and that
read is issued only when stream-buffer rows are free, which waits on the tiles and in the
end on the write channel. The start event of a column error is the next record beat.

The configuration block reads the events without a synchronizer, because both clocks come
from one source (see Clocks and resets). A ``cfg_clk`` edge that falls on the ``core_clk``
edge that raises an event still sees it low, so the event is first seen at most one
``cfg_clk`` cycle after it rises, and its two cycles reach that edge. That edge sets the
STATUS error bit, and IRQ_STATUS bit 1 if the STATUS bit was 0, and ``cfg_irq`` is
registered from IRQ_STATUS and IRQ_ENABLE at the next one. The bound on the delay to
``cfg_irq`` is therefore the table's edges in ``core_clk`` cycles and two ``cfg_clk``
cycles. It is reached when the event rises on an edge of both clocks, and it holds for every
error that finds its STATUS bit at 0. Read and write response errors share one STATUS bit,
so one that finds the bit set by the other kind raises nothing. The interface specification states the bounds, and the ``irq_delay`` unit bench
checks them.

SRAM derates
~~~~~~~~~~~~

The SRAM macros have a typical timing view only, in which the read arc (``clk`` to
``rd_out``) takes 218 ps and the setup and hold values of every input are 50 ps, whatever
the slew and load. The kit's standard cells have SS, TT and FF views, so the macros' corner
factors are taken from the cells that sit at their pins. These are the cells that drive
every SRAM input, the clock gates at ``clk`` included, and the cells that load every
``rd_out`` bit, each with its threshold flavour. For each such arc the ratio of its SS
delay to its TT delay, and of its FF delay to its TT delay, is read from the kit's Liberty
views (ASAP7 7.5-track standard-cell library, NLDM) at equal slew and load. Both edges are
taken, over the range of input slew and output load that the arc's instances see in the
layout at SS, TT and FF, widened by a factor of 1.25 at both ends. A new layout of a
revised netlist moves these slews and loads by some percent: release 1.4's first trial
layout took AO32x2 B1 to Y, with the derivation's unwidened ranges, to an SS/TT ratio of
1.5452 against 1.5418, and the widened ranges cover it. ``make sram-derate-layout`` checks
a layout's arcs against the derived ratios and lists the arcs and ranges that the
derivation did not see.

The derivation is made on release 1.3's closing layout of the top, which is the release
1.2 base: its final netlist with the sign-off extraction, and the tile as its timing
views. It covers 1,862 SRAM input pins and 1,648 output pins. The drivers are buffers
(BUFx2 to BUFx6f), AO21, AO32, AO332 and OR2 gates and the 18 ICGx8DC clock gates, and the
loads are AO22, AO221, AO32 and AO332 gates and buffers, in all three flavours. Their input
slews run from 4.6 to 104 ps and their loads from 0.5 to 25.6 fF before the widening. The table "SRAM derate
factors" in the generated documents lists every arc with its range and ratios.

================ ================= ======================================================
ratio            range             extreme
================ ================= ======================================================
SS/TT            1.258 to 1.547    1.5474, AO32x2 RVT B1 to Y driving an SRAM input
FF/TT            0.703 to 0.837    0.7034, the same arc
================ ================= ======================================================

One SDC serves both corners, so each factor takes the side that is pessimistic at both:

=============================== ========= ==================== =========================
derate of the macros            factor    derivation           pessimistic because
=============================== ========= ==================== =========================
late cell delay (read arc)      1.625     1.05 x 1.5474        slowest cell at SS, and
                                                               slower than FF at FF
early cell delay (read arc)     0.668     0.95 x 0.7034        fastest cell at FF, and
                                                               faster than SS at SS
late cell check (setup)         1.548     1.5474               largest requirement
early cell check (hold)         1.548     1.5474               largest requirement
=============================== ========= ==================== =========================

The hold value grows by the SS ratio as the setup value does, and is not shrunk by the FF
ratio. A flop's hold requirement grows at SS (DFFHQNx1 in RVT needs 1.48 times its TT hold
there), so a hold value shrunk to 35 ps by the FF ratio would be optimistic at SS, while
77 ps is pessimistic at FF. Every factor is rounded to three decimals on its pessimistic
side.

The 5% on-chip variation stays on the macros' arcs as on every other cell. The timer
takes a derate given on a library cell in place of the global one, not on top of it, so
the 5% is multiplied into the two delay factors. The checks carry no global derate, so
their factors are the ratio alone. With these factors the read arc takes 352.9 ps late
and 146.1 ps early, and the setup and hold values are 77.1 ps.

The layout of release 1.4 differs from that of release 1.3, and the factors are not
derived again from it. Instead the release 1.4 layout is checked against this
derivation: every arc at an SRAM pin must be of a kind listed in the table, and its slews
and loads must lie inside that kind's ranges. A timing report of one path into and one
out of each SRAM, at SS and FF, gives the factor that the timer applied to the read arc
and to the setup and hold checks, which must equal the table's.

Clocks and resets
-----------------

============= ============ ========== ======================================================
clock         func         shift      domain
============= ============ ========== ======================================================
``core_clk``  1.176 ns     10 ns      tiles, feeder, gather, collector, job control
``cfg_clk``   2.352 ns     10 ns      AXI4-Lite slave, configuration registers
============= ============ ========== ======================================================

``cfg_clk`` has its rising edges on every second rising edge of ``core_clk``. Both come
from one source through the chip's divider, so they are timed together and the crossing
between them has no synchronizer. Uncertainty is 30 ps for setup and 8 ps for hold.

``core_rst_n`` and ``cfg_rst_n`` are active low and asserted asynchronously at the pins.
Each passes a ``sync_2ff`` in its own domain (no reset on the synchronizer flops), is held
inactive while ``test_mode`` is 1, and is then distributed through a register. The spine
units of the core take that register's output, and each tile takes a second register of
its own, which drives its ``core_rst_n`` port. All other flops use synchronous reset. Only
control state is reset (valid bits, pointers, counters, state machines, credits,
configuration), not data registers. Every clock gate of flops is open while its domain's
registered reset is active.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The core reset reaches its last flop within seven cycles of the pin: up to three edges in
the synchronizer (an assertion just after an edge), the distribution register, the
per-tile register, the tile's root gate-enable register, and the capture edge of the
gated flop. ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, which is
more than twice that depth, so that every pipeline, credit counter and AXI4 handshake is
held in reset for at least eight cycles after it is first cleared, and gives the NoC
router on the other side the same length.

The cfg reset reaches its last flop within six ``cfg_clk`` cycles (three in the
synchronizer, one distribution register, one gate-enable register, the capture edge).
``cfg_rst_n`` must stay low for at least 8 ``cfg_clk`` cycles.
What a reset clears
~~~~~~~~~~~~~~~~~~~

================================ ======================================================
reset                            outcome
================================ ======================================================
``core_rst_n`` alone             Every core unit and every tile returns to idle and a
                                 running job is aborted. The NoC AXI4 ports go idle
                                 (``rd_axi_arvalid``, ``wr_axi_awvalid``,
                                 ``wr_axi_wvalid`` low, ``rd_axi_rready`` and
                                 ``wr_axi_bready`` low). If a job was accepted or busy
                                 and had not set DONE, the cfg domain sets STATUS.ABORT
                                 and IRQ_STATUS bit 0 at the first edge that sees the
                                 core hold it neither busy nor done, which also covers
                                 a START accepted just before the reset reached the
                                 core. STATUS.DONE is not set by an abort.
                                 Configuration registers keep their values.
``cfg_rst_n`` alone              Configuration registers, STATUS bits 1 to 4 and
                                 IRQ_STATUS take their reset values and the AXI4-Lite
                                 port goes idle. BUSY and the counters follow the core.
                                 A running job continues on its captured registers. Its
                                 end sets DONE and IRQ_STATUS if ``cfg_rst_n`` is
                                 inactive by then. An end inside the cfg reset is lost,
                                 and STATUS.BUSY reads 0 afterwards.
both together                    Each domain clears as above. STATUS and IRQ_STATUS read
                                 0 afterwards, because an abort seen while the cfg domain
                                 is in reset is lost like a normal end.
================================ ======================================================

No port accepts a transfer while the logic behind it is in reset. ``cfg_axi_awready``,
``cfg_axi_wready``, ``cfg_axi_arready``, ``cfg_axi_bvalid`` and ``cfg_axi_rvalid`` are 0
while the cfg domain is in reset. ``rd_axi_arvalid``, ``rd_axi_rready``,
``wr_axi_awvalid``, ``wr_axi_wvalid`` and ``wr_axi_bready`` are 0 while the core is in
reset. A START written while the core is in reset is ignored. The core reports its reset
to the cfg domain through a register after the distribution register, so a START is
accepted only after the spine units have left reset, and the job's first cycle comes
after the tiles' own register has been released.

Modes
-----

In ``func`` mode both clocks run at their functional periods. In ``shift`` mode
``test_mode`` and ``scan_en`` are 1, both clocks run at 10 ns, every clock gate is forced
open through its test enable, and both internal resets are held inactive, so the scan
chains see neither a gated clock nor an internal reset, and ``core_rst_n`` and
``cfg_rst_n`` have no effect. A functional reset must follow the fall of ``test_mode``.

Power management
----------------

Every pipeline stage is clock-gated by its own valid bit, and each tile has one gate at
its clock root whose enable is "any work in the tile" (a held record, carry, context,
gather response or result). Enables and isolation controls are registered a cycle early,
because they fan out across the tile. The FMA's first stage takes its operands through
isolation muxes that hold them when no record issues. An idle tile therefore goes quiet
between records, whatever TILE_COUNT says, and inactive tiles stay gated for the whole
job. At least 92% of flops sit behind a clock gate.

Clock gates are instantiated in the RTL through ``clock_gate``, and synthesis adds about
1,000 more in each tile for registers that share a load enable. The test enable of every
gate, instantiated or inferred, is driven by ``test_mode``, so that every gate is open in
shift mode and every gated flop shifts. Synthesis ties the test pin of the gates it
infers, and the floorplan stage moves each such pin to ``test_mode``.

The power figures come from three workloads on the final netlists with their own
activity: full load with eight tiles streaming, partial load with TILE_COUNT = 2, and idle
with both clocks running and no job. Standard-cell power at partial load must be at most
38%, and at idle at most 12%, of the full-load figure.

Memories
--------

============================== ================= ===== ==========================
instances                      macro             count use
============================== ================= ===== ==========================
``u_stream_a_0..3``,           256x128           8     stream buffer sets A and B
``u_stream_b_0..3``            (16.72 x 84 um)
``u_xbank_0..7``               256x64            8     x block banks
                               (16.72 x 42 um)
``u_ybank_0..1``               256x64            2     y banks
============================== ================= ===== ==========================

Every macro is reached through ``sram_256x128`` or ``sram_256x64``. The macros are single
port: read data is valid only in the cycle after an enabled read, and a read returns the
word from before a write in the same cycle. Each wrapper gates its macro's clock with the
macro's own enable through ``clock_gate``, so a macro is clocked only in cycles that read
or write it, and read data holds its value otherwise. These gates have no reset term,
because the macros hold no state that a reset clears, and ``test_mode`` opens them in
shift mode like every other gate. In the layout the gate is placed at the macro's clock
pin and fed from the clock tree near the flops that exchange data with the macro. They have a typical timing view only, so their
arcs carry corner factors taken from the kit's cells (see SRAM derates), and every figure
here that rests on them (the 353 ps read in the gather stage, the macro power for IR
analysis, the top's timing into and out of the macros) is an estimate.

Column c of the x block lives in bank c[2:0], word c[11:4], half c[3] (bits [31:0] for
half 0). An x load beat k writes word k of every bank, bank b taking {entry 16k+8+b,
entry 16k+b}. Each bank has a round-robin arbiter over the eight replay-queue heads that
target it. Every head that asks for the winner's word is granted with it and served by the
same read. Losers retry in the next cycle, and the pointer moves past the winner.


Floorplan
---------

Both outlines were frozen at the RTL freeze (commit e0ca6bc), sized from the frozen
netlists: the tile's core holds its 3,830 um2 of synthesized cells at 58%, and the top's
core its standard cells, the 18 SRAMs and the eight tiles at 53%. The tile's outline stays
frozen. The top's outline is derived again from its synthesized netlist for release 1.1,
by the same rules, because a smaller collector would leave the frozen core below 53%. The
core width is that of four tiles with three 10 um channels and 2 um at each end, rounded
up to the 0.054 um site. The core height is the fewest 0.270 um rows that hold the
standard cells, the SRAMs (LEF area) and the tiles (LEF area) at 53% or less, and the
spine, the core height less two tile heights, must be at least 146 um. The derived
outline is committed and the floorplan reads it, so a later change of the netlist moves
the utilization until the outline is derived again. The die areas are goals of at most
6,800 um2 and 156,000 um2.

============================ ======================= ==================================
item                         planned at the start    frozen
============================ ======================= ==================================
tile cells                   about 23,000            22,657 synthesized
tile core                    87 x 55 um at 58%       102.816 x 64.260 um (6,607 um2)
tile die                                             103.896 x 65.340 um (6,789 um2)
top cells of its own         about 18,000            about 61,500 synthesized, of
                                                     which the collector about 37,000
top core                     about 404 x 274 um      449.604 x 342.900 um (154,169 um2)
top die                                              451.764 x 345.060 um (155,886 um2)
============================ ======================= ==================================

The derivation on the recovered netlist of release 1.1 (40,809 cells of 6,628 um2,
18,258 um2 of SRAMs and 54,309 um2 of tiles) gives the outline below, 10.53 um lower and
3.1% smaller in die area than the frozen one. On the netlist of release 1.0 the same rules
give a core 0.54 um taller than the frozen one, because that netlist grew after the freeze
(see the changes below).

============================ ========================================================
item                         derived from the netlist of release 1.1
============================ ========================================================
top core                     449.604 x 332.370 um (149,435 um2), 53.00% at the start
top die                      451.764 x 334.530 um (151,129 um2)
spine                        201.69 um
keep-out                     (363.250, 204.918) to (388.250, 229.918) um in die
                             coordinates
============================ ========================================================

The planned size of the top's own logic is corrected to about 61,500 cells, the figure of
the frozen netlist. The first estimate of 18,000 left out the collector's join and
pending-pair buffers, 64 entries each, which are searched in parallel by row tag and by y
word and take about 37,000 cells. The tile is larger than planned because it holds 25
contexts. The die is 71 um taller than planned, with a spine of about 211 um instead of
154 um.

RTL changes after the freeze need a reason from a report, a review or a failing test.
Changes after the freeze:

* The x load address was added from the configuration registers in the ``core_clk``
  cycle that captures the job, a 40-bit ripple-carry path from ``cfg_clk`` flops whose
  tree ends about 260 ps earlier at SS. Its short bits needed hold buffers at the same
  endpoints as its long carry path, and the top's final timing missed setup by 13.5 ps at
  ``job_x_load_addr[39]`` after the scan chains were rebalanced. The sum is now added in
  the configuration block in the ``cfg_clk`` cycle after a base register is written, and
  the core captures a register (34 flops and one clock gate more).
* The tile unit bench's ``rate_long`` run stalled the dealer for 3 cycles in 1,506 waves,
  because parts waiting behind a long part's folds took all 25 contexts (see Contexts).
  C is now 27, the bound derived there, and the last fold of the oldest part without a
  carry is its final pass. The tile grew from 22,657 to 24,338 synthesized cells, and the
  frozen tile core is 61.6% full instead of 58%.
* The collector's unit bench took 4,854 cycles against 4,496 for misaligned rows of four
  with joins. Its cycle trace showed the join queue holding HEAD and TAIL grants back on
  480 cycles, and the wait of window n+2 for the whole of window n's drain costing less.
  The join queue now has five entries and takes joins while it holds up to three, rows of
  window n+2 are taken during the last 20 words of window n's drain, the first words of
  window n+1 are read early, and the drain fills two beat buffers in turn (see Y windows
  and the drain). The run takes 4,464 cycles, and the top's own logic grew by about 500
  cells.
* The collector's join and pending-pair buffers took about 37,000 of the top's 61,800
  synthesized cells. The pending-pair buffer is now indexed by y word within a span of 64
  words from the oldest unwritten word, the join buffer is split into a tail part and a
  head part searched by 7-bit tags and read once as each join issues, and written words
  are tracked in a 64-bit map (see Collector). With its adder and clock gates the
  collector went from 39,285 to 19,826 cells in hierarchy-kept synthesis, and the top from
  61,822 to 41,180 (collector run 01).
* Release 1.3 added the error interrupt (IRQ_ENABLE and IRQ_STATUS bit 1) as a metal change
  on release 1.2's base layers. Release 1.4 is the next full-layer revision of the top, so the
  change is folded into ``cfg_regs`` with the same register map and the same assertion on the
  STATUS error bits. Its two flops are ordinary registers behind the clock gates that
  synthesis inserts, and the spare groups stay unused.
* Release 1.6 takes the final passes without a carry round the merge adder, raises C to 32
  and grants the collector's messages oldest first (see Tile, Contexts and Collector). The
  tile grew from 24,190 to 26,901 synthesized cells, which fill 68.6% of the frozen core at
  the start, and the top's own logic grew from 41,242 to 41,378 synthesized cells.
* Release 1.7 lets a long part's folds go ahead of final passes with a carry and holds
  twelve results in each tile (see Tile and Contexts). The tile grew from 26,901 to 27,791
  synthesized cells, which fill 70.7% of the frozen core at the start, and the top's own
  logic from 41,378 to 41,437 synthesized cells, with the top's own RTL unchanged.

Tile
~~~~

The tile is logic only, at 58% starting utilization and an aspect of 1.6:1 with the long
edge horizontal. The south edge faces the spine and carries, from west to east, the stream
group (``str_``), the gather group (``gat_``), the clock with ``core_rst_n``, ``scan_*``,
``test_mode`` and ``tile_id`` at the middle of the edge, and the result group (``res_``),
each in front of the unit that uses it. The link pins (``east_``, ``west_``, 33 pins each
way, 66 on each edge) sit on the east and west edges on M4. The pin of ``east_out_X``
stands at the height of ``west_in_X`` and the pin of ``east_in_X`` at that of
``west_out_X``, so that the links of neighbouring tiles cross the channel straight in both
rows. Signal routing uses M2 to M5, with M1 only for pin access. The supply pins are M6
straps.

Top
~~~

The core width is that of a row of four tiles with 10 um channels and 2 um at each end.
The height follows from 53% utilization over standard cells, SRAMs and tiles, and the
spine is what remains between the two tile rows. It must hold the 86 um band of SRAMs and
a logic channel of at least 30 um on either side for the tile ports.

The north row is placed as drawn (R0), tiles 0 to 3 from west to east. The south row is
mirrored about the spine's axis (MX), tiles 4 to 7 from east to west, so every tile faces
the spine with its south edge and a mirrored tile keeps its east edge on the east. The
chain runs 0 to 3, then from tile 3's east edge to tile 4's east edge around the spine's
east end, then 4 to 7. The channels between tiles carry only the links and hold no rows.

The 25 x 25 um keep-out for the die's process and thermal monitor is centred at 5/6 of
the core width from the west and a quarter of the spine's height above its centre line.
It holds no cells and no routing below M6. The gather is centred on the keep-out, with
its eight x banks in four columns of two, two columns on each side, and its crossbars in
the gap around the keep-out. The other macros follow to the west in the order of the data
flow:

================================ =========================================================
macros                           placement
================================ =========================================================
``u_xbank_0`` to ``u_xbank_3``   two columns west of the keep-out, MY
``u_xbank_4`` to ``u_xbank_7``   two columns east of the keep-out, R0
``u_stream_a_k``,                four facing pairs west of the gather, a MY and b R0,
``u_stream_b_k``                 with a 12 um gap for the unpacker and dealer between
                                 them
``u_ybank_0``, ``u_ybank_1``     one column west of the stream buffers, pins west to the
                                 collector and write master
================================ =========================================================

The port registers, the configuration block and the write master sit at the west end.
All NoC and AXI4-Lite ports are on the west edge within the spine's height. Top signal
routing uses M2 to M7, and the power mesh uses M8 and M9.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is hardened alone, so its ports get input and output delays that leave the
spine's part of each path outside. The budget is the same for every data port of the
tile, counted from the mean arrival of the tile's clock: an input arrives 40% of the period
(470 ps) after the clock edge, and an output must leave within 40% of the period, so that
60% (706 ps) is left to the spine. In shift mode the same shares of the 10 ns period
apply.

The spine's part of the longest paths is estimated with a repeated M5 to M7 wire in ASAP7
at 5 ps per 10 um, 70 ps clock to output of a spine register at SS, 60 ps of clock skew
between the tile's root and the spine's leaves, and 30 ps of setup uncertainty. The
estimates hold until flat timing on the routed top replaces them.

========================================= ============================================ ========
ports                                     spine part at the longest wire               budget
========================================= ============================================ ========
``str_*``, ``gat_rsp_*``,                 70 + 165 (330 um) + 60 = 295 ps              470 ps
``gat_req_credit``, ``res_ready``,
``core_rst_n``, ``tile_id``
``gat_req_*``, ``res_*``, ``str_credit``  165 + 30 (input logic) + 20 + 60 = 275 ps     706 ps
``east_in_*``, ``west_in_*``              70 + 87 (3 to 4 link, 174 um) + 60 = 217 ps   470 ps
``east_out_*``, ``west_out_*``            87 + 20 + 60 = 167 ps                        706 ps
========================================= ============================================ ========

The longest spine part is 295 ps, or 25% of the period, so the 40% input budget leaves
175 ps of margin for the spine, and the output budget leaves over 400 ps. Inside the tile
an input has 1,176 - 470 - 30 = 676 ps to its first register, and an output 440 ps from
the clock edge. Every tile output comes from a register, the link outputs through one 2:1
multiplexer that selects the adder's sum or the register beside it, and every input goes to
a register after at most the logic of a queue write, so both fit with margin. The larger
top measured at place_02, and that of the present netlists, lengthen the longest wires by
less than 100 um, or 50 ps, which the margin covers. ``tile_id`` is tied at the top and needs no exception.

Tile timing views
~~~~~~~~~~~~~~~~~

The top is timed with each tile as a macro, through the tile's Liberty view of the corner,
written from the routed tile with its propagated clock. The views are written from the
router's extraction of the tile, not from sign-off's. The top's layout reads them from its
synthesis on, while the tile's sign-off run goes beside it, so sign-off's SPEF of the tile
comes too late for the top's flow. The router's extraction is also the fuller one. It
prices the metal of the vias, of the pins and of the cells' own M1, which sign-off's
extraction leaves out, and so gives the tile 11% more wire capacitance. Plain wires get
the same capacitance per um from both. The views are therefore slower at the tile's
outputs, which is pessimistic for setup and optimistic for hold at the tile's boundary.
With views written from sign-off's SPEF the top gains 3 to 7 ps of setup on paths out of
the tiles and loses up to 6 ps of hold at SS and 2.6 ps at FF, where 25.5 ps of hold
remain from the tiles to the spine. The top's worst paths lie in the spine and do not
move (extraction run 01).

Power grid and IR drop
----------------------

Each rail may drop 3% in all, shared as 2.2% at the top and 0.8% in the tile. The top
mesh on M8 and M9 is fed at the die's bumps, taken as 16 um pads at a 50 um pitch for each
rail and modelled as source points on the M9 straps under each pad. The source points are
generated from the outline and the M9 strap rule, so they follow the outline when it is
derived again. M7 straps reach the
cell rails, the tiles' M6 pins and the SRAMs' M4 pins. For IR analysis each 256x64 macro
is taken at 3.5 mW and each 256x128 at 6 mW at full rate (83 mW for the 18 macros, an
estimate). The tile's 0.8% is met by its own rails on M1 and M2, straps on M5 and M6,
checked with the tile's full-load activity.

Test
----

Scan is full, with the ASAP7 scan flop SDFH. Its QN output inverts the chain, so a
chain's output is its input inverted once for each flop along it, and the shift test
expects the parity of each chain's length. Each tile has two chains (``scan_in[1:0]``,
``scan_out[1:0]`` of the tile), split into a west and an east half of equal count. At the
top, tile t's chain k is bit 2t+k of ``scan_in`` and ``scan_out``. The top's own flops
form four chains of equal length, bits 16 to 19: the flops of ``core_clk`` are split
into four strips by x, and the flops of ``cfg_clk`` close the chain of the strip nearest
to them. Shift data crosses from ``core_clk`` to ``cfg_clk`` flops only, since the
``cfg_clk`` tree ends about 400 ps earlier than the ``core_clk`` tree and the capture
edge then comes first, which adds to the hold margin. Chains never end on a
synchronizer's first stage or on a spare flop, and are stitched by location after the
spare groups are fixed. One netlist serves all eight tiles, and both of the tile's
chains start and end at the scan pins in the middle of its south edge. ``scan_out`` is
tied to 0 in the RTL until the chains are stitched.

================ ======================== ==========================================
chains           planned flops a chain    measured
================ ======================== ==========================================
tile, 2          about 1,500 to 2,000     3,322 each, 32 spare flops among them
                                          (tile run 15)
top, 4           about 1,500 to 2,000     3,193, 3,193, 3,193 and 3,190, the
                                          ``cfg_clk`` flops in one of them, 120 spare
                                          flops among them (top run 18)
================ ======================== ==========================================

The chains hold more than planned because both levels hold more flops than planned.


Spare cells
-----------

Both levels hold spare cells in their base layers, so that a logic change found after the
base layers are made can be made in the metal layers alone. Spares stand in groups of one
fixed mix, chosen for the changes that this block most often needs: a control flop or two,
an enable, a decode, a mux, and an inverted or buffered signal for a timing fix.

========= ======================== ===== ================================================
instance  cell                     count connections
========= ======================== ===== ================================================
gate      ``ICGx1_ASAP7_75t_R``    1     clock from the clock port's net of its domain,
                                         enable tied low, test enable on ``test_mode``
dff       ``SDFHx1_ASAP7_75t_R``   2     clock from the gate, D tied low, scan enable on
                                         ``scan_en``, SI and QN in the chains
inv       ``INVx1_ASAP7_75t_L``    2     input tied low, output open
buf       ``BUFx2_ASAP7_75t_L``    2     input tied low, output open
nand2     ``NAND2x1_ASAP7_75t_R``  2     inputs tied low, output open
nor2      ``NOR2x1_ASAP7_75t_R``   2     inputs tied low, output open
aoi22     ``AOI22x1_ASAP7_75t_R``  1     inputs tied low, output open
oai22     ``OAI22x1_ASAP7_75t_R``  1     inputs tied low, output open
xor2      ``XOR2x1_ASAP7_75t_R``   1     inputs tied low, output open
ao22      ``AO22x1_ASAP7_75t_R``   1     inputs tied low, output open
tielo     ``TIELOx1_ASAP7_75t_R``  1     drives every tied input of the group
tiehi     ``TIEHIx1_ASAP7_75t_R``  1     output open
========= ======================== ===== ================================================

A group is named ``spare_<domain>_<NN>``, with domain ``core`` or ``cfg`` for the clock of
its flops, and its cells ``spare_<domain>_<NN>_<instance>``. The flops never clock in
function, because the gate's enable is tied low, and they shift and capture in test like
every other flop, because the test enable opens the gate. They are stitched into the
chains by location, and no chain ends on one.

The groups are created after global placement, legalized with the other cells and fixed
before the chains are stitched, so that no later stage moves them. The gates and ties on
the group's tied net are dont_touch, so that sizing, buffering and repair leave them and
their tied net as placed. The flops and the clock gate are not, because the tree builder
and the hold repair of the chains connect to their pins, which a dont_touch cell refuses.
The reach check holds every spare of the final layout to its cell in the mix and to its
fixed place.

The tile has 16 groups on a 4 by 4 grid of its core, centred at a quarter of the core's
width and height apart, so every point of the core lies within (102.816 + 64.260) / 8 =
20.9 um, Manhattan, of a group. The reach check allows 23 um for the groups' legalization.

At the top the groups are placed by coverage of each clock domain. A register belongs to
the domain of its clock, and every other cell to the domains of the registers whose data,
enable or clock cones it lies in. The cones into the configuration block's output ports
count with ``cfg_clk``, and a cell in no cone counts with ``core_clk``. After the
timing-driven placement and the repair of long wires, a group is added for the farthest
cell or port of a domain that lies beyond 45 um of the domain's groups, until none does.
The group moves from that cell towards the centre of the uncovered cells within 90 um of
it, by at most 36 um, and still covers it. The 5 um below the 50 um of the reach rule are
kept for the cells that the clock tree and the later repair add. No group stands within
2 um of a macro, in the keep-out or in a channel between tiles. The configuration block
takes its ``cfg_clk`` groups first, five of them spread over its registers by the same
farthest-first rule, because the trial mapping of the first metal-only change (spare run
01) uses five NAND2, and twice that is ten, at two a group. The cover then adds groups for
the domain's cells beyond reach of those five.

In function the timer sees the spare flops unclocked, and the constraints hold their
outputs, so the scan inputs after them are not timed in a mode that never shifts. The
timer derives a gate's output from its tied enable alone and misses the test enable that
opens it in shift mode, so in shift mode, and in the layout flow, where the test controls
are free, the spare gates' enables are taken as high. The flops' scan paths are then timed
and repaired like the others.

Release 1.4 uses no spare. Both levels keep release 1.2's exceptions and its reach, 23 um in
the tile and 50 um at the top for each clock domain. The tile's layout is that of release
1.2, and the top's groups are placed again by the same rules on the new netlist, so their
count and places follow it. The figures below are those of release 1.2.

================================= ===================== =====================
figure (verify run 16)            tile                  top
================================= ===================== =====================
groups                            16                    53 on ``core_clk``,
                                                        7 on ``cfg_clk``
spare cells                       272                   1,020
farthest cell from a group on     20.9 um               44.9 um (``core_clk``),
its clock                                               20.0 um (``cfg_clk``)
================================= ===================== =====================

Metal-only changes
------------------

A logic fix found after the base layers of a release are made can be laid on the spare
cells of its top in the metal layers alone. The release's RTL, testbench, constraints and
scripts then stay as released, so that ``make signoff`` still rebuilds the base and holds
it to its digests. The change's own RTL, bench and constraint edits are kept as patches in
``eco/`` and applied to a copy of the design, and the changed top is signed off under a
configuration of its own. Release 1.3's patches and the targets that applied them left the
flow with release 1.4, so the next change adds its own. The ECO stage of the flow checks a
change, routes it, splices it into the base and writes the changed top's final views. It
works on the top alone.

Change table
~~~~~~~~~~~~

A change is given as a folder of three files:

============== ===================== ========================================================
file           columns               content
============== ===================== ========================================================
``cells.csv``  cell, kind, instance  each cell of the change, its kind in the mix (INV,
                                     NAND2, SDFH, ICG, TIEHI and so on) and the spare
                                     instance that it takes
``nets.csv``   net, tap, pins        each net that the change makes or joins, the base pin
                                     that already carries it (empty for a new net), and the
                                     pins that move onto it, separated by spaces
``layers.txt``                       the layers that the change may alter, one a line
============== ===================== ========================================================

A pin is written as instance and pin (``spare_cfg_00_tielo/L``), where the instance is a
cell of ``cells.csv`` or of the base. A base instance that contains ``*`` is a
pattern that must match exactly one instance (``u_cfg_regs.status_done$*/QN``). Synthesis
keeps a register's RTL name and adds a suffix of its own, while it renames every other
cell and net, so a tap names a register or a cell that a register names, never a generated
net or cell alone. A tie net that loses pins to the change has its own row, with the tie
cell's output as its tap.

The change may take only spare cells. No cell is added, moved, resized or removed, fill
included, and a hold or slew fault of the change is fixed with the spare buffers and
inverters of the same groups, in the same table. No base cell may be left without a load.
Where the change gives a base flop a new D, the new logic takes the old D gate's output as
an input, because a base cell that drives nothing has no wire and no parasitics and fails
flat timing as a driver of an unlisted kind.

The spare flops give QN only and share their group's gate. A change that uses them moves
the gate's enable from the group's tie-low to its tie-high and keeps each flop's value
through a hold mux, and the flops stay in their scan chains with their scan input and scan
enable as released. The changed constraints leave the used group out of the spare
exceptions, so that its flops, its gate and the new paths are timed in both modes as
logic. The other groups keep their exceptions.

Checks of a table
~~~~~~~~~~~~~~~~~

The ECO stage checks the whole table on the base database before it routes, and the
routing after. The first check that fails stops it with ``ECO CHECK FAILED`` and the
reason:

==================== =====================================================================
check                fails on
==================== =====================================================================
files                a file whose header is not its columns, or a line that cannot be read
cells                a spare instance that does not exist, is not the mix's cell of the
                     row's kind, or is taken twice
unused spare         an input of the spare, other than clock and scan, that is off its
                     group's tie-low net, or an output of a logic spare that drives a net
pins                 a pin that is not found, a pattern that matches no instance or more
                     than one, a tap without a net, a net named twice or a pin moved twice
inputs               an input of a used cell that is left on its tie
lost pins            a pin that leaves a net which the table does not name
routing              a violation of the router, or a changed net without wire
==================== =====================================================================

Layout of a change
~~~~~~~~~~~~~~~~~~

The ECO stage starts from the final database of the rebuilt top, once its DEF has been
held to the committed digest of the base. It checks the table, makes the connections and
saves the patched layout. Every net outside the table is then made special, with its wires
as special wiring, so that the router treats them as fixed and routes the table's nets
alone. Sound wires of those nets are kept and the router adds the new branches on M2 to M7.
M1 is left to pin access, because router wires on M1 widen a cell's M1 over its V0 cut
(V0.M1.AUX.3, tile run 02). The top layer is the base's, because a net whose wires reach
above the router's top layer is routed anew on every layer. Only the routing of the
changed nets is spliced into the patched layout, which is read again with the base's core
area and the layers' resistance and capacitance, since the DEF carries neither. The base's
final stage then writes the database, DEF and netlist before extraction, which drops the
router's patches, extracts and times the top, and writes its views. The GDS is streamed
from that DEF, with the tile's layout as released.

A change may alter M1 to M7 and V1 to V6. V7 to V9, M8, M9, Pad and every base layer stay
as released. The layer comparison holds every layer that ``layers.txt`` does not name
to the release's digest, and fails on a named layer that did not change, so that the list
names exactly the masks that the change makes new. Every DRC window that holds a changed
shape must be drawn, by the changed top's sign-off run or by further draws, and the check
fails while one is not.

The changed top's sign-off configuration includes the locked limits of ``spmv_cluster``
unchanged and adds a frozen comparison with the rebuilt base database. It keeps ports,
pins, pin order, outline, placement, clock tree and base layers, its ``layers`` key names
every routing and cut layer that the change does not alter, M8 and M9 among them, and its goals
hold the cells added, removed and resized at zero. The change's own layers, M1 and V1 for
the pin landings included, stay out of that key, because the comparison fails on the first
new wire of a listed layer. Sign-off's equivalence compares the changed netlist with the
patched RTL resynthesized, and its ``rtl`` check with the patched RTL. A spare flop that
holds its bit inverted under another name is listed as retimed. Note that the sign-off
command counts a used group's tie-high as an added cell, because the start netlist holds
that cell without a pin. The project's own checks run on the changed top as on the base.

Selftest table
~~~~~~~~~~~~~~

``tests/cases/eco_table`` holds a change of the stage's own, which ``make
eco-table-selftest`` lays on a copy of the final top in every ``make signoff``. It takes
``spare_cfg_00_inv_0`` and ``spare_cfg_00_nand2_0`` and feeds them from the QN outputs of
the STATUS done and abort registers, named by pattern, so that the table holds after every
synthesis. The change loads two flops and drives nothing, so the top's function does not
change. The table must pass the checks and route, and each bad table written from it must
stop the stage with its own message:

=============== ======================================================= =====================
case            bad table                                               stops on
=============== ======================================================= =====================
missing         a spare instance that does not exist                    no instance
                (``spare_cfg_99_inv_0``)
kind            a NOR2 spare in the NAND2 row                           not a spare NAND2
tap             a register that does not exist                          pin not found
ambiguous       a pattern over every register of the block              not one pin
                (``u_cfg_regs.*/QN``)
used            the table laid again on the routed copy                 the spare is in use
=============== ======================================================= =====================

On the top of release 1.2 the table took two spare cells and four nets, routed without a
violation, and the whole selftest took 26 s (ECO run 01).

Release 1.3
~~~~~~~~~~~

Release 1.3 (commit b1a92b7) made the error interrupt in metal on the base layers of
release 1.2. It took 22 spare cells of three ``cfg_clk`` groups and rerouted 42 nets, and
changed M1 to M7 and V1 to V6, 13 masks. Its patches, mapping table and sign-off
configuration left the flow when release 1.4 took the interrupt into the RTL, so release
1.3 is rebuilt from its own commit.

Verification plan
-----------------

The reference model computes every case bit-exactly from this specification and writes
the test cases. The self-checking top-level testbench is written from this specification
by a different author than the RTL and checks the design only at its ports. Each run
prints ``BENCH PASS`` as its last line when every check held. Every job checks y bit for
bit, memory past the last row, STATUS, the interrupt and the counters.

=================== ==========================================================================
run                 content
=================== ==========================================================================
workload            64,001 nonzeros in rows of four or more, slot j on a column congruent to
                    j modulo 8, NoC reads answered after at least 100 cycles, REPLAY_COUNT
                    0, figure ``FIGURE nnz_per_kcycle`` (goal 7,600)
partial             TILE_COUNT = 2, activity for the partial-load power figure
idle                register reset values, then clocks running with no job, activity for
                    the idle power figure
rows                rows of 4 aligned and misaligned, 5, 8, 16, 9 to 15 and 60 to 300,
                    empty rows at every lane, TILE_COUNT = 1 and 2, and 1,500 rows of 0
                    to 56 drawn at random with rare column errors
conflicts           every request on one bank, on one word of one bank, and mixed waves,
                    REPLAY_COUNT above 0 where forced
special             NaN, infinity, subnormals, signed zero, the flush limit, overflow,
                    column errors
sizes               register masks and strobes, one record, one row of two runs, 513 rows
                    (a lone last row), 1,001 rows, an empty job, bursts across 4 KB, x
                    reuse and clamp, a polled job, a second START in mid-job
backpressure        random AW, W and B back-pressure, reads with gaps, read and write error
                    responses
core_reset          core reset of 16 cycles in mid-traffic, ABORT and the interrupt, an
                    access and START in the first cycle after, START during a core reset
cfg_reset           cfg reset of 8 cycles in mid-job, reset values, an access in the first
                    cycle after, a job's end inside a cfg reset
both_reset          power-up reset at the minimum length, both resets in mid-job, each
                    reset at 14 points of a START
windows             rows of four with a join every wave at full rate over 2 and 16 y
                    windows, the 14 added windows within one cycle a wave
=================== ==========================================================================

Unit benches in ``tests/unit/`` check the units against the model and against rules that
the top-level ports cannot show:

=================== ==========================================================================
bench               content
=================== ==========================================================================
``fp_unit``         ``fp32_fma`` and ``fp32_add`` against the model's vectors
``tile_unit``       eight tiles with their links against the model, with random gather
                    replays and result back-pressure, the carry queue's peak, the hop
                    latency, one record a cycle on short and on long rows, one lane
                    held back so that carries reach a tile whose root gate is closed, and
                    gather credits that come after their data, with no record that needs
                    no x held for a credit
``gather``          conflicts, merged words, full rate without conflicts, x loads between
                    requests, and each bank's round-robin pointer kept past its last
                    winner while the bank idles
``gather_latency``  request register to FMA operand register, limit 7 cycles
``control``         registers, job capture, counters, interrupt, and each reset alone and
                    together
``irq_delay``       the feeder, collector, job control and configuration block driven at
                    their ports: the delay from each error's start event to ``cfg_irq``
                    against the interface's bounds, for read and write response errors and
                    for column errors in mid-burst, in a burst's last beat and in the
                    job's last beat, with the start event's beat held back 0 to 60 cycles
                    and start events on both kinds of ``core_clk`` edge
``feeder``          unpacking, roles and dealing for 1, 2 and 8 tiles, slow and gapped
                    reads, response errors, a reset in mid-job
``collector``       window sizes and 4 KB crossings, random joins, a 5,000-cycle write
                    stall, two rows a cycle, a reset in mid-job
``collector_span``  the collector driven by a model of the chain: the span of open rows and
                    words from the oldest unwritten word asserted in every run, the window
                    rule, jobs above 4,096 rows, short rows, tiles held beyond the lag, two
                    rows and a HEAD and a TAIL a cycle, write back-pressure, one run for each
                    finding of the chain model (kept, edge, tags, full), the ``collector``
                    bench's late rows with the span driven to its bound of 64 words (late),
                    and both join parts closed against the rows of the oldest word, which
                    only the rule for that word admits (exempt)
=================== ==========================================================================

Directed arithmetic cases include exact results of 2^-126 - 2^-150 (flushed to zero),
2^-126 exactly (kept), a result that rounds up to 2^-126 from below (flushed, because the
flush is decided before rounding), subnormal operands of both signs, +0 + -0, -0 + -0,
inf - inf, inf x 0, overflow to infinity, and ties to even. The model's own unit tests
check these cases and the reduction order on every row shape.

A four-state simulation of the top from an all-unknown state checks that no control
output is unknown after both resets of minimum length, and a shift simulation of the
tile's netlist passes data through both chains.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models in ``model/murphi/`` check the two protocols of the design at the
smallest size at which requests collide (``make model``). The README beside them lists
what each leaves out.

================== ===================================================================
model              checks
================== ===================================================================
``gather.m``       one read per bank a cycle and one word per read, every response
                   answering its own request, responses in request order per tile,
                   replay queue and credit counter never overflowing, a queue head
                   waiting at most 2 (T - 1) + 1 cycles, no deadlock
``chain.m``        every carry meeting the part of its own row from the previous lane,
                   head and tail runs meeting, every row written exactly once with every
                   record, no row meeting another word at its pending-pair index, no
                   join tag meeting the part of another row, no buffer overflow, no
                   work left at a job's end, no deadlock
================== ===================================================================

Each model also carries seeded faults (``MUTANT``), and ``make model`` requires every
one to be reported:

================== ================================================================
fault              reported as
================== ================================================================
gather 1           different words of one bank granted together
gather 2           half select ignored, wrong entry returned
gather 3           one extra credit, credit counter overflow
gather 4           round-robin pointer never moves, a head starves
gather 5           a losing head swapped with the entry behind it, wrong order
chain 1            tail taken into a full join buffer, with only the kept entries
chain 2            result pass over a full result register, a row at another word's
                   pending-pair index
chain 3            room for a result of any kind required before ``res_ready``, deadlock
chain 4            a HEAD or TAIL that completes a join given a new entry, deadlock
chain 7            no span rule, a row at another word's pending-pair index
chain 8            HEADs and TAILs exempt from the span rule, a join tag meeting the
                   part of another row
chain 9            one join entry usable at a time for the oldest word, deadlock
================== ================================================================

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Line, toggle and FSM coverage is collected over all bench runs. Mutants are run on the
RTL from the first version whose bench passes, and a surviving mutant leads to a better
test, not to a waiver.

The sign-off command's draw of 150 mutants at the top left four survivors in the closing
run of release 1.1 (top run 15). Each changes no output of the design, which the command
could not prove within its time on a design of this size. The verdicts below come from
reading the RTL, and the checks of each are given after the tile's table:

======== ================================================= ================================
mutant   change                                            status
======== ================================================= ================================
10       a gather bank's read enable held on               changes the arbitration: the
                                                           held enable also opens the
                                                           round-robin pointer's gate, so
                                                           the pointer falls back to tile
                                                           0 in every idle cycle and the
                                                           next conflict on the bank goes
                                                           to another tile, with other
                                                           replay counts; caught by the
                                                           gather bench's idle-pointer
                                                           case (verify run 17)
17       tile 7's root gate enable held on                 changes no output, only power
103      tile 0's carry pop inverted                       changes no output: tile 0 heads
                                                           the chain and never receives a
                                                           carry, so its carry queue is
                                                           unused
110      reset value of the x load address's write flag    changes no output: the extra
         set to 1                                          update after reset adds the
                                                           reset values, 0 + 0
======== ================================================= ================================

In release 1.0 the draw left seven survivors at top run 08 (numbered by that draw). The
one answered with a better test (tile 3's part entry 20 taken as a fold candidate) stays
caught. The gap at the collector's join entry 55, which needed 56 open joins, went with
the searched join buffer. A stream buffer's SRAM enable held on is now set aside by the
command as a change of a RAM's idle pins.

The tile's own draw of 150 mutants, on the tile with 27 contexts, left seven survivors in
a development run before the closing run. One is answered with a better test, one is a
gap that the cluster bench cannot reach, and five change no output. These verdicts come
from reading the RTL and the netlist and from comparing the tile's ports in scratch
benches:

======== ================================================= ================================
mutant   change                                            status
======== ================================================= ================================
92       free contexts 19 to 26 not counted while           caught since the rows run's
         contexts 0 to 18 are taken                         ``rows_contexts`` case (68 stall
                                                            cycles, none allowed)
14       no reset at the clock gates of the tile's result   not caught: a result taken in
         queue                                              the first reset cycle leaves
                                                            entry 0 as it was, so the
                                                            result differs only while
                                                            ``res_valid`` is 0, which the
                                                            collector never samples
1        credit pulse left out of the stream's busy term    changes no output, only power:
                                                            the pop before each pulse holds
                                                            the root gate open already
9        bound of a range check on a part's phase index     changes no output: the checked
         raised from 0 to 1                                 value is always negative
24       result queue entry 2's clock gate held open        changes no output, only power:
                                                            the entry is read only when
                                                            valid, and is loaded whenever
                                                            it becomes valid
106      a record that needs no x held for lack of gather   changes ``str_credit`` only
         credit                                             where a gather response comes
                                                            ahead of its credit, which the
                                                            spine never gives; caught by
                                                            the tile bench's
                                                            ``credit_lag=12`` run
110      an x-queue entry written at every edge of its own  changes no output: the gate
         gate                                               opens only for that entry's
                                                            push or in reset, and an entry
                                                            is pushed again before it is
                                                            read
======== ================================================= ================================

Each of the ten survivors of the closing runs (the top's 10, 17, 103 and 110, the tile's 1,
9, 14, 24, 106 and 110) is compared, as an edit of a copy of the RTL, with its RTL unit
(verify run 15, ``tests/mutants``). The top's
110 is proved equivalent. The tile's 14 and 24 differ only in ``res_value``, ``res_row``
and ``res_kind`` while ``res_valid`` is 0, which the interface leaves free, and are proved
equal while it is 1. The tile's 106 changes ``str_credit`` where a gather response comes
ahead of its credit, which the interface table allows and the credit loop of the replay
queue rules out, and the tile bench now gives that order (verify run 17). For the top's 17 and 103 and the tile's 1, 9 and 110 the equivalence
checker is undecided, or differs only with inputs that the interface rules out, and a
bounded check with the tile's neighbours held to the interface finds no difference in 7 to
12 cycles after the reset. The top's 10 is not equivalent: with bank 5's arbiter alone and
without its read enable, the checker finds the difference in the round-robin pointer, and
the gather bench catches it (verify run 17). Both 10 and 106 are caught by unit benches
only; the cluster bench keeps the spine's order and does not compare the replay count.

The top's draw is taken from each expression's text, so it is the same on release 1.4's RTL
with the error interrupt, and none of its mutants falls in the new logic. A second draw keeps
every module but ``cfg_regs`` and the top free of mutants. Its 50 mutants left eleven
survivors, all in release 1.2's logic of ``cfg_regs``, because the cluster bench's register
master drives AW and W together and holds the address after its handshake. The ``cfg_regs``
unit bench drives AW, W and AR apart, with gaps and in either order, offers the next request
while one is open, and compares every output with a register model in every cycle. It
catches seven of the survivors, and the equivalence checker proves the other four equal to
``cfg_regs`` as written (verify run 20):

======== ================================================= ================================
mutant   change                                            status
======== ================================================= ================================
3        bit 6 of MATRIX_BASE_HI inverted where a byte     caught by ``strobes``
         strobe keeps it
19       bit 3 of MATRIX_BASE_HI cleared by a write        caught by ``strobes``
         without byte 0's strobe
7        held write data dropped a cycle after its W       a W ahead of its AW is never
                                                           written, caught by ``strobes``
22       ``wready`` raised while a write's data is held    a second W is taken, caught by
                                                           ``overlaps``
26       a write done on its W alone                       B comes before the AW, caught by
                                                           ``orders``
94       ``arready`` raised whenever no AR is arriving     a second AR is taken before the
                                                           first R handshake, caught by
                                                           ``reads``
96       the write address loaded in every cycle but the   the write takes the address
         one that takes the AW                             driven after its AW, caught by
                                                           ``overlaps``
13, 14   the x load address's write flag set by a write    proved equivalent: the sum is
         to any register                                   added again from unchanged
                                                           registers
93       the same flag's reset value set to 1              proved equivalent, the top's 110
108      the job registers' clock gate held open           proved equivalent: the registers
                                                           load only on a write or in reset
======== ================================================= ================================
