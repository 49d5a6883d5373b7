olesno-spmv integration notes
=============================

``spmv_cluster`` is one hard macro with eight ``spmv_tile`` hard macros of 103.896 x
65.340 um inside it. The die carries 24 of them. Each talks to the NoC through one AXI4
read master and one AXI4 write master, is configured through one AXI4-Lite slave, and
raises one level interrupt. The tile's outline is frozen, and the top's is derived from
its synthesized netlist (see the specification's floorplan section). Every table below
that is marked as generated is written from the final databases by ``make
integration-tables``, the outlines among them.

Outline and keep-out
--------------------

The top's core is the width of a row of four tiles with their channels, and its height
holds the top's cells, the 18 SRAMs and the eight tiles at 53% utilization. The tiles
stand in two rows of four, the north row as drawn (R0) and the south row mirrored (MX),
with the spine between them. The die's margin around the core is 1.08 um at the top and
0.54 um in the tile.

A 25 x 25 um area is kept free for the die's process and thermal monitor. It is centred
at 5/6 of the core width from the core's west edge and a quarter of the spine's height
above the spine's centre line, which puts it over the gather between its east and west x
banks. The block places no cells there and its routing obstructions cover M1 to M5, so
the monitor and its wiring may use M1 to M5 inside the area. The block's own signal
routing on M6 and M7 and its supply straps on M7 to M9 may pass over it.

.. include:: generated/outline.rst

Pins
----

All NoC and AXI4-Lite pins, the interrupt, the clocks, the resets and the scan pins are on
the west edge of the top on M4 and M6, within the height of the spine. No signal pins are
on the other edges. The supply pins are the M9 straps of the top's mesh. The tile's stream,
gather and result pins, its clock, reset and test pins are on its south edge on M5, facing
the spine. Its link pins, a valid bit and a 32-bit value in each direction, are on its east
and west edges on M4, at matching heights so that neighbouring tiles connect straight
across the channel.

.. include:: generated/pins.rst

Clocks
------

============= ========== ========= =======================================================
clock         func       shift     source
============= ========== ========= =======================================================
``core_clk``  1.176 ns   10 ns     chip clock, 850 MHz
``cfg_clk``   2.352 ns   10 ns     the chip divider's half-rate output of the same source
============= ========== ========= =======================================================

``cfg_clk`` must have its rising edges on every second rising edge of ``core_clk``. The
block times the two as one family from coincident edges at its pins and has no
synchronizer between them, so they must not be driven from unrelated sources. Uncertainty
in the block's constraints is 30 ps for setup and 8 ps for hold in both modes.

The skew between the two pins comes out of the slack of the paths between the clocks. A
``core_clk`` edge that arrives later than its ``cfg_clk`` edge takes hold slack from the
paths from ``cfg_clk`` to ``core_clk`` and setup slack from those back, and a later
``cfg_clk`` edge the reverse. The worst slacks in function mode, flat with the tiles in
place, are these (flat run 13, the closing run of release 1.7):

====================== ============ ============ ============ ============
paths                  setup at SS  setup at FF  hold at SS   hold at FF
====================== ============ ============ ============ ============
``cfg_clk`` to         +197.5 ps    +673.7 ps    +250.5 ps    +81.0 ps
``core_clk``
``core_clk`` to        +366.6 ps    +722.1 ps    +403.4 ps    +232.3 ps
``cfg_clk``
====================== ============ ============ ============ ============

The block therefore tolerates ``core_clk`` up to 80 ps later than ``cfg_clk`` at its pins,
limited by hold at FF into the job capture registers, and ``cfg_clk`` up to 190 ps later
than ``core_clk``, limited by setup at SS into the same registers. These figures are on top
of the uncertainty above. Shift mode gives the same hold slacks and more setup slack.

Port timing budgets
-------------------

The budgets count from the mean clock arrival at the block's registers, not from the
clock edge at the block's clock pin. The block's constraints give every input and output
delay against a reference register of its clock whose arrival is closest to the mean
arrival of all the registers of that clock. An arrival is taken on the rising edge,
midway between the early and the late arrival, and the SRAMs, the tiles and the clock
gates are left out of the mean. An input with a budget of 500 ps must therefore be stable
500 ps after the clock edge reaches the block's registers, which is the edge at the clock
pin plus the mean insertion delay of the table below. The chip's tree must deliver the
clock to the router's registers with that insertion delay in mind.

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
registers must meet the block's budgets without a further pipeline stage. ``cfg_irq`` is
a registered level in ``cfg_clk`` and may be synchronized by the interrupt controller if
that runs on another clock.

The generated table gives, for each clock and corner, the clock arrival at the port
registers (the first register behind a budgeted input and the last one ahead of a
budgeted output), the mean over all registers that the budgets count from, and the
arrival at the reference register. Each corner was timed in a session of its own, on the
final database with that corner's SPEF. The hand-off SDC names one reference register for
each clock, chosen when it was written; its arrival is given in the last column and stays
within a few ps of the mean at every corner. For the tile, the budgeted ports are the
stream, gather, result and link ports and ``core_rst_n``, with 40% of the period outside
on inputs and 60% on outputs.

.. include:: generated/clock_arrival.rst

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
``cfg_rst_n``  8 ``cfg_clk`` cycles             the AXI4-Lite slave, the configuration
                                                registers, STATUS bits 1 to 4 and
                                                IRQ_STATUS, a running job goes on
============== ================================ ==========================================

The core reset reaches its last flop within seven ``core_clk`` cycles of the pin, through
the synchronizer, the distribution register, each tile's own register and the gate-enable
register, and the cfg reset within six ``cfg_clk`` cycles. The minimum lengths hold every
pipeline, credit counter and handshake in reset for several cycles after it is first
cleared. ``core_rst_n`` is also the reset of the NoC side of both AXI4 interfaces, and
``cfg_rst_n`` that of the AXI4-Lite master, so each partner must be reset with the
matching signal. No port accepts a transfer while the logic behind it is in reset.
Deassertion is synchronized inside the block, and the first transfer may follow on the
first cycle its port allows.

Scan and modes
--------------

The block has two modes. In ``func`` both clocks run at speed and ``test_mode`` and
``scan_en`` are 0. In ``shift`` both are 1, both clocks run at 10 ns (100 MHz), every
clock gate is forced open and both internal resets are held inactive, so ``core_rst_n``
and ``cfg_rst_n`` have no effect. A functional reset must follow the fall of
``test_mode``. ``scan_in[19:0]`` and ``scan_out[19:0]`` carry 20 chains: bits 2t and 2t+1
are tile t's two chains and bits 16 to 19 the top's own four. The top's own flops of
``core_clk`` are split into four chains of equal length by position, and the flops of
``cfg_clk`` close the chain nearest to them. The chains use the ASAP7 SDFH flop, whose
inverting output makes each chain's output its input inverted once per flop and once per
inverter on the way, so the tester's expected data must follow the last column of the
generated table. ``scan_en`` fans out to every flop and is buffered inside the block.
Capture at speed is not part of this block's modes.

.. include:: generated/scan_chains.rst

Power
-----

The top's supply pins are the VDD and VSS straps of its M9 mesh, 1.8 um wide on an 8 um
pitch for each rail, which the die's bumps feed from above. M8 straps of the same width
and pitch cross them, and M7 straps reach the cell rails on M1 and M2, the tiles' M6
supply pins and the SRAMs' M4 pins through via stacks. Nothing in the block routes a
signal on M8 or M9. The tile's supply pins are its M6 straps, on a 5.4 um pitch for each
rail.

.. include:: generated/supply.rst

The grid was analysed with bumps of 16 um at a 50 um pitch for each rail over the whole
core, each modelled as three source points on each of the two M9 straps of its rail
nearest its centre. VDD pads are centred at (9.28 + 50i, 25 + 50j) um and VSS pads at
(31.08 + 50i, 50 + 50j) um in the top's die coordinates.
Each rail may drop 3% in all, shared as 2.2% at the top and 0.8% in each tile, because the
drops of the two levels add. The 3% assumes an ideal supply at the bumps, so drop in the
package and in any grid of the chip above M9 comes on top and is the chip's to budget. For
IR analysis each 256x64 SRAM is taken at 3.5 mW and each 256x128 at 6 mW at full rate
(83 mW for the 18 macros). That share is assumed, not measured, so the top's IR drop is an
estimate.

Power at three loads
~~~~~~~~~~~~~~~~~~~~

The power figures come from the whole cluster at the typical corner: the top's final
netlist with the eight tiles' final netlists and parasitics in place, each load with the
activity of its own bench run. Full load streams with all eight tiles, the partial load
streams with two tiles (TILE_COUNT = 2), and idle keeps both clocks running with no job.
Standard-cell power at the partial load must be at most 38%, and at idle at most 12%, of
the full-load figure. The figures below come from the flat power of power run 06, the
closing run of release 1.1 (commit ca1e489), in mW at the typical corner. The hand-off
folder holds each load's report, its activity file and the bench run and window that made
it.

========================================= ============ ============ ============
figure                                    full load    two tiles    idle
========================================= ============ ============ ============
standard cells, clock tree left out       75.54        20.17        0.56
clock tree (buffers, gates, clock nets)   22.60        8.07         1.38
standard cells with the clock tree        98.14        28.23        1.94
SRAMs (estimate)                          40.30        12.03        2.32
total                                     138.43       40.26        4.26
share of full load, cells with the tree   100%         28.8%        2.0%
limit of that share                                    38%          12%
========================================= ============ ============ ============

Each SRAM is clocked only in cycles that read or write it, so at idle the SRAMs draw
2.32 mW in the kit's placeholder model, where they drew 20.62 mW with their clocks
running in release 1.0 (power run 04). The flat full load is 7.1% above the sum of the
levels measured alone, because the tile's own run measures tile 0, which heads the chain
and receives no carries (7.65 mW against 8.42 to 8.60 mW for tiles 1 to 7).

Estimates
---------

The SRAM macros have a typical timing view only, which serves at every corner with factors
taken from the kit's cells at their pins (1.625 late and 0.668 early on the read arc, 1.548
on the setup and hold values), and their power tables are the kit's placeholders. These
figures rest on them and are estimates:

