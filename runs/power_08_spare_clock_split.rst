Power run 08: the idle clock tree's power of the spare clock gates, by instance
===============================================================================

Power run 07 found the idle clock tree of release 1.2 at 2.02 mW against 1.38 mW in release
1.1 and put the 0.64 mW to the 188 spare clock gates, whose clock pins switch in every cycle,
and the buffers that reach them. That split was reasoned, not measured. ``make
spare-clock-power`` now runs the flat power session of the idle load as written, on the
closing build of release 1.2 (commit b1c717c, top run 18, tile run 15) and power run 07's
idle activity, and splits the spare side out by instance before the session ends:

* the 188 spare gates themselves (``spare_*`` instances of ICGx1), 60 at the top and 16 in
  each tile, 181 on ``core_clk`` and 7 on ``cfg_clk``
* the 46 tree cells whose every load is a spare gate or another such cell, found by walking up
  the tree from the gates' clock pins, whole
* on each of the 60 clock nets that also drive other loads, the spare pins' part of the
  driver's switching power, by their share of the net's capacitance
* on the same nets, the wire that leads only to spare pins, summed from each net's RC tree in
  the typical SPEF and taken in the same proportion

The session reproduced power run 07's idle figures (clock tree 2.025 mW) before the split. The
wire of every shared net in the SPEF matched the timer's within the script's 5% limit.

================================================ ============ ============ ============
mW at idle, typical corner                       Top          Eight tiles  Cluster
================================================ ============ ============ ============
Spare gates (their clock pins' internal power)   0.017        0.037        0.054
Tree cells that drive only spare gates           0.018 (6)    0.241 (40)   0.260
Spare pins' switching on shared nets             0.048 (28)   0.052 (32)   0.100
Wire that leads only to spare pins on them       0.059        0.064        0.123
Spare side                                       0.141        0.395        0.536
Clock tree, power run 07                                                   2.025
Increase over release 1.1 (power run 06)                                   0.64
================================================ ============ ============ ============

The measured spare side is 0.54 mW, or 84% of the 0.64 mW increase, and 26% of the idle clock
tree. Most of it is not the gates' own clock pins (0.05 mW) but the branches of the tree
built for them. Each tile's tree has a branch of five buffers (two at level 3 and three leaves)
that reaches only spare gates, at 0.030 mW a tile. The top's 6 such cells are 4 buffers of the
``cfg_clk`` tree and 2 leaves of ``core_clk``. The sign-off command's own idle runs give the
same gates and tree cells within 1.5% (``instances.tsv`` of its top and tile idle runs: 53.7
against 53.7 uW for the gates and 256.1 against 259.6 uW for the tree cells).

The same session on power run 07's full and two-tile activity, run by hand with the same
commands, gives the same 0.536 mW at both, since the spare branches take the clock ahead of
the tiles' root gates and every spare gate stays closed. That is 0.6% of the full load's
96.83 mW of cells and tree.

The remaining 0.10 mW is not split. It holds the trunk of the tree, whose buffers drive the
spare branches together with the rest, and every other change of the tree and its wires that
the new placement brought. Release 1.1's build is not at hand to compare them cell by cell.

The run's lines::

  flat power: idle: standard cells 0.606 mW, clock tree 2.025 mW, SRAMs 2.320 mW, total 4.952 mW
  spare clock power: 188 spare clock gates, 46 tree cells that drive only spare gates, 60 shared nets
  spare clock power: spare gates: internal 0.0536 mW, switching 0.0000 mW, leakage 0.0001 mW
  spare clock power: tree cells that drive only spare gates: 0.2596 mW
  spare clock power: spare side's pins on shared nets: 0.0997 mW
  spare wire share: spare gates 0.0537 mW, tree cells that drive only them 0.2596 mW, their pins on 60 shared nets 0.0997 mW, the wire that leads only to them on those nets 0.1231 mW
  spare wire share: total 0.5360 mW

``spare-clock-power-selftest`` gives the tile's SPEF for the top's and fails as it must (28
nets not in the SPEF). The session itself was not fed a bad input.

Not checked: the split counts a spare pin's share of a shared net by capacitance, and the
wire up to the point where the spare branch leaves the net, not any part of the trunk. Glitches
are not counted, as in power run 07.
