Tile run 16: the closing run of release 1.3, SIGNOFF PASS
=========================================================

The closing run of release 1.3 is one ``make signoff`` on a fresh clone of commit 6440658
with an empty build folder. The tile is not changed by release 1.3: it was built from RTL
to GDS as in release 1.2 and signed off with ``signoff run signoff/spmv_tile.toml --record
-j 7`` beside the top's flow::

  PASS  equiv        5 of 5 items passed, 277 s
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure of the report equals tile run 15's, release 1.2's closing run, to the last
digit (setup +37.4 ps at SS, hold +10.4 ps at FF, 28,818 cells placed, 179,139 um of wire,
86.7% and 90% of mutants caught). Its base layers equal the committed digest and every GDS
layer the committed layer digest (``make base-check layer-check``). The release bars on
the same build gave SIGNOFF PASS with 28 passed (release run 04).