* the top's setup and hold slack on paths into and out of the SRAMs, including the
  gather's SRAM read stage,
* the top's Liberty views wherever their arcs pass an SRAM,
* the SRAM rows of the power table and the totals that include them,
* the top's static IR drop, which takes the assumed SRAM power above.

The clock arrival tables and the standard-cell shares leave the SRAMs out and do not rest
on them.

Spare cells
-----------

Both levels carry spare cells in their base layers for metal-only changes. Each group
holds a clock gate with two scan flops behind it, two inverters, two buffers, two NAND2,
two NOR2, an AOI22, an OAI22, an XOR2, an AO22 and a tie pair, named
``spare_<domain>_<NN>_<instance>`` (``spare_core_05_nand2_0``, and
``u_tile_3/spare_core_05_nand2_0`` in a tile). Every input is tied low by the group's own
tie-low cell and every output is open, except the flops' QN, which stand in the scan
chains. The gate's enable is tied low and its test enable is ``test_mode``, so the spare
flops shift and capture in test and never clock in function. The tile holds 16 groups on
a 4 by 4 grid. The top's groups are placed so that every standard cell lies within 50 um
(Manhattan) of a group whose flops are on its own clock, so their count follows the
netlist (60 in release 1.2, seven of them on ``cfg_clk``). Release 1.7 uses no spare. The
table below, generated from the final layouts, lists every group with its place and
cells.

