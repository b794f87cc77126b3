First placement of the bank
===========================

Run P1 placed the bank at full size with scan flops, clock gates, 5% OCV and 24 ps uncertainty. Setup at
SS missed by 86.7 ps, with the worst endpoints in these families::

    leaf register file rdata -> summary and level vector     -87 ps   751 endpoints
    write_now -> summary                                       -67 ps
    u_update.s2_fields -> s4_score                             -84 ps
    s4_score -> level_vector                                   -75 ps
    level_vector -> leaf read address                          -57 ps
    off_quote register -> port                                 -66 ps
    queue read_pointer -> count                                -67 ps

The first path had about 28 levels after the register file's 240 ps read, ten of them buffers for the
fan-out of one decision to 288 summary flops. The score stage multiplied a 4-bit weight by an 18-bit sum
and added in one cycle, behind a ripple subtractor. Both are RTL causes. The port register path was a
floorplan cause: the offer registers were placed far from their pins.

Fixes: placement regions hold the port registers next to their pins (run P2, -26.7 ps). The slice RTL
then wrote pick and clear results to the summaries one cycle after the decision, found each level's
lowest non-empty word beside the level search, formed both absolute differences straight from the macro
data, and moved the queue pointers one cycle late (commit 10ddd20).

Run P3 on that RTL read -47.8 ps (TNS -90 ps). Its paths were not analysed before the bank's outline was
changed (see the die outline record), so the figure stands as measured and the next placement judges the
RTL changes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - P1
     - -86.7
     - -67,900
     - 44,266
   * - P2
     - -26.7
     - -198
     - 45,403
   * - P3
     - -47.8
     - -90
     - 45,471
