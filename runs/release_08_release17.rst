Release run 08: release 1.7's bars and hand-off
===============================================

On the build that the closing run of release 1.7 left (commit 6a04c15, tile run 20, top run
25), ``make release RELEASE_THREADS=5`` applied the sign-off command's release bars to both
levels side by side, beside the closing run's last DRC draw (56 minutes)::

  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  FAIL  size         1 of 2 items passed, 44 s
  FAIL  mutants      1 of 2 items passed, 3331 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL spmv_cluster (not signed off): 28 passed; failed: mutants, size; not applicable: frozen, antenna, rebuilt, faults

The result is release 1.6's. The release bars allow nothing open, so the top's size miss
fails them. They count the locked bench alone for mutants, not the extra bench that top
run 25 counted, and the locked bench catches 25 of the 30 drawn, one fewer than the bar;
the survivors 4 and 12, which the throughput bench's mixes catch, are answered by unit runs
as well (verify run 24). Every other check of the top passed, and the record checks found
the recorded figures of tile run 20 and top run 25 again. Nothing was rebuilt.

Starting the bars, together with the first start of the top's DRC previews (DRC run 12),
killed the closing run's SRAM derate report at SS for memory (verify run 24), which had not
ended. The command's own process holds about 10 GB on the top, and the
report's two sessions about 9 GB each.

``make handoff HANDOFF_POWER=`` then wrote release 1.7's hand-off from a checkout of commit
ad56715 on the same build, whose tree holds the run's generated files (pictures, spare
table, integration tables), with the closing run's flat power as it stood::

  handoff: release 1.7, 48 files, 1108.6 MB, in build/handoff from commit ad56715b3300 PASS

The manifest names release 1.7 as the base of both routed databases, with the digests of
both levels' base layers and GDS layers, and says that the sources did not differ from the
commit. The further DRC draws are DRC run 12.