The spare cells are fixed, and the constraints of both levels time them: in function the
spare flops are held, in shift mode their gates are taken as open. A change that uses a
spare flop must open its gate, for example by moving the gate's enable to the group's
tie-high cell, and time the new paths in the functional mode of the changed constraints.

.. include:: generated/spare_cells.rst

Error interrupt
---------------

Release 1.3 added an error interrupt to the top as a metal-only change on the base layers of
release 1.2. Releases 1.4 to 1.7 hold it in the RTL of the configuration registers, as ordinary
registers behind the clock gates that synthesis inserts, with the same register map, pin
and budget.

============ === ========================== ===========================================
register     bit release 1.2                releases 1.3 to 1.7
============ === ========================== ===========================================
IRQ_ENABLE   0   DONE interrupt enable      unchanged
IRQ_ENABLE   1   reads 0, writes ignored    ERROR interrupt enable
IRQ_STATUS   0   DONE, W1C                  unchanged
IRQ_STATUS   1   reads 0, writes ignored    ERROR, W1C
============ === ========================== ===========================================

ERROR is set in the ``cfg_clk`` cycle in which STATUS.COLUMN_ERROR or
STATUS.RESPONSE_ERROR rises from 0 to 1. Since release 1.5 every error of a running job sets
its STATUS bit, so an error that comes after software cleared the bit, or after a
``cfg_rst_n`` reset, sets the bit and ERROR again, where releases 1.3 and 1.4 reported only
the first error of each kind in a job. ERROR is cleared by writing 1 and by ``cfg_rst_n``,
but not by START, and a set wins over a clear in the same cycle. The interface
document's register map gives the whole definition, and it bounds the delay from each
kind of error to ``cfg_irq``.

