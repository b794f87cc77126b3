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
