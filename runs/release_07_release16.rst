Release run 07: release 1.6's bars and hand-off
===============================================

On the build that the closing run of release 1.6 left (commit a9655bb, tile run 19, top run
24), ``make release-tile`` and ``make release-top`` applied the sign-off command's release
bars to both levels at four threads each, the top's once the closing run's SRAM derate
report had ended::

  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  FAIL  size         1 of 2 items passed, 26 s
  FAIL  mutants      1 of 2 items passed, 3994 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL spmv_cluster (not signed off): 28 passed; failed: mutants, size; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the top's size miss fails them as in release 1.5.
They also count the locked bench alone for mutants, not the extra bench that top run 24
counted, and the locked bench catches 25 of the 30 drawn, one fewer than the bar; the
survivors 4 and 12, which the throughput bench catches, are answered by unit runs as well
(verify run 23). Every other check of the top passed, and the record check found the
recorded figures of top run 24 again. Nothing was rebuilt.

``make handoff HANDOFF_POWER=`` then wrote release 1.6's hand-off from a checkout of commit
049a114 on the same build, whose tree holds the run's generated files (pictures, spare
table, integration tables), with the closing run's flat power as it stood::

  handoff: release 1.6, 48 files, 1110.6 MB, in build/handoff from commit 049a114f2d58 PASS

The manifest names release 1.6 as the base of both routed databases, with the digests of
both levels' base layers and GDS layers, and says that the sources did not differ from the
commit. The further DRC draws are DRC run 11.
