Top run 25: the closing run of release 1.7, SIGNOFF OPEN on the size check
==========================================================================

In the same ``make signoff`` as tile run 20 (commit 6a04c15, fresh clone, empty build
folder, four threads), the top was built from RTL to GDS with the tile's new views, and
signed off with ``signoff run signoff/spmv_cluster.toml --record -j 7`` after the tile's
run::

  OPEN  size         1 of 2 items passed, 24 s
          fail cells: 41403 cells (at most 27000), buffers and ties aside; 18000 planned [open: ...]
  PASS  slack        36 of 36 items passed, 328 s
  PASS  drc          3 of 3 items passed, 2222 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2436 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
  SIGNOFF OPEN spmv_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the size check passed. The top's own logic has 41,403 cells without buffers
and ties against the 27,000 allowed, and the row in ``signoff/pending`` names its cause. The
row's text still gives release 1.6's 41,344. The top's RTL is that of release 1.6, but its
synthesis takes the tile from the tile's new Liberty views and gave 41,437 cells (41,378).

The draw of mutants is release 1.6's, with the same verdicts. With the locked bench alone 25
of the 30 are caught, one fewer than the bar. The extra bench, now the throughput bench's
mixes A to G, catches two more, 4 (a constant of the join queue's second push) and 12 (a
stuck bit of tile 2's x queue count), so the check passes with 27 of 30 and 18 of 20. The
sign-off's ``mutants.csv`` names the run of mix G for 4 and that of mix F for 12, where
release 1.6's named mix B for both. The release bars count the locked bench alone.

The rebuilt top matches the base digest and every GDS layer digest of release 1.7 (base run
06), and the SHA-256 of its GDS begins with dc66abee697e, as that build's did.

================================== ================== ==================
Figure                             release 1.6        release 1.7
                                   (top run 24)       (top run 25)
================================== ================== ==================
Synthesized cells                  41,378             41,437
Cells without buffers and ties     41,344             41,403
Placed cells                       91,781             88,215
Final cells of the flow            104,251            100,685
Cell area                          12,267.8 um2       11,808.7 um2
Setup at SS, func / shift          +29.6 / +7,266 ps  +36.7 / +7,254 ps
Hold at FF, func / shift           +8.9 / +4.9 ps     +9.8 / +7.8 ps
Hold at SS, func                   +29.0 ps           +28.2 ps
Wire                               1,002,700 um       993,823 um
IR drop                            1.33%              1.47%
Mutants caught, all / control      90.0% / 90%        90.0% / 90%
================================== ================== ==================

The worst setup path at SS runs inside the feeder's read master, from the registered burst
length into the record beat address (``u_feeder.u_read.burst_length_q[0]`` to
``record_beat_address[33]``). The worst hold at FF in function mode is a scan path from the
unpacker's held record into the feeder's deferred write data (``defer_data[216]/SI``), and
in shift mode the scan path into a spare flop (``spare_core_28_dff_0/SI``). The spare groups
were placed again by release 1.2's rules on the new netlist, 61 groups with 6 on
``cfg_clk``, reaching every cell within 14.9 um on ``cfg_clk`` and 46.2 um on ``core_clk``
(verify run 24). The draw of DRC seed 1, the last step of ``make signoff``, had not ended
when these figures were taken and is not part of this run.
