Tile run 07: clock-gate test enables on test_mode
=================================================

The scan swap after the floorplan now connects the test enable of every clock gate that
synthesis inferred (999 of them) to ``test_mode``, where synthesis had tied it low. The
tile was built again from the floorplan with the back end unchanged, and the sign-off
run's timing, layout and deck groups passed::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 77 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  SIGNOFF PARTIAL spmv_tile (not signed off): 15 passed; not applicable: macros, antenna

The tree grew from 404 to 468 buffers. The routed tile read 8.5 ps of hold in the flow,
just above the ECO stage's margin of 8 ps, so the ECO stage left it unchanged, and the
sign-off timer read 8.3 ps. Global routing left 16 gcell edges over the capacity adjusted
by 25%, all within the real track count, and the router finished with no violation.

================================ ============ ============
Figure                           Run 05       Run 07
================================ ============ ============
Setup slack, SS (func)           +49.8 ps     +39.0 ps
Hold slack, FF                   +9.1 ps      +8.3 ps
DRC markers outside stock rules  0            0
Placed cells (without fill)      27,228       25,998
Cell area                        4,691.6 um2  4,640.0 um2
Utilization                      71.4%        70.7%
Clock skew, slew at TT           33 ps, 35 ps 32 ps, 38 ps
Port skew                        13 ps        15 ps
Power, typical, workload         6.74 mW      6.71 mW
IR drop                          0.23%        0.23%
================================ ============ ============

The DRC deck saw 36 of the 77 windows, and no second draw was made on this layout. The
hold slack leaves 2 to 4 ps once flat timing at the top reads it 4 to 6 ps worse. The
function and logic groups, among them equivalence of the moved test enables, were not
run.
