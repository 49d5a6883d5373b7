Verify run 16: the project's own checks of the closing run of release 1.2
=========================================================================

``make signoff`` at commit b1c717c ran ``make verify`` on the final netlists, DEF and
databases of tile run 15 and top run 18, after the flat timing, and then checked both
levels' base layers against the committed digests. Every check passed:

=========================== ========================================= ===================
Check                       Result                                    Limit
=========================== ========================================= ===================
unit                        41 of 42 runs passed, the other a listed
                            miss (``collector +test=late``); the
                            span bench's ``late`` and ``exempt`` runs
                            passed
mutant-proofs               3 survivors proved equivalent to their
                            units (top 110, tile 14 and 24 on their
                            defined fields)
tile-equiv, top-equiv       equivalent, with the spare flops in
reset-xcheck                none of the control outputs unknown       none unknown
gather-latency              6 cycles                                  7 cycles
vt-share, final netlists    tile 11.6%, top 5.1% SLVT                 25%
gated-flops                 tile 100.0% (6,641 of 6,644), top 99.0%   92%
                            (12,637 of 12,769)
utilization                 tile 61.4% of the frozen core at the      58% and 53% at the
                            start, 76.2% now; top 53.0% and 56.4%     start
scan-chains                 2 tile chains of 3,322, 4 top chains of
                            3,193, 3,193, 3,193 and 3,190 flops;
                            every clock gate on ``test_mode``
top-scan-sim                all 20 chains shifted, 0 mismatches
tile-scan-sim               both tile chains shifted, 0 mismatches
spare-reach                 tile 16 groups, farthest cell 20.9 um;    23 um, 50 um
                            top 60 groups, farthest 44.9 um
                            (``core_clk``) and 20.0 um (``cfg_clk``)
base-check                  tile 87,449 and top 324,467 instances,
                            every row and block as in the digest
=========================== ========================================= ===================

The spare flops are behind their groups' gates, so they count as gated: 32 in the tile and
120 at the top. The top's flops that no gate drives are the 49 of ``core_clk`` and 83 of
``cfg_clk`` clocked from the port, as in release 1.1.

On the same build each new check was fed its bad inputs and failed for its own reason:
``make spare-reach-selftest`` (the tile without ``spare_core_00``: 643 cells beyond 23 um;
the top without ``spare_core_15``: 1,943 cells beyond 50 um), ``spare-table-selftest``,
``base-check-selftest`` (a cell moved by one site is named by its row, 168 at 45.900 um),
``drc-coverage-selftest`` and ``spare-trial-map-selftest``. So did ``make verify-selftest``
(among its cases the mutant proof of a caught mutant and the base check), ``flat-power-selftest``
(with its new case, a spare-named buffer that drives a pin) and the ``spare_wired`` case of
``flat-timing-selftest``. After ``make handoff``, ``handoff-selftest`` failed on each of
its eight bad inputs, among them a missing tile database, a tile base that differs from
its digest in one row and a missing digest. The other five cases of
``flat-timing-selftest`` and the selftests of the outline and the unit cells were not run
on this build.
