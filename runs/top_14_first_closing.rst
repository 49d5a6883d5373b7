Top run 14: the first closing run of release 1.1, stopped by flat timing
=========================================================================

The first closing run of release 1.1 was one ``make signoff`` on a fresh clone of commit
76e6822 with an empty build folder. Both levels reached SIGNOFF PASS with ``--record``
(tile run 12, in 18 minutes, and top run 14, in 34 minutes beside the tile's release run
and a DRC draw)::

  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS spmv_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing then failed in all four sessions, on a fault of its own check::

  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 140, input port 13
  flat: FAIL 13 drivers without parasitics, of a kind not listed (input port), first cfg_axi_araddr[0]

Since flat run 04, flat timing reads sign-off's own extraction of each level. That
extraction writes no net for an input port that nothing reads, and the top has 13 of them
(the listed unread inputs: the two low address bits of each AXI4-Lite channel, the read ID
and ``rd_axi_rlast``, and the write response ID). The router's SPEF, with which the kinds
were drawn up, carries a net for each, so the kind was missing from the list. Unread input
ports now pass where the port's net reaches no pin, and fail where it does. A new selftest
case removes the net of ``rd_axi_rvalid``, which is read, from the top's SPEF, and must
fail as wired. On this build the corrected check passed the 169 drivers of func SS (SRAM
read bit 16, full adder carry 140, unread input port 13).

Because the make stopped its timing branch at flat timing, the project's own checks of
the final netlists did not run in this make. A second closing run was started from a fresh
clone of commit ca1e489, which holds the correction (tile run 13, top run 15). On this
build the tile's release bars gave SIGNOFF PASS (28 passed), and one further DRC draw of the
top (seed 1) found no marker of a judged rule on its 313 windows.

================================ ============ ============
Figure                           Tile run 12  Top run 14
================================ ============ ============
Verdict                          PASS         PASS
Synthesized cells                24,190       40,696
Setup slack, func, SS            +47.5 ps     +71.9 ps
Hold slack, FF                   +9.1 ps      +8.2 ps
Static IR drop                   0.26%        1.18%
Die area                         6,789 um2    151,129 um2
================================ ============ ============
