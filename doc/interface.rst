olesno-spmv interface
=====================

This is what software, the NoC and the testbench see of ``spmv_cluster``, and what the
tiles see of the spine. Arithmetic, the reduction order and the sizes behind these rules
are in the specification.

Top ports
---------

Every NoC and AXI4-Lite signal is registered at the block edge: an input is captured in a
register before any logic and an output is driven straight from a register, every READY
included. NoC signals are in ``core_clk`` and AXI4-Lite signals in ``cfg_clk``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ==================================================================
port                dir width notes
=================== === ===== ==================================================================
``core_clk``        in  1     1.176 ns
``cfg_clk``         in  1     2.352 ns, rising edges on every second ``core_clk`` rising edge
``core_rst_n``      in  1     active low, asserted asynchronously, at least 16 ``core_clk``
                              cycles
``cfg_rst_n``       in  1     active low, asserted asynchronously, at least 8 ``cfg_clk``
                              cycles
``test_mode``       in  1     1 in shift mode, opens every clock gate and holds both internal
                              resets inactive, so ``core_rst_n`` and ``cfg_rst_n`` have no
                              effect. A functional reset must follow its fall.
``scan_en``         in  1     1 in shift mode
``scan_in``         in  20    [15:0] tile chains (tile t chain k at bit 2t+k), [19:16] top chains
``scan_out``        out 20    same numbering, 0 until the chains are stitched
=================== === ===== ==================================================================

NoC read master
~~~~~~~~~~~~~~~

=================== === ===== ==================================================================
port                dir width notes
=================== === ===== ==================================================================
``rd_axi_arvalid``  out 1
``rd_axi_arready``  in  1
``rd_axi_araddr``   out 40    64-byte aligned
``rd_axi_arid``     out 4     always 0
``rd_axi_arlen``    out 8     0 to 15
``rd_axi_arsize``   out 3     always 6 (64 bytes)
``rd_axi_arburst``  out 2     always INCR (1)
``rd_axi_rvalid``   in  1
``rd_axi_rready``   out 1     0 in reset, then 1 (see Resets)
``rd_axi_rdata``    in  512
``rd_axi_rid``      in  4     captured, not checked
``rd_axi_rresp``    in  2     nonzero sets STATUS.RESPONSE_ERROR, the data is still used
``rd_axi_rlast``    in  1
=================== === ===== ==================================================================

NoC write master
~~~~~~~~~~~~~~~~

=================== === ===== ==================================================================
port                dir width notes
=================== === ===== ==================================================================
``wr_axi_awvalid``  out 1
``wr_axi_awready``  in  1
``wr_axi_awaddr``   out 40    32-byte aligned
``wr_axi_awid``     out 4     always 0
``wr_axi_awlen``    out 8     0 to 15
``wr_axi_awsize``   out 3     always 5 (32 bytes)
``wr_axi_awburst``  out 2     always INCR (1)
``wr_axi_wvalid``   out 1
``wr_axi_wready``   in  1
``wr_axi_wdata``    out 256
``wr_axi_wstrb``    out 32    set only for rows below ROW_COUNT
``wr_axi_wlast``    out 1
``wr_axi_bvalid``   in  1
``wr_axi_bready``   out 1     0 in reset and until the next job starts, then 1
``wr_axi_bid``      in  4     captured, not checked
``wr_axi_bresp``    in  2     nonzero sets STATUS.RESPONSE_ERROR
=================== === ===== ==================================================================

AXI4-Lite slave and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== === ===== ==================================================================
port                dir width notes
=================== === ===== ==================================================================
``cfg_axi_awvalid`` in  1
``cfg_axi_awready`` out 1
``cfg_axi_awaddr``  in  12    byte address, bits 1:0 ignored
``cfg_axi_wvalid``  in  1
``cfg_axi_wready``  out 1
``cfg_axi_wdata``   in  32
``cfg_axi_wstrb``   in  4     byte enables honoured
``cfg_axi_bvalid``  out 1
``cfg_axi_bready``  in  1
``cfg_axi_bresp``   out 2     always OKAY
``cfg_axi_arvalid`` in  1
``cfg_axi_arready`` out 1
``cfg_axi_araddr``  in  12    byte address, bits 1:0 ignored
``cfg_axi_rvalid``  out 1
``cfg_axi_rready``  in  1
``cfg_axi_rdata``   out 32
``cfg_axi_rresp``   out 2     always OKAY
``cfg_irq``         out 1     level, registered: OR of IRQ_STATUS and IRQ_ENABLE bit by bit
=================== === ===== ==================================================================

