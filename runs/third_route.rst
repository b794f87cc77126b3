Third Routed Pass
=================

Runs E1 to E3 tried the bank's placement in a build folder of their own, and R7 to R9 took the chosen flow
through every level. The RTL is that of the freeze (a9105a1) throughout.

Bank: Slices Kept Apart
-----------------------

In a placement made with the flow of R5, about a sixth of the slices' logic stood in a neighbour's strip (1,100
um2, slice 2's leaf logic in slice 3's strip and slice 3's queue in slice 2's), where each wire to its own
memories had to cross a memory column through the channel or a 3 um gap. The router's worst spot, at
(57.0, 39.9) um, lay at the mouth of such a gap.

The floorplan now gives each cell the slice that its nets reach most. The slices' named cells are the seeds,
labels spread over nets of up to 24 pins, and cells that the slices reach equally stay free (788 cells, 158
um2, the bank's own logic). Each slice has a region over its share of the core, with a 6 um gap in the channel
between neighbours for the free cells. Regions are closed to cells outside their group, so the clock tree's
buffers were all legalized into the gaps in the first try, and the tree stopped with no leaf buffer near the
memories. From E1 on the regions go once placement is done (E1) or, from E2 on, right after the timing-driven
global placement, and repair, legalization and the tree place freely.

E1 kept every slice to its own strip but routed worse. The violations gathered in two spots, and 31% lay
within 0.5 um of a strap pair (1.7 times their share of the area). Each pair's vias run down to the M2 rails
in every row, and the strips held two or three pairs at a 5.4 um pitch. In the worst spot the cells carried a
quarter more pins than in the other strips, most of them AO33, AO331 and AO332 cells. E2 added two changes:
strap pairs by slice (two over the quote memories, one over the strip and one over the narrow memories, 4
pairs a slice against 7), and a site of room on each side of cells with seven to ten pins during placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global overflow
     - Router violations
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - R5
     - (before)
     - 12
     - 5,019
     - -15.8
     - -1.6
   * - E1
     - slice regions until the end of placement
     - 45
     - 5,791
     - -2.4
     - 7.2
   * - E2 (R7)
     - regions for global placement only, straps by slice, pin room
     - 0
     - 3,054
     - -3.7
     - 6.6
   * - E3
     - E2 with the placer's routability target at 0.85
     -
     - 3,190 after one more router call, stopped
     -
     -

E3 was no better at the same point and was stopped. The 3,054 violations of R7 lie in two spots: the south
end of slice 0's strip at its quote memory's pins (x 10 to 30 um, y 20 to 30 um, about 1,175), where 262 of
the 598 cells lie within three nets of the leaf's read position registers (76 in the same window of slice 3),
and the channel between x 80 and 110 um (about 1,700). Each further router call starts at about half the
count and climbs back within its own iterations: four one-iteration calls on the routed database with new
seeds also ended at 2,811 to 2,814, so the low first figure is no state that can be kept. The bank is not
routed clean.

The whole sign-off run of R7 passed slack for the first time (setup and hold at every corner in both modes);
see the sign-off record below.

Dispatch
--------

The repair stage on the routed database now works to a 5 ps setup margin, since the route's own extraction
read 3 ps better than sign-off in R6, and judges hold at ss as well. R7 took one round (setup +5.0 ps). The
memories that have no layout now go into the GDS as empty cells: their LEF pins had brought each register
file's 24 nm gap between a pin and the supply bar on its track into the layout, the 124 M4.S.2 markers of R6.
A DRC run on R6's GDS with those cells emptied passed, as did lvs and macros.

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Router violations
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - R7
     - new bank (R7) and dispatch
     - 159
     - -78.2
     - 6.9
   * - R8
     - partition taps padded to the regions' insertion
     - 157
     - 5.1
     - -1.4
   * - R9
     - dispatch pins 0.192 um apart, smaller M5 to M8 via stacks
     - 0
     - 6.1
     - 5.3
   * - R10
     - every tap padded to the latest insertion, scan inputs timed again
     - 0
     - -5.3
     - 6.5
   * - R13
     - slew mended in the repair stage on the routed database
     - 0
     - -5.0
     - 6.3

In R7 the regions' registers sat 380 to 390 ps below their taps and the banks' 333 ps, because the H-tree had
read no insertion from the partitions' views: the clock pin's delay is a table, and only a single value was
parsed. The ports' budgets count from the mean register arrival, so paths into the banks lost the difference
(scan_in into u_bank3 at -78.2 ps, a path that only shift opens and that the flow now leaves out, as it does
for scan_en). From R8 the views' insertion is read (332.7 ps for the bank, 302.7 ps for the dispatch), and the
partitions' taps get pad buffers up to the latest region, two for each bank and three for the dispatch.

All of the top's router violations in R7 and R8 sat on M6 and V6 over the dispatch's north pins (y 313 um),
about a hundred configuration, reset and scan pins 0.096 um apart. With the dispatch's pins 0.192 um apart
(R9) the top routes clean, and the repair stage ran one round (686 nets routed again).

R9 padded the regions only up to the partitions' insertion, so the register port region, 40 ps later than the
others, set the removal of the reset synchronizers in shift mode (-95 ps at sign-off) and the configuration bus
registers' port skew, and leaving the scan inputs' setup out of the flow cost 236 ps on scan_in into u_bank1 at
sign-off, which times that path into the bank's view whatever scan_en's case. From R10 every tap is padded to the
latest insertion of either kind (360 to 384 ps below the taps), and the scan inputs are timed again. From R13 the
repair stage also mends slew, which took the pins over the limit from 8 to 4 in the flow's extraction. The via stacks from M5
to M8 of the top's grid now hold at most six rows of one column of cuts, since a stack over the whole 1.6 um
crossing left M6 pads taller than the deck's 640 nm limit (the 669 M6.W.2 markers of R6).

Not Done
--------

The bank's router violations, and with them its LVS shorts, DRC markers and four slew pins, are open. After the
edits to the top's via stacks, the dispatch's pin spacing and a comment in the bank's floorplan script, the bank
was built once more from floorplan to views with the flow of commit 07688bd, and its routed DEF came out the same
as that of R7, byte for byte. The top of R13 was built on that flow too. Four tries on the top were not kept: the removal
check kept in the flow's constraints (R11) changed nothing, since the flow's hold repair does not take removal;
a 25 ps setup margin in the repair stage (R14) changed nothing either; in a build folder of their own, a 20%
slew margin in repair left more pins over the limit (12 against 8), and a 150 um wire limit cleared the slew
but cost 14 ps of setup on oe_credit.
