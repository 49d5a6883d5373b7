Bench run 05: the port defects of release 1.4
=============================================

Four defects were seen at the ports of release 1.4's RTL: the write master's AW runs up to
47 beats ahead of W and hangs when the slave takes W first, BUSY falls a ``cfg_clk`` cycle
before DONE is set and a START in that cycle is taken, a START accepted just as a core reset
begins is lost without ABORT, and a column or response error after a write of 1 to its STATUS
bit, or after a ``cfg_rst_n`` reset, sets nothing. This run adds the tests that show each of
them and runs them on release 1.4's RTL (commit 3581689) and on synthesized netlists of it.
The RTL is not changed here, so every new run fails, and each failure is listed as a miss
until the mended RTL makes it pass.

Tests
-----

The unit runs use the project's own benches. ``collector_tb`` gains a count of AW and W beats
at its write ports, which fails when AW leads W by more than 32 beats, and a write slave that
can hold AWREADY low until a number of W beats has been taken, or take each AW only once W has
run a number of beats past its burst. ``control_tb`` (``cfg_regs`` with ``job_control``) gains
runs chosen with ``+test``. Without a plusarg it runs its sequence as before.

The port bench ``port_defects_tb`` holds ``spmv_cluster`` with the locked read slave, memory and
AXI4-Lite master, and a write slave of its own with the same AW lead check. The read slave
answers 10 cycles after each AR, AWREADY and WREADY are 1 unless a case holds AWREADY, and B
comes 2 to 10 cycles after a burst's last W beat. Each case is a run of its own. The timing
sweeps start each trial with a core reset of 16 cycles, so that every trial of a sweep runs the
same job with the same timing, and measure the DONE edge at the ports as the ``cfg_clk`` edge
before ``cfg_irq`` rises.

==================== ====== =====================================================================
run                  item   case
==================== ====== =====================================================================
collector lead       1A     3,000 rows at 0x3_0cc0 (bursts of 16, 10 and 16 beats, the second
                            ending at 4 KB) and at 0x5_0fe0, then four random jobs, AWREADY and
                            WREADY at 1
collector w_first    1B     600 rows at 0x20_ffff_e940 (75 beats), AWREADY held at 0 until 16
                            W beats, then until 17
collector            1B     eight random jobs, each AW taken once W has run 1 to 17 beats past
w_first_random              its burst (1 in the first job), random ready on both channels
control done_read    2      STATUS read back to back across a job's end, the end moved over 24
                            core cycles against the reads
control done_start   2      START written so that its bvalid rises from 8 cfg cycles before to
                            3 after the DONE edge
control start_reset  3      after a job that left DONE, a core reset of 16 cycles asserted from
                            8 core cycles before to 8 after START's bvalid, then a core reset at
                            every core cycle from 8 before to 8 after a job's end
control error_clear  4      each error kind after a write of 1 to its STATUS bit and to
                            IRQ_STATUS.ERROR, a read response error after a write response error
                            and the reverse, and each kind after a cfg reset of 8 cycles
ports lead           1A     3,000 rows of four nonzeros at Y_BASE 0x01_2345_0cc0, no x load
ports w_first        1B     600 empty-row records at Y_BASE 0x20_ffff_e940, AWREADY 0 and WREADY
                            1 until 17 W beats are taken
ports done           2      64 rows of four nonzeros, read back to back from 16 cfg cycles
                            before the DONE edge at six phases, and a START with bvalid 3 cfg
                            cycles before to 2 after the DONE edge, each with B delays of 2 to
                            10 and 3 to 11 cycles
ports core_reset     3      a core reset 8 core cycles before to 8 after START's bvalid after a
                            job that left DONE, IRQ_ENABLE 3, then at every core cycle from 12
                            before to 6 after the rise of ``cfg_irq`` at a job's end
ports error_clear    4A     1,000 rows (8,200 records) with a column of 5,000 in the first and
                            the last record, IRQ_ENABLE 2, the first error acknowledged with
                            0x4 to STATUS and 0x2 to IRQ_STATUS
ports error_cfg_reset 4B    the same job with ``cfg_rst_n`` held 8 cycles after the first error
                            interrupt, then IRQ_ENABLE 3
==================== ====== =====================================================================

The expected outcomes are those of the interface. In every read across a job's end STATUS
reads BUSY or DONE. A START whose bvalid rises at or before the DONE edge is ignored (STATUS
0x02, no read burst follows) and a later one starts a job. A START next to a core reset is
either ignored (STATUS keeps DONE, IRQ_STATUS 0, ``cfg_irq`` 0) or aborted (STATUS 0x10,
IRQ_STATUS 0x1, ``cfg_irq`` 1), and a core reset around a job's end gives exactly one of
DONE and ABORT. A later error sets its STATUS bit and IRQ_STATUS.ERROR again, so the jobs of
4A and 4B end with STATUS 0x06 and IRQ_STATUS 0x3.

Results on release 1.4's RTL
----------------------------

All 13 new runs failed, each with its own message, and stand as listed misses
(``tests/unit/misses.txt`` and ``tests/ports/misses.txt``). ``make unit`` and
``make port-defects`` pass with them listed. The first lines of each log:

