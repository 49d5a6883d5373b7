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

The release 1.2 top was mapped from its final DEF, which the base digest check finds equal to
the base layers of release 1.2, and from its placed DEF. Every tap was found (``rst`` on 26
nets of the reset tree, ``rst_n`` on 15, ``write_fire`` on 3, the rest on one or two). The
layout holds seven cfg groups: five placed over the configuration block's registers before
the cover, and two that the cover adds for other ``cfg_clk`` cells. They lie as follows,
measured from the middle of the block's named cells at (15.3, 140.3) um:

============== ====== ====== ========== ===========
Group          x um   y um   From block Cells drawn
============== ====== ====== ========== ===========
spare_cfg_03   16.3   135.8  5.4        10
spare_cfg_00   3.5    141.4  12.9       0
spare_cfg_02   23.5   148.3  16.3       5
spare_cfg_04   32.7   142.9  20.0       0
spare_cfg_01   31.3   129.8  26.5       7
spare_cfg_06   3.1    187.0  58.9       0
spare_cfg_05   3.0    73.8   78.8       0
============== ====== ====== ========== ===========

Each cell's distance is its longest connection, Manhattan, from the spare's centre to the
nearest driver of a tap, the flop it feeds or another spare of the mapping:

============== ====== ==================== ====== ==========================================
Cell           Kind   Spare                um     Farthest connection
============== ====== ==================== ====== ==========================================
u_tiehi        TIEHI  spare_cfg_03_tiehi   -      in the flops' group
u_gate         ICG    spare_cfg_03_gate    -      in the flops' group
u_enable_keep  NAND2  spare_cfg_02_nand2_1 13.0   write_strobe[0] (``_53717_``)
u_enable_mux   AO22   spare_cfg_02_ao22    21.7   spare_cfg_03_dff_1
u_enable_next  NAND2  spare_cfg_02_nand2_0 20.2   spare_cfg_03_dff_1
u_enable_flop  SDFH   spare_cfg_03_dff_1   22.5   spare_cfg_01_aoi22
u_word_high    NAND2  spare_cfg_03_nand2_0 10.5   word[7:4] decode (``rebuffer9467``)
u_word_low     NAND2  spare_cfg_03_nand2_1 9.7    word[9:8,1:0] decode (``_53704_``)
u_status_write NOR2   spare_cfg_03_nor2_0  21.5   spare_cfg_02_oai22
u_error_keep   OAI22  spare_cfg_02_oai22   21.5   spare_cfg_03_nor2_0
u_error_clear  INV    spare_cfg_02_inv_1   25.5   spare_cfg_01_nor2_0
u_error_event  AO22   spare_cfg_01_ao22    11.6   STATUS.COLUMN_ERROR next (``_67213_``)
u_error_n      INV    spare_cfg_03_inv_0   19.5   spare_cfg_01_nor2_0
u_error_hold   NOR2   spare_cfg_01_nor2_0  25.5   spare_cfg_02_inv_1
u_error_next   NOR2   spare_cfg_01_nor2_1  19.8   spare_cfg_03_dff_0
u_error_flop   SDFH   spare_cfg_03_dff_0   20.4   spare_cfg_01_aoi22
u_irq_terms    AOI22  spare_cfg_03_aoi22   11.0   IRQ_ENABLE bit 0 (``_54471_``)
u_irq_next     NOR2   spare_cfg_03_nor2_1  12.4   ``cfg_irq`` flop
u_read_terms   AOI22  spare_cfg_01_aoi22   22.5   spare_cfg_03_dff_1
u_read_off     NAND2  spare_cfg_01_nand2_1 9.2    read decode (``_54450_``)
u_read_old_n   INV    spare_cfg_01_inv_0   5.4    old read mux output (``_54495_``)
u_read_next    OAI22  spare_cfg_01_oai22   30.3   ``cfg_axi_rdata[1]`` flop
============== ====== ==================== ====== ==========================================

======== ==== ================= ================== =========== ======= ======
Kind     Used In the 7 groups   Within 50 um (5)   Twice used  Mean um Max um
======== ==== ================= ================== =========== ======= ======
INV      3    14                10                 6           16.8    25.5
NAND2    5    14                10                 10          12.5    20.2
NOR2     4    14                10                 8           19.8    25.5
AOI22    2    7                 5                  4           16.7    22.5
OAI22    2    7                 5                  4           25.9    30.3
AO22     2    7                 5                  4           16.6    21.7
SDFH     2    14                10                 4           21.5    22.5
ICG      1    7                 5                  2           -       -
TIEHI    1    7                 5                  2           -       -
======== ==== ================= ================== =========== ======= ======

The longest connection averages 17.7 um over the 20 placed cells and is 30.3 um at most, and
the cells come from three groups (01, 02 and 03). The seven groups hold at least twice each
kind used, and so do the five within 50 um of the block alone (``--within 50``)::

  sizing: PASS, the cfg groups hold at least twice every kind used, in at least three groups

The NAND2 of the five near groups are exactly twice those used (10 of 10), so a change that
needs more NAND2 than this trial takes them from the two far groups or rebuilds them from
other kinds. The placed DEF of the same build gives the same groups and taps but for buffers
of the reset and write-fire nets: mean 17.5 um, at most 30.3 um, four groups drawn on.

An earlier layout of release 1.2, with the cfg groups placed by cover alone, had five of them,
two of which lay 58 and 79 um from the block. The same mapping on it:

=============================== ==================== ===================
Figure                          Cover alone          Released layout
=============================== ==================== ===================
cfg groups (within 50 um)       5 (3)                7 (5)
Nearest group from the block    3.8 um               5.4 um
Longest connection, mean        24.4 um              17.7 um
Longest connection, max         38.3 um              30.3 um
Sizing, all cfg groups          PASS (NAND2 10/10)   PASS (NAND2 14/10)
Sizing, within 50 um            FAIL (NAND2 6/10)    PASS (NAND2 10/10)
=============================== ==================== ===================

``make spare-trial-map-selftest`` copies the DEF without groups 01 to 06 and must fail; it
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
