Landscape Bank with Designed Crossings
======================================

The portrait bank (148.39 x 206.28 um) gives a die of 0.84 to 1, and the block must fit a slot of about 1.6 to 1 with
its long side east-west. The earlier landscape trials (see the landscape bank trials) had no crossings in their
columns and overflowed global routing by 65,146 tracks. These trials design the crossings from the bank's net counts,
as derived below, and were judged at placement and at global route. All were
placed from the bank's netlist of run R24 with the flow of commit 546c6e8 at four threads, and routed globally with
every track counted and 30 congestion iterations, as the earlier routability record did. The portrait bank of run
R24, routed globally the same way, is the reference.

Every trial has one strip of slice logic between a quote column and a leaf column, three memories high, and puts the
attribute memories back to back with the leaf files, facing a narrow attribute strip between two slices. Only the
attribute memories' 150 nets of a slice then cross a column, where the leaf logic's 619 would have in trial 3j. The
trials differ in where the buses cross the columns.

Derivation
----------

The memories block M2 to M4, and a partition routes only up to M5, which runs north-south. A wire can therefore cross
a memory column from east to west only where the column leaves room on M2 and M4, and every memory pin can be
reached only along M4 from the side that faces it. The bank is arranged from the connections of its memories and
slices, counted on the synthesized netlist:

.. list-table:: Connections of one slice
   :header-rows: 1

   * - Between
     - Nets
   * - each theoretical memory and the slice logic
     - 139
   * - each last-sent memory and the slice logic
     - 139
   * - each attribute memory and the slice logic
     - 75
   * - each leaf file and the leaf logic
     - 210
   * - the leaf logic and the rest of the slice
     - 619
   * - the slice and the bank's own logic (the offer and answer multiplexers, the bus registers)
     - 761

A strip of slice logic faces at most three memories on each side in a column three high, six in all, while a slice
has eight. The two attribute memories have the fewest pins, so they face a narrow attribute strip instead, back to
back with the leaf files, and only their 150 nets cross a column. The leaf logic shares its strip with the rest of the
slice, since its 619 nets would otherwise cross a column as well.

From west to east, each pair of slices is a quote column, a slice strip, a leaf column, an attribute strip, a leaf
column, a slice strip and a quote column, the second slice mirrored. The quote column holds theoretical 0 and 1 and
last-sent 0. The leaf column holds the two leaf files, back to back with the attribute memories, under last-sent 1.
The quote columns of slices 1 and 2 stand back to back. The columns stand on a band along the south edge, which
holds the pins, the port registers and the bank's own logic, and which belongs to no slice's placement region.

The buses cross the columns in the band and in two gaps of 3 um between the stacked memories, which stand at the
same heights in every column. The gaps are closed to cells inside the columns and their halos, and open rows of the
strips beside them. The widest crossing is between slices 2 and 3, where the offers and answers of three slices (3 x 122 nets)
and the update and configuration buses (121 nets) pass, about 490 nets. The rest of a slice's 761 nets to the bank's
own logic run from the slice strip down into the band, where the bank's cells for that slice stand below it. The band gives 802 tracks on M2 and M4 at
16.5 um, and each gap 145. The attribute memories' 150 nets of a slice cross the leaf column through the two gaps and
the band, which are beside them, and reach their pins through the 4.32 um attribute strip (120 M3 and 90 M5 tracks
for the 150 pins of the two memories at each height). The attribute strips and the gaps carry wires only and are
closed to cells by placement blockages.

A band of 3 um along each memory's pin edge keeps half of M4 and 30% of M3 from the global routes, since the memories'
pins can be reached only along M4 from outside.

Outline
~~~~~~~

Utilization is the standard-cell area over the core area outside macros, their halos and placement blockages,
measured on the routed partition. It is 62% in the bank and 64% in the dispatch. The clock tree, the hold buffers and
timing repair add to the cell area after placement, by a factor of 1.17 in both partitions of run R1, so the core is
sized for 1.15 times the area placed with scan. The portrait bank so sized came to 61.4% routed (run R15):

   core area = area closed to cells + 1.15 x cell area / utilization

