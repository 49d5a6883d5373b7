Top run 08: V6 cut pitch, balanced chains and the x load address
================================================================

Three changes went into the top after run 07, each rebuilt with ``make top-all`` (about
two minutes on eight threads) and then taken through the whole sign-off run with
``--record`` (``signoff run signoff/spmv_cluster.toml``, 40 minutes on eight threads).

V6 spacing
----------

Run 07 failed the deck's rule V6.S.1-2-3 (45 nm between V6 cuts) with 64,887 markers in
322 of 1,610 windows. The markers stood in rows on the 0.54 um rail pitch, 66 nm apart
with 34 nm between cuts, under every M7 strap: the via stacks from the M7 straps down to
the M2 rails, whose V6 arrays pdngen draws at the minimum pitch. The SRAM connects from
M7 to M4 are drawn the same way. Both connects now have a cut pitch of 80 nm in
``flow/top_grid.tcl``. A count of the grid's V6 cuts in the floorplan database, by a
short odb script run by hand, gave 204,610 pairs closer than 45 nm before and none after
(closest 48 nm); the V2 to V8 cuts stay at or above their rules' spacing. In run 08 the
deck found no marker of a judged rule in its 322 windows.

Scan chains
-----------

The top's own chains held 361 ``cfg_clk`` flops in one chain and about 4,886 core flops
in each of the other three. The core flops are now split into four strips by x and the
configuration flops close the chain of the strip nearest to them (the west strip), so
each chain holds 3,763 flops. Shift data crosses from core to configuration flops only,
whose tree ends about 400 ps earlier, so the crossing gains hold margin.

x load address after the freeze
-------------------------------

The rebuild with the balanced chains placed the spine differently and closed at -13.5 ps
setup after the ECO::

  Startpoint: u_cfg_regs.x_base_low[6]$_DFFE_PP_ (cfg_clk, leaf at 174 ps)
  Endpoint:   u_job_control.job_x_load_addr[39]$_DFF_P_ (core_clk, leaf at 436 ps)
  ... 30 FAx1 stages of the address adder, then 11 hold buffers at the endpoint ...
              -13.5   slack (VIOLATED)

The sum X_BASE + 4 x COLUMN_BASE ran from the configuration registers into the job
capture in one core cycle. The 260 ps between the two trees gives its long path setup
margin but asks its short bits for as much hold delay, and the hold buffers sit on the
endpoints that the carry chain also reaches, so its setup slack is the period less the
spread between its longest and shortest path, whatever the skew. The RTL now adds the
sum in ``cfg_regs`` in the ``cfg_clk`` cycle after a base register is written and holds
it in a register (34 flops behind a clock gate of their own), which the core captures.
The rebuilt top closed at +19.3 ps setup and +10.5 ps hold after the ECO.

Result
------

Of the whole run, 26 checks passed, size stayed open and two failed::

  OPEN  size    cells: 61335 cells (at most 54000), buffers and ties aside; 36000 planned
  FAIL  drc     nothing fails under the pending row spmv_cluster:drc:*: remove the row
  FAIL  levels  spmv_tile: build/signoff/spmv_tile/report.json says PASS, but changed
                since: rtl/cfg_regs.sv, rtl/job_control.sv, rtl/spmv_cluster.sv

The tile's own run lists every RTL file of the shared bench among its inputs, so the
change to the top's RTL made tile run 08 stale although the tile is unchanged; the tile
was run again (tile run 09). The drc row was removed from ``signoff/pending``. A
mutant of the draw, a fold candidate taken before its part is closed (105), survived and
was answered with a larger random-rows case; see top run 09.

====================================== ============ ============
Figure (sign-off)                      Run 07       Run 08
====================================== ============ ============
Setup slack, func, SS                  +36.5 ps     +27.0 ps
Hold slack, FF                         +9.0 ps      +10.2 ps
V6.S.1-2-3 markers (322 windows)       64,887       0
Top's own chains, flops                361 to 4,886 3,763 each
Synthesized cells                      61,428       61,449
Cell area                              14,679 um2   14,603 um2
Power (workload, TT)                   214.6 mW     214.0 mW
Verdict                                FAIL         FAIL
====================================== ============ ============
