Tile run 20: the closing run of release 1.7, SIGNOFF PASS
=========================================================

The closing run of release 1.7 is one ``make signoff`` on a fresh clone of commit 6a04c15
with an empty build folder, at the default of four threads. The tile, in which a fold of a
part of four or more phases now takes the merge adder ahead of a final pass with a carry and
which holds twelve results, was built from RTL to GDS and signed off with ``signoff run
signoff/spmv_tile.toml --record -j 7`` beside the top's flow::

  PASS  size         2 of 2 items passed, 21 s
  PASS  slack        30 of 30 items passed, 114 s
  PASS  drc          3 of 3 items passed, 671 s
          note: the deck ran on 36 of the die's 77 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 890 s
  SIGNOFF PASS spmv_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its base layers and every GDS layer match the digests that base run 06 wrote from a fresh
build of eaf0906, and the SHA-256 of its GDS begins with be308ce3aaad, as that build's did.

================================== ================== ==================
Figure                             release 1.6        release 1.7
                                   (tile run 19)      (tile run 20)
================================== ================== ==================
Synthesized cells                  26,901             27,791
Cells without buffers and ties     26,792             27,713
Placed cells                       31,717             32,883
Final cells of the flow            32,673             33,839
Cell area                          5,537.2 um2        5,719.9 um2
Frozen core, start / routed        68.6% / 84.2%      70.7% / 87.0%
Setup at SS, func / shift          +37.1 / +3,619 ps  +34.7 / +3,621 ps
Hold at FF, func and shift         +6.7 ps            +7.4 ps
Wire                               220,628 um         222,130 um
IR drop                            0.27%              0.22%
Power (workload, tile 0)           7.37 mW            7.35 mW
Mutants caught, all / control      86.7% / 90%        86.7% / 90%
================================== ================== ==================

The size check holds 27,713 cells against 34,500, and the die stays at 6,788.6 um2 against
its goal of 6,800. The worst setup path at SS has moved within the FMA, from the multiplier
to the normalization: it runs from the stage-2 sum magnitude through the normalizing shift
into the stage-3 sticky bit (``u_accumulator.u_fma.magnitude_2[1]`` to ``sticky_3``). The
worst hold at FF is a scan path from the stream queue into the gather's operand queue
(``u_stream.u_queue.storage[241]`` to ``u_gather.u_operand_queue.storage[329]/SI``). The
link outputs keep +92.1 ps at SS at the tile's ports (``u_accumulator.u_adder.sum[19]`` to
``west_out_value[19]``). The survivors of the new draw of mutants (1, 9, 10 and 15 of all,
103 and 110 of control) have the jobs that ``tests/mutants`` lists for release 1.7 (see
verify run 24).
