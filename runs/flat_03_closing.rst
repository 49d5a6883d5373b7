Flat run 03: the closing run's top with its tiles in place
==========================================================

``make signoff`` ran ``make flat-timing`` on the final netlists and SPEF of top run 11
and tile run 11: four sessions, func and shift mode at SS and FF, two at a time with three
threads each, beside the levels' power runs. It took 20 minutes. Every mode and corner
passed, with 137 drivers left without parasitics (limit 200).

Slack in ps. The own runs are the sign-off timing of top run 11 and tile run 11.

=============== ======= ======= ======= ======= ======= =======
Group, func     SS flat SS top  SS tile FF flat FF top  FF tile
=============== ======= ======= ======= ======= ======= =======
Setup, overall  31.2    41.7    38.6    311.5   305.2   271.2
Setup, tile to  162.4   185.0           651.9   662.4
spine
Setup, spine    137.0   140.0           637.3   637.5
to tile
Setup, tile to  174.0   171.8           664.0   648.1
tile (links)
Setup, inside   31.9            38.6    507.5           511.4
a tile
Hold, overall   14.3    14.4    22.4    7.5     7.5     9.6
Hold, ports     63.5    61.8    22.4    21.0    22.1    13.4
Hold, tile to   126.7   123.9           55.9    54.3
spine
Hold, spine to  149.4   146.2           65.1    63.7
tile
=============== ======= ======= ======= ======= ======= =======

The worst flat setup path at SS is the top's own, from ``u_feeder.start`` to the read
master's outstanding count (31.2 ps flat, 41.7 ps in the top's run, where the tiles are
seen through their timing views). Inside a tile the flat slack is 6.7 ps below the tile's
own run at SS; the difference was not traced. Shift mode passes with more than 3.6 ns at
SS.
