Power run 09: the changed top of release 1.3 at three loads, flat
==================================================================

``make irq-checks`` measured the changed top's power flat at the typical corner, each load
with the activity of the patched bench's own gate-level run on the changed netlist with
the tiles' netlists in place, over the same windows as release 1.2's (power run 07)::

  full: standard cells 73.968 mW, clock tree 22.867 mW, SRAMs 40.422 mW, total 137.257 mW
  full: 2565 unannotated and 0 partially unannotated drivers on 320872 nets, 2425 of them open outputs of spare cells, 0.044% without parasitics (limit 0.1%)

================================ ================= =================
cells and clock tree             release 1.2       release 1.3
================================ ================= =================
Full load                        96.833 mW         96.835 mW
Two tiles                        28.448 mW (29.4%) 28.450 mW (29.4%)
Idle                             2.631 mW (2.7%)   2.633 mW (2.7%)
================================ ================= =================

The change adds 0.002 mW at each load: its two flops now clock in every ``cfg_clk`` cycle
behind their opened gate, and its gates switch only with configuration writes and errors.

The first flat power of the closing build passed at all three loads, but its ratio step
failed for a missing report of the changed top's sign-off run, which it reads as the sum of
the levels: the runs were taken target by target after the changed top's sign-off run had
been killed (top run 21), and flat power started before that run ended. ``make
irq-flat-power`` ran again on the same build once the run's report and the changed top's
power runs at two tiles and idle existed (``make irq-level-power``).
