Landscape Bank with Designed Crossings
======================================

The portrait bank (148.39 x 206.28 um) gives a die of 0.84 to 1, and the block must fit a slot of about 1.6 to 1 with
its long side east-west. The earlier landscape trials (see the landscape bank trials) had no crossings in their
columns and overflowed global routing by 65,146 tracks. These trials design the crossings from the bank's net counts
(Sundial-QRS Specification, section Bank Arrangement) and were judged at placement and at global route. All were
placed from the bank's netlist of run R24 with the flow of commit 546c6e8 at four threads, and routed globally with
every track counted and 30 congestion iterations, as the earlier routability record did. The portrait bank of run
R24, routed globally the same way, is the reference.

Every trial has one strip of slice logic between a quote column and a leaf column, three memories high, and puts the
attribute memories back to back with the leaf files, facing a narrow attribute strip between two slices. Only the
attribute memories' 150 nets of a slice then cross a column, where the leaf logic's 619 would have in trial 3j. The
trials differ in where the buses cross the columns.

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

L10 is taken for the design. It is 32,212 um2, 1.3% over the 31,800 um2 of the freeze, because its attribute strips and
gaps are closed to cells; the narrower ones that fit (L11) overflow. The die with these banks is 499.4 x 323.2 um, or
1.55 to 1.

Not checked at this stage: the clock tree, detailed routing and timing after routing, which the closure runs judge,
and the spread between placement seeds. Each figure is a single placement.
