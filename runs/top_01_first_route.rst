Top run 01: first clock tree and route of the top
=================================================

The top went from its placed database (58,190 synthesized cells, with the routed tile's
views) through the clock tree, routing, the ECO stage and the final views on four
threads. The clock tree stage takes about 75 s, routing about 60 s, the ECO stage and
the final views about 50 s each.

The first clock tree hung each SRAM on the nearest leaf of its clock's register tree.
For the x banks, whose clock is the ungated ``core_clk`` while the gather's flops around
them sit behind clock gates, the nearest such leaf lay up to 63 um away, and a leaf that
drives only clock gates ends some 300 ps before the flops. The SRAMs' clock pins then
spread from 278 ps to 641 ps, and hold before repair was -340 ps. The SRAM is now hung
on the leaf within 60 um whose arrival is nearest the mean of the leaves that drive
flops, with 1 ps per um of distance added to the cost. Every SRAM then lands within
5 ps of that mean (579 ps at SS) but ``u_xbank_6``, at 536 ps::

  cts: u_gather.u_xbank_7.u_macro on clknet_leaf_40_core_clk, leaf at 578.9 ps, mean 579.0 ps
  cts: u_gather.u_xbank_6.u_macro on clknet_leaf_24_core_clk, leaf at 536.5 ps, mean 579.0 ps

The tiles' clock pins arrive at 320 to 333 ps, and with the tile's insertion delay of
188 to 250 ps from its Liberty view their flops meet the spine's leaves within about
20 ps. Global routing left no gcell over its real capacity (330 edges over the 25%
adjusted capacity, all with free tracks), and the router ended with no violation.

The extracted routed top missed setup by 39.1 ps, which the ECO stage repaired and
routed again without a violation. The GDS merge then stopped, because the platform has
no layout for ``fakeram_256x64`` and ``fakeram_256x128`` and the tile's own GDS holds kit
cells that the kit's GDS holds too. ``flow/top_merge_gds.py`` keeps the SRAMs as empty
cells, as the stock flow does, and takes each cell's layout from the first file that
draws it.

============================== ================ ================
Figure (slow and fast)         Clock tree       After ECO
============================== ================ ================
Setup WNS                      +3.0 ps          +10.5 ps
Hold WNS                       +1.1 ps          +9.6 ps
Hold buffers added             7,672
Router violations                               0
Cells                                           117,805
Utilization                                     57.2%
============================== ================ ================

Not run: the sign-off checks, since the GDS was missing.
