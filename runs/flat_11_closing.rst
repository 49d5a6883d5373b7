Flat run 11: the closing run of release 1.5, every mode and corner passed
=========================================================================

``make signoff`` at commit 027a0ac timed the cluster flat (``make flat-timing``): the top's
final netlist with the eight tiles' netlists in place, each level's parasitics from
sign-off's own extraction of tile run 18 and top run 23, one session for each mode and
corner, with the SRAM derates from the kit. Flat timing now also reports the worst setup
and hold paths from ``cfg_clk`` to ``core_clk`` and back, and fails in function mode when
either direction has none::

  flat: func SS: setup overall 26.0 ps from u_feeder.u_read.burst_length_q[0]$_DFF_P_/QN to u_feeder.u_read.record_beat_address[31]$_DFFE_PP_/D
  flat: func FF: hold overall 9.9 ps from u_collector.u_inputs.probe_row[1]$_DFF_P_/QN to u_collector.u_inputs.probe_row[0]$_DFF_P_/SI
  flat: shift FF: hold overall 5.4 ps from u_feeder.u_unpack.held_record[4][31]$_DFF_P_/QN to spare_core_15_dff_0/SI
  flat: func SS: setup cfg_to_core 170.9 ps from u_cfg_regs.cfg_start$_DFF_P_/QN to u_job_control.core_nonzero_count[27]$_DFFE_PP_/D
  flat: func FF: hold cfg_to_core 70.6 ps from u_cfg_regs.x_load_base[12]$_DFF_P_/QN to u_job_control.job_x_load_addr[12]$_DFF_P_/D
  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 118, spare cell open output 2457, unread input port 13
  flat: func SS: PASS, 921 s

======================================= ============ ============ ============ ============
ps                                      func SS      func FF      shift SS     shift FF
======================================= ============ ============ ============ ============
Setup, flat                             +26.0        +320.9       +7,288.9     +7,621.5
Hold, flat                              +20.6        +9.9         +20.6        +5.4
Setup into the SRAMs                    +50.0        +497.5
Hold into the SRAMs                     +116.9       +19.8
Setup out of the SRAMs                  +116.8       +405.7
Hold out of the SRAMs                   +112.3       +129.6
Setup, ``cfg_clk`` to ``core_clk``      +170.9       +707.2       +7,392.5     +7,765.9
Hold, ``cfg_clk`` to ``core_clk``       +243.2       +70.6        +243.2       +70.6
Setup, ``core_clk`` to ``cfg_clk``      +368.6       +722.1       +9,192.6     +9,546.1
Hold, ``core_clk`` to ``cfg_clk``       +370.5       +219.3       +370.5       +219.3
======================================= ============ ============ ============ ============

The slacks between the clocks hold the constraints' uncertainty (30 ps setup, 8 ps hold) and
give the skew between the two clock pins that the block tolerates: a ``core_clk`` edge up to
70.6 ps later than its ``cfg_clk`` edge (hold into the job capture registers at FF), and a
``cfg_clk`` edge up to 170.9 ps later (setup into the job counters at SS), which the
integration notes round down to 70 and 170 ps. The setup paths from ``cfg_clk`` at FF in
both modes end at ``scan_out[16]``, a port whose budget counts from ``core_clk``.

The worst setup path of the cluster at SS is now inside the feeder's read master, 7.5 ps
below release 1.4's, and the worst hold in shift mode is the scan path into a spare flop,
4.5 ps below. The new check was shown failing once on the same build with constraints that add a
false path from ``cfg_clk`` to ``core_clk`` (``make flat-selftest-case-no_crossing``, a
case of the flat timing selftest)::

  flat: FAIL no setup path from cfg_clk to core_clk
  flat: FAIL no hold path from cfg_clk to core_clk
  flat: func SS: FAIL, 2 faults, 1631 s
