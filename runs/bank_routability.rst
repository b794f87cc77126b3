Routability of the bank
=======================

The first global route of the placed bank (run P6, portrait outline 155.74 x 182.25 um, middle channel
12 um, memories abutting in their columns) overflowed on the horizontal layers. Global routing was run
with no layer adjustment and 30 congestion iterations::

    Layer   Resource   Demand   Usage    Total overflow
    M2        372801   143949   38.61%    16068
    M4        428231   213640   49.89%    15612
    Total    2304568  1141558   49.53%    31704
    Tightest area (38.8, 67.3) um: 689% of what detailed routing can fill

The worst gcells lie on the memories themselves, with no capacity and up to 20 wires. The memories
block M2 to M4, so a wire between two logic strips can cross a column only in the middle channel. The
offer, verdict, update and configuration buses of all four slices, about a thousand nets, cross the
columns there, in 12 um, while the channel also holds the port registers.

The landscape outline of trial 3j (see the landscape bank trials) was routed globally in the same way.
It overflowed by 65,146 tracks (M2 32,380, M4 32,466), since its columns are three memories high with no
channel and the buses cross them only in the band along the south edge.

Fix: the middle channel is 24 um, and every column leaves a gap of 3 um (a whole number of M4 tracks)
between its stacked memories, kept free of cells by a placement blockage. Each gap gives the wires
another crossing every 42 um. The bank grows taller and narrower at the same utilization, and its
strips narrow from 11.85 to 9.21 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Outline (um)
     - Placed WNS at SS (ps)
     - Global route overflow (tracks)
     - Tightest area
   * - portrait, 12 um channel (run P6)
     - 155.74 x 182.25
     - +7.8
     - 31,704
     - 689%
   * - landscape, trial 3j
     - 221.04 x 137.16
     - +26.9
     - 65,146
     - 1522%
   * - portrait, 24 um channel and 3 um gaps (run P7)
     - 145.15 x 200.07
     - +37.1
     - 1,415
     - 204%

The taller bank moves the die further from the plan's 1.6 to 1 (see the die outline record), which
stays open.
