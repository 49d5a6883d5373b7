Flat run 08: the closing run of release 1.2, every mode and corner passed
=========================================================================

``make signoff`` at commit b1c717c timed the cluster flat (``make flat-timing``): the top's
final netlist with the eight tiles' netlists in place, each level's parasitics from
sign-off's own extraction of tile run 15 and top run 18, one session for each mode and
corner::

  flat: func SS: PASS, 1003 s
  flat: func FF: PASS, 938 s
  flat: shift SS: PASS, 813 s
  flat: shift FF: PASS, 777 s
  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 124, spare cell open output 2444, unread input port 13

The 2,444 open outputs of the spare cells passed as their own kind, each reaching no pin
(review row R32). The tiles' spare gates are taken as the tile's constraints take them,
and flat timing now reports the worst paths into and out of the 376 spare flops of the
cluster (32 in each tile, 120 at the top). They are clocked in shift mode only::

  shift FF: hold spares 4.1 ps from u_feeder.defer_data[378]$_DFF_P_/QN to spare_core_15_dff_0/SI
  shift FF: setup spares 7779.2 ps from scan_in[18] to spare_core_34_dff_1/SI
  shift SS: hold spares 27.4 ps from u_feeder.defer_data[378]$_DFF_P_/QN to spare_core_15_dff_0/SI

================================ ============ ============ ============ ============
ps                               func SS      func FF      shift SS     shift FF
================================ ============ ============ ============ ============
Setup, flat                      +37.4        +320.0       +7,299.3     +7,624.7
Hold, flat                       +20.6        +9.6         +20.6        +4.1
Hold into or out of spare flops  no path      no path      +27.4        +4.1
Hold, top's own run              +29.1        +9.6         +27.4        +4.1
Hold, tile's own run             +20.6        +10.4        +20.6        +10.4
================================ ============ ============ ============ ============

The worst hold of the whole cluster in shift mode at FF is the scan path into a spare flop
of the top, as in the top's own run: the spare gate hangs near the root of the tree, so the
flop is clocked early and its scan input is held for less time after the edge. The
shift-mode ECO round left it 8 ps at the router's extraction and 4.1 ps at sign-off's.
Against release 1.1 (flat run 06: setup +47.5 ps at SS, hold +7.1 ps at FF), the setup at
SS follows the tile's own run, and the port hold at FF is the top's own (flat run 07).
