Verify run 22: the own checks in the closing run of release 1.5
===============================================================

``make signoff`` at commit 027a0ac ran the project's own checks on the final netlists of
tile run 18 and top run 23 (``make verify``), the base and layer checks, the ECO stage's
table selftest and the SRAM derate checks. Every one passed::

  unit: 57 passed, 0 failed
  ports: 6 passed, 0 failed
  mutant-proofs: 6 mutants proved equivalent
  mutant-kills: 7 mutants caught by their unit runs
  gated flops spmv_cluster: 12798 of 12933 flops behind a clock gate (99.0%, limit 92%) PASS
  reach: PASS 61 groups, every cell within 50 um of a group on its clock
  base digest spmv_cluster.digest: 325724 instances in 745 rows and 26 blocks match the base layers of release 1.5 PASS
  layer check spmv_cluster.layers: PASS (45 layers and the placements, layers that may change: none, build/spmv_cluster/final/spmv_cluster.gds against release 1.5, 68 s)
  sram-derate-layout: 81 arcs at 1862 SRAM inputs and 1648 SRAM outputs against doc/generated/sram_derate.rst: 42 outside the derivation's arcs or ranges, 0 beyond its ratios 1.5474 and 0.7034

================================== ====================================================
Check                              Result
================================== ====================================================
Unit benches                       57 passed, no listed miss left
Port bench on the final netlists   6 of 6 (lead, w_first, done, core_reset,
                                   error_clear, error_cfg_reset), 4 to 23 s each
Mutant proofs and kills            6 proved equivalent, 7 caught by unit runs
Equivalence, tile and top          passed
Reset four-state simulation        passed
Gather latency                     6 cycles (limit 7)
SLVT share, tile / top             11.6% / 4.6%
Flops behind clock gates           100.0% / 99.0%
Starting utilization               61.4% / 53.0%
Scan shift simulation              20 chains of the top, 0 mismatches, 0 unknown
Spare reach                        tile 20.9 um; top 22.4 um on ``cfg_clk``, 43.3 um
                                   on ``core_clk``
Base and layer digests             both levels equal release 1.5's (base run 04)
ECO table selftest                 every bad table failed with its own message
SRAM derates                       SDC equals the table; 81 arcs within the derived
                                   ratios, 42 of them outside the derivation's arcs or
                                   ranges
================================== ====================================================

The port bench ran at gate level on the top's final netlist with every tile from the
tile's final netlist, the kit's cell models and behavioural SRAMs, without timing. Each of
its six runs reproduces a case of bench run 05 at the cluster's ports and gives the
expected outcome: the AW lead stays within 32 beats, every AW is issued with W taken first,
BUSY holds to the DONE edge and a START there is ignored, a START next to a core reset is
ignored or aborted, and an error after a clear or a cfg reset sets STATUS and ERROR again.
The collector's ``late`` unit run, a listed miss since release 1.1, meets its bar with the
tail part of 36 entries and left the list (throughput run 01). The unit runs of the defect
cases ran on the RTL, as all unit benches do.