``cfg_irq`` is still a registered level in ``cfg_clk`` on the same pin, with the same
budget. Its new term is the enabled ERROR bit: ``cfg_irq`` is the OR over both bits of
IRQ_STATUS and IRQ_ENABLE, where release 1.2 had bit 0 alone, and it follows a set bit by
one cycle. Software that leaves IRQ_ENABLE bit 1 at 0 sees the interrupt of release 1.2.
Note that a driver that writes all ones to IRQ_ENABLE now enables the error interrupt as
well.

Hand-off views
--------------

``make handoff`` builds the hand-off folder of release 1.7, ``build/handoff/``, from the
committed sources and the final databases. The routed databases of both levels are part of
it, because the next metal-only change starts from them. It runs the flow of both levels as
far as their sources require (nothing, when the final databases are current), the generated
tables and the flat power runs. It fails when any view is missing, when a level's base
layers differ from the released base, or when a load's power run names another netlist than
the top handed off. The same script hands off a metal-only change laid on this base, with
the changed top in the base top's place and the list of the layers that it alters. It then
also fails when the changed top's netlist, DEF or GDS is the base top's own, when its
abstract differs from the base's, and when the list is missing or names a layer that a
metal-only change cannot alter.

============================ ==================================================================
folder or file               contents
============================ ==================================================================
``spmv_cluster/``,           ``LEVEL.odb``: the routed database of the final stage in the
``spmv_tile/``               router's own database format (OpenDB, schema revision 0.139). It
                             holds the base layers of release 1.7 and is the start of the
                             next metal-only change.
\                            ``LEVEL.gds``: the top with the eight tiles' layout merged in, and
                             the tile. The SRAMs appear in the top as empty cells of the kit's
                             abstracts (``fakeram_256x64``, ``fakeram_256x128``), since the
                             kit ships no layout for them.
\                            ``LEVEL.lef``: abstracts with pins and blockages of every used
                             layer
\                            ``LEVEL_CORNER.lib`` for the slow, typical and fast corners,
                             each written in a session of its own from the extracted wires,
                             without the ports' driving cells
\                            ``LEVEL.v``: the final netlist, scan stitched, filler and decap
                             cells left out
\                            ``LEVEL_CORNER.spef``: the kit has one set of extraction rules, so
                             the three corners hold the same values
\                            ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``: written from the final
                             databases with every query resolved
