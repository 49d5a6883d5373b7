Bench run 02: y windows at full rate, and the collector's join queue
====================================================================

The collector's own bench missed its throughput bar on misaligned rows of four with joins,
4,854 cycles against 4,496, and no cluster run showed the loss. The bench's new ``windows``
run deals rows of four after a row of six, so every wave carries a finished row and a
joined one, in two jobs of 2 and 16 y windows that differ in nothing else. The 14 added
windows may take no more cycles than their 3,584 waves.

On the collector of commit 09abe5d the run failed by 42 cycles (3,626 cycles). A cycle
trace of the collector's unit run put most of its loss in the join queue, which closed to
HEAD and TAIL grants whenever it held two joins (grants held on 480 cycles, the join adder
idle on 512), and the rest at window changes, where one bank's port idles while the other
drains. Freeing each drained word for window n+2 at once, the first idea, gave no gain
alone and about 7,500 cycles with the larger join queue, because the new window's writes
took the port ahead of the drain. The collector of commit 4d1dfc4 has a five-entry join
queue that admits joins while it holds up to three, takes rows of window n+2 during the
last 20 words of window n's drain, reads the first words of window n+1 early and
alternates two beat buffers.

======================================== ============== ==============
Figure                                   09abe5d        4d1dfc4
======================================== ============== ==============
``collector_tb +test=throughput``        4,854 (fail)   4,464
(bar 4,496)
seeds 1 to 8 of the same run                            4,456 to 4,487
``windows`` run, 14 added windows        3,626 (fail)   3,584
(bar 3,584 cycles)
workload figure (nnz/kcycle)             7,743          7,746
top's own synthesized cells              61,449         about 61,960
======================================== ============== ==============

The ``windows`` run meets its bar with no margin, and the collector's own run with 9 to
40 cycles; misaligned rows with joins still lose about seven cycles at each window change.
The bench figures come from ``signoff run signoff/spmv_cluster.toml --only bench`` and
``make unit``.
