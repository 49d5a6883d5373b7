Flat run 01: the top timed with its eight tiles in place
========================================================

The top's own timing reads each tile from its Liberty view, so it leaves out the paths
inside the tiles and times the boundary paths against the view's arcs. This run times
the routed top (final netlist of 03:23) with all eight copies of the routed tile (final
netlist of 03:14) linked as modules, about 340,000 instances. The top's parasitics come
from its flow's SPEF, and the tile's SPEF is read once for each copy with
``read_spef -path u_tile_N``. Both flows write one SPEF per corner, so no extraction
stage was needed. Each mode and corner is a session of its own in OpenSTA
(``make flat-timing``, ``scripts/flat_timing.tcl``), with ``constraints/spmv_cluster.sdc``,
propagated clocks, on-chip variation and recovery, removal and clock-gating checks.
The sequential libraries are read from a copy without the condition on the clock gate's
falling arc, as the sign-off timer reads them.

The four sessions ran two at a time with two threads each, on a machine shared with
two sign-off runs, in 30 minutes (12 to 18 minutes a session, about 7.5 GB each).
Reading the libraries, netlists and parasitics took 50 s, the port budgets of the
constraints (the mean clock arrival over every register) about 4 minutes, and the
filtered path searches the rest. Every mode and corner passed.

Every loaded net but 122 drivers carries parasitics: 9 in each tile and 50 at the top,
the ``CON`` outputs of full and half adders and 16 unused read-data bits of the stream
buffers. The limit is 200, so a tile SPEF left out (about 27,000 nets) fails.

Results
-------

Slack in ps. The top's own run is the sign-off timing of the same top
(``build/signoff/top-r2b``), the tile's own run the sign-off timing of the same tile
(``build/signoff/spmv_tile``). A path that crosses a tile boundary ends at the tile's
pin in the top's own run and at the register behind it here.

=============== ======= ======= ======= ======= ======= =======
Group, func     SS flat SS top  SS tile FF flat FF top  FF tile
=============== ======= ======= ======= ======= ======= =======
Setup, overall  15.4    36.5    57.1    355.4   354.4   273.2
Setup, tile to  176.6   187.1           651.4   669.2
spine
Setup, spine    165.0   176.9           640.4   644.5
to tile
Setup, tile to  189.7   181.9           673.1   665.3
tile (links)
Setup, inside   45.7            57.1    506.2           510.9
a tile
Hold, overall   27.9    30.1    27.5    5.7     9.0     8.3
Hold, ports     30.3    34.9            5.7     9.0
Hold, tile to   114.2   112.6           42.3    41.3
spine
Hold, spine to  126.8   126.4           53.0    51.1
tile
Hold, tile to   182.6   184.0           79.8    81.2
tile (links)
Hold, inside a  27.9            27.5    8.5             8.3
tile
=============== ======= ======= ======= ======= ======= =======

In shift mode (10 ns) the hold figures equal those of func mode at both corners, and
setup has 7,285.9 ps (SS) and 7,627.6 ps (FF) to spare, its worst path ending at
``scan_out[16]``.

The worst paths of func mode at SS were::

  setup overall   15.4 ps  u_cfg_regs.x_base_low[6] to u_job_control.job_x_load_addr[30]
  setup inside    45.7 ps  u_tile_4/u_accumulator.u_fma.b_0[27] to .../product_high_1[35]
  setup tile out 176.6 ps  u_tile_6/u_gather.gat_req_valid to u_gather.g_queue[6].u_queue.count[2]
  setup tile in  165.0 ps  u_collector.u_inputs.res_ready[5] to u_tile_5/u_accumulator.u_result.entry[171]
  hold inside     27.9 ps  u_tile_0/u_accumulator.u_fma.b_0[30] to .../b_0[29] (SI)

and at FF the worst hold is on the read port (``rd_axi_rvalid`` to
``u_feeder.u_read.beat_valid``, 5.7 ps), and inside a tile on the operand queue's scan
path (8.5 ps in ``u_tile_0``).

Comparison
----------

The boundary paths agree with the top's own run within 2 ps for hold. For setup the
flat paths into and out of the tiles are 4 to 18 ps worse than the views claim, and the
carry links 8 ps better, so the views are slightly optimistic at the boundary, with more
than 160 ps left at SS either way. Inside the tiles, hold equals the tile's own run within
0.4 ps, but setup is 11.4 ps worse at SS (45.7 against 57.1 ps), more than the flow's
setup repair margin of 10 ps. The clock reaches the tile's port through the top's tree
here, with its own slew and derate, where the tile's own run drives the port from a
buffer at the ideal edge. This run did not separate the causes.

The worst setup path overall (15.4 ps) lies in the top, between the configuration and
core clocks, and is not a hierarchy effect. The flow's own final report gives the same
15.4 ps from the same SPEF. The top's sign-off run gives 36.6 ps on that path. It
extracts the layout again instead of reading the flow's SPEF, which is the likely cause,
so a flat run on the sign-off run's own parasitics would be closer to sign-off.

Hold at the ports is 3.3 ps (FF) and 4.6 ps (SS) worse flat, because the port budgets
count from the register nearest the mean clock arrival, and flat that mean takes in the
51,000 tile registers: the chosen register lies in a tile (for example
``u_tile_5/u_accumulator.u_carry_queue.storage[940]`` at FF), where the top's own run
chooses one in the collector. The top's own run is the one that counts for the port
budgets.

Checks of the check
-------------------

``make flat-timing-selftest`` runs the check on three bad inputs, each of which must
fail for its own reason. All three failed as they must, in 13 minutes::

  missing tile_spef build/flat/selftest/absent.spef
  105308 drivers without parasitics, over the limit of 200
  setup slack -1152.6 ps in overall, from u_cfg_regs.x_base_low[6] to u_job_control.job_x_load_addr[30]

The first is a tile SPEF that does not exist, the second a tile SPEF with the second half
of its nets left out, and the third a core clock period cut to 1,000 ps, against which
the cycle paths from the configuration clock fail by far and the worst path inside a
tile by 130.3 ps.

Not checked
-----------

The typical corner was not run. The own-run columns for the tile's port paths (in the
summary's ``ports`` row) are the tile's own budgets and have no flat counterpart.
Clock slew, skew, pulse width, maximum transition and capacitance were not judged
flat. The SRAMs are timed from their typical view with the 10% derate of the
constraints, so every figure that passes through them is an estimate.
