Top run 17: the first closing run of release 1.2, flat power failed
===================================================================

The first closing run of release 1.2, one ``make signoff`` on a fresh clone of commit
bfb3b61 with an empty build folder (85 minutes), gave SIGNOFF PASS at both levels (tile
run 14: 27 passed; top run 17: 29 passed), and flat timing in both modes at SS and FF,
the own checks of the final netlists (verify) and the base check passed. Flat power failed
at all three loads before measuring::

  flat power: idle: 2584 unannotated and 0 partially unannotated drivers on 320853 nets, 0.805% without parasitics (limit 0.1%)
  flat power: FAIL 0.805% of drivers without parasitics, over the limit of 0.1%
  power ratio: FAIL (no power report build/power/flat/full/power.rpt)

The 2,444 open outputs of the spare cells (208 in each tile, 780 at the top) have no wire,
so the extractor writes nothing for them, and flat power counted them with the other
drivers without parasitics. Flat timing had been taught this kind (flat run 07), flat
power had not. Flat power now counts a spare cell's open output apart, where its pin
reaches nothing, and fails a spare output that reaches a pin without parasitics, with a
selftest case for it. On this run's build the idle load then passed with 0.044% of the
drivers without parasitics.

The same commit also wrote the top's GDS with the time of the merge, so its two builds of
one layout gave two files, and the DRC draws of one build could not be counted with the
other's sign-off draw; the top's merge now writes no time stamps, as the tile's did. Commit
b1c717c carries both fixes and adds flat timing's report of the paths at the spare flops.
Its closing run (tile run 15, top run 18) is the one of record. The layouts of both runs
are the same: both commits build the same DEF of each level.
