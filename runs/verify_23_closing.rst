Verify run 23: the own checks in the closing run of release 1.6
===============================================================

``make signoff`` at commit a9655bb ran the project's own checks on the final netlists of
tile run 19 and top run 24 (``make verify``), the base and layer checks, the ECO stage's
table selftest and the SRAM derate checks. Every one passed::

  unit: 57 passed, 0 failed
  ports: 6 passed, 0 failed
  mutant-proofs: 6 mutants proved equivalent
  mutant-kills: 7 mutants caught by their unit runs
  gated flops spmv_tile: 7340 of 7343 flops behind a clock gate (100.0%, limit 92%) PASS
  gated flops spmv_cluster: 12785 of 12920 flops behind a clock gate (99.0%, limit 92%) PASS
  reach: PASS 56 groups, every cell within 50 um of a group on its clock
  base digest spmv_cluster.digest: 332684 instances in 745 rows and 26 blocks match the base layers of release 1.6 PASS
  sram-derate-layout: 97 arcs at 1862 SRAM inputs and 1648 SRAM outputs against doc/generated/sram_derate.rst: 65 outside the derivation's arcs or ranges, 0 beyond its ratios 1.5474 and 0.7034

================================== ====================================================
Check                              Result
================================== ====================================================
Unit benches                       57 passed
Port bench on the final netlists   6 of 6 (lead, w_first, done, core_reset,
                                   error_clear, error_cfg_reset), 7 to 36 s each
Mutant proofs and kills            6 proved equivalent, 7 caught by unit runs
Equivalence, tile and top          passed
Reset four-state simulation        passed, 400 samples, none unknown
Gather latency                     6 cycles (limit 7)
SLVT share, tile / top             10.5% / 6.0%
Flops behind clock gates           100.0% / 99.0%
Starting utilization               68.6% / 53.1%
Scan shift simulation              20 chains of the top, 0 mismatches, 0 unknown
Spare reach                        tile 20.8 um; top 20.0 um on ``cfg_clk``, 44.9 um
                                   on ``core_clk``
Base and layer digests             both levels equal release 1.6's (base run 05)
ECO table selftest                 every bad table failed with its own message
SRAM derates                       SDC equals the table; 97 arcs within the derived
                                   ratios, 65 of them outside the derivation's arcs or
                                   ranges
================================== ====================================================

The new draws of mutants (tile run 19, top run 24) left survivors that release 1.4's jobs
do not name. Their answers were added after the closing run: a tile unit run on a new case,
``long_close`` (1,400 rows of release 1.5's long-row lengths with values of close
magnitude), and five jobs in ``tests/mutants``. On commit 4107f5e, whose RTL is the closing
run's, in a build folder of its own::

  unit: 58 passed, 0 failed
  mutant-kills: 11 mutants caught by their unit runs
  mutant-proofs: 6 mutants proved equivalent

The kills are ``tile16_102`` and ``top16_12`` (the ``long_close`` run), ``top16_1`` (the tile's
``rate_long`` run, in tile 0) and ``top16_4`` (the collector span bench's ``short`` run). Each
run passes as written and fails on a copy with the mutant's edit. ``make
mutant-proofs-open`` ended every open job without a proof, ``tile16_10`` among them, and the
eight jobs of release 1.4 that the new survivors map to still apply to the RTL.
``tile_9``'s edit turned out not to reproduce its mutant, a one-bit signed constant whose
inverted bit gives -1, so it changes nothing; ``tile16_10`` holds the mutant's real effect.
