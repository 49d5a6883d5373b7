Top run 02: balancing the configuration clock tree
==================================================

The clock tree of run 01 ends about 400 ps earlier for ``cfg_clk`` (361 flops, leaves at
180 to 190 ps at SS) than for ``core_clk`` (14,078 sinks, leaves at about 580 ps). The two
clocks are timed together, so every path from the configuration registers into the core
domain saw 400 ps of hold to make up, and every path the other way lost 400 ps of setup.
The first hold repair after the tree started at -360 ps on
``u_job_control.job_x_load_addr[8]``.

As a trial, a chain of ``BUFx2_ASAP7_75t_R`` was put at the root of ``cfg_clk`` after the
tree, one stage at a time, until the mean arrival of its leaves came within 10 ps of the
core tree's. Sixteen stages brought it from 186 ps to 578 ps against 579 ps. Hold before
repair improved from -360 ps to -130 ps, but setup after the repairs failed::

  Startpoint: u_cfg_regs.x_base_low[...] (cfg_clk)
  Endpoint:   u_job_control.job_x_load_addr[37]$_DFF_P_/D (core_clk)
  ... 30 FAx1 stages of the x load address adder ...
              -22.6   slack (VIOLATED)

The address ``x_base + 4 x column_base`` is added by a ripple-carry chain from the
configuration registers into ``job_control`` in one core cycle. With the trees apart it
borrows 400 ps from the clock skew and meets, and with them balanced it misses by 23 ps
at the tree stage. The number of hold buffers changed little (7,254 against 7,672), so
most of the hold repair was on other paths (scan inputs between neighbouring flops and
the tile ports), not on the crossing.

The balancing chain was therefore left out of the flow. The 400 ps offset between the
two trees stays, and is timed as it is by the sign-off run.

========================================= ============ ============
Figure (tree stage, slow and fast)        Trees apart  Balanced
========================================= ============ ============
cfg_clk leaf arrival, SS                  186 ps       578 ps
Hold before repair                        -360.0 ps    -130.5 ps
Hold buffers added                        7,672        7,254
Setup after repair                        +3.0 ps      -22.6 ps
Hold after repair                         +1.1 ps      +10.0 ps
========================================= ============ ============

Not checked: whether the balanced tree would have closed after global route or in the
ECO stage, and the effect on the sign-off run. Balancing the trees needs the address
adder to be pipelined or given a written multicycle exception first.