The area closed to cells is that of the macros with their halos, the gaps between stacked memories and, in the bank,
the two attribute strips. Placed, before the tree, a partition's utilization is therefore about 54% in the bank and
56% in the dispatch.

.. list-table:: Core area
   :header-rows: 1

   * - Partition
     - Macro area (um2)
     - Closed to cells (um2)
     - Cell area, synthesized with scan (um2)
     - Core area (um2)
   * - qrs_bank
     - 16,292
     - 20,050
     - 6,547
     - 32,193
   * - qrs_dispatch
     - 562
     - 738
     - 2,440
     - 5,120

The bank's columns are three memories and two gaps high (132 um) on a band of 16.5 um with a 1 um halo, 149.58 um in
all. Its width then follows from the core area: each slice strip is 15.23 um, and the bank is 215.35 x 149.58 um. The
attribute strips and the gaps add 1,290 um2 that a bank without them would not need, so the bank is 1.3% over the
31,800 um2 set at the RTL freeze. Narrower gaps (2.4 um) and attribute strips (3.24 um), which come within it,
overflowed global routing by 6,494 tracks, against 82 (see the record of the landscape bank trials).

The die's width is the ingress strip, two banks, two channels, the dispatch and the egress strip, 14 + 2 x 215.35 +
2 x 10 + 22.73 + 12 = 499.4 um, and its height two banks, the middle channel and the north strip, 2 x 149.58 + 10 +
14 = 323.2 um, which is 1.55 to 1.


Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrangement
     - Outline (um)
     - Placed WNS at SS (ps)
     - Overflow (tracks)
     - Tightest area
   * - portrait, run R24
     - 30 um middle channel, 3 um gaps
     - 148.39 x 206.28
     - +31.1
     - 0
     - 141%
   * - L1
     - a 15 um channel across the middle, two memories south of it and one north, one 3 um gap
     - 213.84 x 146.07
     - +26.3
     - 18,065
     - 361%
   * - L2
     - columns on a 16.5 um band along the south edge, two 3 um gaps
     - 210.82 x 149.58
     - +24.5
     - 11,732
     - 369%
   * - L3
     - L2 with the attribute strips closed to the placer
     - 218.59 x 149.58
     - +33.0
     - 5,861
     - 294%
   * - L4
     - L3 with the band kept for the bank's own logic
     - 218.59 x 149.58
     - +20.6
     - 168
     - 153%
   * - L5
     - L4 with one gap and 3.24 um attribute strips
     - 214.06 x 146.61
     - +26.2
     - 2,050
     - 237%
   * - L6
     - L4 with 2.4 um gaps and 3.24 um attribute strips
     - 213.19 x 148.50
     - +34.1
     - 3,778
     - 238%
   * - L7
     - L4 sized to 62% with the attribute strips and gaps counted as free area
     - 205.63 x 149.58
     - +36.8
     - 8,217
     - 339%
   * - L8
     - L7 sizing with a 12 um band and pins on every M4 track
     - 211.68 x 145.26
     - +19.8
     - 3,289
     - 256%
   * - L9
     - L7 sizing with an 8.7 um band
     - 216.86 x 141.75
     - +23.2
     - 13,690
     - 300%
   * - L10
     - L4 with the attribute strips and gaps closed by placement blockages, sized to 62% outside them
     - 215.35 x 149.58
     - +18.6
     - 82
     - 201%
   * - L11
     - L10 with 2.4 um gaps and 3.24 um attribute strips
     - 213.62 x 148.50
     - +46.1
     - 6,494
     - 328%

L1 carried the buses and the attribute crossings in a 15 um channel. Its worst area lay over the leaf columns of
slices 2 and 3, and 1,196 of the 2,115 nets through it joined only bank-level cells and repair buffers, with 507 more
from the bank's logic to the slice logic of slices 2 and 3. The channel is half as tall as the portrait's 30 um, which
carries the same buses.

