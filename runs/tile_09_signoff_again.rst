Tile run 09: the unchanged tile signed off again
================================================

Top run 08 failed its levels check, because the tile's sign-off report lists every RTL
and bench file of the shared top-level bench among its inputs, and the top's RTL had
changed since tile run 08 (``cfg_regs``, ``job_control``, ``spmv_cluster``). The bench
had also gained the rows run's random-rows case since. The tile's RTL, netlist and
layout are those of tile run 08.

The whole run (``signoff run signoff/spmv_tile.toml --record``, 14 minutes on eight
threads beside a DRC run of the top) gave SIGNOFF PASS, 26 checks passed and frozen,
macros, antenna, rebuilt, levels, goals and faults not applicable.

================================ ============ ============
Figure                           Run 08       Run 09
================================ ============ ============
Verdict                          PASS         PASS
Setup slack, func, SS            +57.1 ps     +57.1 ps
Hold slack, FF                   +8.3 ps      +8.3 ps
Synthesized cells                22,657       22,657
Power (workload, TT)             6.82 mW      7.45 mW
================================ ============ ============

The power on the workload run differs from run 08's record although layout and run are
the same; the tile's separate power run of the previous session
(``-D power_run=test=workload``) had already given 7.453 mW, and power run 01 used that
figure. The cause of run 08's lower figure was not traced.
