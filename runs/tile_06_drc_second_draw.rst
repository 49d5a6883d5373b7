Tile run 06: second DRC draw on the tile with 25 contexts
=========================================================

The sign-off DRC checks 36 windows of 10 um drawn at random, of the 77 that the tile with
25 contexts has. The routed tile of run 05 was checked with another draw
(``--only drc --seed 7``)::

  PASS  drc          3 of 3 items passed, 195 s
        note: the deck ran on 36 of the die's 77 windows; --seed draws others
        note: 16208 markers lie in 10 rules that stock blocks break too, and are not judged

========================= =========== ===========
Figure                    First draw  Second draw
========================= =========== ===========
Windows checked           36 of 77    36 of 77
Markers outside stock     0           0
Markers in stock rules    17,050      16,208
========================= =========== ===========

The two draws overlap, and which windows neither covered was not worked out, so some of
the die has had no DRC.
