Spare run 03: spares after the error interrupt, and the change's constraint report
===================================================================================

The changed top of release 1.3 (``spmv_cluster_irq``: the ECO stage's final database,
netlist, SPEF and mode constraints) was checked for what the change leaves of the spares
and for how its new logic is timed. Nothing here changes the layout or the constraints.

The ECO stage's output came from commit c708f24 with the mapping table of 22 cells and
42 nets that main committed later unchanged. Its read-back database still had the LEF's
layer resistance and capacitance, which b31dc6e replaced by the base's. The read-back
(``flow/eco_read.tcl`` as of b31dc6e) and the base's final stage in the patched copy were
run again on that stage's routed DEF in this branch's build folder. The netlist and DEF
came out the same byte for byte, the SPEF did not, and the final stage's worst setup slack
rose from 19.7 to 22.5 ps (hold 9.5 to 9.4 ps). Every figure below is from the rebuilt
final files.

Spares used and left
--------------------

``make spare-table-irq`` runs the reach check on the changed top and then
``scripts/spare_table.py --cells``, which writes ``doc/generated/spare_cells_1_3.rst``.
A spare counts as used where the changed netlist wires it otherwise than its group left it
(an input off the group's tie-low, an output driving a net). The 22 spares found so are
exactly those of the mapping table, each of the table's kind, in groups ``spare_cfg_01``
to ``spare_cfg_03``::

  spare table: 22 spares used in spare_cfg_01, spare_cfg_02, spare_cfg_03, no kind short within 50 um, written to doc/generated/spare_cells_1_3.rst PASS

The reach check takes each group's centre over its unused cells (``USED_CELLS``). The
changed top keeps every cell within reach of unused spares on its own clock::

  reach: 22 used spares left out, each group's centre taken over its unused cells
  reach: cfg_clk 1957 cells, 7 groups, farthest 19.9 um (load_slew41557)
  reach: core_clk 81408 cells, 53 groups, farthest 44.9 um (hold34843)
  reach: PASS 60 groups, every cell within 50 um of a group on its clock

================================= ============== ==============
Figure                            Release 1.2    Release 1.3
================================= ============== ==============
Spare cells of the top, used      0 of 1,020     22 of 1,020
``cfg_clk`` groups with a use     none           01, 02, 03
Farthest cell, ``cfg_clk``        20.0 um        19.9 um
Farthest cell, ``core_clk``       44.9 um        44.9 um
NAND2 left within 50 um           10             5
Groups within 50 um with both     5              4
flops, gate and tie-high free
================================= ============== ==============

Five ``cfg_clk`` groups lie within 50 um of the configuration block's registers. By the
trial's rule, at least the count of each kind that the change used must be left there,
and they hold another change of the same size. NAND2 has no margin (5 left against 5
used), so a larger change would take NAND2 from the two far groups (59 and 79 um) or be
mapped onto other kinds. The three groups that the change used lost their gate and flops
in ``spare_cfg_03`` only, and four groups near the block still hold a whole register pair.

Constraint report
-----------------

``make eco-constraints`` runs ``scripts/eco_constraints.tcl`` in the patched copy, in each
mode at SS and FF. It checks that the gate's and flops' clock pins get ``cfg_clk``, that
each flop's D is an endpoint and its CLK a startpoint with a setup and a hold check and a
slack, that a setup and a hold path runs through every used logic cell's output, that no
pin of a used cell has a case value or a constant other than its test enable and the
gate's tied enable, and that no exception of the written constraints names a used cell.
It runs once in the layout tool on the final database with the patched constraints, and
once in OpenSTA on the hand-off netlist and mode constraints, with the sequential
libraries read as flat timing reads them::

  eco-constraints layout_func_slow: constraints: PASS func mode at the slow corner, 2 flops, 1 gate and 18 logic cells timed with no exception
  eco-constraints sta_shift_fast: constraints: PASS shift mode at the fast corner, 2 flops, 1 gate and 18 logic cells timed with no exception

All eight runs passed. Their worst figures over the change's paths:

=========================== ============ ============ ============ ============
ps                          func SS      func FF      shift SS     shift FF
=========================== ============ ============ ============ ============
Setup, worst new path       +340.6       +708.1       +9,047.5     +9,521.6
Hold into ``cfg_irq``       +151.2       +65.3        +151.2       +65.3
Hold into the used flops    +157.0       +70.8        +157.0       +70.8
Hold out of the used flops  +109.5       +43.8        +109.5       +43.8
=========================== ============ ============ ============ ============

The worst setup path in function runs from ``u_job_control.core_busy`` (``core_clk``)
through the STATUS.RESPONSE_ERROR next-state gate (``_67217_``), ``spare_cfg_01_ao22`` and
``spare_cfg_01_nor2_1`` into ``spare_cfg_03_dff_0/D``, so it is the base's path into that
STATUS flop with two gates more. The worst hold out of the used flops is the scan path
from ``spare_cfg_03_dff_1/QN`` to the next chain flop. OpenSTA's worst figures are within
4 ps of the layout tool's (hold into ``cfg_irq`` +154.4 and +66.6 ps), and every path
ended at the same kind of check in both. The patched constraints hold 122 exceptions and
case settings in function and 63 in shift, and none names a used cell. The test enables
read 0 in function and 1 in shift, and the gate's enable reads 1 from its tie-high.

``make eco-constraints-selftest`` ran the report on release 1.2's constraints, which must
fail in both modes. It did::

  selftest eco-constraints func: failed as it must: constraints: FAIL spare_cfg_03_dff_0/QN held at 0 by case analysis
  selftest eco-constraints shift: failed as it must: constraints: FAIL spare_cfg_03_gate/ENA held at 1 by case analysis

In function that run found 40 problems: the held outputs, the two settings that name
them, and the new paths behind them, which have no path or a constant input.

The tied clock gate in OpenSTA
------------------------------

The kit's clock gate has a condition on its falling arc from CLK to GCLK, with which
OpenSTA passes no rising edge through a gate whose enable or test enable is held at 1. The
used gate's enable is on its group's tie-high, so this applies to it. The layout tool
times the two flops behind it on the kit's libraries, as the table above shows. OpenSTA
read with the kit's libraries as they are (the third run in each mode, at SS, reported
and not judged) leaves both flops untimed, although their clock pins still show
``cfg_clk``::

  constraints: spare_cfg_03_dff_0/CLK clocked by cfg_clk
  constraints: FAIL spare_cfg_03_dff_0/D: no setup path -to spare_cfg_03_dff_0/D
  constraints: FAIL spare_cfg_03_dff_0/CLK: no setup path -from spare_cfg_03_dff_0/CLK
  constraints: FAIL spare_cfg_01_ao22/Y: no setup path -through spare_cfg_01_ao22/Y
  eco-constraints sta_kit_func_slow: constraints: FAIL 32 problems in func mode at the slow corner
  eco-constraints sta_kit_shift_slow: constraints: FAIL 40 problems in shift mode at the slow corner

Every path into, out of or through the flops is lost there, and the hold into
``cfg_irq`` then reads +179.3 ps from the base's IRQ_ENABLE bit 0, where the timed
figure is +151.2 ps from the ERROR flop. In shift mode the base's own gates, whose test
enable is held at 1, lose their flops the same way, as the missing paths into
``cfg_axi_rdata[1]`` show.
Flat timing and the sign-off timer read the library without that condition, and the
report passes on that copy. The clock pin's clock alone therefore proves nothing about
this gate, which is why the report also requires each flop to launch a checked path.

Left open and unchecked
-----------------------

* The figures come from this branch's rerun of the read-back and final stage, not from
  the lead's build, which had not been run again with b31dc6e when this was written.
* A user of the hand-off with OpenSTA and the kit's libraries as they are will see the
  ERROR and IRQ_ENABLE bit 1 flops untimed. The hand-off notes should say so.
* The constraint report judges the typical corner in neither mode, and flat timing with
  both levels' netlists on the changed top was not run here.
* The reach check counts a partly used group at the centre of its unused cells, whatever
  kinds remain; the room for another change is judged by kind over the near groups, not by
  a mapping, so wire lengths of a second change are not estimated.
