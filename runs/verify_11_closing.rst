Verify run 11: the project's own checks of the closing run
==========================================================

``make signoff`` ran ``make verify`` on the final netlists and DEF of tile run 11 and top
run 11, after the flat timing. Every check passed:

=========================== ========================================= ===================
Check                       Result                                    Limit
=========================== ========================================= ===================
unit                        28 of 28 runs passed, no listed miss
tile-equiv, top-equiv       equivalent (tile 40 s, top 19 s)
reset-xcheck                400 samples of the control outputs,       none unknown
                            none unknown
gather-latency              6 cycles                                  7 cycles
vt-share, final netlists    tile 8.6%, top 5.0% SLVT                  25%
gated-flops                 tile 100.0% (6,609 of 6,612), top 99.1%   92%
                            (15,273 of 15,405)
utilization                 tile 61.6%, top 53.1% of the frozen core  58% and 53% at the
                                                                      freeze
scan-chains                 2 tile chains of 3,306, 4 top chains of
                            3,852, 3,852, 3,852 and 3,849 flops
top-scan-sim                all 20 chains shifted, 0 mismatches,
                            0 unknown
tile-scan-sim               both tile chains shifted, 0 mismatches
=========================== ========================================= ===================

The tile's starting utilization is 3.6 points above the 58% that sized its frozen outline,
because the tile grew to 27 contexts after the freeze; the check holds the frozen outline
and the placed limit. The top's flops that no gate drives are the 49 of ``core_clk`` and
83 of ``cfg_clk`` clocked from the port.

Every check was then fed its bad inputs on the same build, and each failed for its own
reason (``make verify-selftest flat-power-selftest handoff-selftest drc-coverage-selftest
flat-timing-selftest``). Some of the lines::

  selftest utilization: failed as it must: ... FAIL (die 110.000 x 65.340 um is not the frozen 103.896 x 65.340 um)
  selftest power-ratio: failed as it must: power ratio: FAIL (partial/full 50.0% over the limit of 38%)
  selftest drc-coverage: failed as it must: drc coverage: FAIL (... checked another GDS ...)
  selftest flat-timing period_cut/func_slow: failed as it must: flat: FAIL setup slack -979.1 ps in overall, ...
  flat-power-selftest: every bad input failed
  handoff-selftest: every bad input failed
