Top run 06: power at three loads, and the first whole sign-off run
==================================================================

The top of run 05 was taken through the whole sign-off run, and through the power check
alone with each of the bench's three power runs. The bench run that gives the activity
is chosen by ``power_run`` in ``signoff/spmv_cluster.toml`` (``-D power_run=test=partial``),
and power is averaged over the window that each run prints: from the first to the last
y beat of the job, or the idle stretch after reset.

Power at three loads
--------------------

Each tile counts at the top as a macro with the power of its own sign-off run, 6.818 mW
(the workload of ``u_tile_0``), whatever the top's load, and its instances show 0 W in
``power/instances.tsv``. The SRAMs count as Liberty's power plus the fixed 3.5 or 6 mW of
``power.macro_mw``. ``macro_power_mw`` holds both, so the standard-cell power below, the
total less the macros, is that of the top's own cells alone, without the tiles' cells.

============================= ============ ============ ============
Figure                        Full load    Two tiles    Idle
============================= ============ ============ ============
Window                        9,755 ns     4,676 ns     2,352 ns
Total power                   214.64 mW    195.32 mW    159.44 mW
Macros (SRAMs, tiles)         181.76 mW    181.37 mW    158.17 mW
Standard cells of the top     32.88 mW     13.96 mW     1.28 mW
Clock power                   6.54 mW      4.37 mW      1.03 mW
Share of full load            100%         42.4%        3.9%
Limit                                      38%          12%
============================= ============ ============ ============

``make power-ratio`` with ``POWER_FULL``, ``POWER_PARTIAL`` and ``POWER_IDLE`` set to the
three folders::

  power ratio: standard-cell power full 32.882 mW, partial 13.956 mW, idle 1.276 mW
  power ratio: idle/full 3.9% (limit 12%), partial/full 42.4% (limit 38%) FAIL

The idle figure holds. The two-tile figure misses by 4.4 points on the top's cells, and
it leaves out the tiles, which hold most of the cluster's cells. Their share at partial
load and idle is not measured: the tile's own run gives one figure at full load only, so
the ratio of the whole cluster needs the tile's power at each load as well.

Whole sign-off run
------------------

Still running when this record was written. Checks already judged:

======================= ======== ==============================================================
Check                   Verdict  Figure or finding
======================= ======== ==============================================================
size                    FAIL     61,281 cells, buffers and ties aside, at most 54,000 (36,000 planned)
structure               FAIL     28 constant outputs and 13 unread inputs not listed; passes with the [[allow]] entries added since
design, bench           PASS     15 of 15 bench items
coverage, equiv, rtl    PASS
crossings               PASS
placement, grid, macros PASS
lvs                     PASS     tiles traced to their pins; SRAMs as black boxes
parasitics, slack       PASS
electrical, corners     PASS
power, ir               PASS     IR drop 1.23% VDD
======================= ======== ==============================================================

The DRC windows finished so far hold markers of rules that are not on the stock list:
``V6.S.1-2-3`` (9,520 in 35 of 322 windows, on the M7 straps over cell rows, such as at
x = 371.4 um, where pdngen's via stacks from M7 down to the rails put V6 cuts 34 nm apart),
``GCUT.AUX.1`` (115, at the edge between two abutting decap cells, such as ``DECAPx10`` and
``DECAPx6`` at x = 373.842 um), ``M4.W.5``, ``M2.A.1`` and ``V1.M2.EN.2`` (66, 10 and 9), and
1,840 markers whose rule name is empty. The drc check will therefore fail. The stacks'
V6 spacing was there before this series of runs, since the top's DRC had not run; the
decap markers come from the new fill.

Not run or not judged yet: drc to its end, gatesim, mutants, levels, goals and record.
