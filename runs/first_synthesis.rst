First synthesis
===============

Each level was synthesized at full size from the RTL as first written, at the SS corner with the LVT, RVT
and SLVT cells and the memories' typical views, before the scan swap. The top was synthesized with the
partitions as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area with macros (um2)
     - Plan's estimate (cells)
   * - qrs_bank
     - 36,960
     - 8,296
     - 21,470
     - 62,000
   * - qrs_dispatch
     - 12,772
     - 4,028
     -
     - 40,000
   * - qrs_top (own logic)
     - 3,463
     - 1,242
     -
     - 25,000

The bank is far below the 110,000 cells that one sign-off run takes on this machine, so SLICES_PER_BANK
stays at 4, with 8,192 series and 130 macros. The estimates of the plan were about twice the measured
counts. The specification now carries the measured figures, and nothing was added to reach a size. After
the slice's timing changes the bank synthesizes to 39,740 cells and the dispatch to 13,073.

The SLVT share at synthesis was 24.7% in the bank, against the limit of 28%. Placement repair with SLVT
barred brought it to 14 to 21% of the placed cells.
