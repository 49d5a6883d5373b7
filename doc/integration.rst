olesno-spmv integration notes
=============================

``spmv_cluster`` is one hard macro with eight ``spmv_tile`` macros inside it. At its
first placement the block was 407.5 x 330.2 um, and the present netlists give a larger
one (see the floorplan in the specification). The die carries 24 of them. It talks to the
NoC through one AXI4 read master and one AXI4 write master, is configured through one
AXI4-Lite slave, and raises one level interrupt.

Clocks
------

============= ========== ========= =======================================================
clock         func       shift     source
============= ========== ========= =======================================================
``core_clk``  1.176 ns   10 ns     chip clock, 850 MHz
``cfg_clk``   2.352 ns   10 ns     the chip divider's half-rate output of the same source
============= ========== ========= =======================================================

``cfg_clk`` must have its rising edges on every second rising edge of ``core_clk``, with
the skew between the two at the block's pins kept within the chip's budget for one
synchronous clock tree. The block times the two as one family and has no synchronizer
between them, so they must not be driven from unrelated sources. Uncertainty in the
block's constraints is 30 ps for setup and 8 ps for hold in both modes.

Resets
------

Both resets are active low and may be asserted asynchronously, alone or together, at any
time. Each has a two-flop synchronizer in its own domain inside the block, so they need no
synchronization outside.

============== ================================ ==========================================
reset          minimum length                   clears
============== ================================ ==========================================
``core_rst_n`` 16 ``core_clk`` cycles           the core, the tiles and the NoC ports, a
                                                running job is aborted
``cfg_rst_n``  8 ``cfg_clk`` cycles             the AXI4-Lite slave and the registers, a
                                                running job goes on
============== ================================ ==========================================

``core_rst_n`` is also the reset of the NoC side of both AXI4 interfaces, and ``cfg_rst_n``
that of the AXI4-Lite master, so each partner must be reset with the matching signal.
Deassertion is synchronized inside the block, and the first transfer may follow on the
first cycle its port allows.

Port timing budgets
-------------------

The budgets are given as the share of the clock period used outside the block, measured
from the clock edge at the block's clock pin.

================================ ========== ========= ========= ==========================
ports                            clock      input     output    drive and load
================================ ========== ========= ========= ==========================
``rd_axi_*``, ``wr_axi_*``       core_clk   500 ps    500 ps    BUFx2 driver, 10 fF load
``cfg_axi_*``, ``cfg_irq``       cfg_clk    1,000 ps  1,000 ps  BUFx2 driver, 10 fF load
``scan_in``, ``scan_out``,       core_clk   2.0 ns    2.0 ns    BUFx2 driver, 10 fF load
``scan_en``, ``test_mode``       (shift)
================================ ========== ========= ========= ==========================

Every NoC and AXI4-Lite input goes straight into a register and every output comes
straight from one, so the 500 ps and 1,000 ps budgets leave the block 646 ps and 1,322 ps
for its side of each path after uncertainty. The router is one hop away, and its own
registers must meet the block's budgets without a further pipeline stage.
``cfg_irq`` is a registered level in ``cfg_clk`` and may be synchronized by the interrupt
controller if that runs on another clock.

Scan and modes
--------------

The block has two modes. In ``func`` both clocks run at speed and ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1, both clocks run at 10 ns (100 MHz), every clock
gate is forced open and both reset synchronizers are bypassed, so the chip's test
controller owns the resets. ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains:
bits 2t and 2t+1 are tile t's two chains and bits 16 to 19 the top's own four. Bit 16
holds the few hundred flops of ``cfg_clk``. The other chains are long, about 2,600 flops
in each tile chain and about 4,700 to 4,900 in each of the top's ``core_clk`` chains, as
measured in the specification. The chains use the ASAP7 SDFH flop, whose inverting output
makes each chain's output the input inverted once per flop, so the tester's expected data
must follow each chain's length. ``scan_en`` fans out to every flop and is buffered inside the
block. Capture at speed is not part of this block's modes.

Power
-----

The block's supply pins are on M8 and M9 at the top level, as a mesh of straps that the
die's grid connects to from above. The block was analysed with bumps of 16 um at a 50 um
pitch for each rail, and its static IR drop must stay within 2.2% of the supply at the
top and 0.8% in each tile, 3% in all. The chip's grid above the block must add no more drop
than its own budget allows. Nothing in the block routes on M8 or M9 except the power mesh.

Keep-out for the process and thermal monitor
--------------------------------------------

A 25 x 25 um area is kept free for the die's process and thermal monitor. It is centred
at 5/6 of the core width from the core's west edge and a quarter of the spine's height
above the spine's centre line. At the first placement that was 338.8 um from the die's
west edge and about 53 um above the centre line of the 210.6 um spine. The block places no
cells there and routes nothing below M6 over it, so the monitor and its wiring may use M1
to M5 inside the area.

Pins
----

All NoC and AXI4-Lite pins, the interrupt, the clocks, the resets and the scan pins are on
the west edge of the block on M4 and M6, within the height of the spine. No pins are on the
other edges.

Hand-off views
--------------

``make top-all`` and ``make tile-all`` write every view from the committed sources, into
``build/spmv_cluster/final/`` and ``build/spmv_tile/final/``:

============================ ==================================================================
view                         files
============================ ==================================================================
GDS                          ``spmv_cluster.gds`` with the eight tiles merged in (the SRAMs as
                             empty cells), ``spmv_tile.gds``
LEF                          ``spmv_cluster.lef`` and ``spmv_tile.lef``, abstracts with pins
                             and blockages of every used layer
Liberty                      ``spmv_cluster_CORNER.lib`` and ``spmv_tile_CORNER.lib`` for the
                             slow, typical and fast corners, each corner written in a session
                             of its own, from the extracted wires, without the ports' driving
                             cells
netlist                      ``spmv_cluster.v`` and ``spmv_tile.v``, scan stitched, filler cells
                             left out
SPEF                         ``spmv_cluster_CORNER.spef`` and ``spmv_tile_CORNER.spef``; the kit
                             has one set of extraction rules, so the three hold the same values
SDC                          ``spmv_cluster_func.sdc``, ``spmv_cluster_shift.sdc``,
                             ``spmv_tile_func.sdc`` and ``spmv_tile_shift.sdc``, written from
                             the final databases with every query resolved
============================ ==================================================================

The power figures at full load, two tiles and idle come from ``make power-loads`` and are
recorded in ``runs/``.

Figures that rest on the SRAM macros' typical-only timing view (the 10% derate) are
estimates and are marked so in the sign-off records.
