DRC run 06: every window that the release 1.3 change touches, drawn with no marker
===================================================================================

On the closing run's build, the changed top's sign-off run (top run 21) drew release 1.2's
313 windows, as DRC run 05 foresaw, and a further draw with seed 1 (``make irq-drc-draws
ECO_DRC_SEEDS=1``) drew 313 others; both passed with no marker of a judged rule. ``make
drc-changed`` then compared the changed top's GDS with the rebuilt release 1.2 top's::

  drc of changed windows: 1697 shapes and placements differ on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6, in 10 of the 1564 windows
  drc of changed windows: window column 3 row 12 (29.46 118.07 39.28 127.91 um): 1 changed on M2, drawn by build/signoff/irq-drc-seed1
  drc of changed windows: PASS (10 windows with changed shapes, every one drawn by 2 runs with no marker)

======================= ================= ================= ==============================
window (column, row)    changed shapes    layers            drawn by
======================= ================= ================= ==============================
(0, 13)                 67                M3 to M6          sign-off, seed 1
(1, 13)                 502               M1 to M7          sign-off, seed 1
(1, 14)                 50                M2 to M7          sign-off, seed 1
(1, 15)                 5                 M6, M7            sign-off, seed 1
(2, 13)                 143               M2 to M7          sign-off
(2, 14)                 83                M2 to M6          sign-off, seed 1
(2, 15)                 351               M1 to M6          sign-off, seed 1
(3, 12)                 1                 M2                seed 1
(3, 13)                 526               M1 to M7          sign-off, seed 1
(3, 14)                 25                M2, M4, M5        sign-off
======================= ================= ================= ==============================

The layers of each window are those of its changed shapes, vias with their cut layers. The
check takes the windows that a changed shape touches, not their 0.6 um neighbours, and it
judges the markers by the report's counted figure only, so markers of the 16 rules that
stock blocks break are not looked at inside the changed windows. The rest of the changed
top was drawn on the sign-off draw's and seed 1's windows alone.
