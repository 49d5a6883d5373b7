Release run 06: release 1.5's bars and hand-off
===============================================

On the build that the closing run of release 1.5 left (commit 027a0ac, tile run 18, top run
23), ``make release`` applied the sign-off command's release bars to both levels::

  SIGNOFF PASS spmv_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  FAIL  size         1 of 2 items passed, 62 s
          fail cells: 41208 cells (at most 27000), buffers and ties aside; 18000 planned [open: ...]
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL spmv_cluster (not signed off): 29 passed; failed: size; not applicable: frozen, antenna, rebuilt, faults

The release bars allow nothing open, so the top's size miss, which its sign-off run lists as
pending, fails them; every other check of the top passed, and the record check found the
recorded figures of top run 23 again. The first start of the bars ran beside the closing
run's SRAM derate report and left the machine with 2 GB of free memory, so both runs were
stopped and started again once the report had ended; the tile's run was stopped once more
for memory while the top's ran and then run on its own (``make release-tile``). Nothing was
rebuilt.

``make handoff HANDOFF_POWER=`` then wrote release 1.5's hand-off from a checkout of commit
a19ed30 on the same build, whose tree holds the run's generated files (pictures, spare
table, integration tables), with the closing run's flat power as it stood::

  handoff: release 1.5, 48 files, 1056.5 MB, in build/handoff from commit a19ed303dc83 PASS

The manifest names release 1.5 as the base of both routed databases, with the digests of
both levels' base layers and GDS layers, and says that the sources did not differ from the
commit. The further DRC draws are DRC run 10.
