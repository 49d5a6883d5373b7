Tile run 04: second DRC draw, tree limits moved to the make include
====================================================================

The sign-off DRC checks 36 of the tile's 60 windows of 10 um, drawn at random. The
layout of run 03 was checked again with another draw (``--only drc --seed 7``)::

  PASS  drc          3 of 3 items passed, 283 s
        note: the deck ran on 36 of the die's 60 windows; --seed draws others
        note: 17073 markers lie in 10 rules that stock blocks break too, and are not judged

The clock tree stage had given the tree builder its slew and skew aims as options of
its own, which OpenROAD's command does not have. They now come from the make include as
``CTS_ARGS``, so that the flow script keeps to OpenROAD's commands. Setting the slew aim
with ``set_max_transition -clock_path 50`` in the session instead was tried at the clock
tree stage and rejected: the builder then aimed at 38.5 ps.

====================== ====================== ==================================
Figure after the tree  options (kept)         set_max_transition -clock_path 50
====================== ====================== ==================================
Clock buffers          353                    876
Skew, slew at SS       34 ps, 50 ps           25 ps, 39 ps
Hold buffers           816                    1,090
Setup slack (placed)   +36.0 ps               +42.5 ps
====================== ====================== ==================================

With the options passed from the make include, the tree stage wrote the same database
byte for byte as before, so the routed tile of run 03 stands. The two draws of windows
overlap, and which windows neither draw covered was not worked out.
