Verify run 24: the own checks in the closing run of release 1.7
===============================================================

``make signoff`` at commit 6a04c15 ran the project's own checks on the final netlists of
tile run 20 and top run 25 (``make verify``), the base and layer checks, the ECO stage's
table selftest and the SRAM derate checks. Every one passed but the SRAM derate report,
whose session at the slow corner was killed::

  unit: 58 passed, 0 failed
  ports: 6 passed, 0 failed
  mutant-proofs: 6 mutants proved equivalent
  mutant-kills: 12 mutants caught by their unit runs
  gated flops spmv_tile: 7623 of 7626 flops behind a clock gate (100.0%, limit 92%) PASS
  gated flops spmv_cluster: 12795 of 12930 flops behind a clock gate (99.0%, limit 92%) PASS
  reach: PASS 61 groups, every cell within 50 um of a group on its clock
  base digest spmv_cluster.digest: 326234 instances in 745 rows and 26 blocks match the base layers of release 1.7 PASS
  sram-derate-layout: 87 arcs at 1862 SRAM inputs and 1648 SRAM outputs against doc/generated/sram_derate.rst: 48 outside the derivation's arcs or ranges, 0 beyond its ratios 1.5474 and 0.7034
  sram derate: func FF: PASS, 551 s
  sram-derate-report: func_slow failed

================================ ========================== ==========================
Check                            release 1.6 (verify 23)    release 1.7 (verify 24)
================================ ========================== ==========================
Unit benches                     57 passed                  58 passed
Port bench on the final          6 of 6, 7 to 36 s each     6 of 6, 3 to 17 s each
netlists
Mutant proofs and kills          6 proved, 7 caught         6 proved, 12 caught
Equivalence, tile and top        passed                     passed
Reset four-state simulation      400 samples, none unknown  400 samples, none unknown
Gather latency                   6 cycles (limit 7)         6 cycles (limit 7)
SLVT share, tile / top           10.5% / 6.0%               7.5% / 5.2%
Flops behind clock gates         100.0% / 99.0%             100.0% / 99.0%
Starting utilization             68.6% / 53.1%              70.7% / 53.1%
Scan shift simulation            20 chains, 0 mismatches,   20 chains, 0 mismatches,
                                 0 unknown                  0 unknown
Spare reach, tile / top          20.8 um / 20.0 um on       20.8 um / 14.9 um on
                                 ``cfg_clk``, 44.9 um on    ``cfg_clk``, 46.2 um on
                                 ``core_clk``               ``core_clk``
Base and layer digests           equal release 1.6's        equal release 1.7's
                                 (base run 05)              (base run 06)
ECO table selftest               every bad table failed     every bad table failed
SRAM derates, SDC and layout     SDC equals the table, 97   SDC equals the table, 87
                                 arcs within the ratios     arcs within the ratios
SRAM derate report               passed at SS and FF        passed at FF, killed at SS,
                                                            passed at both when run
                                                            again
================================ ========================== ==========================

The port bench ran the runs lead, w_first, done, core_reset, error_clear and
error_cfg_reset. The shift simulation compared 600 bits on each of the tile's two chains of
3,813 flops, and on the top's 20 chains 400 bits on each of the 16 through the tiles and 980
or 982 on each of its own four (3,231 to 3,233 flops). Of the 87 arcs at the SRAMs in the
layout, 48 lie outside the derivation's arcs or ranges, but none beyond its ratios.

The SRAM derate report did not complete. Its session at the slow corner read the design in
294 s and was then killed for want of memory (status 137, and the kernel's log names the
``sta`` process), after the release bars and other runs had started on the same machine. A
check that cannot run fails, and ``make signoff`` reports it (``signoff-checks Error 1``).
Its session at the fast corner found every factor as the constraints give it (late delay
1.625, early delay 0.668, setup and hold checks 1.548). The report at SS must be run again
on this build with the machine to itself.

``make sram-derate-report`` was then run again alone on the closing build, beside the
release bars' top run and four of the tile's DRC draws, and passed::

  sram derate: func SS: PASS, 576 s
  sram-derate-report: every SRAM's factors match the constraints

The kills now hold the jobs for release 1.7's draws (``tests/mutants``, release 1.7 table):
``tile17_9`` for the tile's 9 (context 28 released in every cycle), ``tile16_102`` for the
tile's 103 (context 30 released by every fold write-back), and ``top16_1``, ``top16_4`` and
``top16_12`` for the top's 1, 4 and 12, which keep their release 1.6 jobs. The proof of
``tile_14_valid`` shows that the tile's 15 changes no field of the result port while
``res_valid`` is 1 (the whole-output job ``tile_14`` stays open), and that of ``top_110``
answers the top's 110. The tile's 1, 10 and 110 and the top's 10, 17 and 104 map to open
jobs, which ``make signoff`` does not run.

The kills of the tile's 9 and 103 are narrow. Each rests on a single early release of its
context in its ``long_close`` unit run with one lane held back (lane 1 by 22 cycles for 9,
lane 2 by 32 for 103), and the mutant shows only at row 786 of tile 7 (with row 788 as well
for 9). A later change of the tile's timing can move that release out of the run and lose
the kill without any failure of the design. Release 1.7's fold order already did so once:
lane 1 held back by 30 cycles no longer catches 103.

Not run in the closing run: ``make mutant-proofs-open`` and ``make mutant-bounded`` on the
open jobs, ``make throughput`` (the top's extra bench ran mixes A to G at the floor of 7,600
inside the mutant check), the release bars and the hand-off, and DRC draws beyond the
sign-off draw and seed 1, whose draw on the top was still running.
