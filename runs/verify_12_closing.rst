Verify run 12: the project's own checks of the closing run of release 1.1
=========================================================================

``make signoff`` ran ``make verify`` on the final netlists and DEF of tile run 13 and top
run 15, after the flat timing. Every check passed:

=========================== ========================================= ===================
Check                       Result                                    Limit
=========================== ========================================= ===================
unit                        39 of 40 runs passed, the other a listed
                            miss (``collector +test=late``)
tile-equiv, top-equiv       equivalent (tile 40 s, top 9 s)
reset-xcheck                400 samples of the control outputs,       none unknown
                            none unknown
gather-latency              6 cycles                                  7 cycles
vt-share, final netlists    tile 11.4%, top 4.6% SLVT                 25%
gated-flops                 tile 100.0% (6,609 of 6,612), top 99.0%   92%
                            (12,517 of 12,649)
utilization                 tile 61.4% of the frozen core, top 53.0%  58% and 53% at the
                            of the derived core                       start
scan-chains                 2 tile chains of 3,306, 4 top chains of
                            3,163, 3,163, 3,163 and 3,160 flops;
                            every clock gate on ``test_mode``
top-scan-sim                all 20 chains shifted, 0 mismatches,
                            0 unknown
tile-scan-sim               both tile chains shifted, 0 mismatches
=========================== ========================================= ===================

The listed miss is the collector unit bench's ``late`` run, whose bar ("fewer than 16
pending-pair entries free") was the threshold of the searched buffer of release 1.0; the
indexed buffer has no such threshold, and with heads 72 cycles late at most 45 words are
open (19 entries free). The run stays in as a miss. The top's flops that no gate drives are
the 49 of ``core_clk`` and 83 of ``cfg_clk`` clocked from the port, as in release 1.0. The
SLVT share of the final netlists is 11.4% in the tile (8.6% in release 1.0) and 4.6% in the
top (5.0%).

Every check was then fed its bad inputs on the same build, and each failed for its own
reason (``make verify-selftest drc-coverage-selftest unit-cells-selftest outline-selftest
flat-power-selftest handoff-selftest``). Of ``make flat-timing-selftest``, whose five
sessions together need about 40 GB, only the new case (the top's SPEF without the net of
``rd_axi_rvalid``) was run on this build, alone, beside DRC draws; its other four cases
failed as they must in flat run 04 on an earlier build. Some of the lines::

  selftest utilization: failed as it must: ... FAIL (die 110.000 x 65.340 um is not the outline's 103.896 x 65.340 um)
  selftest gated-flops: failed as it must: ... 0 of 6612 flops behind a clock gate (0.0%, limit 92%) FAIL
  selftest tile-equiv: failed as it must: ... FAIL (exit 1 after 110 s, ...)
  selftest drc-coverage: failed as it must: drc coverage: FAIL (... checked another GDS (000000000000, not 945368a8790d))
  selftest unit-cells unparsed: failed as it must: unit cells: FAIL ...: unparsed line: '  selftest line the report never holds'
  selftest top-outline: failed as it must: top outline: FAIL (a spine of 134.42 um is less than the SRAM band and two logic channels (146 um))
  selftest flat-power swapped: failed as it must: power ratio: FAIL (idle/full 100.0% over the limit of 12%)
  selftest flat-power half_activity: failed as it must: flat power: FAIL 39.565% of pins without activity, over the limit of 1%
  selftest handoff wrong_corner: failed as it must: handoff: FAIL (.../spmv_tile_typical.lib names library spmv_tile_slow)
  selftest handoff no_clock_nets: failed as it must: FLOW CHECK FAILED: clock net driven by clkbuf_0__06613_/Y has no parasitics
  flat: FAIL 1 drivers without parasitics, though wired to other pins (unread input port), first rd_axi_rvalid
