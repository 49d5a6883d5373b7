Top run 20: release 1.2's top in the closing run of release 1.3, SIGNOFF PASS
=============================================================================

In the same ``make signoff`` as tile run 16 (commit 6440658, fresh clone, empty build
folder), the top of release 1.2 was built from RTL to GDS with its released scripts and
signed off with ``signoff run signoff/spmv_cluster.toml --record -j 7`` after the tile's
run, beside the changed top's run (top run 21)::

  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2643 s
          note: the deck ran on 313 of the die's 1564 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of the report equals top run 18's to the last digit: setup +41.7 ps at SS in
function and +7,298 ps in shift mode, hold +9.6 ps and +4.1 ps at FF, 84,092 cells
placed, 977,581 um of wire, IR drop 1.19%, 213.91 mW at full load. The base layers equal
the committed digest of release 1.2 and every one of its 45 GDS layers the committed layer
digest (``make base-check layer-check``, verify run 19), so this is release 1.2's base, on
which release 1.3's change is laid. Its own checks of the final netlists passed (verify run
19). Its flat timing and flat power were not run again: the layer check ties the layout to
release 1.2's closing run, which measured them (flat run 08, power run 07).
