Landscape bank trials
=====================

Two trials placed the bank in the landscape outline that a 1.6:1 die needs, with memory columns at most
three high standing in six units of wide column (MY), logic strip and narrow column (R0), and a band along
the south edge for the pins and port registers. Both were placed on the RTL of commit 10ddd20.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Utilization of rows
   * - committed floorplan (P3)
     - 154.01 x 182.25
     - -47.8
     - -0.09
     - 45,471
     - 0.667
   * - trial 1, columns hung from the north edge
     - 204.77 x 137.43
     - -231
     - -21.9
     - 46,855
     - 0.676
   * - trial 2, columns standing on the band
     - 204.77 x 137.97
     - -639
     - -129
     - 49,435
     - 0.694

The worst paths of trial 2 run from the leaf's change register to the level vector through about 30
repeaters, and those of trial 1 through the update pipeline with 10 to 20 repeaters each. The cause is the
floorplan: at 62% the bank needs about 10,200 um2 of rows, and six strips of 7 um by 126 um give only
about 5,300 um2 of it, so each slice's logic spills into the band and the open areas beside the short
columns, far from its memories. Neither trial was kept. The next trial gives each slice strips of its own
of about 10 um and narrow shared strips, puts the open areas against the band, and lowers the placement
density.

Third trial, a region for each slice
------------------------------------

The third trial gives every slice an area of its own and shares no column, strip or memory between
slices. Each slice is 55.26 um wide and holds, from west to east, its quote column (theoretical 0 and 1
and last-sent 0, MY), an update strip, a wide column and a leaf strip. The wide column holds both
attribute memories (R0) with the two leaf files back to back with them (MY), under last-sent 1 (R0). The
leaf files face the leaf strip and the other six memories face the update strip. The columns are three
high on a band of 10 um along the south edge.

The strips are derived from the first synthesis. The leaf logic, found by walking back from the leaf
registers and files through the flat netlist, is 2,243 of the 6,547 um2 of cells with scan. Each strip
holds its own logic at 72% of its rows, which gives an update strip of 11.77 um and a leaf strip of
6.05 um, and a bank of 221.04 x 137.16 um. The floorplan check finds 11,791 um2 of rows, a utilization of
0.555 outside macros and halos, and a tap in each of the 3,805 rows, with no point of a row more than
24 um from one.

Trials 3a to 3h were placed with the flow of commit cfaf9c7, and 3i and 3j with that of commit 5f5bc07,
whose placement repairs once more after legalization and whose memories stand on their pins' tracks. All
used the same netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - WNS (ps)
     - TNS (ns)
     - Cells
     - Worst path families
   * - 3a, strips at 62% utilization, no regions
     - 212.18 x 137.07
     - -211.6
     - -14.4
     - 54,145
     - queue to update (slice 3), theoretical read to s2 (slice 2), leaf pick loop
   * - 3b, strips at 72% fill, no regions
     - 221.04 x 137.07
     - -344.5
     - -51.8
     - 52,432
     - s3 to s4 and s4 to the summaries (slice 3), leaf change to the summaries
   * - 3c, a region for each slice
     - 221.04 x 137.07
     - -419.0
     - -2.3
     - 49,860
     - in-flight pointer to the last-sent write data through the pocket, 14 endpoints in all
   * - 3d, separate update and leaf regions
     - 221.04 x 137.07
     - -1042.3
     - -45.3
     - 50,310
     - update to leaf round the wide column
   * - 3e, as 3c with the pocket on the band
     - 221.04 x 137.07
     - -202.9
     - -47.4
     - 49,562
     - in-flight index to update, leaf and back-off
   * - 3g, as 3e with gaps of 20 and 10 sites
     - 221.04 x 137.07
     - -779.4
     - -31.5
     - 49,514
     - offer multiplexer to off_quote, leaf write loop (slice 1)
   * - 3j, with a bank region and gaps of 50 and 20 sites
     - 221.04 x 137.16
     - +26.9
     - 0.0
     - 47,414
     - theoretical read to s2 and s2 to s4 score, all with slack of 27 ps or more
   * - 3j without the regions
     - 221.04 x 137.16
     - +19.2
     - 0.0
     - 47,596
     - s2 to s4 score and s4 score to the summaries (slices 0 and 1)

