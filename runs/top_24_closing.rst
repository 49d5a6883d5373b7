Top run 24: the closing run of release 1.6, SIGNOFF OPEN on the size check
==========================================================================

In the same ``make signoff`` as tile run 19 (commit a9655bb, fresh clone, empty build
folder, four threads), the top was built from RTL to GDS with the collector's new grant
order and the tile's views, and signed off with ``signoff run signoff/spmv_cluster.toml
--record -j 7`` after the tile's run::

  OPEN  size         1 of 2 items passed, 46 s
          fail cells: 41344 cells (at most 27000), buffers and ties aside; 18000 planned [open: ...]
  PASS  slack        36 of 36 items passed, 380 s
  PASS  drc          3 of 3 items passed, 2576 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2612 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
  SIGNOFF OPEN spmv_cluster (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every check but the size check passed. The top's own logic has 41,344 cells without buffers
and ties against the 27,000 allowed, and the row in ``signoff/pending`` names its cause. The
row's text still gave release 1.5's 41,208; the commit after the closing run gives 41,344.

The draw of mutants moved with the tile's and the collector's RTL. With the locked bench
alone 25 of the 30 are caught, one fewer than the bar. The throughput bench's mixes A and B,
run as an extra bench, catch two more (4, a constant of the join queue's second push, and
12, a stuck bit of tile 2's x queue count), so the check passes with 27 of 30 and 18 of 20.
The release bars count the locked bench alone (release run 07).

The rebuilt top matches the base digest and every GDS layer digest of release 1.6 (base run
05, GDS 892df448804b).

================================== ================== ==================
Figure                             release 1.5        release 1.6
                                   (top run 23)       (top run 24)
================================== ================== ==================
Synthesized cells                  41,242             41,378
Placed cells                       87,881             91,781
Final cells of the flow            100,351            104,251
Setup at SS, func / shift          +26.0 / +7,294 ps  +29.6 / +7,266 ps
Hold at FF, func / shift           +9.9 / +5.4 ps     +8.9 / +4.9 ps
Hold at SS, func                   +26.1 ps           +29.0 ps
Wire                               1,004,907 um       1,002,700 um
IR drop                            1.46%              1.33%
Mutants caught, all / control      93.3% / 90%        90.0% / 90%
================================== ================== ==================

The worst setup path at SS runs from the unpacker's register of the next beat into the write
data of a stream buffer. The worst hold at FF is the scan path into a spare flop in shift
mode. The spare groups were placed again by release 1.2's rules on the new netlist, 56
groups with 6 on ``cfg_clk``, reaching every cell within 20.0 um on ``cfg_clk`` and 44.9 um
on ``core_clk`` (verify run 23).
