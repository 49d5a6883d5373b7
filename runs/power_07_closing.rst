Power run 07: the closing run of release 1.2, three loads measured flat
=======================================================================

``make signoff`` at commit b1c717c measured the cluster of top run 18 and tile run 15 as one
netlist (``make flat-power``): the top's final netlist with the eight tiles' netlists and
typical SPEF in place, each load's activity from one gate-level run of the bench over the
window that the run prints, at the typical corner. The spare cells' 2,444 open outputs
carry no wire and count apart from the drivers without parasitics (top run 17). The
run's lines::

  flat power: idle: 2584 unannotated and 0 partially unannotated drivers on 320853 nets, 2444 of them open outputs of spare cells, 0.044% without parasitics (limit 0.1%)
  power ratio: flat, cells and tree   idle/full   2.7%   partial/full  29.4%
  power ratio: idle/full 2.7% (limit 12%) PASS
  power ratio: partial/full 29.4% (limit 38%) PASS

========================== ============ ============ ============ ============
mW, typical corner         Full load    Two tiles    Idle         Idle, 1.1
========================== ============ ============ ============ ============
Standard cells, no tree    73.97        19.78        0.61         0.56
Clock tree                 22.87        8.67         2.02         1.38
Cells and tree             96.83        28.45        2.63         1.94
SRAMs (estimate)           40.42        12.06        2.32         2.32
Total                      137.26       40.51        4.95         4.26
Share of full load         100%         29.4%        2.7%         2.0%
Limit                                   38%          12%
========================== ============ ============ ============ ============

Against release 1.1 (power run 06: 98.14, 28.23 and 1.94 mW of cells and tree), the full
load is 1.3% lower and two tiles 0.8% higher, within the spread that a new placement
gives. The clock tree at idle draws 2.02 mW against 1.38: it now reaches 188 spare clock
gates (16 in each tile, 60 at the top), whose clock pins switch in every cycle while the
spare flops behind them stay still, and the buffers that reach them. That split was
reasoned from the netlists, not measured apart. The SRAM figures rest on the kit's
placeholder Liberty and are estimates, and glitches are not counted.