Without regions (3a, 3b) the placer did not keep a slice's logic beside its memories. The summaries and
pick logic of slice 1 were placed in the band and the update strip of slice 0, and the update logic of
slice 3 spread into slice 2. The leaf logic has few nets to the rest of its slice, so the spreading carried
it wherever the rows had room, and the wider strips of 3b only gave it more room to go to. The flops of 3b
lay as follows (5th, 50th and 95th percentile of x)::

   s1.u_leaf     358 flops  x 8.0 / 22.9 / 83.4     slice 1 spans x 55.3 to 110.5
   s3.u_update   429 flops  x 130.9 / 186.9 / 194.7  slice 3 spans x 165.8 to 221.0

A region for each slice (3c) held the slices in place and left 14 failing endpoints. The worst path ran
from an update cell in the pocket above the leaf files back to the write data of last-sent 0. The pocket
was open only to the leaf strip, so its wire went down to the band and up the update strip::

   _46092_/Y (OA331x1) at (152, 94) to rebuffer7127/A at (141, 131), wire capacitance 36.93 fF

The leaf files were moved up against last-sent 1 (3e), so that the pocket opens onto the band. Fencing the
leaf logic into its own strip (3d) made every update to leaf path go round the wide column through the
band, and was dropped.

From 3c on, the loss came from the repair. Timing repair gives its new buffers no region (1,569 in 3e),
and legalization then carries them out of the slice regions into the bank band, up to 133 um away. The
repair ended between -84 and +25 ps, and the legalized result between -203 and -779 ps. Gaps down the middle
of each strip (3g) kept these buffers near, but the bank's offer multiplexer then climbed the gaps, far
from its registers on the east edge. With the bank logic held in the bank band, legalization found no
site for one buffer with gaps of 20 and 10 sites (3h) and for four with 30 and 20 (3i). Gaps of 50 sites
in the update strips and 20 in the leaf strips (3j) placed, and met setup at SS::

   outline_um 221.04 x 137.16
   setup_wns_ss_ps 26.9
   setup_tns_ss_ps 0.0
   hold_wns_ff_ps -2.3
   cells 47414
   utilization_of_rows 0.593

Most of this gain comes from the newer flow. The same floorplan without the regions, placed with it,
meets by 19.2 ps, but the leaf logic of slice 1 again lies mostly in slice 0 (median x = 38.0 um) and
that of slice 2 in slice 3, and hold at FF fails by 7.9 ps. The regions add 7.7 ps of
setup slack and keep every slice in its own columns. Whether they also ease routing was not checked.

Commit 5f5bc07 records +7.8 ps for the portrait floorplan with the same flow. At
221.04 x 137.16 um the die comes to about 522 x 299 um, or 1.74 to 1, against the 1.6 to 1 wanted. The
columns alone take 150 um of the width, so a 1.6 to 1 die (a bank of about 212 x 145 um) leaves strips
of about 15.6 um for each slice, 2.2 um less than these.

Not checked: the clock tree, routing (the routing settings are those of the portrait floorplan), the top
with this outline, and hold after the clock tree (one hold path into a leaf file fails by 2.3 ps at
placement). Trial 3f, as 3e with the slice regions marked as suggested, placed exactly as 3e, so the
placer treats both region types alike. Each result is a single placement, so the spread between seeds is
not known.

Trial 3j was then routed globally with no layer adjustment. It overflowed by 65,146 tracks, twice the
portrait's 31,704 on the same settings, because its buses cross the three-high columns only in the band
(see the record on the routability of the bank). The portrait bank was kept, with a wider middle channel
and gaps in its columns, and trial 3's scripts were not taken into the flow. A landscape bank with gaps
in its columns was not tried.
