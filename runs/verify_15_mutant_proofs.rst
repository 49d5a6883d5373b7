Verify run 15: the surviving mutants of release 1.1, proved or bounded
======================================================================

The closing runs of release 1.1 left four survivors of the top's draw (top run 15) and six
of the tile's (tile run 13), each said to change no output and none proved. Each is now
written as an edit of a copy of the RTL (``tests/mutants``), from the line and term that
the sign-off command's mutant report names, and compared with the RTL as written in the
smallest unit that holds the change and the outputs it reaches. The equivalence checker
proves the unit from its reset (16 cycles, every input free after it, registers related by
behaviour rather than by name), or finds a difference, or ends undecided within its budget.
It reports no depth for an undecided search. Each job that it leaves open was then checked
with SymbiYosys for a number of cycles after the same reset, from a start of zeros. Where
the tile is the unit, that check holds the tile's neighbours to the interface: a record
only with a stream credit, one gather credit and one response for each request, the
response no earlier than its credit, and no reset after the first.

Two of the tile's survivors are not equivalent at their unit, and both differ only where
the interface leaves the outputs free. Without the reset term in the result queue's gate
enables (14), or with entry 2's gate held open (24), entries that are not valid take other
values than in the RTL as written, so ``res_value``, ``res_row`` and ``res_kind`` differ
while ``res_valid`` is 0. With those fields compared only while ``res_valid`` is 1, both are
proved. The interface does not define the fields while ``res_valid`` is 0, and the RTL as
written changes them then too (in a reset whose first cycle takes a result), so no test of
the interface can catch either mutant and none was added.

The record-pop mutant (106) holds a record that needs no x while the tile has no gather
credit. At the tile's gather unit, and at the tile with every input free, the checker finds
a difference. With the interface's rules alone, where a credit and a response may come in
either order, the bounded check still finds one: a response ahead of its credit lets the
operand queue drain while the credits are at 0, and a record without x then leaves a cycle
later, which shows as a later ``str_credit`` (difference at step 55). The specification's
credit loop has the spine pulse the credit at the grant, ahead of the bank read, so in the
cluster the response never comes first. With that order added, no difference was found in
12 cycles. The interface table does not state the order.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - change
     - equivalence checker
     - bounded check
   * - top 110
     - x load address's write flag reset to 1 (``cfg_regs``)
     - equivalent (3 s)
     - no difference in 10 cycles
   * - top 10
     - bank 5's read enable held on (``gather``)
     - differs at bank 5's macro pin ``ce_in``, the SRAM being a box
     - no step after the reset reached in 1,100 s, with the eight banks' models (131,072
       bits) as logic
   * - top 17
     - tile 7's root gate enable held on (``spmv_tile``)
     - differs with every input free (109 s)
     - no difference in 12 cycles
   * - top 103
     - tile 0's carry pop inverted (``spmv_tile`` with tile 0's link inputs, ``tile_id[2]``
       and ``str_carry_in`` at 0)
     - differs with every other input free (68 s)
     - no difference in 12 cycles
   * - tile 1
     - credit pulse left out of the stream's busy term (``spmv_tile``)
     - undecided after 868 s of 900
     - no difference in 12 cycles
   * - tile 9
     - bound of a phase index's range check raised from 0 to 1 (``tile_accumulator``)
     - undecided after 831 s of 900
     - no difference in 7 cycles (time-out at 1,500 s)
   * - tile 14
     - no reset term in the result queue's gate enables (``tile_result``)
     - differs while ``res_valid`` is 0 (1 s), equivalent while it is 1 (26 s)
     - differs at step 39, every input free
   * - tile 24
     - result queue entry 2's gate held open (``tile_result``)
     - differs while ``res_valid`` is 0 (2 s), equivalent while it is 1 (25 s)
     - differs at step 45, every input free
   * - tile 106
     - a record that needs no x held for lack of gather credit (``tile_gather``,
       ``spmv_tile``)
     - differs at ``record_pop`` of ``tile_gather`` (2 s) and with every input of the
       tile free (97 s)
     - differs at step 55 with the interface's free order, no difference in 12 cycles
       with the credit first
   * - tile 110
     - x-queue entry 3 written at every edge of its gate (``tile_gather``)
     - undecided after 364 s of 600
     - no difference in 12 cycles (time-out at 1,100 s)

The top's mutant 110 is proved: the write flag set by the reset only adds the reset values,
0 + 0, once the reset ends. The undecided jobs were also run with the checker's unset
registers chosen after the reset or coupled between the two designs, with no proof (tile 9
in 570 s, tile 110 in 267 and 368 s). Each time the checker found no relation between the
registers of the two designs that holds in every step, since the changed entry or flag
holds values that the RTL as written never reads. A step of the bounded check is half a
clock cycle, and the first 34 steps are the start and the reset.

Lines of the reports::

  mutant top_110: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free ...
  mutant tile_14_valid: PASS, equivalent in 26 s
  mutant top_10: ... Found difference for PO: u_xbank_5.u_macro.ce_in (index 0)
  mutant tile_9: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 828 s; no-proof ...
  mutant selftest_tile_2: NOT-EQUIVALENT (exit 1)
  bounded selftest_tile_2: difference at step 35, ...
  bounded top_17: no difference in 12 clock cycles after the reset (58 steps)

=================================== =============== ===============================
survivors                           before          after
=================================== =============== ===============================
proved equivalent                   0 of 10         1 (top 110)
proved equal on the defined fields  0               2 (tile 14, 24)
no difference in a bounded check    0               5 (top 17, 103, tile 1, 9, 110)
differ only under the interface     0               1 (tile 106)
not decided by either               10              1 (top 10)
=================================== =============== ===============================

``make mutant-proofs`` proves the top's 110, and tile 14 and 24 on the fields that the
interface defines, in about a minute, and runs in ``make verify``. ``make
mutant-proofs-open`` runs the other jobs, each of which must still end without a proof, and
``make mutant-bounded`` the bounded checks. A caught mutant (tile 2, a valid bit of the
result queue inverted in its shift) fails the proof in ``make verify-selftest`` and shows a
difference in ``make mutant-bounded-selftest``.

Not checked: a bounded check is not a proof, and its depth is small against the tile's
queues. A mutant in one instance (tile 7's root gate, tile 0's carry pop, bank 5's enable)
was compared in its module for every instance, except for tile 0's held inputs. The
bounded checks allow no reset after the first, so a reset in mid-traffic is covered only
by the checker's jobs, where the inputs are free. Tile 106 changes ``str_credit`` under the
interface as its table stands, so it needs either a better test (a gather model in the tile
bench that returns credits after their responses, with a check that a record without x is
not held) or the order stated in the interface. Neither is done here, and no other mutant
was shown to change an output that the interface defines.
