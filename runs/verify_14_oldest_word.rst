Verify run 14: a run that needs the join buffer's rule for the oldest word
==========================================================================

The join buffer keeps its last free entries for the rows of the oldest unwritten word O:
HEADs and TAILs of those rows are admitted whatever the occupancy, while other parts stop at
four free entries. With that admission forced off in a copy of the RTL (the ``top_oldest``
term of ``head_ok`` and ``tail_ok`` in ``collector_inputs``), all twelve runs of the locked
cluster bench pass, with the workload at 7,751 nonzeros per thousand cycles as before. The
rule cannot matter there. In the cluster every HEAD comes from tile 7 in row order, so the
head part holds no younger head when a HEAD of O arrives and is never closed to it, and a
TAIL of O that meets a closed tail part is admitted by the probe once its HEAD waits.

The interface lets HEADs come from any tile (two heads of different rows in one cycle are
taken round-robin). The span bench's new ``exempt`` run uses that: row 2O is two-run,
six younger HEADs shown early on tile 6 close the head part, and thirty younger TAILs on
tiles 0 to 3 close the tail part. Row 2O's TAIL then comes on tile 4 ahead of the younger
rows' TAILs, and its HEAD on tile 7 ahead of the younger rows' HEADs. Neither part of row 2O
completes a join or finds room, so only the rule for O admits them, together, and every
other part then completes. The run does this at words 0 and 100 and checks that both parts
were full and that row 2O's parts were admitted in one cycle.

=================================== =============== ======================================
run                                 RTL as it is    admission for O forced off (copy)
=================================== =============== ======================================
``collector_span +test=exempt``     pass            fails: the job never ends, row 0's
                                                    TAIL and HEAD wait at tiles 4 and 7
``collector_span +test=kept``       pass            fails: a TAIL of O waits 16 cycles,
                                                    and the order under test is lost
``collector_span +test=full``       pass            fails: the parts of O wait, and are
                                                    not admitted while their part is full
other collector and span runs       pass            pass (``collector +test=late`` stays
                                                    a listed miss)
12 runs of the cluster bench        pass            pass, workload 7,751
=================================== =============== ======================================

Lines of the exemption's copy::

  BENCH FAIL 279000: tile 4: row 0 kind 2, of the oldest unwritten word, waited 16 cycles at the head of its input buffer with no message of its kind admitted
  BENCH FAIL 70586000: job of 38 rows never ended: 0 waves dealt, oldest unwritten word 0, rows admitted 10
  tile 4: 2 in the input buffer, head row 0 kind 2
  tile 7: 2 in the input buffer, head row 0 kind 3

The ``kept`` and ``full`` runs, whose jobs end with y right, fail on the bench's own checks
of the rule (how long a part of O waits at the head of its input buffer, and when it is
admitted), so with the rule off not every unit run passes. Only ``exempt`` shows the
deadlock that the rule exists for. Keeping no entries for O (the join buffer's threshold at
two free entries instead of four) fails nine of the fourteen span runs, on the bench's check
of the kept entries and on the buffer's own assertion. The equivalence checker was not used here,
since the collector with its y banks is well beyond a unit it can take whole, and the cluster
question (whether a stimulus of the chain needs the rule) is left to the argument above.
