Spare run 01: trial mapping of the release 1.3 error interrupt
================================================================

The configuration block's spare groups are sized from this trial. The release 1.3 error
interrupt was written as an RTL patch, mapped by hand onto the cells of a spare group, and
the mapping was laid onto the cfg groups of the placed release 1.2 top. Nothing of it is
released: the patch is applied only to a copy of ``rtl/`` in ``build/spare_trial/``, and the
released bench is not run on it.

The change
----------

``scripts/spare_trial/error_irq.patch`` widens IRQ_ENABLE and IRQ_STATUS to two bits in
``cfg_regs``. IRQ_STATUS bit 1 (ERROR) is set in the ``cfg_clk`` cycle in which
STATUS.COLUMN_ERROR or STATUS.RESPONSE_ERROR rises, is cleared by writing 1, and the set wins
over a clear in the same cycle. IRQ_ENABLE bit 1 enables it, both bits read back, and
``cfg_irq`` is the OR of both enabled bits.

============================= ======================================================== =========
Target                        What it checks                                           Result
============================= ======================================================== =========
``make spare-trial-lint``     the patched top elaborates with the kit's cell models    pass
``make spare-trial-check``    directed bench ``error_irq_tb`` on the patched block:    pass
                              enables with and without strobe, ERROR on a column and
                              on a response error, no ERROR from a held level, W1C,
                              set over clear, ``cfg_irq`` against the enabled bits
``make spare-trial-equiv``    the hand mapping against the patch's added logic         pass
``make spare-trial-selftest`` the bench with ERROR following the level, and the proof  both fail
                              with a clear that ignores the written data
============================= ======================================================== =========

Cells by kind
-------------

The hand mapping (``scripts/spare_trial/error_irq_spares.v``) uses only the kinds of a spare
group and taps nets that exist in the released netlist. The equivalence checker proves it,
with the released logic around it written from the RTL (``error_irq_mapped.sv``), equal to
the patch's added logic with the released registers that it reads (``error_irq_added.sv``),
in reset mode with free registers::

  EQUIVALENT (exit 0): ... mode reset, with registers free (not paired one to one), assuming
  the run starts from a reset, 2 ticks of clk: rst_n=0

======== ===== ===============================================================
Kind     Cells Use
======== ===== ===============================================================
SDFH     2     IRQ_ENABLE bit 1 and ERROR, each stored inverted so QN is the bit
ICG      1     the flops' group gate, its enable moved to the group's tie-high
TIEHI    1     that enable
NAND2    5     enable hold mux (2), IRQ_STATUS write decode (2), read select
NOR2     4     write decode, ERROR hold, ERROR next state, cfg_irq next state
INV      3     ERROR clear, ERROR complement, old read bit
AOI22    2     cfg_irq terms, read-back terms
OAI22    2     ERROR keep (reset or W1C), OR into the old read mux output
AO22     2     enable mux, error event
XOR2     0
BUF      0
TIELO    0
======== ===== ===============================================================

That is 18 gates and two flops, with the group's gate and tie-high. The spare flops give QN
only and share their group's gate, so the gate is opened for good and each flop has a hold
mux. No net holds the IRQ_STATUS write decode, so it is rebuilt from the partial decodes
(three gates). The error event is the D input and QN output of each STATUS error flop, so no
edge flop is needed. ``cfg_irq`` and ``cfg_axi_rdata[1]`` keep their flops and get a new D.

The mapping is chosen for the fixed mix of a group, which holds one AOI22, OAI22, AO22 and
XOR2 but two NAND2, NOR2 and INV. Twice each kind then takes five groups of the mix, set by
the NAND2. The fewest-cell mapping found by hand (15 gates with three AOI22 and three AO22)
would take six.

Placement on the release 1.2 top
--------------------------------

``make spare-trial-map SPARE_TRIAL_DEF=...`` runs ``scripts/spare_trial/map_spares.py`` on the
top's DEF. It finds each tapped net by the function it computes from the configuration
registers (1,024 random patterns, with the write and read addresses drawn near the decoded
words), or by its flop pin for the STATUS and read data flops. It then gives each cell of
the mapping the nearest unused spare of its kind among the cfg groups, measured from the
drivers of its taps, the flops it feeds and the spares already given, and improves the
result by moves and swaps within a kind. The two flops take one group with its gate and
tie-high. The script fails when a kind runs out.

On the final DEF of the release 1.2 top, every tap was found (``rst`` on 27 nets of the
reset tree, ``rst_n`` on 15, ``write_fire`` on 3, the rest on one or two). The five cfg groups
placed by coverage lie as follows, measured from the middle of the configuration block's
named cells at (15.3, 140.3) um:

============== ====== ====== ========== ===========
Group          x um   y um   From block Cells drawn
============== ====== ====== ========== ===========
spare_cfg_00   17.6   138.7  3.8        12
spare_cfg_04   3.0    148.5  20.5       4
spare_cfg_03   35.6   123.9  36.6       6
spare_cfg_02   3.0    185.8  57.9       0
spare_cfg_01   3.0    73.8   78.8       0
============== ====== ====== ========== ===========