L2 moved the buses to a band along the south edge and gave every column two gaps, and the overflow fell to 11,732. The
placer had filled the attribute strips with slice and bank logic, whose wires then crossed the leaf columns. L3 closed
those strips with soft blockages and reached 5,861. What was left was the offer multiplexer: the bank's own cells,
free of the slice regions, went high into slice 2's strip beside the leaf column, and slice 3's offers crossed
last-sent 1, which has no gap above it::

   net1442 : rebuffer1442/Y@141,110 _64449_/A3@177,106
   net8760 : rebuffer8760/Y@137,136 _64769_/C2@185,123

L4 took the band out of every slice region, so that only the bank's own logic and the ports stand there, and the
overflow fell to 168, close to the portrait. Its core was sized with the attribute strips, the gaps and the rows above
the leaf files counted as closed to cells, 32,697 um2 in all.

L5, L6 and L11 narrowed the gaps or the attribute strips to come within the 31,800 um2 that the freeze set for the
bank; each overflowed by 2,050 to 6,494 tracks, so both the two 3 um gaps and the 4.32 um strips are needed. L7 sized
the core to 62% with the strips and gaps counted as free area, as the utilization check then measured it; the slice
strips narrowed from 16.04 to 12.80 um and the overflow rose to 8,217. L8 and L9 tried to win the strips back from the
band, which is half empty, and lost more in the band's own crossing (3,289 and 13,690).

L10 is L4 with the strips and gaps closed by placement blockages, whose taps and end caps the floorplan removes, and
with the utilization measured outside them, as outside the halos. Its placed utilization reads 57.7% against the
portrait's 57.4%, which came to 61.4% routed. It routes globally with 82 tracks of overflow::

   M2              525756        198621           37.78%             1 /  0 / 12
   M4              566254        275234           48.61%             1 /  0 / 67
   Total          2958692       1278097           43.20%             2 /  2 / 82
   Tightest area (145.9, 93.5) (148.2, 95.8) um: 201% of what detailed routing can fill

L10 was taken into the flow. It is 32,212 um2, 1.3% over the 31,800 um2 of the freeze, because its attribute strips and
gaps are closed to cells; the narrower ones that fit (L11) overflow. The die with these banks is 499.4 x 323.2 um, or
1.55 to 1.

Not checked at this stage: the clock tree, detailed routing and timing after routing, which the closure runs judge,
and the spread between placement seeds. Each figure is a single placement.

Closure Attempt (Run R25)
-------------------------

L10 was taken into the flow on the branch of commit 4bb1768 and built from its placement (run R25, eight threads).
After the clock tree the global route overflowed by 7,854 tracks, 4,608 of them on M3, and setup read -502.8 ps at SS
on the global routes, where the placed database had routed with 82::

   M2              525220        215073           40.95%             2 /  0 / 1286
   M3              674392        366591           54.36%             0 / 11 / 4608
   M4              502781        287928           57.27%             4 /  0 / 1957
   Total          2816080       1309755           46.51%             6 / 12 / 7854
   route: after global routing, setup -502.8 ps at ss, hold -78.8 ps at ff

The worst setup path ran from a flight register of slice 3 to off_quote through a gate of the offer multiplexer,
704 ps on one OA332x1 that drove a detoured wire. Three causes were found and two were mended on that branch:

- The memory pin bands cut M3 and M4 in the attribute strips as at every pin edge. Leaving out the bands that meet
  a closed strip took the overflow to 7,690, so this was not the main cause.
- The attribute memories, whose clock buffers stand across a column from them, were clocked 21 to 35 ps after the
  registers, and their inputs took hold buffers that the closed strips could not hold. The tree took 3,225 hold
  buffers (1,437 in the portrait). Eight rounds instead of four for the memories' clock buffers to climb the tree
  brought them 15 to 63 ps ahead and the hold buffers to 1,982, and the overflow after the tree to 2,125 (global
  routing as in the trials).
- The gates of the offer multiplexer were labelled into the strips of slices 2 and 3 and stood at the top of those
  strips, beside most of their sources, so the other slices' offers crossed the leaf columns in the upper gap, which
  the clock tree and the hold buffers now also used. Keeping every cell that meets two slices out of the slice
  regions put those gates in the band, but others of the bank's gates stayed in the strips, and the overflow rose to
  10,974 over the last-sent memories, which have no gap above them.

