Power run 03: the whole cluster measured flat at three loads
============================================================

Power runs 01 and 02 added the top's own figure to eight tile figures, each tile measured
in its own configuration and the six idle tiles of the partial load taken at the idle
run's figure. ``make flat-power`` now measures the cluster as one netlist: the top's final
netlist with the eight tiles' netlists and typical SPEF in place, each load's activity from
one gate-level run of the bench (``+test=workload``, ``partial``, ``idle``) over the window
that the run prints, at the typical corner. This run used the layouts of top run 09 and
tile run 09 (25 contexts), so it compares the two methods on the same layout.

========================== ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle
========================== ============ ============ ============
Standard cells, no tree    74.19        20.43        0.47
Clock tree                 23.14        8.62         1.46
Cells and tree             97.32        29.04        1.92
SRAMs (estimate)           44.17        43.77        20.62
Share of full load         100%         29.8%        2.0%
Sum of levels (run 02)     100%         31.9%        2.1%
========================== ============ ============ ============

The flat full load is 5.8% above the sum of the levels. Tiles 1 to 7 draw 8.14 to
8.32 mW each, tile 0 only 7.46 mW: tile 0 heads the chain and receives no carries, and it
is the copy that the tile's own run measures, so eight times its figure understates the
cluster. The top's own cells agree within 0.2 mW at full load and idle.

The SRAM figures rest on the kit's placeholder Liberty, which charges every clock edge
whether or not the macro is enabled, and are estimates. At idle the eight x banks' clocks
run at full rate, about 18 mW of the 20.6 mW of SRAM power in that model; the y banks and
stream buffers are gated off. The limits judge standard cells only, so this does not
enter the ratios. Glitches are not counted, since the activity comes from a zero-delay
run.
