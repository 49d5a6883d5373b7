Design review
=============

The plan was reviewed against the requirements before design work, by working concrete
cases through it. Rows R1 to R8 come from the review of the first plan and R9 to R13 from
the review of the revised plan. Rows R24 to R28 come from the review of the area and power
recovery of release 1.1, rows R32 to R36 from the review of the spare cells of release 1.2,
rows R40 to R45 from the review of the metal-only error interrupt of release 1.3, rows
R46 to R49 from the review of the full-layer revision of release 1.4, and rows R50 to R52
from the review of the throughput mend of release 1.6, each reviewed in the same way. Other rows record faults that the protocol models, the RTL's own checks and the
runs found. Each row gives the failing case, its severity, the fix now in the specification
and the RTL, or the reason for none, and the test that covers it. Bench runs and unit
benches are those of the verification plan in the specification. A fault without a test
says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Rows were reduced from both ends toward a middle tile, which then needed two
       merge-adder passes a row. Rows of four at slots 0 and 4, or rows of eight, asked
       for two passes a cycle on one adder, and the dealer fell to about four nonzeros a
       cycle.
     - high
     - Runs are reduced in chain order only, so each tile makes one carry pass a row. A
       row that crosses a wave boundary becomes a head run and a tail run, joined once in
       the collector, at most once a wave.
     - rows, workload figure, ``chain.m``
   * - R2
     - A context was held from dealing until the carry arrived, 21 to 29 cycles for rows
       of eight, so 16 contexts allowed about six nonzeros a cycle and 8 about three.
     - high
     - The dealer skews its reads by h a lane so that a carry meets its part, and
       contexts are taken at FMA issue. The minimum for full rate is derived (15, for
       parts of seven records). C = 27 from the bound on parts waiting behind a long
       part's folds, derived in the specification.
     - workload figure at C = 27, rows (rows of eight at slot 0), ``chain.m``, tile unit
       run ``rate_long``
   * - R3
     - Whole stream-buffer sets swapped only when full, so the NoC read latency L was
       exposed every 256 beats, 256 / (256 + L), 72% at L = 100.
     - high
     - Buffer rows alternate between the two sets, space is reserved per burst and freed
       row by row, and dealing starts at the first row.
     - workload, with reads answered after at least 100 cycles
   * - R4
     - A four-entry replay queue was shorter than its five-cycle credit loop, so a tile
       could send only 0.8 requests a cycle without any conflict.
     - high
     - Eight entries a tile, three cycles of slack over the loop.
     - ``gather`` unit bench (full rate without conflicts), ``gather.m``
   * - R5
     - The last, partial y window was never drained, and an odd last row waited for a
       partner forever, so most jobs never ended.
     - high
     - At ROW_COUNT a lone last row is written with an empty half, the partial window
       drains, and strobes protect memory past the last row.
     - sizes (one record, one row, 513 and 1,001 rows), memory past the last row checked
       in every job, ``chain.m`` (lone last row)
   * - R6
     - A window could not drain until its slowest row finished, while the window after
       next needed the same single-port bank, about 8% lost at rows of four.
     - medium
     - Each bank drains in order from its completion map as soon as the leading words are
       complete, and a late row's write takes the port before a drain read. Rows of
       window n+2 are taken during the last 20 words of window n's drain, the first
       words of window n+1 are read early, and two beat buffers alternate. The join
       queue, which had held joins back more than the windows did, takes up to three.
     - workload figure, the bench's ``windows`` run (16 y windows within one cycle a
       wave), the ``collector`` unit bench's throughput run. Long rows at window ends
       are not covered.
   * - R7
     - Synchronous reset never reached flops behind closed clock gates, so credit counters
       and interrupt registers kept power-up values and the first job hung.
     - high
     - The registered reset opens every clock gate. The minimum lengths (16 core, 8 cfg
       cycles) cover the synchronizer, the distribution registers and the gate-enable
       register.
     - four-state simulation after reset, core_reset, cfg_reset, both_reset. Gate-level
       runs from random and all-ones states are not yet covered.
   * - R8
     - A core reset alone in mid-job left read beats and owed write beats on the NoC, and
       a configuration reset alone changed a running job's registers.
     - medium
     - ``core_rst_n`` also resets the NoC side. The core captures the job registers at
       START, and a configuration reset leaves a running job alone.
     - core_reset, cfg_reset, both_reset (mid-traffic, minimum length, first-cycle
       access), ``control`` unit bench
   * - R9
     - A row with no nonzeros had no encoding, so ROW_COUNT and the row tags could not
       agree with the matrix.
     - high
     - Empty-row record: valid 0 and row-end 1. It takes a lane, makes no gather, and its
       result is +0. Padding keeps row-end 0.
     - rows (empty rows at every lane), the model's empty-row test, ``chain.m``
   * - R10
     - The 32-entry join buffer could fill with later tails while a head was held behind a
       write stall, and the heads were then refused, a deadlock. The pending-pair buffer
       had the same fault.
     - high
     - A completing part or row takes no new entry, the last free entry is kept for the
       oldest row not yet received, and J and PP are 64.
     - backpressure run (``backpressure_joins``: 2,500-cycle write stalls with a join every
       wave), ``collector`` stall run, ``collector_span`` late and exempt runs (verify runs
       13 and 14; the ``collector`` late run is a listed miss), ``chain.m`` seeded faults 3
       and 6
   * - R11
     - Fixed 16-beat bursts could cross a 4 KB boundary and read past the end of the
       record or x data.
     - medium
     - Read and write bursts end at the 4 KB boundary or at the last needed beat. Base
       addresses are 64-byte (matrix, x) and 32-byte (y) aligned.
     - sizes (bursts across 4 KB), the testbench's NoC slaves, ``collector`` sizes run
   * - R12
     - A carry reaching a tile whose root clock was off was lost, and its row never
       finished.
     - high
     - Link input registers, the stream input register and the root gate's enable
       register are clocked ahead of the root gate, and a held carry or record counts as
       work.
     - conflicts run (``conflicts_late_carry``: carries reach tiles that finished their
       parts 40 cycles earlier); tile unit runs in which lane 1 lags its skew by 12 cycles
       and lane 6 by 20, so that the first carry reaches a tile whose root gate is closed
       (counted by the bench, and required) and every row still finishes. With the link
       inputs taken out of the root gate's enable, both lagging runs fail and the existing
       runs pass.
   * - R13
     - The flush of subnormal results was ambiguous at 2^-126, where a result below it
       can round up to it.
     - medium
     - The flush is decided on the exact result before rounding, so 2^-126 - 2^-150
       gives zero.
     - special, ``fp_unit`` unit bench, the model's tests on both sides of 2^-126
   * - R14
     - A HEAD and a TAIL of one row shown in one cycle were each given a join entry, and
       the joined row then reached a full pending-pair buffer (chain model).
     - high
     - A HEAD and a TAIL of one row taken together form one join without an entry.
     - ``chain.m``, ``collector`` random run (heads from four cycles before to 32 after
       their tails)
   * - R15
     - Pending-pair entries were counted per row. Two y words with one row each filled a
       two-entry buffer while their partners were refused (chain model).
     - high
     - Entries per y word. A row that completes a word takes no new entry and is taken
       whatever the occupancy. The RTL keys entries by word and admits such a row whatever
       the occupancy (R17).
     - ``chain.m`` seeded fault 4
   * - R16
     - With no entry kept for the oldest row, rows that finish early in lane 0 filled a
       one-entry buffer ahead of the older pair in lanes 1 and 2 (chain model).
     - high
     - Room in each buffer is kept for the oldest y word not yet written (R17).
     - ``make model`` with one-entry buffers, ``chain.m`` seeded fault 6
   * - R17
     - The RTL collector took every message only while 4 join entries and 16
       pending-pair entries stayed free, and kept no entry. Words waiting for late odd
       rows could fill the pending-pair buffer, the rows that would complete them were
       then refused, and the job never ended.
     - high
     - The collector tracks the oldest unwritten y word, always admits its rows and any
       message whose partner waits, and keeps two join entries for it.
     - ``collector`` late run (odd rows and heads up to 72 cycles late: three jobs that
       hang on the old RTL and pass on the new), a listed miss since release 1.1 removed
       the threshold that its bar counted; ``collector_span`` late run, with the span
       reaching its bound of 64 words (verify run 13); ``collector_span`` exempt run, which
       deadlocks without the rule for the oldest word (verify run 14)
   * - R18
     - The chain model overflowed a small carry buffer. With rows of two in lanes 0 and 1
       alternating with empty rows, and tile 1's gathers answered late, tile 0 sent three
       carries before tile 1's first part was ready.
     - high
     - The carry queue is sized from the bound in the specification (52 entries against
       47), and the tile asserts that it never overflows.
     - ``tile_unit`` runs with random gather replays (queue peak reported). The directed
       case is not yet covered.
   * - R19
     - Roles written into every record of a part could not be known, because the
       unpacker sees one beat ahead and a long row's end lies further on.
     - high
     - ``carry_in`` and ``dest`` are valid only on the record with ``part_end``, and the
       tile takes a part's roles from it.
     - rows (rows of 16 and of 60 to 300), sizes (one row of two runs), ``feeder`` and
       ``tile_unit`` unit benches
   * - R20
     - The first workload run gave 6,611 nonzeros per thousand cycles against 7,600, at
       C = 16. The merge adder sat idle while the oldest part waited for its folds and
       held its contexts, and set conflicts froze the dealer.
     - high
     - Folds go to the oldest part first, are chosen a cycle early and take their operands
       from the write-back, and a final pass may enter as its sum is written. A row that
       meets the dealer's set waits in a row register. The last fold of the oldest part
       without a carry is its final pass. C = 27 gives 7,743.
     - workload figure
   * - R21
     - A job with no rows ended before its x load had been read, with a read burst still
       outstanding.
     - medium
     - The job also waits for the feeder to be idle.
     - sizes (empty job), ``control`` unit bench
   * - R22
     - ``wr_axi_wlast`` was unknown after reset, because it was loaded only with beat
       data.
     - medium
     - ``wr_axi_wlast`` is reset with the other control outputs.
     - four-state simulation after reset
   * - R23
     - The clock gates that synthesis infers (about 800 a tile) have their test enable
       tied low, so their flops get no clock in shift mode.
     - high
     - The floorplan stage moves every tied test pin of a clock gate to ``test_mode``.
     - scan chain check of both levels (every gate takes ``test_mode``), tile shift
       simulation (both chains, no mismatch)
   * - R24
     - One write port for each message kind gave finished rows a single port into the
       pending-pair buffer, but rows of four at full rate finish two rows a cycle (tiles 3
       and 7 of a wave), so the dealer would have fallen to about four nonzeros a cycle.
     - high
     - One write port for each grant slot: two row ports into the pending-pair buffer, and
       the HEAD and TAIL slots each write their own part of the join buffer.
     - ``collector_span`` pairs run (2.000 rows a cycle, aligned and misaligned rows of
       four), workload figure, ``windows``
   * - R25
     - Buffers indexed by row and sized from the open-entry bounds (54 joins, 58 words)
       refused TAILs that arrive 60 to 70 rows past the oldest unwritten word in the
       ``windows`` run, so tile 1's result slots backed up into the dealer.
     - high
     - An indexed buffer is sized from the span of open row numbers measured from the
       oldest unwritten word at the grant rate, with the join and write latency and one
       tile's 22-wave lag: 64 words (128 rows), derived in the specification. Every message
       is admitted only within that span.
     - span assertion in ``collector_span`` (every run, in words; reached in the late run,
       verify run 13), its edge and tags runs,
       ``windows``, workload figure, ``chain.m``
   * - R26
     - A tighter lag bound on the dealer to save entries: the dealer sees only stream
       credits, and five credits cap a tile at 5/6 of a record a cycle.
     - high
     - The dealer's credits and lag stay as in release 1.0.
     - workload figure
   * - R27
     - A clock gate at each SRAM broke the top's clock-tree step, which hangs each SRAM
       clock pin below a leaf that drives flops. Reconnecting the pin as before would
       bypass the gate, and the gate's delay would move the SRAM clock off its flops,
       with 7.5 ps of hold margin at FF.
     - medium
     - The gate is the cell that the tree step places at the pin, fed from the net that
       the SRAM clock was taken from, and timing is checked flat at SS and FF.
     - flat timing at SS and FF (paths into and out of the SRAMs as groups of their own),
       idle power with the SRAMs measured flat, gated-flops and scan checks
   * - R28
     - The spine was expected to shrink toward its minimum of 146 um, but at 53% over
       cells, SRAMs and tiles a top of 45,000 own cells gives a spine about 10 um lower
       and a die about 3% smaller.
     - low
     - The expected gain is about 3% of the die. The outline is derived again, because the
       frozen one would start below 53%.
     - the outline derivation (``make top-outline``), the utilization check, the die area
       of the closing run
   * - R29
     - The lone last row was recognised by its 12-bit tag alone, so for an odd ROW_COUNT
       above 4,096 an earlier row with the same tag was written with a zero partner half
       (release 1.0 corrupted y; the recovered collector wrote word 0 alone and never
       finished). Found by the unit bench.
     - high
     - The tag is compared only while the oldest unwritten word lies in the job's last
       window or the one before it.
     - ``collector_span`` wrap run (4,609 and 8,193 rows)
   * - R30
     - With one join entry kept for the oldest word, the TAIL of row 2O+1 takes it, and
       the HEAD and TAIL of row 2O, shown in one cycle, can neither take an entry nor
       complete a join, so every tile waits (chain model).
     - high
     - Two entries of each join part are kept, one for each row of the oldest word.
     - ``collector_span`` kept run, ``chain.m`` seeded fault 9
   * - R31
     - With HEADs and TAILs exempt from the span, a part beyond the span met the waiting
       part of an older row under its 7-bit tag (chain model).
     - high
     - The span rule covers every message kind.
     - ``collector_span`` tags run, ``chain.m`` seeded fault 8
   * - R32
     - About twelve open outputs a spare group, some 1,800 pins with the tiles flat, are
       drivers without parasitics of a kind that the flat timing check does not list, so
       it would fail as it did on the unread ports in top run 14.
     - high
     - A driver kind for a spare cell's open output, known by the spare instance's name
       and passed only where its pin reaches nothing.
     - flat timing at SS and FF on the release 1.2 layout, with 2,444 open spare outputs
       passed (flat runs 07 and 08), the flat timing selftest case ``spare_wired``, in which
       a spare-named buffer that drives a pin fails, and its like in flat power (top run 17)
   * - R33
     - One group near the configuration block holds 12 gates and two flops on one gate,
       while the interrupt of release 1.3 needs two or three ``cfg_clk`` flops with their
       own load enables (hold muxes, QN-only flops), a read-back decode and the
       ``cfg_irq`` term, about 20 gates, so the first metal-only change could not be made.
     - high
     - The configuration block's groups are sized from a trial mapping of the release 1.3
       change onto the placed release 1.2 netlist, with twice the cells of each kind that
       it uses, in three groups or more. The interrupt's set rule is an event.
     - the trial mapping's cells by kind and distance (spare run 01), the generated spare
       table
   * - R34
     - The locked bench reads IRQ_ENABLE and IRQ_STATUS as one bit and expects exactly
       0x1 at a job's end, so the RTL of release 1.3 would fail it.
     - medium
     - The release 1.3 patch carries the bench changes and the interrupt's cases. The
       bench of release 1.2 stays as released.
     - the bench runs of release 1.3 on its patched copy (not part of release 1.2)
   * - R35
     - The frozen comparison of a metal-only change compares the change with a rebuild of
       the base, not with the base that was released, so a tool, thread-count or library
       change moves the start and the result together and the check still passes, while
       the masks would not fit the wafers.
     - high
     - A committed digest of each level's base layers, generated from the closing run's
       layout, which every later build checks its rebuilt base against.
     - ``make base-check`` in ``make signoff``, and its selftest, which fails on a cell
       moved by one site
   * - R36
     - About 25 top groups spread by density would leave the dealer gaps of the SRAM band,
       the crossbar and the long-wire repeaters beyond 50 um, and a reach rule that counts
       any group's flops counts ``cfg_clk`` flops as cover for ``core_clk`` logic.
     - medium
     - Top groups are placed by coverage of each clock domain, added for the farthest
       uncovered cell until every cell lies within 50 um of a group on its own clock.
     - ``make spare-reach`` on the routed layout, and its selftest, which fails with a
       group removed
   * - R37
     - The join buffer's rule for the oldest word was exercised by no run, so that forcing
       it off failed nothing.
     - medium
     - None to the design. A run closes both join parts with younger rows whose other
       parts queue behind the oldest word's row, so that only the rule admits that row.
     - ``collector_span`` exempt run (verify run 14)
   * - R38
     - A spare gate's enable is tied low, and the timer derives the gate's output from
       that enable alone, so in shift mode too it saw the spare flops unclocked and the
       scan inputs after them unconstrained (30 endpoints in the tile's first sign-off
       timing run). Found by sign-off.
     - high
     - The constraints take the spare gates' enables as high in shift mode, where the
       test enable opens them, and hold the spare flops' outputs in function.
     - sign-off's constrained and slack checks in both modes at both levels, flat timing
       in shift mode
   * - R39
     - A spare flop is clocked from a gate near the root of the tree, about 55 ps ahead
       of the deeply gated flops after it in a chain, and the top's functional flow never
       times the scan paths: shift hold missed by 26 ps at FF. Found by sign-off.
     - high
     - A second ECO round on the routed top repairs hold in shift mode.
     - sign-off's slack check in shift mode at FF
   * - R40
     - The frozen comparison's layer list names the layers that must stay as in the start
       database. Listing the ECO's own layers there fails the comparison on its first new
       wire, and leaving the list out would compare no wiring layer at all.
     - high
     - The list holds every routing and cut layer that the ECO leaves unchanged, M8 and M9
       among them. The ECO's own layers, M1 and V1 for the pin landings included, stay
       out of it.
     - sign-off's frozen check on ``spmv_cluster_irq`` (release 1.3); the layer comparison,
       which fails on a wire moved on an unchanged layer
   * - R41
     - The ``cfg_irq`` flop takes a new D, so the base gate that drove its old D keeps no
       load, gets no wire and no parasitics, and flat timing fails on a driver of an
       unlisted kind. The read data bit is the same case.
     - medium
     - No base cell is left without a load. The new logic takes the old D gate's output as
       an input, so that ``cfg_irq`` next is the old term or the enabled ERROR, and the
       read data bit likewise.
     - flat timing of the changed top at SS and FF with no unlisted driver kind
       (release 1.3)
   * - R42
     - A DEF written after extraction drops the router's patches, so a GDS streamed from
       it loses them, on unchanged layers (the layer comparison fails) or silently on the
       ECO's own.
     - medium
     - The ECO stage saves the database, DEF and netlist before extraction and streams the
       GDS from that DEF, as the base's final stage does.
     - sign-off's ``nets_rerouted`` at the table's net count (release 1.3); the layer
       comparison
   * - R43
     - Routing the change from M1 up would repeat the M1 wires that widened a cell's M1
       over its V0 cut (V0.M1.AUX.3), in exactly the windows that change.
     - medium
     - The ECO routes from M2 up, with M1 for pin access alone, and every DRC window that
       holds a changed shape is drawn.
     - the ECO log's wire length on M1 (none); the DRC draws of the changed windows
       (release 1.3)
   * - R44
     - The bench already has the twelve runs that the sign-off command allows, so a new
       interrupt run fails the design check, and a bench of its own would not count at a
       release or run on the netlists.
     - medium
     - The interrupt cases go into the patched bench's existing runs, under 40 s together.
     - ``signoff run --only design,bench`` on ``spmv_cluster_irq``; gate simulation on the
       changed netlist (release 1.3). The same twelve runs are the testbench of release 1.4.
   * - R45
     - Setting ERROR from the STATUS bits' set terms would catch an error in the cycle in
       which software clears STATUS, but the core's error bits are sticky until START,
       which clears STATUS, so that case cannot arise and the set term would only add
       reset and START gating.
     - low
     - ERROR is set on the rise of the STATUS bit, and an assertion in the patched RTL holds
       that a STATUS error bit's set term never fires while the bit is 1.
     - the assertion, in every RTL run of the patched bench of release 1.3, and in
       ``cfg_regs`` in every RTL run of the testbench from release 1.4
   * - R46
     - The sign-off draw checks a fifth of the top's 1,564 windows of 10 um. Ten draws
       reached 1,015 of them and the tenth added 41 (DRC run 05), so 90% of the windows
       would take 30 to 40 draws, and every window that any seed reaches 75 to 96, about 12
       hours of the whole machine. A closing session holds about 20 to 25 draws, so a
       coverage check that asked for every window would stop the release.
     - high
     - At most 24 full draws of the top, chosen greedily from at least 200 previews by the
       windows that each adds, run on the kept closing GDS in sessions of their own. The
       goal is 80% of the top's windows and every window of the tile. The windows left are
       listed with their places and what they hold, and the coverage check fails on a
       window that is neither drawn nor listed.
     - ``make drc-coverage`` over the draws of the closing GDS, and its selftest, which
       fails with a window left out of the list
   * - R47
     - The unpacker writes a held beat, and checks its columns, only when the next record
       beat comes or when the beat is the job's last. A column error in the last beat of a
       16-beat burst is therefore flagged only when the next burst's first beat arrives, at
       least the NoC read latency later and without limit while the write channel is
       held. No bound on the delay to ``cfg_irq`` from the bad beat holds, and a bench of
       the configuration registers alone cannot show it.
     - medium
     - The interface bounds the delay to ``cfg_irq`` for each error kind from an event at
       the ports: a response error from its R or B handshake, a column error from the
       job's next record beat or from its last beat.
     - the ``irq_delay`` unit runs, which hold the feeder and the configuration registers
       (bench run 04), and ``make irq-delay-selftest``, in which each bound one cycle short
       fails on its own error kinds
   * - R48
     - The ECO stage's selftest built its bad tables from release 1.3's mapping, whose taps
       are generated names of release 1.2's synthesis (``_67191_/Y``,
       ``load_slew40834/Y``). A new synthesis renames them, so on the release 1.4 base the
       stage stops on a pin not found before any bad table is judged, the selftest cannot
       run, and ``make signoff`` fails.
     - medium
     - The selftest lays a small table of its own, whose taps name registers by pattern,
       and builds the case of a spare in use by laying that table again on the routed
       copy.
     - ``make eco-table-selftest`` in ``make signoff``, with every bad table failing on
       its own message (ECO run 01, on release 1.2's base)
   * - R49
     - Derating the SRAMs' early delays by the smallest FF ratio of the kit's cells (about
       0.67) also shrinks their hold check at SS, because one SDC serves both corners. A
       50 ps hold requirement becomes about 32 ps, while the kit's flops need 1.48 times
       their TT hold at SS (DFFHQNx1 in RVT, 11.1 ps at TT and 16.5 ps at SS), so a path
       into an SRAM with 20 ps of hold slack at SS would be about -30 ps by the same scaling
       and still sign off.
     - medium
     - Each factor takes the pessimistic side at both corners: the late delays take the
       largest SS ratio, the early delays the smallest FF ratio, and the setup and hold
       check values both grow by the largest SS ratio.
     - ``make sram-derate-report``: one path into and one out of each SRAM, at SS and FF,
       naming the factor applied to the arc and to the check
   * - R50
     - With 32 contexts the tile's cells fill 80.3% of its frozen core after placement,
       above the floorplan check's limit of 75%, so ``make tile-check`` and CI fail. The
       locked die area keeps the outline, and no C of 30 or more, which mix B of the
       throughput bench needs, places below 75% (76.8% at C = 30).
     - high
     - The check allows the tile 85% placed, since the tile at C = 32 routes with no
       violation at 84.2% and meets setup and hold (base run 05). The starting
       utilization of the frozen core is 68.6% against the plan's 58%.
     - ``make tile-check`` in CI, and the tile's sign-off run of release 1.6
   * - R51
     - The link outputs now pass a 2:1 multiplexer after the adder's output register. In
       synthesis's estimate the path from the select register through its two fan-out
       buffers to ``east_out_value`` missed by 72.6 ps, against 5.6 ps before.
     - low
     - None in the RTL. Placement repairs the path, and the routed tile meets setup at SS
       with the link outputs inside their 706 ps budget.
     - the tile's sign-off slack at SS and FF
   * - R52
     - The three clock gates of the registers beside the adder are invisible to every test,
       because those registers are read only while the third valid bit is set, so a mutant
       that holds one open or drops its reset term survives.
     - low
     - None. Such a mutant changes only power, and a survivor of the sign-off draw gets a
       proof job.
     - the tile's mutant draw and ``make mutant-proofs``
   * - R53
     - Taking FINISHED rows in tile order, as HEADs and TAILs are, starved the low tiles
       where the two FINISHED slots are the limit: rows of two and three nonzeros fell from
       4,135 to 3,892 nonzeros per thousand cycles (throughput run 02).
     - medium
     - The two FINISHED slots take the rows nearest the oldest unwritten word, 4,315 on the
       same rows.
     - the collector span bench's grant-order check, which fails on tile order and on
       round-robin, and throughput run 02
   * - R54
     - With the new grant order no run of the collector span bench admitted both rows of
       one y word in one cycle, so its ``oldest`` run failed its own coverage check.
     - low
     - A further job holds tile 3 once for its skew to tile 7, so both rows of every word
       meet, and the check stays as it was.
     - ``make unit``
