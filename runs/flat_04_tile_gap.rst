Flat run 04: the setup gap inside the tile
==========================================

Flat run 03 found setup inside a tile 6.7 ps worse at SS than in the tile's own sign-off
run (31.9 against 38.6 ps), on the same path in both. This run traces that gap and judges
the drivers that flat timing reads without parasitics. The build is release 1.0 as it
stands at commit 43cbdf8 (``make tile-all``, ``make top-all``, four threads), with the
tile's own timing from ``signoff run signoff/spmv_tile.toml --only slack``. That run gave
the tile 38.6 ps of setup and 9.6 ps of hold, as in tile run 11. Func mode was timed flat
at SS and FF, one session at a time with three or four threads, each in 10 to 12 minutes.

Cause
-----

The gap is the parasitics, not the constraints or the clock in place. Flat timing read
the tile's SPEF from the router's final stage, while the tile's own run extracts the same
layout afresh in sign-off. The router's extraction holds 33.3 pF of wire capacitance in
the tile against 29.9 pF in sign-off's (11% more), and every net of the path carries 1 to
4% more, for example::

  router:   38   24.81   82.75   64.53  515.88 ^ rebuffer441/Y (BUFx4_ASAP7_75t_L)
  sign-off: 38   24.34   81.32   63.66  509.02 ^ rebuffer441/Y (BUFx4_ASAP7_75t_L)

With the router's SPEF the data arrive 11.4 ps later (3.8 ps of it in the launch clock)
and the capture clock 4.8 ps later, 6.7 ps in all. The tile alone with the router's SPEF and its own constraints gives exactly the flat figure,
and flat timing of the same path gives 31.90 ps in each of the eight copies.

The tile's own constraints are not kinder than the tile in place. The clock reaches the
tile's root buffer (``clkbuf_0_core_clk/A``) with a slew of 52.5 ps from the constraint's
BUFx2 driver, against 34.6 ps in place, where each tile has a BUFx8 leaf of its own. The
clock arrives there after 24 ps in the own run and 346 ps in place, but launch and capture
share that part, so the reconvergence credit takes it back. The derates (5% on cells and
nets) and the uncertainty (30 ps setup, 8 ps hold) are the same at both levels. The path
has no port, so the port loads and input drivers do not enter it. ``constraints/spmv_tile.sdc`` is
therefore unchanged, and so is the tile's own slack.

Fix
---

Flat timing now reads each level's parasitics from sign-off's own extraction wherever
that level's sign-off run has left one, and falls back to the router's SPEF otherwise. The
log names the file read for each level, and a SPEF older than its level's netlist fails.
Read this way, the tile inside the flat top matches its own run (38.6 ps of setup and
28.2 ps of hold). The router's extraction stays the more pessimistic of the two, and the
tile's timing views, which the top is signed off with, are still written from it.

Drivers without parasitics
--------------------------

The 137 drivers without parasitics are all outputs that are wired to nothing. The kit's
full adder times its sum arc from its own carry pin, so the timer counts an unused
carry or sum as a driver, and the extractor writes no net where no wire was drawn.

================================== ===== ========= ==============================
kind                               top   each tile limit
================================== ===== ========= ==============================
full adder carry (FAx1 ``CON``)    64    7         any, each wired to no other pin
full adder sum (FAx1 ``SN``)       1     0         any, each wired to no other pin
SRAM read bit (``rd_out[63]`` and  16    0         any, each wired to no other pin
``rd_out[127]`` of the eight
stream buffers)
any other kind                     0     0         none
a partly annotated net             0     0         none
================================== ===== ========= ==============================

The count limit of 200 is gone. A new driver without parasitics fails the session unless
it is of a listed kind and reaches no other pin (the connection is followed across the
tile boundary). ``make flat-timing-selftest`` has a new case, a tile SPEF without one net,
the first that a register drives, and every case failed as it must::

  missing:    FAIL missing tile_spef build/flat/selftest/absent.spef
  half_spef:  FAIL 360 drivers without parasitics, of a kind not listed (AND2x2_ASAP7_75t_L Y),
              first u_tile_0/_32695_/Y
  one_net:    FAIL 8 drivers without parasitics, of a kind not listed (SDFHx1_ASAP7_75t_R QN),
              first u_tile_0/u_accumulator.tag_result\[0\]$_SDFF_PP0_/QN
  period_cut: FAIL setup slack -979.1 ps in overall, from u_job_control.core_stall_count[1]$_DFFE_PP_/QN
              to u_cfg_regs.cfg_axi_rdata[1]$_DFF_P_/D

Results
-------

Slack in ps, func mode at SS. The tile alone is its sign-off timing on the same layout.

=============== =========== =========== =========
Group           flat,       flat,       tile
                router's    sign-off's  alone
                tile SPEF   tile SPEF
=============== =========== =========== =========
Setup, inside   31.9        38.6        38.6
a tile
Hold, inside    28.7        28.2        28.2
a tile
Setup, tile to  162.4       167.3
spine
Hold, tile to   126.7       122.6
spine
Setup, spine    137.0       139.5
to tile
Hold, spine     149.4       151.1
to tile
Setup, tile to  174.0       180.1
tile (links)
Setup, overall  31.2        31.2
Hold, overall   14.3        14.3
=============== =========== =========== =========

With the lighter extraction, hold from the tiles to the spine loses 4.1 ps, and boundary
setup gains up to 6.1 ps. At FF, read from sign-off's extraction, the tile inside the top
again equals its own run: 511.4 ps of setup and 9.6 ps of hold inside a tile, with the
same hold path (``u_gather.u_x_queue.storage[164]`` to the scan input of
``storage[132]``). The worst hold flat stays the top's own, 7.5 ps at FF. Hold inside the tile is no
worse flat than alone at either corner, so the 4 to 6 ps hold margin that is usual for a
block was not needed here.

Not checked
-----------

Shift mode, the typical corner and func mode at FF with the router's tile SPEF were not
timed flat in this run. No top sign-off run was made, so the top was read with its
router's SPEF throughout and its figures above still carry that extraction. Why the two
extractions of the same layout differ by 11% in capacitance was not traced further. Both
use the kit's extraction rules, and sign-off also sets via resistances that the kit's
LEF lacks, which adds resistance but no capacitance.
