Flat run 13: the closing run of release 1.7, every mode and corner passed
=========================================================================

``make signoff`` at commit 6a04c15 timed the cluster flat (``make flat-timing``): the top's
final netlist with the eight tiles' netlists in place, each level's parasitics from
sign-off's own extraction of tile run 20 and top run 25, one session for each mode and
corner, with the SRAM derates from the kit::

  flat: func SS: setup overall 34.7 ps from u_tile_6/u_accumulator.u_fma.magnitude_2[1]$_DFF_P_/QN to u_tile_6/u_accumulator.u_fma.sticky_3$_DFF_P_/D
  flat: func FF: hold overall 7.4 ps from u_tile_0/u_stream.u_queue.storage[241]$_DFFE_PP_/QN to u_tile_0/u_gather.u_operand_queue.storage[329]$_DFFE_PP_/SI
  flat: shift FF: hold spares 7.8 ps from u_feeder.u_unpack.held_record[2][28]$_DFF_P_/QN to spare_core_28_dff_0/SI
  flat: func SS: setup cfg_to_core 197.5 ps from u_cfg_regs.cfg_x_load_beats[8]$_DFFE_PP_/QN to u_job_control.job_x_load_beats[8]$_DFF_P_/D
  flat: func FF: hold cfg_to_core 81.0 ps from u_cfg_regs.y_base_high[1]$_DFFE_PP_/QN to u_job_control.job_y_base[33]$_DFF_P_/D
  flat: func SS: drivers without parasitics by kind: SRAM read bit 16, full adder carry 93, full adder sum 2, spare cell open output 2457, unread input port 13
  flat: func SS: PASS, 704 s

============================================== ============== ==============
ps, at the mode and corner that binds          release 1.6    release 1.7
                                               (flat run 12)  (flat run 13)
============================================== ============== ==============
Setup, flat, func SS                           +29.6          +34.7
Setup, flat, shift SS                          +7,268.7       +7,254.2
Hold, flat, func and shift SS                  +28.4          +28.2
Hold, flat, func FF                            +6.7           +7.4
Hold, flat, shift FF                           +4.9           +7.4
Setup into the SRAMs, func SS                  +29.6          +77.8
Hold into the SRAMs, func FF                   +14.6          +16.3
Setup out of the SRAMs, func SS                +98.2          +117.2
Hold out of the SRAMs, func SS                 +112.1         +118.3
Setup between tiles, func SS                   +228.1         +172.9
Hold between tiles, func FF                    +117.0         +102.8
Setup, ``cfg_clk`` to ``core_clk``, func SS    +160.5         +197.5
Hold, ``cfg_clk`` to ``core_clk``, func FF     +80.2          +81.0
Setup, ``core_clk`` to ``cfg_clk``, func SS    +346.3         +366.6
Hold, ``core_clk`` to ``cfg_clk``, func FF     +208.9         +232.3
============================================== ============== ==============

The block tolerates a ``core_clk`` edge up to 81.0 ps later than its ``cfg_clk`` edge (hold
into the job capture registers at FF) and a ``cfg_clk`` edge up to 197.5 ps later (setup
into the job capture registers at SS, where release 1.6's ran into the job counters). The
integration notes give 80 and 160 ps from flat run 12, which stay within both.

The worst setup path of the cluster at SS now lies inside a tile, in the FMA's normalization
of tile 6, with the +34.7 ps of the tile's own run. The top's own worst, in the feeder's
read master, has +36.7 ps (top run 25), and the stream buffers' write data, release 1.6's
worst, no longer binds: setup into the SRAMs at SS is +77.8 ps, from the dealer's mode
register to a stream buffer's address. In both modes the worst hold at FF is a scan path
inside tile 0, as in the tile's own run, and the scan path into a spare flop in shift mode
has 2.9 ps more than in release 1.6. Paths between tiles keep +172.9 ps of setup at SS, from
the register behind tile 3's east link valid into the enable of tile 4's link clock gate,
and +102.8 ps of hold at FF on the link value from tile 6 to tile 7.
