Bench run 03: the release 1.3 bench patch on the patched RTL
============================================================

Release 1.3 adds bit 1 (ERROR) to IRQ_ENABLE and IRQ_STATUS. The locked bench reads both
registers as one bit and expects IRQ_STATUS to read exactly 1 at every job's end and
IRQ_ENABLE to read 1 after a write of ones, so four of its runs fail on the patched RTL
(``rows``, ``special``, ``sizes`` and ``backpressure``). The bench patch
(``eco/error_irq/bench.patch``) reads both bits and puts the interrupt cases into the
bench's existing twelve runs, and ``make eco-copy`` applies it with the RTL and
constraints patches to copies under ``build/eco/error_irq``. The runs below were made before
the branches were merged, with the bench patch of commit 37a8caa and the RTL and constraints
patches of commit d39ddc5 applied to the copies by a make target of the bench's branch that
has since given way to the RTL branch's ``eco-copy``. ``make eco-bench-selftest`` and
``eco-function-ci`` passed again on a trial merge with that branch at commit 78dc338.

The edges of the new logic are checked from the ports alone. The bench counts ``cfg_clk``
edges and notes the edge of each B and R response and each rise of ``cfg_irq``. A short job
(``sizes_empty_job`` with an error response on its first x beat, IRQ_ENABLE bit 1 alone)
repeats its edges exactly on a quiet NoC, so a first job gives the edge at which ERROR is set
(one before the rise of ``cfg_irq``) and the edges that a write and a read take. Further jobs
then land a W1C of ERROR an edge before, at and after that edge, and a read of STATUS in the
cycle before and after it.

============================================ ================ ==================================
Case                                         Run              Check
============================================ ================ ==================================
ERROR on a column error                      ``special``,     IRQ_STATUS reads 3 at the end
                                             ``rows``         (``rows_mixed``)
ERROR on a response error                    ``backpressure`` read beat 37, first write burst
                                             ``cfg_reset``    first x beat, ahead of the reset
no ERROR without an error                    all              IRQ_STATUS reads exactly 1 at the
                                                              end of every other job
ERROR and ``cfg_irq`` in mid-job             ``backpressure`` bit 1 alone enabled, STATUS reads
                                                              BUSY and RESPONSE_ERROR
ERROR set with the STATUS bit                ``backpressure`` read of STATUS at the edges around
                                                              the setting edge
W1C, and set over clear at the setting edge  ``backpressure`` W1C an edge before, at and after
W1C by bit, byte strobe, writing 0           ``special``,     DONE and ERROR apart, a write
                                             ``rows``,        without byte 0 clears nothing
                                             ``backpressure``
no new ERROR from the error that the core    ``special``,     after W1C of ERROR and of the
holds until START                            ``rows``,        STATUS error bits, and after the
                                             ``backpressure`` cfg reset
                                             ``cfg_reset``
``cfg_irq`` against both enable bits         ``special``,     ERROR pending: bit 0, bit 1, both,
                                             ``rows``,        none; DONE pending: bit 1, both
                                             ``backpressure``
IRQ_ENABLE read back, byte strobe            ``sizes``        ones, bit 0, bit 1, no byte 0
``cfg_rst_n`` clears ERROR                   ``cfg_reset``    IRQ_STATUS reads 0, then 1 at the
                                                              job's end
START leaves ERROR                           ``backpressure`` IRQ_STATUS reads 2 after START
============================================ ================ ==================================

The ``backpressure`` run prints::

  case backpressure_tile2: cfg_irq 7.0 core cycles after the read error response, with the job running
  case error_edges: ERROR and RESPONSE_ERROR set together 54 cfg_clk edges after START, the set wins over a W1C

Results
-------

``signoff run signoff/spmv_cluster_irq.toml --only lock,design,bench`` passed design (14 of
14 items, twelve runs) and bench (16 of 16). The lock check was not applicable, because the
worktree holds no copy of the lock. ``make eco-bench`` passed all twelve runs in the team's
simulator. The bench figures are those of release 1.2 (7,751 nonzeros per kcycle, 8,688
cycles, activity window 903 to 10,605 ns).

=================== ========================= ===========================
Run (Verilator)     release 1.2 bench and RTL patched bench and RTL
=================== ========================= ===========================
workload            0.91 s                    0.90 s
partial             0.24 s                    0.23 s
idle                0.08 s                    0.09 s
rows                1.11 s                    1.07 s
conflicts           0.29 s                    0.28 s
special             0.09 s                    0.10 s
sizes               0.40 s                    0.41 s
backpressure        0.61 s                    0.74 s
core_reset          0.20 s                    0.21 s
cfg_reset           0.22 s                    0.22 s
both_reset          1.08 s                    1.09 s
windows             0.53 s                    0.54 s
all twelve          5.89 s                    5.92 s (limit 40 s)
=================== ========================= ===========================

