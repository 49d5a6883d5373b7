Top run 13: SRAM clock gates and tiles without link row ports
==============================================================

Both levels were built from RTL to GDS at commit 0256572 (``make tile-all``, then ``make
top-all NUM_THREADS=4``). The tile has lost its four link row ports (48 pins), and every
SRAM wrapper now gates its macro's clock with the macro's own enable. The tile's outline
and the top's frozen outline are unchanged.

Clock tree at the SRAMs
-----------------------

The clock-tree step used to set each SRAM clock pin aside before the tree build and hang it
afterwards on a buffer of its own. The wrapper's gate now drives the pin, so the step sets
the gate's clock input aside instead, feeds it after the tree from the net above the chosen
leaf, as it fed the buffer, and places it 3 um outside the macro's pin edge. Reconnecting
the SRAM pin as before would have left the gate out of the clock path. The gate is swapped
to ICGx8DC (LVT), since ICGx1 would give the 25 fF pin about 430 ps of slew at SS. Of the
kit's RVT and LVT gates only ICGx8DC LVT keeps 30 fF under the tree's 50 ps at SS (48 ps by
its table, against 56 ps for ICGx6p67DC LVT and 58 ps for ICGx8DC RVT), and LVT is the
flavour of the tree's buffers. The step's lines for one x bank::

  cts: u_gather.u_xbank_0.u_macro gated by u_gather.u_xbank_0.u_clock_gate.u_cell from clknet_11_1__f_core_clk beside clknet_leaf_54_core_clk, leaf at 610.8 ps, mean 608.3 ps
  cts: u_gather.u_xbank_0.u_macro/clk at 646.46 ps, its gate's clock at 606.42 ps

At SS with estimated wires, the gates' clock inputs arrive at 541 to 623 ps and the SRAM
pins at 586 to 667 ps, against a mean of 600 to 608 ps over each tree's flop leaves. The
gate and its wire add 41 to 46 ps. Each pin lies 23 ps ahead of its mean to 59 ps behind
it. With the buffers, top run 05 gave 486 to 607 ps against a mean of 553 to 558 ps. The
leaf choice still aims the gate's input, not the pin, at the mean.

On the final layout, the SRAM clock pins see 22 to 25 ps of slew at TT and 33 to 36 ps at
SS, against 60 ps and 50 ps. The sign-off slew check counts only the 15,405 flop clock
pins, so these figures were read in a session of their own.

Results
-------

``signoff run signoff/spmv_cluster.toml --only clocks,slack,electrical`` passed (clocks 16
of 16, slack 36 of 36, electrical 13 of 13). Flat timing (``make flat-timing``, flat run 05)
passed in all four sessions. It now reports the paths into and out of the SRAMs as groups
of their own. ``make flat-timing-selftest`` failed on each of its three bad inputs, and
with the core period cut to 1,000 ps the new groups fail too (-114.0 ps of setup into the
SRAMs, -61.6 ps out of them).

===================================== ============== ===============
Figure                                Run 11         This run
===================================== ============== ===============
Tile synthesized cells                24,338         24,190
Tile final cells                                     29,469
Tile signal pins                      350            302
Top's own cells, synthesized          61,819         62,108
Top final cells                                      126,225
Top cell area, final stage                           15,346.9 um2
Setup WNS, func, SS (sign-off)        +41.7 ps       +52.6 ps
Hold WNS, func, FF (sign-off)         +7.5 ps        +8.6 ps
Flop clock-pin slew, TT (sign-off)    35.8 ps        33.9 ps
Flat setup, overall, SS               +31.2 ps       +37.8 ps
Flat hold, overall, FF                +7.5 ps        +4.0 ps
Flat setup into the SRAMs, SS                        +62.0 ps
Flat hold into the SRAMs, FF                         +22.6 ps
Flat setup out of the SRAMs, SS                      +114.4 ps
Flat hold out of the SRAMs, FF                       +160.6 ps
===================================== ============== ===============

The worst flat hold at FF is the port path from ``rd_axi_rvalid`` to
``u_feeder.u_read.beat_valid`` (4.0 ps, 21.0 ps in flat run 03). It does not pass an SRAM or
its gate, and its cause was not traced. The top's own sign-off timing gives 8.6 ps there.

The unit benches (28 of 28) and the cluster bench (``--only lock,design,bench``, 16 of 16,
7,746 nonzeros per thousand cycles, the same as before) pass. The equivalence of both final
netlists with the RTL, the scan chains of both levels with the shift simulation of all 20
chains, and the gated share (100.0% and 99.1%) pass. The lock check was not applicable in
the work tree, and the rest of the sign-off (DRC, LVS, IR drop, mutants, coverage) was not
run on this layout.