AXI rules
~~~~~~~~~

* Reads are INCR bursts of 64-byte beats, 1 to 16 beats, with ID 0. A burst ends at the
  next 4 KB boundary, at the last x load beat or at the last record beat, whichever comes
  first, so no read crosses 4 KB or reads past the x block or the last record beat. Every
  burst is 16 beats unless one of these ends it sooner.
* A read is issued only when stream-buffer or x-load space is reserved for all its beats,
  so ``rd_axi_rready`` stays 1 outside reset.
* Writes are INCR bursts of 32-byte beats, 1 to 16 beats, with ID 0. A burst ends at the
  next 4 KB boundary, at the end of a 512-row y window (every 2 KB from Y_BASE) or at the
  job's last beat, whichever comes first. Every burst is 16 beats unless one of these ends
  it sooner. The W beats of a burst may be sent before, with or after its AW, and the slave
  must accept any of these orders. AW runs at most 32 beats ahead of W: an AW is issued only
  while the beats of every AW issued, its own included, exceed the W beats handshaken by 32
  or fewer, and W beats that the slave takes ahead of their AW never hold AW back. Several
  write bursts may be outstanding. B responses arrive in order (one ID).
* MATRIX_BASE and X_BASE are 64-byte aligned and Y_BASE 32-byte aligned, so every beat is
  aligned to its own size and ``wr_axi_wstrb`` only ever clears the strobes of rows at or
  above ROW_COUNT.
* The AXI4-Lite slave takes one write and one read at a time. AW and W may arrive in
  either order or together, and the write is done when both have arrived. No AW or W of
  the next write is taken until the write before it is done, which raises ``bvalid``, and
  no AR until the read before it has had its R handshake. Every address, mapped or not,
  answers OKAY.
* No port accepts a transfer while the logic behind it is in reset (see Resets).

Register map
------------

This is the register map of release 1.4. AXI4-Lite, 12-bit byte address, 32-bit
registers in ``cfg_clk``. Reset values are 0 except CONTEXTS. Other addresses read 0 and
ignore writes.

===== ============== ====== ===================================================================
addr  name           access fields
===== ============== ====== ===================================================================
0x000 CONTROL        W      bit 0 START: writing 1 starts a job if none is busy and the core
                            is out of reset, otherwise it is ignored. Reads 0.
0x004 STATUS         R, W1C 0 BUSY (read only), 1 DONE, 2 COLUMN_ERROR, 3 RESPONSE_ERROR,
                            4 ABORT. Bits 1 to 4 are sticky and cleared by an accepted START
                            or by writing 1.
0x008 IRQ_ENABLE     RW     bit 0 enables DONE, bit 1 enables ERROR
0x00C IRQ_STATUS     R, W1C bit 0 DONE: set when a job ends, normally or by abort. Bit 1
                            ERROR: set in the cycle in which STATUS.COLUMN_ERROR or
                            STATUS.RESPONSE_ERROR rises from 0 to 1.
0x010 MATRIX_BASE_LO RW     [31:6], bits 5:0 read 0
0x014 MATRIX_BASE_HI RW     [7:0]
0x018 X_BASE_LO      RW     [31:6], bits 5:0 read 0
0x01C X_BASE_HI      RW     [7:0]
0x020 Y_BASE_LO      RW     [31:5], bits 4:0 read 0
0x024 Y_BASE_HI      RW     [7:0]
0x028 RECORD_COUNT   RW     [31:0] slots to read, empty-row records included
0x02C ROW_COUNT      RW     [23:0]
0x030 COLUMN_BASE    RW     [31:4], bits 3:0 read 0
0x034 X_LOAD_BEATS   RW     [8:0], 0 keeps the x banks, values above 256 load 256 beats
0x038 TILE_COUNT     RW     [3:0], 1 or 2 select that many tiles, any other value selects 8
0x040 CYCLE_COUNT    R      ``core_clk`` cycles from the edge after the START write's
                            ``cfg_axi_bvalid`` edge to the edge that ends the job, 1 or 2
                            cycles before DONE is set
