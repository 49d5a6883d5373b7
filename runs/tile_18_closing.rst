Tile run 18: the closing run of release 1.5, SIGNOFF PASS
=========================================================

The closing run of release 1.5 is one ``make signoff`` on a fresh clone of commit 027a0ac
with an empty build folder, at the default of four threads. The tile is not changed by
release 1.5: it was built from RTL to GDS and signed off with ``signoff run
signoff/spmv_tile.toml --record -j 7`` beside the top's flow::

  PASS  size         2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The size check now holds the tile to the locked planned size of 23,000 cells, at most 34,500
after synthesis, and the tile has 24,154 without buffers and ties (24,190 synthesized). Its
other figures equal tile runs 15 to 17 (releases 1.2 to 1.4): setup +37.4 ps at SS, hold
+10.4 ps at FF, 28,818 cells placed, 179,139 um of wire, IR drop 0.20%, 86.7% and 90% of
mutants caught. Its GDS is release 1.4's byte for byte (c38a7c4d30bb), and its base layers
and every GDS layer equal the digests of release 1.5 (base run 04), which differ from
release 1.4's in their header alone.
