Verify run 18: the own checks of the release 1.3 top, first run
===============================================================

``make irq-checks`` at commit cff2cd0 ran the project's own checks on the changed top
(``spmv_cluster_irq``) of a copy of the ECO stage's build: the final folder that the base's
final stage wrote inside the patched copy, with the tile and the base top rebuilt as in
release 1.2. The mapping table was not yet committed on this branch, so the working tree's
copy (22 cells, 42 nets) was given as ``IRQ_CHANGE_CELLS``. That build held no sign-off run
of ``spmv_cluster_irq``. Flat timing therefore read the final folders' SPEF (the router's
extraction) for both levels and took each level's own figures from its final log, and the
power ratio's sum of levels was given the level runs of release 1.2's closing build.

The target ran the cheap checks first and flat timing last, one session at a time with 4
threads::

  irq-checks: irq-gated-flops took 1 s
  irq-checks: irq-scan-chains took 4 s
  irq-checks: irq-top-scan-sim took 9 s
  irq-checks: irq-flat-power took 280 s
  irq-checks: irq-flat-timing took 3011 s
  irq-checks: 3308 s in all
  irq-checks: FAIL (irq-flat-timing)

Flat timing failed in its last session (shift FF) for a reason of this run, not of the
design: the flat timing script was edited while that session was reading it, since the
timer reads a script as it runs it, and the session stopped with a Tcl error after 562 s.
That session was run again alone at commit 005e002 and passed in 614 s. With it, the
whole target takes about 3,360 s (56 minutes). The whole target was not run again in one
piece.

Flat timing
-----------

Every mode and corner passed, and no driver without parasitics is of a kind not listed, so
no base cell was left without a load (review row R20)::

  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 124, spare cell open output 2425
  flat: func SS: change of 22 cells, 18 gate outputs and 2 flops searched
  flat: func SS: setup change 330.6 ps from u_job_control.core_busy$_DFFE_PP_/QN to spare_cfg_03_dff_0/D
  flat: func SS: PASS, 792 s

The open spare outputs fell from 2,444 to 2,425. The 19 outputs that the change wires are
those of its 18 gates and the tie-high cell; the two flops and the clock gate drove the
scan chain and the flops before. The worst new setup path is the error flop's (ERROR, on
``spare_cfg_03_dff_0``) from the core's busy flag through the STATUS error term and the
change's ``u_error_event`` and ``u_error_next``, a path from ``core_clk`` to ``cfg_clk``. The worst hold through the change is the scan path from the IRQ_ENABLE
bit 1 flop (``spare_cfg_03_dff_1``) to the next flop of its chain, which release 1.2 had too.

The same sessions were run on the rebuilt release 1.2 top of this build, read the same
way (``make flat-timing FLAT_DIR=build/flat_base``, func SS, func FF and shift FF), so that
the change is compared at one extraction. Flat run 08's figures, from sign-off's
extraction, are given beside them.

================================== ============ ============ ============ ============
ps                                 func SS      func FF      shift SS     shift FF
================================== ============ ============ ============ ============
Setup, flat, release 1.3           +20.6        +320.4       +7,277.9     +7,618.5
Setup, flat, rebuilt 1.2           +23.3        +318.0       not run      +7,622.4
Setup, flat run 08                 +37.4        +320.0       +7,299.3     +7,624.7
Hold, flat, release 1.3            +21.1        +6.8         +21.1        +6.9
Hold, flat, rebuilt 1.2            +21.1        +9.4         not run      +9.4
Hold, flat run 08                  +20.6        +9.6         +20.6        +4.1
Setup through the change           +330.6       +696.2       +9,046.5     +9,518.7
Hold through the change            +109.1       +43.4        +109.1       +43.4
Hold into or out of spare flops    +50.6        +17.1        +34.3        +12.2
Hold of spare flops, flat run 08   no path      no path      +27.4        +4.1
================================== ============ ============ ============ ============

In function the spare group is now timed as logic, so the spare flops have paths in both
modes. The change's scan hold at FF rose from 9.6 ps on the rebuilt base to 43.4 ps, as
``spare_cfg_03_dff_1``'s output now drives three of the change's gates as well.

The worst setup at func SS fell by 2.7 ps, from 23.3 to 20.6 ps, on the same base path
(``u_feeder.u_read.record_left[12]`` to ``u_feeder.root_enable``), which the change does not
touch. The worst hold at FF moved to a port path (``rd_axi_rdata[36]``), 6.8 ps at func FF
and 6.9 ps at shift FF, where the rebuilt base has 13.1 and 13.4 ps at its ports. On that
setup path every net has the same total capacitance in both SPEF files, and the launch and
capture clocks arrive 10.3 and 8.9 ps later, spread over every stage of the tree. The clock net
``clknet_2_0_0_core_clk`` has the same wiring in both DEF files, yet 2,622 ohm against
2,360 at SS, in 64 resistors against 56. Over the whole top, 86,333 of the 86,545 nets of
both slow SPEF files differ in resistance by more than 1%, every clock net among them, while
the total capacitance differs by 0.06%. The changed top's final stage, which reads the
spliced DEF back, therefore extracts unchanged wires otherwise than the base's final stage
did, and these two steps are taken to follow from that rather than from the change. The
top's own flow figures show the same setup step (worst setup 22.55 ps on the base, 19.72 ps
on the changed top). Sign-off's own extraction of both DEF files will settle it.