0x044 NONZERO_COUNT  R      valid nonzero records dealt
0x048 REPLAY_COUNT   R      gather request-cycles lost to bank arbitration
0x04C STALL_COUNT    R      cycles the dealer held a ready wave for lack of stream credit
0x050 CONTEXTS       R      the tile's CONTEXTS parameter (32)
===== ============== ====== ===================================================================

Bit 1 of IRQ_ENABLE and IRQ_STATUS (ERROR) was added in release 1.3 as a change in the metal
layers, and release 1.4 has it in its RTL with the same behaviour, so the two releases show
the same map. Release 1.2 has bit 0 of both registers only, reads bit 1 as 0 and ignores a
write to it, so software can tell release 1.2 from the later ones by writing 1 to IRQ_ENABLE
bit 1 and reading it back. Both IRQ_STATUS bits are cleared by writing 1, a set wins over a
clear in the same cycle, ``cfg_rst_n`` clears them and an accepted START does not.

Counters are cleared by an accepted START and hold their values after the job. A core
reset clears them. REPLAY_COUNT adds one for every queue head that asks a bank and is not
granted in a cycle, and nothing for cycles in which an x load holds the banks.

Job sequence
------------

#. Software writes the job registers and IRQ_ENABLE, then writes CONTROL.START = 1.
#. If no job is busy and the core is out of reset, START is accepted: STATUS bits 1 to 4
   and the counters are cleared, BUSY reads 1 from the next register read on, and the core
   captures the job registers at the ``core_clk`` edge that sees the start.
#. The x load reads X_LOAD_BEATS beats (clamped to 256) from X_BASE + 4 x COLUMN_BASE,
   taken modulo 2^40, and writes beat k to x bank word k.
#. The record beats, ceil(RECORD_COUNT / 8) of them, are read from MATRIX_BASE and dealt.
   Dealing starts after the last x load beat has been written.
#. y[row] for rows 0 to ROW_COUNT-1 is written at Y_BASE + 4 x row. Memory outside the y
   rows of the job is never written.
#. When every row has been written, every B response received and every read burst of the
   job completed, BUSY falls and DONE and IRQ_STATUS bit 0 are set in the same ``cfg_clk``
   cycle: a STATUS read whose AR is taken at that edge reads BUSY, and the next one reads
   DONE. ``cfg_irq`` follows a cycle later if IRQ_ENABLE bit 0 is set.

A column or response error also sets IRQ_STATUS bit 1 in the ``cfg_clk`` cycle in which
its STATUS bit rises, and ``cfg_irq`` follows a cycle later if IRQ_ENABLE bit 1 is set, so a
driver that sleeps on ``cfg_irq`` learns of the error before the job ends. Every error of a
running job sets its STATUS bit, and sets ERROR when that bit is 0 or is cleared by a write
in the same cycle, so an error after a write of 1 to its STATUS bit, or after a
``cfg_rst_n`` reset during the job, is reported again. An error whose STATUS bit is 1 sets
nothing new. Read and write response errors share STATUS.RESPONSE_ERROR, so while that bit
is 1 an error of either kind raises nothing, whichever kind set it.

Every error that sets ERROR raises ``cfg_irq`` within a bound that is counted from a start
event at the ports, the ``core_clk`` edge of a handshake. The bound is a number of
``core_clk`` cycles followed by a number of ``cfg_clk`` cycles, because the error passes
registers in both domains. It holds while both domains are out of reset and IRQ_ENABLE bit 1
is set. With ``cfg_clk`` at half the rate of ``core_clk``, a bound of N and M cycles is
N + 2M ``core_clk`` cycles.

======================= =========================================== ============ ===========
error kind              start event at the ports                    ``core_clk`` ``cfg_clk``
======================= =========================================== ============ ===========
read response error     R handshake of the beat with a nonzero      2            2
                        ``rd_axi_rresp``
write response error    B handshake with a nonzero ``wr_axi_bresp`` 3            2
column error            R handshake of the job's next record beat   2            2
                        after the beat that holds the error
