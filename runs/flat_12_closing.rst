Flat run 12: the closing run of release 1.6, every mode and corner passed
=========================================================================

``make signoff`` at commit a9655bb timed the cluster flat (``make flat-timing``): the top's
final netlist with the eight tiles' netlists in place, each level's parasitics from
sign-off's own extraction of tile run 19 and top run 24, one session for each mode and
corner, with the SRAM derates from the kit::

  flat: func SS: setup overall 29.6 ps from u_feeder.u_unpack.next_present[7]$_DFFE_PP_/QN to u_feeder.u_stream_a_0.u_macro/wd_in[113]
  flat: func FF: hold overall 6.7 ps from u_tile_1/u_accumulator.part_row[4][8]$_DFFE_PP_/QN to u_tile_1/u_accumulator.part_row[2][11]$_DFFE_PP_/SI
  flat: shift FF: hold overall 4.9 ps from u_feeder.u_unpack.held_record[3][7]$_DFF_P_/QN to spare_core_36_dff_0/SI
  flat: func SS: setup cfg_to_core 160.5 ps from u_cfg_regs.cfg_start$_DFF_P_/QN to u_job_control.core_cycle_count[19]$_DFFE_PP_/D
  flat: func FF: hold cfg_to_core 80.2 ps from u_cfg_regs.cfg_tile_count[2]$_DFFE_PP_/QN to u_job_control.job_tile_count[0]$_DFF_P_/D
  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 142, spare cell open output 2392, unread input port 13
  flat: func SS: PASS, 1160 s

======================================= ============ ============ ============ ============
ps                                      func SS      func FF      shift SS     shift FF
======================================= ============ ============ ============ ============
Setup, flat                             +29.6        +313.9       +7,268.7     +7,611.9
Hold, flat                              +28.4        +6.7         +28.4        +4.9
Setup into the SRAMs                    +29.6        +505.8       +8,853.6     +9,329.8
Hold into the SRAMs                     +125.2       +14.6        +125.2       +14.6
Setup out of the SRAMs                  +98.2        +411.1       +8,922.2     +9,235.1
Hold out of the SRAMs                   +112.1       +115.9       +112.1       +115.9
Setup, ``cfg_clk`` to ``core_clk``      +160.5       +688.2       +7,360.6     +7,747.4
Hold, ``cfg_clk`` to ``core_clk``       +237.3       +80.2        +237.3       +80.2
Setup, ``core_clk`` to ``cfg_clk``      +346.3       +717.3       +9,170.3     +9,541.3
Hold, ``core_clk`` to ``cfg_clk``       +371.8       +208.9       +371.8       +208.9
======================================= ============ ============ ============ ============

The block tolerates a ``core_clk`` edge up to 80.2 ps later than its ``cfg_clk`` edge (hold
into the job capture registers at FF) and a ``cfg_clk`` edge up to 160.5 ps later (setup into
the job counters at SS), which the integration notes round down to 80 and 160 ps.

The worst setup path of the cluster at SS now runs into a stream buffer's write data, 3.6 ps
above release 1.5's worst, and the worst hold in shift mode is still the scan path into a
spare flop, 0.5 ps below. The worst hold in function mode at FF is a scan path inside a
tile's part table, 3.2 ps below release 1.5's. Paths between tiles keep +228.1 ps of setup
and +117.0 ps of hold at FF on the links, whose outputs now pass the multiplexer beside the
tile's adder.