::

  collector lead: AW leads W by 42 beats at the ports (42 AW beats, 0 W beats), limit 32
  collector lead: AW leads W by 47 beats at the ports (58 AW beats, 11 W beats), limit 32
  collector w_first: AW leads W by 37 beats at the ports (54 AW beats, 17 W beats), limit 32
  collector w_first: job of 600 rows never ended: 16 AW beats and 75 W beats of 75 taken
  collector w_first_random: job of 919 rows never ended: 16 AW beats and 115 W beats of 115 taken
  control done_read: end 3 core cycles on, read 1: STATUS read 00000000 across the job's end, expected BUSY or DONE
  control done_start: START with bvalid 0 cfg cycles before the DONE edge started a job
  control start_reset: reset 0 core cycles from bvalid: STATUS 00000000 IRQ_STATUS 00000000 cfg_irq 0, expected DONE kept or an abort
  control error_clear: column error after a write of 1 that cleared the column error: STATUS: 0x004 read 00000001, expected 00000005
  control error_clear: write response error after a write of 1 that cleared the read response error: no cfg_irq
  control error_clear: column error after a cfg reset in the job: IRQ_STATUS: 0x00c read 00000000, expected 00000002
  ports lead: AW leads W by 42 beats at the ports (42 AW beats, 0 W beats), limit 32, core cycle 524
  ports lead: AW leads W by 47 beats at the ports (58 AW beats, 11 W beats), limit 32, core cycle 892
  ports w_first: job never ended: BUSY after 20000 core cycles, 16 AW beats and 75 W beats of 75 taken, core cycle 20191
  ports done: B delay +0, phase 2, read 2: STATUS read 00000000 across the job's end, expected BUSY or DONE, core cycle 1549
  ports done: B delay +0: START with bvalid 0 cfg cycles before the DONE edge was taken: STATUS 00000001, 2 read bursts after it, core cycle 3945
  ports core_reset: reset -5 core cycles from START's bvalid: STATUS 00000000, IRQ_STATUS 00000000, cfg_irq 0, expected DONE kept or an abort, core cycle 1539
  ports core_reset: reset -4 core cycles from START's bvalid: STATUS 00000000, IRQ_STATUS 00000000, cfg_irq 0, expected DONE kept or an abort, core cycle 1801
  ports error_clear: STATUS 00000002 and IRQ_STATUS 00000001 at the end, expected 0x06 and 0x3: the column error in the last record beat after a write of 1 to STATUS.COLUMN_ERROR was lost
  ports error_clear: cfg_irq rose 1 times, expected twice
  ports error_cfg_reset: STATUS 00000002 and IRQ_STATUS 00000001 at the end, expected 0x06 and 0x3: the column error in the last record beat after a cfg reset was lost

The figures match the defect cases: a lead of 42 beats before the first W beat and of 47
beats at the job's first y beats, 16 of 75 AW beats taken after 17 W beats ahead, and the lost
START 4 or 5 core cycles after the reset's assertion at the port, as the bench counts them. A START with
bvalid one cfg cycle before the DONE edge was ignored, as it should be, and every trial of the
core reset around a job's end gave exactly one of DONE and ABORT. The collector's w_first run
also shows a lead of 37 to 42 beats in the job in which the slave takes 16 W beats ahead,
which completes.

================= ====================================== ========================================
case              release 1.4 RTL                        mended RTL
================= ====================================== ========================================
1A lead           47 beats                               32 beats at most
1B 17 W ahead     hangs, 16 of 75 AW beats               every AW issued, job ends
2 STATUS read     0x00 at the DONE edge                  BUSY at the DONE edge, then DONE
2 START           taken at the DONE edge                 ignored, DONE set
3 START in reset  STATUS 0x00, no ABORT, no ``cfg_irq``  ABORT, IRQ_STATUS 0x1, ``cfg_irq``
4A, 4B            STATUS 0x02, IRQ_STATUS 0x1            0x06 and 0x3
================= ====================================== ========================================

Run times
---------

Each unit run takes up to 1 s. The six port runs take 1 to 2 s each on the RTL and 2.1 s
together at four threads (``make port-defects``, which ``make ci`` runs).
``make port-defects-gates`` was run on the synthesized netlists of release 1.4 in place of the
final ones (top 40,821 cells with the tile as a box, every tile from the tile's 24,190-cell
netlist, the kit's cell models and the fakeram SRAM models, ``-nospecify``). Its runs took 4 to
20 s each and 20.6 s together at four threads, and every run failed with the same lines, at
the same core cycles, as on the RTL. On the final netlists the target is part of
``make verify``, so that ``make signoff`` runs it. It fails while the final netlists are
missing.

Selftest
--------

The defect checks are shown failing by the present RTL. The checks that pass on it were run
on two bad copies of ``cfg_regs`` (``make port-defects-selftest``, 3.0 s, part of
``make verify-selftest``): STATUS.ABORT read as 0 failed the core reset around a job's end
in both benches (``reset -12 core cycles from cfg_irq's rise: STATUS 00000000, IRQ_STATUS
00000001, cfg_irq 1, expected one of DONE and ABORT``), and a START taken only while DONE is
clear failed the START after the DONE edge (``START 1 cfg cycles after the DONE edge was
ignored: STATUS 00000002``).

Not checked
-----------

The runs were repeated on the mended RTL of release 1.5 (commit e2e0248 and later): all 13
passed, ``make unit`` gave 56 of 57 with the collector's listed ``late`` run and ``make
port-defects`` 6 of 6, and the 13 runs left the lists of misses. In the port bench's sweep of
a core reset around START, a reset that the bench asserts 6 or more of its core cycles
before the cycle in which it sees ``cfg_axi_bvalid`` leaves the START ignored, and any later
one ends the job as aborted. The bench sees ``cfg_axi_bvalid`` one edge after the edge that
raises it, so a START is aborted when its ``cfg_axi_bvalid`` rises fewer than 4 ``core_clk``
cycles after the first edge that samples the reset, as the interface now states. The runs
on the final netlists are part of the closing run of release 1.5 (verify run 22).

The AW lead check is active only in the lead and w_first runs. The sweeps' own coverage
checks (a START at the DONE edge and a cycle before it, and reads that see both BUSY and DONE)
were not shown failing on a bad input. The port bench does not compare y with the reference
model.
