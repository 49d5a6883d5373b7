Tile run 08: whole sign-off run, SIGNOFF PASS
=============================================

The first whole sign-off run of the tile (``signoff run signoff/spmv_tile.toml``, on the
routed tile of run 07) failed six checks, none of them in the layout::

  FAIL  structure  26 unread inputs not listed: east_in_row[0] ... and 21 more
  ERROR rtl        read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  coverage   branches: 85.572 % (at least 90), 172 of 201 covered
  FAIL  gatesim    fails from seed1, ones: collector_ybanks.sv:258: Assertion failed
  FAIL  mutants    all: 76.667 % (at least 85), 23 of 30 caught
  ERROR record     runs/signoff.csv has no row for spmv_tile

The tile's queues and tag pipelines were unpacked arrays whose entries are written from
their own gated clocks, which Yosys cannot map as memories. They are now packed arrays,
with unchanged behaviour. The link row tags and the low bits of ``tile_id`` are inputs
that the tile does not need, and are listed with their reason. The tile's bench was
given only the workload run, so its coverage and mutants never saw the special values;
it now has every run. From a random start, the collector's assertions fired before the
reset had reached them; the bench now turns the design's assertions on after its
power-up reset. A mutant of the adder's zero-operand path still survived, and the
special case now has rows that add a zero part to a nonzero carry.

The second whole run, with ``--record``, gave SIGNOFF PASS, 26 checks passed and
frozen, macros, antenna, rebuilt, levels, goals and faults not applicable.

================================ ============ ============
Figure                           Run 07       Run 08
================================ ============ ============
Verdict                          PARTIAL      PASS
Setup slack, SS, func            +39.0 ps     +57.1 ps
Hold slack, FF                   +8.3 ps      +8.3 ps
Setup slack, SS, shift                        +3.63 ns
Synthesized cells                             22,657
Placed cells (no fill)           25,998       25,767
Cell area                        4,640 um2    4,637 um2
Utilization                      70.7%        70.6%
Clock skew, slew at TT                        24 ps, 36 ps
Clock latency at SS                           257 ps
Power (workload, TT)             6.71 mW      6.82 mW
IR drop                          0.23%        0.21%
Branch coverage                  85.6%        90% or more
Mutants caught, all              23 of 30     26 of 30
================================ ============ ============

The DRC deck ran on 36 of the die's 77 windows, as in every run; 15,143 markers in rules
that stock blocks also break are counted apart and not judged. ASAP7 has no antenna
rules and no device-level LVS.
