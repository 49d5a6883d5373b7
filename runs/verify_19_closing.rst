Verify run 19: the own checks of the closing run of release 1.3
===============================================================

On the closing run's build (commit 6440658), release 1.2's own checks of the final
netlists (``make verify``), its base and layer checks, and the changed top's own checks
(``make irq-own-checks irq-checks``) all passed. The changed top's were run target by
target after its sign-off run had been killed for memory (top run 21).

================================ ==================================================================
check                            result
================================ ==================================================================
``verify``, release 1.2          unit 42 of 43 with the listed miss (collector ``late``), mutant
                                 proofs 3, both equivalences, reset, gather latency, gated flops
                                 100.0% / 99.0%, utilization, chains and the scan shift of 20
                                 chains, spare reach 20.9 / 44.9 um
``base-check``, ``layer-check``  both levels equal release 1.2's base digests and all 36 and 45
                                 GDS layers equal its layer digests
``irq-base-check``               the changed top's 324,467 instances equal the top's base digest
``eco-layer-check``              M1 to M7 and V1 to V6 differ, as ``eco/error_irq/layers.txt``
                                 names them; the other 32 layers and the placements are equal
``eco-table-selftest``           the ECO stage stops on a missing instance, a spare of the wrong
                                 kind, a tap not found, and on the changed top, whose spares are
                                 in use
``eco-checks``                   lint; the table on release 1.2's netlist and nine bad tables;
                                 the table's cells proved equal to the patch's added logic and a
                                 wrong clear caught; every bench run prints the same lines on the
                                 netlist with the table applied as on the patched RTL, and three
                                 differ with the wrong clear; the set-term assertion fires on a
                                 copy that breaks it
``spare-table-irq``              22 spares used in ``spare_cfg_01`` to ``03``, the unused spares
                                 within 19.9 um (``cfg_clk``) and 44.9 um (``core_clk``) of every
                                 cell, room for another change of the same size; five bad inputs
                                 fail, and the reach fails with ``spare_core_15`` left out
``eco-constraints``              the used flops, their gate and the 18 new cells timed with no
                                 exception in both modes at SS and FF, in the layout tool and in
                                 OpenSTA; release 1.2's constraints fail in both modes; OpenSTA
                                 with the kit's clock-gate Liberty as shipped leaves both flops
                                 untimed (32 and 40 problems), reported and not judged
``irq-gated-flops``              12,635 of 12,769 (99.0%), the used gate's two flops no longer
                                 counted, since its enable is tied high
``irq-vt-share``                 SLVT 5.1% (4,972 of 96,562)
``irq-utilization``              53.0% at the start, 56.4% after routing
``irq-scan-chains``              the four top chains hold release 1.2's flops in its order; the
                                 change's flops are flops 2,897 and 2,903 of chain 16
``irq-top-scan-sim``             all 20 chains of the changed netlists shift with no mismatch
``irq-flat-timing``              every mode and corner passes (flat run 09)
``irq-flat-power``               three loads (power run 09)
================================ ==================================================================

Not run again: release 1.2's flat timing and flat power, which its layer check ties to
release 1.2's closing run (flat run 08, power run 07). The equivalence of release 1.2's
netlist with the table applied against the patched RTL (``make eco-netlist-equiv``) ends
without an answer and is not among these checks (spare run 02); sign-off's ``equiv`` and
``rtl`` checks of the routed change stand for it.
