Top run 23: the closing run of release 1.5, SIGNOFF OPEN on the size check
==========================================================================

In the same ``make signoff`` as tile run 18 (commit 027a0ac, fresh clone, empty build
folder, four threads), the top was built from RTL to GDS with the mended write master,
configuration registers, job control and join buffer, and signed off with ``signoff run
signoff/spmv_cluster.toml --record -j 7`` after the tile's run::

  OPEN  size         1 of 2 items passed, 35 s
          fail cells: 41208 cells (at most 27000), buffers and ties aside; 18000 planned [open: 41,208 cells of its own, ...]
  PASS  slack        36 of 36 items passed, 356 s
  PASS  mutants      2 of 2 items passed, 2719 s
  PASS  drc          3 of 3 items passed, 2832 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  SIGNOFF OPEN spmv_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the size check passed. The locked limits now give the top the planned size
of the requirements, 18,000 cells, and the top's own logic has 41,208 without buffers and
ties against the 27,000 allowed. The row in ``signoff/pending`` names the flops of the
collector's and feeder's buffers as the cause, so the verdict is OPEN on that row alone.
The rebuilt top matches the base digest and every GDS layer digest of release 1.5 (base run
04), so its layout repeats the fresh build of 0d53d37 at four threads.

================================== ================== ==================
Figure                             release 1.4        release 1.5
                                   (top run 22)       (top run 23)
================================== ================== ==================
Synthesized cells                  40,841             41,242
Placed cells                       87,438             87,881
Final cells of the flow            99,908             100,351
Setup at SS, func / shift          +33.5 / +7,299 ps  +26.0 / +7,294 ps
Hold at FF, func / shift           +9.9 / +9.9 ps     +9.9 / +5.4 ps
Hold at SS, func                   +27.2 ps           +26.1 ps
Wire                               1,013,708 um       1,004,907 um
IR drop                            1.31%              1.46%
Mutants caught, all / control      93.3% / 90%        93.3% / 90%
================================== ================== ==================

The worst setup path at SS runs from the feeder's read burst length to the record beat
address, through the address adder, with two hold buffers ahead of its data pin. The worst
hold at FF is the scan path into a spare flop in shift mode (+5.4 ps). The mutant survivors
are release 1.4's four (10, 17, 103, 110). The spare groups were placed again by release
1.2's rules on the new netlist, 61 groups with 7 on ``cfg_clk``, reaching every cell within
22.4 um on ``cfg_clk`` and 43.3 um on ``core_clk`` (verify run 22).
