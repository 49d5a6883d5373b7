Top run 05: supply mesh, bump map and the SRAMs' clock drivers
==============================================================

The sign-off run of run 04 (``--only timing,layout``) failed two checks:

::

  FAIL  ir      drop/VDD: 9.3117 % (at most 2.2), 65.2 mV at u_gather.u_xbank_6.u_macro (425.834, 194.304)
                drop/VSS: 6.3359 % (at most 2.2), 44.4 mV at u_gather.u_xbank_7.u_macro (425.834, 149.952)
  FAIL  clocks  slew/func/TT: 121.29 ps (at most 60), u_feeder.u_dealer.nonzero_count_inc[3]$_DFF_P_/CLK;
                16 of 15017 pins over

Static IR drop
--------------

The supply sources in ``signoff/spmv_cluster.toml`` covered only x up to 360 um and y up
to 290 um, the die of an earlier floorplan, while the die is now 451.8 x 344.8 um. The
x banks at the east end, with no bump within 60 um, took the worst drop. With the bumps
laid over the whole die at the same 50 um pitch, the analysis of the same layout still read
3.58% on VDD. With M8 and M9 taken as ideal it read 1.08%, and with M7 ideal as well 0.79%,
so the M8 and M9 mesh (1.6 um straps at a 25 um pitch for each rail) carried about 2.5
points of the drop. The SRAMs take 126 mW of the top's 211 mW, all of it in the
spine, so the mesh there carries far more current than the cell area alone suggests.

M8 and M9 may be at most 2 um wide (M8.W.5, M9.W.5), so the mesh is now made denser: straps
of 1.8 um at an 8 um pitch for each rail on both layers (``flow/top_grid.tcl``). Each 16 um
pad then covers two M9 straps of its rail, and the sources are points on both, three along
each strap under the pad. The bump grid is that of the plan, VDD pads centred at
(9.28 + 50i, 25 + 50j) um and VSS pads at (31.08 + 50i, 50 + 50j) um, over the whole die.
The sources are tied to the strap positions, so they must be laid again if the core or
the grid moves.

Clock slew at the SRAMs
-----------------------

The clock tree stage hung each SRAM's clock pin straight on a leaf of the register tree.
The pin is 25 fF, and some leaves took two or three SRAMs up to 60 um away
(``u_xbank_3``, ``u_xbank_5`` and ``u_xbank_7`` on one leaf), so these leaves and the flops
on them reached 121 ps at TT against the limit of 60 ps. Each SRAM now gets a clock buffer
of its own, of the leaf buffer's master, placed at its clock pin and fed from the net above
the chosen leaf, so that it stands in as a sibling of that leaf. A leaf whose parent net
already feeds an SRAM costs 15 ps more in the choice. The SRAMs' clocks then arrive at
486 to 607 ps at SS against a mean of 553 to 558 ps for the flops' leaves::

  cts: u_feeder.u_stream_a_1.u_macro from clknet_leaf_24__017893_ beside clknet_leaf_32__017893_, leaf at 552.5 ps, mean 557.7 ps
  cts: u_feeder.u_stream_a_1.u_macro/clk at 587.98 ps

Results
-------

The tile's final views were rebuilt while this run was made, so the top was synthesized
again from them. The floorplan stage's stamp now also hashes ``flow/top_grid.tcl``, which
it sources. Before, a change to the grid did not rebuild the top.

======================================= =================== ===================
Figure (sign-off)                       Run 04              This run
======================================= =================== ===================
IR drop VDD                             9.31%               1.23%
IR drop VSS                             6.34%               1.11%
Clock-pin slew at TT                    121.3 ps (16 over)  34.8 ps (0 over)
Clock skew                              104.2 ps            49.8 ps
Setup WNS (func, SS)                    +31.9 ps            +36.5 ps
Hold WNS (func, FF)                     +9.2 ps             +9.0 ps
Router violations                       0                   0
Power (whole workload run)              210.5 mW            211.2 mW
Cells (fill, decap and taps aside)      115,891             112,965
Cell area                               14,919.7 um2        14,678.5 um2
======================================= =================== ===================

Every check of ``--only timing,layout`` then passed (SIGNOFF PARTIAL, 14 passed, antenna
not applicable).

Not checked here: DRC and LVS of the new mesh, which run with the whole sign-off run.
