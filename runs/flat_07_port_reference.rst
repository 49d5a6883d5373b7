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

The top's reference register has the same arrival flat as in the top's own run (276.31 and
319.91 ps), so the tree above it is seen alike. The constraints take the register nearest
the mean clock arrival of the registers that the session sees, midway between early and
late. In the top's own run the tiles are macros, so the mean is that of the top's own
registers. Flat, the tiles' 52,896 registers count too, and they are clocked earlier on
average, so the mean moves 4.5 ps earlier and the register nearest it lies in tile 5.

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
them: a driver whose instance is named ``spare_*`` at its own level passes where its pin
reaches no other pin, for example ``u_tile_3/spare_core_05_nand2_0`` flat and
``spare_cfg_01_xor2`` at the top. The selftest case ``spare_wired`` renames, in a copy of
the tile's netlist and SPEF, the first buffer whose net reaches only cell pins
(``rebuffer457``) as a spare and leaves its net out, and adds a group of thirteen open
outputs and a tie-low net with parasitics to copies of both levels. On this build it
failed on the eight wired copies only, and the 117 open outputs passed::

  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 140, spare cell open output 125, unread input port 13
  flat: FAIL 8 drivers without parasitics, though wired to other pins (spare cell open output), first u_tile_0/spare_selftest_wired/Y
  flat: func SS: FAIL, 1 faults, 379 s

With six cases of about 10 GB each, the selftest now runs its cases one after another
(``make -j`` runs them side by side). Each of the six was run on this build and failed for
its own reason::

  missing:     FAIL missing tile_spef build/flat/selftest/absent.spef
  half_spef:   FAIL 440 drivers without parasitics, of a kind not listed (AND2x2_ASAP7_75t_L Y), first u_tile_0/_32908_/Y
  one_net:     FAIL 8 drivers without parasitics, of a kind not listed (SDFHx1_ASAP7_75t_R QN), first u_tile_0/u_accumulator.tag_result\[0\]$_SDFF_PP0_/QN
  port_net:    FAIL 1 drivers without parasitics, though wired to other pins (unread input port), first rd_axi_rvalid
  period_cut:  FAIL setup slack -1011.7 ps in overall, from u_cfg_regs.cfg_x_load_beats[8]$_DFFE_PP_/QN to u_job_control.job_x_load_beats[2]$_DFF_P_/D
  spare_wired: FAIL 8 drivers without parasitics, though wired to other pins (spare cell open output), first u_tile_0/spare_selftest_wired/Y

On the first release 1.2 layout of both levels, read with the router's SPEF since neither
level had a sign-off extraction yet, func mode passed at SS and FF. The 2,444 open spare
outputs (208 in each tile, 780 at the top) all passed as unwired::

  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 124, spare cell open output 2444
  flat: func SS: PASS, 666 s
  flat: func FF: PASS, 576 s

=============== ========= ========= ========= =========
1.2 layout, ps  SS setup  SS hold   FF setup  FF hold
=============== ========= ========= ========= =========
Overall         23.3      21.1      318.0     9.4
Ports           57.9      43.4      318.0     13.1
Tile to spine   193.1     76.5      670.9     26.7
Spine to tile   229.7     112.8     671.1     38.3
Inside a tile   28.0      21.1      498.1     10.7
Into the SRAMs  29.8      99.4      521.9     24.0
=============== ========= ========= ========= =========

A first session on that build failed only because the top's netlist and SPEF were
written again while it ran (``FAIL an input changed during the run``); it had judged the
spare outputs of the earlier top alike.

Not checked
-----------

The gap was traced at FF only; the SS figures above are those of flat run 06. Flat timing
still counts the port budgets from the mean over all registers, so its ``ports`` row is no
bound in either direction, and the ports stay signed off in the top's own run. Shift
mode and the own runs' columns were not read on the 1.2 layout, whose levels had no
sign-off timing yet.
