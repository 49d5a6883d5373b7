Tile run 19: the closing run of release 1.6, SIGNOFF PASS
=========================================================

The closing run of release 1.6 is one ``make signoff`` on a fresh clone of commit a9655bb
with an empty build folder, at the default of four threads. The tile, with its final passes
without a carry taken round the merge adder and 32 contexts, was built from RTL to GDS and
signed off with ``signoff run signoff/spmv_tile.toml --record -j 7`` beside the top's
flow::

  PASS  size         2 of 2 items passed, 32 s
  PASS  slack        30 of 30 items passed, 183 s
  PASS  drc          3 of 3 items passed, 1194 s
          note: the deck ran on 36 of the die's 77 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1415 s
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its base layers and every GDS layer match the digests that base run 05 wrote from a fresh
build of 939bfa8 and b5f0016 (GDS 8ea1f4e34005).

================================== ================== ==================
Figure                             release 1.5        release 1.6
                                   (tile run 18)      (tile run 19)
================================== ================== ==================
Synthesized cells                  24,190             26,901
Cells without buffers and ties     24,154             26,792
Placed cells                       28,818             31,717
Final cells of the flow            29,774             32,673
Cell area                          5,005.3 um2        5,537.2 um2
Setup at SS, func / shift          +37.4 / +3,633 ps  +37.1 / +3,619 ps
Hold at FF, func and shift         +10.4 ps           +6.7 ps
Wire                               179,139 um         220,628 um
IR drop                            0.20%              0.27%
Power (workload, tile 0)           7.63 mW            7.37 mW
Mutants caught, all / control      86.7% / 90%        86.7% / 90%
================================== ================== ==================

The worst setup path at SS is inside the FMA's multiplier, as before. The worst hold at FF
is the scan path between two rows of the part table. The link outputs, which now pass a
multiplexer after the adder's register, keep +90.8 ps at SS at the tile's ports. The
survivors of the new draw of mutants (1, 10, 15 and 24 of all, 102 and 109 of control) are
answered in ``tests/mutants`` (see verify run 23).