column error in the     R handshake of that beat                    3            2
job's last record beat
======================= =========================================== ============ ===========

A column error has no bound from the beat that holds it. The feeder checks a record beat's
columns only when the next record beat arrives, or at once for the job's last beat, and the
next beat of a job can come any time later, after the NoC's read latency and after the
stream-buffer space that the read waits for. The derivation is in the specification (Delay
to the error interrupt).

A job with RECORD_COUNT = 0 and ROW_COUNT = 0 ends right after its x load. The stream must
have the row-end flag on its last valid slot and exactly ROW_COUNT row-end flags, or the
outcome is undefined.

Formats
-------

The slot format is given in the specification (Record format). In memory:

========== ===================================================================================
data       layout
========== ===================================================================================
x beat k   64 bytes at X_BASE + 4 x COLUMN_BASE + 64k, entries 16k to 16k+15, entry i at bits
           [32(i-16k)+31 : 32(i-16k)]
record     64 bytes at MATRIX_BASE + 64m, slot 8m+j at bits [64j+63 : 64j]. Slots beyond
beat m     RECORD_COUNT in the last beat are padding (valid 0, row-end 0).
y beat     32 bytes at Y_BASE + 32v, y[8v+i] at bits [32i+31 : 32i], strobes [4i+3 : 4i] set
           for rows 8v+i < ROW_COUNT
========== ===================================================================================

Tile ports
----------

``spmv_tile`` ports, all in ``core_clk``. Outputs come from registers.

================================= === ===== ==================================================
port                              dir width notes
================================= === ===== ==================================================
``core_clk``                      in  1
``core_rst_n``                    in  1     registered synchronous reset from the top
``test_mode``, ``scan_en``        in  1     ``test_mode`` drives every clock gate's test
                                            enable
``scan_in``                       in  2
``scan_out``                      out 2     0 until stitched
``tile_id``                       in  3     tied at the top. Below 4 the chain input is on
                                            the west and the output on the east, otherwise
                                            the reverse.
``str_valid``                     in  1     one record
``str_value``                     in  32
``str_column``                    in  12
``str_xnan``                      in  1     column outside the block: x = 0x7fc00000, no
                                            gather
``str_empty``                     in  1     empty-row record: no gather, part +0
``str_row``                       in  12    row number mod 4096
``str_part_end``                  in  1     last record of the row in this lane
``str_carry_in``                  in  1     1 if this lane is not the first of its run,
                                            valid only with ``str_part_end``, else 0
``str_dest``                      in  2     0 LINK, 1 FINISHED, 2 TAIL, 3 HEAD, valid
                                            only with ``str_part_end``, else 0
``str_credit``                    out 1     one pulse per stream-queue entry freed (8
                                            credits, the dealer starts with 8)
``gat_req_valid``                 out 1     from a register at the spine edge
``gat_req_column``                out 12
``gat_req_credit``                in  1     one pulse per replay-queue entry freed (the tile
                                            starts with 8)
``gat_rsp_valid``                 in  1     in request order, no back-pressure
``gat_rsp_data``                  in  32    x entry
``res_valid``                     out 1     held until taken
``res_ready``                     in  1     from a register in the collector, transfer when
                                            both are 1. 1 while the tile's two-entry input
                                            buffer in the collector has room.
``res_value``                     out 32
``res_row``                       out 12
``res_kind``                      out 2     1 FINISHED, 2 TAIL, 3 HEAD, never 0 when valid
``east_in_valid``,                in  1     carry link, no back-pressure, always accepted
``west_in_valid``
``east_in_value``,                in  32
``west_in_value``
``east_out_valid``,               out 1     only the chain-side output ever pulses
``west_out_valid``
``east_out_value``,               out 32
``west_out_value``
================================= === ===== ==================================================

For ``tile_id`` below 4 the chain enters on the west edge and leaves on the east edge. For
``tile_id`` 4 to 7 (the mirrored south row, chain running east to west) it enters on the
east edge and leaves on the west edge. Tile 0's chain input and tile 7's chain output are
unconnected (inputs tied to 0). A carry has no row number on the link, because carries
arrive in row order and meet their parts in that order.

Tile rules:

