DRC run 05: how the sign-off command draws its windows
======================================================

The changed top must have every DRC window that holds a changed shape drawn, so the choice of
further draws depends on how the sign-off command picks its windows. Four draws of the top
were started on release 1.2's closing GDS and stopped once their window files were written,
three to four minutes into each; the deck had run on a few windows only, and no marker was
judged. Each window file was placed on the die's grid by ``scripts/drc_changed.py`` from the
cuts that it holds.

=================================================== ============== ==========================
draw                                                GDS            windows
=================================================== ============== ==========================
``--seed 1`` again                                  ee304a3ced92   the 313 of seed 1, in the
                                                                   same order
``--seed 1``                                        copy with one  the 313 of seed 1, in the
                                                    10 um box      same order
                                                    added on 31/0
no seed, configuration copied as                    ee304a3ced92   the 313 of release 1.2's
``spmv_cluster_irq``                                               sign-off draw, in the same
                                                                   order
no seed, the same with ``power_run`` set to the      ee304a3ced92   the 313 of release 1.2's
idle run                                                           sign-off draw, in the same
                                                                   order
=================================================== ============== ==========================

In these draws the windows depend on the seed alone, not on the GDS file, the
configuration's name or one of its settings. The window files are cut within the first four minutes of a draw, while
the deck takes about 40 minutes at three threads, so a seed's windows can be learned by
stopping its draw. Untested are a configuration with other tables (the changed top's adds
a ``[frozen]`` table and names other files) and a die of another size.

The grid is the die cut into the fewest windows of 10 um, stretched to fit it from its
origin: 46 by 34 windows of 9.821 by 9.839 um on the top, 1,564 in all, as the report
counts. Every cut in a window file lies within its window grown by 0.618 um at most, and
whole cells and long wires that touch it come along. Every window file of the three draws
of release 1.2 (DRC run 04) and of these four found exactly one window of the grid.

The draws are weighted. Of the 313 windows of each of release 1.2's three draws, 121 are in
all three, and the first six windows of every draw are the same, in the same order. The
configuration registers and the five ``cfg_clk`` groups over them (columns 0 to 3, rows 13
to 15) are all in the sign-off draw; group 05 (column 0, row 7) is only in seed 1's.

====================== ======================== ==========================
cells                  windows (column, row)    drawn by
====================== ======================== ==========================
``spare_cfg_00``       (0, 14)                  sign-off, seeds 1 and 2
``spare_cfg_01``       (3, 13)                  sign-off, seeds 1 and 2
``spare_cfg_02``       (2, 14), (2, 15)         sign-off, seeds 1 and 2
``spare_cfg_03``       (1, 13)                  sign-off, seeds 1 and 2
``spare_cfg_04``       (3, 14)                  sign-off, seed 2
``spare_cfg_05``       (0, 7)                   seed 1
``spare_cfg_06``       (0, 18), (0, 19)         seeds 1 and 2
``u_cfg_regs``         (0..3, 13..14), (0, 15), sign-off
                       (2, 15)
====================== ======================== ==========================

Seeds 3 to 9 were then drawn in the same way on the rebuilt GDS of base run 02, three at a
time with one thread each, and stopped when the deck started, about four minutes into each
(seeds 3 to 8 by a script outside the repository; ``make top-drc-preview-N`` now does the
same, and did it for seed 9). Their window files stay in ``build/signoff/preview-seedN`` for
``drc_changed.py --preview``. Each further seed adds fewer windows:

========== ============= ================= =============
draw       new windows   windows drawn     share of 1,564
========== ============= ================= =============
sign-off   313           313               20.0%
seed 1     147           460               29.4%
seed 2     122           582               37.2%
seed 3     94            676               43.2%
seed 4     72            748               47.8%
seed 5     68            816               52.2%
seed 6     61            877               56.1%
seed 7     52            929               59.4%
seed 8     45            974               62.3%
seed 9     41            1,015             64.9%
========== ============= ================= =============

Of these ten draws, 48 windows are in every one. Over the configuration block (columns 0
to 4, rows 12 to 16) most windows are in six or more of the first nine, and every window of the
configuration registers and of groups 00 to 04 is in the sign-off draw.

The check itself was tried on the top with release 1.2's GDS as the changed layout and a
copy with one short M2 wire moved by 0.144 um as the base. With the wire in window (0, 14)
it passed against the sign-off draw and seeds 1 and 2 in 2 minutes 14 seconds; with the wire
in window (0, 7) it failed against the sign-off draw alone, and ``--preview`` named the
stopped draw of seed 1 as holding it::

  drc of changed windows: window column 0 row 7 (0.00 68.87 9.82 78.71 um): 2 changed on M2, not drawn FAIL (the draw of .../top-drc-seed1 holds it)
  drc of changed windows: FAIL (1 of 1 window with changed shapes not drawn)

``make drc-changed-selftest`` on the tile's sign-off draw failed on a wire moved in window
(5, 1), which that draw left out, and passed one moved in a drawn window.