``power/LOAD/``              ``power.rpt``, the activity file and ``run.txt`` (the bench run,
                             its time window and commit) of the full, partial and idle loads,
                             run on the top that is handed off
``base/``                    the committed digests of release 1.7's base layers, and the
                             digests of its GDS layers where they are committed
``changed_layers.txt``       a metal-only change only: the layers that it alters
``doc/``                     these notes and their generated tables
``NOTES.txt``                what the folder holds and what rests on estimates
``MANIFEST.tsv``             every file with its size, SHA-256 and the commit it was built
                             from, whether the sources differed from that commit, the
                             release handed off and its base release with the digests' hashes,
                             the changed layers, and for each database the release of its
                             base layers, its schema revision and its base digest's hash
============================ ==================================================================

A metal-only change must be laid on exactly the base that was released. Each level's base
layers (die, rows and every instance, fill, tap cells and macros included, with its cell,
place and orientation) are summed up in a digest with one line per placement row, written
from the closing run's final DEF by ``make base-digest`` and committed as
``signoff/base/LEVEL.digest``. It covers the layers that the cells and their places
define, not the wiring and supply grid, which a metal-only change may alter. ``make signoff`` checks every rebuilt base against it and
fails on any difference, naming the rows by index and height, the macros or the die that
moved. ``make handoff`` runs the same check on the DEF that the final stage writes with each
database, and the manifest names the release of the digests that it matched. OpenROAD
releases of an older database schema cannot read the databases, so a metal-only change is
made with the router that wrote them. The flow's ECO stage lays the next change on the
final database of a rebuild of the release, and checks that database's DEF against the
digest before it routes.

The hand-off checks each Liberty view for its corner's name, voltage and temperature, and
its session's log for the cell libraries and tile views of that corner alone, and fails
on any mismatch. ``make integration-tables`` rewrites the generated tables alone.

Layers of a metal-only change
-----------------------------