* Records are accepted in arrival order and issued to the FMA in record order.
* A part's roles are taken from its last record (``str_part_end`` = 1).
* One gather request is sent per record that needs x. Responses return in request order.
* Carries and results leave in row order, because the merge adder serves parts in part
  order.
* ``res_valid`` and the result fields stay unchanged until the transfer.

Where requests meet
-------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
two tiles ask one bank for different words       the round-robin winner is read, the other
in one cycle                                     head stays and retries next cycle, and
                                                 REPLAY_COUNT counts it
two tiles ask one word of one bank               one read serves both, each gets its own half,
                                                 no replay
two tiles ask one column                         as one word, both get the entry
a tile's own requests                            served and answered in request order
x load against gather requests                   cannot meet in a job (dealing starts after the
                                                 load). The load write takes every bank in its
                                                 cycle, heads wait and no replay is counted.
unpacker and dealer on one stream-buffer set     the dealer reads. The unpacker's row waits
                                                 one cycle in a row register and is written
                                                 while the dealer reads the other set.
late row's write against a drain read on one     the write takes the port, the drain read
y bank                                           waits a cycle
a row of window n+2 against window n still in    the row waits in the collector's input
its bank                                         buffer and its tile until the drain of
                                                 window n has read the word 236 words
                                                 beyond the row's own word
two heads or two tails of different rows in one  one of each kind is taken a cycle,
cycle                                            round-robin over the tiles, the other waits
head and tail of one row in one cycle            taken together as one join
results of both rows of one y word in one cycle  taken together into one entry and written as
                                                 one word, order free
START while a job is busy                        ignored, STATUS and counters unchanged
START while the core is in reset                 ignored (see Resets for one just before)
START in the same cycle as a job's end           ignored, the ending job sets DONE
job registers written during a job               the job runs on its captured copy, the new
                                                 values apply to the next START
STATUS or IRQ_STATUS W1C in the cycle a bit is   the set wins, the bit reads 1
set
AXI4-Lite read and write of one register in one  the read returns the value before the write
cycle
AW before, with or after W on either AXI port    order free
================================================ =============================================

Resets
------

============================== ==============================================================
reset                          seen at the ports
============================== ==============================================================
``core_rst_n`` low             ``rd_axi_arvalid``, ``rd_axi_rready``, ``wr_axi_awvalid``,
                               ``wr_axi_wvalid`` and ``wr_axi_bready`` are 0 from the fifth
                               ``core_clk`` edge after assertion at the latest until the
                               reset has left the distribution register. A job is aborted if
                               it is busy, if its end has not yet set DONE, or if its START
                               raised ``cfg_axi_bvalid`` fewer than 4 ``core_clk`` cycles
                               after the first edge that samples ``core_rst_n`` low: BUSY
                               falls, STATUS.ABORT and IRQ_STATUS bit 0 are set (STATUS.DONE is
                               not). A later START is ignored. After release, ``rd_axi_rready`` is 1 from the third
                               ``core_clk`` edge after the first edge that samples
                               ``core_rst_n`` high. A START whose write raises
                               ``cfg_axi_bvalid`` 4 or more ``core_clk`` cycles after that
                               edge is accepted, and an earlier one is ignored.
``cfg_rst_n`` low              ``cfg_axi_awready``, ``cfg_axi_wready``, ``cfg_axi_arready``,
                               ``cfg_axi_bvalid``, ``cfg_axi_rvalid`` and ``cfg_irq`` are 0
                               from the fifth ``cfg_clk`` edge after assertion at the latest
                               until the reset has left the distribution register. The
                               configuration registers, STATUS bits 1 to 4 and IRQ_STATUS
                               take their reset values. BUSY and the counters belong to the
                               core and follow it, so a running job goes on with BUSY at 1
                               and its counters counting. Its end sets DONE and IRQ_STATUS
                               bit 0 if it comes after the reset, and is lost if it comes
                               during it.
both low                       both of the above. STATUS and IRQ_STATUS read 0 afterwards.
============================== ==============================================================

The first access after a reset may come in the first cycle in which the port's READY or
VALID is allowed again. An AXI4 transfer cut by ``core_rst_n`` is not completed, and the
NoC is reset with the same signal.