Each cell's distance is its longest connection, Manhattan, from the spare's centre to the
nearest driver of a tap, the flop it feeds or another spare of the mapping:

============== ====== ==================== ====== ==========================================
Cell           Kind   Spare                um     Farthest connection
============== ====== ==================== ====== ==========================================
u_tiehi        TIEHI  spare_cfg_00_tiehi   -      in the flops' group
u_gate         ICG    spare_cfg_00_gate    -      in the flops' group
u_enable_keep  NAND2  spare_cfg_00_nand2_1 31.9   spare_cfg_03_ao22
u_enable_mux   AO22   spare_cfg_03_ao22    31.9   spare_cfg_00_nand2_1
u_enable_next  NAND2  spare_cfg_03_nand2_0 30.5   spare_cfg_00_dff_0
u_enable_flop  SDFH   spare_cfg_00_dff_0   32.0   spare_cfg_03_aoi22
u_word_high    NAND2  spare_cfg_04_nand2_1 13.4   word[7:4] decode (``_53698_``)
u_word_low     NAND2  spare_cfg_00_nand2_0 23.3   spare_cfg_04_nor2_0
u_status_write NOR2   spare_cfg_04_nor2_0  25.9   spare_cfg_00_oai22
u_error_keep   OAI22  spare_cfg_00_oai22   25.9   spare_cfg_04_nor2_0
u_error_clear  INV    spare_cfg_00_inv_0   24.8   spare_cfg_04_nor2_1
u_error_event  AO22   spare_cfg_00_ao22    12.0   STATUS.RESPONSE_ERROR flop
u_error_n      INV    spare_cfg_04_inv_0   23.3   spare_cfg_00_dff_1
u_error_hold   NOR2   spare_cfg_04_nor2_1  24.8   spare_cfg_00_inv_0
u_error_next   NOR2   spare_cfg_00_nor2_0  23.7   spare_cfg_04_nor2_1
u_error_flop   SDFH   spare_cfg_00_dff_1   34.0   spare_cfg_03_aoi22
u_irq_terms    AOI22  spare_cfg_00_aoi22   8.7    IRQ_STATUS bit 0 (``_54470_``)
u_irq_next     NOR2   spare_cfg_00_nor2_1  14.7   ``cfg_irq`` flop
u_read_terms   AOI22  spare_cfg_03_aoi22   34.0   spare_cfg_00_dff_1
u_read_off     NAND2  spare_cfg_03_nand2_1 20.6   read decode (``_54450_``)
u_read_old_n   INV    spare_cfg_03_inv_0   14.1   old read mux output (``_54495_``)
u_read_next    OAI22  spare_cfg_03_oai22   38.3   ``cfg_axi_rdata[1]`` flop
============== ====== ==================== ====== ==========================================

======== ==== ================ =========== ======= ======
Kind     Used In the 5 groups  Twice used  Mean um Max um
======== ==== ================ =========== ======= ======
INV      3    10               6           20.8    24.8
NAND2    5    10               10          23.9    31.9
NOR2     4    10               8           22.3    25.9
AOI22    2    5                4           21.4    34.0
OAI22    2    5                4           32.1    38.3
AO22     2    5                4           22.0    31.9
SDFH     2    10               4           33.0    34.0
ICG      1    5                2           -       -
TIEHI    1    5                2           -       -
======== ==== ================ =========== ======= ======

The longest connection averages 24.4 um over the 20 placed cells, 38.3 um at most, and the
cells come from three groups (00, 03 and 04). The five groups hold at least twice each kind
used, in more than three groups, so the rule is met, but with no slack in NAND2 (10 of 10).
Two of the five groups lie 58 and 79 um from the block, where coverage put them for other
``cfg_clk`` cells. Counted within 50 um of the block (``--within 50``, groups 00, 03 and 04)
the rule fails for NAND2 (6 of 10), NOR2 (6 of 8) and AOI22, OAI22 and AO22 (3 of 4 each)::

  sizing: FAIL, the cfg groups hold less than twice some kind that the mapping uses

On the placed DEF of the same build the taps and groups are the same but for buffers of the
reset and write-fire nets, and the moves leave the error event in group 03, so the longest
connection averages 25.7 um and reaches 56.6 um.

``make spare-trial-map-selftest`` copies the DEF without groups 01 to 04 and must fail; it
did, with ``map_spares: FAIL (no unused AO22 left in the cfg groups for u_enable_mux)``.

Left out and unchecked
----------------------

* The taps are found by simulation on random patterns, not proved. The equivalence proof
  covers the spare cells with the released logic around them written from the RTL, not the
  released netlist itself, and no proof of the whole patched block against a netlist with the
  change made was run.
* Distances are straight Manhattan lengths between cell centres. No route, timing, slew or
  load was checked for the new connections, among them the new D inputs of the ``cfg_irq``
  and ``cfg_axi_rdata[1]`` flops.
* Opening the group gate by its tie-high makes both spare flops clock in every ``cfg_clk``
  cycle. Their scan connections stay as stitched and were not checked. Taking the gate's
  enable from the IRQ_ENABLE write instead would save the enable's hold mux but needs a
  group of its own for the ERROR flop.
* The released bench was not run on the patched copy; the trial has only its directed bench.