No arrangement of the bank's own logic routed after the clock tree within the session, so the landscape bank was not
routed in detail, and the portrait bank of R24 stays the design. The die stays 0.84 to 1 (signoff/pending). The
branch keeps the landscape scripts. What remains to be tried there is a placement region of the band for exactly the
bank's own logic, found from the fan-in of its output registers and the fan-out of its input registers, since a
name or a vote from the slices' labels does not find it.

Region for the Bank's Own Logic (Trials L12 to L14)
---------------------------------------------------

These trials, on branch ``landscape`` (commit 570fea7), give the bank's own logic a placement region of the band. It
was found on the netlist of the floorplan database, after synthesis and the scan swap and before placement (the bank's
netlist of run R24, as in every trial). A register, clock gate or memory belongs to the slice in its name, or else to
the bank. Every gate is marked with the owners whose registers, memories and ports reach it through gates alone,
forward from their outputs and back from their data inputs, so that each cone stops at a register or memory pin. The
clock and scan nets are left out. A gate that meets one slice alone, that one slice alone feeds, or that feeds one
slice alone belongs to that slice. Every other gate meets the bank's registers or ports, or more than one slice, and
is the bank's own. The slice regions are filled by the same rule, in place of the labels of run R25.

.. list-table:: Owners of the cells
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - gates of the bank's own logic
     - 1,309
     - 154
   * - of these, the multiplexers, whose paths end only at the bank's registers and outputs
     - 1,174
     - 145
   * - registers of the bank
     - 260
     - 95
   * - gates of slices 0, 1, 2 and 3
     - 7,885, 7,760, 7,785 and 8,076
     - 811, 799, 802 and 828

Of the bank's registers, 255 are port registers and keep their port regions. The other five join the band:
cb_req_q, upd_valid_q and vrd_valid_q, which have a gate of the synchronous reset after their port, and the two bits
of offer_select. Five gates meet
nothing, the tie cell and the four buffers to scan_out, and stay with the bank, so the band region holds 1,319 cells
(156 um2). Each slice meets the bank's own logic on 629, 627, 629 and 630 nets, where the Sundial-QRS Specification
(section Bank Arrangement) counts 761. On the same netlist the label rule of commit 5ba179c put 478 of the bank's
1,314 cells outside the port regions into slice regions (245 into slice 0, 209 into slice 1 and 12 into each of
slices 2 and 3), left 836 free, and left 93 gates of the slices free. It put no gate into a wrong slice.

Regions are closed to all other cells in the layout tool. With every gate in a region, the timing-driven placement
found no row for its buffers and stopped ("Region top-level has no free row area for its instances"), so every trial
leaves rows of the band outside all regions:

- L12 keeps the bank's cells in the upper 1.94 um of the band (seven rows) between the port register regions, at 40%
  as the port registers are, and leaves the 14.6 um below free.
- L13 gives them the band above its lowest eight rows (y 2.16 to 16.52 um), 5.4% full. The eight rows (435 um2) are
  for the 131 um2 of buffers that the timing-driven placement added in L12.
- L14 is L13 with the multiplexers in a region of their own under slice 3, next to the output registers (x 163.64 to
  208.29 um, 22.7% full), and the other 145 cells in the rest of the band.

The regions stay through the flow, and repair and tree buffers that land in them join them. Each trial was placed and
given its clock tree with the branch's flow at four threads (LAYOUT_THREADS_qrs_bank=4), where R25 ran at eight, and
routed globally as the trials above were. The placed figure of R25 was routed here from its placed database. L13 was
built twice with the same figures.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed WNS at SS (ps)
     - Overflow, placed (tracks)
     - Tightest area, placed
     - Overflow after the tree (tracks)
     - Tightest area after the tree
     - Hold buffers
   * - R25, labels of commit 5ba179c
     - +22.1
     - 9,423
     - 270%
     - 10,974
     - 362%
     - 2,120
   * - L12
     - +22.4
     - 18,742
     - 392%
     - 17,842
     - 396%
     - 980
   * - L13
     - +26.4
     - 0
     - 143%
     - 0
     - 146%
     - 1,351
   * - L14
     - +24.4
     - 38,470
     - 1,362%
     - 40,461
     - 1,423%
     - 1,330

