Tile run 02: cells placed by their LEF in the GDS
=================================================

The GDS was streamed again with the cells' LEF files beside the technology LEF, and the
SRAM models were added to the tile's configuration for the bench. The layout itself was
unchanged from run 01.

LVS, power and IR drop now pass. DRC found one marker outside the rules that stock
blocks break::

  FAIL  drc   fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
              the direction perpendicular to the M1 length' at (83.35, 8.51) in spmv_tile
              note: the deck ran on 36 of the die's 60 windows

At that place the router had put M1 patches 7 nm to the west of the pin of an
``AOI21x1_ASAP7_75t_SL``, beside a V1 via that stands 3 nm off the pin's centre, so the M1
over the cell's V0 cut became wider than the cut. The detailed route had been given M1
as its lowest layer and drew 157 um of wire there, with 9,537 M1 shapes in the top cell.
With M2 as the lowest layer, as the floorplan's layer setting already had, the router
draws no M1 wire and 214 M1 shapes remain for pin access.

The new route read 2 ps less hold at the fast corner (6.1 ps), which is less than the 8
ps that the flow keeps for flat timing at the top. The ECO stage now repairs whenever
hold is under its margin, not under half of it. It added 289 hold buffers and resized
49 cells on the extracted routed tile, and routed them without a violation.

========================= ============ =============
Figure                    Run 02       After the fix
========================= ============ =============
M1 wire (router)          157 um       0 um
Top-cell M1 shapes        9,537        214
Setup slack, SS (flow)    +38.0 ps     +33.4 ps
Hold slack, FF (flow)     +8.1 ps      +10.8 ps
Cells (with taps)         22,392       22,681
Power (typical)           5.26 mW      see run 03
IR drop                   0.18%        see run 03
========================= ============ =============

The deck checks 36 of the 60 windows of 10 um, so 24 windows were not checked by this run.
