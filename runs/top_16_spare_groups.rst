Top run 16: spare groups in both levels
========================================

The spare groups of release 1.2 went into the flow of both levels in a series of builds
on one build folder (8 threads), each judged at the routed layout with the reach check,
the chain check and sign-off's timing group (``--only timing``). The tile's 4 by 4 grid
held from the first build. The top's cover, its chains and its timing took the steps
below.

Cover of the top
----------------

The first cover was taken from the first global placement, which only orders the chains,
with each group's cells in two rows about 9 um wide. It placed 97 groups on
``core_clk``: cells in the 12 um dealer gaps of the SRAM band had no site within reach
for a box that wide with the macros' 2 um halo, so each new group landed at the nearest
free site at the band's edge, again beyond reach of the same cells. With the groups in
rows of 2.4 um (a box of 3 by 1.4 um) the gaps took groups, and the cover needed 40.

Measured on the routed layout, those 43 groups left 846 cells beyond 50 um, the farthest
103 um away::

  reach: core_clk 81772 cells, 40 groups, farthest 103.2 um (rebuffer4338)
  reach:   rebuffer4338 at (449.1, 129.2) um, 103.2 um from a group

The cells out of reach were port buffers at the west edge and repeaters that the repair
added near the east end, and the timing-driven placement that follows the stitch had
placed every cell anew. The groups are now placed after the timing-driven placement and
the repair of long wires, and every port counts as a point of its domain, since its
buffer comes after the groups.

A group moved towards the centre of the uncovered cells near its farthest cell, by up to
four fifths of the reach, in place of standing on that cell: on the first placement this
took the count from 97 to 100 groups and back to 40 once the boxes were narrow, so the
move changed little. It stays, because a group on a cell at a domain's edge covers mostly
empty ground.

Chains and port buffers
-----------------------

With the port buffers placed before the stitch, ``scan_out`` was connected straight to the
last flop's net and written as an assign, without a buffer, and the chain check stopped at
3,191 flops. The stitch now comes before the port buffers. A chain that ended on a spare
flop then left ``scan_out[16]`` without a buffer again, because the functional constraints
hold the spare flops' outputs and the port buffering skips a held driver. No chain ends
on a spare flop now.

Timing of the spare flops
-------------------------

A gate whose enable is tied low stops its clock in the timer in every mode: the timer
derives the gate's output from the enable alone and misses the test enable that opens it
in shift mode. The tile's first sign-off timing run failed on the scan inputs after the
spare flops::

  FAIL  constrained  17 of 19 items passed
        fail endpoints/func: 30 endpoints are unconstrained: u_accumulator.context_busy[5]$_SDFFE_PP0P_/SI, ...
        fail endpoints/shift: 30 endpoints are unconstrained: ...

Taking the enables as unknown in every mode clocked the flops, but left the enables
themselves as 16 unconstrained endpoints, since the tie cell gives them no arrival. The
constraints now take the spare enables as high in shift mode and in the layout flow,
where the test controls are free, and hold the spare flops' outputs in function, where
they never clock.

In shift mode the top then missed hold on the scan paths out of the spare flops::

  FAIL  slack        33 of 36 items passed
        fail hold/shift/FF: -0.02659 ns (at least 0), spare_core_19_dff_0/QN to u_collector.u_join.entry_value[44]$_DFF_P_/SI; 40 of 28808 endpoints miss

The spare gate hangs from a leaf of the tree at 0.273 ns, while the collector's flop after
it sits behind two levels of gates at 0.339 ns. The top's functional constraints hold the
test controls, so its flow never timed the scan paths. A second ECO round in shift mode on
the routed top repairs them (hold -24.1 ps to 8.1 ps, 351 cells), and sign-off's timing
group then passed at both levels.

Configuration block
-------------------

The trial mapping of the release 1.3 interrupt (spare run 01) on this layout found two of
the five ``cfg_clk`` groups 58 and 79 um from the configuration block, where the cover had
put them for the domain's far cells, so the three groups near the block held six NAND2
against the ten that twice the trial needs. The five groups that the trial sizes now
spread over the block's 393 registers first, by the same farthest-first rule, and the
cover adds two more for the far cells. On the final layout the five lie within 27 um of
the block's centre and hold ten NAND2, and the mapping's longest connection fell from 38.3
to 30.3 um.

======================================== ============ ============ ============ ============
top                                      first cover  narrow       after the    final
                                                      groups       port fix
======================================== ============ ============ ============ ============
groups on ``core_clk`` / ``cfg_clk``     97 / 3       40 / 3       53 / 5       53 / 7
farthest cell, routed (``core_clk``)     not routed   103.2 um     44.6 um      44.9 um
setup at SS after the ECO (router's RC)  48.0 ps      46.5 ps      51.9 ps      22.6 ps
hold after the ECO, func / shift         8.2 ps / -   8.0 ps / -   8.1 / 8.1 ps 9.1 / 9.4 ps
top cells after routing                  99,247       96,765       97,016       96,562
======================================== ============ ============ ============ ============

The setup figures come from the flow's own extraction, which sign-off's reads about 11%
lower in wire capacitance; sign-off gave +41.7 ps on the final layout (top run 17).

Not checked in these builds: the whole sign-off run, flat timing and power, which the
closing run gives.
