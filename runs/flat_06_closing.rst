Flat run 06: the closing run of release 1.1, tiles in place
===========================================================

``make signoff`` ran ``make flat-timing`` on the final netlists of top run 15 and tile run
13, with sign-off's own extraction of each level: four sessions, func and shift mode at SS
and FF, two at a time with three threads each, beside the levels' power runs. Every mode
and corner passed. The 169 drivers without parasitics are all of the kinds that may go
without (full adder carry 140, SRAM read bit 16, unread input port 13), and none of them
reaches another pin.

Slack in ps. The own runs are the sign-off timing of top run 15 and tile run 13.

=============== ======= ======= ======= ======= ======= =======
Group, func     SS flat SS top  SS tile FF flat FF top  FF tile
=============== ======= ======= ======= ======= ======= =======
Setup, overall  47.5    71.9    47.5    350.4   347.3   275.6
Setup, tile to  223.4   234.5           681.6   700.4
spine
Setup, spine    166.0   163.9           652.5   651.8
to tile
Setup, tile to  209.3   197.2           686.6   673.4
tile (links)
Setup, inside   47.5            47.5    527.0           527.0
a tile
Setup, into     106.1                   553.0
the SRAMs
Hold, overall   22.9    24.8    22.9    7.1     8.2     9.1
Hold, ports     39.3    39.3    44.3    7.1     12.5    18.8
Hold, tile to   106.9   113.8           45.3    48.3
spine
Hold, spine to  139.3   140.6           58.0    57.1
tile
Hold, into the  91.9                    21.2
SRAMs
=============== ======= ======= ======= ======= ======= =======

Inside a tile the flat figures now equal the tile's own run at both corners, since both
read sign-off's extraction (flat run 04 traced the 6.7 ps of release 1.0 to the router's
extraction). The worst flat setup path at SS is inside tile 2's FMA, the same path as the
tile's own worst. The worst flat hold at FF is a port path, ``rd_axi_rdata[16]`` to the read
master's beat register, at 7.1 ps against 12.5 ps in the top's own run. The flat run
counts the port budgets from a mean clock arrival over the tiles' registers as well (at FF
it names a register of tile 5), which the top's own run does not see. That is the likely
cause of the difference; it was not confirmed.
Paths into the SRAMs, whose clocks now come through their gates, keep 21.2 ps of hold at
FF. Shift mode passes with more than 7.2 ns of setup at SS.
