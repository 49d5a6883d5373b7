Tile run 03: route on M2 to M5, ECO on hold
===========================================

The tile was routed again with M2 as the router's lowest layer, and the ECO stage
repaired hold on the extracted routed tile (289 buffers, 49 cells resized). The sign-off
run's timing, layout and deck groups all passed::

  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 60 windows; --seed draws others
        note: 17318 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  SIGNOFF PARTIAL spmv_tile (not signed off): 15 passed; not applicable: macros, antenna

Setup is met at SS by 47 ps and hold at FF by 10 ps in both modes. The flow's own
extracted figures were within 1 ps of the sign-off timer's for hold and 13 ps
optimistic for setup (33 ps against 47 ps, the flow being the more pessimistic). The
tree gives 33 ps of skew, 35 ps of clock-pin slew at the typical corner against the
limit of 60 ps, and 12 ps of port skew.

================================ ========== ==========
Figure                           Run 02     Run 03
================================ ========== ==========
Setup slack, SS                  +51.5 ps   +46.6 ps
Hold slack, FF                   +7.8 ps    +10.2 ps
DRC markers outside stock rules  1          0
Router violations                0          0
Cells placed (without fill)      21,644     21,933
Cell area                        3,724.5    3,747.0 um2
Utilization                      71.0%      71.4%
Power, typical, workload         5.26 mW    5.28 mW
IR drop                          0.18%      0.18%
================================ ========== ==========

Not judged by this run: the function and logic groups (bench, gate simulation,
equivalence, crossings), the lock and the project checks. The DRC deck saw 36 of the 60
windows; a second draw of windows was run on its own (run 04). The IR drop is fed over
all M6 straps of the tile, which the top's M7 straps reach only where they cross. The
three SPEF files hold the same parasitics, since ASAP7 has one set of extraction rules.
