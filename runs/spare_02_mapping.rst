Spare run 02: the release 1.3 mapping table on release 1.2's final top
======================================================================

The error interrupt of release 1.3 was mapped onto the spares of release 1.2's final top
(the closing build of b1c717c, top run 18) as a committed table of cells and nets, starting
from the trial of spare run 01. The trial gave the ``cfg_irq`` flop a new D from
IRQ_STATUS and IRQ_ENABLE alone, which left the slew buffer that drove its old D
(``load_slew40061``, after the AND3 ``_68212_``) with no load. Such a driver has no wire and
no parasitics and fails flat timing as an unlisted kind. The table keeps the trial's cells
and spares and feeds that buffer into the AOI22 instead (``cfg_irq`` next is the old term OR
ERROR and IRQ_ENABLE bit 1, cleared by the reset). The read data bit already took its old
driver (``_54495_``) in the trial. Every tap now names a pin of the base netlist, and one
net is chosen for each signal that the base carries on several (26 nets of ``rst``, 15 of
``rst_n``, three of ``write_fire``).

Results
-------

All targets ran with release 1.2's final netlists of the closing build.

============================== ============================================== ==============
Target                         What it checks                                 Result
============================== ============================================== ==============
``eco-lint``                   the patched top in synthesis lint and in       pass, no
                               Verilator lint                                 warning on
                                                                              ``cfg_regs``
``eco-table``                  the table against the base netlist             pass
``eco-table-selftest``         nine bad tables: wrong kind, missing spare,    all nine fail
                               base cell, spare taken twice, tap not found,   with their own
                               input not listed, tie row missing, base        message
                               driver left without a load, spares in use
``eco-map-equiv``              the table's cells against the patch's added    proved equal
                               logic, as in the trial
``eco-map-selftest``           the proof with ERROR's clear ignoring the      not equal
                               written data
``eco-netlist-sim``            the 12 bench runs on the base netlist with     same lines in
                               the table applied and on the patched RTL       all 12 runs
``eco-netlist-sim-selftest``   the same with the wrong clear                  3 runs differ
``eco-constraints``            the used group and the new paths timed in      pass
                               both modes under the patched constraints
``eco-constraints-selftest``   the same under the released constraints        fails
``eco-assert-selftest``        the set-term assertion with the error edge     the assertion
                               registers held at 0                            fires
``eco-netlist-equiv``          the base netlist with the table applied        undecided
                               against the patched RTL
============================== ============================================== ==============

The released bench fails four of its runs on the patched RTL (``rows``, ``special``,
``sizes`` and ``backpressure``), each only on reads of IRQ_ENABLE or IRQ_STATUS that now
return bit 1, because it expects bit 1 to read 0 after an error job or a write of ones. No
assertion fires in any run. The netlist with the table applied prints exactly the same
lines as the patched RTL in all 12 runs, failures included::

  +test=special: same 15 lines, BENCH FAIL: 4 checks failed
  eco-netlist-sim: PASS, every bench run prints the same lines on the netlist as on the patched RTL

The bench was also built in Verilator (``--binary --timing --assert``) on the patched copy
and its 12 runs were made outside make, with the error limit raised so that a run goes on
past the released bench's checks. The runs fail the same checks as in the simulator (4, 4,
1 and 6 in ``rows``, ``special``, ``sizes`` and ``backpressure``) and the set-term assertion
never fires. Built on the copy of ``eco-assert-selftest``, the ``special`` run fires it 259
times, the first at 833 ns, so Verilator runs the assertion as the simulator does.

Constraints
-----------

``eco-constraints`` times the netlist with the table applied under the patched constraints
at the slow corner, with propagated clocks and no parasitics, on the sequential libraries
with the clock gate's falling-arc condition removed as flat timing reads them. Without that
copy the timer stops the clock at every spare gate, in shift mode too. The used gate's
enable is 1 from its tie-high, both flops start timed paths and every new path is timed for
setup and hold in both modes, while ``spare_cfg_00`` keeps its held outputs in function and
its open gate in shift mode:

==================================== ================ ================
Endpoint (func)                      Setup slack      Hold slack
==================================== ================ ================
``spare_cfg_03_dff_0/D`` (ERROR)     617.2 ps         96.5 ps
``spare_cfg_03_dff_1/D`` (enable)    1720.4 ps        119.7 ps
``cfg_irq`` flop D                   1725.0 ps        93.4 ps
``cfg_axi_rdata[1]`` flop D          627.9 ps         93.4 ps
``spare_cfg_03_dff_0/SI``            2185.1 ps        46.3 ps
``spare_cfg_03_dff_1/SI``            2186.2 ps        45.5 ps
==================================== ================ ================

With the released constraints the same report fails, because they hold both used flops'
outputs at 0 in function (``eco-constraints-selftest``).

Placement
---------

The spares are those of the trial. Each cell's longest connection, Manhattan between cell
centres, from its spare to the driver of each net it reads and to every pin of the net it
drives:

======================= ============== ==============
Figure                  Trial (run 01) Table (run 02)
======================= ============== ==============
Cells measured          20             20
Longest connection mean 17.7 um        17.9 um
Longest connection max  30.3 um        30.3 um
Groups drawn on         01, 02, 03     01, 02, 03
Nets the router changes not counted    42
======================= ============== ==============

``u_irq_terms`` now reaches ``load_slew40061`` (11.2 um), and ``u_read_off`` reaches
``load_slew40834``, the ``rst_n`` net shared with ``u_enable_next`` (14.1 um against 9.2 um
in the trial, which took the nearest of the 15 ``rst_n`` nets for each cell).

Failed and unchecked
--------------------

* The equivalence of the whole netlist with the table applied against the patched RTL
  did not end in a proof. Every job below ended undecided, with no relation found between
  the registers, while the same job on release 1.2's netlist against its own RTL with its
  own hints proves them equal in 19 s:

  ================================================================ ======= ========
  Job                                                              Seconds Hints
  ================================================================ ======= ========
  no hints                                                         98      none
  hints of release 1.2's synthesis                                 141     not used
  hints of a synthesis of the patched RTL                          139     not used
  both sets                                                        101     not used
  patched RTL's hints, spare flops renamed after the RTL registers 127     not used
  patched RTL's hints, both resets named for 24 cycles             993     not used
  the netlist against release 1.2's RTL with its own hints         130     not used
  ================================================================ ======= ========

  In every job with hints the checker reported that it could not follow them and went on
  without them, where release 1.2's own job follows them to the end. The hints are
  the stages of one synthesis. The patched RTL's synthesis renames the generated cells,
  and the netlist with the table applied differs in function from release 1.2's
  synthesis, which is the likely reason that neither set reaches it. The taps are
  therefore held by the simulation above and by the table check, not by a proof.
* No route, load or slew of the new connections was checked. The constraint report above
  has no parasitics and is not a timing sign-off of the change.
