Verify run 13: the late run's bar restated for the span rule
============================================================

The collector bench's ``late`` run drives three jobs whose y words are completed only by
late rows: odd rows 60 cycles late at two rows a cycle, heads of every row 72 cycles late at
one row a cycle, and heads of odd rows 72 cycles late at two rows a cycle. Its bars counted
free entries: fewer than 16 of the pending-pair buffer's 64 after the first and third jobs,
fewer than 6 of the join buffer's after the second. The pending-pair bar was the threshold
of the searched buffer of release 1.0. The indexed buffer has an entry for every word of the
span and no threshold, so the third job fails it (19 entries free) and the run, its other
two bars included, stays a listed miss.

The span bench's new ``late`` run shows the same three jobs at the collector's ports, each
message on the tile and in the cycle that ``late`` gives it, without that bench's dealer
hold. Its bars follow the span rule of the specification (span derivation under the join and
pending-pair bounds): in every cycle the open words, from the oldest unwritten word to the
youngest row admitted and not yet written, are at most 64, and in the first and third jobs
they reach 64. The second job keeps its join bar, restated on the ledger's waiting tails:
at least 27 of the tail part's 32 entries taken at once. Every job must end with y as
expected and memory past the last row untouched. The span in words is now checked in every
run of the span bench, beside the span in rows (at most 128). A row span cannot show the
bound when only even rows are open, since the youngest is then row 2O + 126.

At the late run's own 60 cycles the odd rows keep only 61 words open, so the new run delays
them 80 cycles, and the span rule then stops the even rows at word O + 63::

  job of 4096 late (80 cycles) rows ...: 2401 cycles, ... span 127 rows and 64 words (accepted 131), ...
  job of 2048 late (72 cycles) rows ...: 2142 cycles, ... span 33 rows and 17 words (accepted 35), ... at most 30 tails and 0 heads waiting
  job of 4095 late (80 cycles) rows ...: 2404 cycles, ... span 127 rows and 64 words (accepted 131), ... at most 30 tails and 0 heads waiting

Each bar was seen to fail in a throwaway run with a bad setting (``+span_words``,
``+late_delay``)::

  +span_words=63   BENCH FAIL 101000: words 0 to 63 open, a span of 64 words over the bound of 63
  +late_delay=40   BENCH FAIL 2801000: odd rows late: at most 41 words open, not the bound of 64
                   BENCH FAIL 8108000: heads of odd rows late: at most 46 words open, not the bound of 64
  +late_delay=60   BENCH FAIL 2822000: odd rows late: at most 61 words open, not the bound of 64

=========================================== ========================= =========================
check                                       ``collector +test=late``  ``collector_span +test=late``
=========================================== ========================= =========================
first job, odd rows late                    5 pair entries free       64 words open (bound 64)
second job, heads late                      2 join entries free       30 tails waiting of 32
third job, heads of odd rows late           19 pair entries free,     64 words open (bound 64)
                                            fails its bar of 16
run                                         listed miss               passes, in ``make unit``
=========================================== ========================= =========================

``make unit`` now runs 42 runs: 41 pass and ``collector +test=late`` stays a listed miss.
Not checked: the new run drives the ports directly, so no tile is held by the dealer when
another tile's queue is full, as in the collector bench. The second job's span stays far
below the bound, because the tail part closes at 30 waiting tails, which is what its bar
measures.
