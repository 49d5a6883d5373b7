Flat run 09: the changed top of release 1.3 timed flat, every mode and corner passed
====================================================================================

``make irq-checks`` on the closing run's build (commit 6440658) timed the changed top
flat: its final netlist with the eight tiles' netlists in place, the top's parasitics from
sign-off's own extraction of top run 21 and the tile's from its final stage, the patched
constraints, two sessions at a time at three threads::

  flat: func SS: PASS, 1014 s
  flat: func FF: PASS, 947 s
  flat: shift SS: PASS
  flat: shift FF: PASS, 823 s
  flat: shift FF: drivers without parasitics by kind: SRAM read bit 16, full adder carry 124, spare cell open output 2425

The drivers without parasitics are of the listed kinds alone. The spare cells' open
outputs fell from 2,444 to 2,425 with the 19 outputs that the change wires, and no base
cell is left driving nothing (review row R41). The change table names the 22 cells, and the
worst paths through them are reported apart::

  flat: func SS: setup change 344.5 ps from u_job_control.core_busy$_DFFE_PP_/QN to spare_cfg_03_dff_0/D
  flat: func FF: hold change 42.1 ps from spare_cfg_03_dff_1/QN to u_cfg_regs.column_base[30]$_DFFE_PP_/SI
  flat: shift FF: setup change 9530.8 ps from cfg_rst_n_spine$_SDFF_PP1_/QN to u_cfg_regs.cfg_axi_rdata[1]$_DFF_P_/D

================================ ============ ============ ============ ============
ps                               func SS      func FF      shift SS     shift FF
================================ ============ ============ ============ ============
Setup, flat, release 1.2         +37.4        +320.0       +7,299.3     +7,624.7
Setup, flat, release 1.3         +37.4        +320.2       +7,298.7     +7,623.7
Hold, flat, release 1.2          +20.6        +9.6         +20.6        +4.1
Hold, flat, release 1.3          +20.6        +9.6         +20.6        +4.1
Setup through the change         +344.5       +708.5       +9,069.4     +9,530.8
Hold through the change          +105.7       +42.1        +105.7       +42.1
================================ ============ ============ ============ ============

Release 1.2's rows are flat run 08. The change sets no path of the cluster's worst: its
logic runs on ``cfg_clk`` at half the core clock's rate, and its worst hold is the scan
path out of the IRQ_ENABLE bit 1 flop into the next flop of chain 16.
