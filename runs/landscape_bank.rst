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