L12 overflowed by 18,742 tracks at placement, 13,907 of them north of the band. Of the 4,001 nets through overflowing
gcells, 1,206 joined cells of the region alone, half of them 20 to 55 um apart along its seven rows, and the
router took many of them north over the back-to-back quote columns of slices 1 and 2 (x 88 to 127 um), where 11,268
tracks of the overflow lay::

   M2              526497        219231           41.64%             3 /  0 / 8688
   M4              566254        286349           50.57%             6 /  0 / 9983
   Total          2959433       1293414           43.70%             9 /  4 / 18742
   Tightest area (118.6, 18.2) (120.8, 20.5) um: 392% of what detailed routing can fill

L13 routes globally with no overflow at placement or after the tree, and its tightest area after the tree is close to
the portrait's 141% at placement. The wire length falls from 896,000 um in L12 to 749,000 um at placement. The tree
took 1,351 hold buffers, against 1,437 in the portrait and 1,982 in R25::

   M2              525850        179357           34.11%             0 /  0 /  0
   M4              566254        254757           44.99%             0 /  0 /  0
   Total          2958786       1104233           37.32%             0 /  0 /  0
   Tightest area (185.8, 61.6) (188.1, 63.8) um: 146% of what detailed routing can fill

After placement the region holds 1,667 cells (183 um2, 6.3% of it) and the free rows below it only 19 cells. After the
tree the region is 6.2% full. The placement check passes after placement and after the tree, and fails on a cell of
the region moved out of it (DPL-0008). The first legalization moved 165 cells by more than 5 um, 0.2 um on average.
Setup repair had moved a buffer of the west port region (rebuffer831) to (131.9, 60.8) um and 147 cells of the bank's
region out of it, some up to 76 um into the strip of slice 0. The legalizer took them back into their regions, the
buffer by 169.8 um, and the second repair on the legal placement mended the one end that then failed. After the tree,
setup reads -0.7 ps at SS on placement parasitics, on the input path of upd_quote[21] through five hold buffers.

The flow's own global route of the tree, with the pin bands and 100 congestion iterations, leaves 294 tracks of
overflow (7,854 in R25), but setup on the global routes reads -404.3 ps at SS (-502.8 ps in R25)::

   M3              693402        325827           46.99%             0 / 10 / 282
   Total          2853380       1152417           40.39%             2 / 10 / 294
   route: after global routing, setup -404.3 ps at ss, hold -18.7 ps at ff

The worst paths run from the flight registers of slice 3 and from offer_select to the offer registers. The placer
spreads the cells of the band region along it, two thirds of them between x 60 and 160 um, so the offers of slice 3
come down its strip at x 184 um, run west to the multiplexer gates and back east to the output registers. On the
worst path (flight_index[4][3] to off_index[3]) an INVx3 drives a 92 um wire to an OA332x1 at (119.2, 16.2) um,
which then takes 440.8 ps, and an inverter after it drives 88 um east to the register. The launch clock also arrives
118 ps after the capture clock (482.1 against 363.7 ps).

L14 held the multiplexers beside the output registers to shorten these paths and overflowed by 38,470 tracks, most
of them at the west edge of the multiplexer region (tightest area 1,362% at (165.3, 18.2) um). Of the 4,012 nets
through overflowing gcells, 597 join the two band regions and 493 lie inside the multiplexer region. The slices'
nets to the multiplexers then all pass under slice 3, where the band has 802 tracks, whereas in L13 they reach the
gates along the whole band. L14 was taken back, and the branch's flow is L13.

The landscape bank of L13 is therefore routable at global route after the clock tree, and its timing on the global
routes is what remains. Not checked: the repair on the global routes, detailed routing and timing after routing, so
whether the 404 ps can be repaired is open; the spread between placement seeds and thread counts, since each figure
is one placement at four threads; other numbers of free rows than eight. The sign-off command was not run.