Each figure is the median of three passes over the built benches, one run after another on
an idle core. The sign-off run reports 7.3 s (``rtl_simulation_s``) with its runs in parallel
beside other work. Only ``backpressure`` grows, by seven short jobs for the edges and START and one more
``backpressure_tile2`` job.

``signoff run signoff/spmv_cluster_irq.toml --only mutants,coverage`` passed: coverage 99.3%
of lines (1,628 of 1,640) and 98.8% of branches (672 of 680), the same uncovered places as
release 1.2, and mutants 28 of 30 (one set aside) and 18 of 20 in control logic (one proved
equivalent). The draw comes from each expression's text, so it is release 1.2's draw, with
the same four survivors (10, 17, 103, 110), and no mutant falls in the new logic.

A second draw was made to reach the new logic: a throwaway configuration that keeps every
module but ``cfg_regs`` and the top free of mutants. Its mutants in the new logic (the
IRQ_STATUS clear decode, stuck at 0 and at 1, and the IRQ_ENABLE case match) were caught.
Two of its survivors were answered in the bench patch and are now caught: 29 (``write_word
== STATUS`` stuck at 1, so a W1C of IRQ_STATUS also clears STATUS), by a check of
STATUS.DONE after the IRQ_STATUS clears, and 18 (byte 0's strobe stuck at 1 in the written
bits), by a write of ones to IRQ_ENABLE without byte 0. The draw now catches 23 of 30 and 16
of 20. Eleven survivors stay, all in release 1.2's logic of ``cfg_regs``: the AXI4-Lite
handshake and holding logic (7, 22, 26, 94, 96), which the bench's master drives in one order
only (AW and W together), the byte strobes of MATRIX_BASE_HI (3, 19), and the clock enables
of the job registers and of the x-address sum (13, 14, 93, 108). By reading the RTL, the
last four change when a register is clocked and not its value. None of the eleven was proved
or analysed further.

On the trial merge, ``make eco-netlist-sim`` ran the patched bench on release 1.2's final
top netlist with the mapping table applied (22 spare cells of ``spare_cfg_01`` to ``_03``, 42
nets), in the team's simulator without delays, and on the patched RTL. Every run passed on
both and printed the same lines, the edge cases' figures among them (2 to 26 s a run on the
netlist)::

  +test=backpressure: same 9 lines, BENCH PASS
  eco-netlist-sim: PASS, every bench run prints the same lines on the netlist as on the patched RTL

Every fault of the new logic that was written by hand failed the patched bench in at least
one run (``make eco-bench-selftest`` holds four of them with their messages, and release 1.2's
registers):

====================================================== ====================================
Fault in the patched ``cfg_regs``                      Runs that fail
====================================================== ====================================
ERROR follows the STATUS error level                   backpressure, rows, special
a W1C wins over the set at its edge                    backpressure
START clears ERROR                                     backpressure
ERROR cleared by writing bit 0                         backpressure, rows, special
ERROR cleared without byte 0's strobe                  backpressure, rows, special
ERROR without reset                                    cfg_reset, idle, sizes
ERROR set a cycle after the STATUS bit                 backpressure
ERROR on column errors alone                           backpressure, cfg_reset
ERROR on response errors alone                         rows, special
ERROR set again by the held error after a STATUS W1C   rows, special
``cfg_irq`` ignores IRQ_ENABLE bit 1                   backpressure, rows, special
``cfg_irq`` from bit 0 alone                           backpressure, rows, special
``cfg_irq`` as any bit pending and any bit enabled     backpressure, rows, special
IRQ_ENABLE bit 1 not stored                            backpressure, rows, sizes, special
IRQ_ENABLE written without its byte strobe             sizes
IRQ_STATUS bit 1 read as 0                             backpressure, cfg_reset, rows, special
a W1C of any register clears STATUS                    backpressure, rows, special
====================================================== ====================================

Not run
-------

The sign-off command's gatesim was not run, because the resynthesized patched RTL and the
routed ECO netlist did not exist yet. The patched bench ran only on the unrouted netlist with
the table applied, from the simulator's own start state and not from random starts. The lock
check was not applicable in the worktree. CI was not run as a whole. Its new steps
(``eco-bench-selftest`` and ``eco-function-ci``) need the RTL branch's ``eco-copy`` and
patches, and took 38 s together on the trial merge. The mid-job latency from the error
response to ``cfg_irq`` (7 core cycles) is printed and not bounded, because the interface
gives no bound for it. The eleven survivors of the second draw are release 1.2's and are not
answered here.
