Tile run 05: the tile with 25 contexts
======================================

The tile's RTL changed to 25 accumulator contexts while runs 01 to 04 were made, which
brings the netlist from 5,148 to 6,371 flops and from about 3,400 to 3,830 um2 of
synthesized cells. The whole flow was run again from synthesis, unchanged, and the
sign-off run's timing, layout and deck groups passed on the new tile::

  PASS  drc          3 of 3 items passed
        note: the deck ran on 36 of the die's 77 windows; --seed draws others
  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PARTIAL: 15 passed; not applicable: macros, antenna

The floorplan grew with the netlist at the same 58% starting utilization, to a core of
102.8 x 64.3 um. The tree has 404 buffers, hold repair added 963 buffers after the tree,
and the ECO stage 377 more with 26 cells resized on the extracted routed tile, where
hold had read 6.8 ps against the margin of 8 ps. Global routing left 9 gcell edges over
the capacity adjusted by 25%, all within the real track count, and the router finished
with no violation.

================================ ============ ============
Figure                           Run 03 (16)  Run 05 (25)
================================ ============ ============
Setup slack, SS                  +46.6 ps     +49.8 ps
Hold slack, FF                   +10.2 ps     +9.1 ps
DRC markers outside stock rules  0            0
Placed cells (without fill)      21,933       27,228
Cell area                        3,747.0 um2  4,691.6 um2
Utilization                      71.4%        71.4%
Die                              92.8 x 58.6  103.9 x 65.3 um
Clock skew, slew at TT           33 ps, 35 ps 33 ps, 35 ps
Port skew                        12 ps        13 ps
Power, typical, workload         5.28 mW      6.74 mW
IR drop                          0.18%        0.23%
================================ ============ ============

The run was made once on a copy of the build and once on ``build/spmv_tile``, whose
files were the same byte for byte, with the same result (``build/signoff/tile-backend``).
The tile's outline changed, so the top's floorplan has to be made again with the new
views. The DRC deck saw 36 of the 77 windows in that run, and another 36 in a second draw
(``--seed 7``, run 06). The function and logic groups were not run.
