Flat run 07: the port hold gap at FF, and spare outputs
=======================================================

Flat run 06 gave 7.1 ps of hold at FF from ``rd_axi_rdata[16]`` to
``u_feeder.u_read.beat_data[16]``, against 12.5 ps at the ports (13.0 ps on this path) in
top run 15. This run traces the gap on the build of both closing runs of release 1.1
(commit ca1e489, tile run 13 and top run 15), with one flat session at FF in func mode
(the inputs of ``make flat-timing``: both final netlists and sign-off's extraction of each
level) and the top's own run read from its sign-off timing. The same build also carried
the new selftest case for spare cells.

Cause
-----

The two analyses differ only in the register that the input budget counts from. Both read
the same top SPEF (sign-off's extraction), the FF libraries with the same 5% derates and
8 ps of hold uncertainty, and both count the budget from the propagated clock at a
reference register, not from the ideal edge: the input's external delay starts at that
register's arrival. The capturing flop's clock, the three buffers from the port and the
hold time are the same to 0.01 ps::

  flat:  270.38  270.38   clock network delay (propagated)     reference u_tile_5/u_accumulator.u_carry_queue.storage[107]
  top:   276.31  276.31   clock network delay (propagated)     reference u_collector.u_join.entry_value[904]
  both:  64.88 ps from the port to D, capture clock 314.10 ps, library hold time 6.10 ps

The constraints take the register nearest the mean clock arrival of the registers that the
session sees, midway between early and late. In the top's own run the tiles are macros,
so the mean is that of the top's own registers. Flat, the tiles' 52,896 registers count
too, and they are clocked earlier on average, so the mean moves 4.5 ps earlier and the
register nearest it lies in tile 5.

================================== ========= ===========
Arrival at FF, ps, func            registers mean
================================== ========= ===========
Top's own registers                12,271    298.11
Tile registers, all eight tiles    52,896    292.56
All registers (flat mean)          65,167    293.60
================================== ========= ===========

=========================================== ============== ==============
``rd_axi_rdata[16]`` to ``beat_data[16]``   flat           top's own run
=========================================== ============== ==============
Reference arrival, early / late, ps         270.38/316.82  276.31/319.91
Hold slack at FF, ps                        7.06           12.99
Setup slack at FF, ps                       513.55         510.47
=========================================== ============== ==============

The flat reference also moves setup the other way. At SS the worst setup at the ports is
the same path in both (``wr_axi_awready`` to ``u_collector.u_write.bursts_sent[14]``),
103.6 ps flat against 97.8 ps in the top's own run (flat run 06).

Which figure holds
------------------

The top's own figure is the one the interface gives. The integration notes define the
budgets against the mean arrival at the block's registers with the SRAMs, the tiles and
the clock gates left out, and the hand-off SDC names a register of the top's own logic, so
the router's registers are clocked against that arrival. Every NoC and AXI4-Lite port path
lies wholly in the top's own logic, where the top's run sees the same wires and clocks as
flat timing. The top's constraints are therefore not kinder than the cluster in place, and
``constraints/spmv_cluster.sdc`` is unchanged. The flat port figures count from a
reference that no integrator is given, about 6 ps earlier than the interface's at both
corners, and read hold worse and input setup better by about that much.

Spare outputs
-------------

Release 1.2 leaves the outputs of its spare cells open, and flat timing now has a kind for
them: a driver whose instance is named ``spare_*`` at its own level (``u_tile_3/
spare_core_05_nand2_0`` flat, ``spare_cfg_01_xor2`` at the top) passes where its pin
reaches no other pin. The selftest case ``spare_wired`` renames, in a copy of the tile's
netlist and SPEF, the first buffer whose net reaches only cell pins (``rebuffer457``) as a
spare and leaves its net out, and adds a group of thirteen open outputs and a tie-low net
with parasitics to copies of both levels. Run alone on this build, it failed on the eight
wired copies only, with the 117 open outputs passed::

  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 140, spare cell open output 125, unread input port 13
  flat: FAIL 8 drivers without parasitics, though wired to other pins (spare cell open output), first u_tile_0/spare_selftest_wired/Y
  flat: func SS: FAIL, 1 faults, 379 s

Not checked
-----------

The gap was traced at FF only; the SS figures above are those of flat run 06. Flat timing
still counts the port budgets from the mean over all registers, so its ``ports`` row is no
bound in either direction, and the ports stay signed off in the top's own run. The spare
kind was tested on the copies above; a 1.2 layout with real spare groups was not yet timed.