The base digest covers the cells and their places. The masks of the wiring are held by a
second digest of each GDS layer, written by ``scripts/layer_digest.py`` from the closing
build of a release with ``make layer-digest`` and committed as ``signoff/base/LEVEL.layers``.
For every layer (layer
and datatype, named as in the platform's KLayout layer map, so 20/0 is M2) the shapes of
each cell are hashed in order of cell name, every shape in its exact integer coordinates
(0.25 nm) and the shapes of a cell sorted. The vias that a cell places count as shapes on
their cut and metal layers, so a via added by a change shows on V1, M1 and M2 and not as a
new placement. Every other placement, a cell and its transformation, forms an entry of its
own. Each file gives counts and hashes per layer, and the same per hierarchical cell (the
top and the tile) and for the library cells taken together, so that a report can say where
a layer differs. Reading the top's GDS takes about a minute and 2 GB.

===================== =================================================== ================================
target                compares                                            passes when
===================== =================================================== ================================
``layer-check``       both levels' ``build/LEVEL/final/LEVEL.gds`` with   every layer and the placements
                      ``signoff/base/LEVEL.layers``                       are equal
``eco-layer-check``   ``build/spmv_cluster_eco/final/spmv_cluster.gds``   the placements and every layer
                      with ``signoff/base/spmv_cluster.layers``           not named in the change's
                                                                          ``layers.txt`` are equal, and
                                                                          each named layer differs
===================== =================================================== ================================

The report has one line per layer, equal or differing, with its shape counts in the release
and now and the cells in which it differs. ``make signoff`` runs ``layer-check`` beside
``base-check`` and the ECO stage's table selftest. A layer that is named in the change's
list and did not change fails, so that the list, the ``[frozen]`` ``layers`` key of the
changed top's sign-off configuration (every routing and cut layer not in the list) and the
masks named for the change agree. A GDS or digest that cannot be read, a shape or line that
cannot be parsed, a layer name that neither the digest nor the layer map knows and an empty
list fail. ``make layer-check-selftest`` writes a digest of the tile's GDS and moves one
wire or one cell in copies of it: an M2 wire passes while M2 may change, and an M3 wire or
a logic cell moved as well fails.

The sign-off command's DRC runs the deck on windows of the die. The die is cut into the
fewest windows of 10 um, stretched to fit it from its origin (46 by 34 windows of 9.821 by
9.839 um on the top, 11 by 7 on the tile), and each window file holds every shape that
touches its window grown by about 0.6 um. A draw takes a fifth of the top's windows, weighted
toward the spine's logic, and a further draw with ``--seed N`` takes others.
``scripts/drc_changed.py`` compares the base GDS with the changed one shape by shape,
finds the windows that an added or removed shape or placement touches, places each window
file of the given runs on the same grid from its cuts, and fails while a changed window is
not drawn, on a marker, on a run of another GDS and on a window count that differs from the
run's report. ``make drc-changed`` runs it on the changed top with its own sign-off run and
any further draws of it (``ECO_DRC_RUNS``). ``make drc-changed-selftest``
moves one M2 wire in a copy of the tile, in a window that the tile's sign-off draw left out
(it must fail) and in one that it drew (it must pass).

In DRC run 05 a draw depended on the seed alone. Seed 1 drawn again, on release 1.2's GDS
and on a copy with one shape added, gave the same 313 windows in the same order, and draws
without a seed under another configuration's name, with and without one setting changed,
gave the windows of release 1.2's sign-off draw. A changed top's own run therefore draws
the windows of the base's sign-off run. A window file is written in the first minutes of a
draw, long before the deck has run on it, so the windows of a seed can be learned by
stopping its draw once the files are written (about four minutes, ``make
top-drc-preview-N``), on the changed GDS or the base. ``make drc-changed`` names, against
every window left out, the stopped draws that hold it, and only those seeds need a full draw
(about 40 minutes at three threads). The check reads both GDS files of the top in about two
minutes and 4 GB.

The windows do follow the layout as well, but only in part. Seeds 1 to 17 and the draw with
no seed, previewed on release 1.4's GDS, drew 282 to 292 of the 313 windows that they drew on
release 1.3's (DRC run 07). A preview therefore holds for the GDS that it was run on.

The whole die is covered in the same way. ``make -j 3 drc-seed-tables`` previews the draw
with no seed and seeds 1 to 220 of the top and 1 to 60 of the tile on the final GDS, three at
a time with one thread each, and keeps the windows of each draw as a line of
``tests/cases/drc_seeds`` with the digest of that GDS. ``make drc-seed-choice`` starts from
the windows of the draw with no seed, which the sign-off run makes anyway, and on the top
from those of seed 1 as well, which ``make signoff`` draws on every GDS before any preview of
it exists (``SIGNOFF_DRC_SEEDS``). It then takes one seed at a time, the one that adds the
most windows not yet drawn. The top may take up to 24 seeds, of which ``DRC_MOST_SEEDS``
holds the number drawn for a release (4 for release 1.7), and the tile as many as it takes
to draw all its windows. The choice stands in
``DRC_SEEDS`` and ``TILE_DRC_SEEDS``, and ``make top-drc-draws tile-drc-draws`` draws it on
the final GDS.

``make drc-coverage`` places every window file of the sign-off run and of these draws on the
grid. It fails on a marker of a judged rule in any draw, on a draw of another GDS, on less
than 80% of the windows drawn and on a window that is neither drawn nor listed in
``spmv_cluster_left.txt``. That list, written by ``make drc-windows-left`` from the tables and
the final layout, gives every window left with its box, its kind (spine logic, tile, SRAM,
tile edge, filler or empty) and what it holds. It carries the digest of the GDS that it
describes, so it is written again for each new GDS of the top. ``make tile-drc-coverage``
needs every window of the tile drawn. ``make drc-coverage-selftest`` feeds the check a draw
of another GDS, a draw whose report counts two markers, a list with one window taken out and a
list made on another GDS, and each must fail with its own message.