Flat power
----------

Each load's activity came from a gate-level run of the patched bench on the changed top,
with the same tests, seed and windows as power run 07, and each run passed with the patched
bench's checks::

  flat power: full: PASS spmv_cluster_tb -nospecify --threads 4 --build-threads 4 +test=workload (29 s, build/power/flat_irq/full/bench.log)
  flat power: full: 2565 unannotated and 0 partially unannotated drivers on 320872 nets, 2425 of them open outputs of spare cells, 0.044% without parasitics (limit 0.1%)
  power ratio: idle/full 2.7% (limit 12%) PASS
  power ratio: partial/full 29.4% (limit 38%) PASS

========================== ============ ============ ============ ============ ============ ============
mW, typical corner         Full, 1.2    Full, 1.3    Two tiles,   Two tiles,   Idle, 1.2    Idle, 1.3
                                                     1.2          1.3
========================== ============ ============ ============ ============ ============ ============
Standard cells, no tree    73.967       73.967       19.781       19.781       0.606        0.607
Clock tree                 22.866       22.884       8.667        8.683        2.025        2.031
Cells and tree             96.833       96.851       28.448       28.464       2.631        2.638
SRAMs (estimate)           40.422       40.422       12.063       12.063       2.320        2.320
Share of full load         100%         100%         29.4%        29.4%        2.7%         2.7%
========================== ============ ============ ============ ============ ============ ============

The change adds 0.018, 0.016 and 0.006 mW to the clock tree. Its gate now passes every
``cfg_clk`` edge to the two flops, which clock in every cycle where release 1.2 held them.
The gates of the change switch only on register accesses and errors, and the standard
cells' power moves by 0.001 mW at most. The sum of levels beside the flat figures is
release 1.2's, since ``spmv_cluster_irq`` has no power runs of its own yet
(``make irq-level-power``).

Scan, gating, threshold voltage and utilization
------------------------------------------------

=========================== ========================================= =========================================
Check                       Release 1.2 (verify run 16)               Release 1.3 (this run)
=========================== ========================================= =========================================
top-scan-sim                all 20 chains shifted, 0 mismatches       all 20 chains shifted, 0 mismatches
scan-chains, top            3,193, 3,193, 3,193 and 3,190 flops       the same flops in the same order, the
                                                                      change's flops 2,897 and 2,903 of chain 16
gated-flops, top            99.0% (12,637 of 12,769)                  99.0% (12,635 of 12,769)
vt-share, top               5.1% SLVT                                 5.1% SLVT (4,972 of 96,562 cells)
utilization, top            53.0% at the start, 56.4% now             53.0% at the start, 56.4% now
=========================== ========================================= =========================================

The chain listing of the changed netlist was compared line by line with the rebuilt base's
and did not differ. The two flops that the change uses stay behind ``spare_cfg_03_gate``,
whose enable is now on the group's tie-high, so the gated-flops check no longer counts them::

  ungated: 2 flops clocked from clock gate with its enable tied high spare_cfg_03_gate

That rule was seen to fail once: with every clock gate of the tile's netlist on a tie-high,
the check fails with 0 of 6,644 flops behind a gate, where release 1.2's check passes the same
netlist at 100.0%. The selftest case ``gated-flops-tied-high`` of ``make verify-selftest``
builds that netlist; it was run here as a single command, not within the whole selftest.
The new flat-timing case ``change_table`` (a table that names an instance not in the
netlist) failed as it must, in 7 s::

  selftest flat-timing change_table: failed as it must: flat: FAIL change cell u_tiehi: no instance spare_cfg_03_tiehi_absent

Not run or open
---------------

- No sign-off run of ``spmv_cluster_irq`` existed, so flat timing used the router's
  extraction and the flow's final log for its comparison, and the power ratio used release
  1.2's level runs. Both must be run again on the closing build.
- With its default settings the power ratio reads the changed top's own level runs, which
  this build lacks, and fails (``no power report build/signoff/spmv_cluster_irq``).
- The extraction of unchanged nets in the changed top's final stage differs from the base's
  (above). The flat figures at the router's extraction are not yet a fair measure of the
  change's effect on base paths.
- ``make irq-checks`` reads the changed top as the ECO stage left it and does not build it.
  A run after ``make signoff`` is still needed.
- IR drop, the layer comparison and the DRC draws of the changed windows are not part of this
  target.
