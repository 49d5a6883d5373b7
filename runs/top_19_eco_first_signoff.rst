Top run 19: the first layout and sign-off run of the release 1.3 change
=======================================================================

The ECO stage laid the mapping table (22 spare cells, 42 nets) on the final top of release
1.2, rebuilt from b1c717c and held to its base digest, and the sign-off command ran whole
on ``spmv_cluster_irq`` (51 minutes at 8 threads, 15 GB at most). It failed on four checks,
of which two were settings of the configuration, one a stale tile report in the development
build and one a count of the command.

Routing of the changed nets
---------------------------

Every net outside the table is made special in a scratch session, with its wires as special
wiring, so that the router sees them as fixed and routes the table's nets alone. Their
routing is then spliced into the patched DEF, which keeps every other net's text as it was,
and the final stage of the base runs on the spliced DEF inside the patched copy.

Three ways of routing were tried on the same table:

=============================================== ============================================
route                                           result
=============================================== ============================================
M2 to M3, all 42 nets                           16 tapped nets reach above M3 and are routed
                                                anew (DRT-9675), so their wires on M4 to M7
                                                go; 0 violations
new nets on M2 to M3 first, then the tapped     the held tapped nets, already wired to new
nets up to M7 in a second session               pins, left 109 violations (M1 shorts and
                                                minimum area) after 24 rounds
global route on M2 to M3, detailed route up to  sound wires kept and new branches added;
M7, all 42 nets                                 0 violations after four iterations, no wire
                                                on M1
=============================================== ============================================

The third is the ECO stage. The router takes the new connections onto M4 to M7 where it
finds room, so the change alters M1 to M7 and V1 to V6. The sign-off figures of wire per
layer grow by 97 um on M4, 170 um on M5, 60 um on M6 and 16 um on M7, and by 1 um or less
on M2 and M3. The layer comparison against release 1.2's digests passed with those 13 layers
changed and every other layer, the placements among them, equal (``make eco-layer-check``).

A first read-back of the spliced DEF took the layers' resistance from the LEF, since the
DEF does not carry the values that the base's stages set, and the final stage's extraction
gave unchanged nets 20 to 30% more resistance (``core_clk``'s root 144 to 176 ohm). The
read-back now sets them as the base's stages do (commit b31dc6e). Sign-off extracts on its
own and was not affected.

Sign-off
--------

::

  PASS  frozen       13 of 13 items passed
  FAIL  rtl          4 of 6 items passed
        fail registers: 2 of 12736 registers' next states differ from the RTL: u_cfg_regs.cfg_axi_rdata[1], u_cfg_regs.cfg_irq
        note: 2 registers of the final netlist have no partner: spare_cfg_03_dff_0, spare_cfg_03_dff_1
  FAIL  levels       0 of 1 items passed
  FAIL  goals        6 of 7 items passed
        fail cells_added: 1 (at most 0)
  SIGNOFF FAIL spmv_cluster_irq (not signed off): 27 passed; failed: rtl, levels, goals, record

* ``rtl``: the spare flops hold IRQ_ENABLE bit 1 and ERROR inverted and under other names,
  so the command finds no partner for them. The configuration now lists the two RTL
  registers under ``[[retimed]]`` with that reason, and ``rtl`` passed alone on the same
  build (7 of 7). ``equiv`` had passed against the resynthesized patched RTL without it.
* ``levels`` read a tile report left in the development build from an earlier session.
* ``goals``: ``cells_added`` is 1, while the command's own instance listings of start and
  final are identical and ``placement`` and ``base_layers`` report no change. The start
  netlist holds the used group's tie-high, unused in the base, as an instance without pins,
  and the final one wires it to the gate's enable. A probe with the enable from a spare
  inverter instead gave 0, and ``frozen.except`` naming the tie-high matched no change and
  left the count. The item is pending with a 'tool:' reason, and ``make irq-base-check``
  holds every instance of the changed top to the base digest in its place.
* ``record`` needs the closing run's ``--record``.

``nets_rerouted`` was 42, the table's count.

========================================= ================= =================
figure                                    release 1.2       this run
========================================= ================= =================
Setup at SS, func / shift                 +41.7 / +7,298 ps +41.6 / +7,299 ps
Hold at FF, func / shift                  +9.6 / +4.1 ps    +9.6 / +4.1 ps
Timed endpoints                           58,325            58,333
Wire length                               977,581 um        977,925 um
Power, full load                          213.91 mW         213.91 mW
Mutants caught                            93.3%             93.3%
========================================= ================= =================

Release 1.2's column is its closing sign-off run (top run 18).

DRC of the changed windows
--------------------------

The changed shapes lie in 10 of the die's 1,564 windows. The sign-off draw, which took
release 1.2's windows as DRC run 05 foresaw, held nine of them with no marker, and the
tenth, column 3 row 12 with one changed M2 shape, is in the windows of seed 1. The closing
run adds a draw with that seed.
