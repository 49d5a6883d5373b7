Flat run 02: the top of run 08 with its tiles in place
======================================================

``make flat-timing`` (``scripts/flat_timing.tcl``) was run again on the final netlist and
SPEF of top run 08, with its eight copies of the routed tile of tile run 08, in the same
way as flat run 01: four sessions, func and shift mode at SS and FF, two at a time with
two threads each, beside the top's sign-off run. It took 24 minutes. Every mode and
corner passed, with 140 drivers left without parasitics (limit 200).

Slack in ps. The own runs are the top's sign-off timing of run 08 and the tile's of tile
run 08.

=============== ======= ======= ======= ======= ======= =======
Group, func     SS flat SS top  SS tile FF flat FF top  FF tile
=============== ======= ======= ======= ======= ======= =======
Setup, overall  19.5    27.0    57.1    324.9   331.2   273.2
Setup, tile to  203.2   236.0           673.0   689.9
spine
Setup, spine    161.5   164.4           651.8   652.1
to tile
Setup, tile to  197.1   192.5           685.6   679.1
tile (links)
Setup, inside   45.7            57.1    506.2           510.9
a tile
Hold, overall   27.9    27.9    27.5    8.5     10.2    8.3
Hold, ports     49.6    48.9    40.4    17.2    16.8    13.3
Hold, tile to   103.4   100.6           44.3    42.6
spine
Hold, spine to  127.5   125.3           44.6    46.6
tile
Hold, tile to   200.2   201.6           94.5    95.8
tile (links)
=============== ======= ======= ======= ======= ======= =======

Shift mode has 7,260.9 ps (SS) and 7,609.8 ps (FF) of setup to spare, and the same hold
figures as func mode.

The worst setup path overall is now inside the collector (19.5 ps,
``u_collector.u_write.address_beat[0]`` to ``address_next[35]``), where run 01's was the x
load address from the configuration registers (15.4 ps), which the RTL now adds in the
configuration block. The worst tile-to-spine path is a gather request
(``u_tile_1/u_gather.gat_req_valid`` to the queue's slot gate enable, 203.2 ps), the worst
spine-to-tile path a result ready (``u_collector.u_inputs.res_ready[5]`` to
``u_tile_5/u_accumulator.u_result.entry[171]``, 161.5 ps). As in run 01, the boundary
paths agree with the top's own run within 3 ps for hold, and the flat setup of the
tile-to-spine paths is up to 33 ps worse than the tile's view claims, with more than
160 ps left. Inside the tiles, setup is again 11.4 ps worse flat than in the tile's own
run, and hold within 0.4 ps.

Not checked: the typical corner; clock slew, skew, pulse width, transition and
capacitance flat. The SRAMs are timed from their typical view with a 10% derate, so the
figures through them are estimates.
